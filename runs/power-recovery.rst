Power and area recovery
=======================

Release 1.1 of the block draws 161.7 mW on the ``workload`` bench at TT and
routes 89 197 cells besides taps, fill and the 22 macros. This record
follows the work to bring both down, and it starts with where that power
and those cells go on the released layout.

Before: release 1.1
-------------------

The layout of revision A is that of run rel11 (commit b795168), which is
the layout of run8. The tables below came from ``make cell_report`` on
that layout and on the sign-off's power run of it (``workload`` activity,
TT, sign-off parasitics). The stated column is the macro power that the
sign-off settings add to every macro beyond its Liberty (3.0 mW for each
``fakeram_256x64``, 4.0 mW for each ``fakeregfile_64x64``), which the
sign-off's own total includes. Registers and macros keep their clock pin
power, so the clock network row holds only the tree's buffers and the
clock gates.

=========================================  ======  ========  =========  =======  ======  ======  =====
group                                       cells  internal  switching  leakage  stated   total      %
=========================================  ======  ========  =========  =======  ======  ======  =====
clock network (buffers, inverters, gates)    2437      2.62       3.92     0.01    0.00    6.56    4.1
registers                                   20345     10.62       0.34     0.01    0.00   10.96    6.8
combinational logic and ties                54813      0.19       0.73     0.05    0.00    0.97    0.6
hold buffers                                 4509      0.12       0.30     0.00    0.00    0.42    0.3
other buffers (repair, port, scan enable)    7093      0.03       0.18     0.02    0.00    0.23    0.1
macros                                         22     68.71       0.97     2.84   70.00  142.52   88.2
taps and fill                              655931      0.00       0.00     0.00    0.00    0.00    0.0
total                                      745150     82.29       6.44     2.93   70.00  161.66  100.0
=========================================  ======  ========  =========  =======  ======  ======  =====

The macros take 142.5 mW, 88% of the total, and half of that is the
stated figure rather than a computed one. Of the 19.1 mW left in the
standard cells, the registers draw 11.0 mW (almost all of it internal
power at their clock pins) and the clock tree 6.6 mW, while logic and
all buffers together stay under 1.7 mW. Hold buffers cost 0.42 mW.

=======================  =====  ========  =========  =======  ======  =====  ==========  ====
unit                     cells  internal  switching  leakage  stated  total  clock tree     %
=======================  =====  ========  =========  =======  ======  =====  ==========  ====
u_checker/u_walker       18285     22.41       0.68     1.06   24.00  48.15        0.80  29.8
u_builder/g_desc.u_bank    578     21.19       0.10     1.03   24.00  46.32        0.15  28.7
u_checker/g_line.u_line    816     21.23       1.36     0.52   16.00  39.11        0.15  24.2
u_tracker                12468      8.25       0.83     0.27    6.00  15.34        1.14   9.5
u_checker/u_window       24902      1.90       0.78     0.03    0.00   2.71        1.17   1.7
u_ingest                  6926      1.72       0.50     0.01    0.00   2.23        0.80   1.4
u_mapper                  1792      1.34       0.54     0.00    0.00   1.87        0.57   1.2
u_checker                 3401      1.31       0.46     0.00    0.00   1.77        0.49   1.1
u_counters                5538      1.31       0.39     0.00    0.00   1.70        0.64   1.1
u_builder                 3950      1.01       0.23     0.00    0.00   1.24        0.35   0.8
u_regs                    4071      0.49       0.12     0.00    0.00   0.61        0.20   0.4
top                       1104      0.06       0.37     0.00    0.00   0.44        0.00   0.3
u_builder/u_sorter        5379      0.09       0.08     0.00    0.00   0.17        0.11   0.1
u_fab_reset                  6      0.00       0.00     0.00    0.00   0.00        0.00   0.0
u_core_reset                 3      0.00       0.00     0.00    0.00   0.00        0.00   0.0
=======================  =====  ========  =========  =======  ======  =====  ==========  ====

A cell with a generated name counts in the unit of its first load that has
one. The walker, the line buffers and the descriptor banks hold the
macros and so lead the list. The active window holds the most cells
(24 902) but draws only 2.7 mW.

=====================================  =====  =====
class                                  cells      %
=====================================  =====  =====
combinational logic                    54451   61.0
registers                              20345   22.8
setup and repair buffers                6439    7.2
hold buffers                            4509    5.1
clock buffers and inverters             2270    2.5
scan enable buffers                      545    0.6
tie cells                                362    0.4
clock gates                              167    0.2
port buffers                             109    0.1
macros                                    22    0.0
routed cells (taps and fill left out)  89219  100.0
=====================================  =====  =====

