Outline at RTL freeze and the first full sign-off
=================================================

The RTL was frozen at commit 5e987ef and the outline derived from 52%
utilization at start (*Machakos-CUC plan*, Floorplan). The block was then taken to
GDS on the new outline three times, each time with the fixes that the
previous pass's reports called for, and ``make signoff`` ran end to end on
the last one (run7, commit 162d038).

Outline
-------

The planning outline held the block at 67.6% utilization at start. The
derived die is 284.31 x 189.54 um (53 888 um2, 3:2), with a core of 279.99 x
185.22 um. The first derivation counted the macros at their Liberty area,
which is 2% under the drawn size, and gave 278.37 x 184.14 um. Counted at
their LEF size the macros take 13 576.6 um2, and the floorplan check now
reads 52.03% at start from the synthesized netlist.

Power grid
----------

On the first routed layout the delay-line register files dropped 90 mV
(12.85%). Their supply pins are horizontal M4 shapes, and the core's M5
straps, 10.8 um apart, crossed a register file (8.4 um wide) once at most.
Each macro now has M5 straps of its own over its pins (every 2.16 um over an
SRAM, every 1.08 um over a register file), joined to the core's M6. The core
straps were made twice as dense. Drawing the macro grids over the macro
boundary left four M5 spacing markers at the north macro edges, and a halo of
0.5 um on the macro grids removed them. The feed points for the drop analysis
are now generated from the M8 straps (``make power_sources``).

Ports
-----

Repair now puts a BUFx2 at every port. ``buffer_ports`` leaves out inputs
under case analysis, so ``scan_en`` and ``test_mode`` get theirs by
``insert_buffer`` at the pin. In run2 one port (``ahb_haddr[5]``) failed
again because a later rebuffering moved loads ahead of its buffer. Port
nets are marked dont_touch since. In run4 the unbuffered ``scan_en`` net
drove its tree's first buffer at 0.328 ns against 0.32 in shift mode, which
the buffer at the pin removed.

Global route overflow
---------------------

Run6 ended its global route with 5 tracks over on 5 edges, and 41 after the
incremental route behind the repairs. The congestion report put them in two
places:

::

   capacity:4  usage:5   (164.16, 100.32) - (164.73, 100.89)   keep-out's south edge, west end
   capacity:19 usage:21  (164.16, 156.18) - (164.73, 156.75)   keep-out's north-west corner
   capacity:17 usage:18  (165.30, 160.74) - (165.87, 161.31)   gap above it, west mouth

The router's cells along the keep-out keep only the tracks outside it, and
cells were placed right against its edges. The rows now stop 1.08 um short of
the keep-out, and the soft blockage at the gap's west mouth reaches 6 um past
the keep-out's west edge. The incremental route after repair still left 9
tracks over, scattered where repair had added cells, so the whole design is
now routed again after repair. The flow stops on any overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first route
     - Overflow after repair
   * - run6
     - flow as before
     - 5
     - 41
   * - trial 1
     - keep-out halo
     - 2
     - 11
   * - trial 2
     - halo, west mouth 32 um
     - 0
     - 9
   * - run7
     - as trial 2, whole route after repair
     - 0
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (route-first)
     - run6
     - run7
   * - Utilization at start
     - 67.6%
     - 52.03%
     - 52.03%
   * - Static drop, VDD (sign-off)
     - 12.85%
     - 2.32%
     - 2.27%
   * - Ports without a buffer (sign-off)
     - 43
     - 0
     - 0
   * - Setup, SS (sign-off)
     -
     - +54.6 ps
     - +38.1 ps
   * - Hold, FF (sign-off)
     - -2.9 ps
     - +3.6 ps
     - +5.3 ps
   * - Global route overflow
     - 5
     - 5, 41 after repair
     - 0
   * - Detailed route violations
     - 0
     - 0
     - 0
   * - Window loop, SS (flow extraction)
     -
     - +165.6 ps
     - +195.9 ps

Run7 in the flow's own reports:

::

   cts           11 s   core_clk latency 321.8 to 339.4 ps, skew 17.6 ps
                        fab_clk latency 130.3 to 133.4 ps, skew 3.1 ps
   cts_repair    25 s   setup +11.6 -> +50.0 ps, hold -46.6 -> +19.8 ps, 9 250 cells added
   global_route  28 s   overflow 0 and 0 after repair, setup +23.1 ps, hold +17.6 ps
   detail_route  37 s   0 violations (8 threads)
   cells       99 002   7.0% SLVT, 14 229 HB hold buffers, placed utilization 59.4% without fill

Sign-off
--------

``make signoff`` on run7 ran the sign-off command over every check, both
modes and every corner, then our own checks. The sign-off command passed 28
checks, found 5 not applicable, and failed only ``record``, because
runs/signoff.csv had no row yet. Excerpts from its report:

::

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.03806 ns, pending_node_q[67] to pending_node_q[8]
         hold/func/FF   0.005273 ns, scan_in[6] to u_counters/read_value[29] (SI)
   PASS  electrical   13 of 13 items passed (port_buffers: 0 ports meet logic with no buffer)
   PASS  ir           drop/VDD 2.2747 % (at most 3), 15.9 mV at u_checker/g_line[2].u_line/u_macro
                      drop/VSS 2.2199 %, 15.5 mV at the same macro
   PASS  drc          3 of 3 items passed, the deck on 111 of the die's 551 windows
   PASS  routing      0 of 101093 signal nets open, 0 shorts, 0 violations
   PASS  clocks       port_skew/func/SS/core_clk 0.018 ns (at most 0.051), clock slew 27.6 ps (at most 60)
   PASS  power        161.9 mW on the run test=workload, mode func, corner TT
   PASS  mutants      28 of 30 caught (93.3%), control 20 of 20
   PASS  gatesim      24 of 24 (twelve bench runs on the synthesized and the final netlist)
   ERROR record       runs/signoff.csv has no row for cuc
   SIGNOFF FAIL cuc (not signed off): 28 passed; failed: record

Our own checks in the same target:

::

   signoff: scan passed        16 passed, 0 failed (8 chains, final netlist)
   signoff: reset passed       14 passed, 0 failed
   signoff: floorplan passed   23 passed, 0 failed (52.03% at start, 7.0% SLVT, aspect 1.500)
   signoff: clocks passed      func SS core_clk port registers 296.8 to 324.1 ps,
                               macros +17.5 ps against them
   signoff: 4 passed, 1 failed

The figures were then recorded with a second run of the sign-off command
on the same layout (``--record``):

::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cuc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked
-----------

The DRC deck ran on a draw of 111 of the die's 551 windows, as the sign-off
command chooses, so the rest of the die went unchecked by the deck in this
run. Placement density around the active window was not measured. The feed
points model the chip's M9 grid as a point on every M8 strap every 40 um;
no bump map exists yet.
