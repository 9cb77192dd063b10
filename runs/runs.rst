Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and
the uncertainties, ideal clocks until the clock tree is built. Area is the
placed standard-cell and macro area. Overflow and DRC count stay empty until
routing. The sign-off command writes the recorded figures to
runs/signoff.csv when it runs with ``--record``; the file is not edited by
hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-n32
     - 4120e5b
     - synthesis
     -
     -
     -
     -
     -
     - 25 916
     - `N_SECTIONS <n-sections.rst>`_
   * - synth-n24
     - 4120e5b
     - synthesis
     -
     -
     -
     -
     -
     - 24 973
     - `N_SECTIONS <n-sections.rst>`_
   * - place-trial
     - da1def7
     - detailed placement
     - -166
     -
     -
     -
     -
     -
     - `placement trial <place-trial.rst>`_
   * - place-repair
     - fd40978
     - detailed placement
     - +91.2
     - 0
     - -4.8
     -
     -
     - 27 465
     - `placement trial <place-trial.rst>`_
   * - place-window
     - bd7ab5c
     - detailed placement
     - +73.1
     - 0
     - -4.8
     -
     -
     - 27 574
     - `window loop <place-window.rst>`_
   * - route-first
     - 5df8b82 + flow changes
     - GDS
     - see record
     - 0
     - -2.9 (FF, sign-off)
     - 5
     - 0
     - 28 499
     - `first route <route-first.rst>`_
   * - run6
     - 76948fb
     - GDS, sign-off (slack, electrical, ir)
     - +54.6
     - 0
     - +3.6 (FF, sign-off)
     - 5
     - 0
     - 28 938
     - `outline at freeze <outline-freeze.rst>`_
   * - run7
     - 162d038
     - GDS, ``make signoff``
     - +38.1
     - 0
     - +5.3 (FF, sign-off)
     - 0
     - 0
     - 28 952
     - `outline at freeze <outline-freeze.rst>`_
   * - run8
     - 0550ac9
     - sign-off from a clean clone
     - +29.0
     - 0
     - +7.3
     - 1 track before detailed routing
     - 0
     - 28 133
     - `hold closure <hold-closure.rst>`_
   * - run8 release
     - 6239166
     - sign-off ``--release`` on run8's layout: SIGNOFF PASS
     - +29.0
     - 0
     - +7.3
     - as run8
     - 0
     - 28 133
     - Releases, Release 1.0
   * - eco1 (revision B)
     - 6239166
     - ECO on run8, sign-off ``--release``
     - +29.0
     - 0
     - +8.2
     - 0
     - 0
     - 28 162
     - `ECO on the routed database <eco-layout.rst>`_
   * - rel11 (revision A)
     - b795168
     - ``make signoff`` from a clean clone: SIGNOFF PASS, own checks 5 of 5; ``make release``: SIGNOFF PASS
     - +29.0
     - 0
     - +7.3
     - as run8
     - 0
     - 28 133
     - Releases, Release 1.1
   * - rel11 (revision B)
     - b795168
     - the ECO with the write guard, in the same run: SIGNOFF PASS, own checks 5 of 5; ``make release``: SIGNOFF PASS
     - +29.0
     - 0
     - +8.6
     - 0
     - 0
     - 28 162
     - `ECO on the routed database <eco-layout.rst>`_
   * - rec1
     - 24daacb
     - detailed route, flow only: pins held to their interface
     - +23.3 (global route)
     - 0
     - +14.6 (global route)
     - 0
     - 0
     - 28 069
     - `power and area recovery <power-recovery.rst>`_
   * - rec2
     - 7c3630d
     - detailed route, flow only: chains in clock tree order
     - +17.7 (global route)
     - 0
     - +16.8 (global route)
     - 2 tracks before detailed routing
     - 0
     - 28 032
     - `power and area recovery <power-recovery.rst>`_
   * - rec3
     - c622b5b with the tree settings of release 1.1
     - detailed route, flow only: macros clocked early
     - +6.9 (global route)
     - 0
     - +19.1 (global route)
     - 2 tracks before detailed routing
     - 0
     - 28 013
     - `power and area recovery <power-recovery.rst>`_
   * - rec4
     - c622b5b
     - detailed route, flow only: clock roots and leaves; sign-off slack and electrical: setup +55.5, hold +14.9
     - +55.5
     - 0
     - +14.9
     - 0
     - 0
     - 27 861
     - `power and area recovery <power-recovery.rst>`_
   * - rel12 (revision A)
     - c340092
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS, own checks 5 of 5; ``make release``: SIGNOFF PASS
     - +55.5
     - 0
     - +14.9
     - 0
     - 0
     - 27 861
     - `power and area recovery <power-recovery.rst>`_
   * - rel12 (revision B)
     - c340092
     - the ECO in the same run: SIGNOFF PASS, own checks 5 of 5; ``make release``: SIGNOFF PASS
     - +50.8
     - 0
     - +14.5
     - 0
     - 0
     - 27 890
     - `ECO on the routed database <eco-layout.rst>`_
   * - gate1
     - 0e13b22 with all 22 macros gated (not committed)
     - global route, flow only: synthesis 76 134 cells, overflow 18 tracks after repair
     - +11.4 (global route estimate)
     -
     - +18.0
     - 18 tracks
     -
     -
     - `memory clock gates <memory-clock-gating.rst>`_
   * - gate2
     - 0e13b22, tree stage of 9cc690b without the placement hold
     - detailed route and ECO, flow only: 88 350 cells; ECO 695 cells at -580 ps
     - +22.8
     - 0
     - +14.1
     - 1 track before detailed routing
     - 0
     - 27 928
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13a (revision A)
     - 5a42196
     - ``make signoff`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5; revision B stopped, its ECO added 422 cells
     - +33.2
     - 0
     - +16.3
     - 0
     - 0
     - 27 878
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13b (revision A)
     - 9ff1f97
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5
     - +29.1
     - 0
     - +14.0
     - 0
     - 0
     - 27 842
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13b (revision B)
     - 9ff1f97
     - the ECO in the same run: SIGNOFF PASS (29 passed, 376 ECO cells), own checks 5 of 5
     - +29.0
     - 0
     - +14.0
     - 0
     - 0
     - 27 870
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13c (revision A)
     - d6285c4
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5, pins held; ``make release``: SIGNOFF PASS (29 passed)
     - +33.6
     - 0
     - +14.7
     - 0
     - 0
     - 27 864
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13c (revision B)
     - d6285c4
     - the ECO in the same run: SIGNOFF PASS (29 passed, 372 ECO cells), own checks 5 of 5; ``make release``: SIGNOFF PASS (30 passed)
     - +31.5
     - 0
     - +14.8
     - 0
     - 0
     - 27 891
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13d (revision A)
     - b6124a9
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5, clock tree without BUFx4, 86 181 routed cells; ``make release``: SIGNOFF PASS (29 passed)
     - +36.8
     - 0
     - +16.9
     - 0
     - 0
     - 27 828
     - `memory clock gates <memory-clock-gating.rst>`_
   * - rel13d (revision B)
     - b6124a9
     - the ECO in the same run: SIGNOFF PASS (29 passed, 380 ECO cells), own checks 5 of 5; ``make release``: SIGNOFF PASS (30 passed)
     - +36.2
     - 0
     - +16.9
     - 0
     - 0
     - 27 856
     - `memory clock gates <memory-clock-gating.rst>`_
   * - e2 (revision A)
     - 1155fa1 and the keep-out of e2dcf63
     - working build with the mended RTL and the outline-sized keep-out: global route 8 tracks over, detailed route clean in 91 s; sign-off slack check +28.8 / +14.9
     - +28.8
     - 0
     - +14.9
     - 8
     - 0
     - 28 097
     - `fault mends <fault-mends.rst>`_
   * - rel14 (revision A)
     - e2dcf63
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5, GDS equal to e2's
     - +28.8
     - 0
     - +14.9
     - 8
     - 0
     - 28 097
     - `fault mends <fault-mends.rst>`_
   * - rel14 (revision B)
     - e2dcf63
     - the ECO in the same run: SIGNOFF FAIL (27 passed), equiv and rtl fail at ``ahb_hrdata[16]``; stopped before ``make release``
     - +29.1
     - 0
     - +14.9
     - 8
     - 0
     - 28 121
     - `fault mends <fault-mends.rst>`_
   * - rel14b (revision A)
     - 955d271
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5, GDS equal to e2's; release bars in a second clone: SIGNOFF PASS (29 passed)
     - +28.8
     - 0
     - +14.9
     - 8
     - 0
     - 28 097
     - `fault mends <fault-mends.rst>`_
   * - rel14b (revision B)
     - 955d271
     - the ECO in the same run, killed for want of memory beside a second sign-off; ``make signoff_eco`` again: SIGNOFF PASS (29 passed, 392 ECO cells)
     - +29.6
     - 0
     - +14.9
     - 8
     - 0
     - 28 122
     - `fault mends <fault-mends.rst>`_
   * - rel14c (revision A)
     - 3ff3288 (sources of 955d271)
     - ``make signoff`` with ``--record`` from a clean clone: SIGNOFF PASS (28 passed), own checks 5 of 5, figures and GDS equal to rel14b's; ``make release``: SIGNOFF PASS (29 passed)
     - +28.8
     - 0
     - +14.9
     - 8
     - 0
     - 28 097
     - `fault mends <fault-mends.rst>`_
   * - rel14c (revision B)
     - 3ff3288 (sources of 955d271)
     - the ECO in the same run: SIGNOFF PASS (29 passed, 392 ECO cells), own checks 5 of 5, GDS equal to rel14b's; ``make release``: SIGNOFF PASS (30 passed)
     - +29.6
     - 0
     - +14.9
     - 8
     - 0
     - 28 122
     - `fault mends <fault-mends.rst>`_

Checks outside the flow have records of their own: `mutants 16 and 24
<surviving-mutants.rst>`_ and `timing views without wires
<views-spef.rst>`_. So has the sign-off's gate-level check of revision B's
synthesized netlist: `the loop at time 0 <gatesim-loop.rst>`_.
