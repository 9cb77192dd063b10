Machakos-CUC design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. Each finding below gives its failing case, its severity,
the fix that the plan now carries, and the test or run that covers it. Test
names are testbench runs (``+test=NAME``) unless marked otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N = 32 and C-plane section i covers PRBs 8i to 8i+7. U-plane section A (PRBs 0 to 7) pushes all 32 nodes that end after PRB 0, and section B, eight cycles later, pushes 31 more into a 32-entry queue, which overflows or stalls B for about seven cycles a section.
     - high
     - A walk pushes only nodes that overlap the section's own PRB range and symbol. The queue is circular and tagged by section, leftovers are discarded when their section ends, and a first beat is accepted only with N entries free.
     - ``nostall`` (sections matching the C-plane one to one, on one stream and alternating), ``workload``
   * - R2
     - S0 to S3 cover PRBs 0 to 99 with disjoint reMasks and S4 covers PRBs 10 to 11. At PRB 12 the expired S4 still stands at the queue head, so PRBs 12 to 99 are dropped as more than four.
     - high
     - Retire an interval when its end is at or below the current PRB, discard expired head nodes without admitting them, and count more than four only for head nodes active at the current PRB.
     - ``review`` (a fifth short interval inside four long ones, and one admitted after one of the four ends), ``filter`` (dense trees with tied ends)
   * - R3
     - A slot buffer reused with 20 sections after one with 32 still holds nodes 20 to 23 of the older tree in its last row, and the walk pushes them.
     - medium
     - The walk masks positions at or beyond the count n held for the stream-slot since its cutoff.
     - ``review`` (a slot buffer reused with fewer sections)
   * - R4
     - Bitmap rows carry no symbol tag. A lost close of symbol 2 makes all PRBs of symbol 4 duplicates, a late PRB of symbol 2 marks symbol 4, and a repeated close clears symbol 4.
     - medium
     - Each stream keeps the slot and symbol held in each macro with a valid flag per row. Another symbol's row reads as empty, a PRB of a closed symbol is late, and an unmatched close is counted and ignored.
     - ``review`` (lost close, late PRB and repeated close, with counters and the next symbol's output)
   * - R5
     - The single-port bitmap macro has no write mask, so with one row register each row change costs a write-back and a read, two to three cycles, and the rate falls to 886 to 916 M PRB/s.
     - medium
     - A prefetch register filled from the next header, the row register and a write-back register per macro, with forwarding between the three.
     - ``nostall`` (row changes and a row revisited while written back), ``workload``
   * - R6
     - A tree-bank cycle reserved for the builder after every walk makes four-PRB sections take five cycles, 786 M PRB/s.
     - medium
     - The builder writes only in idle cycles and holds the input once after waiting 64 cycles. The section floor is four PRBs.
     - ``nostall`` (four-PRB sections), ``workload`` (cutoffs of all streams during peak U-plane traffic)
   * - R7
     - Back-to-back SRAM pairs need a pin channel on both outer faces. West of the keep-out three pairs need 148.3 um against 147.9.
     - medium
     - Face-to-face pairs, MY west of R0, share one channel: 136 of 148 um west of the keep-out, 45 of 56 um east of it, 227 um in the south row.
     - the floorplan check in CI (macro orientation, face-to-face pairs, keep-out) and the placement runs
   * - R8
     - A core reset clears the counter snapshot inside the fabric's capture window, so a read returns mixed bits with OKAY. A fabric reset clears a setting while the core loads it.
     - medium
     - Held data sits in registers that no reset clears and that load only while no request is pending. Resets clear only request and acknowledge, and a receiver discards a transfer whose request fell before it captured.
     - ``reset_sweep`` (each reset alone started in each cycle of a counter read and of a settings transfer)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The symbol memory has granted 16 credits and the block holds them unused when the core alone is reset. Restarting the credit count at zero stops the east port for good, and restarting it at 16 can overflow the memory.
     - high
     - ``sm_init`` is high while the core is in reset. The memory cancels its credits while it is high and grants every free entry after it falls, and the block counts from zero.
     - ``reset_core`` (a core reset while the memory holds granted credits)
   * - S2
     - Streams 0 and 1 each have 32 sections covering PRBs 0 to 3, and stream 2 has 8 matching nodes. Four-PRB sections A, B and C are accepted at cycles 0, 4 and 8. The free check at cycle 8 ignores B's walk in progress, and C's nodes no longer fit in 2N entries.
     - high
     - N entries are reserved when a first beat is accepted and the unused ones are released when its walk ends. The queue holds 4N entries.
     - ``review`` (two streams of N sections on PRBs 0 to 3, then a legal stream, four-PRB sections back to back)
   * - S3
     - All U-plane data of a symbol is lost. Its close then matches no held symbol and is ignored, so none of its allocated PRBs is counted as missing.
     - medium
     - Each stream keeps its last closed slot and symbol. A close of a later symbol always counts the missing PRBs, with nothing received if no bitmap holds the symbol.
     - ``review`` (a symbol lost completely, then its close)
   * - S4
     - With eight sections per stream a walk is one read, so one-PRB sections could enter every cycle, each needing a bitmap read and a write-back from a single-port macro: 32 accesses in 16 cycles.
     - medium
     - First beats are taken at least four cycles apart for every n, and the bitmap reads and write-backs are scheduled in those cycles.
     - ``review`` (sixteen one-PRB sections of sixteen streams in symbol 0)
   * - S5
     - After a core reset alone the core's copies of the stream settings return to their reset values while the registers still read back the programmed ones.
     - medium
     - All settings live in the fabric registers. After either reset the fabric resends all of them, and the core holds its stream inputs off until it has them.
     - ``reset_core`` (settings programmed, then a core reset alone)
   * - S6
     - Nine sections cover only PRB 0 and a tenth covers PRBs 1 to 9. At PRB 1 five expired nodes stand before the valid one, more than the window can discard in a cycle, so PRB 1 is dropped.
     - medium
     - Nodes are filtered before the admit queue, outside the loop, so that the window never meets more expired nodes than it can discard.
     - ``review`` (nine sections on PRB 0 and a tenth on PRBs 1 to 9), ``filter``

Review of the late change
-------------------------

The beam override of revision B was reviewed from the requirements, the late change's
specification (*Machakos-CUC late change (revision B)*) and the changed cover check by a reviewer who had no part in it. The cases
worked without a fault are kept as bench runs: two, three and four intervals
claiming one RE with the later section on either side of the start order, a
loser that keeps the REs the winner leaves, an overlap together with an
uncovered RE, more than four intervals, no interval, the bit changed between
PRBs of one section, and each reset alone and together (``override``,
``override_switch``, ``reset_core``, ``reset_fabric`` and ``reset_both`` with
``+beam_override=1``). Equal arrival orders cannot reach the window, because
all intervals of a PRB come from one walk of one stream-slot tree and each
section of a tree has its own number.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 25 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - Software that writes ``IRQ_ENABLE`` = 0xFFFFFFFF to enable every
       interrupt also sets bit 16. Stream 0 has (start 0, count 10, reMask
       0xFFF) and (start 2, count 4, reMask 0x00F); revision A drops PRBs 2 to
       5 as overlaps, revision B writes them.
     - medium
     - Closed. A write of ``IRQ_ENABLE`` changes bit 16 only when bit 17 of
       the data is 0, so a write of all ones leaves the override as it was.
       Bit 17 alone closes the case with one gate, where bits 31:17 would
       need a wide one. Bits 31:17 are reserved and written as 0
       (Machakos-CUC late change (revision B), Register).
     - ``override_write`` (the finding's traffic after writes of all ones,
       bit 16 alone, bit 17 alone and bits 17:16 clear), which ends
       ``override``
   * - E2
     - The change maps to 288 more cells in the cover check than planned (about
       120 gates), so the ECO's cells added or moved approach the bound of 400.
     - medium
     - Closed without an RTL change. Comparing each pair of intervals once
       and using the complement for the reverse maps to 59 cells fewer and was
       not made, since the RTL and its tests were fixed before the ECO ran.
       The ECO patches the overlap condition once instead of each output bit,
       and adds 377 cells, 380 with the write guard of E1 (run record *The late change on the
       routed database*).
     - sign-off goal ``eco_cells`` of ``signoff/cuc_eco.toml``
   * - E3
     - The late change's specification said that a cover check usually comes 11 or more cycles
       after its beat is accepted; in back-to-back traffic it came after 8.
     - low
     - Document corrected. The switching rule rests only on the minimum of
       three cycles and holds.
     - ``override_switch``
   * - E4
     - ``make eco_sources`` applied only the patches that exist, so a missing
       testbench patch would let the revision B runs pass on revision A's
       bench, which ignores ``+beam_override``.
     - low
     - The three patches of eco/ are in place. The bench reads ``IRQ_ENABLE``
       back after setting the bit.
     - ``workload +beam_override=1``

Review of the memory clock gates
--------------------------------

The clock gates of the 256x64 macros (release 1.3) were reviewed from the
requirements and the changed plan alone by a reviewer who had no part in
them. Scan shift, each reset alone and in mid-traffic, macro input hold at
FF, the late change's flops and the window loop were worked through without
a fault: with ``scan_en`` high every shift edge passes the gate, the gate
holds no state beyond one low phase of its clock, the earlier tap makes up
for the gate's delay at the macro pins, and no macro output reaches the loop
without a register.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 25 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - G1
     - The gate's clock rises about 150 ps ahead of the registers at SS and
       its enable needs 87 ps of setup, so ``ce`` must arrive 1 017 - 150 -
       87 - 30 = 750 ps after its launching edge, 714 ps of logic with OCV,
       while the plan gave every macro input 763 ps.
     - medium
     - Closed in the plan. The enables have their own budget, the period
       less the gate's lead, its setup and the uncertainty, and the worst
       enable paths are read after the tree and after global route. None is
       registered earlier, because every enable met its gate there with the
       layout's own lead and setup.
     - ``make macro_paths`` on the tree and global route databases; the
       sign-off's setup check at SS, which times every gate enable
   * - G2
     - The clock check's lead bound was derived at the macro pin and without
       OCV, and the gate's clock, the earliest endpoint, is not in the check.
     - medium
     - Bound derived again with OCV at SS (131 ps) and its corner named. The
       gates' clock pins stay out of the check, because their budget is a
       setup check on the enable, which the sign-off times at SS.
     - ``make clock_check``
   * - G3
     - The plan compared ``ce`` slack at the macro pin (release 1.2) with
       slack at the gate, two endpoints of different required times.
     - low
     - The record gives the worst enable's arrival after its launching clock
       in both layouts.
     - run record *Memory clock gates*
   * - G4
     - The synthesis counts had no stated baseline, so 18 gates and 3 more
       cells did not add up.
     - low
     - The plan labels each count. The frozen RTL gives 75 534 cells, the 18
       gates 75 537, since the rest of the netlist came out 15 cells smaller.
     - synthesis log of each run in the run record *Memory clock gates*
   * - G5
     - Revision A is no longer commit 5e987ef alone, so an ECO patch and
       proof based on it would miss the gated macro clocks.
     - low
     - Revision A is the frozen RTL of 5e987ef plus the gates of commit
       0e13b22. The ECO's patches apply to this checkout's RTL, and its
       equivalence proof reads the patched copy.
     - ``make eco_sources``, ``make equiv_eco``, ``make compare_frozen``
