Machakos-CUC plan
=================

Machakos-CUC sits between the fronthaul parser and the symbol memory of a
64T64R O-RAN radio unit. It checks every downlink U-plane PRB against the
C-plane sections that cover it, gives each of the PRB's 12 resource elements
(REs) its beam ID, and writes the PRB to the symbol memory. A PRB that fails a
check is dropped and counted. The block is one flat level, ``cuc``, in ASAP7
with 22 memory macros, clocked at 983.04 MHz. What is seen at its ports and
registers is specified in the interface specification (Machakos-CUC ports
and registers); this page explains how the block does it and why it is sized
as it is.

Streams and sections
--------------------

The block serves 32 streams (eAxC), two 100 MHz carriers of 16 layers each.
Stream s is layer s mod 16 of carrier s div 16. Each stream has a numerology
(15, 30 or 60 kHz), a PRB count and a PRB offset, all set in ``STREAM_CFG``.
We place every PRB on a carrier grid of at most 273 PRBs by adding the
offset, so one 9-bit index serves every comparison.

The sizing parameter ``N_SECTIONS`` (N) is the number of C-plane sections that
one stream can hold for one slot. The descriptor and tree memories hold 2
slots x 32 streams x 32 sections = 2048 entries each, so N can only go down
from 32. The tree builder's sorter and the checker's admit queue scale with
it. The first full synthesis gave 79 684 cells at N = 32 and 75 314 at N = 24,
both well above the planned 50 000, so N is 24, the legal value nearest that
figure. A stream can therefore hold 24 sections per slot, and a walk reads at
most three rows.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - C-plane ingest
     - ``cuc_cplane_ingest``
     - core
     - checks each section's fields, numbers it in arrival order and writes its descriptor
   * - Tree builder
     - ``cuc_tree_builder``, ``cuc_sorter``
     - core
     - at a cutoff, reads the stream's descriptors, sorts them by start PRB and writes the tree
   * - U-plane checker
     - ``cuc_uplane_checker``, ``cuc_tree_walker``, ``cuc_active_window``
     - core
     - buffers the payload in the delay line, walks the tree once per section, checks the RE cover of every PRB and assigns beams
   * - Coverage tracker
     - ``cuc_coverage_tracker``
     - core
     - drops late and duplicate PRBs and counts allocated PRBs missing at a symbol's close
   * - Grid mapper
     - ``cuc_grid_mapper``
     - core
     - computes bank and row and writes the PRB east against credits
   * - Registers
     - ``cuc_regs``, ``cuc_counters``
     - fabric, core
     - AHB-Lite registers, settings, drop counters, error capture, interrupt
   * - Wrappers
     - ``cuc_sram_256x64``, ``cuc_rf_64x64``, ``cuc_clock_gate``, ``cuc_sync``, ``cuc_reset_sync``
     -
     - every macro, clock gate and synchronizer is instantiated through these

C-plane sections arrive one per beat. Each stream has two slot buffers,
picked by bit 0 of the slot number and tagged with the whole number. A buffer
fills with descriptors until its cutoff, is then sorted into a tree, and the
tree stays in use until the close of symbol 13 or until a newer cutoff of
the buffer is accepted. The interface specification gives every case of this
state machine.

Each U-plane section starts with a header beat. The checker writes the
payload into the delay line and asks the walker for the nodes of the tree
that overlap the section's PRB range at its symbol. These go into the admit
queue in start order. When the section's PRBs leave the delay line, the
active window takes them one per cycle, holds the intervals active at the
current PRB and checks the cover. The coverage tracker then marks the PRB as
received, and the grid mapper sends it east.

Tree layout and walk
--------------------

A stream-slot's tree holds its n sections sorted by start PRB, with ties in
arrival order. Node i sits in tree bank i mod 8 at row {slot bit, stream, i
div 8}, so one row read gives eight nodes and a whole tree is at most four
rows. A node is 64 bits: start and end grid PRB (end exclusive), first and
last symbol, reMask, beam ID and arrival order, 58 bits in all.

