diff -ruN a/model/skj_reference_model.sv b/model/skj_reference_model.sv
--- a/model/skj_reference_model.sv
+++ b/model/skj_reference_model.sv
@@ -24,6 +24,7 @@
   localparam bit [11:0] REG_READ_TAGS     = 12'h030;
   localparam bit [11:0] REG_ERROR_ADDR    = 12'h034;
   localparam bit [11:0] REG_RELEASE       = 12'h038;
+  localparam bit [11:0] REG_HELD_SLOTS    = 12'h03C;
 
   localparam bit [31:0] ID_VALUE      = 32'h534B_0001;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
@@ -308,6 +309,15 @@
     int  counter;
   } skj_count_event;
 
+  // Bounds of HELD_SLOTS from one change of the held slots on. The block
+  // shows a change only settle_ns after the model applies it.
+  typedef struct {
+    real time_ns;
+    real settle_ns;
+    int  low;
+    int  high;
+  } skj_held_change;
+
   // ---------------------------------------------------------------------------
   // Reference model
   // ---------------------------------------------------------------------------
@@ -321,6 +331,13 @@
     real held_dispatch_ns     = 10.0;
     real fabric_reset_ns      = -1.0e9;
 
+    // Cycles from a change of the held slots at the ports to the first
+    // HELD_SLOTS read that must show it, counted to the end of its data phase
+    int  held_fabric_cycles     = 8;
+    int  held_dispatch_cycles   = 12;
+    int  held_completion_cycles = 20;
+    int  held_release_cycles    = 4;
+
     bit [63:0] seed;
     real       fab_period_ns;
     int        read_tags;
@@ -361,6 +378,8 @@
     bit        snapshot_free [NUM_SLOTS];
     bit [3:0]  snapshot_gen [NUM_SLOTS];
     int        snapshot_span [NUM_SLOTS];
+    int        maybe_held_limit;
+    skj_held_change held_changes [$];
 
     // registers
     bit [31:0]      control;
@@ -394,6 +413,7 @@
       clear_count = 0;
       clear_count_span = 1;
       clear_ns = -1.0e9;
+      maybe_held_limit = 0;
       for (int s = 0; s < NUM_SLOTS; s++) begin
         allocated[s] = 0;
         completed[s] = 0;
@@ -415,6 +435,7 @@
       end
       reset_registers();
       se_reset_seen_known = 0;
+      note_held(0.0, 0);
     endfunction
 
     // -------------------------------------------------------------------------
@@ -717,11 +738,16 @@
     function void stale_release(bit [7:0] slot, bit [3:0] gen, real now, bit uncertain);
       if (generation_span[slot] != 0 || gen != generation[slot] - 4'd1) return;
       if (!held[slot] && !maybe_held[slot]) return;
-      if (held[slot]) maybe_held[slot] = uncertain;
-      else maybe_held[slot] = maybe_held[slot] && uncertain;
+      if (held[slot]) begin
+        maybe_held[slot] = uncertain;
+        if (uncertain) maybe_held_limit++;
+      end else begin
+        maybe_held[slot] = maybe_held[slot] && uncertain;
+      end
       held[slot] = 0;
       event_ns[slot] = now;
       free_by_ns[slot] = now + free_latency_cycles * fab_period_ns;
+      note_held(now, held_completion_cycles);
     endfunction
 
     // Release write to RELEASE. Only the present clear count releases. Near a
@@ -732,18 +758,24 @@
       bit       near_clear;
       bit       possible;
       bit       sure;
+      int       low;
+      int       high;
       ahead = value - clear_count;
       near_clear = now - clear_ns < event_latency_cycles * fab_period_ns;
       possible = int'(ahead) <= clear_count_span || (near_clear && value == clear_count - 8'd1);
       sure = ahead == 0 && clear_count_span == 0 && !near_clear;
       if (!possible) return;
+      held_bounds(low, high);
       for (int s = 0; s < NUM_SLOTS; s++) begin
         if (held[s] || maybe_held[s]) begin
           maybe_held[s] = !sure;
           held[s] = 0;
+          event_ns[s] = now;
           free_by_ns[s] = now + free_latency_cycles * fab_period_ns;
         end
       end
+      maybe_held_limit = sure ? 0 : high;
+      note_held(now, held_release_cycles);
     endfunction
 
     // A read of RELEASE while quiet gives the count exactly
@@ -761,6 +793,82 @@
       return count;
     endfunction
 
