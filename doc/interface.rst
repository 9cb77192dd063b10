Machakos-CUC ports and registers
================================

The block ``cuc`` (top module ``cuc_top``) checks every downlink U-plane PRB
of 32 streams against the C-plane sections of its stream and slot, gives each
resource element (RE) its beam ID and writes the PRB to the symbol memory.
This page gives what is seen at the ports and registers, fully enough to
verify the block from it. The reasons behind the sizes are in the plan.

Ports
-----

Every port is synchronous to the clock in its row. Inputs are sampled on the
rising edge and outputs change only after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 983.04 MHz (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low, synchronized inside
   * - ``cp_tvalid``, ``cp_tready``
     - in, out
     - 1, 1
     - core
     - C-plane AXI4-Stream handshake, one section or cutoff per beat
   * - ``cp_tdata``
     - in
     - 64
     - core
     - C-plane beat, see `C-plane beat`_
   * - ``up_tvalid``, ``up_tready``
     - in, out
     - 1, 1
     - core
     - U-plane AXI4-Stream handshake, one PRB or close per beat
   * - ``up_tdata``
     - in
     - 256
     - core
     - PRB payload, see `U-plane beat`_
   * - ``up_tuser``
     - in
     - 32
     - core
     - Section header, read on the first beat of a packet only
   * - ``up_tlast``
     - in
     - 1
     - core
     - Last beat of a section, and set on every close beat
   * - ``sm_valid``
     - out
     - 1
     - core
     - One PRB write to the symbol memory in this cycle
   * - ``sm_data``
     - out
     - 256
     - core
     - The PRB beat as received on ``up_tdata``
   * - ``sm_bank``
     - out
     - 5
     - core
     - Symbol-memory bank, equal to the stream
   * - ``sm_row``
     - out
     - 15
     - core
     - Symbol-memory row, see `Grid mapping`_
   * - ``sm_beam``
     - out
     - 60
     - core
     - Beam IDs of up to four intervals, 15 bits each, unused ones zero
   * - ``sm_re_beam``
     - out
     - 24
     - core
     - For RE r, bits 2r+1:2r select the ``sm_beam`` field that it takes
   * - ``sm_credit``
     - in
     - 1
     - core
     - One credit per cycle in which it is high
   * - ``sm_init``
     - out
     - 1
     - core
     - High while the core is in reset, so the memory can restart its credits
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - Interrupt, high while an enabled status bit is set
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers for scan test, 0 in use
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - both
     - Scan chains, stitched after placement

HBURST, HPROT and HMASTLOCK are not used by this slave and have no ports.

C-plane beat
------------

One beat carries one parsed section, or a cutoff when bit 63 is set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Section beat
     - Cutoff beat
   * - 4:0
     - stream
     - eAxC index 0 to 31
     - stream whose slot is cut off
   * - 8:5
     - slot
     - slot number, 4 bits
     - slot number
   * - 12:9
     - start symbol
     - 0 to 13
     - zero
   * - 16:13
     - symbol count
     - 1 to 14, start plus count at most 14
     - zero
   * - 25:17
     - start PRB
     - PRB of the stream, below its PRB count
     - zero
   * - 34:26
     - PRB count
     - 0 means from start PRB to the stream's PRB count
     - zero
   * - 46:35
     - reMask
     - bit r set means the section covers RE r, nonzero
     - zero
   * - 61:47
     - beam ID
     - 15 bits
     - zero
   * - 62
     - reserved
     - zero
     - zero
   * - 63
     - cutoff
     - 0
     - 1

A section becomes the interval of grid PRBs from offset + start PRB up to,
but not including, offset + start PRB + count, on symbols start symbol to
start symbol + count - 1. The stream's offset and PRB count come from its
``STREAM_CFG`` register. A section that breaks any rule of the table, or
whose interval ends beyond the stream's PRB count, is dropped and counted
as ``CP_FORMAT``. A cutoff with any nonzero bit in 62:9 is counted as
``CP_FORMAT`` and ignored.

Slot buffers
~~~~~~~~~~~~

Each stream has two slot buffers, chosen by bit 0 of the slot number. A
buffer has a descriptor half and a tree half. Sections are numbered from 0
in arrival order within their stream and slot. That number is the section's
arrival order.

.. list-table::
   :header-rows: 1

   * - Beat for slot T
     - Buffer state
     - Outcome
   * - section
     - descriptor half free
     - stored as section 0, the half fills for T
   * - section
     - filling T with n below N_SECTIONS
     - stored as section n
   * - section
     - filling T with N_SECTIONS sections
     - dropped, ``CP_OVERFLOW``
   * - section
     - filling another slot T'
     - the n sections of T' are discarded and counted n times as ``CP_ABANDONED``, then the section starts the fill of T
   * - section
     - T cut off (building, or its tree is ready), whatever the descriptor half holds
     - dropped, ``CP_LATE``
   * - section
     - building another slot
     - waits in the block until that build ends, and ``cp_tready`` falls once two more beats are taken behind it
   * - cutoff
     - filling T, or free
     - T's tree is built from its n sections (n may be 0)
   * - cutoff
     - filling another slot T'
     - T' is discarded as above, then an empty tree is built for T
   * - cutoff
     - building another slot
     - waits as a section does, then T's tree is built
   * - cutoff
     - T cut off already, whatever the descriptor half holds
     - ignored, ``CP_LATE``

When a cutoff is accepted, the tree half of its buffer is invalidated at
once, whatever slot it held: the newer cutoff wins. From then on, U-plane
sections of the old slot are dropped as ``UP_SLOT``. The tree becomes
ready for T when its build ends, at most 160 cycles after the cutoff was
accepted if no other build is waiting. Builds of different streams run one
at a time in the order of their cutoffs. The tree half is freed by the close
of symbol 13 of its slot.

U-plane beat
------------

A U-plane packet is either a section of PRBs or a single close beat. The
first beat of a packet is the first after reset or after a beat with
``up_tlast`` set, and its ``up_tuser`` is the header.

.. list-table::
   :header-rows: 1

   * - ``up_tuser`` bits
     - Field
   * - 4:0
     - stream
   * - 8:5
     - slot number
   * - 12:9
     - symbol, 0 to 13 (a close with a symbol above 13 is forbidden)
   * - 21:13
     - start PRB of the stream (ignored on a close)
   * - 30:22
     - PRB count, 1 to 273 (ignored on a close)
   * - 31
     - close: this beat closes the symbol and carries no PRB

On a PRB beat, RE r takes ``up_tdata[18r+17:18r]`` (I in the low 9 bits, Q
in the high 9 bits), bits 219:216 hold the block exponent and bits 255:220
are reserved. The beat is forwarded unchanged on ``sm_data``.

Beat i of a section (from 0) is grid PRB offset + start PRB + i on the
header's symbol. A header with a symbol above 13, a zero count, or a range
beyond the stream's PRB count makes every PRB of the section ``UP_FORMAT``.
Beats after the count-th are also ``UP_FORMAT``. A close beat without
``up_tlast`` makes the beats up to the next ``up_tlast`` ``UP_FORMAT`` and is
otherwise taken as a close.

PRB outcome
~~~~~~~~~~~

Let A be the set of intervals of the stream's tree for this slot that
contain the grid PRB and whose symbols include the header's symbol. Each PRB
gets the first outcome that applies, in this order:

.. list-table::
   :header-rows: 1

   * - Order
     - Outcome
     - Condition
   * - 1
     - ``UP_FORMAT``
     - see above
   * - 2
     - ``UP_LATE``
     - the stream has already closed this symbol, or a later one
   * - 3
     - ``UP_SLOT``
     - no tree for this stream was ready with this slot number when the header was accepted
   * - 4
     - ``UP_NO_INTERVAL``
     - A is empty
   * - 5
     - ``UP_TOO_MANY``
     - A has more than four intervals
   * - 6
     - ``UP_OVERLAP``
     - an RE is in the reMasks of two intervals of A
   * - 7
     - ``UP_UNCOVERED``
     - an RE is in no reMask of A
   * - 8
     - ``UP_DUPLICATE``
     - the PRB was already written for this stream, slot and symbol
   * - 9
     - written
     - the PRB goes out on the east port

Every outcome but the last drops the PRB and adds one to its counter. The
intervals of A are numbered 0 to 3 by start PRB, and by arrival order where
two start together. Interval k's beam ID goes to ``sm_beam[15k+14:15k]``
and RE r's ``sm_re_beam`` field holds the number of the interval that covers
it. Outcomes follow the order of beats on ``up_tdata``, so a PRB that arrives
after its symbol's close is late, and one before it counts as received.

Close
~~~~~

Each stream keeps the last slot and symbol it closed. A close of (T, y) is
later than a close of (T', y') when T - T' mod 16 lies in 1 to 7, or when
T equals T' and y is above y'. After reset nothing is closed, so any close
is later.

A close that is not later than the stream's last one is counted as
``CLOSE_IGNORED`` and changes nothing. Otherwise it becomes the last close,
and ``UP_MISSING`` grows by the number of grid PRBs that the stream's tree
for T allocates at symbol y (the union of its intervals there) less the
number of PRBs written for (T, y) (never below zero, and PRBs written for
(T, y) under an earlier tree of that slot number count as written). With no
tree for T ready when the close was accepted, nothing is allocated. With no
PRB of (T, y) received, nothing was written, so every allocated PRB counts
as missing. A close also ends the received marks of its symbol.

A close takes effect in beat order, within 19 cycles of its acceptance under
the conditions of the latency bound. A C-plane beat of its slot taken before
then may still find the tree. A close of symbol 13 frees its slot's tree only
if that tree is ready then.

Each stream tracks the received PRBs of at most two symbols, one of each
parity. A PRB of a new symbol that is written replaces what the stream held
for the symbol of the same parity (a dropped PRB replaces nothing), and the
PRBs of the replaced symbol are then no longer known: its close counts all
its allocated PRBs as missing. Slot numbers eight apart are neither earlier
nor later than each other, so such a close is ignored and such a PRB is not
late.

Grid mapping
~~~~~~~~~~~~

A written PRB goes to bank ``sm_bank`` = stream and row

    ``sm_row`` = ((slot mod 2^(mu+1)) x 14 + symbol) x 273 + grid PRB

where mu is the stream's numerology code. The symbol memory so holds two
subframes of every stream, whatever its numerology.

East credits
~~~~~~~~~~~~

The block writes only with a credit in hand. It starts from zero credits and
gains one in every cycle with ``sm_credit`` high, up to 64 outstanding; a
credit beyond 64 is ignored. A credit that comes in the cycle of a write
while 64 are held is kept. A PRB that is dropped uses no credit.

The U-plane input takes the first beat of a section only while the block
holds a credit beyond those held for the PRBs between the delay line and the
east port, and while the PRBs ahead of it can reach the east port within the
latency bound. The other beats of a section are taken while the delay line
has room. With no credit the input takes no first beat at all. Nothing is
lost.

``sm_init`` is high from the second ``core_clk`` edge after ``core_rst_n``
falls until the core leaves reset. While it is high the memory must drop
the credits it has granted and grant none. After it falls, the memory grants
every free entry again.

Latency and rate
~~~~~~~~~~~~~~~~

While the east port has credit, the first PRB of an accepted section is on
the east port at most 19 ``core_clk`` cycles after its first beat was
accepted. The bound holds for a section while the block holds at least eight
credits, counted at the port, in every cycle from its first beat's
acceptance to that write, and a credit counts from the cycle after
``sm_credit`` brings it. The U-plane input takes one beat every cycle for sections of four
PRBs or more. First beats of sections are taken at least four cycles apart,
so shorter sections cost throughput, and a close beat also takes four
cycles. ``up_tready`` may also fall for one cycle while the tree builder
needs a write cycle.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every access is a 32-bit
word (``ahb_hsize`` = 2). A transfer of another size, to an unmapped address,
or a write to a read-only register gets a two-cycle ERROR response and
changes nothing. A write to ``STREAM_CFG`` takes one wait state, in which its
value is checked, and other writes complete with no wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x43554301
     - Block identifier and revision
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 core in reset, bit 1 core settings loaded, bits 13:8 ``N_SECTIONS``
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit k is set whenever counter k grows (k from 2 to 15), write 1 to clear, bits 1:0 read as 0
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit k enables ``IRQ_STATUS`` bit k onto ``ahb_irq``, bits 1:0 read as 0. In revision B, bit 16 is ``BEAM_OVERRIDE``, written only when bit 17 of the data is 0, and bits 31:17 are reserved, read as 0 and written as 0 (Machakos-CUC late change (revision B), Register)
   * - 0x010
     - ``ERR0``
     - RO
     - 0
     - last dropped PRB: bits 4:0 stream, 8:5 slot, 12:9 symbol, 21:13 grid PRB, 25:22 reason (counter index), 31 valid
   * - 0x014
     - ``ERR1``
     - RO
     - 0
     - arrival orders of the intervals involved: 4:0, 9:5, 14:10, 19:15, and 22:20 how many are given. Fields past the count, and bits 31:23, read as 0
   * - 0x040 + 4k
     - ``COUNT[k]``
     - RO
     - 0
     - counter k of the table below, 32 bits, wraps
   * - 0x100 + 4s
     - ``STREAM_CFG[s]``
     - RW
     - 0x00000445
     - stream s: bits 1:0 numerology mu (0 15 kHz, 1 30 kHz, 2 60 kHz), 10:2 PRB count (1 to 273), 19:11 PRB offset. Bits 31:20 read as 0 and are ignored when written

A write to ``STREAM_CFG`` with mu = 3, a PRB count of 0 or above 273, or an
offset plus PRB count above 273 gets an ERROR response. The error capture
holds the last PRB dropped for reasons 6 to 13. For ``UP_OVERLAP`` and
``UP_UNCOVERED`` it gives every interval of A, for ``UP_TOO_MANY`` four of
them (which four is free), and none otherwise, in any order. For
``UP_FORMAT`` the symbol and PRB fields are not specified.

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counts
   * - 0
     - ``PRB_WRITTEN``
     - PRBs written on the east port
   * - 1
     - ``SECTIONS``
     - C-plane sections stored
   * - 2
     - ``CP_FORMAT``
     - C-plane beats with a format error
   * - 3
     - ``CP_OVERFLOW``
     - sections past ``N_SECTIONS``
   * - 4
     - ``CP_LATE``
     - sections and cutoffs after their slot's cutoff
   * - 5
     - ``CP_ABANDONED``
     - sections of a fill that a newer slot replaced
   * - 6
     - ``UP_FORMAT``
     - U-plane PRBs with a format error
   * - 7
     - ``UP_SLOT``
     - PRBs with no ready tree for their slot
   * - 8
     - ``UP_LATE``
     - PRBs of a symbol already closed
   * - 9
     - ``UP_DUPLICATE``
     - PRBs written twice
   * - 10
     - ``UP_NO_INTERVAL``
     - PRBs in no interval
   * - 11
     - ``UP_UNCOVERED``
     - PRBs with an RE in no reMask
   * - 12
     - ``UP_OVERLAP``
     - PRBs with an RE in two reMasks
   * - 13
     - ``UP_TOO_MANY``
     - PRBs in more than four intervals
   * - 14
     - ``UP_MISSING``
     - allocated PRBs not written at their symbol's close (see Close)
   * - 15
     - ``CLOSE_IGNORED``
     - closes that were repeated or older

Reads of the core's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COUNT[k]`` and ``ERR0`` live in the core. Their read inserts wait states
while the value is fetched across the clock crossing, at most 12
``fab_clk`` cycles. The value is the register's content in one
``core_clk`` cycle between the address phase and the response, so a counter
that moves during the read returns a whole value, never a mix. Reading
``ERR0`` also fetches the ``ERR1`` of the same drop, which ``ERR1`` then
returns until the next ``ERR0`` read. While the core is in reset, such a read
completes at once with an ERROR response. A read that a core reset cuts gets
ERROR, or OKAY with a value from before the reset.

Settings
~~~~~~~~

The stream settings live in the fabric registers, so a write completes at
once, also while the core is in reset. The fabric sends each written setting
to the core, and after either reset ends it sends all 32 again. The core
holds ``cp_tready`` and ``up_tready`` low from its reset until it holds all
32, and also from the start to the end of each resend. ``STATUS`` bit 1 shows
that the core holds them. A setting that changes while traffic runs takes
effect between beats, at a time that is free. Every PRB of a U-plane section
is placed with the setting that its header met, and a stored C-plane section
keeps its grid interval.

Resets
------

Both resets are active low, asynchronous at the port, and synchronized in
their own domain. Each must stay low for at least 8 ``fab_clk`` cycles and
20 ``core_clk`` cycles (20 ns), so that the other domain sees it and every
handshake between the two is cleared. Either may be asserted at any time and
alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After it ends
   * - ``core_rst_n`` alone
     - ``cp_tready`` and ``up_tready`` low from the third ``core_clk`` edge after ``core_rst_n`` falls, ``sm_init`` high from the second, and ``sm_valid`` low whenever ``sm_init`` is high. Slot buffers, trees, received marks, last closes, credits, counters and the error capture are cleared. PRBs in flight are lost and not counted. Reads of core registers get ERROR. Fabric registers keep their contents and writes to them complete. An event of the core just before the reset may still set its ``IRQ_STATUS`` bit while the reset lasts.
     - The fabric resends all settings. The ports accept again once the core holds them. Counters read 0.
   * - ``fab_rst_n`` alone
     - The slave ignores transfers and drives ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_irq`` low, from the third ``fab_clk`` edge after ``fab_rst_n`` falls until the second edge after it rises. A transfer in that time completes OKAY and changes nothing. Core traffic goes on.
     - Registers hold their reset values, and the settings are sent to the core again (the core's ports hold off during the resend). Core counters are kept. An event of the core during the fabric reset may set its ``IRQ_STATUS`` bit after the reset ends.
   * - both
     - as for each
     - as for each, with the core waiting for the resend