A walk reads ceil(n/8) rows and compares the eight nodes of each row with
the section in parallel. A node is pushed when its PRB interval overlaps the
section's own range, its symbols include the section's symbol and its
position is below n. The last test matters because a buffer reused with
fewer sections still holds the older tree's nodes in its last row.

A close beat runs the same walk and returns the number of grid PRBs that the
tree allocates at the closing symbol, the union of its intervals there.

The builder writes tree rows only in cycles in which no walk reads the
banks. If it has waited 64 cycles, the checker holds its input for one first
beat so that the banks fall idle. No cycle is reserved for it otherwise,
because a reserved cycle after every walk would cap four-PRB sections at four
fifths of the clock.

Admit queue
-----------

The admit queue is a circular buffer of 4N entries, each tagged with its
section. When a first beat is accepted, N entries are reserved, and those
its walk does not fill are released when the walk ends. Entries still queued
when their section ends are discarded. A first beat is accepted only with N
entries free, counting reservations, so a walk never finds the queue full.

The depth follows from the lifetime of a section's entries. They are
reserved in the cycle after its first beat and freed when its last PRB has
passed the window, 11 + L cycles later for a section of L PRBs. Sections of
four PRBs, accepted every four cycles, keep four sections' entries alive at
once, and each can need all N. A queue of 2N with a free check that ignored
walks still in progress overflowed in that case: three four-PRB sections
accepted at cycles 0, 4 and 8 on streams whose trees all match pushed up to
3N entries.

Active window
-------------

The window holds up to four intervals. In every cycle it retires intervals
whose end is at or below the current PRB, discards expired nodes at the head
of the admit queue, admits up to four head nodes whose start is at or below
the current PRB, compacts the survivors in start order, and checks the cover:
the reMasks of the active intervals must be disjoint and together cover all
12 REs. This is the block's critical loop and it must close in one cycle at
the slow corner. Its comparisons are therefore computed a cycle ahead from
the next PRB index, the queue head is registered, and every macro output
reaches it through a register. The arrival order travels with each interval,
because the late change gives an RE claimed twice to the later section, and
that logic goes into this loop. The loop keeps about 100 ps of slack for it,
and placement density around it is held at or below 60%.

Nodes that expire without being admitted would otherwise pile up at the
queue head. A stream with nine sections covering only PRB 0 and a tenth
covering PRBs 1 to 9 shows this: PRB 0 is rightly dropped for more than four
intervals, but at PRB 1 five expired nodes stand before the valid one, more
than the window can skip in a cycle. Nodes are therefore filtered before they
enter the queue, outside the loop, so that the window never meets more than
it can discard. The filter also ranks each node by its end against the
largest ends already seen in the section and gives it its window slot. The
loop then compares no interval ends at all: it clears slots whose end has
passed, writes the due heads into their slots and advances the queue's read
pointer, and the cover check, beams and error-capture orders follow a cycle
later.

Latency and throughput
----------------------

One PRB enters and one leaves every cycle. First beats of sections are taken
at least four cycles apart, whatever n is, because a walk takes up to four
reads and the single-port bitmap macro needs a read and a write-back for
each section. A close beat takes the same four-cycle slot. Sections of one to
three PRBs therefore cost throughput but never latency.

.. list-table::
   :header-rows: 1

   * - Cycle after a first beat is accepted
     - Stage
   * - 1
     - header decode, delay-line write, walk request, bitmap prefetch request
   * - 2 to 4
     - row addresses to the tree banks, up to three row reads at N = 24
   * - 3 to 6
     - row data registered beside each bank, one cycle of flight to the walker
   * - 4 to 8
     - node compare, filter with slot assignment, admit queue write
   * - 10
     - first PRB read from the delay line, credit reserved
   * - 11
     - active window
   * - 12
     - cover check, beams and RE beams
   * - 13
     - late and duplicate check, received mark
   * - 14
     - bank and row
   * - 15
     - east output register

The symbol memory expects a PRB at most 19 cycles after its section's first
beat, which leaves four cycles for PRBs of the previous section still ahead
in the delay line, and for the bubbles that keep first PRBs four cycles apart
after a credit stall. The input takes a first beat only when its walk can start
at once, the admit queue has room, the block holds a credit beyond those held
for the PRBs between the delay line and the east port, and the delay line is
shallow enough for the bound to hold, so the bound holds by construction. The testbench asserts
it for every section.

