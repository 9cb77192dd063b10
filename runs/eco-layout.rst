The late change on the routed database
======================================

``make eco`` makes revision B from revision A's final database of run8
(commit 0550ac9). It synthesizes the changed RTL, computes a functional patch
from the routed netlist and the new one (scripts/eco_patch.py), and applies it
in flow/cuc/eco.tcl: new cells placed next to their neighbours and legalized
with every old cell held, the three new flops on existing clock leaves and
scan chains, a setup repair confined to the change, incremental global and
detailed routing, and fill.

The first layout
----------------

The first version (commit 573b32f) added 461 cells against the bound of 400
and missed setup by 240.9 ps on the placement estimate. Two causes showed in
its patch report and its worst path.

* Every patch point fixed one endpoint. The override changes the overlap
  condition, which gates all 60 bits of ``w_beam``, 24 of ``w_re_beam``,
  ``w_orders`` and ``w_norders``. The only net that fixes all of them alone
  does not exist, since ``w_re_beam`` also needs the new beam choice. The
  generator therefore patched each output register's input on its own, two
  cells a bit. It also judged "changed" by random simulation alone, and no
  pattern had four intervals, so the 15 bits of the fourth beam were taken as
  unchanged although they are not.
* Copied gates took their inputs from the first matching net of revision A,
  often a weak source. One full adder's sum (FAx1, SN) went from 3 to 13
  loads and 401 ps, on a path of revision A's own into ``w_beam``.

The fix
-------

* Every endpoint after the new registers counts as one that may change
  (112). A patch point may now fix the endpoints that its value alone puts
  right and leave the others to a point nearer to them, and points are ranked
  by the endpoints they gain less those they break. The overlap condition is
  patched once, 27 cells for 87 endpoints.
* Nets after the new registers are always copied. A net of revision A is
  matched by its values only if it takes each value on at least 8 of the 8192
  patterns. A chance match that the final simulation on other values finds is
  barred and the search runs again. The AHB read path of bit 16 is copied in
  full (50 cells), because its address decode is rare under random values.
* eco.tcl repairs setup with every old cell and every net that no new cell
  touches held, so repair can only size new cells and buffer the nets that
  the change loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 573b32f
     - 0bca81b
   * - Patch points
     - 93
     - 26
   * - Gates copied, new flops
     - 436, 3
     - 358, 3
   * - Fanout, repair and hold cells
     - 20, 0, 2
     - 0, 16, 0 (the repair added 15 buffers and 1 hold buffer, and removed the 6 fanout buffers)
   * - Cells added (sign-off ``frozen``)
     - 461
     - 377
   * - Cells removed, resized, moved (sign-off ``frozen``)
     - not run
     - 91, 0, 0
   * - Nets rerouted (sign-off ``frozen``)
     - not run
     - 743
   * - Setup at SS, placement estimate
     - -240.9 ps
     - -164.2 ps before the repair, +4.1 ps after
   * - Hold at FF, placement estimate
     - not recorded
     - +20.0 ps

Revision A reads +21.1 ps setup and +9.7 ps hold on its own extracted wires
in the same session. After the repair the worst path is one of revision A's
in the tree walker (``part_q[30]``), not a path of the change. The detailed
router finished the ECO with 0 violations, and the antenna check found none.