We traced every hold buffer forward to the first pin after its chain of
delay cells, and back to the cell or port that feeds it:

=========================================  =======  ====================  ====
first pin                                  buffers  fed by an input port    mW
=========================================  =======  ====================  ====
scan input, launch on another clock leaf      1319                     0  0.01
scan input, launch on the same clock leaf       60                     0  0.00
scan input, fed by a scan-in port                4                     4  0.00
scan input, launched through logic               0                     0  0.00
functional D pin                              1623                   723  0.12
macro input                                    683                     0  0.16
port path (chain reaches an output port)       579                     0  0.13
other logic                                    241                    16  0.00
synchronizer first stage                         0                     0  0.00
total                                         4509                   743  0.42
=========================================  =======  ====================  ====

Macro inputs (683), port paths (579) and other logic (241) agree with the
classes of run8 in the hold closure record. The scan inputs come to 1 383
here against 1 382 there, and the functional D pins to 1 623 against
1 624. We did not find the one buffer that moved. Of the scan input
buffers, 60 sit on links inside one clock leaf and 4 behind a scan-in
port. No chain ends at a synchronizer fed from the other clock, so that
class is empty. A chain fed by an input port keeps the class of its end,
and 743 buffers sit on such chains, 723 of them ahead of D pins.

========  =========  =====  ====  =====
clock     registers  gated     %  gates
========  =========  =====  ====  =====
core_clk      19468  13105  67.3    166
fab_clk         877     32   3.6      1
total         20345  13137  64.6    167
========  =========  =====  ====  =====

=======================================  ========  =========  ===============  ===========  =======
gate                                        clock  registers  ENA probability  ENA toggles  gate uW
=======================================  ========  =========  ===============  ===========  =======
u_checker/u_walker/u_push_gate/u_icg     core_clk        744          0.03082     3.65e+07     0.94
u_checker/u_walker/u_bank_gate/u_icg     core_clk        464          0.03934     4.67e+07     0.71
u_checker/u_walker/u_flight_gate/u_icg   core_clk        464          0.03934     4.67e+07     0.60
u_checker/u_walker/u_compare_gate/u_icg  core_clk        400          0.03934     4.67e+07     0.87
u_checker/u_window/u_output_gate/u_icg   core_clk        400          0.94073     1.13e+07     3.07
u_mapper/u_stage_gate/u_icg              core_clk        362          0.93554     1.37e+06     3.08
u_mapper/u_east_gate/u_icg               core_clk        360          0.91361     2.33e+06     2.77
u_checker/u_beat_gate/u_icg              core_clk        256          0.94073     1.13e+07     5.27
u_checker/u_window/u_head_gate/u_icg     core_clk        248          0.93601     1.23e+06     3.87
u_checker/u_walker/u_pending_gate/u_icg  core_clk        200          0.03082     3.65e+07     0.47
=======================================  ========  =========  ===============  ===========  =======

The enable probabilities come from the sign-off's activity of the
``workload`` run. Weighted by the registers behind them, the gates are
enabled 14.5% of the time. The walker's gates open for 3 to 4% of the
cycles, while those of the window's output, the mapper and the beat
buffer are open over 91% of the time and save little. A third of the
``core_clk`` registers (6 363) and almost all of ``fab_clk`` have no gate.

========  =======  ==============================================  ======  =========  ==============  ==========  ========
clock     buffers                                         by size  levels  leaf nets  sinks per leaf  buffers mW  gates mW
========  =======  ==============================================  ======  =========  ==============  ==========  ========
core_clk     2220  BUFx12f 558, BUFx16f 114, BUFx4 691, BUFx8 857      11       1645            11.8        6.23      0.13
fab_clk        50                  BUFx12f 9, BUFx16f 1, BUFx8 40       3         42            20.9        0.20      0.00
========  =======  ==============================================  ======  =========  ==============  ==========  ========

Levels count the buffers and gates between the clock port and a register
or macro clock pin.

Revision B, on its own layout and sign-off power run with the same
target, totals 161.66 mW (82.29 mW internal, 6.44 mW switching, 2.93 mW
leakage, 70.00 mW stated) and 89 486 routed cells, of them 20 348
registers and 4 520 hold buffers. Its clock gates and clock tree are those of
revision A, and its three added registers (two on ``core_clk``, one on
``fab_clk``) have no gate.

Unchecked
~~~~~~~~~