At the fronthaul's peak of 890 M PRB/s the C-plane limit keeps sections
long. With every stream at 60 kHz and N sections per stream and slot, at most
32 x 32 x 56 000 = 57 M sections arrive per second, so sections average at
least 15.6 PRBs. Sections of four PRBs or more keep the input full despite
the four-cycle floor, so only close beats cost cycles. With every stream at
60 kHz, 32 streams close 56 000 symbols a second each, 1.8 M closes at four
cycles each, or 0.7% of the clock. The sustained workload must show at least
890 M PRB/s against the 983 M that the clock allows.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
     - Access
   * - Section descriptors
     - 8 x ``fakeram_256x64``
     - bank = arrival index mod 8, row = {slot bit, stream, index div 8}
     - ingest writes one per section, the builder reads eight per cycle
   * - Trees
     - 8 x ``fakeram_256x64``
     - bank = sorted position mod 8, row as above
     - the builder writes a row per cycle, walks read a row per cycle
   * - Received-PRB bitmaps
     - 2 x ``fakeram_256x64``
     - macro = symbol bit, row = {stream, grid PRB div 64}, bit = grid PRB mod 64
     - read ahead into a prefetch register from the next header, marked in a row register, written back from a write-back register, with forwarding between the three
   * - Payload delay line
     - 4 x ``fakeregfile_64x64``
     - one 256-bit word split over the four, 64 deep
     - written by the U-plane input, read into the window, both on the core clock

Each stream keeps, for each bitmap macro, the slot and symbol that the macro
holds for it and a valid flag per row, so a row of another symbol reads as
empty. It also keeps the last slot and symbol it closed. A close of a later
symbol always counts the missing PRBs, with nothing received if no bitmap
holds that symbol, and only a repeated or older close is ignored. Without
that, a symbol whose U-plane was lost completely matched no held symbol and
counted no missing PRB.

The fakeram and fakeregfile Liberty views are typical only, so figures that
depend on them are estimates, and timing carries a 10% derate on them. The
shipped behavioural models are not used: the 256x64 model ORs writes into
the old word and the register file model has the wrong ports. Our own models
are in tb/models.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.01725 ns (983.04 MHz, eight times 122.88 Msps)
     - 10 ns
     - 30 ps / 8 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps / 8 ps

The clocks are asynchronous. Single control bits cross through two-flop
synchronizers. Stream settings cross through a request and acknowledge
handshake with held data, and counters and the error capture are read
through a snapshot handshake. Held data sits in a register that no reset
clears and that loads only while no request is pending. The resets clear only
the request and the acknowledge, and a receiver discards a transfer whose
request fell before it captured. Every crossing has a ``set_max_delay
-ignore_clock_latency`` of one destination period and a ``set_false_path
-hold``, never a clock group.

The resets are synchronized in their own domain and then used synchronously,
because no ASAP7 scan flop has an asynchronous reset. ``test_mode`` bypasses
the reset synchronizers. All stream settings live in the fabric registers.
After either reset the fabric sends all 32 to the core, and the core holds
its stream inputs off until it has them, so a core reset alone can never
leave the core with settings that differ from the registers.

Each reset must last at least 8 ``fab_clk`` and 20 ``core_clk`` cycles
(20 ns). The other domain sees a reset through a two-flop synchronizer
behind the reset's own two-flop synchronizer, so it needs four cycles of the
slower clock to be seen, and the handshakes need two more to clear their
request and acknowledge. Eight fabric cycles cover both with margin.

``sm_init`` tells the symbol memory that the core is in reset. While it is
high the memory cancels the credits it has granted, and when it falls the
memory grants every free entry again and the block counts from zero. Without
it, a core reset alone would lose the credits that the block held unused, and
the east port could stop for good.