The new flops joined ``clknet_leaf_12_fab_clk`` (``beam_override``),
``clknet_leaf_109_core_clk`` and ``clknet_leaf_302_core_clk`` (the
synchronizer's two stages), each ahead of the nearest flop of its leaf in that
flop's chain. doc/cuc_eco_cells.svg marks the change's 362 gates and flops:
they sit by the active window and by the register block.

Equivalence
-----------

``make equiv_eco`` proves revision B's routed netlist against the changed
RTL, with ``scan_en`` and ``test_mode`` at 0. Its verdict was equivalent,
with 22 macros compared at their pins (excerpt in
tools/excerpts/equiv_eco.txt). It took 34 s at 8 threads. The same step with revision A's final database
against the changed RTL failed (exit 2, no relation between the registers
found), as it must. The patch generator's own check, a simulation of the
patched netlist on another seed, passed.

The ECO rebuilds exactly: ``make eco`` at 8 threads in a fresh checkout of
commit 6239166, against the same revision A database, wrote a DEF and a patch
with the same SHA-256 as the ones the sign-off judged
(``6bba330b...cdeb`` for final.def).

Sign-off of revision B
----------------------

``signoff run signoff/cuc_eco.toml --release`` on this layout (started at
commit c229566, 71 minutes at 4 jobs) passed 28 checks and failed two::

   PASS  frozen       5 of 5 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  slack        36 of 36 items passed, 1433 s
   PASS  ir           2 of 2 items passed, 2963 s
   PASS  routing      5 of 5 items passed, 3620 s
   FAIL  gatesim      12 of 24 items passed, 3687 s
   PASS  drc          3 of 3 items passed, 4229 s
   PASS  mutants      2 of 2 items passed, 4342 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cuc_eco (not signed off): 28 passed; failed: gatesim, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run8)
     - Revision B
   * - Setup at SS, func
     - +29.0 ps
     - +29.0 ps
   * - Hold at FF, func and shift
     - +7.3 ps
     - +8.2 ps
   * - Static drop, VDD and VSS
     - 2.27%, 2.22%
     - 2.27%, 2.22%
   * - Power
     - 161.7 mW
     - 161.7 mW
   * - Wire length
     - 989 324 um
     - 992 663 um
   * - Router and deck violations
     - 0, 0
     - 0, 0
   * - Bench, coverage (lines, branches), mutants
     - 12 runs, 98.4%, 97.1%, 28 of 30
     - 12 runs, 98.4%, 97.1%, 28 of 30
   * - ECO cells added and moved (goal at most 400)
     - not applicable
     - 377

The worst setup path of revision B is revision A's own. The active window's
own worst path is +44.1 ps at SS on this run's parasitics (``make
loop_report`` with ``BUILD_DIR=build/cuc_eco``), into ``w_re_beam[0]``
through the new beam choice, against +49.9 ps in revision A. Both miss the
plan's 100 ps. The window's cell list in that report leaves out the change's
gates, which carry the ECO's names. Our own scan shift (8 chains, the three
new flops in them), four-state reset, floorplan and clock checks passed on
revision B (``make signoff_eco`` steps, run one by one on this layout).

``record`` failed because runs/signoff.csv had no row of revision B. A
second whole run with ``--record`` (from commit d693c06, 74 minutes) wrote
the rows and ended with ``SIGNOFF OPEN cuc_eco (not signed off): 28 passed;
open: gatesim``, the same figures as above.

``gatesim`` fails every run of the synthesized netlist, while all 12 runs of
the routed netlist pass. Each stops at time 0::

   %Error-DIDNOTCONVERGE: .../tb/cuc_tb.sv:2800: NBA region did not converge
   after '--converge-limit' of 100 tries

A second run of the check alone gave the same. The check's hint is a loop
without delay, but a search for strongly connected parts over every gate of
the synthesized netlist found none, and the netlist is proved equivalent to
the RTL and to the routed netlist. A debug build of the check's own
simulation shows each pass of the loop re-triggered by the testbench's
virtual-interface member ``sm_valid``. In this netlist synthesis folded the
reset bypass into the ``sm_valid`` output, so the output is recomputed
whenever the reset input is written, although its value does not change with
``test_mode`` at 0. We take this as a limit of the sign-off's simulator and
list it in signoff/pending with a reason that starts with "tool:". ``make
gate_bench_eco`` stands in: it runs all 12 bench runs on the synthesized
netlist of revision B in the project's simulator, with the kit's cell models,
and all 12 passed in 34 s. On revision A's synthesized netlist the same
target failed 9 of the 12 runs, all those with the bit set, as it must.

The loop was later found in the testbench's connection to the block, not
in the simulator alone, and a change of the testbench removed it (`the loop
at time 0 <gatesim-loop.rst>`_). The pending row is gone, and ``make
gate_bench_eco`` stays in ``make ci`` as the landing's own gate-level run of
the change.

The write guard of release 1.1
------------------------------

