diff -ruN base/tb/cuc_tb.sv edit/tb/cuc_tb.sv
--- base/tb/cuc_tb.sv
+++ edit/tb/cuc_tb.sv
@@ -205,6 +205,12 @@
     return address >= ADDR_STREAM_CFG && address < ADDR_STREAM_CFG + 12'd128;
   endfunction
 
+  // A model that follows one place of a change of the beam override bit among the PRBs in flight
+  class cuc_candidate;
+    cuc_model  model;
+    expected_t expected [$];
+  endclass
+
   class cuc_bench;
 
     virtual cuc_bench_if vif;
@@ -269,6 +275,19 @@
     int          traffic_symbols;
     bit [31:0]   snapshot [16];
 
+    // beam override: the register as written, and the models of a change still in flight
+    bit             override_requested;
+    bit             kept_requested;
+    bit             override_register;
+    logic [31:0]    irq_enable_value;
+    bit             window_open;
+    bit             window_value;
+    int             window_prbs;
+    int             overlap_percent;
+    cuc_candidate   alternates [$];
+    logic [59:0]    last_east_beam;
+    logic [23:0]    last_east_re_beam;
+
     function new(virtual cuc_bench_if vif);
       int unsigned seed = 1;
       this.vif = vif;
@@ -315,6 +334,17 @@
       traffic_stop = 0;
       traffic_running = 0;
       traffic_symbols = 14;
+      override_requested = 0;
+      void'($value$plusargs("beam_override=%d", override_requested));
+      kept_requested = $test$plusargs("kept_log");
+      override_register = 0;
+      irq_enable_value = 0;
+      window_open = 0;
+      window_value = 0;
+      window_prbs = 0;
+      overlap_percent = 0;
+      last_east_beam = 0;
+      last_east_re_beam = 0;
     endfunction
 
     function void fail(string message);
@@ -519,10 +549,16 @@
 
       if (model_live && cp_fire) begin
         model.cplane_beat(vif.cp_tdata);
+        foreach (alternates[i]) alternates[i].model.cplane_beat(vif.cp_tdata);
         cp_accepted++;
       end
 
       if (model_live && up_fire) begin
+        cuc_model saved;
+        if (window_open && model.beam_override != window_value) begin
+          saved = new(n_sections);
+          saved.copy_from(model);
+        end
         result = model.uplane_beat(vif.up_tuser, vif.up_tdata, vif.up_tlast);
         up_accepted++;
         if (measure_armed) begin
@@ -544,11 +580,61 @@
           entry.clear_cycle = section_clear_cycle;
           expected.push_back(entry);
         end
+        follow_alternates(result, saved);
       end
 
       if (stall_watch && vif.up_tvalid && !vif.up_tready) fail("up_tready fell during back-to-back sections with credit");
     endfunction
 
+    // Each model that the change may follow takes the beat too. A PRB whose outcome depends on the
+    // bit, met while the change is in flight, may be the first one to see the new value, so a copy
+    // of the model from before it takes the new value from that PRB on.
+    function void follow_alternates(cuc_result_t result, cuc_model saved);
+      expected_t entry;
+      entry.beat_cycle = vif.core_cycle;
+      entry.clear_cycle = section_clear_cycle;
+      foreach (alternates[i]) begin
+        entry.result = alternates[i].model.uplane_beat(vif.up_tuser, vif.up_tdata, vif.up_tlast);
+        if (entry.result.kind == RESULT_WRITTEN) alternates[i].expected.push_back(entry);
+      end
+      if (saved != null && model.last_sensitive) begin
+        cuc_candidate other = new();
+        other.model = saved;
+        other.model.beam_override = window_value;
+        other.expected = expected;
+        if (result.kind == RESULT_WRITTEN) void'(other.expected.pop_back());
+        entry.result = other.model.uplane_beat(vif.up_tuser, vif.up_tdata, vif.up_tlast);
+        if (entry.result.kind == RESULT_WRITTEN) other.expected.push_back(entry);
+        alternates.push_back(other);
+        window_prbs++;
+      end
+    endfunction
+
+    function bit east_matches(expected_t entry);
+      return vif.sm_data === entry.result.data && vif.sm_bank === entry.result.bank &&
+             vif.sm_row === entry.result.row && vif.sm_beam === entry.result.beam &&
+             vif.sm_re_beam === entry.result.re_beam;
+    endfunction
+
+    // the model in use gives way to the first other one that still agrees with the block
+    function void promote_alternate();
+      model = alternates[0].model;
+      expected = alternates[0].expected;
+      alternates.delete(0);
+      model.kept_log = kept_requested;
+      model.kept_uncertain = window_open;
+    endfunction
+
+    // models whose expected writes contradict this east write are dropped
+    function void east_candidates();
+      bit primary = expected.size() != 0 && east_matches(expected[0]);
+      for (int i = alternates.size() - 1; i >= 0; i--) begin
+        if (!(alternates[i].expected.size() != 0 && east_matches(alternates[i].expected[0]))) alternates.delete(i);
+      end
+      if (!primary && alternates.size() != 0) promote_alternate();
+      foreach (alternates[i]) void'(alternates[i].expected.pop_front());
+    endfunction
+
     function void sample_east();
       expected_t entry;
       int latency;
