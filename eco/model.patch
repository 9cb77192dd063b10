diff -ruN base/model/cuc_model.sv edit/model/cuc_model.sv
--- base/model/cuc_model.sv
+++ edit/model/cuc_model.sv
@@ -136,6 +136,12 @@
     int        err1_orders [$];
     int        err1_candidates [$];
 
+    // beam override: the rule applied, and the report of PRBs that it changes
+    bit beam_override;
+    bit kept_log;
+    bit kept_uncertain;
+    bit last_sensitive;
+
     function new(int sections);
       n_sections = sections;
       reset_fabric();
@@ -144,6 +150,64 @@
       err1_given = 0;
       err1_orders.delete();
       err1_candidates.delete();
+      beam_override = 0;
+      kept_log = 0;
+      kept_uncertain = 0;
+      last_sensitive = 0;
+    endfunction
+
+    // every field, for a second model that follows another value of the bit
+    function void copy_from(cuc_model other);
+      n_sections = other.n_sections;
+      mu = other.mu;
+      prb_count = other.prb_count;
+      prb_offset = other.prb_offset;
+      fill_valid = other.fill_valid;
+      fill_slot = other.fill_slot;
+      fill_count = other.fill_count;
+      fill_section = other.fill_section;
+      tree_valid = other.tree_valid;
+      tree_slot = other.tree_slot;
+      tree_count = other.tree_count;
+      tree_section = other.tree_section;
+      held_valid = other.held_valid;
+      held_slot = other.held_slot;
+      held_symbol = other.held_symbol;
+      held_marks = other.held_marks;
+      closed_valid = other.closed_valid;
+      closed_slot = other.closed_slot;
+      closed_symbol = other.closed_symbol;
+      in_packet = other.in_packet;
+      packet_is_format = other.packet_is_format;
+      packet_late = other.packet_late;
+      packet_slot_bad = other.packet_slot_bad;
+      packet_stream = other.packet_stream;
+      packet_slot = other.packet_slot;
+      packet_symbol = other.packet_symbol;
+      packet_start = other.packet_start;
+      packet_count = other.packet_count;
+      packet_beat = other.packet_beat;
+      packet_offset = other.packet_offset;
+      packet_mu = other.packet_mu;
+      counter = other.counter;
+      irq_status = other.irq_status;
+      err_valid = other.err_valid;
+      err_reason = other.err_reason;
+      err_stream = other.err_stream;
+      err_slot = other.err_slot;
+      err_symbol = other.err_symbol;
+      err_prb = other.err_prb;
+      err_given = other.err_given;
+      err_orders = other.err_orders;
+      err_candidates = other.err_candidates;
+      err1_latched_valid = other.err1_latched_valid;
+      err1_given = other.err1_given;
+      err1_orders = other.err1_orders;
+      err1_candidates = other.err1_candidates;
+      beam_override = other.beam_override;
+      kept_log = 0;
+      kept_uncertain = 0;
+      last_sensitive = other.last_sensitive;
     endfunction
 
     function void reset_core();
@@ -386,6 +450,31 @@
       if (symbol == 13 && tree_valid[s][slot & 1] && tree_slot[s][slot & 1] == slot) tree_valid[s][slot & 1] = 0;
     endfunction
 
+    // the interval of A that gives RE r its beam: the later arrival order wins, which decides only with the bit set
+    static function int re_owner(int r, ref cuc_section_t active [$]);
+      int owner = -1;
+      foreach (active[k]) begin
+        if (active[k].re_mask[r] && (owner < 0 || active[k].order > active[owner].order)) owner = k;
+      end
+      return owner;
+    endfunction
+
+    // one line for a PRB whose outcome the bit changes, with its outcome and beams with the bit set
+    function void report_kept(int kind, int s, int slot, int symbol, int prb, ref cuc_section_t active [$]);
+      string line;
+      string outcome = counter_name(kind);
+      if (!kept_log || !(beam_override || kept_uncertain)) return;
+      if (kind == RESULT_WRITTEN) outcome = "written";
+      line = "KEPT";
+      if (kept_uncertain) line = "KEPT?";
+      line = {line, $sformatf(" %0d %0d %0d %0d %s", s, slot, symbol, prb, outcome)};
+      for (int r = 0; r < 12; r++) begin
+        int owner = re_owner(r, active);
+        line = {line, owner < 0 ? " -" : $sformatf(" %0d", active[owner].beam)};
+      end
+      $display("%s", line);
+    endfunction
+
     // U-plane, one accepted beat
     function cuc_result_t uplane_beat(logic [31:0] user, logic [255:0] data, bit last);
       cuc_result_t result;
@@ -400,6 +489,7 @@
       result.beam = 0;
       result.re_beam = 0;
       result.first_of_section = 0;
+      last_sensitive = 0;
 
       if (!in_packet) begin
         packet_stream = int'(user[4:0]);
@@ -458,12 +548,17 @@
         parity = packet_symbol & 1;
         if (active.size() == 0) result.kind = UP_NO_INTERVAL;
         else if (active.size() > 4) result.kind = UP_TOO_MANY;
-        else if (overlap) result.kind = UP_OVERLAP;
-        else if (covered != 12'hfff) result.kind = UP_UNCOVERED;
-        else if (held_valid[packet_stream][parity] && held_slot[packet_stream][parity] == packet_slot &&
-                 held_symbol[packet_stream][parity] == packet_symbol && held_marks[packet_stream][parity][prb])
-          result.kind = UP_DUPLICATE;
-        else result.kind = RESULT_WRITTEN;
+        else begin
+          int set_kind;
+          if (covered != 12'hfff) set_kind = UP_UNCOVERED;
+          else if (held_valid[packet_stream][parity] && held_slot[packet_stream][parity] == packet_slot &&
+                   held_symbol[packet_stream][parity] == packet_symbol && held_marks[packet_stream][parity][prb])
+            set_kind = UP_DUPLICATE;
+          else set_kind = RESULT_WRITTEN;
+          result.kind = (overlap && !beam_override) ? UP_OVERLAP : set_kind;
+          last_sensitive = overlap;
+          if (overlap) report_kept(set_kind, packet_stream, packet_slot, packet_symbol, prb, active);
+        end
       end
 
       if (result.kind != RESULT_WRITTEN) begin
@@ -484,12 +579,8 @@
 
       result.bank = 5'(packet_stream);
       result.row = 15'((((packet_slot % (2 << packet_mu)) * 14) + packet_symbol) * GRID_PRBS + prb);
-      foreach (active[k]) begin
-        result.beam[15 * k +: 15] = 15'(active[k].beam);
-        for (int r = 0; r < 12; r++) begin
-          if (active[k].re_mask[r]) result.re_beam[2 * r +: 2] = 2'(k);
-        end
-      end
+      foreach (active[k]) result.beam[15 * k +: 15] = 15'(active[k].beam);
+      for (int r = 0; r < 12; r++) result.re_beam[2 * r +: 2] = 2'(re_owner(r, active));
       return result;
     endfunction
 
