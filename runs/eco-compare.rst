Cycle comparison of revisions A and B
=====================================

Revision B (the late change, made from the patches in eco/) must match
revision A, the frozen RTL, at every output of ``cuc_top`` in every cycle
while its beam override bit is clear. With the bit set, B may differ from A
only where a PRB that A drops as ``UP_OVERLAP`` is kept, and in what the late
change's specification (Machakos-CUC late change, Counters and error capture)
says follows from that. ``make compare`` checks both over the twelve bench
runs of designs/cuc.json. The figures below are from the runs at commit
7ff79b0, with revision B's patches as merged from 96dbff4.

How it was compared
-------------------

With ``+trace`` the testbench prints the ports of ``cuc_top`` to its log:
the core outputs as they stand before each rising edge of ``core_clk``, the
fabric outputs before each rising edge of ``fab_clk``, a line only when a
value changes, and the AHB address phases. The log is used because the
testbench may not write files. With the bit clear, each revision runs its
own testbench and the two traces must be equal. No difference is accepted.

With the bit set, A cannot simply run A's testbench. B's testbench sets the
bit with an extra ``IRQ_ENABLE`` write and read-back after a wait of 100
cycles, which moves every later event of the run (workload ends 113 core
cycles later), and its model expects the kept PRBs on the east port. So B's
run with ``+beam_override=1 +kept_log`` also records every input change in
picoseconds (``+trace_inputs``), and tb/cuc_replay_tb.sv drives each revision
with exactly that stimulus. A has no bit 16 in ``IRQ_ENABLE`` and runs with
the rule of the clear bit. B replayed must give B's recorded trace back
exactly, and it did in all twelve runs in both simulators, so the replay
adds nothing of its own.

Every difference between A replayed and B's run must then be one of these,
checked against B's kept list (one line for each PRB that the bit changes,
with its outcome and the beam of every RE):

.. list-table::
   :header-rows: 1

   * - Difference
     - Accepted when
   * - East write in B, none in A
     - a kept PRB with outcome ``written`` has that bank, row and the beam of every RE, and is matched only once
   * - ``sm_data``, ``sm_bank``, ``sm_row``, ``sm_beam``, ``sm_re_beam``
     - they follow such a write without a break, with ``sm_valid`` low in both, because the east registers hold the last write
   * - ``COUNT[0]`` up, ``COUNT[12]`` down, ``COUNT[9]`` and ``COUNT[11]`` up
     - by the kept PRBs of that outcome since the last core reset, exactly when the read comes 2000 or more core cycles after them, otherwise within the ones already in flight
   * - ``COUNT[14]`` down
     - by at most the written kept PRBs since the last core reset
   * - ``ERR0``, then ``ERR1``
     - A's capture names a kept PRB with reason ``UP_OVERLAP``, and B's gives reason 9 or 11 for a duplicate or uncovered outcome
   * - ``IRQ_STATUS``, ``ahb_irq``
     - only bits 9 and 11 set and bit 12 clear in B, after a kept PRB
   * - ``IRQ_ENABLE`` read
     - B reads bit 16 set and A clear, all else equal

``ahb_hrdata`` keeps the last value read, so a read-back difference runs on
over the idle bus cycles after it. That is why workload shows 69 808 fabric
cycles of difference from one read of ``IRQ_ENABLE``. Every kept PRB must
show: a written one at its east write, the others in an ``UP_OVERLAP`` read.
Anything else fails.

Results
-------

