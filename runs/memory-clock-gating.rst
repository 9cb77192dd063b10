Memory clock gates
==================

Release 1.2 draws 160.96 mW on the ``workload`` bench at TT, and 142.5 mW of
it is in the 22 macros: 70.0 mW is the stated figure of the sign-off
settings and 68.7 mW the macros' internal power. The memories' Liberty
charges each clock pin 1.345 pJ on every rising and every falling edge,
whatever ``ce_in``, and no macro clock was gated. This record follows the
gates that release 1.3 puts in front of the 256x64 macros. Every macro
power figure here rests on the memories' abstract Liberty and is an
estimate. A compiled memory charges a deselected clock edge far less than
this one does, so the saving on silicon would be smaller.

Before: access shares of run rel12
----------------------------------

``make macro_clocks SIGNOFF_REPORT=...`` read the sign-off's ``workload``
activity and power run of release 1.2 (run rel12, commit c340092). The
enable column is the share of cycles with ``ce_in`` (or ``wen_in`` and
``ren_in``) asserted, the clock-pin power is the toggles at the pins times
the Liberty's energy, and the last column is the part spent in cycles with
the enable low, which a gate takes out.

::

   group              macros  pins  enabled  clocked  clock mW  idle mW  internal mW
   descriptor banks        8     8    0.10%   99.93%     21.14    21.12        21.14
   tree banks              8     8    3.99%   99.93%     21.14    20.29        21.14
   bitmaps                 2     2    2.15%   99.93%      5.28     5.17         5.29
   delay line              4     8   94.07%   99.93%     21.14     1.24        21.14
   all                    22    26                       68.70    47.82        68.71

The 18 256x64 macros pay: gating them takes up to 46.6 mW out. The delay
line is written and read in 94% of cycles and could save 1.24 mW at most.

The RTL change
--------------

Commit 0e13b22 puts a ``cuc_clock_gate`` inside ``cuc_sram_256x64``,
enabled by ``ce`` and by ``scan_en`` on its test enable, as every other
gate. ``ce_in`` is still driven, so the macro sees the same inputs in
every cycle that it is clocked. The plan (Clocks) gives the argument that
the gate is transparent: at an edge with ``ce_in`` low the kit's model
keeps every word and sets ``rd_out`` to x, and a gated macro sees no edge
and holds ``rd_out``, one of the values that x allows.

* ``make compare_frozen`` reads ``rtl/`` of commit 5e987ef from the history
  and runs both RTLs on this checkout's testbench: 12 of 12 bench runs
  equal at every output in every cycle (workload: 172 556 core and 70 265
  fabric cycles). ``make compare_frozen_fault`` failed, as it must, in 11
  of 12 runs (``reset_sweep`` gives the planted bit no idle cycle to land
  in).
* As a probe outside the flow, both sides were run with macro models that
  set the read data to x at an edge with the enable low, as the kit's
  model does. The frozen RTL then gave the same outputs as the gated one
  in all 12 runs, so no bench run reads a macro's output after an idle
  edge. This probe is not in the repository.
* ``make line-reads`` still passes (CI step ``lines``).

Three attempts
--------------

The first attempt gated all 22 macros, the delay line's two clock pins
each by its own enable. Synthesis gave 76 134 cells against the frozen
RTL's 75 534, and a trial that gated only the delay line gave 76 619,
while the 18 256x64 macros alone gave 75 537. We did not find what in the
synthesis makes the difference. The global route of the first attempt
overflowed by 18 tracks at the keep-out's west edge. The delay line was
then left ungated.

The second attempt gated the 18 256x64 macros. The tree stage takes each
gate's clock pin off before the tree and joins it to the free-running net
reached 30 ps ahead of the registers at FF, less the gate's delay, and the
gate is placed at the macro pin. The first tree put the macro pins 25 ps
ahead at FF with a nominal 25 ps for the gate, which measured 45 ps, and
``MACRO_GATE_DELAY`` is 45 since. Revision A routed, with 88 350 cells
(1 547 over release 1.2), and its ECO stopped: a scan link had more than
the six cells that the chain search followed (commit 27ba6f6 follows
single-input cells up to 16 deep). The ECO then added 695 cells at
-580 ps. Before placement repair the worst path was -234 ps at
``w_beam[43]`` against -102 ps in release 1.2, and repair added 3 263
buffers against 2 393. Holding each gate at its macro pin through global
placement (commit 9cc690b) brought that to -106 ps and 2 867 buffers,
87 243 routed cells, and an ECO of 422 cells, 64 of them repair buffers,
still over the bound of 400.

The ECO's worst path before its repair ran from the window's
``slot_bits[39]`` to ``w_re_beam[0]``:

::

   Fanout    Cap   Slew  Delay   Time   Description
                         313.4 ^ u_checker/u_window/slot_bits[39]$_DFF_P_/CLK
       19   12.6  152.9  168.7  482.1 v u_checker/u_window/slot_bits[39]$_DFF_P_/QN
        1   22.4  265.5  143.5  823.3 v eco_cell_99/Y (OR3x1_ASAP7_75t_R)
       12    8.4  197.7  202.5 1025.8 ^ eco_cell_101/Y (INVx1_ASAP7_75t_R)
        1   14.7  236.7  171.0 1622.1 ^ eco_cell_195/Y (OA332x1_ASAP7_75t_R)
                               1786.0 v u_checker/u_window/w_re_beam[0]$_DFF_P_/D
                              -533.2   slack (VIOLATED)

The placer had split the window around the keep-out. Its slot registers
sat at y 89 to 184 um, most of them in the gap north of the keep-out (its
top edge is at 156.3 um), and ``w_orders`` at y 96 um, where release 1.2
had them all south of it (slot registers at y 57 to 96 um). The gap held
407 window cells and 30 of the walker, against 201 and 408 in release 1.2,
although the plan keeps it for the walker's flight from the eastern tree
banks. Only its two mouths had a soft blockage.

The third attempt (commit 9ff1f97) puts the soft blockage over the whole
gap. The window then stays south and west of the keep-out (slot registers
at y 70 to 96 um), the gap holds 69 cells, all but one of them buffers,
revision A routes with 86 553 cells, below release 1.2, and the ECO adds 376 cells
(353 gates, 3 registers, 6 fanout and 19 repair buffers), 85 removed, at
+10.3 ps on the flow's estimate. This is the layout of release 1.3.

Enable timing before routing
----------------------------

``make macro_paths`` on the databases of run rel13b (commit 9ff1f97) at
SS, with placement estimates after the tree and its repair, and with the
global route's estimates after it. Each line gives the worst of the 20
paths that the report lists.

.. list-table::
   :header-rows: 1

   * - Stage
     - Into a macro
     - Out of a macro
     - Gate enable
   * - after the tree and its repair
     - +37.2 ps (bitmap ``addr_in[3]``)
     - +486.7 ps
     - +41.3 ps (bitmap 0)
   * - after global route
     - +12.8 ps (bitmap ``addr_in[0]``)
     - +500.2 ps
     - +26.1 ps (bitmap 1)

The worst enable after global route starts at a register clocked at
363.1 ps and reaches the gate 723 ps later. The gate's clock arrives at
163.7 ps, 199 ps ahead of that register, and the gate asks 62 ps of setup.
In release 1.2 the worst ``ce`` reached its macro pin 712 ps after its
launching clock. No enable had to be registered earlier. The macros'
outputs keep several hundred ps, as before.

Our clock check
---------------

The lead bound is now derived in the plan (131 ps at SS, from the macros'
input budget with OCV) instead of being set above a measured lead. On
the gated layout ``make clock_check`` passes (see the sign-off below). To
see it fail on a layout outside the bound, the tree stage of a scratch copy
ran with ``MACRO_CLOCK_LEAD=250 MACRO_TAP_UM_PER_PS=1000``, which joins the
macro taps to the earliest nets of the tree wherever they are, and the
check ran on that tree's DEF with placement estimates::

   shift    slow   core_clk macros against port registers -140.5 ps
   FAIL core_clk macros: -140.5 ps ahead of the port registers, over 131.0 ps

In ``shift`` the check sees the 8 ungated clock pins alone. The kit's
Liberty gives the gate's rising clock arc a condition on ``ENA`` and
``SE`` that the flow's timer does not resolve with ``scan_en`` tied high,
so the gated macro pins carry no rising clock edge there. The sign-off
reads the Liberty with that condition removed and times them in both
modes.

After: run rel13b
-----------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit 9ff1f97 with an empty build folder (run rel13b,
129 minutes).
Revision A ended with SIGNOFF PASS (28 passed), the record check writing
the moved figures, and all five of our own checks passed, the clock check
with the macros 44.6 ps (func) and 59.2 ps (shift) ahead at SS.
Revision B, made by ``make eco`` on that database in the same run, ended
with SIGNOFF PASS (29 passed), its frozen check counting 376 cells added or
moved, and all five of our own checks passed on it too. The figures below come from that run's sign-off reports,
from ``make cell_report``, ``make macro_clocks`` and ``make loop_report``
on its build. The release 1.2 figures are those of run rel12 (commit
c340092).

After the gates the macros' clock pins draw 22.12 mW, 21.14 mW of it in the
ungated delay line::

   group              macros  pins  enabled  clocked  clock mW  idle mW  internal mW
   descriptor banks        8     8    0.10%    0.10%      0.02     0.00         0.02
   tree banks              8     8    3.99%    3.99%      0.84     0.00         0.85
   bitmaps                 2     2    2.15%    2.15%      0.11     0.00         0.12
   delay line              4     8   94.07%   99.93%     21.14     1.24        21.14
   all                    22    26                       22.12     1.24        22.13

