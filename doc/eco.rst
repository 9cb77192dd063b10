Machakos-CUC late change (revision B)
=====================================

Revision A drops a PRB when two active intervals of its stream and symbol
claim the same RE, and counts it as ``UP_OVERLAP``. Revision B adds one
enable bit, ``BEAM_OVERRIDE``. With the bit set, such an RE takes the beam of
the interval whose section was received later, and the PRB is not dropped
for that reason. With the bit clear, revision B behaves as revision A at
every output in every cycle. This page gives what revision B changes at the
ports and registers. Everything else in the interface specification
(Machakos-CUC ports and registers) holds for both revisions, and that page
describes revision A.

Revision B is made from revision A's RTL by the patches in eco/, and the
routed layout gets the same logic by an ECO. It adds exactly three flops:
the enable bit in the fabric register block and the two stages of its
synchronizer into the core clock. There is no new counter, and no other
register is added, renamed or removed.

Resolving a doubly claimed RE
-----------------------------

Every interval carries the arrival order of its section, the number that
the section got within its stream and slot when the C-plane delivered it.
With ``BEAM_OVERRIDE`` set, each RE of a PRB goes to the interval of A with
the highest arrival order among those whose reMask holds the RE, and
``sm_re_beam`` names that interval. The intervals of A keep their numbers
0 to 3 by start PRB, and ``sm_beam`` still carries the beam ID of every
interval of A, including one that ends up with no RE at all.

Two intervals of A never have the same arrival order. The active intervals
of a PRB all come from the one tree of its stream and slot, and every
section stored for a stream and slot gets its own number. A section that the
DU sends again with another beam is therefore a new, later section, and
takes every RE that the two share.

With the bit set, a PRB gets the first outcome that applies, in this order:

.. list-table::
   :header-rows: 1

   * - Order
     - Outcome
     - Condition
   * - 1 to 5
     - ``UP_FORMAT``, ``UP_LATE``, ``UP_SLOT``, ``UP_NO_INTERVAL``, ``UP_TOO_MANY``
     - as in revision A
   * - 6
     - ``UP_UNCOVERED``
     - an RE is in no reMask of A
   * - 7
     - ``UP_DUPLICATE``
     - the PRB was already written for this stream, slot and symbol
   * - 8
     - written
     - the PRB goes out on the east port, each RE with the beam above

An overlap is therefore never a reason of its own with the bit set. A PRB
with an RE claimed twice and another RE claimed by nobody is an uncovered
drop, and a PRB in more than four intervals is dropped as ``UP_TOO_MANY``
whatever its reMasks are.

Examples
~~~~~~~

The intervals are listed by start PRB, so their position is the number that
``sm_re_beam`` uses. Each is given as arrival order and reMask. In
``sm_re_beam`` the field of RE r is bits 2r+1:2r.

.. list-table::
   :header-rows: 1

   * - Intervals of A (order, reMask)
     - REs claimed twice or more
     - Outcome, bit set
     - ``sm_re_beam``
   * - (0, 0xFFF), (1, 0x00F)
     - 0 to 3
     - written, REs 0 to 3 take interval 1
     - 0x000055
   * - (1, 0xFFF), (0, 0x00F)
     - 0 to 3
     - written, every RE takes interval 0
     - 0x000000
   * - (2, 0x0FF), (0, 0xFF0), (1, 0xF00)
     - 4 to 11
     - written, REs 4 to 7 take interval 0, REs 8 to 11 interval 2
     - 0xAA0000
   * - (0, 0xFFF), (1, 0xFFF), (2, 0xFFF), (3, 0xFFF)
     - all
     - written, every RE takes interval 3
     - 0xFFFFFF
   * - (3, 0xFFF), (2, 0xFFF), (1, 0xFFF), (0, 0xFFF)
     - all
     - written, every RE takes interval 0
     - 0x000000
   * - (0, 0x0FF), (1, 0x0F0)
     - 4 to 7
     - ``UP_UNCOVERED`` (REs 8 to 11 in no reMask)
     - none
   * - five intervals of any reMasks
     - any
     - ``UP_TOO_MANY``
     - none

With the bit clear, every row but the last gives ``UP_OVERLAP``, as in
revision A.

Counters and error capture
~~~~~~~~~~~~~~~~~~~~~~~~~~

