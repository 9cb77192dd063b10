Active window loop without end comparisons
==========================================

The window loop must keep 100 ps of slack for the late change. In
synthesis alone at SS it was at -6.5 ps (u_window.head -> u_window.slot:
end compare, rank popcount, rank decode and slot mux).

Fix
---

The pre-queue filter now ranks each node by its end against the largest
known ends of the section and gives it its window slot. The loop only
clears expired slots, writes the due heads into their slots through one-hot
selects loaded with the heads, and advances the fetch pointer by choosing
one of six prepared values.

Result
------

Synthesis alone at N_SECTIONS = 24 (ideal clocks): loop +76.3 ps
(fetch_row -> taken), worst filter path -18.6 ps, 37 733 cells in the
U-plane core against 36 273 before.

Placement at commit bd7ab5c (SS, 5% OCV, uncertainty, scan flops and clock
gates, repair margin 120 ps, ideal clocks):

::

   core_clk WNS      +73.1 ps   u_checker/up_tready
   window paths     +115.4 ps   u_window/fetch_row[2][0] -> u_window/fallen[1]
   fab_clk WNS      +599.8 ps
   hold WNS           -4.8 ps   u_checker/beat_data_q[108] (repaired after the tree)
   cells           89 909 placed, 8.8% SLVT, 16.5% LVT, 74.6% RVT

Not checked
-----------

The RTL of this run had passed the U-plane unit testbench (20 seeds at
N = 24, 5 at N = 32) but not yet the top-level testbench.
