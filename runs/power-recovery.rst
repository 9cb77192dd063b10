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
