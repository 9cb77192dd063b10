Fault mends and the monitor keep-out (release 1.4)
==================================================

Release 1.3.1 broke three rules of the interface specification
(*Machakos-CUC ports and registers*), and its monitor keep-out was sized from
the core and blocked on every layer of the kit. Release 1.4 mends the RTL at
the causes, sizes the keep-out from the outline, and lays out and signs off
both revisions again.

Faults and mends
----------------

Cutoff invalidation (Slot buffers). A cutoff was applied when it left the
decode register, at least two cycles after its acceptance and later still
behind a beat that waited there for a build or for the descriptor queue.
A header or close of the old slot accepted in between still found the old
tree. The ingest now shows the U-plane checker every valid cutoff that waits
in its input queue (from the cycle after its acceptance) or in its decode
register, and the checker treats the tree of that buffer as gone when the
waiting cutoff's slot differs from the header's. A build that ends while the
cutoff waits makes a tree that no later header or close can use. A cutoff
with a format error or one that is late invalidates nothing.

Late rule at eight slots (Close). The coverage tracker judged a PRB late
with the close's own test, "not later than the last close", which counts a
PRB of a slot eight apart as late. The tracker now also keeps the distance
of eight, and such a PRB is not late, while such a close is still ignored.

Numerology of a section (Settings). The checker took offset and PRB count
at the header, and the grid mapper read the numerology about 13 cycles later
by the PRB's stream. The numerology now goes with the section from its
header through the delay line and the window to the mapper.

Tests
-----

The bench's ``faults`` cases end the ``ranks`` run, since the sign-off's
bench takes twelve runs, and ``+test=faults`` runs them alone. The model now
places every PRB of a section with the offset and numerology its header met.
On release 1.3.1's RTL (``+test=faults +failure_limit=1000``, this
checkout's bench) the run fails with 92 failures:

::

   faults: cutoff, header next cycle        64 (60 unexpected east writes, UP_SLOT reads 0, model 60)
   faults: cutoff, close next cycle          2 (UP_MISSING reads 30, model 0)
   faults: cutoff behind a waiting section   9 (UP_SLOT reads 0, model 5)
   faults: eight slots apart                 6 (UP_LATE reads 40, model 0)
   faults: setting written in traffic        5 (PRB 65 at row 19448, expected 4160)
   faults: setting resent in traffic         6 (PRB 44 at row 4139, expected 19427)

The cases of a header or close two cycles after the cutoff, and of a
cutoff that is ignored, pass on both. On the mended RTL every case passes,
and so do the other eleven runs.

Over the twelve runs with ``+no_faults``, which leaves the new cases out,
``make compare_frozen`` found the mended RTL equal to the frozen RTL of
5e987ef at every output in every cycle, and the same comparison against the
RTL of release 1.3.1 (``FROZEN_COMMIT=aa83036``) was equal too. No run that
existed before met one of the cases. With the cases, ``ranks`` fails on
release 1.3.1's RTL. ``make compare`` of the two revisions passed 24 of 24.

Keep-out
--------

The floorplan takes the square's side from 6% of the outline and its centre
at 68% of the outline's width and height, and blocks it on M1 to M8, the
block's own layers. The abstract blocks each used layer over the outline
less the square, and nothing above M8. The floorplan check now divides by
the outline, checks that no layer above M8 is blocked, and at sign-off reads
the abstract.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.1
     - Release 1.4
   * - Square
     - 55.78 x 55.89 um, 5.79% of the outline
     - 56.86 x 56.97 um, 6.01%
   * - Centre, share of the outline
     - 0.677, 0.677
     - 0.680, 0.682
   * - Blocked layers
     - M1 to M9 and Pad
     - M1 to M8
   * - Abstract over the square
     - blocked on every layer
     - open

On release 1.3.1's placed DEF the check fails ``keepout_size`` (5.79% of
the outline) and ``keepout_open_above`` (M9 and Pad blocked), and on an
abstract written with every layer over the whole outline it fails
``keepout_abstract`` on 14 layers.

Layout
------

The new netlist placed the window south-west of the keep-out (centre at 157,
73 um, against 136, 91 um in release 1.3.1), with the checker's decode logic
at the keep-out's south-west corner. Global routing then ended 8 tracks
over, at most one on a layer in each of 6 gcells: 3 at that corner and the
rest in the window. Release 1.3.1's RTL with the new keep-out ended 3 over,
and the new RTL with release 1.3.1's keep-out 37 over, each from a
different placement. Routability-driven placement gave the same placement,
since the placer already weighs its route estimate. On the first layout
(build e2) the detailed router cleared the 8 tracks in 91 s with no
violation, and the sign-off's slack check gave +28.8 ps of setup and
+14.9 ps of hold. The global route's guard is now 8 tracks.