The hold classes come from the netlist alone and have not been compared
with the timing paths. The unit of a generated cell follows its first
load, so a cell that feeds two units counts in one of them.

Fixes
-----

Each change below was judged on the database after the clock tree and
repair (``cts_repair``) and after global route, with four threads, and
then routed. The cell classes come from ``scripts/cell_classes.tcl`` and
the power from ``make power_estimate``, which reads the sign-off's
``workload`` activity of run rel11 and uses placement parasitics at TT
without the stated macro power. On release 1.1's layout it gives
91.63 mW against the sign-off's 91.66 mW, and between layouts it moves by
about 0.1 mW with no change to the clock or the chains, so only larger
steps count. rec1 is the flow of commit 24daacb, rec2 that of 7c3630d,
rec3 that of c622b5b with the tree settings of release 1.1 (``BUFx16f``
roots, leaves of up to 24 sinks within 40 um), and rec4 that of c622b5b.

.. list-table:: Routed layouts of revision A, each step on top of the one before
   :header-rows: 1

   * - Run
     - Change
     - Routed cells
     - Hold buffers
     - Clock buffers
     - Wire (um)
     - Setup / hold at global route (ps)
     - Power estimate (mW)
   * - rel11
     - release 1.1 (layout of run8)
     - 89 197
     - 4 509
     - 2 270
     - 989 324
     - +18.1 / +17.0
     - 91.63
   * - rec1
     - pins held to their interface
     - 88 875
     - 4 275
     - 2 261
     - 986 499
     - +23.3 / +14.6
     - 91.75
   * - rec2
     - chains in clock tree order
     - 88 309
     - 3 475
     - 2 261
     - 1 027 061
     - +17.7 / +16.8
     - 91.73
   * - rec3
     - macros clocked early
     - 87 616
     - 2 803
     - 2 261
     - 1 028 479
     - +6.9 / +19.1
     - 91.62
   * - rec4
     - clock roots and leaves
     - 86 803
     - 2 927
     - 1 429
     - 1 018 399
     - +15.2 / +15.4
     - 90.94

.. list-table:: Hold buffers by class in the routed layouts
   :header-rows: 1

   * - Class
     - rel11
     - rec1
     - rec2
     - rec3
     - rec4
   * - scan input, launch on another leaf
     - 1 319
     - 1 160
     - 178
     - 174
     - 85
   * - scan input, same leaf or scan-in port
     - 64
     - 75
     - 75
     - 70
     - 87
   * - functional D pin
     - 1 623
     - 1 793
     - 1 961
     - 1 830
     - 2 134
   * - macro input
     - 683
     - 679
     - 686
     - 138
     - 3
   * - port path (chain reaches an output port)
     - 579
     - 365
     - 371
     - 308
     - 366
   * - other logic
     - 241
     - 203
     - 204
     - 283
     - 252
   * - total
     - 4 509
     - 4 275
     - 3 475
     - 2 803
     - 2 927

Scan inputs between leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains were cut into stripes by location and crossed between leaves
1 657 times. Before repair the capture leaf was later than the launch leaf
on half of these links, by up to 36 ps at FF, and even an equal arrival
left a link short of the 20 ps margin, since the two clock paths part near
the root and both carry 5% OCV that the timer can't remove. The chains are
now stitched in the order of a depth-first walk of each clock tree, later
branches first (the plan's Scan section). Neighbouring leaves then share
most of their clock path and each link launches from the later leaf. This
took the class from 1 160 to 178 buffers on the same placement. The walk
jumps further between leaves than the stripes did, and the wire grew by
41 mm (4%), which the power estimate does not show. Lockup latches were not
tried: one would be needed at each of the 1 657 crossings, more cells
than the buffers that remain.

Macro inputs
~~~~~~~~~~~~

Both macro views ask for 50 ps of hold at every input (their Liberty
``hold_rising``), and the macro clock buffer had put each macro clock pin
at or after the registers' depth, up to 45 ps after the register that
launches into it::

   u_checker/g_line[1].u_line/u_macro/wdata_in[44]  253.4  224.0  -29.5 (VIOLATED)

The macros' outputs had 480 ps of setup to spare at SS. The macro clock
buffer is now fed from the tree net that is reached about 30 ps ahead of
the registers' mean at FF (the plan's Clocks section), so the macros are
clocked 28 to 64 ps early. The class fell from 679 to 138, and to 3 with
the tree of rec4. Setup before repair at the tree improved from -437.9 to
-122.3 ps, because the macro read paths start earlier.

Functional D pins
~~~~~~~~~~~~~~~~~

