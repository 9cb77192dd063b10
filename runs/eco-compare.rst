Cycle comparison of revisions A and B
=====================================

Revision B (the late change, made from the patches in eco/) must match
revision A, the frozen RTL, at every output of ``cuc_top`` in every cycle
while its beam override bit is clear. With the bit set, B may differ from A
only where a PRB that A drops as ``UP_OVERLAP`` is kept, and in what the late
change's specification (Machakos-CUC late change, Counters and error capture)
says follows from that, and, where a written kept PRB has spent a credit
that A keeps, B may fall behind A (Credits of kept PRBs on the same page).
``make compare`` checks both over the twelve bench runs of designs/cuc.json.
The figures below are from the runs at commit aeae601, with revision B's
patches as merged from 96dbff4. The first record, at 7ff79b0, left
random +seed=2 failing; the section on it says what changed.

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

A lag of B for want of a credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once B has fallen behind A, the stimulus recorded with B's handshakes no
longer fits A, so the cycle comparison can say nothing more. Each run with
the bit set is therefore also replayed with the stream beats offered by
valid/ready (``+beats`` of tb/cuc_replay_tb.sv): every C-plane and U-plane
beat that B's run offered is offered from the cycle in which B's run first
offered it, or from the cycle after the beat before it was taken, and held
until the revision takes it. Resets, ``sm_credit`` and the AHB stay driven
by time. B replayed this way must give its recorded run back exactly and
take every beat in the cycle in which it took it in its run, and it did in
all twelve runs. A replayed this way must give A's timed replay back in
every run without a lag, and it did in the eleven.

The lag is the rule of the late change's specification, checked as it is
written there. Credits are counted at the port, from ``sm_credit`` and
``sm_valid`` since the last core reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Accepted when
   * - Start of the lag
     - the first unexplained core difference is a write of A that B does not make in that cycle, and B holds fewer credits than A there; A's valid/ready replay equals its timed replay before it
   * - Beats from the lag on
     - A's valid/ready replay takes every beat that B took, in the same order, and none that B withdrew; none later than B, and B later only if it holds fewer credits than A in A's cycle
   * - East writes from the lag on
     - B's writes without its extra ones are A's in the same order, with the same bank, row, ``sm_beam``, ``sm_re_beam`` and ``sm_data``; each extra one a written kept PRB with that bank, row and beam of every RE, matched once; B never earlier, and later only if it holds fewer credits than A in the cycle of A's write
   * - ``cp_tready``, ``up_tready``, ``sm_valid``, east data from the lag on
     - may differ, but in every cycle without a write each revision's east port shows its own last write or its reset values
   * - ``sm_init``, ``scan_out``
     - never differ
   * - Register reads, ``ahb_irq``
     - the rules of the table above, read by read, against A's valid/ready replay

A run with a lag is compared by transactions from the lag to its end.

Results
-------

The simulator ran the 84 simulations (24 with the bit clear, 12 of B with
the bit set, 24 timed replays and 24 valid/ready replays) four side by side
in 66 s, 82 s for the whole comparison. Verilator took 247 s with its
builds. Cycles are core and fabric edges of the run, for the bit set those
of B's run.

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
     - 9 563 / 19 703, of which 9 485 core cycles in the lag
     - 1 092 (1 092)
     - 0, lag from core cycle 24 056 accepted by transactions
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
it counts more at the end of a run, and found the same lag in random
+seed=2 with the same figures. Its reset_sweep run is 802 core cycles
shorter than the simulator's.

With the bit clear, B matches A in every cycle of all twelve runs. With the
bit set, all twelve runs pass: eleven cycle by cycle, fully explained by
their kept lists, with 2 560 kept PRBs written on the east port in cycles
that A leaves idle and 5 273 in filter that become duplicates (349) or
uncovered drops (4 924) and show only in the counters, and random +seed=2
cycle by cycle up to its lag and by transactions from there. None of the
twelve runs changes the bit while PRBs are in flight, so no PRB was listed
as uncertain (``KEPT?``).

The run that lags: random +seed=2
---------------------------------

The record at 7ff79b0 left this run failing. Up to core cycle 24 056 every
difference was explained; there A writes a PRB and B does not, and from then
on B's east writes came later. The run's symbol memory has a small random
capacity, so credits are scarce. Each kept PRB that B writes spends a
credit, and A, which drops it, keeps the credit. In the replay A receives
the credits that the memory granted for B's writes, so A has spare ones
while B runs out and its next PRB waits. From cycle 24 875 ``up_tready``
differed as well, and the timed stimulus no longer fitted A.

The late change's specification now says that this may happen (Credits of
kept PRBs): a written kept PRB spends a credit like any other write, so with
the bit set and credits short B can write later PRBs later than A and hold
off ``up_tready`` earlier, and it gives what the comparison accepts. The
run now passes under that rule::

   lag from core cycle 24056, credits at the port A 54, B 5: compared by transactions
   from there, 18309 beats (134 taken later by B), 16427 east writes of both (6211 later
   in B), 1028 kept PRBs written by B alone, B at most 54 cycles behind