``UP_OVERLAP`` counts only while the bit is clear. A PRB whose overlap was
resolved is counted by the outcome that it then gets: ``PRB_WRITTEN``,
``UP_DUPLICATE`` or ``UP_UNCOVERED``. Nothing counts resolved overlaps as
such. The error capture changes only when a PRB is dropped, so a resolved
overlap that is written leaves ``ERR0`` and ``ERR1`` as they were. An
uncovered drop with an RE claimed twice gives every interval of A in
``ERR1``, as every uncovered drop does, and a duplicate gives none.

Writing a PRB that revision A would have dropped also changes what follows
it. The PRB is marked as received, so a second copy of it is a duplicate,
it can replace the symbol of the same parity that the stream held, and the
close of its symbol counts one PRB less as ``UP_MISSING``.

Credits of kept PRBs
~~~~~~~~~~~~~~~~~~~~

A kept PRB that is written is a written PRB. It goes out on the east port
only with a credit in hand and spends that credit, as every write does
(Machakos-CUC ports and registers, East credits). Revision A drops the same
PRB as ``UP_OVERLAP``, and a dropped PRB uses no credit. After the same
traffic and the same grants, revision B with the bit set has therefore spent
one credit more than revision A for each kept PRB that it has written, and
holds fewer credits than A unless A has reached the limit of 64.

Where credits run short, B waits for a credit where A does not. It can
write later PRBs later than A, its delay line fills sooner, and it can hold
``up_tready`` low where A takes the beat. Nothing is lost and nothing is
reordered: B takes the same beats in the same order as A, and writes the
PRBs that A writes in the same order and with the same contents, with its
written kept PRBs among them, only later. A PRB that waits longer can meet
the C-plane in another state when its header is accepted (a newer cutoff
for its buffer, ``UP_SLOT``), as a PRB held back by credits can in revision
A. That is a different outcome, not a lag, and the comparison below does
not accept it.

What the cycle comparison of the two revisions accepts as a consequence,
and nothing more, is the following. Each revision's credits are counted at
the port from the last core reset: one more in each cycle with
``sm_credit`` high, up to 64, one less in each cycle with ``sm_valid``
high, and none while ``sm_init`` is high.

* The lag starts at the first cycle in which A writes a PRB and B does not
  while B holds fewer credits than A. Before it, every difference must be
  explained cycle by cycle as the other rules of this page give it.
* From there on, the comparison is by transactions. A is driven with the
  C-plane and U-plane beats that B took, each offered from the cycle in
  which B's traffic first offered it and held until A takes it. A must take
  every one of them in the same order, and no beat that B did not take. B
  may take a beat later than A only if B holds fewer credits than A in the
  cycle in which A takes it, and never earlier.
* B's east writes without its extra ones must be A's, in the same order and
  with the same ``sm_bank``, ``sm_row``, ``sm_beam``, ``sm_re_beam`` and
  ``sm_data``. Each extra write of B is a written kept PRB of B's model with
  that bank, row and the beam of every RE, matched once. B may make one of
  A's writes later than A only if B holds fewer credits than A in the
  cycle of A's write, and never earlier.
* ``cp_tready``, ``up_tready``, ``sm_valid`` and the east port's data may
  then differ in any cycle, but in a cycle without a write each revision's
  east port shows its own last write (or its reset values), which its
  registers hold. ``sm_init`` and ``scan_out`` may not differ.
* Register reads, ``ERR0``, ``ERR1``, ``IRQ_STATUS`` and ``ahb_irq`` keep
  the rules of Counters and error capture, read by read as before the lag,
  so the counters read at the end of a run differ only by the kept PRBs.

Anything else is a difference, among them a write or a beat that B takes
later while it holds as many credits as A or more, and a lag that starts
in any other way. With the bit clear B is A, holds the same credits, and is
compared cycle for cycle with no lag accepted.

Register
--------

The enable is bit 16 of ``IRQ_ENABLE`` (0x00C). The register map has no
control register, and a new address would answer an access that revision A
refuses with ERROR, so the bit takes a spare bit of a register that is
already read and written as a whole word. Bits 15:2 keep their meaning and
are written by every write, as in revision A. Bit 16 is written only when
bit 17 of the written data is 0. Bits 31:17 are reserved, read as 0 and must
be written as 0. Software that changes the interrupt enables must write
bit 16 back with them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit k enables ``IRQ_STATUS`` bit k onto ``ahb_irq`` (k from 2 to 15), bit 16 ``BEAM_OVERRIDE``, written only with bit 17 at 0

