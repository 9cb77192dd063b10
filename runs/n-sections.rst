Choice of N_SECTIONS
====================

The first synthesis of the full RTL (commit 4120e5b, RVT and LVT cells at SS,
registers kept as written) was run at N_SECTIONS = 32 and 24. The sizing
parameter moves the admit queue (4N entries), the sorter (N entries) and the
tree state, and nothing else.

.. list-table::
   :header-rows: 1

   * - N_SECTIONS
     - Cells
     - Flops
     - Area (um2)
   * - 32
     - 79 684
     - 22 167
     - 25 916
   * - 24
     - 75 314
     - 19 807
     - 24 973

Flops by unit at 24: active window and admit queue 6 683, tree walker 2 757,
coverage tracker 2 614, tree builder and sorter 2 165, C-plane ingest 1 663,
counters 1 460, registers 875, checker 848, grid mapper 738. The synthesis
is flat, so only flops carry their unit's name. The unit syntheses run on
their own while the RTL was written gave the rest of the picture at N = 32:
U-plane core (checker, walker, window) about 39 600 cells, coverage tracker
and grid mapper 12 800, C-plane ingest and builder 17 200, registers and
counters 9 000.

Both values are far above the planned 50 000 cells. The admit queue of 4N
entries, which the second review made necessary, and the U-plane pipeline's
256-bit stages are most of the difference. N_SECTIONS = 24 is the legal value
nearest 50 000, so it was taken. Nothing was cut or padded to move the count.