Of the D pins under the 20 ps margin before repair in rec4, 385 are fed
straight from an input port and 708 from a register. The 20 worst from a
register are all transfers from ``u_checker/u_walker/bank_row_q`` to
``flight_row_q`` with at most an inverter between them, at -0.9 to
+1.0 ps. The two registers sit behind different clock gates
(``u_bank_gate``, ``u_flight_gate``), and the tree behind the flight gate
reaches its registers 11 to 13 ps later at FF. Of the 708, 685 have a later
capture clock than launch clock, 243 by more than 10 ps. The cause is the
skew between the subtrees behind different clock gates, which the tree
builder balances at SS, where a gate is slower against the buffers than at
FF.

.. list-table:: Hold buffers at functional D pins by what feeds their path
   :header-rows: 1

   * - Fed by
     - rel11
     - rec1
     - rec2
     - rec3
     - rec4
   * - a register
     - 900
     - 861
     - 928
     - 870
     - 1 285
   * - an input port
     - 723
     - 932
     - 1 033
     - 960
     - 849

The register-fed part stayed near 900 until the tree of rec4, whose
smaller roots behind the gates raised it by 415. With ``BUFx12f`` roots
alone it came to 1 333. We tried the tree four more ways:

- Leaves of up to 32 sinks within 60 um with the ``BUFx16f`` roots of
  release 1.1: 1 097 register-fed buffers, but 3 563 hold buffers in all
  (1 566 behind input ports), 615 more routed cells than rec4 and 0.21 mW
  more, so it was not kept.
- A skew limit of 15 ps in place of 30 on rec4: 951 register-fed buffers
  at global route, but 643 more clock buffers than rec4, so it was not
  kept.
- Copies of each clock gate beside its leaves: 609 copies and 1 447
  buffers at ``cts_repair`` against 1 574, but 1.9 mW more in the clock
  network, so it was not kept.
- The tree balanced with the fast corner as the command corner, and with
  an allowance of useful skew of 20 ps: both built the same tree as rec4,
  to the buffer.

rec4 was kept, since its 832 fewer clock buffers outweigh the 415 hold
buffers in both cells and power. The class stays at 2 134, above release
1.1, with the skew between gated subtrees as its cause.

The endpoints behind input ports are set by the constraints: the port
budgets give the inputs a minimum delay of 0 ps from the mean clock
arrival at the port registers, and the interface specification states no
minimum delay of the sender that would support more, so the constraint was
left as it is. Their buffers moved between 723 and 1 033 with the
placement.

Port paths
~~~~~~~~~~

The output budgets also have a minimum delay of 0 ps, and the same
reasoning holds. The class moved from 579 to 365 with the pins of rec1 and
stays between 308 and 366, since the layouts differ. No constraint was
changed.

Clock network
~~~~~~~~~~~~~

The core tree had 2 185 buffers, 114 of them ``BUFx16f``, and 1 658 leaves
with 11.7 sinks on average. The root cell also starts the subtree behind
every clock gate, where a ``BUFx16f`` drove two or three buffers, and the
40 um cluster limit left many leaves with under twelve sinks. With
``BUFx12f`` at the roots the tree came to 1 846 buffers, and with leaves
of up to 32 sinks within 60 um as well to 1 354 (1 081 leaves), at a skew
of 23.6 ps against the limit of 30 ps. The clock network estimate fell
from 6.78 to 6.02 mW. The gates' enables were read but not changed: the
gates of the window's output, the mapper and the beat buffer are open over
91% of the time, and they sit in the frozen RTL.

After: run rel12
----------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit c340092 with an empty build folder (run rel12,
112 minutes). Revision A ended with SIGNOFF PASS (28 passed) and revision
B with SIGNOFF PASS (29 passed), the record check writing the figures
rather than comparing them, and all five of our own checks passed on
both. The layouts equal rec4's, to the DEF. The figures below come from
that run's sign-off reports, from ``make cell_report`` on its power runs
and from ``make loop_report`` on its parasitics. The release 1.1 figures
are those of run rel11 (commit b795168). ``make release THREADS=4
SIGNOFF_JOBS=8`` then ran on the same build (99 minutes, nothing rebuilt)
and gave SIGNOFF PASS for revision A (29 passed, record 17 of 17) and
revision B (30 passed, record 18 of 18), comparing the figures committed
from run rel12.

Release 1.1 still builds from its tag: ``make gds`` and ``make gds_eco``
with ``THREADS=4``, in a clean clone of ``v1.1`` with an empty build folder
(run v11b, 2026-12-24, 10 minutes in all), wrote both GDS files with the
SHA-256 that release 1.1's hand-off lists (``255a47b2...a9a4`` for A and
``03204036...e9e6`` for B). Sign-off was not run again on them.