Each clock gets one tree from its port, built from ``BUFx8`` and
``BUFx12f`` cells (LVT), with a ``BUFx12f`` at the root of the tree and at
the root of the subtree behind each clock gate. A leaf drives up to 32
register clock pins within 60 um. From release 1.3.1 on the tree has no
``BUFx4``: with it, the tree cut some of the subtrees behind the clock gates
into leaves of a few registers each, which cost more buffers and more skew
and so more hold buffers (run record *Memory clock gates*, Clock tree
without BUFx4). Trunks two or more levels above the
registers are routed at double width and spacing.

Each 256x64 macro (descriptor banks, tree banks, bitmaps) is clocked through
a clock gate of its own inside the memory wrapper, enabled by the macro's
``ce`` and, like every other gate, by ``scan_en`` on its test enable. The
memories' Liberty charges 1.345 pJ for every edge at a clock pin, enabled or
not, and these banks are enabled in 4% of cycles or fewer (Power). The two
clock pins of each 64x64 macro of the delay line stay ungated. The gates'
clock pins, and the delay line's clock pins, are taken off before the tree is
built. Each gate is then placed at its macro's clock pin, and each delay-line
pin gets a ``BUFx12f`` there. Both are fed from the free-running net of the
tree that is reached about 30 ps ahead of the registers' mean arrival at the
fast corner, less the delay of the gate (45 ps) or the buffer (25 ps), so a
macro is clocked early. Its inputs need 50 ps of hold by Liberty, and its
outputs have several hundred ps of setup to spare.

A gate latches its enable while its clock is low, so ``ce`` must reach the
gate before the gate's clock rises. The gate is fed early and adds its own
delay, so its clock rises about 200 ps ahead of the registers at SS, and
its Liberty asks 60 to 100 ps of setup there. A path to a gate's enable
therefore has the period less that lead, that setup and the uncertainty
(30 ps), and so about 100 ps less than a path to a macro input (below).
The worst enable, of a bitmap, reached its gate 723 ps after its launching
clock at global route. Its gate's clock came 199 ps ahead and asked 62 ps,
which left 26 ps (run record *Memory clock gates*), so no enable is registered
earlier and no exception covers the gates.

The gate is transparent. At an edge with ``ce_in`` low the kit's model of the
macro leaves every word as it is and sets ``rd_out`` to x, and the Liberty
gives the macro timing arcs only, with ``rd_out`` changing only after a
rising clock edge. A gated macro sees no edge in such a cycle, so its words
and ``rd_out`` hold, which is one of the values that x allows. Our simulation
model of the macro already holds ``rd_out`` at an edge with ``ce_in`` low, so
the gated RTL and the frozen RTL of commit 5e987ef give the same outputs in
every cycle. ``make compare_frozen`` checks revision A's RTL against the
frozen RTL over every bench run with the directed cases of release 1.4's
mends left out (``+no_faults``), since the mends change the outputs there
(Floorplan).

Our own clock check holds the macros' mean clock arrival within 40 ps after
the port registers' and within a lead bound ahead of it, at SS and at FF. The
bound comes out of the setup budget of the macros' inputs at SS. A path into
a macro is given three quarters of the period for its clock-to-output, logic
and wires (763 ps), 5% more under OCV (801 ps), and the macro's own setup
(55 ps) and the setup uncertainty (30 ps) come off the rest, so a macro clock
may lead by 1 017 - 801 - 55 - 30 = 131 ps before that budget is spent. The
gates' enables are not held by this bound but by their own setup check,
which the sign-off times at SS like any other endpoint.