The simulator ran the 60 simulations (24 with the bit clear, 12 of B with
the bit set, 24 replays) four side by side in 34 s, 43 s for the whole
comparison. Verilator took 155 s with its builds. Cycles are core and fabric
edges of the run, for the bit set those of B's run.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, core / fabric
     - Bit clear: differing cycles
     - Bit set: differing cycles, core / fabric
     - Kept PRBs (written)
     - Unexplained
   * - workload
     - 172 556 / 70 265
     - 0
     - 0 / 69 808
     - 0
     - 0
   * - nostall
     - 17 956 / 7 312
     - 0
     - 0 / 6 855
     - 0
     - 0
   * - review
     - 17 102 / 6 964
     - 0
     - 0 / 451
     - 0
     - 0
   * - drops
     - 11 021 / 4 488
     - 0
     - 2 325 / 1 239
     - 4 (4)
     - 0
   * - credits
     - 35 825 / 14 588
     - 0
     - 0 / 1 504
     - 0
     - 0
   * - reset_core
     - 51 863 / 21 119
     - 0
     - 0 / 2 765
     - 0
     - 0
   * - reset_fabric
     - 202 885 / 82 615
     - 0
     - 2 116 / 2 162
     - 1 834 (1 834)
     - 0
   * - reset_both
     - 66 053 / 26 897
     - 0
     - 0 / 2 046
     - 0
     - 0
   * - reset_sweep
     - 150 243 / 61 179
     - 0
     - 0 / 25
     - 0
     - 0
   * - random +seed=2
     - 49 317 / 20 082
     - 0
     - 10 308 / 19 727
     - 1 092 (1 092)
     - 8 734 cycles, and 59 written kept PRBs not found
   * - filter +seed=3
     - 102 205 / 41 618
     - 0
     - 14 918 / 39 071
     - 5 945 (672)
     - 0
   * - ranks
     - 3 438 / 1 400
     - 0
     - 50 / 309
     - 50 (50)
     - 0

The cycle columns are those of the bit-clear runs. With the bit set each run
is 113 core cycles longer in B's testbench, and reset_fabric 1 501, because
B sets the bit again after each fabric reset. Verilator gave the same
verdicts and the same differences in every run, to within the one edge that
it counts more at the end of a run. Its reset_sweep run is 802 core cycles
shorter than the simulator's.

With the bit clear, B matches A in every cycle of all twelve runs. With the
bit set, eleven runs are fully explained by their kept lists: 2 560 kept
PRBs written on the east port in cycles that A leaves idle, and 5 273 in
filter that become duplicates (349) or uncovered drops (4 924) and show only
in the counters. None of the twelve runs changes the bit while PRBs are in flight,
so no PRB was listed as uncertain (``KEPT?``).

The failing run
---------------

random +seed=2 fails. Up to core cycle 24 056 every difference is explained.
There A writes a PRB and B does not, and from then on B's east writes come
one cycle after A's::

   first unexplained core cycle 24056 (sm_valid, sm_row, sm_data): credits held at the
   port A 54, B 5, 64 kept PRBs written before it, up_tready differs from cycle 24875 on

The run's symbol memory has a small random capacity, so credits are scarce.
Each kept PRB that B writes spends a credit, and A, which drops it, keeps
the credit. In the replay A receives the credits that the memory granted for
B's writes, so A has spare ones while B runs out and its next PRB waits. This
follows from the interface specification (a dropped PRB uses no credit), but
the late change's specification does not list it among the consequences of
a kept PRB, so the comparison counts it as unexplained. From cycle 24 875
``up_tready`` differs as well. The replayed stimulus was made for B's
handshakes and no longer fits A, so the differences after that say nothing
more. 59 written kept PRBs of the later part are not found as differences
for the same reason.

This stays open until the late change's specification says whether B may
fall behind A for want of a credit with the bit set. If it may, the
comparison can accept a write that comes later in B while B holds fewer
credits at the port than A, counted from ``sm_credit`` and ``sm_valid``. Until
then ``make compare`` fails on this run.

The comparison seen to fail
---------------------------

``make compare_fault`` runs the same comparison against a copy of B under
build/ in which ``sm_data`` bit 0 is inverted in the first idle cycle after
the first write of each core reset. The testbench passed on that copy in all
24 of its runs, because it reads ``sm_data`` only with ``sm_valid``. The
comparison failed 22 of its 24 checks in 44 s. With the bit clear, 11 runs
showed the inverted bit, in one cycle each and in reset_core and reset_both
once after each core reset (four and three cycles). With the bit set the
same cycles were left unexplained. reset_sweep writes no PRB, so the fault never
appears there, and random +seed=2 fails with the bit set in any case.

Not covered
-----------

B's own runs ``override`` and ``override_switch`` have no counterpart in A's
testbench and are not compared, so a change of the bit in traffic and the
``KEPT?`` lines are not exercised here. No kept PRB falls into a core reset in
these runs (reset_core and reset_both have no overlapping sections), so the
rule for a written kept PRB lost in a core reset was not exercised. The
counter rule for ``UP_MISSING`` is a bound, not an exact count. The sign-off's
gate-level, coverage and mutant runs were not repeated with the trace module
in the testbench. Its design and bench checks passed for both revisions.