+    // HELD_SLOTS now. Slots only possibly held add at most the number of
+    // launches and events that could have held them.
+    function void held_bounds(output int low, output int high);
+      int maybe;
+      low = held_slots();
+      maybe = 0;
+      for (int s = 0; s < NUM_SLOTS; s++) begin
+        if (maybe_held[s] && !held[s]) maybe++;
+      end
+      high = low + ((maybe < maybe_held_limit) ? maybe : maybe_held_limit);
+    endfunction
+
+    function void note_held(real now, int cycles);
+      skj_held_change change;
+      change.time_ns = now;
+      change.settle_ns = cycles * fab_period_ns;
+      held_bounds(change.low, change.high);
+      held_changes.push_back(change);
+      while (held_changes.size() > 1 && held_changes[1].time_ns < now - 1000.0 * fab_period_ns) begin
+        void'(held_changes.pop_front());
+      end
+    endfunction
+
+    // HELD_SLOTS for a read whose data phase ended at the given time. While a
+    // change may not show yet, the values before it are accepted as well.
+    // STATUS bit 3 follows one cycle later, given as lag.
+    function void held_range(real at_ns, int lag_cycles, output int low, output int high);
+      int last;
+      int first;
+      last = -1;
+      foreach (held_changes[k]) begin
+        if (held_changes[k].time_ns <= at_ns) last = k;
+      end
+      if (last < 0) begin
+        held_bounds(low, high);
+        return;
+      end
+      first = last;
+      for (int k = 0; k <= last; k++) begin
+        if (held_changes[k].time_ns + held_changes[k].settle_ns + lag_cycles * fab_period_ns > at_ns) begin
+          first = (k > 0) ? k - 1 : 0;
+          break;
+        end
+      end
+      low = held_changes[last].low;
+      high = held_changes[last].high;
+      for (int k = first; k < last; k++) begin
+        if (held_changes[k].low < low) low = held_changes[k].low;
+        if (held_changes[k].high > high) high = held_changes[k].high;
+      end
+    endfunction
+
+    function string held_expected(int low, int high);
+      if (low == high) return $sformatf("%0d", low);
+      return $sformatf("%0d to %0d", low, high);
+    endfunction
+
+    // A HELD_SLOTS or STATUS read taken at any time, checked on the held slots
+    function string check_held_read(bit [11:0] address, bit [31:0] value, real at_ns);
+      int low;
+      int high;
+      if ((address & 12'hFFC) == REG_STATUS) begin
+        held_range(at_ns, 1, low, high);
+        if (value[31:4] != 0) return $sformatf("STATUS reads %08h, unlisted bits set", value);
+        if ((low > 0 && value[3] != 1'b1) || (high == 0 && value[3] != 1'b0)) begin
+          return $sformatf("STATUS slots-held bit reads %0d with %s slots held", value[3], held_expected(low, high));
+        end
+        return "";
+      end
+      held_range(at_ns, 0, low, high);
+      if (value[31:9] != 0 || int'(value) < low || int'(value) > high) begin
+        return $sformatf("HELD_SLOTS reads %0d, expected %s", value, held_expected(low, high));
+      end
+      return "";
+    endfunction
+
     // STATUS slots_held: 0 or 1 when the model knows it, 2 when either is allowed
     function int slots_held_bit();
       if (held_slots() > 0) return 1;
@@ -935,6 +1043,7 @@
       string      problem;
       int         front;
       real        bound;
+      bit         settled_held;
 
       slot = state[7:0];
       gen  = state[11:8];
@@ -973,11 +1082,13 @@
           problem = $sformatf("%s; held launch %0d has generation %0d on slot %0d, expected %0d (+%0d)",
                               problem, id, gen, slot, snapshot_gen[slot], snapshot_span[slot]);
         end else if (!allocated[slot]) begin
+          if (maybe_held[slot] && maybe_held_limit > 0) maybe_held_limit--;
           generation[slot] = gen + 4'd1;
           generation_span[slot] = 0;
           held[slot] = 1;
           maybe_held[slot] = 0;
           held_ns[slot] = fabric_reset_ns;
+          note_held(now, 0);
         end
         return problem;
       end
@@ -1048,6 +1159,7 @@
         end
       end
 
+      settled_held            = held[slot] || maybe_held[slot];
       allocated[slot]         = 1;
       completed[slot]         = 0;
       child_count[slot]       = 0;
@@ -1055,6 +1167,7 @@
       generation_span[slot]   = 0;
       held[slot]              = 0;
       maybe_held[slot]        = 0;
+      if (settled_held) note_held(now, 0);
       link_valid[slot]        = launch.linked;
       link_slot[slot]         = launch.parent_slot;
       link_gen[slot]          = launch.parent_gen;
@@ -1119,6 +1232,8 @@
     // dispatch port, so their generation is known only to one of two values
     // until the slot is next used. Such a slot is possibly held, and so is a
     // slot whose last completion event the clear may have dropped.
+    // At most one slot is held for each launch that may have been taken and
+    // for each slot whose event the clear may have dropped.
     function void clear_launch_state(real now, bit fabric);
       int  maybe_allocated;
       bit  maybe_taken;
@@ -1126,7 +1241,10 @@
       maybe_allocated = pending_good();
       maybe_taken = 0;
       foreach (pending[k]) begin
-        if (!launches[pending[k]].fails() && launches[pending[k]].reads_done()) maybe_taken = 1;
+        if (!launches[pending[k]].fails() && launches[pending[k]].reads_done()) begin
+          maybe_taken = 1;
+          maybe_held_limit++;
+        end
       end
       window = now - event_latency_cycles * fab_period_ns;
       clear_count = clear_count + 8'd1;
@@ -1140,6 +1258,7 @@
           generation_span[s] = 0;
           held[s] = !completed[s];
           maybe_held[s] = completed[s] && event_ns[s] >= window;
+          if (maybe_held[s]) maybe_held_limit++;
           held_ns[s] = now;
         end else if (!held[s]) begin
           if (maybe_allocated > 0 && generation_span[s] < 15) generation_span[s]++;
@@ -1147,6 +1266,7 @@
             maybe_held[s] = 1;
             held_ns[s] = now;
           end
+          if (event_ns[s] >= window) maybe_held_limit++;
         end
         allocated[s] = 0;
         completed[s] = 0;
@@ -1182,6 +1302,7 @@
       fabric_reset_ns = now;
       clear_launch_state(now, 1);
       reset_registers();
+      note_held(now, held_fabric_cycles);
     endfunction
 
     // Registers survive rst_se_n. Events seen at the ports shortly before it
@@ -1197,6 +1318,7 @@
       error_address.soften(window);
       clear_launch_state(now, 0);
       se_reset_seen = 1;
+      note_held(now, held_dispatch_cycles);
     endfunction
 
     function void both_reset(real now);
@@ -1211,8 +1333,10 @@
       end
       clear_count = 0;
       clear_count_span = 1;
+      maybe_held_limit = 0;
       reset_registers();
       se_reset_seen = 1;
+      note_held(now, held_fabric_cycles);
     endfunction
 
     function void reset_released(real now);
@@ -1331,6 +1455,8 @@
       int       counter;
       string    candidates;
       bit [7:0] ahead;
+      int       low;
+      int       high;
       counter = -1;
       case (address & 12'hFFC)
         REG_ID: if (value != ID_VALUE) return $sformatf("ID reads %08h, expected %08h", value, ID_VALUE);
@@ -1376,6 +1502,12 @@
             return $sformatf("ERROR_ADDR reads %08h, expected one of:%s", value, candidates);
           end
         end
+        REG_HELD_SLOTS: begin
+          held_bounds(low, high);
+          if (value[31:9] != 0 || int'(value) < low || int'(value) > high) begin
+            return $sformatf("HELD_SLOTS reads %0d, expected %s", value, held_expected(low, high));
+          end
+        end
         REG_RELEASE: begin
           ahead = value[7:0] - clear_count;
           if (value[31:8] != 0 || int'(ahead) > clear_count_span) begin
diff -ruN a/rtl/skipjack_kle.v b/rtl/skipjack_kle.v
--- a/rtl/skipjack_kle.v
+++ b/rtl/skipjack_kle.v
@@ -133,6 +133,7 @@
     wire [7:0]   release_count;
     wire [7:0]   clear_count;
     wire         slots_held;
+    wire [8:0]   held_slots;
 
     skj_registers #(
         .READ_TAGS (READ_TAGS)
@@ -172,6 +173,7 @@
         .live_slots              (live_slots),
         .clear_count             (clear_count),
         .slots_held              (slots_held),
+        .held_slots              (held_slots),
         .release_write           (release_write),
         .release_count           (release_count),
         .cfg_enable              (cfg_enable),
@@ -513,7 +515,8 @@
         .release_write           (release_write),
         .release_count           (release_count),
         .clear_count             (clear_count),
-        .slots_held              (slots_held)
+        .slots_held              (slots_held),
+        .held_slots              (held_slots)
     );
 
     // ==========================================================================
diff -ruN a/rtl/skj_registers.v b/rtl/skj_registers.v
--- a/rtl/skj_registers.v
+++ b/rtl/skj_registers.v
@@ -42,6 +42,7 @@
     input  wire [8:0]   live_slots,
     input  wire [7:0]   clear_count,
     input  wire         slots_held,
+    input  wire [8:0]   held_slots,
     output wire         release_write,
     output wire [7:0]   release_count,
 
@@ -65,6 +66,7 @@
     localparam WORD_READ_TAGS     = 12;
     localparam WORD_ERROR_ADDR    = 13;
     localparam WORD_RELEASE       = 14;
+    localparam WORD_HELD_SLOTS    = 15;
 
     localparam [31:0] BLOCK_ID = 32'h534B_0001;
 
@@ -316,6 +318,7 @@
             WORD_READ_TAGS:     read_data = READ_TAGS;
             WORD_ERROR_ADDR:    read_data = error_address;
             WORD_RELEASE:       read_data = {24'd0, clear_count_q};
+            WORD_HELD_SLOTS:    read_data = {23'd0, held_slots};
             default:            read_data = 32'd0;
         endcase
     end
diff -ruN a/rtl/skj_tracker.v b/rtl/skj_tracker.v
--- a/rtl/skj_tracker.v
+++ b/rtl/skj_tracker.v
@@ -46,7 +46,8 @@
     input  wire        release_write,
     input  wire [7:0]  release_count,
     output wire [7:0]  clear_count,
-    output wire        slots_held
+    output wire        slots_held,
+    output wire [8:0]  held_slots
 );
 
     localparam SLOTS         = 256;
@@ -112,6 +113,7 @@
     wire [SLOTS-1:0]   dec_trigger;
     wire [SLOTS-1:0]   free_now;
     wire [SLOTS-1:0]   held;
+    wire [SLOTS-1:0]   held_leave;
 
     wire        alloc_apply = write_fresh && !fab_clear;
 
@@ -239,6 +241,7 @@
 
                 assign generation[4*INDEX +: 4]  = slot_generation;
                 assign held[INDEX]               = slot_held;
+                assign held_leave[INDEX]         = slot_held && (gen_clear || (!fab_clear && (old_here || release_all)));
                 assign reg_hit[INDEX]            = reg_here;
                 assign cmpl_hit[INDEX]           = cmpl_here;
                 assign cmpl_trigger[INDEX]       = cmpl_here && idle_next;
@@ -488,4 +491,55 @@
     assign evt_reg_drop_generation = drop_gen_q;
     assign live_slots              = live_count;
 
+    // ==========================================================================
+    // Held slot count
+    // ==========================================================================
+
+    // The count is built from registered events and so runs one cycle behind
+    // the held bits, whose next state settles late in the cycle. It therefore
+    // reads as LIVE_SLOTS does, without a sample register. The slots that a
+    // clear of one domain holds are those allocated and not completed, which
+    // are counted ahead of the clear, also one cycle behind.
+    reg [GROUPS-1:0] group_return;
+    reg              alloc_seen;
+    reg              gen_clear_seen;
+    reg              release_seen;
+    reg [8:0]        incomplete_count;
+    reg [8:0]        held_count;
+
+    // A group's flag is set whenever one of its held slots leaves the held
+    // state. Only a return by an old completion moves the count through it,
+    // since a clear and a release set the count themselves and come first.
+    integer returning;
+    always @(posedge clk_fab) begin
+        for (returning = 0; returning < GROUPS; returning = returning + 1) begin
+            group_return[returning] <= |held_leave[16*returning +: 16];
+        end
+        alloc_seen     <= alloc_apply;
+        gen_clear_seen <= gen_clear;
+        release_seen   <= release_all;
+    end
+
+    always @(posedge clk_fab) begin
+        if (clear_seen) begin
+            incomplete_count <= 9'd0;
+        end else begin
+            incomplete_count <= incomplete_count + {8'd0, alloc_seen} - {8'd0, completion_q};
+        end
+    end
+
+    always @(posedge clk_fab) begin
+        if (gen_clear_seen) begin
+            held_count <= 9'd0;
+        end else if (clear_seen) begin
+            held_count <= held_count + incomplete_count;
+        end else if (release_seen) begin
+            held_count <= 9'd0;
+        end else if (|group_return) begin
+            held_count <= held_count - 9'd1;
+        end
+    end
+
+    assign held_slots = held_count;
+
 endmodule
diff -ruN a/tb/skipjack_kle_tb.sv b/tb/skipjack_kle_tb.sv
--- a/tb/skipjack_kle_tb.sv
+++ b/tb/skipjack_kle_tb.sv
@@ -518,6 +518,7 @@
   int         r_latency_min         = 64;
   int         r_latency_max         = 64;
   bit         r_withhold            = 1'b0;
+  int         r_hold_from           = 32'h7FFF_FFFF;
   int         ar_ready_percent      = 100;
   bit         ar_hold_low           = 1'b0;
   int         ar_low_left           = 0;
@@ -653,6 +654,12 @@
     if (ar_low_on_r_percent > 0 && ar_low_left == 0 && rng.chance(ar_low_on_r_percent)) ar_low_left = 6;
   endfunction
 
+  // Reads of launches accepted from r_hold_from on are kept back
+  function automatic bit read_kept_back(read_item_t item);
+    if (item.launch < 0 || !model.launches.exists(item.launch)) return 1'b0;
+    return model.launches[item.launch].accept_order >= r_hold_from;
+  endfunction
+
   function automatic void choose_response();
     int  picks [$];
     bit  others;
@@ -668,7 +675,8 @@
     others = 1'b0;
     foreach (read_queue[k]) if (!read_queue[k].late) others = 1'b1;
     foreach (read_queue[k]) begin
-      if (read_queue[k].due_edge <= fab_edge + 1 && (!read_queue[k].late || !others)) picks.push_back(k);
+      if (read_queue[k].due_edge <= fab_edge + 1 && (!read_queue[k].late || !others) &&
+          !read_kept_back(read_queue[k])) picks.push_back(k);
     end
     if (picks.size() == 0) return;
     pick = (r_mode == R_FIXED) ? picks[0] : picks[rng.range(0, picks.size() - 1)];
@@ -772,6 +780,9 @@
   int           ahb_issued         = 0;
   int           ahb_completed      = 0;
   int           ahb_wait_states    = 0;
+  bit           ahb_read_timing    = 1'b0;
+  real          ahb_read_times [$];
+  real          ahb_write_ns       = 0.0;
 
   function automatic void ahb_agent();
     ahb_request_t request;
@@ -782,9 +793,11 @@
     if (ahb_data_active) begin
       if (ahb_data_request.kind == AHB_READ) begin
         ahb_read_data.push_back(ahb_hrdata);
+        if (ahb_read_timing) ahb_read_times.push_back($realtime);
       end else begin
         model.register_write(ahb_data_request.address[11:0], ahb_data_request.data, $realtime);
         control_edge = fab_edge;
+        ahb_write_ns = $realtime;
       end
       ahb_completed++;
     end
@@ -810,14 +823,21 @@
     end
   endfunction
 
-  // Transfers cut by the interface reset are dropped
+  // Transfers cut by the interface reset are dropped, and a timed read is
+  // marked with a negative time
   function automatic void ahb_bus_reset();
     if (ahb_data_active) begin
-      if (ahb_data_request.kind == AHB_READ) ahb_read_data.push_back(32'd0);
+      if (ahb_data_request.kind == AHB_READ) begin
+        ahb_read_data.push_back(32'd0);
+        if (ahb_read_timing) ahb_read_times.push_back(-1.0);
+      end
       ahb_completed++;
     end
     if (ahb_address_active) begin
-      if (ahb_address_request.kind == AHB_READ) ahb_read_data.push_back(32'd0);
+      if (ahb_address_request.kind == AHB_READ) begin
+        ahb_read_data.push_back(32'd0);
+        if (ahb_read_timing) ahb_read_times.push_back(-1.0);
+      end
       ahb_completed++;
     end
     ahb_address_active = 1'b0;
@@ -3536,6 +3556,331 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: held_slots
+  // ---------------------------------------------------------------------------
+  localparam int HELD_NO_EVENT   = 0;
+  localparam int HELD_FAB        = 1;
+  localparam int HELD_SE         = 2;
+  localparam int HELD_BOTH       = 3;
+  localparam int HELD_WRITE      = 4;
+  localparam int HELD_COMPLETION = 5;
+
+  bench_kernel held_target;
+  bit [31:0]   held_release_value = '0;
+  int          held_first         = 0;
+  int          held_last          = 0;
+
+  // A launch between its last read and its dispatch may hold a slot that
+  // the model cannot name. Launches are dispatched in ring order, so every
+  // launch older than the held-back reads must be gone as well.
+  function automatic bit launch_near_dispatch();
+    skj_launch launch;
+    foreach (model.pending[k]) begin
+      launch = model.launches[model.pending[k]];
+      if (!launch.fails() && (launch.reads_done() || launch.accept_order < r_hold_from)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Completions pause and the reads of new launches are kept back while
+  // packets still flow, so that the next clear holds exactly the launches
+  // seen running
+  task automatic calm_before_reset(string what);
+    int waited;
+    cmpl_pause = 1'b1;
+    r_hold_from = model.launches_accepted;
+    wait_fab(model.event_latency_cycles + 20);
+    waited = 0;
+    while (launch_near_dispatch() || cmpl_presenting) begin
+      @(fab_tick);
+      waited++;
+      if (waited > 2000) give_up($sformatf("%s: launches still on their way to dispatch", what));
+    end
+  endtask
+
+  task automatic start_held_kernels(int group, int count);
+    kernel_plan_t plan;
+    int           ids [$];
+    plan = plan_of(5);
+    plan.hold = 1'b1;
+    plan.group = group;
+    for (int k = 0; k < count; k++) ids.push_back(send_root(plain_options(), plan));
+    foreach (ids[k]) wait_running(ids[k], 4000);
+  endtask
+
+  function automatic int held_kernels(int group);
+    int count;
+    count = 0;
+    foreach (running[k]) begin
+      if (running[k].hold && running[k].plan.group == group) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic void drop_group(int group);
+    for (int k = running.size() - 1; k >= 0; k--) begin
+      if (running[k].plan.group == group) running.delete(k);
+    end
+  endfunction
+
+  task automatic held_event(int kind);
+    case (kind)
+      HELD_FAB: pulse_fab_reset(0.3);
+      HELD_SE:  pulse_se_reset(0.3);
+      HELD_BOTH: begin
+        stream_remaining = 0;
+        pulse_both_resets(0.3);
+        expect_pkt_ready(25, "both resets");
+        expect_cmpl_ready(40, "both resets");
+      end
+      HELD_COMPLETION: release_kernel(held_target);
+      default: ;
+    endcase
+  endtask
+
+  // Reads alternate between HELD_SLOTS and STATUS, and each is checked
+  // against the model at the edge that ends its data phase. The event falls
+  // after the first quarter of them. Reads left waiting in a fabric reset
+  // start in its last cycle, so the first of them is the first data phase
+  // after it. An exact row needs the model to be exact at its last read, and
+  // after a fabric reset also at its first read.
+  task automatic held_reads(int count, int kind, bit exact, string what);
+    bit [11:0] offsets [$];
+    bit [31:0] values [$];
+    real       times [$];
+    real       event_ns;
+    real       rise_ns;
+    int        low;
+    int        high;
+    int        status_low;
+    int        status_high;
+    int        first_after;
+    int        changed_at;
+    int        cut;
+    string     problem;
+    string     label;
+
+    for (int k = 0; k < count; k++) begin
+      offsets.push_back((k % 2 == 0) ? REG_HELD_SLOTS : REG_STATUS);
+    end
+    ahb_read_times.delete();
+    ahb_read_timing = 1'b1;
+    foreach (offsets[k]) begin
+      if (kind == HELD_WRITE && k == count / 4) ahb_queue(AHB_WRITE, REG_RELEASE, held_release_value);
+      ahb_queue(AHB_READ, {20'd0, offsets[k]}, 32'h0);
+    end
+    event_ns = -1.0;
+    rise_ns = -1.0;
+    if (kind != HELD_NO_EVENT && kind != HELD_WRITE) begin
+      wait_fab(count / 4);
+      fork
+        held_event(kind);
+        begin
+          if (kind == HELD_FAB || kind == HELD_BOTH) begin
+            #(0.3 + reset_length_ns - 0.5);
+            ahb_start_in_reset = 1'b1;
+          end
+        end
+        begin
+          case (kind)
+            HELD_SE: begin
+              wait (rst_se_n === 1'b0);
+              event_ns = $realtime;
+              wait (rst_se_n === 1'b1);
+              rise_ns = $realtime;
+            end
+            HELD_COMPLETION: begin
+              int sent;
+              sent = completions_sent;
+              wait (completions_sent != sent);
+              event_ns = $realtime;
+            end
+            default: begin
+              wait (rst_fab_n === 1'b0);
+              event_ns = $realtime;
+              wait (rst_fab_n === 1'b1);
+              rise_ns = $realtime;
+            end
+          endcase
+        end
+      join
+    end
+    ahb_wait();
+    ahb_start_in_reset = 1'b0;
+    ahb_read_timing = 1'b0;
+    if (kind == HELD_WRITE) event_ns = ahb_write_ns;
+    foreach (offsets[k]) begin
+      values.push_back(ahb_read_data.pop_front());
+      times.push_back(ahb_read_times.pop_front());
+    end
+
+    // Every read against the model
+    first_after = -1;
+    cut = 0;
+    foreach (offsets[k]) begin
+      if (times[k] < 0.0) begin
+        cut++;
+        continue;
+      end
+      label = "";
+      if (first_after < 0 && rise_ns >= 0.0 && times[k] > rise_ns) begin
+        first_after = k;
+        label = ", first after the reset";
+      end
+      problem = model.check_held_read(offsets[k], values[k], times[k]);
+      if (problem != "") fail($sformatf("%s: read %0d at %0.3f ns%s: %s", what, k, times[k], label, problem));
+    end
+    if (rise_ns >= 0.0 && first_after < 0) fail($sformatf("%s: no read completed after the reset", what));
+
+    // STATUS bit 3 against the HELD_SLOTS read one cycle before it
+    for (int k = 0; k + 1 < count; k += 2) begin
+      if (times[k] < 0.0 || times[k + 1] < 0.0) continue;
+      model.held_range(times[k], 0, low, high);
+      model.held_range(times[k + 1], 1, status_low, status_high);
+      if (low == high && status_low == low && status_high == low && values[k + 1][3] != (values[k] != 0)) begin
+        fail($sformatf("%s: STATUS bit 3 reads %0d in read %0d right after HELD_SLOTS reads %0d", what,
+                       values[k + 1][3], k + 1, values[k]));
+      end
+    end
+
+    // The rows meant to be exact must be so for the model too
+    if (exact) begin
+      model.held_range(times[count - 2], 0, low, high);
+      if (low != high) fail($sformatf("%s: model gives %0d to %0d held slots at the end of the row", what, low, high));
+      if (first_after >= 0 && kind != HELD_SE) begin
+        model.held_range(times[first_after], (first_after % 2 == 1) ? 1 : 0, low, high);
+        if (low != high) fail($sformatf("%s: model gives %0d to %0d held slots at the first read after the reset", what, low, high));
+      end
+    end
+
+    // The first HELD_SLOTS read that shows the final value, from the event
+    held_first = -1;
+    held_last = int'(values[count - 2]);
+    changed_at = -1;
+    for (int k = 0; k < count; k += 2) begin
+      if (times[k] < 0.0) continue;
+      if (held_first < 0) held_first = int'(values[k]);
+      if (changed_at < 0 && event_ns >= 0.0 && times[k] > event_ns && int'(values[k]) == held_last) changed_at = k;
+    end
+    model.held_range(times[count - 2], 0, low, high);
+    label = (low == high) ? "" : $sformatf(", model %0d to %0d at the end", low, high);
+    if (changed_at >= 0 && held_first != held_last) begin
+      $display("NOTE %s: HELD_SLOTS %0d to %0d, shown by a read ending %0.1f cycles after the event, %0d reads cut%s",
+               what, held_first, held_last, (times[changed_at] - event_ns) / fab_period_ns, cut, label);
+    end else begin
+      $display("NOTE %s: HELD_SLOTS %0d to %0d%s", what, held_first, held_last, label);
+    end
+  endtask
+
+  // Launches held across rst_fab_n alone, counted exactly, then returned
+  // by their old completions in traffic
+  task automatic held_fabric_round();
+    start_held_kernels(120, 12);
+    held_reads(16, HELD_NO_EVENT, 1'b1, "traffic before rst_fab_n");
+    calm_before_reset("rst_fab_n");
+    held_reads(40, HELD_FAB, 1'b1, "rst_fab_n in traffic");
+    if (held_last < 12) fail($sformatf("HELD_SLOTS reads %0d after rst_fab_n with 12 held launches running", held_last));
+    r_hold_from = 32'h7FFF_FFFF;
+    wait_fab(20);
+    cmpl_pause = 1'b0;
+    held_reads(48, HELD_NO_EVENT, 1'b0, "old completions after rst_fab_n");
+    wait_fab(400);
+    held_reads(8, HELD_NO_EVENT, 1'b1, "old completions returned");
+    held_target = null;
+    foreach (running[k]) begin
+      if (running[k].hold && running[k].plan.group == 120) held_target = running[k];
+    end
+    if (held_target == null) give_up("no held launch left to complete");
+    held_reads(40, HELD_COMPLETION, 1'b1, "one old completion");
+    for (int k = 0; k < 5; k++) void'(release_one(120));
+    wait_fab(100);
+    held_reads(8, HELD_NO_EVENT, 1'b1, "six old completions");
+  endtask
+
+  // Launches held across rst_se_n alone, and a release write of the count
+  // from before it, which must leave them held
+  task automatic held_dispatch_round();
+    bit [31:0] old_count;
+    string     problem;
+    reg_read(REG_RELEASE, old_count);
+    problem = model.check_register(REG_RELEASE, old_count);
+    if (problem != "") fail($sformatf("clear count before rst_se_n: %s", problem));
+    else model.resync_clear_count(old_count[7:0]);
+    start_held_kernels(121, 8);
+    calm_before_reset("rst_se_n");
+    held_reads(48, HELD_SE, 1'b1, "rst_se_n in traffic");
+    r_hold_from = 32'h7FFF_FFFF;
+    cmpl_pause = 1'b0;
+    held_reads(48, HELD_NO_EVENT, 1'b0, "old completions after rst_se_n");
+    wait_fab(400);
+    held_release_value = old_count;
+    held_reads(16, HELD_WRITE, 1'b1, "RELEASE of the count from before rst_se_n");
+    if (held_last == 0 || held_last != held_first) begin
+      fail($sformatf("HELD_SLOTS %0d to %0d after a RELEASE write of the count from before rst_se_n",
+                     held_first, held_last));
+    end
+  endtask
+
+  // Both resets together clear every held slot, from traffic
+  task automatic held_both_round();
+    kernel_plan_t plan;
+    held_reads(16, HELD_NO_EVENT, 1'b1, "traffic before both resets");
+    if (held_last != held_kernels(120) + held_kernels(121)) begin
+      fail($sformatf("HELD_SLOTS reads %0d with %0d launches held", held_last, held_kernels(120) + held_kernels(121)));
+    end
+    held_reads(40, HELD_BOTH, 1'b1, "both resets in traffic");
+    if (held_last != 0) fail($sformatf("HELD_SLOTS reads %0d after both resets", held_last));
+    wait_fab(30);
+    check_registers("held slots after both resets");
+    plan = plan_of(40);
+    start_stream(300, 20, plan, 20, 80, 48);
+  endtask
+
+  // rst_fab_n alone with completions and dispatches in flight, which the
+  // model can only bound, then the release of the present count
+  task automatic held_traffic_round();
+    bit [31:0] count;
+    string     problem;
+    start_held_kernels(122, 6);
+    wait_fab(200);
+    held_reads(40, HELD_FAB, 1'b0, "rst_fab_n with completions in flight");
+    if (held_last < 6) fail($sformatf("HELD_SLOTS reads %0d after rst_fab_n with 6 held launches running", held_last));
+    wait_fab(200);
+    held_reads(16, HELD_NO_EVENT, 1'b0, "traffic after rst_fab_n");
+    stream_remaining = 0;
+    drop_group(122);
+    wait_quiet("held slots before the release");
+    check_registers("held slots before the release");
+    reg_read(REG_RELEASE, count);
+    problem = model.check_register(REG_RELEASE, count);
+    if (problem != "") fail($sformatf("clear count before the release: %s", problem));
+    else model.resync_clear_count(count[7:0]);
+    held_release_value = count;
+    held_reads(16, HELD_WRITE, 1'b1, "RELEASE of the present count");
+    if (held_first < 6 || held_last != 0) fail($sformatf("HELD_SLOTS %0d to %0d around the release write", held_first, held_last));
+  endtask
+
+  task automatic run_held_slots();
+    kernel_plan_t plan;
+    se_reset_kills_kernels = 1'b0;
+    wait_quiet("held slots setup");
+    release_held_slots("held slots setup");
+    r_mode = R_RANDOM;
+    r_latency_min = 20;
+    r_latency_max = 80;
+    disp_ready_percent = 100;
+    plan = plan_of(40);
+    start_stream(600, 20, plan, 20, 80, 48);
+    held_fabric_round();
+    held_dispatch_round();
+    held_both_round();
+    held_traffic_round();
+    short_reads(1'b0);
+    wait_quiet("held slots end");
+    check_registers("held slots end");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
   task automatic run_fab_clock();
@@ -3573,6 +3918,7 @@
       "reset_se":     return 150000.0;
       "reset_both":   return 60000.0;
       "gen_wrap":     return 40000.0;
+      "held_slots":   return 40000.0;
       default:        return 100000.0;
     endcase
   endfunction
@@ -3651,6 +3997,7 @@
         "reset_se":     run_reset_se();
         "reset_both":   run_reset_both();
         "gen_wrap":     run_gen_wrap();
+        "held_slots":   run_held_slots();
         default:        fail($sformatf("no run named %s", run_names[k]));
       endcase
     end