.. list-table:: Before and after, revisions A and B
   :header-rows: 1

   * - Figure
     - A, rel11
     - A, rel12
     - B, rel11
     - B, rel12
   * - Workload power at TT (mW)
     - 161.66
     - 160.96
     - 161.66
     - 160.97
   * - clock network
     - 6.56
     - 5.87
     - 6.56
     - 5.87
   * - registers
     - 10.96
     - 10.94
     - 10.96
     - 10.94
   * - combinational logic and ties
     - 0.97
     - 1.05
     - 0.97
     - 1.05
   * - hold buffers
     - 0.42
     - 0.28
     - 0.42
     - 0.28
   * - other buffers
     - 0.23
     - 0.28
     - 0.23
     - 0.28
   * - macros, with the stated 70.00
     - 142.52
     - 142.54
     - 142.52
     - 142.54
   * - Routed cells, taps, fill and macros left out
     - 89 197
     - 86 803
     - 89 486
     - 87 089
   * - logic and tie cells
     - 54 813
     - 54 713
     -
     - 54 983
   * - registers
     - 20 345
     - 20 345
     - 20 348
     - 20 348
   * - setup and repair buffers
     - 6 439
     - 6 568
     -
     - 6 574
   * - clock buffers (core, fabric)
     - 2 270 (2 220, 50)
     - 1 429 (1 380, 49)
     - 2 270
     - 1 429
   * - clock gates
     - 167
     - 167
     - 167
     - 167
   * - hold buffers
     - 4 509
     - 2 927
     - 4 520
     - 2 934
   * - Hold buffers at scan inputs
     - 1 383
     - 172
     -
     - 172
   * - at functional D pins
     - 1 623
     - 2 134
     -
     - 2 136
   * - at macro inputs
     - 683
     - 3
     -
     - 3
   * - on port paths
     - 579
     - 366
     -
     - 366
   * - ahead of other logic
     - 241
     - 252
     -
     - 257
   * - Standard-cell area (um2)
     - 14 556.2
     - 14 284.6
     - 14 585.3
     - 14 313.2
   * - Wire length (um)
     - 989 324
     - 1 018 399
     - 992 730
     - 1 021 672
   * - Setup at SS, func (ps)
     - +29.0
     - +55.5
     - +29.0
     - +50.8
   * - Hold at FF, func and shift (ps)
     - +7.3
     - +14.9
     - +8.6
     - +14.5
   * - Static drop, VDD and VSS
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
     - 2.27%, 2.22%
   * - SLVT share
     - 4.9%
     - 7.0%
     - 4.8%
     - 7.0%
   * - Active window's own worst path at SS (ps)
     - +49.9 (``fallen[2]``)
     - +76.0 (``fallen[2]``)
     - +31.4 (``w_re_beam[0]``)
     - +45.7 (``w_re_beam[22]``)
   * - ECO cells added and moved (at most 400)
     -
     -
     - 380
     - 376

Workload power fell by 0.70 mW, all of it in the standard cells: the
clock network gave 0.69 mW and the hold buffers 0.14 mW, while logic and
the other buffers took 0.13 mW more, which we did not split further.
Routed cells fell by 2 394 in revision A. The setup and hold margins grew,
and the active window's worst path gained 26 ps in revision A and 14 ps in
revision B, though both still fall short of the plan's 100 ps. The SLVT
share rose from 4.9% to 7.0%, still under the specification's 25%. The
uncertainties, the 5% OCV, the flow's 20 ps hold margin, the outline and
the keep-out are unchanged.

Release 1.1's sub-classes of revision B were not split in its record, so
its columns are left empty there.

Not done
~~~~~~~~

Our own clock check held the macros' mean clock within 40 ps of the port
registers' mean either way, and failed the first ``make signoff`` of this
work (commit fd818bf) at SS with -66.3 ps (func) and -69.3 ps (shift).
The macros are now early by design, so the check lets their mean stand up
to 80 ps ahead and 40 ps after. With a bound of 60 ps ahead it fails on
this layout, and a macro tree of its own, 150 ps early, still fails. That
first run's revision B part was stopped, and rel12 is the run after the
change. The functional D class grew, and stays with its cause (above). The
enables of the clock gates that are open over 91% of the time and the
macros' clock pins, which draw 68.7 mW through Liberty's energy per edge
whatever their enable, are in the frozen RTL and were left as they are.
