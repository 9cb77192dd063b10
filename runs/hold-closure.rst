Hold repair at its cause, and the active window's region
=========================================================

Run8 is the flow of commit 0550ac9, built and signed off from a clean
clone with ``make signoff`` (sign-off with ``--record``, then the scan,
reset, floorplan and clock checks). Run7 is the layout of commit 162d038.

Cause
-----

Run7 carried 14 229 hold buffers. We traced each one forward to the first
pin that is not another delay cell and sorted them by that pin:

.. list-table::
   :header-rows: 1

   * - First pin after the buffer
     - run7
     - run8
   * - scan input (SI) of the next flop in a chain
     - 11 402
     - 1 382
   * - functional D pin
     - 1 283
     - 1 624
   * - macro input
     - 693
     - 683
   * - port path
     - 603
     - 579
   * - logic ahead of a register, synchronizer first stage
     - 248
     - 241
   * - total
     - 14 229
     - 4 509

Before repair, at FF, 9 529 endpoints had less than the 20 ps margin and
8 220 of them were scan inputs. The chains had been stitched by location
before the clock tree, so 16 530 of their 19 949 links joined flops on
different clock leaves, and each such link carries the skew between two
leaves on a path with no logic. Links inside one leaf all had at least
15 ps of hold before repair. Two lines from the report before repair::

   u_checker/u_walker/compare_beats_q[33]$_DFF_P_/SI  244.7  198.1  -46.6 (VIOLATED)
   u_ingest/g_input[0].entry[63]$_DFF_P_/D            212.2  184.0  -28.2 (VIOLATED)

Both the flow and the sign-off remove common clock path pessimism (the
flow's path reports carry a ``clock reconvergence pessimism`` line). Hold
repair works at both corners and binds at FF for the chains and at SS for
the port paths into the ingest buffers. The margin of 20 ps was kept: on
run7 the worst FF hold path at sign-off (``flight_row_q[52]`` to
``compare_node_q[48]/SI``, +5.3 ps) read +23.6 ps on the flow's global
route estimate, since its launch and capture sit on different leaves.

Fix
---

A stage after the clock tree (``scan_order``) stitches the chains again,
cutting each clock's flops into the same stripes at leaf boundaries and
ordering each leaf by distance, so a chain crosses between leaves 1 657
times. The walk to each chain's scan output first passed a repair buffer
that also drove logic, which broke 298 registers; the sign-off's equiv
check showed it and the walk now stops at the port's own buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - run7
     - run8
   * - hold buffers
     - 14 229
     - 4 509
   * - routed cells (taps and fill left out)
     - 99 002
     - 89 197
   * - hold at FF, func and shift
     - +5.3 ps
     - +7.3 ps
   * - setup at SS
     - +38.1 ps
     - +29.0 ps
   * - workload power
     - 161.9 mW
     - 161.7 mW
   * - wire length
     - 1 042 447 um
     - 989 324 um

The scan inputs still hold 1 382 buffers at the leaf crossings, and the
functional, macro and port classes did not change. Ordering the leaves of
a chain by their clock arrival would remove more of the first class and
was not tried.

Active window region
--------------------

``make loop_report`` on run8 with the sign-off's parasitics: the window's
7 100 cells span 45.0, 34.5 to 270.4, 197.4 um with the 10 um margin, so the
region is most of the core. Its placement density is 36.9% (11 638 um2 of
cells, 13 542 um2 of free sites), under the plan's 60%, and no setting was
needed. The window's own worst path at SS is +49.9 ps (``fallen[2]``), well
under the plan's 100 ps of spare slack and below the +195.9 ps that the
flow's extraction gave on run7; the worst hold inside the window at FF is
+17.8 ps. The change lands on the cover check's output registers
(``w_beam``, ``w_re_beam``, ``w_reason``, ``w_orders``, ``w_norders``).
The ECO stage on run8 put ``u_regs/beam_override`` on
``clknet_leaf_12_fab_clk`` (11 sinks) ahead of ``u_regs/ahb_irq`` in the
fabric chain 7 (877 flops), ``u_override_sync/stage1`` on
``clknet_leaf_109_core_clk`` (25 sinks) and ``stage2`` on
``clknet_leaf_302_core_clk`` (25 sinks), each ahead of its nearest flop in
a core chain of about 2 780 flops.

Not done
--------

The record figures were written again, so the record check of this run
compared nothing. The ECO itself is not closed: its first layout adds 461
cells against the bound of 400 and shows -240.9 ps through the copied cone
on the placement estimate.
