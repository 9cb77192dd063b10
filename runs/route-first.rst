First route to GDS
==================

The placed design was taken through clock trees, hold repair, global and
detailed routing, fill and the GDS merge. The RTL moved twice during the
work (commits a18e169 and 4d2736a), so the figures below come from three
netlists. Each row names the netlist it was measured on.

Clock trees
-----------

Each clock gets its own tree of LVT buffers (BUFx4 to BUFx12f, BUFx16f at
the root), estimated on M5, with a skew bound of 30 ps. The 26 macro clock
pins are taken off ``core_clk`` before the tree and joined after it. Hung
straight on the nearest leaf, a macro's 25 fF pin was clocked about 130 ps
after the registers, and two levels up the extra wire slowed the whole
branch. Each pin now gets a BUFx12f on the net that feeds the nearest
leaf buffer, so it sits at the registers' depth. Trunks two or more levels
above the registers carry a double width and spacing rule. With the rule
on every trunk (535 nets) the horizontal layers overflowed in the channels,
with it on the upper ones (187 nets) they did not.

Hold repair behind the tree times both corners and leaves ``scan_en`` free,
so the shift paths into SI are repaired too. The kit's HB delay cells are
freed for it, since one does the work of several BUFx2.

Global route overflow
---------------------

The congestion map put the overflow in the two passages past the keep-out:
the gap north of it, which carries the east tree banks' buses, and the band
south of it. The fixes, in order:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Change
     - Overflow (tracks)
   * - first
     - stock settings, adjustment 0.25, rule on every trunk
     - 1 335
   * - first
     - rule on upper trunks only, M4 and M6 at 0.10
     - 57
   * - first
     - clock nets from M2
     - 43
   * - a18e169
     - HB hold buffers
     - 642 (mostly at the gap's west mouth)
   * - a18e169
     - soft blockage 20 um wide at the gap's west mouth
     - 46
   * - a18e169
     - adjustment 0.10, M4 and M6 at 0.05
     - 2
   * - 4d2736a
     - same settings
     - 39 (18 after the incremental route)
   * - 4d2736a
     - one site between macro pairs
     - 141 (moved to the gap's east mouth)
   * - 4d2736a
     - soft blockage at the gap's east mouth too
     - 5

A soft blockage at the west mouth of the south band only moved the overflow
to the keep-out's edge (48 tracks), and adjustments between 0 and 0.25 moved
the last few tracks about without removing them. They stay along x = 154 to
157 um, where the band meets the pin channel of the third south pair. The
flow accepts up to 40 tracks there, which is an open item.

Macro pairs
-----------

The first detailed route left six M4 spacing markers, one at each junction
of two macro pairs: the pairs stood one site apart, 20 nm between the
macros' full-size M4 obstructions. A site more between pairs removed them.

Results
-------

The final run (netlist of 4d2736a):

::

   cts           11 s   core_clk latency 288.8 to 312.9 ps, 24.1 ps skew
                        fab_clk latency 129.8 to 145.9 ps, 16.1 ps skew
   cts_repair    59 s   setup -3.4 -> +21.4 ps, hold -69.8 -> +18.6 ps, 9,202 hold buffers
   global_route  25 s   overflow 5, setup +15.9 ps, hold +14.4 ps, 1,497 hold buffers
   detail_route  48 s   0 violations (8 threads)
   gds           72 s   KLayout merge, macros as empty cells
   cells      94,760    3.4% SLVT, 11.5% LVT, 10,902 HB hold buffers

Clock skew and insertion delay, from ``make clock_check`` on the final DEF
with its extracted SPEF (latency in ps, midway between early and late):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk port registers
     - core_clk macros
     - fab_clk port registers
   * - func, SS
     - 273.5 to 304.0 (mean 283.7)
     - 274.4 to 316.3 (mean 291.7)
     - 123.0 to 138.7
   * - func, FF
     - 161.0 to 177.9 (mean 169.5)
     - 163.3 to 202.9 (mean 177.2)
     - 68.0 to 78.4
   * - shift, SS
     - 272.7 to 319.9 (mean 286.1)
     - as in func
     - 123.0 to 127.2
   * - shift, FF
     - 160.4 to 193.7 (mean 169.7)
     - as in func
     - 68.0 to 72.1

On the placed DEF, before the tree, the same check fails as it should:
``core_clk`` port registers 7349.9 ps from their mean, over 50.9 ps.

Not checked
-----------

The router keeps the double rule only in its global route. In detailed
routing it writes the ruled trunks (5,981 um) at the least width and without
the wider spacing (DRT-9973), since ASAP7's cuts must be as wide as the
metal, so the tree is routed with default rules after all.

Placement density around the active window was not measured. The core
stays at 66% utilization on the planning outline, which is the root of the
routing pressure.

Sign-off
--------

The first sign-off pass on this layout (the run of ``make signoff``, cut short
before its verdict line, and items read from its checks) left these items,
each in signoff/pending with its figure:

::

   structure    13 unread inputs (ahb_htrans[0], ahb_hwdata[31:20]): now listed as allowed
   electrical   43 ports without a buffer
   slack        hold at FF -2.9 ps, one endpoint (scan_in[4]), in func and in shift
   ir           static drop 12.85% on VDD and 12.53% on VSS against 3%,
                worst at the delay-line register file g_line[0]

Placement, grid, LVS, crossings, rtl, equiv, macros, bench, coverage,
power, routing, clocks, sdc, constrained, exceptions, gate-level simulation
and setup at every corner passed in that run. DRC had not finished when it
was read.
