diff --git a/model/skj_reference_model.sv b/model/skj_reference_model.sv
index 6cb3c7b..1d33cdf 100644
--- a/model/skj_reference_model.sv
+++ b/model/skj_reference_model.sv
@@ -26,9 +26,10 @@ package skj_reference_model;
   localparam bit [11:0] REG_RELEASE       = 12'h038;
   localparam bit [11:0] REG_HELD_SLOTS    = 12'h03C;
 
-  localparam bit [31:0] ID_VALUE      = 32'h534B_0001;
-  localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
-  localparam bit [31:0] CONTROL_MASK  = 32'h0000_07F1;
+  localparam bit [31:0] ID_VALUE       = 32'h534B_0001;
+  localparam bit [31:0] CONTROL_RESET  = 32'h0000_0001;
+  localparam bit [31:0] CONTROL_MASK   = 32'h0000_07F3;
+  localparam bit [31:0] CONTROL_SERIAL = 32'h0000_0002;
 
 
   localparam int COUNT_LAUNCHES      = 0;
@@ -485,6 +486,10 @@ package skj_reference_model;
       return read_tags;
     endfunction
 
+    function bit serial_build();
+      return (control & CONTROL_SERIAL) != 0;
+    endfunction
+
     // -------------------------------------------------------------------------
     // Memory
     // -------------------------------------------------------------------------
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
index 6995b76..9c47e00 100644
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
diff --git a/tb/README.rst b/tb/README.rst
index d422ffb..82da722 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,7 +53,7 @@ unaligned properties word, or misaligned words for a bad descriptor).
 2. Running
 ==============
 
-Both targets run all twenty steps, one simulation each, and fail when any
+Both targets run all twenty-two steps, one simulation each, and fail when any
 step fails. ``make bench-design`` runs the twelve runs of a design file as
 sign-off gives them, and ``make bench-campaign`` runs those of both design
 files with seeds 1 to 10 under both simulators.
@@ -94,9 +94,9 @@ Run    Plusargs                                                    800 MHz   1.0
 1      ``+test=workload,workload_trip80``                          1.250 ns  1.000 ns
 2      ``+test=tag_fill``                                          1.250 ns  1.000 ns
 3      ``+test=completion``                                        1.250 ns  1.000 ns
-4      ``+test=chase,flagged``                                     1.250 ns  1.000 ns
+4      ``+test=chase,flagged,serial``                              1.250 ns  1.000 ns
 5      ``+test=nested``                                            1.250 ns  1.000 ns
-6      ``+test=backpressure``                                      1.250 ns  1.000 ns
+6      ``+test=backpressure,serial_toggle``                        1.250 ns  1.000 ns
 7      ``+test=registers,errors,read_errors``                      1.250 ns  1.000 ns
 8      ``+test=reset_fab,held_slots,cut_fab``                      1.250 ns  1.000 ns
 9      ``+test=reset_se,cut_se,parents_se``                        1.250 ns  1.000 ns
@@ -106,6 +106,11 @@ Run    Plusargs                                                    800 MHz   1.0
 12     ``+period_ns=1.004 +test=reset_fab,cut_fab,parents_fab``    1.004 ns  1.004 ns
 =====  ==========================================================  ========  ========
 
+Runs 4 and 6 hold the serial steps of release 3.1 (section 10) in the design
+files of that release, ``eco/design.json`` and ``eco/design_1ghz.json``, which
+name the patched copy of the sources under ``build/eco/src/``. The design
+files of release 3.0 keep ``+test=chase,flagged`` and ``+test=backpressure``.
+
 The bench sources are ``model/skj_reference_model.sv`` and
 ``tb/skipjack_kle_tb.sv``, with every file of ``rtl/`` and the macro models
 of ``tb/macros/``.
@@ -164,6 +169,10 @@ parents_fab       rst_fab_n alone while completed parents wait for children, som
 parents_se        The same with rst_se_n alone, the earlier slots held by rst_fab_n
 read_errors       A read 1 error and a read 2 error at every ring index, each read back from ERROR_LOG and
                   ERROR_ADDR
+serial            CONTROL serial_build at reset and after writes, through rst_se_n, rst_fab_n and both resets,
+                  and unflagged, flagged and failing launches with the bit at 1, with both launch intervals
+serial_toggle     600 launches, flagged or mixed, while the bit is written at random cycles, each launch
+                  dispatched once and in order, and the count after the drain
 ================  ============================================================================================
 
 Every reset is held for its minimum length of 10 ns. After rst_fab_n the bench