Sign-off of run rel14
---------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit e2dcf63 (run rel14, 111 minutes). Revision A's GDS
equals that of build e2.

::

   cuc:     SIGNOFF PASS cuc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed
   cuc_eco: FAIL  equiv   fail registers: 1 of 20391 registers' next states differ from the synthesised netlist: u_regs.ahb_hrdata[16]
            FAIL  rtl     fail registers: 1 of 20391 registers' next states differ from the RTL: u_regs.ahb_hrdata[16]
            SIGNOFF FAIL cuc_eco (not signed off): 27 passed; failed: equiv, rtl

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13d A
     - rel14 A
     - rel13d B
     - rel14 B
   * - Setup at SS, hold at FF (ps)
     - +36.8, +16.9
     - +28.8, +14.9
     - +36.2, +16.9
     - +29.1, +14.9
   * - Workload power at TT (mW)
     - 114.10
     - 114.57
     - 114.10
     - 114.57
   * - Synthesized cells
     - 75 515
     - 76 560
     -
     - 76 412
   * - Routed cells, taps, fill and macros left out
     - 86 181
     - 88 377
     - 86 473
     -
   * - Hold buffers (functional D pins, macro inputs)
     - 2 369 (1 520, 8)
     - 3 407 (2 406, 32)
     - 2 389
     -
   * - Window loop at SS (ps)
     - +59.1
     - +45.1 (fallen[1])
     - +48.4
     -
   * - ECO cells added or moved
     -
     -
     - 380
     - 354

The new placement costs 1 038 hold buffers more, 1 057 of the functional D
class on paths from an input port, and 1 045 cells come from synthesis. The
routed cells of revision A are 1 574 above release 1.2's 86 803, which
release 1.3.1 had stayed under. ``make cell_report`` and ``make
loop_report`` ran on build e2 with run rel14's sign-off reports.

Revision B's ECO
----------------

The patch of revision B was wrong at ``ahb_hrdata[16]``. The patch generator
had chosen a point further back in the read multiplexer and filled it with a
net of the changed netlist that was right on every pattern where its value
mattered, but its patterns keep a bus's bits from 8 up at zero whenever they
make an address decode likely, so they never read a ``STREAM_CFG``
register. A read of ``STREAM_CFG[28]`` with the override bit set returned
the bit wrong, as a simulation of the two netlists over the read's 56
inputs with a density drawn for each input showed in 4 of 200 rounds. Our
own equivalence step had given no verdict on it (INCONCLUSIVE, no
counterexample).

The generator now checks the changed endpoints again on 100 rounds in which
every register and input bit has a density drawn for it. On build e2's
netlists this check found the wrong patch in round 17, and patches searched
again on new values were wrong there too. The AHB read data registers now
take their whole new input (``--at-endpoint``), and a net is matched once
each of its values was seen four times. The check then barred one net that
had matched by chance, and the patch passed. Barred nets had been lost on
each restart (the option kept only its last list), which is mended as well.

Run rel14b
----------

``make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit 955d271. Revision A ended with SIGNOFF PASS (28
passed) and our own checks 5 of 5. A ``make release`` started beside it in a
second clean clone of the same commit, and with both sign-offs running the
kernel killed a 13.5 GB process of revision B's sign-off for want of memory.
Run one sign-off at a time. The release bars of revision A also failed there
on the record check, since that clone held release 1.3.1's figures. With
run rel14b's figures copied in, ``signoff run signoff/cuc.toml --release``
gave SIGNOFF PASS (29 passed). ``make signoff_eco`` then signed off revision
B on rel14b's build: SIGNOFF PASS (29 passed), setup +29.6 ps, hold +14.9 ps,
392 cells added or moved, drop 2.32% and 2.27%. Both clones built the same
GDS files. Revision B's release bars have not run.

Run rel14c
----------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once from
a clean clone of commit 3ff3288, whose sources are those of commit 955d271,
with an empty build folder and nothing else running beside it (104
minutes). ``make release`` then ran on the same build (79 minutes; it
rebuilt nothing).

::

   cuc:     SIGNOFF PASS cuc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed
   cuc_eco: SIGNOFF PASS cuc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 5 passed, 0 failed
   release: SIGNOFF PASS cuc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS cuc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The recorded figures are byte-equal to run rel14b's (runs/signoff.csv), and
both GDS files equal rel14b's. Revision B's own clock check, which had not
finished in run rel14b, passed here. The release's record check compared 17
figures of revision A and 18 of revision B. ``make cell_report`` and ``make
loop_report`` on this build give revision B 88 648 routed cells, 3 411 hold
buffers and +45.1 ps on the window's own worst path at SS (``fallen[1]``),
and revision A the figures of build e2 above.
