Releases
========

A release of Machakos-CUC is a tagged commit of this repository. Each note
below keeps what the release delivered, the runs that judged it and what was
open at the time, newest first.

Release 1.4
-----------

Release 1.4 is the commit tagged ``v1.4``. It mends three faults of release
1.3.1's RTL against the interface specification (*Machakos-CUC ports and
registers*) and sizes the monitor keep-out from the outline, and delivers
both revisions laid out and signed off again (run record *Fault mends and
the monitor keep-out*):

* A cutoff invalidates its buffer's tree for every header and close
  accepted from the next cycle on, also while it waits in the block behind
  a build or the descriptor queue (commit 1155fa1).
* A PRB of a slot eight apart from the stream's last close is not late; such
  a close is still ignored (commit 7805b10).
* Every PRB of a section is placed with the numerology, offset and PRB count
  that its header met (commit 1155fa1).
* The keep-out is a square of 6.01% of the outline, 56.86 x 56.97 um,
  centred at 68.0% and 68.2% of the outline's width and height, blocked on
  the block's layers M1 to M8 and open above, in the floorplan and in the
  abstract (commit e2dcf63).

The bench's ``faults`` cases fail on release 1.3.1's RTL with 92 failures
and pass on release 1.4's. Over the twelve bench runs with ``+no_faults``,
revision A's RTL equals release 1.3.1's and the frozen RTL at every output in
every cycle; ``make compare`` of the two revisions passes 24 of 24. The
period, limits, uncertainties, 5% OCV, the flow's hold margin, the outline
and the pins are those of release 1.3.1. Revision B's ECO patch is checked
on drawn densities after run rel14 found it wrong at ``ahb_hrdata[16]``
(commit 955d271).

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once from
a clean clone of commit 3ff3288, with an empty build folder (run rel14c,
104 minutes). It ended with SIGNOFF PASS for revision A (28 passed) and
for revision B (29 passed), the record check writing the moved figures,
and all 5 of our own checks passed on each. ``make release`` then ran on
the same build (79 minutes; it rebuilt nothing) and gave SIGNOFF PASS
for revision A (29 passed, the record check comparing all 17 figures) and for revision B (30 passed, record 18 of 18). The figures that
run rel14c recorded are byte-equal to run rel14b's, in runs/signoff.csv
(commit c697eda).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (A, B)
     - Release 1.4 (A, B)
   * - Workload power at TT (macros' part an estimate)
     - 114.10, 114.10 mW
     - 114.57, 114.57 mW
   * - Routed cells, taps, fill and macros left out
     - 86 181, 86 473
     - 88 377, 88 648
   * - Hold buffers
     - 2 369, 2 389
     - 3 407, 3 411
   * - Clock buffers and inverters
     - 1 404, 1 404
     - 1 415, 1 415
   * - Setup at SS, hold at FF
     - +36.8/+16.9, +36.2/+16.9 ps
     - +28.8/+14.9, +29.6/+14.9 ps
   * - Active window's own worst path at SS
     - +59.1, +48.4 ps
     - +45.1, +45.1 ps
   * - ECO cells added and moved
     - 380
     - 392

Power, routed cells and ECO cells are the sign-off's figures of run rel14c;
hold buffers, clock buffers and the window's path come from ``make
cell_report`` and ``make loop_report`` on run rel14c's build and sign-off
reports. The GDS checksums of run rel14c are in the hand-off (GDS
checksums), revision A ``cfa4b466...1418`` and revision B
``340bd06c...3923``; two clean clones of commit 955d271 (run rel14b and its
release clone) built the same files. The tagged commit's sources equal
those of commit 955d271; what changed since is docs, the recorded figures,
the pictures and an equivalence excerpt.

Open at this release: routed cells 1 574 above release 1.2's 86 803 in
revision A, a bound that release 1.3.1 met, with hold buffers up by 1 038
(1 057 at functional D pins on paths from an input port) and 32 at macro
inputs (release 1.3.1: 8), from the new placement; global routing ends 8
tracks over, which the detailed router clears, and the guard stands at 8;
the active window's margin, +45.1 ps against the plan's 100 ps; no test of a
cutoff taken while its own buffer builds another slot, of a header within 40
cycles of a setting write, or of a cutoff or close in the middle of a
section, where the model checks a PRB against the tree at its own beat. The
known weaknesses of release 1.3.1 otherwise stand (README, Known
weaknesses).

Release 1.3.1
-------------

Release 1.3.1 is the commit tagged ``v1.3.1``. It delivers both revisions of
release 1.3, on the same RTL, period, limits, margins, outline, keep-out
and pins, with the clock tree built from BUFx8 and BUFx12f cells alone
(commit b6124a9; run record *Memory clock gates*, Clock tree without BUFx4).
Release 1.3 missed one bound of its job: routed cells no more than release
1.2's plus the memory clock gates and their repair. Its tree had cut some of
the gated subtrees into small leaves on BUFx4 cells, with 110 more buffers
behind the clock gates than release 1.2's. Without BUFx4 the tree has 116
buffers fewer than release 1.3's and less skew (15.8 against 24.1 ps at
the tree), the hold repair after it pads 611 ends in place of 974, and both
revisions end with fewer routed cells than release 1.2. The tagged
commit's sources equal those of the signed-off commit b6124a9 but for comments in the Makefile and the clock tree
settings; the rest that changed since is docs, the recorded figures, the
pictures and an equivalence excerpt.

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once from
a clean clone of commit b6124a9, with an empty build folder (run rel13d,
114 minutes). It ended with SIGNOFF PASS for revision A (28 passed) and for
revision B (29 passed), the record check writing the moved figures, and
all 5 of our own checks passed on each. ``make
release`` then ran on the same build (89 minutes; it rebuilt nothing) and
gave SIGNOFF PASS for revision A (29 passed, the record check comparing all
17 figures) and for revision B (30 passed, record 18 of 18). The figures that run
rel13d recorded are in runs/signoff.csv (commit 7fbb6d5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (A, B)
     - Release 1.3 (A, B)
     - Release 1.3.1 (A, B)
   * - Workload power at TT (macros' part an estimate)
     - 160.96, 160.97 mW
     - 114.09, 114.10 mW
     - 114.10, 114.10 mW
   * - Routed cells, taps, fill and macros left out
     - 86 803, 87 089
     - 87 066, 87 351
     - 86 181, 86 473
   * - Hold buffers
     - 2 927, 2 934
     - 2 918, 2 932
     - 2 369, 2 389
   * - Clock buffers
     - 1 429
     - 1 520, 1 520
     - 1 404, 1 404
   * - Setup at SS, hold at FF
     - +55.5/+14.9, +50.8/+14.5 ps
     - +33.6/+14.7, +31.5/+14.8 ps
     - +36.8/+16.9, +36.2/+16.9 ps
   * - Active window's own worst path at SS
     - +76.0, +45.7 ps
     - +61.7, +61.7 ps
     - +59.1, +48.4 ps
   * - ECO cells added and moved
     - 376
     - 372
     - 380

The GDS checksums of run rel13d are in the hand-off (GDS checksums),
revision A ``94373dc2...431b`` and revision B ``e3a9f402...b9a0``. Release
1.2 stays buildable from its tag: revision A rebuilt from ``v1.2`` in this
release's session (``THREADS=4``) gave release 1.2's GDS, ``b30d3953...8f4b``.

Open at this release: the active window's margin (+59.1 ps in A, below
release 1.2's +76.0 ps for the cause in the run record, and +48.4 ps in
B, against the plan's 100 ps); hold buffers at macro inputs 8 (release 1.2:
3); the ungated delay line; our clock check, which in ``shift`` sees only
the ungated macro pins, and the gates' enables, timed by the sign-off
alone. The known weaknesses of release 1.2 otherwise stand.

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3``. It delivers both revisions with
the clock of each 256x64 memory macro gated by its access enable behind its
wrapper (run record *Memory clock gates*), on the frozen RTL of commit
5e987ef otherwise: ``make compare_frozen`` matches the two RTLs at every
output in every cycle of all twelve bench runs. The period, limits,
uncertainties, 5% OCV, the flow's 20 ps hold margin, the outline, the
keep-out and the pins are those of release 1.2; the pins are now drawn from
a table generated from release 1.2's final DEF, and the floorplan check
fails on any port off it. The delay line's register files stay ungated.
Revision B is made again by ``make eco`` on the new database.

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once from
a clean clone of commit d6285c4, with an empty build folder (run rel13c,
126 minutes). It ended with SIGNOFF PASS for revision A (28
passed) and for revision B (29 passed), the record check writing
the moved figures, and all 5 of our own checks passed on each. ``make
release`` then ran on the same build (88 minutes; it rebuilt nothing) and
gave SIGNOFF PASS for revision A (29 passed, the record check comparing all
17 figures) and for revision B (30 passed, record 18 of 18). The figures that run rel13c recorded are in
runs/signoff.csv (commit b69a8c7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (A, B)
     - Release 1.3 (A, B)
   * - Workload power at TT (macros' part an estimate)
     - 160.96, 160.97 mW
     - 114.09, 114.10 mW
   * - Routed cells, taps, fill and macros left out
     - 86 803, 87 089
     - 87 066, 87 351
   * - Hold buffers
     - 2 927, 2 934
     - 2 918, 2 932
   * - Clock buffers
     - 1 429
     - 1 520, 1 520
   * - Setup at SS, hold at FF
     - +55.5/+14.9, +50.8/+14.5 ps
     - +33.6/+14.7, +31.5/+14.8 ps
   * - Active window's own worst path at SS
     - +76.0, +45.7 ps
     - +61.7, +61.7 ps
   * - ECO cells added and moved
     - 376
     - 372

The GDS checksums of run rel13c are in the hand-off (GDS checksums),
revision A ``74714a7e...fa66`` and revision B ``0e6aa4ad...6afc``. Release
1.2 stays buildable from its tag: a clean clone of ``v1.2`` built both GDS
files again with ``make gds gds_eco THREADS=4``, equal to release 1.2's.

Open at this release: routed cells 263 above release 1.2's, more than the
gates and their repair, from a clock tree with more, smaller leaves behind
the clock gates on the placement that the held pins give; the active window's margin (+61.7 ps in
A, below release 1.2's +76.0 ps, and +61.7 ps in B, against the plan's
100 ps); hold buffers at macro inputs 11 (release 1.2: 3); the ungated
delay line; our clock check, which in ``shift`` sees only the ungated macro
pins, and the gates' enables, timed by the sign-off alone. The known
weaknesses of release 1.2 otherwise stand. Release 1.3.1 meets the bound on
routed cells.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``. It delivers both revisions on the
same RTL, period, limits and targets as release 1.1, with the power and cells
that the layout spent on repair and on the clock taken out (run record *Power
and area recovery*). The scan chains are stitched in the order of the clock
tree, the macros are clocked about 30 ps early at FF, the clock tree has
``BUFx12f`` roots and leaves of up to 32 sinks, and every interface keeps its
pins in one run, so the unread ``ahb_htrans[0]`` now sits with the AHB bus.
Revision B is made again by ``make eco`` on the new database.

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once from
a clean clone of commit c340092, with an empty build folder (run rel12, 112
minutes). It ended with SIGNOFF PASS for revision A (28 passed) and for
revision B (29 passed), the record check writing the figures, and all 5 of
our own checks passed on each. ``make release`` then ran on the same build
(99 minutes; it rebuilt nothing) and gave SIGNOFF PASS for revision A (29
passed, the record check comparing all 17 figures) and for revision B (30
passed, record 18 of 18). That build's runs/signoff.csv was byte-equal to
the one committed from run rel12 (commit cb0e2cc), and both GDS files kept
the checksums listed in doc/handoff.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (A, B)
     - Release 1.2 (A, B)
   * - Workload power at TT
     - 161.66, 161.66 mW
     - 160.96, 160.97 mW
   * - Routed cells, taps, fill and macros left out
     - 89 197, 89 486
     - 86 803, 87 089
   * - Hold buffers
     - 4 509, 4 520
     - 2 927, 2 934
   * - Clock buffers
     - 2 270
     - 1 429
   * - Setup at SS, hold at FF
     - +29.0/+7.3, +29.0/+8.6 ps
     - +55.5/+14.9, +50.8/+14.5 ps
   * - Active window's own worst path at SS
     - +49.9, +31.4 ps
     - +76.0, +45.7 ps
   * - ECO cells added and moved
     - 380
     - 376

The GDS checksums of run rel12 are in the hand-off (GDS checksums),
revision A ``b30d3953...8f4b`` and revision B ``1ecc68ff...1e25``.

Open at this release: the active window's margin (+76.0 and +45.7 ps against
the plan's 100 ps), the hold buffers at functional D pins (2 134, above
release 1.1's 1 623, from the skew between gated subtrees), and our own
clock check's bound for early macros, widened with its reason. The known
weaknesses of release 1.1 otherwise stand.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``. It delivers both revisions
signed off at the release bars. Revision B takes the beam override bit only
from a write of ``IRQ_ENABLE`` with bit 17 at 0 (review finding E1), its
synthesized netlist passes the sign-off's gate-level runs after a change of
the testbench's connection to the block, and the GDS is written without the
time of writing, so its checksum repeats.

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran once from a clean clone of
commit b795168, with an empty build folder (run rel11, 111 minutes, at most
28 GB in use on the machine). It built both revisions to the GDS, the ECO
included, and ended with SIGNOFF PASS for revision A (29 passed, 5 not
applicable) and for revision B (30 passed, 4 not applicable), each with all
5 of our own checks passing. Our own scan shift, four-state reset, floorplan
and clock checks passed on both. ``make release`` then ran on the same build
and gave SIGNOFF PASS for revision A (29 passed) and revision B (30 passed),
98 minutes for both. The figures of revision A equal the recorded ones of
run8. Revision B's figures that the change moved were recorded again
(commit 9e04461): ECO cells 377 to 380, synthesized cells 76 773 to 75 254,
hold +8.2 to +8.6 ps, setup and wire length by less than 0.1%. The GDS
checksums of both revisions from run rel11 are in the hand-off (GDS
checksums), revision A ``255a47b2...a9a4`` and revision B
``03204036...e9e6``.

State of the design
~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 5e987ef. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline was derived at freeze from 52% utilization at start: the die is
284.31 x 189.54 um (53 888 um2), the core 279.99 x 185.22 um (the plan,
Floorplan). The picture doc/cuc_placed.png shows the placed layout of run7
(commit 162d038) on that outline.

Revision A, the frozen design, is routed on that outline at the real clock,
with scan, clock trees, hold repair, fill and a merged GDS (picture
doc/cuc_routed.png). The scan chains are stitched again by clock leaf after
the tree, which took the hold buffers from 14 229 to 4 509 (run record *Hold
repair at its cause, and the active window's region*). Its layout is that of
run8 (commit 0550ac9), which the release 1.1 run rebuilt from the stages
with every recorded figure unchanged.

Revision B, the late change, is specified (the late change's specification),
reviewed (the design review), tested on its own bench and compared with
revision A cycle by cycle, and by transactions in the one run where it falls
behind A for want of a credit (run record *Cycle comparison of revisions A
and B*). Since release 1.1 it takes the override bit only from a write with
bit 17 at 0, so an all-ones write to ``IRQ_ENABLE`` leaves the override as
it was (review finding E1, closed). ``make eco`` makes it from revision A's
routed database: 380 cells added, none moved, against the bound of 400, and
its routed netlist is proved equivalent to the changed RTL (run record *The
late change on the routed database*, pictures doc/cuc_eco_cells.svg and
doc/cuc_eco_routed.png). The sign-off's gate-level runs of its synthesized
netlist, which stopped at time 0 in release 1.0, pass since the testbench
writes the block's outputs into its interface only on a change (run record
*Gate-level runs of revision B: the loop at time 0*).

Targets at release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run, commit
   * - Core clock at SS, routed
     - setup slack at least 0
     - +29.0 ps (sign-off), hold +7.3 ps at FF in both modes
     - rel11, b795168 (as run8)
   * - Active window's own paths, routed
     - +100 ps
     - +49.9 ps at SS on the sign-off's parasitics (missed); revision B +31.4 ps
     - rel11, b795168
   * - Cells
     - about 50 000 in the specification, corrected to 75 500 by the first
       synthesis at N_SECTIONS = 24 (run record *Choice of N_SECTIONS*); at
       most 100 000
     - 75 512 synthesized, 89 197 routed without taps and fill
     - run8, 0550ac9; rel11 synthesized the same
   * - N_SECTIONS
     - 24 to 32, nearest 50 000 cells
     - 24
     - synth-n24
   * - SLVT share
     - at most 25%
     - 4.9%
     - run8, 0550ac9
   * - Utilization at start
     - 52%
     - 52.03% (die 284.31 x 189.54 um)
     - run8, 0550ac9
   * - Static drop
     - at most 3% on each rail
     - 2.27% VDD, 2.22% VSS, in both revisions
     - rel11, b795168
   * - Late change as an ECO, revision B
     - at most 400 cells added or moved
     - 380 added, 0 moved, 91 removed (sign-off frozen check)
     - rel11, b795168
   * - Revision B at SS and FF, routed
     - setup and hold slack at least 0
     - +29.0 ps setup, +8.6 ps hold
     - rel11, b795168
   * - Sustained U-plane rate
     - at least 890 M PRB/s
     - 939.4 M PRB/s
     - bench ``workload``, 8bd8f7f
   * - Section header to first PRB east
     - at most 19 cycles
     - 15 in ``workload``, 18 in ``random``, asserted on every section of every run
     - bench, 8bd8f7f

Open items are listed in signoff/pending, which is empty at release 1.1.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Made by
   * - Revision A's GDS
     - build/cuc/final.gds
     - ``make gds``
   * - Revision B's GDS
     - build/cuc_eco/final.gds
     - ``make gds_eco``
   * - Hand-off views of both revisions
     - build/cuc/views, build/cuc_eco/views (the hand-off, Views)
     - ``make views``, ``make views_eco``
   * - The ECO script
     - flow/cuc/eco.tcl, scripts/eco_patch.py, flow/cuc/eco.mk
     - ``make eco`` (run record *The late change on the routed database*)
   * - Cycle comparisons of A and B
     - scripts/compare_revisions.py, tb/cuc_trace.sv, tb/cuc_replay_tb.sv
     - ``make compare``, ``compare_fault``, ``compare_lag_fault`` (run record
       *Cycle comparison of revisions A and B*)
   * - Equivalence of revision B
     - build/cuc_eco/equiv/report.json, excerpt in tools/excerpts/equiv_eco.txt
     - ``make equiv_eco``

None of the built files is committed. The SHA-256 of both GDS files is in
the hand-off (GDS checksums).

Known weaknesses at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the sign-off's draw survive every bench run. Each now has a
check of our own that runs in ``make ci``, but neither can count in the
sign-off's mutants check, so both are still listed there as survivors.
Neither was changed in the RTL. The runs are in the run record *Mutants 16
and 24*.

* Mutant 24 holds one term of lane 7's final rank in the tree walker at 0.
  Lane 7 is the last lane of a tree row, so it is always in the row's last
  start group, which closes only on a walk's last row. The final rank only
  chooses the known ends for the next row, and no row reads known ends that
  a last row wrote, since a new walk starts from cleared ones. ``make
  walker_props`` proves this on the walker from rtl/ alone, with the tree
  banks' read data free: lane 7 is closed only on a last row, a walk's first
  row reads zero known ends, and every later row directly follows a row that
  was not a last one. The proof took 7 s on commit d105382, and both control
  properties of the job failed as they must. That the final rank reaches
  the outputs only through those known ends is read from the RTL, not
  proved.
* Mutant 16 holds the read enable of the delay-line register file
  ``g_line[0]`` at 1. Its read data is captured only when ``cover_valid`` is
  high, which is always the previous cycle's ``line_read_q``, so every
  captured word comes from the same read in both versions and no port shows
  the extra reads. ``make line-reads`` runs the bench with a check bound into
  the register files that fails on a read of a word already read or never
  written. It passes all twelve runs on the RTL and fails all twelve on a
  copy with the mutant, at 4.6 ns. The sign-off's bench may not reach inside
  the design (its design check failed with the check in the bench), so the
  check stays out of it.

The active window's own worst path has +49.9 ps at SS on the sign-off's
parasitics in run8, half the 100 ps that the plan keeps for the late change
(run record *Hold repair at its cause, and the active window's region*).

Revision B's window paths are +31.4 ps at SS on the parasitics of its
release 1.1 sign-off (+44.1 ps in release 1.0), through the new beam choice
into ``w_re_beam[0]``, also short of the plan's 100 ps (run record *The late
change on the routed database*). Revision A's +49.9 ps is unchanged on the
release 1.1 run's parasitics.

The sign-off's rtl check proves 20 315 of revision A's 20 345 registers'
next states equal to the RTL. The other 30 compare points rest on its 64
random runs of 20 000 cycles, which found no difference:
``close_allocated[8:4]`` and ``close_sum_q[8:4]`` of the tree walker
(``u_checker.u_walker``), and ``enter_to[15:0]`` and ``fallen[3:0]`` of the
active window (``u_checker.u_window``). In revision B the same registers and
bit 3 of the two walker counts are left, 32 points of 63 369 (release 1.1
run, both at commit b795168). Our own equivalence step (``make
equiv_netlist EQUIV_DB=build/cuc/final.odb``, 29 s at commit a104a84, and
``make equiv_eco`` for revision B) proves all 399 outputs and 1 926 macro
input pins of the routed netlist equal to the RTL's, with the registers free
rather than paired. It covers these registers through what they drive at the
outputs and macro pins, but does not prove their next states one by one.

The write guard of review finding E1 looks at bit 17 alone. A write that
breaks the reserved-bit rule with bit 17 at 0 (0xFFFDFFFF, say) still writes
the override bit, and the late change's specification says so (Register).
Its directed case, ``override_write``, ends the ``override`` run rather than
being a run of its own, since the sign-off allows twelve bench runs and
revision B has twelve. ``+test=override_write`` runs it alone.

The ECO's patch generator chooses by random simulation and proves nothing by
itself. The equivalence step and the sign-off's equiv check stand for it. In
the cycle comparison with the bit set, the credit rule accepted every later
write in the one lagging run, since revision B held fewer credits in all of
its cycles after the lag (run record *Cycle comparison of revisions A and
B*).

The sign-off's DRC deck runs on a draw of the die's windows (111 of 551 in
run7), so the rest of the die goes unchecked by the deck in any one run.

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``. It delivers revision A, signed
off at the release bars (SIGNOFF PASS, release run from commit 6239166), and
revision B with its one open item. The sign-off's release run of revision B
(from commit c229566) ended with SIGNOFF FAIL, on ``gatesim`` of the
synthesized netlist, a tool item in signoff/pending with our own gate-level
runs standing in, and on ``record``, since recorded (SIGNOFF OPEN from
commit d693c06). Revision B is therefore not signed off at the release
bars. Both GDS files, their checksums and the hand-off views are described
in the hand-off. ``make signoff`` runs both revisions, but it was not run
end to end from a clean checkout for this release. Revision A's figures
come from run8 and its release run (run8 release in the runs table), and
revision B's sign-off and own checks were run one by one on the layout that
``make eco`` rebuilds exactly (run record *The late change on the routed
database*, run eco1).