@@ -369,16 +378,18 @@ on the RTL with its default ``READ_TAGS`` of 45, seed 1, with clk_fab at
 1.25 ns (800 MHz) and 1.000 ns (1.0 GHz), are given in the following table.
 T is the read trip of section 2, 64 cycles unless set.
 
-===============================  ===============  =======  =======  ===================================  =================================
-Figure                           Run              800 MHz  1.0 GHz  Goal                                 Bench fails above
-===============================  ===============  =======  =======  ===================================  =================================
-launch_interval_cycles           workload         3.428    3.449    X / max(4, 128 / READ_TAGS) <= 1.0   max(4, 2(T + 3) / READ_TAGS) + 5%
-launch_interval_trip80_cycles    workload_trip80  3.691    3.688    X / max(4, 160 / READ_TAGS) <= 1.0   max(4, 166 / READ_TAGS) + 5%
+===============================  ===============  =======  =======  ===================================  =====================================
+Figure                           Run              800 MHz  1.0 GHz  Goal                                 Bench fails
+===============================  ===============  =======  =======  ===================================  =====================================
+launch_interval_cycles           workload         3.428    3.449    X / max(4, 128 / READ_TAGS) <= 1.0   Above max(4, 2(T + 3) / READ_TAGS) + 5%
+launch_interval_trip80_cycles    workload_trip80  3.691    3.688    X / max(4, 160 / READ_TAGS) <= 1.0   Above max(4, 166 / READ_TAGS) + 5%
                                                                     at 1.0 GHz only
-read_tags                        tag_fill         45       45       equal to READ_TAGS                   any other value
-completion_interval_cycles       completion       1.291    1.039    at most 2.0                          2.0
-chase_latency_cycles             chase            3        3        at most 3                            3
-===============================  ===============  =======  =======  ===================================  =================================
+read_tags                        tag_fill         45       45       equal to READ_TAGS                   At any other value
+completion_interval_cycles       completion       1.291    1.039    at most 2.0                          Above 2.0
+chase_latency_cycles             chase            3        3        at most 3                            Above 3
+serial_launch_interval_cycles    serial           4.481    4.543    none, release 3.1                    Below 4 - 5% (3.800)
+serial_flagged_interval_cycles   serial           5.963    5.961    none, release 3.1                    Outside 6.0 +/- 5% (5.700 to 6.300)
+===============================  ===============  =======  =======  ===================================  =====================================
 
 The launch goal ratio is 0.857 at 800 MHz and 0.862 at 1.0 GHz, and the
 80-cycle ratio 0.922 at 1.0 GHz. The four-state simulator measures 3.397 and
@@ -1020,3 +1031,67 @@ read:
 
 The first three lines are from 1.25 ns and the last from 1.000 ns.
 
