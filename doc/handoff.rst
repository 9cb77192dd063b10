Machakos-CUC hand-off
=====================

The block ``cuc`` (top module ``cuc_top``) goes to chip integration in two
revisions. Revision A is the design frozen at commit 5e987ef with the clock
gates of its 256x64 memory macros (the plan, Clocks) and the three mends of
release 1.4 (the cutoff's invalidation, the late rule at eight slots and the
numerology taken at the header). It matches the frozen RTL at every output in
every cycle of every bench run with the mends' directed cases left out
(``make compare_frozen``). Revision B is revision A with
the late change, the beam override enable of the late change's specification
(Machakos-CUC late change (revision B)), made by an ECO on revision A's
routed database. The ECO changes cells and wires inside the outline only.
Both revisions therefore have the same outline, pins, power grid and
keep-out, and everything below holds for both unless it names one.

Views
-----

Every view is built by make from a checkout and the installed tools. None of
them is committed. ``make views`` and ``make gds`` build revision A from its
final layout, running the flow up to it first where needed. For revision B,
``make views_eco`` and ``make gds_eco`` first run the ECO (``make eco``) and
then build the views by the same rules.

.. list-table::
   :header-rows: 1

   * - View
     - Revision A
     - Revision B
     - Target
   * - Liberty, slow, typical and fast
     - ``build/cuc/views/cuc_slow.lib``, ``cuc_typical.lib``, ``cuc_fast.lib``
     - ``build/cuc_eco/views/``, same names
     - ``views``, ``views_eco``
   * - SPEF, slow, typical and fast
     - ``build/cuc/views/cuc_slow.spef``, ``cuc_typical.spef``, ``cuc_fast.spef``
     - ``build/cuc_eco/views/``, same names
     - ``views``, ``views_eco``
   * - LEF abstract
     - ``build/cuc/views/cuc.lef``
     - ``build/cuc_eco/views/cuc.lef``
     - ``views``, ``views_eco``
   * - Netlist
     - ``build/cuc/views/cuc.v``
     - ``build/cuc_eco/views/cuc.v``
     - ``views``, ``views_eco``
   * - SDC, ``func`` and ``shift``
     - ``build/cuc/views/cuc_func.sdc``, ``cuc_shift.sdc``
     - ``build/cuc_eco/views/``, same names
     - ``views``, ``views_eco``
   * - GDS
     - ``build/cuc/final.gds``
     - ``build/cuc_eco/final.gds``
     - ``gds``, ``gds_eco`` (also built by ``views`` and ``views_eco``)

Both revisions use the same library, cell and file names (library
``cuc_slow`` with cell ``cuc_top``, and so on). A top reads the views of one
revision at a time.

The corners are those of the kit's Liberty files, as the models give them in
their nominal values:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Voltage
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The memory macros have a typical Liberty view only, which serves every
corner. Every arc through a macro is therefore an estimate in all three
models.

