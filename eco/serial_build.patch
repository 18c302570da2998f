diff --git a/rtl/skipjack_kle.v b/rtl/skipjack_kle.v
index 85b4a0c..1a821d3 100644
--- a/rtl/skipjack_kle.v
+++ b/rtl/skipjack_kle.v
@@ -111,6 +111,7 @@ module skipjack_kle #(
     // ==========================================================================
 
     wire         cfg_enable;
+    wire         cfg_serial_build;
     wire [3:0]   cfg_arcache;
     wire [2:0]   cfg_arprot;
 
@@ -181,6 +182,7 @@ module skipjack_kle #(
         .release_write           (release_write),
         .release_count           (release_count),
         .cfg_enable              (cfg_enable),
+        .cfg_serial_build        (cfg_serial_build),
         .cfg_arcache             (cfg_arcache),
         .cfg_arprot              (cfg_arprot)
     );
@@ -423,6 +425,7 @@ module skipjack_kle #(
         .clk_fab                   (clk_fab),
         .fab_clear                 (fab_clear),
         .scan_en                   (scan_en),
+        .serial_build              (cfg_serial_build),
         .head_index                (head_index),
         .head_registration_pending (head_registration_pending),
         .head_parent_valid         (head_parent_valid),
diff --git a/rtl/skj_materializer.v b/rtl/skj_materializer.v
index 6995b76..746c8d3 100644
--- a/rtl/skj_materializer.v
+++ b/rtl/skj_materializer.v
@@ -7,6 +7,7 @@ module skj_materializer (
     input  wire           clk_fab,
     input  wire           fab_clear,
     input  wire           scan_en,
+    input  wire           serial_build,
 
     // Packet ring head
     input  wire [5:0]     head_index,
@@ -145,8 +146,14 @@ module skj_materializer (
     // while alloc_take is held, and it belongs to the launch last started.
     wire slot_taken = alloc_take & alloc_avail;
 
+    // With serial_build set, the launch at the head waits while either entry
+    // holds a launch, so that one launch at a time is built. The wait acts as
+    // a head status that has not settled yet.
+    wire serial_wait = serial_build & (build_busy[0] | build_busy[1]);
+    wire head_fresh  = status_fresh & ~serial_wait;
+
     // Start conditions
-    wire       head_settled = status_fresh & status_ready & ~status_pending;
+    wire       head_settled = head_fresh & status_ready & ~status_pending;
     wire [1:0] build_done   = build_busy & ~need_ring & ~need_low_line & ~need_high_line & ~need_grid & ~need_slot;
     wire       slot_handoff = build_done[out_id] & slot_wr_ready;
     wire       staging_idle = ~low_line_open & ~high_line_open & ~low_grid_open;
diff --git a/rtl/skj_registers.v b/rtl/skj_registers.v
index 2f26b9b..a529372 100644
--- a/rtl/skj_registers.v
+++ b/rtl/skj_registers.v
@@ -47,6 +47,7 @@ module skj_registers #(
     output wire [7:0]   release_count,
 
     output wire         cfg_enable,
+    output wire         cfg_serial_build,
     output wire [3:0]   cfg_arcache,
     output wire [2:0]   cfg_arprot
 );
@@ -112,19 +113,22 @@ module skj_registers #(
     // ==========================================================================
 
     reg       control_enable;
+    reg       control_serial_build;
     reg [3:0] control_arcache;
     reg [2:0] control_arprot;
     reg       status_se_reset;
 
     always @(posedge clk_fab) begin
         if (fab_rst) begin
-            control_enable  <= 1'b1;
-            control_arcache <= 4'd0;
-            control_arprot  <= 3'd0;
+            control_enable       <= 1'b1;
+            control_serial_build <= 1'b0;
+            control_arcache      <= 4'd0;
+            control_arprot       <= 3'd0;
         end else if (write_select[WORD_CONTROL]) begin
-            control_enable  <= ahb_hwdata[0];
-            control_arcache <= ahb_hwdata[7:4];
-            control_arprot  <= ahb_hwdata[10:8];
+            control_enable       <= ahb_hwdata[0];
+            control_serial_build <= ahb_hwdata[1];
+            control_arcache      <= ahb_hwdata[7:4];
+            control_arprot       <= ahb_hwdata[10:8];
         end
     end
 
@@ -157,9 +161,10 @@ module skj_registers #(
     assign release_write = write_select[WORD_RELEASE];
     assign release_count = ahb_hwdata[7:0];
 
-    assign cfg_enable  = control_enable;
-    assign cfg_arcache = control_arcache;
-    assign cfg_arprot  = control_arprot;
+    assign cfg_enable       = control_enable;
+    assign cfg_serial_build = control_serial_build;
+    assign cfg_arcache      = control_arcache;
+    assign cfg_arprot       = control_arprot;
 
     // ==========================================================================
     // Counters
@@ -304,7 +309,7 @@ module skj_registers #(
     always @(*) begin
         case (data_word[3:0])
             WORD_ID:            read_data = BLOCK_ID;
-            WORD_CONTROL:       read_data = {21'd0, control_arprot, control_arcache, 3'd0, control_enable};
+            WORD_CONTROL:       read_data = {21'd0, control_arprot, control_arcache, 2'd0, control_serial_build, control_enable};
             WORD_STATUS:        read_data = {28'd0, slots_held_q, launch_idle_q, clear_active_q, status_se_reset};
             WORD_LAUNCHES:      read_data = counters[32*0 +: 32];
             WORD_FAILED:        read_data = counters[32*1 +: 32];