+
+==========================
+10. Release 3.1 bench
+==========================
+
+Release 3.1 adds CONTROL bit 1, ``serial_build`` (Interface Specification,
+section 8.3), with which the materializer builds one launch at a time
+(Specification, section 4.6.1). The bench of release 3.1 is this bench with
+the two steps of the following table. Every other step runs with the bit at
+its reset value of 0, and the steps that measure a launch goal or a design
+rate fail if they find the bit at 1.
+
+=============  ==============================================================================================
+Step           Checks
+=============  ==============================================================================================
+serial         The bit reads 0 after power-on, after ``rst_fab_n``, after ``rst_se_n`` alone (which keeps it)
+               and after both resets, reads back what is written with bits 3:2 at 0, and unflagged,
+               flagged and failing launches with the bit at 1, every dispatch checked by the scoreboard.
+               The unflagged interval must not fall below 4 cycles less 5%, and the flagged interval must
+               lie within 5% of 6.0 cycles in both directions
+serial_toggle  600 flagged or mixed launches while the bit is written at random cycles, every launch
+               dispatched once, in order and correct, and the count checked after the drain
+=============  ==============================================================================================
+
+The checks, constants and allowances that release 3.1 changes are given in
+the following table.
+
+================================  ==============  ==============  ==================================================
+Item                              Release 3.0     Release 3.1     Reason
+================================  ==============  ==============  ==================================================
+CONTROL read mask (model)         0x0000_07F1     0x0000_07F3     bit 1 is read and written
+Launch goal and design-rate       none            fail at bit 1   the goals are judged with the shared build
+steps                                                             
+Serial flagged interval           none            6.0 +/- 5%      stage counts of section 4.6.1 of the
+                                                                  Specification, 5.700 to 6.300 cycles
+Serial unflagged interval         none            at least 3.800  4 cycles at best, less the bench's 5%
+Runs 4 and 6 of the design files  two steps each  three each      ``serial`` and ``serial_toggle`` join them, so
+                                                                  that sign-off still takes twelve runs
+================================  ==============  ==============  ==================================================
+
+Each new check was seen to fail on a copy of the patched RTL with one fault
+(``make eco-bench-faults``, sed scripts in ``tests/cases/``, at 1.25 ns and
+seed 1). The cases and the line that caught each are given in the following
+table.
+
+===================================  ==============  ====================================================================
+Fault                                Step            Failure
+===================================  ==============  ====================================================================
+Bit ignored by the materializer      serial          unflagged launch interval 3.475 cycles with serial_build at 1 is
+                                                     under 3.800
+Bit inverted in the materializer     serial          the same line, since the bit is 1 in the measured stream
+Start one cycle after the entry      serial          flagged launch interval 6.837 cycles with serial_build at 1 is
+empties                                              outside the band
+Handoff lost at a change of the bit  serial_toggle   launch 1 was skipped (dispatch of launch 2 came first)
+Bit kept through a fabric reset      serial          serial_build after rst_fab_n: CONTROL reads 00000003
+Bit set by the fabric reset          serial          serial_build after power-on: CONTROL reads 00000003
+Bit cleared by rst_se_n alone        serial          CONTROL reads 00000001 after rst_se_n alone
+Bit read back in bit 2               serial          CONTROL reads 00000005 after a write of 00000003
+===================================  ==============  ====================================================================
+
+The faults were run when the band of the flagged interval was 5.662 to
+6.258 cycles, the first figure measured, before it was set to the
+specification's 6.0 cycles. The late start at 6.837 cycles lies outside
+both.
diff --git a/tb/skipjack_kle_tb.sv b/tb/skipjack_kle_tb.sv
index ff8fdca..9bb5a20 100644
--- a/tb/skipjack_kle_tb.sv
+++ b/tb/skipjack_kle_tb.sv
@@ -1592,6 +1592,11 @@ module skipjack_kle_tb;
     interval = real'(cmpl_edges[count - 1] - cmpl_edges[0]) / real'(count - 1);
   endtask
 
+  // The launch goals and the design rates assume the shared build
+  function automatic void expect_shared_build(string step);
+    if (model.serial_build()) fail($sformatf("%s measured with CONTROL serial_build at 1", step));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Run: workload
   // ---------------------------------------------------------------------------
@@ -1601,6 +1606,7 @@ module skipjack_kle_tb;
     int           first;
     int           last;
     real          interval;
+    expect_shared_build("workload");
     total = 320;
     plan = plan_of(30);
     start_stream(total, 0, plan, 20, 60, 200);
@@ -1635,6 +1641,7 @@ module skipjack_kle_tb;
     fixed_reads(80);
     $display("NOTE workload_trip80, READ_TAGS %0d, read trip %0d clk_fab cycles, clk_fab %0.3f ns", model.read_tags,
              trip_cycles, fab_period_ns);
+    expect_shared_build("workload_trip80");
     total = 320;
     base = dispatch_count;
     plan = plan_of(30);
@@ -2030,6 +2037,7 @@ module skipjack_kle_tb;
     int           base;
     int           total;
     real          interval;
+    expect_shared_build("flagged");
     fixed_reads(read_trip);
     plan = plan_of(20);
     base = dispatch_count;
@@ -2056,6 +2064,213 @@ module skipjack_kle_tb;
     check_registers("mixed stream");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Run: serial
