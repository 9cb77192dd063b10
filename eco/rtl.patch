diff -ruN base/rtl/cuc_active_window.v edit/rtl/cuc_active_window.v
--- base/rtl/cuc_active_window.v
+++ edit/rtl/cuc_active_window.v
@@ -5,7 +5,9 @@
 // any interval that four others outlast and refills the heads from the queue.
 // Slots keep no start order: a matrix beside them records which of two slots was
 // admitted first, which is start order, and the cover check a cycle later numbers
-// them by it and assigns the beams.
+// them by it and assigns the beams. With beam_override set, an RE in two
+// reMasks goes to the interval of the later-received section instead of
+// dropping the PRB.
 module cuc_active_window #(
     parameter N_SECTIONS = 32
 ) (
@@ -24,6 +26,7 @@
 
     input  wire             section_start,
     input  wire [8:0]       section_prb,
+    input  wire             beam_override,
 
     input  wire             in_valid,
     input  wire             in_advance,
@@ -682,6 +685,10 @@
     reg [11:0] mask [0:3];
     reg [11:0] covered;
     reg        overlap;
+    reg        later [0:3][0:3];
+    reg [11:0] outranked [0:3];
+    reg [11:0] owned [0:3];
+    reg        conflict;
     reg [1:0]  number [0:3];
     reg        numbered;
     reg [3:0]  reason;
@@ -712,6 +719,22 @@
                 end
             end
         end
+
+        // beam override: an RE claimed twice goes to the later arrival order.
+        // The orders are compared straight from the slot registers, beside the
+        // start-order numbering, to keep the compares off the end of the path.
+        for (k = 0; k < 4; k = k + 1) begin
+            outranked[k] = 12'd0;
+            for (j = 0; j < 4; j = j + 1) begin
+                later[j][k] = beam_override && (slot[j][40:36] > slot[k][40:36]);
+                if (later[j][k]) begin
+                    outranked[k] = outranked[k] | mask[j];
+                end
+            end
+            owned[k] = mask[k] & ~outranked[k];
+        end
+        conflict = overlap && !beam_override;
+
         beams = 60'd0;
         orders = 20'd0;
         re_beam = 24'd0;
@@ -724,7 +747,7 @@
         end
         for (i = 0; i < 12; i = i + 1) begin
             for (k = 0; k < 4; k = k + 1) begin
-                if (mask[k][i]) begin
+                if (owned[k][i]) begin
                     re_beam[2*i +: 2] = re_beam[2*i +: 2] | number[k];
                 end
             end
@@ -735,7 +758,7 @@
             reason = REASON_TOO_MANY;
         end else if (slot_count == 3'd0) begin
             reason = REASON_NO_INTERVAL;
-        end else if (overlap) begin
+        end else if (conflict) begin
             reason = REASON_OVERLAP;
         end else if (covered != 12'hfff) begin
             reason = REASON_UNCOVERED;
@@ -743,7 +766,7 @@
             reason = 4'd0;
         end
         written = !cover_close && (reason == 4'd0);
-        report_orders = cover_walked && (cover_too_many || (slot_count != 3'd0 && (overlap || covered != 12'hfff)));
+        report_orders = cover_walked && (cover_too_many || (slot_count != 3'd0 && (conflict || covered != 12'hfff)));
     end
 
     // window output
diff -ruN base/rtl/cuc_regs.v edit/rtl/cuc_regs.v
--- base/rtl/cuc_regs.v
+++ edit/rtl/cuc_regs.v
@@ -22,6 +22,7 @@
     output wire          ahb_hresp,
     output reg  [31:0]   ahb_hrdata,
     output reg           ahb_irq,
+    output reg           beam_override,
 
     input  wire          core_in_reset,
     input  wire          cfg_loaded,
@@ -184,6 +185,21 @@
     assign irq_status_next = (irq_status & ~({14{write_irq_status}} & ahb_hwdata[15:2])) | event_set;
     assign irq_enable_next = write_irq_enable ? ahb_hwdata[15:2] : irq_enable;
 
+    // Beam override enable, bit 16 of IRQ_ENABLE. A write with bit 17 set
+    // keeps it, so that software writing all ones to enable every interrupt
+    // never turns the override on.
+    wire beam_override_next;
+
+    assign beam_override_next = (write_irq_enable & ~ahb_hwdata[17]) ? ahb_hwdata[16] : beam_override;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            beam_override <= 1'b0;
+        end else begin
+            beam_override <= beam_override_next;
+        end
+    end
+
     always @(posedge clk) begin
         if (!rst_n) begin
             irq_status <= 14'd0;
@@ -238,6 +254,7 @@
         end
         if (select_irq_enable) begin
             local_value[15:2] = irq_enable_next;
+            local_value[16]   = beam_override_next;
         end
         if (select_error1) begin
             local_value[22:0] = error_detail;
diff -ruN base/rtl/cuc_top.v edit/rtl/cuc_top.v
--- base/rtl/cuc_top.v
+++ edit/rtl/cuc_top.v
@@ -173,6 +173,8 @@
     wire [22:0]  read_detail;
     wire [15:2]  event_request;
     wire [15:2]  event_acknowledge;
+    wire         beam_override;
+    wire         beam_override_synced;
 
     // C-plane
     cuc_cplane_ingest #(
@@ -270,6 +272,7 @@
         .tree_wr_row   (tree_wr_row),
         .tree_wr_data  (tree_wr_data),
         .tree_wr_grant (tree_wr_grant),
+        .beam_override (beam_override_synced),
         .credit_ok     (credit_ok),
         .credit_take   (credit_take),
         .hdr_valid     (hdr_valid),
@@ -431,7 +434,16 @@
         .read_value          (read_value),
         .read_detail         (read_detail),
         .event_request       (event_request),
-        .event_acknowledge   (event_acknowledge)
+        .event_acknowledge   (event_acknowledge),
+        .beam_override       (beam_override)
+    );
+
+    // beam override enable into the core
+    cuc_sync u_override_sync (
+        .clk   (core_clk),
+        .rst_n (core_reset_n),
+        .d     (beam_override),
+        .q     (beam_override_synced)
     );
 
 endmodule
diff -ruN base/rtl/cuc_uplane_checker.v edit/rtl/cuc_uplane_checker.v
--- base/rtl/cuc_uplane_checker.v
+++ edit/rtl/cuc_uplane_checker.v
@@ -34,6 +34,8 @@
     input  wire [511:0]   tree_wr_data,
     output wire           tree_wr_grant,
 
+    input  wire           beam_override,
+
     input  wire           credit_ok,
     output wire           credit_take,
 
@@ -505,6 +507,7 @@
         .section_ready (section_ready),
         .section_start (read_enable & read_section),
         .section_prb   (packet_first_prb),
+        .beam_override (beam_override),
         .in_valid      (stage_valid),
         .in_advance    (stage_advance),
         .in_release    (stage_release),