.. list-table:: Before and after, revisions A and B (macro figures are estimates)
   :header-rows: 1

   * - Figure
     - A, rel12
     - A, rel13b
     - B, rel12
     - B, rel13b
   * - Workload power at TT (mW)
     - 160.96
     - 114.03
     - 160.97
     - 114.03
   * - clock network
     - 5.87
     - 5.57
     - 5.87
     - 5.57
   * - registers
     - 10.94
     - 10.96
     - 10.94
     - 10.96
   * - combinational logic and ties
     - 1.05
     - 1.01
     - 1.05
     - 1.01
   * - hold buffers
     - 0.28
     - 0.30
     - 0.28
     - 0.30
   * - other buffers
     - 0.28
     - 0.26
     - 0.28
     - 0.26
   * - macros, with the stated 70.00
     - 142.54
     - 95.94
     - 142.54
     - 95.94
   * - descriptor banks (clock pins)
     - 21.14
     - 0.02
     - 21.14
     - 0.02
   * - tree banks (clock pins)
     - 21.14
     - 0.84
     - 21.14
     - 0.84
   * - bitmaps (clock pins)
     - 5.28
     - 0.11
     - 5.28
     - 0.11
   * - delay line (clock pins)
     - 21.14
     - 21.14
     - 21.14
     - 21.14
   * - Routed cells, taps, fill and macros left out
     - 86 803
     - 86 553
     - 87 089
     - 86 844
   * - logic and tie cells
     - 54 713
     - 54 686
     - 54 983
     - 54 957
   * - registers
     - 20 345
     - 20 345
     - 20 348
     - 20 348
   * - setup and repair buffers
     - 6 568
     - 6 573
     - 6 574
     - 6 579
   * - clock buffers (core, fabric)
     - 1 429 (1 380, 49)
     - 1 124 (1 071, 53)
     - 1 429
     - 1 124 (1 071, 53)
   * - clock gates
     - 167
     - 185
     - 167
     - 185
   * - hold buffers
     - 2 927
     - 2 989
     - 2 934
     - 3 000
   * - at scan inputs
     - 172
     - 142
     - 172
     - 142
   * - at functional D pins
     - 2 134
     - 2 332
     - 2 136
     - 2 332
   * - at macro inputs
     - 3
     - 7
     - 3
     - 7
   * - on port paths
     - 366
     - 344
     - 366
     - 344
   * - ahead of other logic
     - 252
     - 164
     - 257
     - 175
   * - Standard-cell area (um2)
     - 14 284.6
     - 14 265.6
     - 14 313.2
     - 14 293.1
   * - Wire length (um)
     - 1 018 399
     - 958 474
     - 1 021 672
     - 962 726
   * - Setup at SS, func (ps)
     - +55.5
     - +29.1
     - +50.8
     - +29.0
   * - Hold at FF, func and shift (ps)
     - +14.9
     - +14.0
     - +14.5
     - +14.0
   * - Static drop, VDD and VSS
     - 2.27%, 2.22%
     - 2.28%, 2.22%
     - 2.27%, 2.22%
     - 2.28%, 2.22%
   * - SLVT share
     - 7.0%
     - 4.0%
     - 7.0%
     - 3.9%
   * - Active window's own worst path at SS (ps)
     - +76.0 (``fallen[2]``)
     - +49.5 (``fallen[2]``)
     - +45.7 (``w_re_beam[22]``)
     - +46.7 (``w_re_beam[18]``)
   * - ECO cells added and moved (at most 400)
     -
     -
     - 376
     - 376

Workload power fell by 46.9 mW in revision A, 46.6 mW of it in the
macros' clock pins, as the access shares predicted, and 0.3 mW in the
clock tree, which lost the 18 buffers at the gated macro pins. Routed
cells fell by 250, so the gates and their repair fit within release 1.2's
count. The uncertainties, the 5% OCV, the flow's 20 ps hold margin, the
outline and the keep-out are unchanged, and the utilization at start is
51.99%. The pins were not: the pins stage placed them again from the gated
netlist, and 815 of the 829 signal pins of run rel13b lie up to 56 um from
release 1.2's. An earlier version of this record said they were unchanged;
run rel13c below holds them.

Setup at SS fell from +55.5 to +29.1 ps and the active window's own worst
path from +76.0 to +49.5 ps, both at ``fallen[2]``. The path is the same
kind of path in both layouts, from ``fetch_row`` through 20 cells. Its data
took 900 ps against 852 ps in release 1.2, with fewer SLVT cells on it
(the share fell from 7.0% to 4.0%), and its capture clock came 48 ps ahead
of its launch clock, 41.5 ps of which the common path gives back. The
netlist that synthesis gave the gated RTL is not that of release 1.2, and
repair stops at its margin, which the loop met with 49.5 ps, so the loop
lost 26 ps without a cause in the gates themselves. It stays short of the
plan's 100 ps, as in every release. Revision B's own worst path in the window
is +46.7 ps at ``w_re_beam[18]``, against +45.7 ps in release 1.2. Hold
buffers at functional D pins rose by 198 and those at macro inputs from 3
to 7, while the scan, port and other classes fell.