The modes are ``func`` and ``shift`` (scan shift at 100 MHz on both clocks).
Scan is full: every flop is a scan flop, and the clock gates take
``scan_en`` on their test enable. Setup is signed off at SS (0.63 V, 100 C)
with 5% OCV, and hold also at FF.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode's SDC holds two case analyses (``scan_en`` and ``test_mode``, 0 in
``func`` and 1 in ``shift``) and three pairs of path exceptions, a
``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` with
the same points. Both exceptions of a pair cover the same endpoints. The
counts below are from the sign-off's exceptions check on revision A's final
layout (``signoff run signoff/cuc.toml --only rtl,exceptions`` at commit
a104a84, its SS audit of each mode). They add up to the 7 548 excepted
endpoints of 85 606 in runs/signoff.csv, and every other endpoint is timed
against its clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pair
     - Endpoints (each exception)
     - What they are
   * - ``func``
     - from ``core_rst_n``, 1017.25 ps
     - 2
     - ``u_core_reset/stage1`` and the bypass input of the reset's test mux,
       which ``test_mode`` = 0 blocks
   * - ``func``
     - from ``fab_rst_n``, 2500 ps
     - 2
     - ``u_fab_reset/stage1`` and the bypass input of its test mux
   * - ``func``
     - ``core_clk`` to ``fab_clk``, 2500 ps
     - 73
     - 32 bits of ``u_regs/ahb_hrdata`` from ``read_value`` and 23 of
       ``u_regs/detail_captured`` from ``read_detail`` (held snapshot data),
       and 18 first stages of synchronizers (14 interrupt events, core in
       reset, settings loaded, two acknowledges)
   * - ``func``
     - ``fab_clk`` to ``core_clk``, 1017.25 ps
     - 47
     - 25 bits of ``u_setting_receive/captured`` from ``setting_data`` and 5
       of ``u_read_receive/captured`` from ``read_index`` (held data), and 17
       first stages of synchronizers (14 interrupt acknowledges, two
       requests, the settings resend)
   * - ``shift``
     - from ``core_rst_n`` and ``fab_rst_n``, 10 ns
     - 3 530
     - every register with a reset, which both resets reach directly while
       ``test_mode`` bypasses the synchronizers
   * - ``shift``
     - ``core_clk`` to ``fab_clk``, 10 ns
     - 73
     - the same endpoints as in ``func``
   * - ``shift``
     - ``fab_clk`` to ``core_clk``, 10 ns
     - 47
     - the same endpoints as in ``func``

The check's audit lists the startpoint of every crossing endpoint, and each
is the source that signoff/cuc.toml names for that crossing, so no path
inside one clock is excepted. In ``func`` each reset port reaches only its
own synchronizer. In ``shift`` the resets are held while the chains shift,
so the 10 ns bound covers no path that shift uses. Revision B adds one
crossing, ``u_regs/beam_override`` into ``u_override_sync/stage1``, which
adds one endpoint to the fabric-to-core pair of each mode (7 552 in all).

Scan
----

Every flop is a scan flop: the plain flops of synthesis are swapped for
scan flops after the floorplan, and the clock gates take ``scan_en`` on
their test enable. The RTL declares eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``. A chain stays within one clock domain, so with 19 468
flops on ``core_clk`` and 877 on ``fab_clk`` (placement of commit bd7ab5c)
the fabric domain gets one chain and the core seven of 2 781 or 2 782 flops.
A pattern then shifts in 2 782 cycles, 27.8 us at 100 MHz. The chains are
first stitched by location after global placement, and ``scan_en`` reaches
the flops through a buffer tree.

Once the clock trees are built the chains are stitched again in the order
of the clock tree. We walk each clock's tree depth first from its port,
through buffers and clock gates, and take the branches under each net
latest first by their mean clock arrival at the fast corner. The flops of
one leaf follow one another by distance. That order is cut into the
clock's chains in equal parts, and a chain that would end on a
synchronizer's first stage takes that flop earlier. A link between two
leaves then launches from the later leaf into the earlier one, and the two
leaves share the longest common clock path that the tree allows, so the
timer removes most of the pessimism of the link. Ordered by location, the
links between leaves had carried 1 319 hold buffers (release 1.1).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Side
     - Clock
     - Budget in ``func``
   * - C-plane AXI4-Stream, 64 bit
     - ``cp_``
     - west
     - core
     - inputs 460 ps, ``cp_tready`` 510 ps
   * - U-plane AXI4-Stream, 256 bit
     - ``up_``
     - west
     - core
     - inputs 460 ps, ``up_tready`` 510 ps
   * - Symbol memory write port
     - ``sm_``
     - east
     - core
     - outputs 510 ps, ``sm_credit`` 410 ps
   * - AHB-Lite slave and interrupt
     - ``ahb_``
     - south
     - fabric
     - 1.1 ns in and out
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south
     - both
     - see the constraints
   * - Clocks and resets
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - south
     -
     -

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.
The budgets count from the mean clock arrival at the port registers.

Each interface keeps its pins in one run on its side, unread ports
included. The pins are placed once, and then every unread port is held to
the span that the read ports of its interface took, with 2 um to spare at
each end, and the pins are placed again. The floorplan check fails when two
neighbouring pins of one interface are more than 20 um apart.

That placement served up to release 1.2. A placement from a changed
netlist moves pins (run rel13b moved 815 of the 829 signal pins by up to
56 um), and a level above that has integrated a release expects its pins
to stay. From release 1.3 on, the pins stage draws every signal pin where
the pin table (flow/cuc/pins.txt) puts it. The table is generated by
scripts/freeze_pins.py from the final DEF of release 1.2 (run rel12), and
the floorplan check fails when a port has any other shape or the table and
the ports differ. A release that must move a pin generates the table again
and says so in its release note.

Floorplan
---------

The RTL was frozen at commit 5e987ef. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
changes since are the clock gates of the 256x64 macros (commit 0e13b22, for
the power report of release 1.2) and the three mends of release 1.4
(commits 7805b10 and 1155fa1, for directed cases of the ranks run that
failed): a cutoff invalidates its tree from the cycle after its acceptance,
a PRB of a slot eight apart from the last close is not late, and a
section's numerology is taken at its header. Revision A is the frozen RTL
with those changes. The outline is a rectangle of 3:2, fixed at RTL freeze
from 52% utilization at start. Utilization at start is the synthesized
standard-cell area plus the macro area, over the core area less the keep-out. The frozen RTL
synthesized to 11 782.0 um2 of standard cells. With the macros at their
drawn size (13 576.6 um2) that is 25 358.6 um2, so the core less the keep-out
must be 48 767 um2 and the core, with the keep-out at 6% of it, about
51 880 um2. The macros' Liberty areas are 2% under their drawn size, so we
count the drawn one. We keep a margin of 2.16 um
(eight M5 pitches) between the die and the core, and round the core to whole
rows of 0.27 um and sites of 0.054 um with the die at 3:2.
The outline was not changed for the gates, the mends or the keep-out, which
is 6% of the outline from release 1.4 on, as the requirements give it (Outline).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (outline)
     - 284.31 x 189.54 um = 53 888 um2, aspect 1.500
   * - Core
     - 279.99 x 185.22 um = 51 860 um2 (686 rows of 5 185 sites)
   * - Keep-out
     - 56.86 x 56.97 um = 3 239 um2 (6.0% of the outline), centered at 68% of the outline's width and height
   * - Macro area
     - 18 x 16.72 x 42 + 4 x 8.36 x 28 = 13 577 um2
   * - Utilization at start
     - 25 439.8 / (51 860 - 3 239) = 52.32% for the RTL of release 1.4 (11 863.2 um2 of standard cells and the macros' 13 576.6 um2) and the keep-out above (floorplan of run rel14c)
   * - SRAM pair width
     - 2 x 16.72 + 12 (shared pin channel) = 45.44 um

Scan flops, taps, the clock trees and repair add to the placed area, so the
placed utilization is higher (see runs/).

The keep-out belongs to the chip's process and temperature monitor. It gets
a hard placement blockage and a routing blockage on every layer of the block
(M1 to M8) and none above, and the power grid stops at its edge. The chip
reaches the monitor from M9. The rows stop 1.08 um (four rows, 20
sites) short of it. The global router's cells along its edges keep only a
few tracks (four along the south edge), and cells placed right against the
edge overflowed them.

::

   north | T  T | T  T | T  T |     (keep-out gap)     | T  T |
         |    tree banks      | +-------------+          |
   west  | U-plane in, delay  | |  keep-out   |   grid   |  east
   cp_,  | line, C-plane in,  | +-------------+  mapper  |  sm_
   up_   | builder   walker, window, coverage             |
   south | D  D | D  D | D  D | D  D | B  B | registers   |
                                      ahb_, scan, clocks

All SRAM pins lie on one long edge, on M4. The 18 SRAMs therefore stand in a
north row and a south row in face-to-face pairs, MY west of R0, so that both
macros of a pair share one pin channel of about 12 um and their outer faces
carry no pins. Back-to-back pairs would need a channel on both outer faces,
which did not fit on the planning outline (148.3 um west of the keep-out
against 147.9) and costs a second channel for each pair. Face to face, the
north row holds three pairs of tree banks west of the keep-out (136 of
162.5 um) and one pair east of it (45 of 61.7 um). The eight descriptor banks
and the two bitmap macros form the south row in five pairs (227 um), which
leaves about 53 um at the south-east for the register block and the AHB
pins. The four register files of the delay line
sit near the U-plane pins on the west side. The walker and the window sit
west of the keep-out, between the delay line and the tree banks, and the grid
mapper sits east of it beside the east pins. The two eastern tree banks reach
the walker through the gap north of the keep-out with one cycle of flight,
about 210 um.
The whole gap has a soft blockage, so that the placer keeps logic out of it.
With its two mouths alone blocked, the gated netlist's placement put the
window's slot registers in the gap and the rest of the window south of the
keep-out, and the late change's paths then ran across it.

West and east pins are on M4 and M6, south pins on M5 and M7.

Power
-----

Static drop must stay within 3% (21 mV) on each rail with 3 mW for each
256x64 macro and 4 mW for each 64x64 macro. Signals use M1 to M7, and the
grid uses M8 as well. Supply pins are on M8. We take the chip's M9 grid to
feed the M8 straps where it crosses them, every 40 um, and give those points
to sign-off as the sources (signoff/cuc_power.toml, written by
``make power_sources`` from the grid).

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch of each net)
     - Role
   * - M1, M2
     - 0.018 um, every row
     - rails
   * - M5
     - 0.12 um, 5.4 um
     - rails to M6
   * - M6
     - 0.288 um, 5.4 um
     - across the core and the macros
   * - M7
     - 0.544 um, 10.8 um
     - M6 to M8
   * - M8
     - 1.6 um, 10.8 um
     - supply pins and feed points
   * - M5 over each SRAM
     - 0.12 um, 2.16 um
     - SRAM's M4 pins to M6
   * - M5 over each register file
     - 0.12 um, 1.08 um
     - register file's M4 pins to M6

The macros draw their supply through horizontal M4 pins only. On the first
routed layout the core's M5 straps (10.8 um apart) crossed a register file
of the delay line once, and its drop was 90 mV (12.9%). Each macro therefore
has M5 straps of its own. The four register files of the delay line stand
close together on the west side and draw 16 mW on about 1 700 um2, so they
set the worst drop, and their straps are the densest.

Most of the workload power is the macros' own. The memories' Liberty charges
each clock pin 1.345 pJ on every rising and every falling edge, whatever
``ce_in``, so an ungated pin draws 2.64 mW at TT even in a bank that is idle.
``make macro_clocks`` reads a sign-off power run and gives, for each macro
group, the share of cycles with the enable asserted and the clock-pin power
spent in the other cycles. On run rel12 (release 1.2, no macro gated) it
gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Macros (clock pins)
     - Enable asserted
     - Clock-pin power
     - Of it in cycles with the enable low
   * - descriptor banks
     - 8 (8)
     - 0.10%
     - 21.14 mW
     - 21.12 mW
   * - tree banks
     - 8 (8)
     - 3.99%
     - 21.14 mW
     - 20.29 mW
   * - bitmaps
     - 2 (2)
     - 2.15%
     - 5.28 mW
     - 5.17 mW
   * - delay line
     - 4 (8)
     - 94.07%
     - 21.14 mW
     - 1.24 mW

The 18 256x64 macros are therefore gated (Clocks), which takes up to 46.6 mW
out. The delay line is written and read in 94% of cycles, so its gates could
save 1.24 mW at most, and a trial synthesis with them gave 1 085 more cells
(76 619 against 75 534, where gating the other 18 macros alone gave 75 537).
We did not find what in the synthesis makes the difference. The delay line
stays ungated. All macro power figures rest
on the memories' abstract Liberty and are estimates. A compiled memory
charges a deselected clock edge far less than this one, so the saving on
silicon would be smaller.

At most 25% of the cells may be SLVT.