Review finding E1 (*Machakos-CUC design review*) asked that an all-ones write to
``IRQ_ENABLE`` never turn the override on. Revision B now takes bit 16 only
from a write with bit 17 at 0 (the late change's specification, Register).
In the RTL this is one term on the enable of the override flop's input mux
in ``cuc_regs``. Synthesis of the changed RTL gave 75 276 cells against
76 795 before, since it restructures other logic from one run to the next,
while the override flop's input logic is 4 cells in both.

``make eco`` on revision A's database, rebuilt by the unchanged stages, gave
the figures below. The setup and hold lines are the flow's estimate in the
ECO session.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0bca81b
     - b795168
   * - Patch points
     - 26
     - 26
   * - Gates copied, new flops
     - 358, 3
     - 360, 3
   * - Fanout, repair and hold cells
     - 0, 16, 0
     - 0, 15, 2 (the 6 fanout buffers removed by the repair)
   * - Cells added (ECO summary)
     - 377
     - 380
   * - Cells removed
     - 91
     - 91
   * - Nets rerouted (ECO summary)
     - 743
     - 588
   * - Setup at SS, placement estimate
     - -164.2 ps before the repair, +4.1 ps after
     - -166.3 ps before the repair, +4.1 ps after
   * - Hold at FF, placement estimate
     - +20.0 ps
     - +20.0 ps

The detailed router finished with 0 violations and the antenna check found
none. The new flops joined ``clknet_leaf_12_fab_clk``,
``clknet_leaf_105_core_clk`` and ``clknet_leaf_302_core_clk``. ``make
equiv_eco`` proved the routed netlist equivalent to the changed RTL, with the
22 macros compared at their pins (29 s at 4 threads).

``make signoff`` from a clean clone of commit b795168 (run rel11, 4 layout
threads, 8 sign-off jobs) rebuilt revision A and this ECO, and wrote a DEF
with the SHA-256 of the one above (``bad12eed...f287``). Its sign-off of
revision B took 45 minutes::

   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed, 2230 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cuc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (eco1)
     - Release 1.1 (rel11)
   * - Setup at SS, func
     - +29.0 ps
     - +29.0 ps
   * - Hold at FF
     - +8.2 ps
     - +8.6 ps
   * - Static drop, VDD and VSS
     - 2.27%, 2.22%
     - 2.27%, 2.22%
   * - Power
     - 161.7 mW
     - 161.7 mW
   * - Wire length
     - 992 663 um
     - 992 730 um
   * - Synthesized cells
     - 76 773
     - 75 254
   * - ECO cells added and moved (goal at most 400)
     - 377
     - 380
   * - Gate-level runs, synthesized and routed netlists
     - 12 of 24 (every synthesized-netlist run stopped at time 0)
     - 24 of 24
   * - Active window's own paths at SS (``make loop_report``)
     - +44.1 ps
     - +31.4 ps, into ``w_re_beam[0]``

The window's worst path lost 12.7 ps, on the same endpoint through the new
beam choice, still short of the plan's 100 ps. Our own scan shift,
four-state reset, floorplan and clock checks passed on revision B in the
same run.

Release 1.2
-----------

Release 1.2 rebuilds revision A with the chains in clock tree order, the
macros clocked early and a smaller clock tree (run record *Power and area
recovery*), and ``make eco`` runs unchanged on that database. Its first
patch search failed its own check on other values::

   the patched netlist differs from the changed one at 1 endpoints, first u_regs/ahb_hrdata[16]$_DFF_P_/D

No net of the patch was matched by chance, so the patch rested on a value
pattern that the first seed never drew. The patch generator now starts
again on new values, up to three times, after such a failure. The second
seed passed its check, and the ECO round gave::

   cells added: 375 (patch 3 registers and 357 gates, fanout buffers 6, repair buffers 12, hold 2)
   cells removed: 89
   nets rerouted: 581

The three new flops joined ``clknet_leaf_1_fab_clk`` (``beam_override``),
``clknet_leaf_78_core_clk`` and ``clknet_leaf_159_core_clk`` (the
synchronizer's two stages), each ahead of a flop of that leaf in its chain.
``make equiv_eco`` on this database said EQUIVALENT, ``make compare`` passed
24 of 24 runs, ``compare_fault`` failed on its planted difference and
``compare_lag_fault`` was rejected by the lag check, as each must, and
``make gate_bench_eco`` passed its 12 runs, the directed case of review
finding E1 included.

Not covered
-----------

The patch generator is a heuristic on random values and proves nothing by
itself; the equivalence step and the sign-off's equiv check stand for it. Its
choices depend on the seed, and a change in either netlist can give another
patch. The setup margin of the change's own repair is 20 ps on the flow's
estimate, and the sign-off's figures for revision B are in its own record.