@@ -560,6 +646,9 @@
 
       east_written++;
       last_east_cycle = vif.core_cycle;
+      last_east_beam = vif.sm_beam;
+      last_east_re_beam = vif.sm_re_beam;
+      if (alternates.size() != 0) east_candidates();
       if (expected.size() == 0) begin
         fail($sformatf("unexpected east write: bank %0d row %0d", vif.sm_bank, vif.sm_row));
         return;
@@ -688,6 +777,11 @@
       bit aborted;
       int waits;
       int expected_waits = is_stream_cfg(address) ? 1 : 0;
+      if (address == ADDR_IRQ_ENABLE) begin
+        irq_enable_value = data;
+        data[16] = override_register;
+        data[17] = 1'b0;
+      end
       ahb_transfer(1'b1, address, data, 3'd2, unused, error, waits, aborted);
       if (error || aborted) fail($sformatf("write of %h: %s", address, error ? "ERROR response" : "aborted"));
       if (waits != expected_waits) fail($sformatf("write of %h took %0d wait states, expected %0d", address, waits,
@@ -706,6 +800,7 @@
 
     task expect_register(input logic [11:0] address, input logic [31:0] value, input string label);
       logic [31:0] data;
+      if (address == ADDR_IRQ_ENABLE) value[16] = override_register;
       ahb_read(address, data);
       if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, value));
     endtask
@@ -716,11 +811,24 @@
     endtask
 
     task check_counters(string label);