Revision B's ECO on the new database added 376 cells (353 gates, 3
registers, 6 fanout and 19 repair buffers) and removed 85. The new flops
joined existing clock leaves and chains (``u_regs/beam_override`` on
``clknet_leaf_37_fab_clk`` ahead of ``u_fab_reset/stage2``, and the two
synchronizer stages on core leaves 46 and 103). On that layout, with the
changed RTL of this checkout, ``make equiv_eco`` gave EQUIVALENT and ``make
gate_bench_eco`` passed 12 of 12 runs, ``override_write`` (review finding
E1) among them. These two ran on a scratch build of the same flow whose
revision A GDS and revision B DEF equal run rel13b's, not in run rel13b's
own folder. On the RTL,
``make compare`` passed 24 of 24, ``make compare_fault`` failed as it must
(2 of 24), and ``make compare_lag_fault`` placed each of its four bad
inputs in a lagging part, where the lag check rejected it.

Release 1.3 was not made from run rel13b. ``make release`` started on its
build when the sign-off ended and was stopped before it finished, and a
comparison of its final DEF with release 1.2's then showed the pins moved
(above). The GDS SHA-256 of run rel13b are ``b7c0405b...5c6f`` (A) and
``f58c67f4...d139`` (B).

Pins held to release 1.2: run rel13c
------------------------------------

Commit d6285c4 draws every signal pin from a table generated from run
rel12's final DEF (the plan, Ports), and the floorplan check fails on any
port off its entry. The check was seen to fail on run rel13b's final DEF
(815 ports off) and on a copy of the table with one pin moved by 1 nm.

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit d6285c4 with an empty build folder (run rel13c,
126 minutes), followed by ``make release THREADS=4
SIGNOFF_JOBS=8`` on the same build (88 minutes; it rebuilt nothing). An earlier
start of the same run, from a clone with no locked limits beside it, was
cut off by a restart of the machine in revision B's sign-off; its revision
A gave the same GDS and the same figures as this one.

Revision A ended with SIGNOFF PASS (28 passed), the record check writing
the moved figures, and all five of our own checks passed: the floorplan
check found every port on its table entry, and the clock check put the
macros 24.0 ps (func) and 38.5 ps (shift) ahead of the port registers at
SS. Revision B, made by ``make eco`` on that database in the same run, ended
with SIGNOFF PASS (29 passed), its frozen check counting
372 cells added or moved, and all five of our own checks passed on
it too. ``make release`` then gave SIGNOFF PASS for revision A (29 passed, the
record check comparing all 17 figures) and revision B (30 passed, record 18
of 18), and left runs/signoff.csv and both GDS files as the sign-off had
them. The figures below come
from that run's sign-off reports and from ``make cell_report`` and ``make
loop_report`` on them, and revision B's equivalence, gate-level and
comparison runs below from a working build of the same commit at the same thread count, whose two GDS files
equal run rel13c's.

.. list-table:: Before and after, revisions A and B (macro figures are estimates)
   :header-rows: 1

   * - Figure
     - A, rel12
     - A, rel13c
     - B, rel12
     - B, rel13c
   * - Workload power at TT (mW)
     - 160.96
     - 114.09
     - 160.97
     - 114.10
   * - clock network
     - 5.87
     - 5.59
     - 5.87
     - 5.59
   * - registers
     - 10.94
     - 11.00
     - 10.94
     - 11.00
   * - combinational logic and ties
     - 1.05
     - 1.01
     - 1.05
     - 1.01
   * - hold buffers
     - 0.28
     - 0.29
     - 0.28
     - 0.29
   * - other buffers
     - 0.28
     - 0.26
     - 0.28
     - 0.26
   * - macros, with the stated 70.00
     - 142.54
     - 95.94
     - 142.54
     - 95.94
   * - Routed cells, taps, fill and macros left out
     - 86 803
     - 87 066
     - 87 089
     - 87 351
   * - logic and tie cells
     - 54 713
     - 54 565
     - 54 983
     - 54 832
   * - registers
     - 20 345
     - 20 345
     - 20 348
     - 20 348
   * - setup and repair buffers
     - 6 568
     - 6 935
     - 6 574
     - 6 936
   * - clock buffers (core, fabric)
     - 1 429 (1 380, 49)
     - 1 520 (1 474, 46)
     - 1 429
     - 1 520 (1 474, 46)
   * - clock gates
     - 167
     - 185
     - 167
     - 185
   * - hold buffers
     - 2 927
     - 2 918
     - 2 934
     - 2 932
   * - at scan inputs
     - 172
     - 206
     - 172
     - 206
   * - at functional D pins
     - 2 134
     - 2 097
     - 2 136
     - 2 097
   * - at macro inputs
     - 3
     - 11
     - 3
     - 11
   * - on port paths
     - 366
     - 347
     - 366
     - 347
   * - ahead of other logic
     - 252
     - 257
     - 257
     - 271
   * - Standard-cell area (um2)
     - 14 284.6
     - 14 287.4
     - 14 313.2
     - 14 314.5
   * - Wire length (um)
     - 1 018 399
     - 982 336
     - 1 021 672
     - 985 281
   * - Setup at SS, func (ps)
     - +55.5
     - +33.6
     - +50.8
     - +31.5
   * - Hold at FF, func and shift (ps)
     - +14.9
     - +14.7
     - +14.5
     - +14.8
   * - Static drop, VDD and VSS
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
   * - SLVT share
     - 7.0%
     - 7.6%
     - 7.0%
     - 7.6%
   * - Active window's own worst path at SS (ps)
     - +76.0 (``fallen[2]``)
     - +61.7 (``fallen[2]``)
     - +45.7 (``w_re_beam[22]``)
     - +61.7 (``fallen[2]``)
   * - ECO cells added and moved (at most 400)
     -
     -
     - 376
     - 372

