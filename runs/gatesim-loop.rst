Gate-level runs of revision B: the loop at time 0
=================================================

The sign-off's ``gatesim`` check stopped every run of revision B's
synthesized netlist at time 0, from every start, while revision A's
synthesized netlist passed::

   fail synth/test=review: fails from seed1, seed2, seed3, ones: a loop with no delay oscillates (see sim.delay_ps):
   %Error-DIDNOTCONVERGE: build/cuc_eco/src/tb/cuc_tb.sv:2800: NBA region did not converge after '--converge-limit' of 100 tries

The record The late change on the routed database (section Sign-off of
revision B) took this as a limit of the sign-off's simulator and listed it as
pending with a reason that starts with "tool:". The simulator (5.046) is
older than the upstream fix "Fix virtual interface member trigger
convergence": a write to an interface member that class code reaches through
a virtual interface fires that member's trigger whether or not the value
changed. The loop, though, is made by the testbench's connection to the
block, and a change of the testbench alone removes it. Everything below was
run at 4 jobs in a build without a routed layout, so only the synthesized
netlist's items of ``gatesim`` are judged here.

The loop
--------

The check's own simulation was built again from its saved command line
(``gatesim/synth/build.log.cmd`` in the check's output folder), with the
same sources and with its flattened netlist and probe copied into
build/gatesim_debug, and the simulator's run-time debug code compiled in
(``-CFLAGS -DVL_DEBUG``, nothing else changed). Run with the check's own
plusargs for review from seed 1 and ``+verilator+debug`` added, it stopped as
the check did. Its log shows 101 passes through the active region at time 0:
one with the clock, reset-drive and input triggers of the start, one with
the member triggers of ``sm_valid``, ``credit_outstanding``,
``credit_violations``, ``core_rst_n`` and ``fab_rst_n``, which the start
wrote, and then 99 alike, each with one trigger only. One of them, with the
paths shortened::

   'act' region trigger index 266 is active: Internal 'act' trigger - virtual interface member: cuc_bench_if.sm_valid
   Suspended processes waiting for dynamic trigger evaluation:
     - Process waiting at build/cuc_eco/src/tb/cuc_tb.sv:506
   Suspended processes waiting for dynamic trigger evaluation:
     - Process waiting at build/cuc_eco/src/tb/cuc_tb.sv:662
       Resuming: Process waiting at build/cuc_eco/src/tb/cuc_tb.sv:506
   Suspending process waiting for @(negedge cuc_bench_pkg::cuc_bench.vif.core_clk) at build/cuc_eco/src/tb/cuc_tb.sv:506
       Resuming: Process waiting at build/cuc_eco/src/tb/cuc_tb.sv:662
   Suspending process waiting for @(negedge cuc_bench_pkg::cuc_bench.vif.fab_clk) at build/cuc_eco/src/tb/cuc_tb.sv:662
   +    Vbench___024root___eval_phase__nba
   +    Vbench___024root___eval_nba
   ...
   'act' region trigger index 266 is active: Internal 'act' trigger - virtual interface member: cuc_bench_if.sm_valid

In one pass:

* Interface member ``sm_valid``: its virtual-interface trigger (index 266)
  is set. It is the only trigger of the pass.
* Bench process ``monitor_core`` (revision B's cuc_tb.sv line 506,
  ``@(negedge vif.core_clk)``) and bench process ``monitor_fabric`` (line
  662, ``@(negedge vif.fab_clk)``) wake, find no edge and wait again. They
  write nothing; they are in the loop only because each member trigger
  wakes every class process that waits on a member.
* The NBA region runs the block's combinational logic that reads an
  interface member. Its condition in the generated code is "any of the 50
  member triggers" (``0x0003ffffffffffff & __VnbaTriggered[4]``). Among it
  is the logic of the output ``sm_valid``, driven straight into the member
  through the port connection, which reads the member ``core_rst_n``::

     ([&]() { __VvifTrigger_ha2601d0d__10_Vtrigm_sm_valid = 1U; }(), bus.sm_valid)
         = dut._s69402_0 & (dut._s72928_0 | (bus.core_rst_n & dut._s72928_0));

  It writes the member ``sm_valid`` with the same value and sets trigger
  266 again, unconditionally, which starts the next pass.

The value never changes; the write alone keeps the loop going. In revision
B's netlist synthesis folded the scan-mode reset bypass into the cell that
drives ``sm_valid`` (the flop ``u_mapper.sm_valid``, the core reset
synchronizer's ``stage2`` and ``core_rst_n``, selected by ``test_mode``).
With ``test_mode`` tied to 0 the simulator reduces it to the expression
above, in which ``core_rst_n`` stays a read although it cannot change the
result. In revision A's netlist the same output reduces to the flop and
``stage2`` alone and reads no member, so its logic does not wake on member
triggers and A converged.

The change
----------

The block's outputs now drive wires of ``cuc_tb`` (``dut_sm_valid`` and the
others), which also feed the port trace and ``ahb_hready``. Each wire is
copied into its interface member by ``always @(dut_X) if (bus.X !== dut_X)
bus.X = dut_X;``, so a member is written only when its value differs, and
once more at ``#0`` after time 0 has settled, for a simulator that runs the
copies only on a change of the wire. The class code, the interface's own
processes, the runs, checks, messages and figures are unchanged. Revision B's
testbench patch applies unchanged on top: its hunks move by one line, for a
line of comment added at the interface, and the rest of the change lies
after its last hunk.

The test in the copy is what removes the loop. A first form without it,
``always @(dut_X) bus.X = dut_X;``, failed all 12 runs with the same message:
the simulator merged each copy into the block's combinational logic of the
NBA region, under the same "any member trigger" condition, and the write of
``bus.sm_valid`` set trigger 266 again as before. With the test, the
generated code writes each output member only inside
``if (bus.sm_valid != cuc_tb.dut_sm_valid)``, in the active region on a
change of the wire::

   if ((4ULL & vlSelfRef.__VactTriggered[3U])) {
       if (((IData)(vlSymsp->TOP__cuc_tb__DOT__bus.sm_valid)
            != (IData)(vlSelfRef.cuc_tb__DOT__dut_sm_valid))) {
           ([&]() { vlSelfRef.__VvifTrigger_ha2601d0d__4_Vtrigm_sm_valid = 1U; }(),
            vlSymsp->TOP__cuc_tb__DOT__bus.sm_valid) = vlSelfRef.cuc_tb__DOT__dut_sm_valid;

A search of the generated code of the passing build for every place that
sets a member trigger found each write of a copy (26 places, two for each
member) under such a test, the ``#0`` copy, the interface's clocked
processes, the symbol memory's start and falling-edge process, the clocks
and the class code, and none in a combinational function. A write that changes nothing can then no longer
start another pass, whichever output's logic reads a member.

Figures
-------

Before is commit 6cd4573, after is commit 0027c4c, the change. Both columns
were run here, one after the other, on the same synthesized netlists
(``make synth`` and ``make eco_synth``, unchanged by the change). For the
fault targets, failing is the designed result.

.. list-table::
   :header-rows: 1

   * - Command
     - Before
     - After
   * - ``signoff run signoff/cuc_eco.toml --only gatesim --out build/so_gatesim_b -j 4``, synthesized netlist of B
     - 0 of 12 passed, each from every start at time 0 with the message above (184 s)
     - 12 of 12 passed from seed1, seed2, seed3 and ones (358 s)
   * - the same, with the first form of the copy, without the test (not committed)
     -
     - 0 of 12 passed, the same message (183 s)
   * - ``signoff run signoff/cuc.toml --only gatesim --out build/so_gatesim_a -j 4``, synthesized netlist of A
     - 12 of 12 passed (279 s)
     - 12 of 12 passed (287 s)
   * - ``signoff run signoff/cuc.toml --only bench,coverage,mutants --out build/so_bench_a -j 4``
     - 12 runs pass; lines 98.77%, branches 97.36%; mutants 28 of 30, control 20 of 20; bench_cycles 164 978, 939.4 Mps
     - the same figures
   * - ``signoff run signoff/cuc_eco.toml --only bench,coverage,mutants --out build/so_bench_b -j 4``
     - 12 runs pass; lines 98.39%, branches 97.05%; mutants 28 of 30, control 20 of 20; bench_cycles 164 978, 939.4 Mps
     - the same figures
   * - ``make compare THREADS=4``
     - 24 of 24 comparisons passed, exit 0
     - 24 of 24 comparisons passed, exit 0 (66 s)
   * - ``make compare_fault THREADS=4``, must fail
     - 2 of 24 passed, 22 failed; make exit 2
     - 2 of 24 passed, 22 failed; make exit 2 (74 s)
   * - ``make compare_lag_fault THREADS=4``, each bad input must be rejected
     - drop, alter, idle and unlisted each failed its comparison and was rejected by the lag check; exit 0
     - the same, at the same cycles (37 157, 37 157, 35 203, 28 825); exit 0
   * - ``make gate_bench_eco THREADS=4``
     - 12 passed, 0 failed
     - 12 passed, 0 failed (32 s)
   * - ``make gate_bench_eco THREADS=4 GATE_NETLIST=build/cuc/synth.v``, must fail with the bit set
     - 3 passed, 9 failed; make exit 2
     - 3 passed, 9 failed (the seven with ``+beam_override=1``, override and override_switch, each with "BEAM_OVERRIDE set: register 00c reads 00000000, expected 00010000"); make exit 2
   * - ``make ci_lines THREADS=4``
     - 12 passed, 0 failed
     - 12 passed, 0 failed
   * - ``make ci_walker THREADS=4``
     - not run
     - proved; controls lane6 and carried failed, as they must; exit 0
   * - ``make ci_reset THREADS=4``
     - not run
     - 14 passed, 0 failed
   * - ``signoff run signoff/cuc.toml --only lock,design`` and the same for cuc_eco.toml
     - not run
     - design 14 of 14 passed for each; lock not applicable (no shared lock here)

The coverage, mutant and bench figures did not move, and they match the
sign-off record of revision B (98.4%, 97.1%, 28 of 30) and the recorded
bench figures of both revisions (164 978 cycles, 939.4 Mps). The change
adds no cycle.

Not checked
-----------

The routed netlists of both revisions were not simulated here: this build
has no layout, so the check's ``final/build`` item fails for a missing DEF,
and the routed half is left to the next whole run. Revision B's row for
``gatesim`` in the sign-off's pending list still stands. Once a whole run
shows nothing failing under it, the sign-off's rules require the row to be
removed; it was not removed here. The ``ci_scan``, ``ci_place``,
``ci_equiv``, ``ci_early`` and ``ci_floorplan`` steps need a layout and were
not run. The copies add one delta cycle between a block output and its
member; the bench samples outputs on falling edges and the trace takes the
wires, so no check reads an output in the delta where the two differ, but
no run tests that directly. The loop was found in one run (review, seed 1);
the other 47 failing runs gave the same message and were not built for
debug.