-      logic [31:0] value;
+      logic [31:0] values [16];
+      for (int k = 0; k < 16; k++) ahb_read(ADDR_COUNT + 12'(4 * k), values[k]);
+      if (alternates.size() != 0) begin
+        bit primary = 1;
+        for (int k = 0; k < 16; k++) if (values[k] !== model.counter[k]) primary = 0;
+        for (int i = alternates.size() - 1; i >= 0; i--) begin
+          for (int k = 0; k < 16; k++) begin
+            if (values[k] !== alternates[i].model.counter[k]) begin
+              alternates.delete(i);
+              break;
+            end
+          end
+        end
+        if (!primary && alternates.size() != 0) promote_alternate();
+      end
       for (int k = 0; k < 16; k++) begin
-        ahb_read(ADDR_COUNT + 12'(4 * k), value);
-        if (value !== model.counter[k])
-          fail($sformatf("%s: %s reads %0d, model %0d", label, counter_name(k), value, model.counter[k]));
+        if (values[k] !== model.counter[k])
+          fail($sformatf("%s: %s reads %0d, model %0d", label, counter_name(k), values[k], model.counter[k]));
       end
     endtask
 
@@ -733,6 +841,11 @@
 
       ahb_read(ADDR_ERR0, err0);
       model.latch_err1();
+      foreach (alternates[i]) alternates[i].model.latch_err1();
+      if (alternates.size() != 0) begin
+        for (int i = alternates.size() - 1; i >= 0; i--) if (err0 !== alternates[i].model.err0_word()) alternates.delete(i);
+        if (err0 !== model.err0_word() && alternates.size() != 0) promote_alternate();
+      end
       if (err0 !== model.err0_word()) fail($sformatf("%s: ERR0 %h, model %h", label, err0, model.err0_word()));
       ahb_read(ADDR_ERR1, err1);
       given = int'(err1[22:20]);
@@ -759,6 +872,11 @@
     task check_irq_status(string label);
       logic [31:0] value;
       ahb_read(ADDR_IRQ_STATUS, value);
+      if (alternates.size() != 0) begin
+        for (int i = alternates.size() - 1; i >= 0; i--)
+          if (value[15:2] !== alternates[i].model.irq_status[15:2]) alternates.delete(i);
+        if (value[15:2] !== model.irq_status[15:2] && alternates.size() != 0) promote_alternate();
+      end
       if (value[15:2] !== model.irq_status[15:2] || value[31:16] !== 16'd0)
         fail($sformatf("%s: IRQ_STATUS %h, model %h", label, value, model.irq_status));
     endtask
@@ -766,6 +884,7 @@
     task clear_irq_status();
       ahb_write(ADDR_IRQ_STATUS, 32'h0000_fffc);
       model.clear_irq(16'hfffc);
+      foreach (alternates[i]) alternates[i].model.clear_irq(16'hfffc);
     endtask
 
     // Resets
@@ -777,6 +896,10 @@
       stall_watch = 0;
       model.reset_core();
       expected.delete();
+      foreach (alternates[i]) begin
+        alternates[i].model.reset_core();
+        alternates[i].expected.delete();
+      end
       flush_request = 1;
     endfunction
 
@@ -791,12 +914,62 @@
       vif.ahb_hsel_drive = 1'b0;
       vif.ahb_htrans_drive = 2'b00;
       model.reset_fabric();
+      foreach (alternates[i]) alternates[i].model.reset_fabric();
+
+      // Without a change window the caller has no PRB in flight that the bit decides.
+      override_register = 0;
+      irq_enable_value = 0;
+      if (!window_open) begin
+        model.beam_override = 0;
+        foreach (alternates[i]) alternates[i].model.beam_override = 0;
+      end
     endfunction
 
+    // the bit was cleared at the third fabric edge of the reset
     function void leave_fabric_reset();
       vif.fab_reset_drive = 1'b1;
+      if (window_open) close_window();
     endfunction
 
+    // Beam override
+
+    // A change may reach any PRB still before the cover check. PRBs accepted before the window
+    // must therefore be through it when the bit changes: every expected write of them out, and
+    // the drops behind the last one through the delay line.
+    task open_window(bit value);
+      longint start_cycle = vif.core_cycle;
+      int guard = 0;
+      window_value = value;
+      window_open = 1;
+      window_prbs = 0;
+      model.kept_uncertain = 1;
+      while (expected.size() != 0 && expected[0].beat_cycle <= start_cycle && guard < 50000) begin
+        @(posedge vif.core_clk);
+        guard++;
+      end
+      if (guard >= 50000) fail("PRBs in flight never left before a change of the beam override bit");
+      core_cycles(100);
+    endtask
+
+    // every PRB accepted from now on sees the new value
+    function void close_window();
+      $display("beam override %0d from %0.1f ns, %0d PRBs in flight could take either value, %0d models left", window_value,
+               $realtime, window_prbs, alternates.size() + 1);
+      window_open = 0;
+      model.beam_override = window_value;
+      model.kept_uncertain = 0;
+      foreach (alternates[i]) alternates[i].model.beam_override = window_value;
+    endfunction
+
+    task set_override(bit value);
+      if (value == override_register) return;
+      open_window(value);
+      override_register = value;
+      ahb_write(ADDR_IRQ_ENABLE, irq_enable_value);
+      @(posedge vif.core_clk);
+      close_window();
+    endtask
+
     task pulse_resets(bit core, bit fabric);
       if (core) enter_core_reset();
       if (fabric) enter_fabric_reset();
@@ -844,6 +1017,12 @@
       expect_register(ADDR_ID, BLOCK_ID, "ID");
       expect_register(ADDR_STATUS, {18'd0, 6'(n_sections), 8'h02}, "STATUS");
       $display("N_SECTIONS %0d", n_sections);
+      model.kept_log = kept_requested;
+      if (override_requested) begin
+        set_override(1);
+        expect_register(ADDR_IRQ_ENABLE, 32'd0, "BEAM_OVERRIDE set");
+        $display("beam override set");
+      end
     endtask
 
     // Waiting
@@ -880,14 +1059,25 @@
       int guard = 0;
       wait_cplane_sent();
       wait_uplane_sent();
-      while (expected.size() != 0 && guard < 100000) begin
+      while (!some_model_drained() && guard < 100000) begin
         @(posedge vif.core_clk);
         guard++;
       end
+      if (alternates.size() != 0) begin
+        core_cycles(settle);
+        for (int i = alternates.size() - 1; i >= 0; i--) if (alternates[i].expected.size() != 0) alternates.delete(i);
+        if (expected.size() != 0 && alternates.size() != 0) promote_alternate();
+      end
       if (expected.size() != 0) fail($sformatf("%0d expected PRBs never left the east port", expected.size()));
       core_cycles(settle);
     endtask
 
+    function bit some_model_drained();
+      if (expected.size() == 0) return 1;
+      foreach (alternates[i]) if (alternates[i].expected.size() == 0) return 1;
+      return 0;
+    endfunction
+
     task settle_settings();
       fab_cycles(120);
     endtask
@@ -991,6 +1181,13 @@
                                               random_range(0, 32767)));
         end
       end
+
+      // a section sent again with another beam, whose REs are then claimed twice
+      if (overlap_percent > 0 && chance(overlap_percent) && plan_beats.size() - first < n_sections) begin
+        logic [63:0] copy = plan_beats[random_range(first, plan_beats.size() - 1)];
+        copy[61:47] = 15'(random_word());
+        plan_beats.push_back(copy);
+      end
       shuffle_plan(first);
     endfunction
 
@@ -1212,6 +1409,7 @@
       check_counters(label);
       check_error_capture(label);
       check_irq_status(label);
+      if (!window_open) alternates.delete();
     endtask
 
     function void report();
@@ -1261,6 +1459,9 @@
           test_ranks();
           if (!$test$plusargs("no_faults")) test_faults();
         end
+        "override": test_override();
+        "override_write": test_override_write();
+        "override_switch": test_override_switch();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       wait_quiet();
@@ -1722,7 +1923,8 @@
       finish_case("uncovered");
       push_prbs(20, 0, 0, 25, 2);
       wait_quiet();
-      expect_delta(UP_OVERLAP, 2, "overlap");
+      expect_delta(UP_OVERLAP, override_register ? 0 : 2, "overlap");
+      expect_delta(PRB_WRITTEN, override_register ? 10 + 2 : 10, "overlap");
       finish_case("overlap");
       push_prbs(20, 0, 0, 31, 1);
       wait_quiet();
@@ -1844,7 +2046,7 @@
       push_close(24, 0, 0);
       push_prbs(24, 0, 0, 5, 1);
       wait_quiet();
-      if (model.irq_status[15:2] !== 14'h3fff)
+      if (model.irq_status[15:2] !== (override_register ? 14'h3bff : 14'h3fff))
         fail($sformatf("second events: model IRQ_STATUS %h lacks an event", model.irq_status));
       finish_case("second events");
       clear_irq_status();
@@ -2046,6 +2248,7 @@
       ahb_write(ADDR_IRQ_ENABLE, 32'h0000_fffc);
       start_background(index * 2, 5);
       core_cycles(random_range(2000, 9000));
+      if (override_register) open_window(0);
       random_phase();
       enter_fabric_reset();
       start_ns = $realtime;
@@ -2063,6 +2266,7 @@
       ahb_write(ADDR_IRQ_ENABLE, 32'd0);
       expect_register(ADDR_STREAM_CFG, 32'h0000_0445, "STREAM_CFG after fabric reset");
       expect_register(ADDR_ERR1, 32'd0, "ERR1 after fabric reset");
+      if (override_requested) set_override(1);
       wait_settings_loaded();
       while (traffic_running) @(posedge vif.core_clk);
       wait_quiet();
@@ -2105,6 +2309,7 @@
         ahb_transfer(1'b0, ADDR_ID, '0, 3'd2, read_data, error, waits, aborted, 1'b1);
         if (error) fail("ERROR response to a read just after both resets");
         wait_settings_loaded();
+        if (override_requested) set_override(1);
         wait_quiet();
         check_counters("after both resets");
         check_error_capture("after both resets");
@@ -2365,12 +2570,308 @@
       push_prbs(2, 0, 0, 0, 100);
       wait_quiet();
       expect_delta(UP_TOO_MANY, 10, "last row");
-      expect_delta(UP_OVERLAP, 50, "last row");
-      expect_delta(PRB_WRITTEN, 30, "last row");
+      expect_delta(UP_OVERLAP, override_register ? 0 : 50, "last row");
+      expect_delta(PRB_WRITTEN, override_register ? 30 + 50 : 30, "last row");
       expect_delta(UP_UNCOVERED, 10, "last row");
       finish_case("last row");
     endtask
 
+    // the last east write against a hand-worked beam assignment
+    function void expect_east_beams(logic [59:0] beam, logic [23:0] re_beam, string label);
+      if (last_east_beam !== beam || last_east_re_beam !== re_beam)
+        fail($sformatf("%s: last east write has beam %h re %h, expected beam %h re %h", label, last_east_beam,
+                       last_east_re_beam, beam, re_beam));
+    endfunction
+
+    // overlaps resolved by arrival order
+    task test_override();
+      for (int s = 0; s < 32; s++) write_stream_cfg(s, stream_cfg_value(1, 273, 0));
+      settle_settings();
+      set_override(1);
+      expect_register(ADDR_IRQ_ENABLE, 32'd0, "BEAM_OVERRIDE set");
+
+      // two intervals, the later section starting later
+      take_snapshot();
+      push_section(0, 0, 0, 14, 0, 20, 12'hfff, 1001);
+      push_section(0, 0, 0, 14, 10, 10, 12'h00f, 1002);
+      push_cplane(cutoff_beat(0, 0));
+      wait_build();
+      push_prbs(0, 0, 0, 0, 20);
+      wait_quiet();
+      expect_delta(PRB_WRITTEN, 20, "two, later on the right");
+      expect_delta(UP_OVERLAP, 0, "two, later on the right");
+      expect_east_beams({30'd0, 15'd1002, 15'd1001}, 24'h000055, "two, later on the right");
+      finish_case("two, later on the right");
+
+      // two intervals, the later section starting first
+      take_snapshot();
+      push_section(1, 0, 0, 14, 10, 10, 12'h00f, 1102);
+      push_section(1, 0, 0, 14, 0, 20, 12'hfff, 1101);
+      push_cplane(cutoff_beat(1, 0));
+      wait_build();
+      push_prbs(1, 0, 0, 0, 20);
+      wait_quiet();
+      expect_delta(PRB_WRITTEN, 20, "two, later on the left");
+      expect_east_beams({30'd0, 15'd1102, 15'd1101}, 24'h000000, "two, later on the left");
+      finish_case("two, later on the left");
+
+      // three intervals, arrival orders 2, 0, 1 and 0, 1, 2 by start
+      take_snapshot();
+      push_section(2, 0, 0, 14, 2, 8, 12'hff0, 1202);
+      push_section(2, 0, 0, 14, 4, 6, 12'hf00, 1203);
+      push_section(2, 0, 0, 14, 0, 10, 12'h0ff, 1201);
+      push_section(3, 0, 0, 14, 0, 10, 12'h0ff, 1301);
+      push_section(3, 0, 0, 14, 2, 8, 12'hff0, 1302);
+      push_section(3, 0, 0, 14, 4, 6, 12'hf00, 1303);
+      push_cplane(cutoff_beat(2, 0));
+      push_cplane(cutoff_beat(3, 0));
+      wait_build(2);
+      push_prbs(2, 0, 0, 2, 8);
+      wait_quiet();
+      expect_east_beams({15'd0, 15'd1203, 15'd1202, 15'd1201}, 24'haa0000, "three, 2 0 1");
+      push_prbs(3, 0, 0, 2, 8);
+      wait_quiet();
+      expect_east_beams({15'd0, 15'd1303, 15'd1302, 15'd1301}, 24'haa5500, "three, 0 1 2");
+      expect_delta(PRB_WRITTEN, 16, "three intervals");
+      finish_case("three intervals");
+
+      // four intervals claiming every RE, in and against start order
+      take_snapshot();
+      for (int i = 0; i < 4; i++) push_section(4, 0, 0, 14, i, 10 - i, 12'hfff, 1401 + i);
+      for (int i = 3; i >= 0; i--) push_section(5, 0, 0, 14, i, 10 - i, 12'hfff, 1501 + i);
+      push_cplane(cutoff_beat(4, 0));
+      push_cplane(cutoff_beat(5, 0));
+      wait_build(2);
+      push_prbs(4, 0, 0, 0, 10);
+      wait_quiet();
+      expect_east_beams({15'd1404, 15'd1403, 15'd1402, 15'd1401}, 24'hffffff, "four, later last");
+      push_prbs(5, 0, 0, 0, 10);
+      wait_quiet();
+      expect_east_beams({15'd1504, 15'd1503, 15'd1502, 15'd1501}, 24'h000000, "four, later first");
+      expect_delta(PRB_WRITTEN, 20, "four intervals");
+      finish_case("four intervals");
+
+      // an RE claimed twice and another by nobody
+      take_snapshot();
+      push_section(6, 0, 0, 14, 0, 10, 12'h0ff, 1601);
+      push_section(6, 0, 0, 14, 0, 10, 12'h0f0, 1602);
+      push_cplane(cutoff_beat(6, 0));
+      wait_build();
+      push_prbs(6, 0, 0, 0, 10);
+      wait_quiet();
+      expect_delta(UP_UNCOVERED, 10, "overlap and uncovered");
+      expect_delta(UP_OVERLAP, 0, "overlap and uncovered");
+      finish_case("overlap and uncovered");
+
+      // five intervals with overlaps
+      take_snapshot();
+      for (int i = 0; i < 5; i++) push_section(7, 0, 0, 14, 0, 4, 12'hfff, 1701 + i);
+      push_cplane(cutoff_beat(7, 0));
+      wait_build();
+      push_prbs(7, 0, 0, 0, 4);
+      wait_quiet();
+      expect_delta(UP_TOO_MANY, 4, "overlap and five intervals");
+      finish_case("overlap and five intervals");
+
+      // resolved overlaps sent again
+      take_snapshot();
+      push_prbs(0, 0, 0, 8, 4);
+      wait_quiet();
+      expect_delta(UP_DUPLICATE, 4, "overlap and duplicate");
+      finish_case("overlap and duplicate");
+
+      // a section sent again with another beam
+      take_snapshot();
+      push_section(8, 0, 0, 14, 0, 50, 12'hfff, 1801);
+      push_section(8, 0, 0, 14, 0, 50, 12'hfff, 1802);
+      push_cplane(cutoff_beat(8, 0));
+      wait_build();
+      push_prbs(8, 0, 0, 0, 50);
+      push_close(8, 0, 0);
+      wait_quiet();
+      expect_delta(PRB_WRITTEN, 50, "repeated section");
+      expect_delta(UP_MISSING, 0, "repeated section");
+      expect_east_beams({30'd0, 15'd1802, 15'd1801}, 24'h555555, "repeated section");
+      finish_case("repeated section");
+
+      // the bit cleared: revision A's drops again
+      set_override(0);
+      expect_register(ADDR_IRQ_ENABLE, 32'd0, "BEAM_OVERRIDE cleared");
+      take_snapshot();
+      push_section(9, 0, 0, 14, 0, 20, 12'hfff, 1901);
+      push_section(9, 0, 0, 14, 10, 10, 12'h00f, 1902);
+      push_cplane(cutoff_beat(9, 0));
+      wait_build();
+      push_prbs(9, 0, 0, 0, 20);
+      wait_quiet();
+      expect_delta(PRB_WRITTEN, 10, "bit cleared");
+      expect_delta(UP_OVERLAP, 10, "bit cleared");
+      finish_case("bit cleared");
+
+      test_override_write();
+    endtask
+
+    // IRQ_ENABLE written as software would, bypassing the bench's own bit 16
+    task write_irq_enable(logic [31:0] data, bit value, string label);
+      logic [31:0] unused;
+      bit error;
+      bit aborted;
+      int waits;
+      if (value != override_register) open_window(value);
+      ahb_transfer(1'b1, ADDR_IRQ_ENABLE, data, 3'd2, unused, error, waits, aborted);
+      if (error || aborted || waits != 0) fail($sformatf("%s: write of IRQ_ENABLE %h refused or delayed", label, data));
+      irq_enable_value = data;
+      override_register = value;
+      if (window_open) begin
+        @(posedge vif.core_clk);
+        close_window();
+      end
+      expect_register(ADDR_IRQ_ENABLE, {16'd0, data[15:2], 2'd0}, label);
+    endtask
+
+    // the overlap of the E1 finding on stream 0, PRBs 2 to 5 written or dropped
+    task check_write_rule(int slot, bit written, string label);
+      take_snapshot();
+      push_section(0, slot, 0, 14, 0, 10, 12'hfff, 2000 + slot);
+      push_section(0, slot, 0, 14, 2, 4, 12'h00f, 2100 + slot);
+      push_cplane(cutoff_beat(0, slot));
+      wait_build();
+      push_prbs(0, slot, 0, 0, 6);
+      wait_quiet();
+      if (written) expect_east_beams({30'd0, 15'(2100 + slot), 15'(2000 + slot)}, 24'h000055, label);
+      else expect_east_beams({45'd0, 15'(2000 + slot)}, 24'h000000, label);
+      push_prbs(0, slot, 0, 6, 4);
+      wait_quiet();
+      expect_delta(PRB_WRITTEN, written ? 10 : 6, label);
+      expect_delta(UP_OVERLAP, written ? 0 : 4, label);
+      finish_case(label);
+    endtask
+
+    // The override is set only by a write with bit 16 set and bit 17 clear. A write with bit 17
+    // set, such as all ones, leaves it as it was.
+    task test_override_write();
+      set_override(0);
+      write_stream_cfg(0, stream_cfg_value(1, 273, 0));
+      settle_settings();
+      check_write_rule(2, 0, "E1 traffic, bit clear");
+      write_irq_enable(32'hffff_ffff, 0, "all ones with the bit clear");
+      check_write_rule(4, 0, "all ones with the bit clear");
+      write_irq_enable(32'h0001_fffc, 1, "bit 16 alone");
+      check_write_rule(6, 1, "bit 16 alone");
+      write_irq_enable(32'hffff_ffff, 1, "all ones with the bit set");
+      check_write_rule(8, 1, "all ones with the bit set");
+      write_irq_enable(32'h0002_fffc, 1, "bit 17 alone with the bit set");
+      check_write_rule(10, 1, "bit 17 alone with the bit set");
+      write_irq_enable(32'h0000_fffc, 0, "bits 17:16 clear");
+      check_write_rule(12, 0, "bits 17:16 clear");
+    endtask
+
+    // one overlap on stream 31 in a slot of its own, written or dropped as the bit says
+    task check_override_rule(int slot, string label);
+      take_snapshot();
+      push_section(31, slot, 0, 14, 0, 10, 12'hfff, 3100 + slot);
+      push_section(31, slot, 0, 14, 5, 5, 12'h0f0, 3200 + slot);
+      push_cplane(cutoff_beat(31, slot));
+      wait_build();
+      push_prbs(31, slot, 0, 0, 10);
+      wait_quiet();
+      expect_delta(PRB_WRITTEN, override_register ? 10 : 5, label);
+      expect_delta(UP_OVERLAP, override_register ? 0 : 5, label);
+      finish_case(label);
+    endtask
+
+    // traffic with overlaps in flight while the bit changes
+    task background_overlaps(int first_slot);
+      traffic_stop = 0;
+      traffic_running = 1;
+      fork
+        run_traffic(first_slot, 2, 1, 30, 5, 0);
+      join_none
+    endtask
+
+    task test_override_switch();
+      longint accepted_before;
+      logic [31:0] read_data;
+      bit error;
+      bit aborted;
+      int waits;
+      real start_ns;
+
+      // reset settings throughout, since a fabric reset sends them again in traffic
+      overlap_percent = 100;
+      traffic_streams.delete();
+      for (int s = 0; s < 31; s++) traffic_streams.push_back(s);
+      traffic_symbols = 3;
+
+      // set and cleared in traffic, once the U-plane runs
+      background_overlaps(0);
+      while (up_accepted == 0) @(posedge vif.core_clk);
+      for (int i = 0; i < 6; i++) begin
+        core_cycles(random_range(300, 1500));
+        set_override(i % 2 == 0);
+      end
+      while (traffic_running) @(posedge vif.core_clk);
+      finish_case("changed in traffic");
+      check_override_rule(4, "rule after changes in traffic");
+      overlap_percent = 50;
+
+      // a core reset alone keeps the bit
+      set_override(1);
+      accepted_before = up_accepted;
+      background_overlaps(6);
+      while (up_accepted == accepted_before) @(posedge vif.core_clk);
+      core_cycles(random_range(300, 1500));
+      random_phase();
+      enter_core_reset();
+      start_ns = $realtime;
+      stop_background();
+      hold_reset_from(start_ns);
+      leave_core_reset();
+      wait_settings_loaded();
+      expect_register(ADDR_IRQ_ENABLE, 32'd0, "BEAM_OVERRIDE after core reset");
+      check_override_rule(8, "rule after core reset");
+
+      // a fabric reset alone clears it in traffic
+      accepted_before = up_accepted;
+      background_overlaps(10);
+      while (up_accepted == accepted_before) @(posedge vif.core_clk);
+      core_cycles(random_range(300, 1500));
+      open_window(0);
+      random_phase();
+      enter_fabric_reset();
+      start_ns = $realtime;
+      hold_reset_from(start_ns);
+      leave_fabric_reset();
+      ahb_transfer(1'b0, ADDR_IRQ_ENABLE, '0, 3'd2, read_data, error, waits, aborted, 1'b1);
+      if (error || read_data !== 32'd0) fail($sformatf("IRQ_ENABLE %h just after fabric reset", read_data));
+      wait_settings_loaded();
+      while (traffic_running) @(posedge vif.core_clk);
+      wait_quiet();
+      clear_irq_status();
+      finish_case("fabric reset in traffic");
+      check_override_rule(12, "rule after fabric reset");
+
+      // both resets clear it
+      set_override(1);
+      accepted_before = up_accepted;
+      background_overlaps(14);
+      while (up_accepted == accepted_before) @(posedge vif.core_clk);
+      core_cycles(random_range(300, 1500));
+      random_phase();
+      enter_core_reset();
+      enter_fabric_reset();
+      start_ns = $realtime;
+      stop_background();
+      hold_reset_from(start_ns);
+      leave_core_reset();
+      leave_fabric_reset();
+      wait_settings_loaded();
+      expect_register(ADDR_IRQ_ENABLE, 32'd0, "BEAM_OVERRIDE after both resets");
+      check_override_rule(0, "rule after both resets");
+      set_override(1);
+      check_override_rule(2, "rule set again");
+    endtask
+
     // random traffic
     task test_random();
       for (int s = 0; s < 32; s++) write_stream_cfg(s, random_stream_cfg());