Each corner's SPEF and timing model are written in a session of their own,
with only that corner's Liberty loaded, because with several corners in one
session the fast model can get the slow clock-to-output. The SPEF is
extracted from the routed layout and read back, and the model is timed on
it. The model is written from the ``func`` constraints without the input
driving cell, to keep an outside driver out of its arcs. The arcs start at
the clock ports, and a clock-to-output contains the block's own clock
insertion. For example, the slow model gives ``sm_valid`` a late rise 508 ps
after ``core_clk`` for an ideal clock edge and no load (views step of the
slow corner at commit a09f65d on run8's final database). The router leaves
exceptions written with ``-to`` out of the models. Here these are the bounds
and hold exceptions of the clock crossings inside the block.

The kit has one set of extraction rules for every corner, and the three SPEF
files hold the same extraction. In run8's views they differ only in how a
few nets (at most 15 of 91 112) split their capacitance, with the same
totals.

The SDC of each mode is written from that mode's constraints after the clock
tree, with every constant and port list expanded. Port delays are given
against the clock pin of a register inside the block at the clock's mean
arrival, which is where the port budgets count from (the plan, Ports). These
files time the block alone, and the level above budgets its own side.

The netlist is written from the final database and contains every instance
of the layout, with fill (644 078) and taps (7 449) (revision A, final DEF
of run rel14b). The GDS is the final DEF streamed with the kit's layer map and cell
layouts. The kit has no layout for the ``fakeram_256x64`` and
``fakeregfile_64x64`` macros, and they stay empty cells in both GDS files.

Pins
----

The outline is 284.31 x 189.54 um and the core sits 2.16 um inside it on
every side (the plan, Floorplan). The pins below are read from the final DEF
of run rel12 (commit c340092, release 1.2). Release 1.3 draws every signal
pin from a table generated from that DEF (the plan, Ports), and the
floorplan check of run rel14b found every port of both revisions on its
table entry, so the pins are those of release 1.2. Positions are in um from
the outline's south-west corner. West and east pins stay between the north and south macro rows, from
y = 56.16 to 133.38 um, where the router can reach them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins (in, out)
     - Side
     - Layers (pins)
     - Position along the edge
   * - C-plane
     - ``cp_``
     - 66 (65, 1)
     - west
     - M4 (42), M6 (24)
     - y 56.17 to 90.64
   * - U-plane
     - ``up_``
     - 291 (290, 1)
     - west
     - M4 (169), M6 (122)
     - y 69.52 to 109.16
   * - Symbol memory
     - ``sm_``
     - 363 (1, 362)
     - east
     - M4 (206), M6 (157)
     - y 56.17 to 133.36
   * - AHB-Lite and interrupt
     - ``ahb_``
     - 87 (52, 35)
     - south
     - M5 (49), M7 (38)
     - x 250.38 to 279.08
   * - Clocks
     - ``core_clk``, ``fab_clk``
     - 2 (2, 0)
     - south
     - M5 (2)
     - x 168.40 and 262.00
   * - Resets
     - ``core_rst_n``, ``fab_rst_n``
     - 2 (2, 0)
     - south
     - M5 (1), M7 (1)
     - x 252.88 and 253.46
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18 (10, 8)
     - south
     - M5 (14), M7 (4)
     - ``scan_out`` x 142.19 to 152.17, ``scan_en`` 161.87, ``test_mode`` 253.33, ``scan_in[0]`` 0.78, ``scan_in[7:1]`` x 282.64 to 283.50
   * - Supply
     - ``VDD``, ``VSS``
     - 2
     - over the whole block
     - M8
     - see below

Each interface keeps its pins in one run, unread ports included (the plan,
Ports), so ``ahb_htrans[0]`` and ``ahb_hwdata[31:20]``, which the block does
not read, sit among the other AHB pins. The scan ports are not held to a run,
since the chains are stitched after the pins are placed, and ``scan_in[0]``
sits at the south-west corner.

Supply and feed points
----------------------

``VDD`` and ``VSS`` are pins on the block's M8 straps. The straps run east
and west from x = 2.16 to 282.15 um, 1.6 um wide, one net every 10.8 um and
the two nets alternating 5.4 um apart (``VSS`` at y = 6.16 um, ``VDD`` at
11.56 um, and so on). Straps that cross the monitor's keep-out stop at its
edges. The final DEF of run8 has 22 strap shapes of ``VDD`` and 23 of
``VSS``.

The drop analysis assumes that the chip's M9 grid feeds the M8 straps where
it crosses them, every 40 um from x = 21 um, and takes those points as ideal
sources: 109 points on ``VDD`` and 107 on ``VSS``, each at the centre of a
strap (``VDD`` at x = 21, y = 11.56 um for the first). The points at x = 181
and 221 um that would fall on the keep-out's rows are left out. The points
are written by ``make power_sources`` from the grid into the sign-off's
power configuration (signoff/cuc_power.toml). With them, run rel14b's
sign-off (commit 955d271) gave revision A a static drop of 2.32% on ``VDD``
and 2.27% on ``VSS`` against the limit of 3% (21 mV), with the worst point
at a delay-line macro. The chip's own drop up to these points
comes on top of that.

Monitor keep-out
----------------

The square for the chip's process and temperature monitor is x = 164.916 to
221.778 um and y = 100.710 to 157.680 um (56.86 x 56.97 um, 3 239 um2), 6.01%
of the outline, with its centre at 68.0% of the outline's width and 68.2% of
its height. The floorplan stage reports it so, and the final DEF's blockages
give it. The block places no cell and draws no wire or grid shape in it. It
has a hard placement blockage and routing blockages on the block's own
layers, M1 to M8, and none on M9 or Pad.

The abstract blocks every layer that the block uses (M1 to M8 and the cell
layers) over the whole outline except the square, and blocks nothing on M9
or Pad. The chip places its monitor in the square and reaches it from M9,
which crosses the block freely, with vias down through the square to the
monitor's pins on any layer. The block's M8 straps stop at the square's
edges, so the monitor takes its supply from the chip's M9 grid. The flow
sets no halo around the outline.

Symbol memory credits
---------------------

The interface specification (Machakos-CUC ports and registers, East credits
and Resets) gives the protocol. The block writes a PRB on the east port only
with a credit in hand. It starts from zero and gains one credit in every
cycle with ``sm_credit`` high, up to 64 outstanding, and a dropped PRB uses
none. ``sm_init`` is high from the second ``core_clk`` edge after
``core_rst_n`` falls until the core leaves reset, and ``sm_valid`` is low
whenever ``sm_init`` is high. While ``sm_init`` is high the symbol memory
must drop the credits it has granted and grant none. Once it falls, the
memory grants every free entry again and the block counts from zero.

Beam override
-------------

In revision B the enable is bit 16 of ``IRQ_ENABLE`` (0x00C), the late
change's specification (Machakos-CUC late change (revision B), Register).
``fab_rst_n`` resets it to 0, the behaviour of revision A, and a core reset
alone keeps it. Software sets it with an AHB write of ``IRQ_ENABLE`` with
bit 16 at 1 and bits 31:17 at 0, and clears it with bits 17:16 at 00. A
write with bit 17 set, such as all ones, leaves it as it was. ``IRQ_ENABLE``
is written as a whole word, and every write of the interrupt enables must
carry bit 16 as well. A PRB
accepted after the ``fab_clk`` edge that ends the write's data phase is
checked with the new value, while PRBs already in the block may take either.
Software that needs one rule for a whole slot changes the bit while no
U-plane traffic of that slot is in the block. In revision A bit 16 reads 0
whatever was written (the cycle comparison of revisions A and B).

ECO, comparison and equivalence
-------------------------------

The ECO is ``flow/cuc/eco.tcl`` with the patch that ``scripts/eco_patch.py``
computes from revision A's routed netlist and revision B's synthesis, run by
``make eco``. On revision A's final database of run rel14b (commit 955d271)
it adds 389 cells that stay in the layout, removes 118 and reroutes 608
nets, by its own summary, and the sign-off's frozen check counts 392 cells
added or moved. The AHB read data registers take their whole new input, and
the patch is checked on drawn densities before it is applied (run record
*Fault mends and the monitor keep-out*). ``make equiv_eco`` proves revision
B's routed netlist equivalent to the changed RTL (EQUIVALENT on run
rel14b's database, whose GDS equals run rel14c's). The cycle comparison (``make compare``) matches revision A in every
cycle of all twelve bench runs with the bit clear. With the bit set it
explains every difference, eleven runs cycle by cycle and ``random +seed=2``
by transactions from the cycle where revision B falls behind for want of a
credit (the cycle comparison of revisions A and B). Revision A's placed
netlist is checked against its RTL by ``make equiv``, a step of ``make
ci``, and both sign-offs include an equivalence check of the routed
netlist.

GDS checksums
-------------

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - SHA-256
   * - A
     - ``build/cuc/final.gds``
     - ``cfa4b46625de26fa70cb2c2010e4ea3bee2a64ba61badfaed692731098621418``
   * - B
     - ``build/cuc_eco/final.gds``
     - ``340bd06cf3cfae053a4ffc0fb46fdcfcf3e04662b2d0ba959bb0f14380c73923``

Each value is the SHA-256 of the file that ``make signoff`` built and judged
in run rel14c, from a clean clone of commit 3ff3288 (the sources of commit
955d271), and on which ``make release`` passed the release bars of both
revisions. These are the files of release 1.4. The GDS is written without
the time of writing, so a build from the same sources gives the same file.
Two clean clones of commit 955d271 (run rel14b and its release clone) gave
the same checksums, and revision A's equals that of the working build e2. The files
of release 1.3.1 (``94373dc2...431b`` and ``e3a9f402...b9a0``), of release
1.3 (``74714a7e...fa66`` and ``0e6aa4ad...6afc``), of release 1.2
(``b30d3953...8f4b`` and ``1ecc68ff...1e25``) and of release 1.1 are listed
in Releases.