A write of ``IRQ_ENABLE`` changes the bit as follows:

.. list-table::
   :header-rows: 1

   * - Bits 17:16 written
     - ``BEAM_OVERRIDE`` after the write
   * - 00
     - 0
   * - 01
     - 1
   * - 10, 11
     - as before

Software often writes all ones to ``IRQ_ENABLE`` to enable every interrupt.
Such a write must never turn the override on, because its use waits on the
DU vendor's approval of interoperability. Bit 17 is the reserved bit next to
the enable, and a write that sets the upper bits in bulk (all ones, or
0xFFFF0000) sets it too, so that one data bit closes the case with a single
gate in the ECO. Checking all of bits 31:17 would add a wide gate only for
writes that break the reserved rule already. A write that breaks it with
bit 17 at 0 (0xFFFDFFFF, say) therefore still writes bit 16.

The bit is reset by ``fab_rst_n`` to 0, which is the behaviour of revision
A, and reads back as held. With the bit clear, revision B behaves exactly
as revision A.

Clock crossing and timing of a change
-------------------------------------

The bit lives in the fabric domain (``u_regs.beam_override``) and reaches the
core through a two-flop synchronizer of its own (``u_override_sync``, reset
by the core reset). The cover check uses the synchronized level directly,
with no further flop, and samples it in every cycle. Each PRB is checked
wholly with one value of the bit, the value in the cycle of its cover check.

The cover check of a PRB comes at least three ``core_clk`` cycles after its
beat is accepted. In back-to-back traffic it was seen as early as 8 cycles
after acceptance. The synchronizer takes two or three ``core_clk`` edges. This gives the
following rules.

* Every PRB accepted on ``up_tdata`` after the ``fab_clk`` edge that ends
  the write's data phase is checked with the new value.
* A PRB accepted before that edge and still in the block may be checked
  with either value. The PRBs in flight are checked in the order in which
  they were accepted, so the change falls between two of them: the earlier
  ones get the old rule, the later ones the new one. A section in flight can
  therefore be checked partly under each rule.
* A fabric reset clears the bit at the third ``fab_clk`` edge after
  ``fab_rst_n`` falls, and the same rules hold from that edge.
* A core reset alone keeps the bit. The synchronizer is cleared while the
  core is in reset and takes the bit again two cycles after the reset ends,
  long before the ports accept traffic after the resend of the settings.

Software that needs one rule for a whole slot changes the bit while no
U-plane traffic for that slot is in the block.

Testbench
---------

The testbench of revision B is patched from revision A's. The plusarg
``+beam_override=1`` sets the bit after the start-up resets, before any
traffic, and every run of revision A's testbench accepts it. Writes of the
testbench to ``IRQ_ENABLE`` then keep bit 16 and write bit 17 as 0, and a
fabric reset clears the bit as in the block, after which the testbench sets
it again. The reference
model applies the rule above. Where the bit changes while PRBs are in
flight, the testbench follows every point at which the change may fall
among the PRBs whose outcome depends on it, drops each one that the east
port, the counters or the error capture contradict, and fails when none is
left.

With ``+kept_log`` the model prints a line for every PRB that the bit
changes, checked with the bit set, for comparisons of the two revisions.
The line gives ``KEPT``, stream, slot, symbol, grid PRB, the outcome with
the bit set (``written``, ``UP_DUPLICATE`` or ``UP_UNCOVERED``, where
revision A gives ``UP_OVERLAP``) and the beam ID of each RE 0 to 11, or -
for an RE in no reMask. A PRB that the bit decides and that is accepted
while a change of the bit is in flight is printed as ``KEPT?``, with its
outcome and beams with the bit set, since either value may apply to it.

Revision B's testbench runs are in designs/cuc_eco.json. The testbench is
limited to twelve runs, so two runs of revision A, ``nostall`` and
``reset_sweep``, are not repeated for revision B. Neither touches the
changed logic with the bit set, and both are part of the cycle comparison of
the two revisions with the bit clear.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds for revision B
   * - ``workload +beam_override=1``
     - the sustained workload with the bit set, its rate measured
   * - ``review``, ``credits``, ``ranks``
     - revision A's runs, bit clear
   * - ``drops +beam_override=1``
     - the register read-back with bit 16, the overlap case written
   * - ``reset_core``, ``reset_fabric``, ``reset_both``, each ``+beam_override=1``
     - the bit across each reset alone and both, in traffic
   * - ``random +seed=2 +beam_override=1``, ``filter +seed=3 +beam_override=1``
     - random and dense trees with overlaps, bit set
   * - ``override``
     - overlaps of two, three and four intervals in both arrival orders, with an uncovered RE, with more than four intervals, a duplicate, a repeated section, then the bit cleared again, and the writes of ``override_write``
   * - ``override_switch``
     - the bit set and cleared in traffic with overlaps in flight, and across the core reset, the fabric reset and both

