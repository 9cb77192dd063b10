Timing views without wires
==========================

``make views`` writes each corner's SPEF and timing model in a session of its
own (flow/lib/views_corner.tcl). On run8's final database (0550ac9) the
step's own reports read +78.2 ps of setup at SS and -23.0 ps of hold at FF,
where run8's sign-off has +29.0 and +7.3 ps. The step extracted the routed
wires and wrote them to the SPEF, but never read that SPEF back, and the
router's timing sees an extraction only through a SPEF that is read. The
models and reports of every corner were therefore timed without any wire,
which the router's log of the step also notes.

Fix
---

The session now reads the SPEF back right after writing it (a09f65d). We
ran the views step alone for the slow and the fast corner on run8's final
database, before and after the change, with the model SDC that the Makefile
writes (the ``func`` constraints without ``set_driving_cell``), 4 threads and
every output under build/. Each corner took 15 to 17 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Run8's sign-off
   * - setup WNS at SS, step's report
     - +78.2 ps
     - +21.1 ps
     - +29.0 ps
   * - hold WNS at SS, step's report
     - -29.8 ps
     - +28.4 ps
     -
   * - hold WNS at FF, step's report
     - -23.0 ps
     - +6.0 ps
     - +7.3 ps
   * - ``sm_valid`` late rise from ``core_clk``, slow model
     - 345.25 ps
     - 508.36 ps
     -
   * - ``sm_valid`` late rise from ``core_clk``, fast model
     - 194.15 ps
     - 289.36 ps
     -
   * - ``sm_credit`` setup (rise), slow model
     - 188.09 ps
     - 133.05 ps
     -
   * - ``up_tdata[0]`` hold (rise), slow model
     - 96.49 ps
     - 181.70 ps
     -

The model figures are the first entry of each table, for ideal slews and no
load. Before the fix the worst hold path at FF read::

   u_checker/u_window/result_write[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  144.3  121.3  -23.0 (VIOLATED)

and after it the worst one is::

   u_ingest/g_buffer[9].count[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  203.8  209.8    6.0 (MET)

Corners and the outside driver
------------------------------

Each model is written with one corner's Liberty loaded, and the fast model
has fast numbers, both before the fix and after it (``sm_valid`` above).
The Makefile already takes ``set_driving_cell`` out of the model's SDC. A
run with the full ``func`` SDC, driving cell included, gave a model equal
byte for byte to the one without it, both before and after the fix, so the
router's model does not count the driver here. The stripped SDC stays.

Not run
-------

The typical corner, the whole ``make views`` target, ``make views_eco`` and
the sign-off were not run with the change. The SPEF files come out equal byte
for byte, so the ECO stage and the clock check, which read them, see no
change. Views already built stay as they were until ``make views`` runs
again, which the rule does once views_corner.tcl is newer than its stamp.