Workload power fell by 46.9 mW in revision A, as in run rel13b, and the
macros' clock pins draw the same 22.12 mW as there (``make macro_clocks``
on run rel13c's power run gives the table of run rel13b line for line). Setup at SS is +33.6 ps
and the window's own worst path +61.7 ps, both at ``fallen[2]``, against
+29.1 and +49.5 ps in run rel13b, and still 14.3 ps short of release 1.2's
+76.0 ps. The gap to release 1.2 has the cause given above, the slower
mapping of the gated RTL's netlist; the gain over run rel13b came with the
held pins and was not traced further. The SLVT share rose from 4.0% to
7.6%. Hold at FF is
+14.7 ps and the static drop 2.27% and 2.22%, worst at a delay-line macro.
In revision B the window's own worst path is revision A's, +61.7 ps at
``fallen[2]``, and the change's own ``w_re_beam`` paths follow at +64.2 ps,
where release 1.2 had +45.7 ps at ``w_re_beam[22]``. Revision B's setup at
SS is +31.5 ps and its hold at FF +14.8 ps.

Held pins cost cells. The routed count is 87 066, 263 above release 1.2's
86 803 and 513 above run rel13b's, with the same netlist, settings and
sinks. The clock tree grew from 1 124 to 1 520 buffers: on the 19 468 core
sinks the tree step made 1 466 buffers and 1 197 leaves, most with 7 to
14 or 28 to 30 sinks, where for run rel13b it made 1 063 buffers and 915
leaves, 205 of them full at 32 (the fanout lists of both tree logs; run
rel13b's from a scratch build of commit 9ff1f97 whose revision A GDS equals
run rel13b's). The tree log's settings lines are the same in both, and the
half-perimeter wire after the tree's legalization is 918 326 um against
902 781 um, so the placement that the held pins give is spread wider.

``make clock_leaves`` on the two tree databases (run rel13c's layout, and
the scratch build for run rel13b) sorts the leaves by what feeds them and by
size, with the median span (width plus height) of their sinks::

   root  size   rel13c leaves  sinks  span um    rel13b leaves  sinks  span um
   gate  large            222   5634     17.8              410   9445     32.1
   gate  small            692   7183     31.3              244   3180     43.1
   port  large            257   7126     13.4              241   7113     14.0
   port  small             55    262      5.0               48    265     11.5

(small: at most 16 sinks). The growth is behind the clock gates: 914
leaves there against 654, while the leaves fed straight from the port rose
only from 289 to 312. The small gated leaves span 31 um at the median, half
the 60 um limit, so that limit does not end them; the tree step cut the
gated subtrees into smaller and tighter leaves and built a shallower tree
(7 to 10 levels against 8 to 11, and a latency of 293 to 317 ps against 319
to 337 ps, in the tree logs). Why it chose that on this placement was not
traced. Setup and repair buffers rose by 367 over release 1.2. The gates themselves are 18 cells, so the routed count
exceeds release 1.2's by more than the gates and their repair, and the
bound on routed cells set for release 1.3 is missed in this run; run
rel13d, below, traces the cause and meets it.

``make macro_paths`` on the working build of commit d6285c4, whose GDS
equals run rel13c's, read the 20 worst setup paths at SS into and out of
the macros and through the gates' enables, after the tree and after global
route: into a macro +38.0 and +32.9 ps (the bitmaps' addresses), out of a
macro +511.5 and +489.9 ps (the sorter's entries 22 and 23), gate enable
+52.4 and +49.1 ps. Run rel13b had +37.2/+12.8, +486.7/+500.2 and
+41.3/+26.1 ps.

Hold buffers at macro inputs are 11 (release 1.2: 3, run rel13b: 7): nine
at write-data and address pins of the descriptor banks (six of them at bank
6) and one at each bitmap's enable, traced from the final DEF. The scan class rose to 206
and the functional D class fell to 2 097, below release 1.2's 2 134.

Revision B's ECO on this database added 372 cells that stay in the layout
(the patch's 3 registers and 353 gates and 6 fanout buffers, less 6 that its
repair took out again, and 16 repair buffers), removed 87 and rerouted 580
nets, by its own summary. The sign-off's frozen check counts the same 372
cells added, 87 removed, none moved or resized, and 768 nets rerouted, and
finds the ports, pins, outline and clock tree unchanged. The new flops joined existing clock leaves and chains
(``u_regs/beam_override`` on ``clknet_leaf_27_fab_clk`` ahead of
``u_fab_reset/stage1``, and the two synchronizer stages on core leaves 203
and 108). On the working build of the same commit, ``make equiv_eco`` gave
EQUIVALENT, ``make gate_bench_eco`` passed 12 of 12 runs, among them
``+test=override``, which ends with review finding E1's case, ``make compare`` passed
24 of 24, ``make compare_fault`` failed as it must (2 of 24), ``make
compare_lag_fault`` placed each of its four bad inputs in a lagging part,
where the lag check rejected it, ``make compare_frozen`` matched 12 of 12
runs at every output in every cycle and ``make compare_frozen_fault``
found its inverted bit.

The GDS SHA-256 of run rel13c are in the hand-off (GDS checksums),
revision A ``74714a7e...fa66`` and revision B ``0e6aa4ad...6afc``.

Clock tree without BUFx4: run rel13d
------------------------------------

Where the extra cells came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was rebuilt from its tag (revision A, ``THREADS=4``, in a
scratch folder; its GDS equals release 1.2's, ``b30d3953...8f4b``), and its
stage databases were counted against run rel13c's, which has the same pins.
Up to the tree the two layouts differ by 15 instances (90 933 against
90 948). The difference then grows at each stage after it:

::

   stage                      release 1.2 rebuild   run rel13c   difference
   placed and repaired                     90 933       90 948          +15
   clock tree                              +1 429       +1 520          +91
   repair after the tree                   +1 345       +1 417          +72
   global route and its repair               +566         +651          +85
   at global route                         94 273       94 536         +263

Behind the 167 clock gates that both layouts have, the tree of run rel13c
put 1 146 buffers where the rebuild put 1 036, 66 of the extra ones behind
the window entries' 120 gates. The window entries' subtrees hold 62
registers each, spread over some 160 um. At entry 72 the rebuild had 4
leaves of 13 to 20 registers, each on a BUFx12f, under one more BUFx12f (5
buffers), and run rel13c 11 leaves of 3 to 7 registers, ten of them on
BUFx4 cells, a level deeper, with 15 buffers in all. The
tree's skew at the registers was 24.1 ps, and the hold repair after the tree
found 974 ends to pad (the rebuild 1 207, with 23.6 ps). These counts come
from the tree and repair logs and from the tree databases (a count of the
buffers behind each gate, made for this record and not kept in the
repository).

Trials
~~~~~~

Each trial ran the stages from the tree on, from run rel13c's placed
database, with one change to the tree step, at ``THREADS=4``:

::

   change to the tree step                          core tree   after tree repair   at global route
   none (run rel13c)                                    1 466              93 885            94 536
   skew limit of 56 ps, which the tree step named       1 466              93 885                 -
   no waiting of one tree for another to spare hold     1 466              93 885                 -
   tree built without regard to the data paths          1 375              94 116                 -
   slew aim of 50 ps at the leaves                      1 898              94 295            95 317
   BUFx8 as the leaf driver                             1 459              93 987            95 097
   BUFx4 left out of the tree's cells                   1 337              93 192            93 651

The first two left the tree as it was. A tree blind to the data paths had
fewer buffers but a later clock (346 to 366 ps against 293 to 317 ps) and
more repair after it; a looser slew aim and a stronger leaf driver each
cost more cells. With BUFx4 left out the tree has 1 337 core buffers and
15.8 ps of skew, 1 047 of its buffers stand behind the gates (736 behind
the window entries'), entry 72 has 7 leaves of 6 to 13 registers, six of
them on BUFx8 cells (9 buffers), and the hold repair after the tree finds 611 ends. On the whole layout of
commit b6124a9 (a working build), the flow's own estimates at its end were
unchanged within a picosecond:
setup at SS +44.0 ps (+44.2 in run rel13c), hold at FF +15.8 ps (+16.3),
the window's worst path +49.8 ps (+50.0). Commit b6124a9 takes BUFx4 out
of the tree's cells (the layout settings, clock tree); the release 1.2
settings that chose leaves of up to 32 registers within 60 um stay.

The run
~~~~~~~

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit b6124a9 with an empty build folder (run rel13d,
114 minutes), followed by ``make release THREADS=4 SIGNOFF_JOBS=8`` on the
same build (89 minutes; it rebuilt nothing). Revision A ended with SIGNOFF
PASS (28 passed), the record check writing the moved figures, and all five
of our own checks passed: the floorplan check found every port on its table
entry and 86 181 cells, and the clock check put the macros 26.3 ps (func)
and 41.5 ps (shift) ahead of the port registers at SS. Revision B, made by ``make eco`` on that database in the
same run, ended with SIGNOFF PASS (29 passed), its frozen check counting 380
cells added or moved (379 added, 1 moved), 87 removed and 752 nets
rerouted, with the ports, pins, outline and clock tree unchanged, and all
five of our own checks passed on it too (macros 26.5 ps and 41.8 ps ahead
at SS). ``make release`` gave SIGNOFF PASS for revision A (29 passed, the
record check comparing all 17 figures) and revision B (30 passed, record 18
of 18), and left runs/signoff.csv and both GDS files as the sign-off had
them. Release 1.3.1 is this layout (Releases).

Excerpt of the run's sign-off log (``../signoff.log`` beside the clone):

::

   PASS  slack        36 of 36 items passed, 933 s
   PASS  ir           2 of 2 items passed, 2185 s
   PASS  drc          3 of 3 items passed, 2404 s
   SIGNOFF PASS cuc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed
   PASS  frozen       5 of 5 items passed, 397 s
   PASS  slack        36 of 36 items passed, 1098 s
   SIGNOFF PASS cuc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed

The figures below come from that run's sign-off reports, and from ``make
cell_report`` and ``make loop_report`` on them. ``make macro_paths``,
``make clock_leaves`` and revision B's equivalence, gate-level and
comparison runs ran on a working build of the same commit at the same
thread count, whose final DEFs and GDS files equal run rel13d's.

.. list-table:: Before and after, revisions A and B (macro figures are estimates)
   :header-rows: 1

   * - Figure
     - A, rel12
     - A, rel13c
     - A, rel13d
     - B, rel12
     - B, rel13c
     - B, rel13d
   * - Workload power at TT (mW)
     - 160.96
     - 114.09
     - 114.10
     - 160.97
     - 114.10
     - 114.10
   * - clock network
     - 5.87
     - 5.59
     - 5.62
     - 5.87
     - 5.59
     - 5.62
   * - registers
     - 10.94
     - 11.00
     - 11.00
     - 10.94
     - 11.00
     - 11.00
   * - combinational logic and ties
     - 1.05
     - 1.01
     - 1.01
     - 1.05
     - 1.01
     - 1.01
   * - hold buffers
     - 0.28
     - 0.29
     - 0.28
     - 0.28
     - 0.29
     - 0.28
   * - other buffers
     - 0.28
     - 0.26
     - 0.26
     - 0.28
     - 0.26
     - 0.26
   * - macros, with the stated 70.00
     - 142.54
     - 95.94
     - 95.93
     - 142.54
     - 95.94
     - 95.93
   * - Routed cells, taps, fill and macros left out
     - 86 803
     - 87 066
     - 86 181
     - 87 089
     - 87 351
     - 86 473
   * - logic and tie cells
     - 54 713
     - 54 565
     - 54 556
     - 54 983
     - 54 832
     - 54 824
   * - registers
     - 20 345
     - 20 345
     - 20 345
     - 20 348
     - 20 348
     - 20 348
   * - setup and repair buffers
     - 6 568
     - 6 935
     - 6 728
     - 6 574
     - 6 936
     - 6 729
   * - clock buffers (core, fabric)
     - 1 429 (1 380, 49)
     - 1 520 (1 474, 46)
     - 1 404 (1 345, 59)
     - 1 429
     - 1 520 (1 474, 46)
     - 1 404 (1 345, 59)
   * - clock gates
     - 167
     - 185
     - 185
     - 167
     - 185
     - 185
   * - hold buffers
     - 2 927
     - 2 918
     - 2 369
     - 2 934
     - 2 932
     - 2 389
   * - at scan inputs
     - 172
     - 206
     - 248
     - 172
     - 206
     - 248
   * - at functional D pins
     - 2 134
     - 2 097
     - 1 520
     - 2 136
     - 2 097
     - 1 520
   * - at macro inputs
     - 3
     - 11
     - 8
     - 3
     - 11
     - 8
   * - on port paths
     - 366
     - 347
     - 352
     - 366
     - 347
     - 352
   * - ahead of other logic
     - 252
     - 257
     - 241
     - 257
     - 271
     - 261
   * - Standard-cell area (um2)
     - 14 284.6
     - 14 287.4
     - 14 251.7
     - 14 313.2
     - 14 314.5
     - 14 279.3
   * - Wire length (um)
     - 1 018 399
     - 982 336
     - 980 136
     - 1 021 672
     - 985 281
     - 983 096
   * - Setup at SS, func (ps)
     - +55.5
     - +33.6
     - +36.8
     - +50.8
     - +31.5
     - +36.2
   * - Hold at FF, func and shift (ps)
     - +14.9
     - +14.7
     - +16.9
     - +14.5
     - +14.8
     - +16.9
   * - Static drop, VDD and VSS
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
   * - SLVT share
     - 7.0%
     - 7.6%
     - 7.4%
     - 7.0%
     - 7.6%
     - 7.4%
   * - Active window's own worst path at SS (ps)
     - +76.0 (``fallen[2]``)
     - +61.7 (``fallen[2]``)
     - +59.1 (``fallen[2]``)
     - +45.7 (``w_re_beam[22]``)
     - +61.7 (``fallen[2]``)
     - +48.4 (``w_re_beam[20]``)
   * - ECO cells added and moved (at most 400)
     -
     -
     -
     - 376
     - 372
     - 380

Routed cells fell to 86 181 in revision A, 622 below release 1.2's 86 803
and 885 below run rel13c's, and to 86 473 in revision B (release 1.2:
87 089). The bound set for release 1.3, no more than release 1.2's count
plus the gates and their repair, is met. Against run rel13c the clock tree
has 116 buffers fewer (1 345 core, 59 fabric, the 8 buffers at the delay
line's pins included), hold buffers fell by 549, most of them at
functional D pins (2 097 to 1 520, release 1.2 2 134), and setup and repair
buffers by 207. Setup at SS rose to +36.8 ps (A) and +36.2 ps (B), hold at
FF to +16.9 ps in both; the static drop (2.27% and 2.22%, at a delay-line
macro), the SLVT share (7.4%) and the workload power (114.10 mW, the clock
network 5.62 mW against 5.59) barely moved. Hold buffers at macro inputs
are 8 (release 1.2: 3, run rel13c: 11).

The window's own worst path is +59.1 ps at ``fallen[2]`` in revision A,
2.6 ps below run rel13c's and still below release 1.2's +76.0 ps, for the
cause given above (the gated RTL's netlist maps the loop's worst path
slower). In revision B it is +48.4 ps at ``w_re_beam[20]``, above release
1.2's +45.7 ps; revision A's ``fallen[2]`` path follows at +59.4 ps.

``make clock_leaves`` on the tree database of the working build::

   root  size   rel13d leaves  sinks  span um
   gate  large            245   6287     18.8
   gate  small            612   6338     32.8
   port  large            242   7158     13.8
   port  small             48    227      6.8

857 leaves behind the gates against 914 in run rel13c, 290 from the port
against 312. ``make macro_paths`` on the same build read the 20 worst
setup paths at SS into and out of the macros and through the gates'
enables: into a macro +44.0 ps after the tree and +32.9 ps after global
route (a bitmap's address), out of a macro +534.8 and +489.9 ps, gate
enable +53.1 and +49.1 ps.

On the working build, ``make equiv_eco`` gave EQUIVALENT, ``make
gate_bench_eco`` passed 12 of 12 runs, ``+test=override`` with review
finding E1's case among them, ``make compare`` passed 24 of 24, ``make
compare_fault`` failed as it must (2 of 24), ``make compare_lag_fault``
placed each of its four bad inputs in a lagging part, where the lag check
rejected it, ``make compare_frozen`` matched 12 of 12 runs at every output
in every cycle, and ``make compare_frozen_fault`` found its inverted bit.
The ECO's own summary: 379 cells added (the patch's 3 registers and 353
gates, 6 fanout and 17 repair buffers), 87 removed, 588 nets rerouted; the
new flops joined existing clock leaves and chains (``u_regs/beam_override``
on ``clknet_leaf_37_fab_clk`` ahead of ``u_fab_reset/stage1``, and the two
synchronizer stages on core leaves 82 and 104).

The GDS SHA-256 of run rel13d are in the hand-off (GDS checksums), revision
A ``94373dc2...431b`` and revision B ``e3a9f402...b9a0``.


Open
~~~~

The routed cells are below release 1.2's since run rel13d (above). The
window's own worst path is +59.1 ps in revision A, below release 1.2's
+76.0 ps, with its cause above, and short of the plan's 100 ps in both
revisions. Hold buffers at macro inputs are 8, not near 3. The delay line
stays ungated. In ``shift`` our clock check cannot see the gated macro pins
(above). The enable of each gate is timed by the sign-off alone, not by a
budget check of our own.