+  // ---------------------------------------------------------------------------
+  // Flagged launch interval with CONTROL serial_build at 1, in clk_fab cycles.
+  // A launch starts every 5 cycles at best, and in a stream a read-1 write
+  // takes the low staging macro from nearly every build for one cycle.
+  localparam real SERIAL_FLAGGED_INTERVAL = 6.0;
+
+  // An unflagged launch starts every 4 cycles at best with the bit at 1
+  localparam real SERIAL_LAUNCH_FLOOR     = 4.0;
+
+  task automatic serial_control(bit [31:0] data, bit [31:0] expected, string what);
+    bit [31:0] value;
+    reg_write(REG_CONTROL, data);
+    reg_read(REG_CONTROL, value);
+    if (value != expected) begin
+      fail($sformatf("%s: CONTROL reads %08h after a write of %08h, expected %08h", what, value, data, expected));
+    end
+  endtask
+
+  task automatic serial_reset_value(string what);
+    bit [31:0] value;
+    reg_read(REG_CONTROL, value);
+    if (value != CONTROL_RESET) fail($sformatf("%s: CONTROL reads %08h, expected %08h", what, value, CONTROL_RESET));
+  endtask
+
+  task automatic run_serial();
+    kernel_plan_t    plan;
+    packet_options_t options;
+    bit [31:0]       value;
+    int              base;
+    int              total;
+    real             interval;
+    real             low;
+    real             high;
+
+    // Reset value, read-back and the unused bits 3:2
+    serial_reset_value("serial_build after power-on");
+    serial_control(32'h0000_0003, 32'h0000_0003, "serial_build set");
+    serial_control(32'hFFFF_FFFF, 32'h0000_07F3, "every bit written");
+    serial_control(32'h0000_000D, 32'h0000_0001, "bits 3:2 written without bit 1");
+    serial_control(32'h0000_000F, 32'h0000_0003, "bits 3:1 written");
+    serial_control(32'h0000_0002, 32'h0000_0002, "serial_build with enable 0");
+    serial_control(32'h0000_0003, 32'h0000_0003, "enable restored");
+    check_registers("serial_build written");
+
+    // Kept through rst_se_n alone
+    pulse_se_reset(0.2);
+    wait_fab(40);
+    reg_read(REG_CONTROL, value);
+    if (value != 32'h0000_0003) fail($sformatf("CONTROL reads %08h after rst_se_n alone, expected 00000003", value));
+    check_registers("serial_build after rst_se_n");
+
+    // Unflagged launches, one at a time
+    fixed_reads(read_trip);
+    total = 320;
+    base = dispatch_count;
+    start_stream(total, 0, plan_of(30), 20, 60, 200);
+    wait_dispatches(base + total, 8000, "serial unflagged stream");
+    interval = interval_cycles(base + 48, base + 304);
+    $display("FIGURE serial_launch_interval_cycles %0.3f", interval);
+    low = SERIAL_LAUNCH_FLOOR * (2.0 - model.rate_tolerance());
+    if (interval < low) begin
+      fail($sformatf("unflagged launch interval %0.3f cycles with serial_build at 1 is under %0.3f", interval, low));
+    end
+    wait_quiet("serial unflagged stream");
+    check_registers("serial unflagged stream");
+
+    // Flagged launches, measured as in the flagged step
+    plan = plan_of(20);
+    base = dispatch_count;
+    total = 200;
+    start_stream(total, 100, plan, 10, 40, 200);
+    wait_dispatches(base + total, 8000, "serial flagged stream");
+    interval = interval_cycles(base + 40, base + total - 8);
+    low = SERIAL_FLAGGED_INTERVAL * (2.0 - model.rate_tolerance());
+    high = SERIAL_FLAGGED_INTERVAL * model.rate_tolerance();
+    $display("FIGURE serial_flagged_interval_cycles %0.3f", interval);
+    $display("NOTE serial_build flagged launch interval %0.3f clk_fab cycles (expected %0.3f, %0.3f to %0.3f)",
+             interval, SERIAL_FLAGGED_INTERVAL, low, high);
+    if (interval < low || interval > high) begin
+      fail($sformatf("flagged launch interval %0.3f cycles with serial_build at 1 is outside %0.3f to %0.3f",
+                     interval, low, high));
+    end
+    wait_quiet("serial flagged stream");
+    check_registers("serial flagged stream");
+
+    // Failed launches among good ones, at random read latencies
+    r_mode = R_RANDOM;
+    r_latency_min = 16;
+    r_latency_max = 110;
+    for (int k = 0; k < 48; k++) begin
+      options = plain_options();
+      options.flagged = rng.chance(50);
+      case (k % 8)
+        2: options.fault = FAULT_KERNEL_POINTER;
+        5: options.fault = FAULT_READ1;
+        7: options.fault = FAULT_GRID_POINTER;
+        default: ;
+      endcase
+      void'(send_root(options, plan_of(rng.range(5, 30))));
+    end
+    wait_quiet("serial failures among good launches");
+    check_registers("serial failures among good launches");
+    fixed_reads(read_trip);
+
+    // A fabric reset alone and both resets return the bit to 0
+    pulse_fab_reset(0.4);
+    wait_fab(30);
+    serial_reset_value("serial_build after rst_fab_n");
+    check_registers("serial_build after rst_fab_n");
+    reg_write(REG_CONTROL, 32'h0000_0003);
+    pulse_both_resets(0.6);
+    expect_pkt_ready(25, "both resets");
+    expect_cmpl_ready(40, "both resets");
+    wait_fab(30);
+    serial_reset_value("serial_build after both resets");
+    check_registers("serial_build after both resets");
+    base = dispatch_count;
+    start_stream(24, 50, plan_of(20), 5, 40, 180);
+    wait_dispatches(base + 24, 4000, "after the serial resets");
+    wait_quiet("after the serial resets");
+    check_registers("after the serial resets");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: serial_toggle
+  // ---------------------------------------------------------------------------
+  bit     serial_counting = 1'b0;
+  longint serial_cycles   = 0;
+  longint toggle_cycles   = 0;
+
+  task automatic count_serial_cycles();
+    while (serial_counting) begin
+      @(fab_tick);
+      toggle_cycles++;
+      if (model.serial_build()) serial_cycles++;
+    end
+  endtask
+
+  task automatic run_serial_toggle();
+    kernel_plan_t plan;
+    int           base;
+    int           accepted;
+    int           total;
+    int           writes;
+    longint       start_edge;
+
+    plan = plan_of(20);
+    base = dispatch_count;
+    accepted = model.launches_accepted;
+    total = 0;
+    writes = 0;
+    start_edge = fab_edge;
+    serial_cycles = 0;
+    toggle_cycles = 0;
+    serial_counting = 1'b1;
+    fork
+      count_serial_cycles();
+    join_none
+    for (int part = 0; part < 2; part++) begin
+      if (part == 0) begin
+        fixed_reads(read_trip);
+        start_stream(400, 100, plan, 10, 40, 200);
+        total += 400;
+      end else begin
+        r_mode = R_RANDOM;
+        r_latency_min = 16;
+        r_latency_max = 110;
+        start_stream(200, 60, plan, 5, 60, 200);
+        total += 200;
+      end
+
+      // Writes at random spacings while launches wait. One in five is
+      // followed at once by a second write, so the bit holds for one cycle.
+      while (stream_remaining > 0 || model.pending_good() > 0) begin
+        wait_fab(rng.range(0, 24));
+        if (rng.chance(20)) begin
+          ahb_queue(AHB_WRITE, REG_CONTROL, model.control ^ CONTROL_SERIAL);
+          ahb_queue(AHB_WRITE, REG_CONTROL, model.control);
+          ahb_wait();
+          writes += 2;
+        end else begin
+          reg_write(REG_CONTROL, model.control ^ CONTROL_SERIAL);
+          writes++;
+        end
+        if (fab_edge - start_edge > 20000) begin
+          fail($sformatf("serial_build toggles: %0d launches still waiting after 20000 cycles", model.pending_good()));
+          break;
+        end
+      end
+    end
+    serial_counting = 1'b0;
+
+    // Drain with the bit at 0, then count
+    reg_write(REG_CONTROL, model.control & ~CONTROL_SERIAL);
+    wait_quiet("serial_build toggled");
+    $display("NOTE serial_toggle: %0d launches, %0d writes of serial_build, bit at 1 in %0d of %0d cycles",
+             total, writes, serial_cycles, toggle_cycles);
+    if (dispatch_count - base != total || model.launches_accepted - accepted != total) begin
+      fail($sformatf("serial_build toggled: %0d launches sent, %0d accepted, %0d dispatched", total,
+                     model.launches_accepted - accepted, dispatch_count - base));
+    end
+    check_registers("serial_build toggled");
+    fixed_reads(read_trip);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run: nested
   // ---------------------------------------------------------------------------
@@ -4760,6 +4975,8 @@ module skipjack_kle_tb;
       "completion":   return 80000.0;
       "chase":        return 40000.0;
       "flagged":      return 40000.0;
+      "serial":       return 60000.0;
+      "serial_toggle": return 40000.0;
       "nested":       return 80000.0;
       "backpressure": return 120000.0;
       "errors":       return 80000.0;
@@ -4847,6 +5064,8 @@ module skipjack_kle_tb;
         "completion":   run_completion();
         "chase":        run_chase();
         "flagged":      run_flagged();
+        "serial":       run_serial();
+        "serial_toggle": run_serial_toggle();
         "nested":       run_nested();
         "backpressure": run_backpressure();
         "errors":       run_errors();
