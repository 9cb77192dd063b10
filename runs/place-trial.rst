Placement trial and timing repair
=================================

The first placement of the full RTL on the planning outline (255 x 170 um
core) missed the core clock, and the outline is too small for the cell
count.

Before
------

Commit da1def7, N_SECTIONS = 32, no timing repair after placement:

::

   core_clk WNS  -166 ps   (u_checker/u_walker/pending_drop_q)
   utilization    70.1 %   (planned 52 % at RTL freeze)

At N_SECTIONS = 24 (commit fd40978 before repair) the worst slack was
-124.7 ps with a TNS of -18 786 ps, spread over the walker's filter and the
U-plane input.

Fix
---

A repair stage after scan stitching runs repair_design and repair_timing
with a setup margin of 120 ps, with SLVT cells allowed. The margin was set
from three runs at commit fd40978:

.. list-table::
   :header-rows: 1

   * - Setup margin (ps)
     - Core WNS (ps)
     - SLVT share
     - Window paths (ps)
   * - 0
     - +14.6
     - 7.8%
     - +17.5
   * - 60
     - +42.1
     - 11.1%
     - not measured
   * - 120
     - +91.2
     - 15.2%
     - +125.8

120 ps leaves room for the clock tree and routing, and gives the window
loop its 100 ps.

Not checked
-----------

Hold (-4.8 ps at u_checker/beat_data_q under ideal clocks) is left to the
repair after the clock tree. Utilization stays over the planned range
(67.6% against 45 to 60%), listed in signoff/pending until the outline is
derived at RTL freeze.