The write rule of ``IRQ_ENABLE`` is checked by the case ``override_write``.
It ends the ``override`` run, since the twelve runs are taken, and
``+test=override_write`` runs it alone. Stream 0 gets the traffic of finding
E1 of the design review (Machakos-CUC design review, Review of the late
change): sections with start PRB 0, count 10, reMask 0xFFF and start PRB 2,
count 4, reMask 0x00F, then PRBs 0 to 9 of symbol 0. This is sent in a slot
of its own after each write below. The register is read back after each
write, and the east port, the counters and the error capture are checked
after the traffic. Like ``override`` it is not part of the cycle comparison
of the two revisions, which runs revision A's runs in each revision's own
testbench.

.. list-table::
   :header-rows: 1

   * - ``IRQ_ENABLE`` written
     - ``BEAM_OVERRIDE``
     - PRBs 2 to 5
   * - none, bit clear
     - 0
     - ``UP_OVERLAP``
   * - 0xFFFFFFFF
     - 0
     - ``UP_OVERLAP``
   * - 0x0001FFFC
     - 1
     - written
   * - 0xFFFFFFFF
     - 1
     - written
   * - 0x0002FFFC
     - 1
     - written
   * - 0x0000FFFC
     - 0
     - ``UP_OVERLAP``

Results
~~~~~~~

``make eco_sources`` followed by ``signoff run signoff/cuc_eco.toml --only
design,bench,mutants,coverage``, on the sources of the commit that adds
this section, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Revision B
   * - bench
     - every run passes
     - 12 of 12, 27.1 s of simulation
   * - workload rate, bit set
     - at least 890 M PRB/s
     - 939.4 M PRB/s (164 978 cycles)
   * - mutants, all
     - 26 of 30
     - 28 of 30 (93.3%)
   * - mutants, control
     - 14 of 20
     - 20 of 20
   * - coverage
     - 90% of lines and branches
     - 98.4% of lines, 97.1% of branches

The two survivors are mutants 16 and 24 of revision A, the read enable of
the first delay-line register file and a term of lane 7's final rank, for
the reasons in the run record Mutants 16 and 24. No mutant of this draw
falls in the changed logic, so the testbench was also run on four altered
copies of the RTL, outside the repository. It failed on each: revision A's RTL
(``override``, ``override_switch``, ``random`` and ``drops`` with the bit
set), a copy in which the earlier arrival order wins (``override``,
``random``), one that still drops an overlap with the bit set
(``override``, ``filter``) and one whose synchronized bit stays set once
set (``override``, ``override_switch``).

Revision A's runs ``nostall`` and ``reset_sweep`` pass with
``+beam_override=1`` when run by hand. ``random +seed=2 +beam_override=1
+kept_log`` prints 1092 ``KEPT`` lines, all written PRBs, which is the
difference between its 32 115 written PRBs and the 31 023 of the same run
with the bit clear. In ``override_switch`` the six changes in traffic met
26, 30, 0, 21, 5 and 70 PRBs in flight that either value could decide, and
every one was settled by the east port, the counters or the error capture.

The write rule of ``IRQ_ENABLE`` came later. With it, the same sign-off
groups but ``design`` gave the same coverage and mutant figures, and every
run passed in 30.9 s of simulation. No mutant of the draw falls in the new
guard, so ``override_write`` was also run on scratch copies of the RTL
without the guard and with three altered guards. It failed on each. The RTL without the guard and a guard that writes the bit only with
bit 17 set failed at the first write of all ones, a guard that never writes
it at the write of bit 16 alone, and one that blocks only writes with bits
17 and 16 both set at the write of bit 17 alone.

Not run for revision B: synthesis and the size of the added logic,
simulation of the netlists, equivalence, the clock-domain crossing check of
the new synchronizer and the timing of the cover check. These need the ECO
on the routed layout.