64 kept PRBs are written before the lag, each matched at its east write in a
cycle that A leaves idle, and the other 1 028 in the lagging part, which
makes the 1 092 of the kept list. From the lag on, B's run offered
18 309 U-plane beats and no C-plane beat. A took every one in the same
order, 134 of them earlier than B, by at most 48 cycles. A's 16 427 east
writes are B's 17 455 without the 1 028 kept PRBs, with the same bank, row,
beams and data, 6 211 of them later in B, by at most 54 cycles. In every
cycle without a write both east ports held their last write. B held fewer
credits than A in every one of the 25 425 cycles from the lag to the end of
the run, with none in 79 of them, while A never held fewer than 9.
``up_tready`` differs in 409 stretches from cycle 24 875 on, ``cp_tready``
never. The counters read at the end differ exactly by the kept PRBs:
``PRB_WRITTEN`` +1 092 and ``UP_OVERLAP`` −1 092, and ``UP_MISSING`` −1 092,
within its bound. The other registers read alike but for ``IRQ_STATUS``
bit 12 and the ``IRQ_ENABLE`` read-back.

The comparison seen to fail
---------------------------

``make compare_fault`` runs the same comparison against a copy of B under
build/ in which ``sm_data`` bit 0 is inverted in the first idle cycle after
the first write of each core reset. The testbench passed on that copy in all
24 of its runs, because it reads ``sm_data`` only with ``sm_valid``. The
comparison failed 22 of its 24 checks in 76 s, as at 7ff79b0. With the bit
clear, 11 runs showed the inverted bit, in one cycle each and in reset_core
and reset_both once after each core reset (four and three cycles). With the
bit set the same cycles were left unexplained. reset_sweep writes no PRB, so
the fault never appears there. In random +seed=2 the inverted bit comes at
core cycle 3 545, long before the lag, so the first unexplained difference
is not a lag, the run is not compared by transactions, and it fails there.

The lag check seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare_lag_fault`` runs random +seed=2 four times, each with one bad
input placed in the lagging part of A's valid/ready replay after the
simulations, and passes only if the lag check rejects each. The bad input
goes into A's trace because B's recorded run must match B's replays and a
change there would fail on that first. It passed, each run in about 9 s:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Placed at
     - Rejected with
   * - ``drop``: one write of A left out, the port holding the write before it
     - core cycle 37 157, bank 18, row 0x106f, which B writes at 37 161
     - B's east write at core cycle 37161 bank 18 row 106f is not a kept PRB and A's next write, at core cycle 37158 bank 18 row 1070, differs in row, data
   * - ``alter``: ``sm_data`` bit 0 of that write inverted, and held so
     - the same write
     - B's east write at core cycle 37161 bank 18 row 106f is not a kept PRB and A's next write, at core cycle 37157 bank 18 row 106f, differs in data
   * - ``idle``: ``sm_data`` bit 0 inverted in one cycle without a write, the fault of compare_fault
     - core cycle 35 203
     - A's east port changes without a write at core cycle 35203
   * - ``unlisted``: one kept PRB that B writes in the lagging part taken off B's kept list
     - kept PRB 24/12/4/32, written by B at core cycle 28 825
     - B's east write at core cycle 28825 bank 18 row 0464 is not a kept PRB and A's next write, at core cycle 28905 bank 19 row 4012, differs in bank, row, beam, re_beam, data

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

The lag rule is exercised by one run, random +seed=2, and these are its
limits:

* The credit condition is weak once the lag has begun. B held fewer credits
  than A in every cycle from the lag to the end of the run, so a write or a
  beat of B that came later for another reason than credits would also have
  been accepted there, as long as the transactions are the same. Which
  credits are reserved for PRBs in flight is not seen at the ports, so the
  comparison cannot tell a wait for a credit from another wait.
* A run with a lag is compared by transactions to its end. It does not go
  back to the cycle comparison when B has caught up or after a core reset.
  No lagging run has a core reset, a withdrawn beat (no run has one) or a
  C-plane beat after its lag, so those parts of the check did not run.
* The data of an extra write of B, a kept PRB, is not compared with anything
  here, as in the cycle rule; B's own testbench checks it against its model.
* A PRB that B takes later than A could meet a newer cutoff and be dropped
  as ``UP_SLOT`` where A writes it. The comparison would fail such a run; it
  did not happen here.
* The bad inputs of compare_lag_fault are put into A's trace, not made by a
  faulty copy of the RTL, so they test the check and not the replay. The
  replay is checked by B's valid/ready replay, which gave B's run back in
  all twelve runs, and by A's, which gave A's timed replay back in the
  eleven runs without a lag.
