Mutants 16 and 24
=================

The sign-off's mutants check on commit 6683041 caught 28 of the 30 drawn
mutants and passed its bar. Mutants 16 and 24 survived every bench run:

::

   note: survivor 16 (all): rtl/cuc_rf_64x64.v:12: u_checker.line_read_q stuck at 1 at pin ren_in of u_checker.g_line[0].u_line.u_macro
   note: survivor 24 (all): rtl/cuc_tree_walker.v:316: 'rank_merge[m] | (left[p] & right[m-1-p])' stuck at 0 in 'left[p] & right[m-1-p]', in the logic of u_checker.u_walker.final_rank

Both now have a check of their own, which runs in ``make ci``. Neither
check can stand in the sign-off's bench, so the sign-off still lists both as
survivors. Its mutants check on commit d105382 gave the same result as on
6683041 (PASS, 328 s), and its bench check passed all runs there.

Mutant 16: delay-line reads
---------------------------

The mutant reads register file ``g_line[0]`` in every cycle. The cover stage
captures the read data only in the cycle after a real read, and then both
versions hold the same word, so no port can show the extra reads. We bound a
check into every ``fakeregfile_64x64`` (``tb/cuc_line_check.sv``). It keeps
one flag per word, set by a write and cleared by a read, and fails on a read
of a word whose flag is clear, which is a read that no later stage takes.
Reads are checked once a core reset has lasted three edges, because the
read stage starts unknown.

Listed among the sign-off bench's files (in a first form that reported
with ``$error`` instead of ``$fatal``), the check passed all twelve runs in
the sign-off's bench build, but the sign-off's design check failed the
bench:

::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/cuc_line_check.sv:47 bind fakeregfile_64x64

The file was taken out of the bench again. ``make line-reads`` runs the
twelve runs of designs/cuc.json in the simulator with the check added, and
passes when every run ends with BENCH PASS, prints no BENCH FAIL and exits
with 0.

.. list-table::
   :header-rows: 1

   * - Sources
     - Simulator
     - Result
   * - RTL, commit d105382
     - the simulator (``make line-reads``)
     - 12 passed, about 11 s in all
   * - RTL, commit 6683041
     - sign-off bench build, first form of the check listed in the bench
     - 16 of 16 bench items passed, design check failed as above
   * - scratch copy of the RTL, ``ren`` of ``g_line[0]`` tied to 1
     - the simulator (``make line-reads LINE_READS_RTL=...``)
     - 12 failed
   * - same scratch copy
     - Verilator with the sign-off bench's options, first form of the check, ``+test=workload``
     - stopped at 4.6 ns

Every failing run stopped at the first checked edge with::

   BENCH FAIL at 4.6 ns: cuc_tb.dut.u_checker.g_line[0].u_line.u_macro.u_read_check reads word 0, which no stage takes

Mutant 24: lane 7's final rank
------------------------------

The argument is that lane 7, the last lane of a tree row, is always in the
row's last start group, which closes only on a walk's last row. Its final
rank is read only while it is closed, and only to choose the known ends for
the next row, which no later row reads. ``make walker_props`` proves three
properties of ``cuc_tree_walker`` on its own, read from rtl/ unchanged,
with its clock gates and the tree banks' read data free in every cycle:

* on a section row, lane 7 is closed only if the row is the walk's last;
* a walk's first section row reads known ends that are all zero;
* every later section row follows, in the cycle before, a section row that
  was not a walk's last.

Two control properties of the same job must fail: lane 6 closing only on a
last row, and later rows reading zero known ends. The target fails if the
proof is not proved, or if a control is not refuted, and a time-out (600 s
per task) or an unknown result counts as neither. The table is from commit
d105382, 27 s for the whole target.

.. list-table::
   :header-rows: 1

   * - Task
     - Must
     - Result
     - Time
   * - ``prove``
     - be proved
     - proved (outputs 0 to 2 in frames 10 to 13)
     - 7 s
   * - ``lane6`` (control)
     - fail
     - failed, counterexample at step 11
     - 6 s
   * - ``carried`` (control)
     - fail
     - failed, counterexample at step 13
     - 13 s

From the logs of that run::

   prove:    Proved output 0 in frame 10.
   prove:    Proved output 1 in frame 13.
   prove:    Proved output 2 in frame 13.
   lane6:    failed assertion cuc_tree_walker._witness_.check_9990 at cuc_walker_props.sv:37.31-37.57 step 11
   carried:  failed assertion cuc_tree_walker._witness_.check_9991 at cuc_walker_props.sv:40.38-40.68 step 13

The target was also seen to fail on three bad inputs, each from a scratch
job under build/: a copy of the walker whose known ends are not cleared for
a new walk (the proof failed on the first-row property at step 9), a job
with the define of the ``lane6`` control dropped (``control lane6 proved
(must fail)``), and a job with a 1 s limit (``prove undecided (must be
proved)``).

Some links of the argument rest on reading the RTL and were not checked by
a tool. The final rank is read only where ``next_known`` takes a closed
item, ``next_known`` only loads ``known_end_q``, whose clock gate opens on
every section row, and ``known_end_q`` reaches the outputs only through the
ranks of section rows. The lane was taken from the earlier analysis, since
the sign-off names only ``final_rank`` and not the lane.
