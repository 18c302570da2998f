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
index d422ffb..1f046dd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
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
@@ -1020,3 +1031,233 @@ read:
 
 The first three lines are from 1.25 ns and the last from 1.000 ns.
 
+
+=====================
+10. Serial build
+=====================
+
+Release 3.1 adds CONTROL bit 1, ``serial_build`` (Interface Specification,
+section 8.3). At 1 the materializer builds one launch at a time, and a fabric
+reset returns the bit to 0 (Specification, section 4.6.1). The steps serial
+and serial_toggle check the bit. Every other step runs with the bit at its
+reset value, so the launch goals and the design rates of section 4 are judged
+with the shared build. The steps workload, workload_trip80 and flagged fail
+when they start with the bit at 1 in the model, which only a step that leaves
+the bit set could cause. Both serial steps end with the bit at 0.
+
+The reference model reads bit 1 back and bits 3:2 as 0, and resets the bit
+with the other CONTROL fields. It needs no rule for the build order, because
+the bit changes only the timing of the launches.
+
+10.1 Steps
+----------
+
+The step serial first reads CONTROL after the power-on reset and then writes
+it and reads it back with the values of the following table.
+
+===============  ===============  ==========================================
+Written          Read             Case
+===============  ===============  ==========================================
+None             ``0x0000_0001``  Reset value after both pins
+``0x0000_0003``  ``0x0000_0003``  Bit 1 set
+``0xFFFF_FFFF``  ``0x0000_07F3``  Every bit, bits 3:2 and 31:11 read 0
+``0x0000_000D``  ``0x0000_0001``  Bits 3:2 without bit 1
+``0x0000_000F``  ``0x0000_0003``  Bits 3:1
+``0x0000_0002``  ``0x0000_0002``  Bit 1 with enable at 0
+``0x0000_0003``  ``0x0000_0003``  Enable restored
+===============  ===============  ==========================================
+
+rst_se_n alone is then asserted, and CONTROL must still read
+``0x0000_0003``. With the bit at 1 the step runs 320 unflagged launches as
+the workload step does and 200 flagged launches as the flagged step does, at
+the fixed trip. The unflagged interval is taken over launches 48 to 304 and
+the flagged interval over launches 40 to 192, and both are printed as figures
+(section 4). The flagged interval must lie within the 5% of section 5 of
+the specification's 6.0 cycles in either direction (5.700 to 6.300), so a
+block that ignores the bit fails as well as one that waits too long. That
+value is the constant ``SERIAL_FLAGGED_INTERVAL`` of the bench. The unflagged interval must not be
+more than 5% under 4 cycles, the fastest start that section 4.6.1 allows.
+
+Next, 48 launches at random read latencies of 16 to 110 cycles, half of them
+flagged, carry a bad kernel-object pointer, a read-1 error and a bad
+grid-size pointer in every eight, so failed launches reach the ring head
+between good ones while the bit is 1. Last, rst_fab_n alone and then both
+resets are asserted with the bit at 1, and CONTROL must read
+``0x0000_0001`` after each.
+
+The step serial_toggle sends 400 flagged launches at the fixed trip and then
+200 launches, 60% of them flagged, at random latencies of 16 to 110 cycles.
+While any launch waits, CONTROL is written with bit 1 inverted after a random
+wait of 0 to 24 cycles. One write in five is followed in the next cycle by a
+second write that restores the bit, so the bit changes for a single cycle.
+With seeds 1 to 3 the bit was written 260 to 277 times and was 1 in 45% to
+54% of the cycles. The bit is then written to 0 and the block drained, and
+exactly 600 launches must have been accepted and dispatched. The scoreboard
+checks the order and all 512 bits of every dispatch as in every other step,
+so a launch that is lost, repeated or changed at a change of the bit fails
+the step.
+
+10.2 Launch intervals with the bit at 1
+---------------------------------------
+
+The intervals measured with the bit at 1 under Verilator, with the step run
+alone, are given in the following table in clk_fab cycles.
+
+==========  ====  =========  =======
+clk_fab     Seed  Unflagged  Flagged
+==========  ====  =========  =======
+1.25 ns     1     4.481      5.963
+1.25 ns     2     4.409      5.963
+1.25 ns     3     4.528      5.958
+1.000 ns    1     4.543      5.961
+1.000 ns    2     4.527      5.967
+1.000 ns    3     4.578      5.961
+==========  ====  =========  =======
+
+In run 4 of the design files, where the step follows chase and flagged, seed
+1 gives 4.581 and 5.958 cycles at 1.25 ns and 4.547 and 5.961 cycles at
+1.000 ns. The four-state simulator gives 4.547 and 5.958 cycles at 1.25 ns
+and 4.613 and 5.961 cycles at 1.000 ns. The flagged interval varies by less
+than 0.01 cycles, and the unflagged one by 0.17 cycles with the seed.
+
+Section 4.6.1 gives one flagged launch every 5 cycles at best, and two
+cycles more for a build whose reads meet the writes of read 1 and read 3 of
+a later launch on the low staging macro. The starts of the flagged stream were
+traced under the four-state simulator (1.000 ns, seed 1) with a monitor
+bound into the materializer and the resolver, kept outside the repository.
+The intervals between starts are given in the following table, with the R-path
+writes that took the low macro from the materializer in that interval.
+
+========  ========  =================================================
+Interval  Launches  R-path writes that won the low staging macro
+========  ========  =================================================
+5         114       None
+6         5         Read 1 (3), read 3 (2)
+7         75        Read 1 then read 3 (74), read 3 then read 1 (1)
+8         11        Read 3, read 1 and read 3
+9         3         None, cause not traced
+========  ========  =================================================
+
+Read 3 is issued right behind its read 1, so at the fixed trip it also
+returns right behind it, and its write takes the low macro in the next
+cycle. Most launches that are held back therefore lose two cycles, one to
+each read. The first version of section 4.6.1 counted the read-1 writes
+alone, and this trace led to its present rule. The share of builds that
+are held back, a little under half, is measured, not derived, so the
+specification's figure of 6 cycles rests on this run as well as on the
+stage counts.
+
+10.3 Changed checks and constants
+---------------------------------
+
+The checks, constants and runs that release 3.1 of the bench changes are given
+in the following table. No allowance of section 5 is changed.
+
+=================================  ==============================  ====================================  ===========================================
+Item                               Before                          After                                 Reason
+=================================  ==============================  ====================================  ===========================================
+CONTROL mask of the model          ``0x0000_07F1``                 ``0x0000_07F3``                       Bit 1 is RW, bits 3:2 read 0
+                                                                                                         (Interface Specification, section 8.3)
+CONTROL reset value of the model   ``0x0000_0001``                 ``0x0000_0001``, bit 1 at 0           A fabric reset clears the bit
+``SERIAL_FLAGGED_INTERVAL``        None                            6.0 cycles, within 5% both ways       Flagged interval with the bit at 1
+                                                                                                         (Specification, section 4.6.1)
+``SERIAL_LAUNCH_FLOOR``            None                            4 cycles, fails under 3.800           Fastest unflagged start with the bit at 1
+                                                                                                         (Specification, section 4.6.1)
+Design rate tolerance              5%, upper bound only            5%, also a lower bound for the two    A block that ignores the bit is faster,
+                                                                   serial intervals                      not slower
+Shared-build check                 None                            workload, workload_trip80 and         The launch goals assume the bit at 0
+                                                                   flagged fail with the bit at 1
+Launch count after the toggles     None                            600 accepted and 600 dispatched       The step ends with every launch
+                                                                                                         dispatched once
+Run 4 of the 3.1 design files      ``+test=chase,flagged``         ``+test=chase,flagged,serial``        Keeps twelve runs
+Run 6 of the 3.1 design files      ``+test=backpressure``          ``+test=backpressure,serial_toggle``  Keeps twelve runs
+Watchdog of the new steps          None                            60 µs (serial), 40 µs                 About ten and eight times the 6 µs and
+                                                                   (serial_toggle)                       5 µs that the steps take at 1.25 ns
+Steps of ``make bench``            20                              20                                    The new steps run from the 3.1 design
+                                                                                                         files alone
+=================================  ==============================  ====================================  ===========================================
+
+Under Verilator the serial step takes 0.20 s and serial_toggle 0.15 s at
+1.25 ns. Runs 4 and 6 simulate 14 µs each at 800 MHz (9 and 10 µs before) and
+11 µs each at 1.0 GHz (7 and 8 µs), and the twelve runs of each design file
+took 14.1 s (800 MHz) and 12.7 s (1.0 GHz) together, well within the 40 s
+of sign-off. Sign-off's design and bench checks alone (``--only
+design,bench``), with a configuration that names the design files of release
+3.1, passed in both grades with 14 of 14 and 16 of 16 items, and gave the
+same figures as these runs.
+
+10.4 Faults
+-----------
+
+Each new check was seen to fail on a copy of the patched RTL with one fault,
+as given in the following table. ``make eco-bench-faults`` applies each case
+of ``tests/cases/`` to a copy of ``build/eco/src``, builds the bench under
+Verilator, runs the step named in the case at 1.25 ns with seed 1 and fails
+unless the step fails with the line that the case names.
+
+=========================================  ===============================================  =============  ==================================================
+Case (``tests/cases/``)                    Fault in the patched RTL                         Step           First failure, 1.25 ns, seed 1
+=========================================  ===============================================  =============  ==================================================
+``serial_build_ignored.sed``               The materializer never waits                     serial         Unflagged interval 3.475 cycles, under 3.800, and
+                                                                                                           flagged 4.574 cycles, outside 5.662 to 6.258
+``serial_build_inverted.sed``              The materializer waits at 0 and not at 1         serial         The same as the case above
+``serial_build_late.sed``                  A start waits one cycle more after the entry     serial         Flagged interval 6.837 cycles, outside 5.662 to
+                                           empties                                                         6.258 (unflagged 5.803 cycles passes)
+``serial_toggle_drops_launch.sed``         The slot write is lost in the cycle after a      serial_toggle  Launch 1 skipped, and 600 launches accepted with
+                                           change of the bit                                               555 dispatched
+``serial_build_kept_in_reset.sed``         rst_fab_n leaves the bit as it was               serial         CONTROL reads ``0x0000_0003`` after rst_fab_n and
+                                                                                                           after both resets
+``serial_build_reset_to_1.sed``            rst_fab_n sets the bit to 1                      serial         CONTROL reads ``0x0000_0003`` after power-on
+``serial_build_cleared_by_se_reset.sed``   rst_se_n alone clears the bit                    serial         CONTROL reads ``0x0000_0001`` after rst_se_n alone
+``serial_build_read_at_bit2.sed``          CONTROL returns the bit in bit 2                 serial         CONTROL reads ``0x0000_0005`` after a write of
+                                                                                                           ``0x0000_0003``
+=========================================  ===============================================  =============  ==================================================
+
+The lines of these failures are given below, in the order of the table. The
+drop case prints more than 30 failures, so its count line was taken from a
+second run of the same build with ``+print_limit=5000``. These runs were
+made on the first RTL of the patch, whose wait gated the head's ready bit
+and let failed launches pass, and with the first band of the flagged
+interval, 5.96 cycles within 5% (5.662 to 6.258), before the RTL took the
+form of the ECO and the band the specification's 6.0 cycles. Each faulty
+interval lies outside both bands. The eight cases were applied to the final
+RTL and each still changes it, but they have not been run on it.
+
+.. code-block:: text
+
+   BENCH FAIL at 1829.375 ns (serial): unflagged launch interval 3.475 cycles with serial_build at 1 is under 3.800
+   BENCH FAIL at 3416.875 ns (serial): flagged launch interval 4.574 cycles with serial_build at 1 is outside 5.662 to 6.258
+   BENCH FAIL at 4919.375 ns (serial): flagged launch interval 6.837 cycles with serial_build at 1 is outside 5.662 to 6.258
+   BENCH FAIL at 286.800 ns (serial_toggle): launch 1 was skipped (dispatch of launch 2 came first); launch 2 got slot 1 although slot 0 was free since 69.6 ns
+   BENCH FAIL at 26829.375 ns (serial_toggle): serial_build toggled: 600 launches sent, 600 accepted, 555 dispatched
+   BENCH FAIL at 5159.375 ns (serial): serial_build after rst_fab_n: CONTROL reads 00000003, expected 00000001
+   BENCH FAIL at 85.625 ns (serial): serial_build after power-on: CONTROL reads 00000003, expected 00000001
+   BENCH FAIL at 231.875 ns (serial): CONTROL reads 00000001 after rst_se_n alone, expected 00000003
+   BENCH FAIL at 93.125 ns (serial): serial_build set: CONTROL reads 00000005 after a write of 00000003, expected 00000003
+
+The inverted case also fails the steps of release 3.0, which run with the bit
+at 0. Under the four-state simulator workload measured 4.513 cycles against
+its design rate of 4.000 and flagged 5.963 cycles against 4.467.
+
+10.5 Limits
+-----------
+
+The serial steps have the following limits.
+
+* A write of CONTROL acts on starts from the cycle after its data phase. The
+  bench sees only dispatches, so it checks this cycle only through the
+  intervals and the order of the launches.
+* The unflagged interval is checked against its floor alone. A block that
+  waits a cycle too long passes it (5.803 cycles on the late case of section
+  10.4) and fails only the flagged check.
+* The toggle step checks that every launch arrives once, in order and intact.
+  It does not check that each start obeyed the value of the bit in its
+  cycle.
+* ``SERIAL_FLAGGED_INTERVAL`` holds the interval of this RTL, whose R-path
+  writes win the low staging macro. A change of that arbitration would move
+  the interval within the rule of section 4.6.1 and fail the step.
+* The shared-build check of section 10.3 has never failed. No fault of the
+  RTL can make it fail, only a step that leaves the bit at 1.
+* The steps run only from the design files of release 3.1. The seed campaign
+  (``make bench-campaign``) and ``make launch-table`` read ``design.json``
+  and ``design_1ghz.json``, so they do not run them.
diff --git a/tb/skipjack_kle_tb.sv b/tb/skipjack_kle_tb.sv
index ff8fdca..084a854 100644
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
@@ -2056,6 +2064,214 @@ module skipjack_kle_tb;
     check_registers("mixed stream");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Run: serial
+  // ---------------------------------------------------------------------------
+  // Flagged launch interval with CONTROL serial_build at 1, in clk_fab cycles,
+  // as the specification gives it. A launch starts every 5 cycles at best,
+  // and the R-path writes of read 1 and read 3 that take the low staging
+  // macro hold back about two in five by two cycles.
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
@@ -4760,6 +4976,8 @@ module skipjack_kle_tb;
       "completion":   return 80000.0;
       "chase":        return 40000.0;
       "flagged":      return 40000.0;
+      "serial":       return 60000.0;
+      "serial_toggle": return 40000.0;
       "nested":       return 80000.0;
       "backpressure": return 120000.0;
       "errors":       return 80000.0;
@@ -4847,6 +5065,8 @@ module skipjack_kle_tb;
         "completion":   run_completion();
         "chase":        run_chase();
         "flagged":      run_flagged();
+        "serial":       run_serial();
+        "serial_toggle": run_serial_toggle();
         "nested":       run_nested();
         "backpressure": run_backpressure();
         "errors":       run_errors();
