// ------------------------------------------------------------------------------
// skj_reference_model.sv -- transaction-level reference model of the launch engine
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

package skj_reference_model;

  // ---------------------------------------------------------------------------
  // Register map and formats
  // ---------------------------------------------------------------------------
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_LAUNCHES      = 12'h00C;
  localparam bit [11:0] REG_FAILED        = 12'h010;
  localparam bit [11:0] REG_BAD_PACKETS   = 12'h014;
  localparam bit [11:0] REG_COMPLETIONS   = 12'h018;
  localparam bit [11:0] REG_STALE         = 12'h01C;
  localparam bit [11:0] REG_REG_DROPS     = 12'h020;
  localparam bit [11:0] REG_KERNEL_ERRORS = 12'h024;
  localparam bit [11:0] REG_ERROR_LOG     = 12'h028;
  localparam bit [11:0] REG_LIVE_SLOTS    = 12'h02C;
  localparam bit [11:0] REG_READ_TAGS     = 12'h030;
  localparam bit [11:0] REG_ERROR_ADDR    = 12'h034;
  localparam bit [11:0] REG_RELEASE       = 12'h038;
  localparam bit [11:0] REG_HELD_SLOTS    = 12'h03C;

  localparam bit [31:0] ID_VALUE      = 32'h534B_0001;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam bit [31:0] CONTROL_MASK  = 32'h0000_07F1;


  localparam int COUNT_LAUNCHES      = 0;
  localparam int COUNT_FAILED        = 1;
  localparam int COUNT_BAD_PACKETS   = 2;
  localparam int COUNT_COMPLETIONS   = 3;
  localparam int COUNT_STALE         = 4;
  localparam int COUNT_REG_DROPS     = 5;
  localparam int COUNT_KERNEL_ERRORS = 6;
  localparam int NUM_COUNTERS        = 7;

  localparam int KIND_BAD_PACKET    = 1;
  localparam int KIND_BAD_POINTER   = 2;
  localparam int KIND_READ_ERROR    = 3;
  localparam int KIND_STALE         = 4;
  localparam int KIND_REG_DROP      = 5;
  localparam int KIND_UNEXPECTED_ID = 6;

  localparam int READ_KERNEL_OBJECT = 1;
  localparam int READ_DESCRIPTOR    = 2;
  localparam int READ_GRID          = 3;

  localparam int NUM_SLOTS      = 256;
  localparam int RING_ENTRIES   = 64;
  localparam bit [7:0] DISPATCH_TYPE = 8'h02;

  // Address layout of the lines the bench places in memory
  localparam bit [1:0] REGION_KERNEL_OBJECT = 2'b01;
  localparam bit [1:0] REGION_GRID          = 2'b10;
  localparam bit [1:0] FORMAT_ALIGNED       = 2'b00;
  localparam bit [1:0] FORMAT_PROPERTIES    = 2'b01;
  localparam bit [1:0] FORMAT_MISALIGNED    = 2'b10;

  // ---------------------------------------------------------------------------
  // Hashing and memory contents
  // ---------------------------------------------------------------------------
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Lines in the kernel-object region have 64-byte aligned words, so any
  // entry index gives a legal descriptor address. The properties format keeps
  // word 2 unaligned to exercise every bit of the kernel properties, and the
  // misaligned format forces a bad descriptor pointer.
  function automatic bit [511:0] line_data(bit [63:0] seed, bit [47:0] address);
    bit [511:0] line;
    bit [63:0]  word;
    bit [1:0]   region;
    bit [1:0]   form;
    region = address[31:30];
    form   = address[29:28];
    for (int k = 0; k < 8; k++) begin
      word = mix64(seed ^ {16'h0, address} ^ (64'(k + 1) * 64'hD6E8_FEB8_6659_FD93));
      if (region == REGION_KERNEL_OBJECT) begin
        if (form == FORMAT_MISALIGNED) begin
          word[5] = 1'b1;
        end else if (!(form == FORMAT_PROPERTIES && k == 2)) begin
          word[5:0] = 6'd0;
        end
      end
      line[64*k +: 64] = word;
    end
    return line;
  endfunction

  function automatic bit [31:0] kernarg_tag(bit [63:0] seed, int id);
    bit [63:0] hash;
    hash = mix64(seed ^ 64'h5A5A_0000_0000_0000 ^ 64'(id));
    return hash[31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------
  class skj_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h0123_4567_89AB_CDEF);
    endfunction

    function bit [63:0] next64();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) return low;
      value = next64();
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One launch as the model sees it
  // ---------------------------------------------------------------------------
  class skj_launch;
    int         id;
    bit [255:0] beat0;
    bit [255:0] beat1;
    int         ring_index;
    int         accept_order;
    bit         flagged;
    bit         has_parent;
    bit         linked;
    string      link_note;
    bit [7:0]   parent_slot;
    bit [3:0]   parent_gen;
    bit [2:0]   entry;
    bit [47:0]  kernel_object;
    bit [47:0]  grid_pointer;
    bit [47:0]  descriptor;
    bit [511:0] kernel_line;
    bit [511:0] descriptor_line;
    bit [511:0] grid_line;
    bit         need_read [1:3];
    bit         optional_read [1:3];
    bit         issued    [1:3];
    bit         returned  [1:3];
    int         fail_kind;
    bit [31:0]  fail_address;
    real        accept_ns;
    real        last_read_ns;
    bit         settled;
    bit         dispatched;
    bit         abandoned;
    bit         reads_allowed;
    bit         late_allowed;
    bit         uncertain;
    int         slot;
    bit [3:0]   gen;

    function new();
      id = 0;
      beat0 = '0;
      beat1 = '0;
      ring_index = 0;
      accept_order = 0;
      flagged = 0;
      has_parent = 0;
      linked = 0;
      link_note = "";
      parent_slot = 0;
      parent_gen = 0;
      entry = 0;
      kernel_object = 0;
      grid_pointer = 0;
      descriptor = 0;
      kernel_line = '0;
      descriptor_line = '0;
      grid_line = '0;
      for (int k = 1; k <= 3; k++) begin
        need_read[k] = 0;
        optional_read[k] = 0;
        issued[k] = 0;
        returned[k] = 0;
      end
      fail_kind = 0;
      fail_address = 0;
      accept_ns = 0.0;
      last_read_ns = 0.0;
      settled = 0;
      dispatched = 0;
      abandoned = 0;
      reads_allowed = 1;
      late_allowed = 0;
      uncertain = 0;
      slot = -1;
      gen = 0;
    endfunction

    function bit fails();
      return fail_kind != 0;
    endfunction

    function bit reads_done();
      for (int k = 1; k <= 3; k++) begin
        if (need_read[k] && !optional_read[k] && !returned[k]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Error-log entry that may be the most recent one
  typedef struct {
    real       earliest_ns;
    real       latest_ns;
    bit [31:0] value;
    bit        optional;
  } skj_error_event;

  // Candidates for a "most recent" register (ERROR_LOG or ERROR_ADDR). Each
  // event is known only to a window of time, so every event that may be the
  // last one is accepted. Optional events may not have happened at all.
  class skj_latest;
    skj_error_event events [$];
    bit [31:0]      base;
    bit             log_format;

    function new(bit is_log);
      log_format = is_log;
      base = 0;
    endfunction

    function void clear();
      events.delete();
      base = 0;
    endfunction

    function real newest();
      real value;
      value = -1.0;
      foreach (events[k]) begin
        if (!events[k].optional && events[k].earliest_ns > value) value = events[k].earliest_ns;
      end
      return value;
    endfunction

    // Events far older than the newest certain one can no longer be the
    // last, and the oldest certain one dropped becomes the base value.
    function void add(bit [31:0] value, real earliest, real latest, bit optional);
      skj_error_event entry;
      real limit;
      entry.earliest_ns = earliest;
      entry.latest_ns   = latest;
      entry.value       = value;
      entry.optional    = optional;
      events.push_back(entry);
      limit = newest() - 20000.0;
      while (events.size() > 64 || (events.size() > 1 && events[0].latest_ns < limit)) begin
        if (!events[0].optional) base = events[0].value;
        void'(events.pop_front());
      end
    endfunction

    function void soften(real since);
      foreach (events[k]) begin
        if (events[k].earliest_ns >= since) events[k].optional = 1;
      end
    endfunction

    function bit accepts(bit [31:0] observed, output string candidates);
      real limit;
      bit  any_required;
      bit  matched;
      limit = newest();
      any_required = 0;
      matched = 0;
      candidates = "";
      foreach (events[k]) begin
        if (!events[k].optional) any_required = 1;
      end
      if (!any_required) begin
        candidates = $sformatf("%s %08h", candidates, base);
        if (observed == base) matched = 1;
      end
      foreach (events[k]) begin
        if (events[k].latest_ns >= limit) begin
          candidates = $sformatf("%s %08h", candidates, events[k].value);
          if (observed == events[k].value) matched = 1;
        end
      end
      return matched;
    endfunction
  endclass

  typedef struct {
    real time_ns;
    int  counter;
  } skj_count_event;

  // Bounds of HELD_SLOTS from one change of the held slots on. The block
  // shows a change only settle_ns after the model applies it.
  typedef struct {
    real time_ns;
    real settle_ns;
    int  low;
    int  high;
  } skj_held_change;

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  class skj_model;

    // Latency allowances, in clk_fab cycles, between an event at a port and
    // its effect inside the block. They only widen the windows in which the
    // model accepts either of two outcomes, and never excuse a wrong value.
    int  event_latency_cycles = 80;
    int  free_latency_cycles  = 40;
    real held_dispatch_ns     = 9.0;
    int  held_dispatch_limit  = 4;
    real fabric_reset_ns      = -1.0e9;

    // Cycles from a change of the held slots at the ports to the first
    // HELD_SLOTS read that must show it, counted to the end of its data phase
    int  held_fabric_cycles     = 8;
    int  held_dispatch_cycles   = 12;
    int  held_completion_cycles = 20;
    int  held_release_cycles    = 4;

    bit [63:0] seed;
    real       fab_period_ns;
    int        read_tags;

    // memory
    bit [1:0]  response [bit [47:0]];
    int        read_owner [bit [47:0]];
    int        read_kind  [bit [47:0]];

    // ingress
    bit         holding_beat0;
    bit [255:0] held_beat0;
    int         ring_tail;

    // launches
    skj_launch  launches [int];
    int         pending [$];
    int         late [$];
    int         late_started;

    // tracker
    bit        allocated [NUM_SLOTS];
    bit        completed [NUM_SLOTS];
    int        child_count [NUM_SLOTS];
    bit [3:0]  generation [NUM_SLOTS];
    int        generation_span [NUM_SLOTS];
    bit        link_valid [NUM_SLOTS];
    bit [7:0]  link_slot [NUM_SLOTS];
    bit [3:0]  link_gen [NUM_SLOTS];
    real       free_by_ns [NUM_SLOTS];
    real       completed_ns [NUM_SLOTS];
    real       event_ns [NUM_SLOTS];
    bit        held [NUM_SLOTS];
    bit        maybe_held [NUM_SLOTS];
    real       held_ns [NUM_SLOTS];
    bit [7:0]  clear_count;
    int        clear_count_span;
    real       clear_ns;
    bit        snapshot_free [NUM_SLOTS];
    bit [3:0]  snapshot_gen [NUM_SLOTS];
    int        snapshot_span [NUM_SLOTS];
    int        maybe_held_limit;
    skj_held_change held_changes [$];

    // registers
    bit [31:0]      control;
    bit             se_reset_seen;
    bit             se_reset_seen_known;
    longint         count_low  [NUM_COUNTERS];
    longint         count_high [NUM_COUNTERS];
    skj_count_event recent_counts [$];
    skj_latest      error_log;
    skj_latest      error_address;

    // statistics
    int launches_accepted;
    int dispatches_checked;
    bit allow_full_slots;
    int stale_completions;

    function new(bit [63:0] seed_value, real period_ns);
      seed = seed_value;
      fab_period_ns = period_ns;
      read_tags = 0;
      holding_beat0 = 0;
      held_beat0 = '0;
      ring_tail = 0;
      error_log = new(1);
      error_address = new(0);
      launches_accepted = 0;
      dispatches_checked = 0;
      allow_full_slots = 0;
      stale_completions = 0;
      clear_count = 0;
      clear_count_span = 1;
      clear_ns = -1.0e9;
      maybe_held_limit = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        allocated[s] = 0;
        completed[s] = 0;
        child_count[s] = 0;
        generation[s] = 0;
        generation_span[s] = 0;
        link_valid[s] = 0;
        link_slot[s] = 0;
        link_gen[s] = 0;
        free_by_ns[s] = 0.0;
        completed_ns[s] = 0.0;
        event_ns[s] = -1.0e9;
        held[s] = 0;
        maybe_held[s] = 0;
        held_ns[s] = -1.0e9;
        snapshot_free[s] = 0;
        snapshot_gen[s] = 0;
        snapshot_span[s] = 0;
      end
      reset_registers();
      se_reset_seen_known = 0;
      note_held(0.0, 0);
    endfunction

    // -------------------------------------------------------------------------
    // Figures and their goals
    // -------------------------------------------------------------------------
    // A read holds its tag from the AR load to the pick two edges after its R
    // handshake, three cycles more than its trip.
    function real launch_interval_design(int trip_cycles);
      real by_tags;
      by_tags = 2.0 * real'(trip_cycles + 3) / real'(read_tags);
      return (by_tags > 4.0) ? by_tags : 4.0;
    endfunction

    function real launch_interval_goal();
      real by_tags;
      by_tags = 128.0 / real'(read_tags);
      return (by_tags > 4.0) ? by_tags : 4.0;
    endfunction

    // A flagged launch holds two of the 64 staging indices for about 140
    // cycles, which bounds the flagged rate near 4.4 cycles above 45 tags.
    function real flagged_interval_design(int trip_cycles);
      real by_tags;
      real by_staging;
      by_tags = 3.0 * real'(trip_cycles + 3) / real'(read_tags);
      by_staging = 140.0 / 32.0;
      if (by_staging > by_tags) by_tags = by_staging;
      return (by_tags > 4.0) ? by_tags : 4.0;
    endfunction

    // A measured interval may exceed the design rate by this factor. The
    // design rate counts tag occupancy only, and at 36 tags the budget
    // leaves about 7% for arbitration of the AR register.
    function real rate_tolerance();
      return 1.05;
    endfunction

    function real completion_interval_goal();
      return 2.0;
    endfunction

    function int chase_latency_goal();
      return 3;
    endfunction

    function int expected_read_tags();
      return read_tags;
    endfunction

    // -------------------------------------------------------------------------
    // Memory
    // -------------------------------------------------------------------------
    function bit [511:0] line(bit [47:0] address);
      return line_data(seed, address);
    endfunction

    function bit [1:0] response_of(bit [47:0] address);
      if (response.exists(address)) return response[address];
      return 2'b00;
    endfunction

    function void set_response(bit [47:0] address, bit [1:0] value);
      response[address] = value;
    endfunction

    function bit [47:0] descriptor_address(bit [47:0] kernel_object, bit [2:0] entry);
      bit [511:0] kernel_line;
      kernel_line = line(kernel_object);
      return kernel_object + kernel_line[64*entry +: 48];
    endfunction

    function bit address_known(bit [47:0] address);
      return read_owner.exists(address);
    endfunction

    // -------------------------------------------------------------------------
    // Counters and error log
    // -------------------------------------------------------------------------
    function void reset_registers();
      control = CONTROL_RESET;
      se_reset_seen = 0;
      se_reset_seen_known = 1;
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
      recent_counts.delete();
      error_log.clear();
      error_address.clear();
    endfunction

    function void count(int counter, real now, bit sure);
      skj_count_event record;
      count_high[counter]++;
      if (sure) begin
        count_low[counter]++;
        record.time_ns = now;
        record.counter = counter;
        recent_counts.push_back(record);
        while (recent_counts.size() > 0 &&
               recent_counts[0].time_ns < now - 4.0 * event_latency_cycles * fab_period_ns) begin
          void'(recent_counts.pop_front());
        end
      end
    endfunction

    function bit [31:0] log_value(int kind, bit [3:0] gen, bit [7:0] index);
      return {1'b1, 12'd0, 3'(kind), 4'd0, gen, index};
    endfunction

    function void log_error(int kind, bit [3:0] gen, bit [7:0] index, bit has_address,
                            bit [31:0] address, real earliest, real latest, bit optional);
      error_log.add(log_value(kind, gen, index), earliest, latest, optional);
      if (has_address) error_address.add(address, earliest, latest, optional);
    endfunction

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------
    // A beat accepted in the few cycles between rst_se_n falling and the
    // launch clear reaching the fabric may or may not have been processed, so
    // its effects are counted as possible but not certain.
    function int ingress_beat(bit [255:0] data, bit last, real now, bit uncertain);
      skj_launch launch;
      if (!holding_beat0) begin
        if (last) begin
          bad_packet(now, uncertain);
          return -1;
        end
        held_beat0 = data;
        holding_beat0 = 1;
        return -1;
      end
      if (!last) begin
        bad_packet(now, uncertain);
        held_beat0 = data;
        return -1;
      end
      holding_beat0 = 0;
      if (held_beat0[7:0] != DISPATCH_TYPE) begin
        bad_packet(now, uncertain);
        return -1;
      end
      launch = new_launch(held_beat0, data, now, uncertain);
      return launch.id;
    endfunction

    function void bad_packet(real now, bit uncertain);
      count(COUNT_BAD_PACKETS, now, !uncertain);
      log_error(KIND_BAD_PACKET, 4'd0, 8'(ring_tail), 0, 32'd0, now,
                now + event_latency_cycles * fab_period_ns, uncertain);
    endfunction

    function void ingress_clear();
      holding_beat0 = 0;
      held_beat0 = '0;
      ring_tail = 0;
    endfunction

    function skj_launch new_launch(bit [255:0] beat0, bit [255:0] beat1, real now, bit uncertain);
      skj_launch  launch;
      bit [1:0]   resp1;
      bit [1:0]   resp2;
      bit [1:0]   resp3;
      launch = new();
      launch.id            = int'(beat1[111:80]);
      launch.beat0         = beat0;
      launch.beat1         = beat1;
      launch.ring_index    = ring_tail;
      launch.accept_order  = launches_accepted;
      launch.flagged       = beat0[8];
      launch.has_parent    = beat0[9];
      launch.entry         = beat0[12:10];
      launch.parent_slot   = beat0[23:16];
      launch.parent_gen    = beat0[27:24];
      launch.kernel_object = beat0[79:32];
      launch.grid_pointer  = beat0[127:80];
      launch.accept_ns     = now;
      launch.last_read_ns  = now;
      launch.uncertain     = uncertain;
      ring_tail = (ring_tail + 1) % RING_ENTRIES;

      if (launch.has_parent) begin
        launch.linked = register_child(launch.parent_slot, launch.parent_gen, now, uncertain);
        launch.link_note = $sformatf("parent slot %0d gen %0d, beat 1 at %0.3f ns", launch.parent_slot,
                                     launch.parent_gen, now);
      end

      // Pointer checks and the reads that follow from them
      if (launch.kernel_object[5:0] != 6'd0) begin
        launch.fail_kind = KIND_BAD_POINTER;
        launch.fail_address = launch.kernel_object[31:0];
      end else if (launch.flagged && launch.grid_pointer[5:0] != 6'd0) begin
        launch.fail_kind = KIND_BAD_POINTER;
        launch.fail_address = launch.grid_pointer[31:0];
      end else begin
        launch.need_read[READ_KERNEL_OBJECT] = 1;
        launch.kernel_line = line(launch.kernel_object);
        resp1 = response_of(launch.kernel_object);
        if (launch.flagged) begin
          launch.need_read[READ_GRID] = 1;
          launch.grid_line = line(launch.grid_pointer);
          resp3 = response_of(launch.grid_pointer);
        end else begin
          resp3 = 2'b00;
        end
        if (resp1 != 2'b00) begin
          launch.fail_kind = KIND_READ_ERROR;
          launch.fail_address = launch.kernel_object[31:0];
        end else begin
          launch.descriptor = launch.kernel_object + launch.kernel_line[64*launch.entry +: 48];
          if (launch.descriptor[5:0] != 6'd0) begin
            launch.fail_kind = KIND_BAD_POINTER;
            launch.fail_address = launch.descriptor[31:0];
          end else begin
            launch.need_read[READ_DESCRIPTOR] = 1;
            launch.descriptor_line = line(launch.descriptor);
            resp2 = response_of(launch.descriptor);
            if (resp2 != 2'b00) begin
              launch.fail_kind = KIND_READ_ERROR;
              launch.fail_address = launch.descriptor[31:0];
            end
          end
        end
        // Whether read 2 still follows a failed read 3 is left open
        if (launch.fail_kind == 0 && resp3 != 2'b00) begin
          launch.fail_kind = KIND_READ_ERROR;
          launch.fail_address = launch.grid_pointer[31:0];
          launch.optional_read[READ_DESCRIPTOR] = 1;
        end
      end

      if (launch.need_read[READ_KERNEL_OBJECT]) claim_read(launch.kernel_object, launch.id, READ_KERNEL_OBJECT);
      if (launch.need_read[READ_DESCRIPTOR])    claim_read(launch.descriptor,    launch.id, READ_DESCRIPTOR);
      if (launch.need_read[READ_GRID])          claim_read(launch.grid_pointer,  launch.id, READ_GRID);

      launches[launch.id] = launch;
      launches_accepted++;
      if (uncertain) begin
        launch.abandoned = 1;
        launch.reads_allowed = 1;
      end else begin
        pending.push_back(launch.id);
      end
      return launch;
    endfunction

    function void claim_read(bit [47:0] address, int id, int kind);
      read_owner[address] = id;
      read_kind[address]  = kind;
    endfunction

    // -------------------------------------------------------------------------
    // Tracker
    // -------------------------------------------------------------------------
    function bit generation_fits(bit [3:0] gen, bit [3:0] base, int span);
      bit [3:0] ahead;
      ahead = gen - base;
      return int'(ahead) <= span;
    endfunction

    function bit register_child(bit [7:0] parent, bit [3:0] gen, real now, bit uncertain);
      if (allocated[parent] && generation_span[parent] == 0 && generation[parent] == gen && !completed[parent]) begin
        if (!uncertain) child_count[parent]++;
        return 1;
      end
      count(COUNT_REG_DROPS, now, !uncertain);
      log_error(KIND_REG_DROP, gen, parent, 0, 32'd0, now,
                now + event_latency_cycles * fab_period_ns, uncertain);
      return 0;
    endfunction

    // Completion accepted at the port. Returns 1 when the tracker accepts it.
    // An uncertain event may have been dropped by a clear.
    function bit completion(bit [31:0] event_data, real now, bit uncertain);
      bit [7:0] slot;
      bit [3:0] gen;
      bit [3:0] status;
      slot   = event_data[7:0];
      gen    = event_data[11:8];
      status = event_data[15:12];
      if (!allocated[slot] || generation_span[slot] != 0 || generation[slot] != gen || completed[slot]) begin
        count(COUNT_STALE, now, !uncertain);
        stale_completions++;
        log_error(KIND_STALE, gen, slot, 0, 32'd0, now,
                  now + event_latency_cycles * fab_period_ns, uncertain);
        if (!allocated[slot]) stale_release(slot, gen, now, uncertain);
        return 0;
      end
      count(COUNT_COMPLETIONS, now, 1);
      if (status != 4'd0) count(COUNT_KERNEL_ERRORS, now, 1);
      completed[slot] = 1;
      completed_ns[slot] = now;
      event_ns[slot] = now;
      if (child_count[slot] == 0) retire(slot, now);
      return 1;
    endfunction

    // The abandoned launch's own completion carries the generation before the
    // reset. An event that a clear may have dropped leaves the slot possibly
    // held, and a certain one settles a slot that was only possibly held.
    function void stale_release(bit [7:0] slot, bit [3:0] gen, real now, bit uncertain);
      if (generation_span[slot] != 0 || gen != generation[slot] - 4'd1) return;
      if (!held[slot] && !maybe_held[slot]) return;
      if (held[slot]) begin
        maybe_held[slot] = uncertain;
        if (uncertain) maybe_held_limit++;
      end else begin
        maybe_held[slot] = maybe_held[slot] && uncertain;
      end
      held[slot] = 0;
      event_ns[slot] = now;
      free_by_ns[slot] = now + free_latency_cycles * fab_period_ns;
      note_held(now, held_completion_cycles);
    endfunction

    // Release write to RELEASE. Only the present clear count releases. Near a
    // clear, or while the count is known only to two values, the outcome is
    // open and every held slot becomes possibly held.
    function void release_write(bit [7:0] value, real now);
      bit [7:0] ahead;
      bit       near_clear;
      bit       possible;
      bit       sure;
      int       low;
      int       high;
      ahead = value - clear_count;
      near_clear = now - clear_ns < event_latency_cycles * fab_period_ns;
      possible = int'(ahead) <= clear_count_span || (near_clear && value == clear_count - 8'd1);
      sure = ahead == 0 && clear_count_span == 0 && !near_clear;
      if (!possible) return;
      held_bounds(low, high);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (held[s] || maybe_held[s]) begin
          maybe_held[s] = !sure;
          held[s] = 0;
          event_ns[s] = now;
          free_by_ns[s] = now + free_latency_cycles * fab_period_ns;
        end
      end
      maybe_held_limit = sure ? 0 : high;
      note_held(now, held_release_cycles);
    endfunction

    // A read of RELEASE while quiet gives the count exactly
    function void resync_clear_count(bit [7:0] value);
      clear_count = value;
      clear_count_span = 0;
    endfunction

    function int held_slots();
      int count;
      count = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (held[s]) count++;
      end
      return count;
    endfunction

    // HELD_SLOTS now. Slots only possibly held add at most the number of
    // launches and events that could have held them.
    function void held_bounds(output int low, output int high);
      int maybe;
      low = held_slots();
      maybe = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (maybe_held[s] && !held[s]) maybe++;
      end
      high = low + ((maybe < maybe_held_limit) ? maybe : maybe_held_limit);
    endfunction

    function void note_held(real now, int cycles);
      skj_held_change change;
      change.time_ns = now;
      change.settle_ns = cycles * fab_period_ns;
      held_bounds(change.low, change.high);
      held_changes.push_back(change);
      while (held_changes.size() > 1 && held_changes[1].time_ns < now - 1000.0 * fab_period_ns) begin
        void'(held_changes.pop_front());
      end
    endfunction

    // HELD_SLOTS for a read whose data phase ended at the given time. While a
    // change may not show yet, the values before it are accepted as well.
    // STATUS bit 3 follows one cycle later, given as lag.
    function void held_range(real at_ns, int lag_cycles, output int low, output int high);
      int last;
      int first;
      last = -1;
      foreach (held_changes[k]) begin
        if (held_changes[k].time_ns <= at_ns) last = k;
      end
      if (last < 0) begin
        held_bounds(low, high);
        return;
      end
      first = last;
      for (int k = 0; k <= last; k++) begin
        if (held_changes[k].time_ns + held_changes[k].settle_ns + lag_cycles * fab_period_ns > at_ns) begin
          first = (k > 0) ? k - 1 : 0;
          break;
        end
      end
      low = held_changes[last].low;
      high = held_changes[last].high;
      for (int k = first; k < last; k++) begin
        if (held_changes[k].low < low) low = held_changes[k].low;
        if (held_changes[k].high > high) high = held_changes[k].high;
      end
    endfunction

    function string held_expected(int low, int high);
      if (low == high) return $sformatf("%0d", low);
      return $sformatf("%0d to %0d", low, high);
    endfunction

    // A HELD_SLOTS or STATUS read taken at any time, checked on the held slots
    function string check_held_read(bit [11:0] address, bit [31:0] value, real at_ns);
      int low;
      int high;
      if ((address & 12'hFFC) == REG_STATUS) begin
        held_range(at_ns, 1, low, high);
        if (value[31:4] != 0) return $sformatf("STATUS reads %08h, unlisted bits set", value);
        if ((low > 0 && value[3] != 1'b1) || (high == 0 && value[3] != 1'b0)) begin
          return $sformatf("STATUS slots-held bit reads %0d with %s slots held", value[3], held_expected(low, high));
        end
        return "";
      end
      held_range(at_ns, 0, low, high);
      if (value[31:9] != 0 || int'(value) < low || int'(value) > high) begin
        return $sformatf("HELD_SLOTS reads %0d, expected %s", value, held_expected(low, high));
      end
      return "";
    endfunction

    // STATUS slots_held: 0 or 1 when the model knows it, 2 when either is allowed
    function int slots_held_bit();
      if (held_slots() > 0) return 1;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (maybe_held[s]) return 2;
      end
      return 0;
    endfunction

    function void retire(int first, real now);
      int  slot;
      int  parent;
      int  depth;
      slot = first;
      depth = 0;
      while (slot >= 0) begin
        allocated[slot] = 0;
        completed[slot] = 0;
        generation[slot] = generation[slot] + 4'd1;
        free_by_ns[slot] = now + (depth + 1) * free_latency_cycles * fab_period_ns;
        parent = -1;
        if (link_valid[slot]) begin
          if (allocated[link_slot[slot]] && generation[link_slot[slot]] == link_gen[slot]) begin
            child_count[link_slot[slot]]--;
            if (child_count[link_slot[slot]] == 0 && completed[link_slot[slot]]) begin
              parent = link_slot[slot];
            end
          end
        end
        link_valid[slot] = 0;
        slot = parent;
        depth++;
      end
    endfunction

    function int live_slots();
      int live;
      live = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (allocated[s]) live++;
      end
      return live;
    endfunction

    function int outstanding();
      return live_slots() + held_slots() + pending.size();
    endfunction

    // A failed launch is handled by the materializer in ring order, so it has
    // surely been handled by the time a later launch is dispatched.
    function void settle_failed(skj_launch launch, real now);
      launch.settled = 1;
      count(COUNT_FAILED, now, 1);
      log_error(launch.fail_kind, 4'd0, 8'(launch.ring_index), 1, launch.fail_address,
                launch.last_read_ns, now + event_latency_cycles * fab_period_ns, 0);
      if (launch.linked) decrement_parent(launch.parent_slot, launch.parent_gen, now);
    endfunction

    function void decrement_parent(bit [7:0] parent, bit [3:0] gen, real now);
      if (allocated[parent] && generation[parent] == gen) begin
        child_count[parent]--;
        if (child_count[parent] == 0 && completed[parent]) retire(parent, now);
      end
    endfunction

    // -------------------------------------------------------------------------
    // AXI reads
    // -------------------------------------------------------------------------
    function string read_issued(bit [47:0] address, real now, output int kind, output int id);
      skj_launch launch;
      kind = 0;
      id = -1;
      if (!read_owner.exists(address)) begin
        return $sformatf("read of address %012h, which no launch needs", address);
      end
      id = read_owner[address];
      kind = read_kind[address];
      launch = launches[id];
      if (launch.abandoned && !launch.reads_allowed) begin
        return $sformatf("read %0d of launch %0d issued after the reset that abandoned it", kind, id);
      end
      if (launch.issued[kind]) begin
        return $sformatf("read %0d of launch %0d issued twice (address %012h)", kind, id, address);
      end
      if (kind == READ_DESCRIPTOR && !launch.returned[READ_KERNEL_OBJECT]) begin
        return $sformatf("read 2 of launch %0d issued before its read 1 returned", id);
      end
      launch.issued[kind] = 1;
      return "";
    endfunction

    function void read_returned(bit [47:0] address, real now);
      skj_launch launch;
      int kind;
      if (!read_owner.exists(address)) return;
      launch = launches[read_owner[address]];
      kind = read_kind[address];
      launch.returned[kind] = 1;
      if (now > launch.last_read_ns) launch.last_read_ns = now;
    endfunction

    // An R beat whose ID names no busy tag is dropped, logged as kind 6 and
    // counted in FAILED.
    function void unexpected_read_id(bit [5:0] rid, real now);
      count(COUNT_FAILED, now, 1);
      log_error(KIND_UNEXPECTED_ID, 4'd0, {2'b00, rid}, 0, 32'd0, now,
                now + event_latency_cycles * fab_period_ns, 0);
    endfunction

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------
    function bit [511:0] expected_state(skj_launch launch, bit [7:0] slot, bit [3:0] gen);
      bit [511:0] state;
      state = '0;
      state[7:0]     = slot;
      state[11:8]    = gen;
      state[12]      = launch.flagged;
      state[13]      = launch.linked;
      state[31:16]   = launch.beat0[239:224];
      state[47:32]   = launch.beat0[255:240];
      state[63:48]   = launch.beat1[15:0];
      if (launch.flagged) begin
        state[95:64]   = launch.grid_line[31:0];
        state[127:96]  = launch.grid_line[63:32];
        state[159:128] = launch.grid_line[95:64];
      end else begin
        state[95:64]   = launch.beat0[159:128];
        state[127:96]  = launch.beat0[191:160];
        state[159:128] = launch.beat0[223:192];
      end
      state[191:160] = launch.beat1[47:16];
      state[223:192] = launch.beat1[79:48];
      state[255:224] = launch.kernel_line[159:128];
      state[319:256] = launch.beat1[143:80];
      state[383:320] = launch.kernel_line[63:0];
      state[447:384] = launch.kernel_line[127:64];
      state[511:448] = launch.descriptor_line[319:256];
      return state;
    endfunction

    function string field_differences(bit [511:0] observed, bit [511:0] expected);
      string text;
      text = "";
      if (observed[12]      != expected[12])      text = {text, " grid-from-memory"};
      if (observed[13]      != expected[13])      text = $sformatf("%s parent-linked (seen %0d)", text, observed[13]);
      if (observed[15:14]   != expected[15:14])   text = {text, " zero-bits"};
      if (observed[31:16]   != expected[31:16])   text = {text, " workgroup-x"};
      if (observed[47:32]   != expected[47:32])   text = {text, " workgroup-y"};
      if (observed[63:48]   != expected[63:48])   text = {text, " workgroup-z"};
      if (observed[95:64]   != expected[95:64])   text = {text, " grid-x"};
      if (observed[127:96]  != expected[127:96])  text = {text, " grid-y"};
      if (observed[159:128] != expected[159:128]) text = {text, " grid-z"};
      if (observed[191:160] != expected[191:160]) text = {text, " private-segment"};
      if (observed[223:192] != expected[223:192]) text = {text, " group-segment"};
      if (observed[255:224] != expected[255:224]) text = {text, " kernel-properties"};
      if (observed[319:256] != expected[319:256]) text = {text, " kernel-argument"};
      if (observed[383:320] != expected[383:320]) text = {text, " code-entry"};
      if (observed[447:384] != expected[447:384]) text = {text, " resource-word"};
      if (observed[511:448] != expected[511:448]) text = {text, " descriptor-word"};
      return text;
    endfunction

    // Checks one dispatch against the next launch in packet order and
    // allocates its slot. Returns an empty string when it matches.
    function string check_dispatch(bit [511:0] state, real now, real start_ns, output int id);
      skj_launch  launch;
      bit [7:0]   slot;
      bit [3:0]   gen;
      bit [511:0] expected;
      string      differences;
      string      problem;
      int         front;
      real        bound;
      bit         settled_held;

      slot = state[7:0];
      gen  = state[11:8];
      id   = int'(state[287:256]);
      problem = "";
      if (!launches.exists(id) || state[319:288] != kernarg_tag(seed, id)) begin
        id = -1;
        return $sformatf("dispatch names no accepted launch (kernel argument %016h, slot %0d)",
                         state[319:256], slot);
      end
      launch = launches[id];
      if (launch.dispatched) return $sformatf("launch %0d dispatched twice", id);
      if (launch.fails()) return $sformatf("launch %0d should have failed (kind %0d) but was dispatched",
                                           id, launch.fail_kind);
      dispatches_checked++;

      // Launch in the formatter across a fabric reset. The formatter may still
      // take entries until the clear reaches clk_se, so a launch counts as held
      // when its beat 0 was first presented within the allowance of the reset.
      if (launch.abandoned) begin
        if (!launch.late_allowed || late.size() == 0 || late[0] != id) begin
          return $sformatf("launch %0d, abandoned by a reset, was dispatched", id);
        end
        if (start_ns > fabric_reset_ns + held_dispatch_ns) begin
          return $sformatf("launch %0d, abandoned by a reset at %0.3f ns, started its dispatch at %0.3f ns",
                           id, fabric_reset_ns, start_ns);
        end
        if (start_ns > fabric_reset_ns) late_started++;
        if (late_started > held_dispatch_limit) begin
          return $sformatf("launch %0d is dispatch %0d started after the reset at %0.3f ns, at most %0d may start",
                           id, late_started, fabric_reset_ns, held_dispatch_limit);
        end
        void'(late.pop_front());
        launch.dispatched = 1;
        expected = expected_state(launch, slot, gen);
        differences = field_differences(state, expected);
        if (differences != "") problem = $sformatf("launch %0d fields differ:%s", id, differences);
        if (!snapshot_free[slot]) begin
          problem = $sformatf("%s; held launch %0d used slot %0d, which was not free", problem, id, slot);
        end else if (!generation_fits(gen, snapshot_gen[slot], snapshot_span[slot])) begin
          problem = $sformatf("%s; held launch %0d has generation %0d on slot %0d, expected %0d (+%0d)",
                              problem, id, gen, slot, snapshot_gen[slot], snapshot_span[slot]);
        end else if (!allocated[slot]) begin
          if (maybe_held[slot] && maybe_held_limit > 0) maybe_held_limit--;
          generation[slot] = gen + 4'd1;
          generation_span[slot] = 0;
          held[slot] = 1;
          maybe_held[slot] = 0;
          held_ns[slot] = fabric_reset_ns;
          note_held(now, 0);
        end
        return problem;
      end

      // A launch dispatched after a reset ends the grace for held ones
      foreach (late[k]) launches[late[k]].late_allowed = 0;
      late.delete();

      // Launches ahead of it must all have failed
      while (pending.size() > 0 && pending[0] != id) begin
        front = pending.pop_front();
        if (!launches[front].fails()) begin
          problem = $sformatf("launch %0d was skipped (dispatch of launch %0d came first)", front, id);
          launches[front].abandoned = 1;
          launches[front].reads_allowed = 0;
        end else begin
          settle_failed(launches[front], now);
        end
      end
      if (pending.size() == 0) begin
        return $sformatf("%s%slaunch %0d dispatched out of packet order", problem,
                         problem == "" ? "" : "; ", id);
      end
      void'(pending.pop_front());
      launch.dispatched = 1;
      launch.slot = slot;
      launch.gen = gen;

      expected = expected_state(launch, slot, gen);
      differences = field_differences(state, expected);
      if (differences != "") begin
        problem = $sformatf("%s%slaunch %0d fields differ:%s", problem, problem == "" ? "" : "; ",
                            id, differences);
        if (launch.has_parent) begin
          problem = $sformatf("%s (%s, parent completion at %0.3f ns)", problem, launch.link_note,
                              completed_ns[launch.parent_slot]);
        end
      end

      // Slot and generation against the tracker
      if (allocated[slot]) begin
        problem = $sformatf("%s%slaunch %0d got slot %0d, which is live (%s)", problem,
                            problem == "" ? "" : "; ", id, slot,
                            completed[slot] ? $sformatf("completed, waiting for %0d linked children", child_count[slot])
                                            : "not completed");
      end else begin
        if (held[slot]) begin
          problem = $sformatf("%s%slaunch %0d got slot %0d, which is held since the reset at %0.3f ns for the completion of generation %0d",
                              problem, problem == "" ? "" : "; ", id, slot, held_ns[slot], generation[slot] - 4'd1);
        end
        if (generation_span[slot] != 0) begin
          if (!generation_fits(gen, generation[slot], generation_span[slot])) begin
            problem = $sformatf("%s%slaunch %0d slot %0d generation %0d, expected %0d to %0d", problem,
                                problem == "" ? "" : "; ", id, slot, gen, generation[slot],
                                generation[slot] + 4'(generation_span[slot]));
          end
        end else if (gen != generation[slot]) begin
          problem = $sformatf("%s%slaunch %0d slot %0d generation %0d, expected %0d", problem,
                              problem == "" ? "" : "; ", id, slot, gen, generation[slot]);
        end
        bound = launch.last_read_ns;
        for (int lower = 0; lower < slot; lower++) begin
          if (!allocated[lower] && !held[lower] && !maybe_held[lower] && free_by_ns[lower] <= bound) begin
            problem = $sformatf("%s%slaunch %0d got slot %0d although slot %0d was free since %0.1f ns",
                                problem, problem == "" ? "" : "; ", id, slot, lower, free_by_ns[lower]);
            break;
          end
        end
      end

      settled_held            = held[slot] || maybe_held[slot];
      allocated[slot]         = 1;
      completed[slot]         = 0;
      child_count[slot]       = 0;
      generation[slot]        = gen;
      generation_span[slot]   = 0;
      held[slot]              = 0;
      maybe_held[slot]        = 0;
      if (settled_held) note_held(now, 0);
      link_valid[slot]        = launch.linked;
      link_slot[slot]         = launch.parent_slot;
      link_gen[slot]          = launch.parent_gen;
      count(COUNT_LAUNCHES, now, 1);
      if (live_slots() >= NUM_SLOTS && !allow_full_slots) begin
        problem = $sformatf("%s%sbench kept 256 launches live, which software must not do", problem,
                            problem == "" ? "" : "; ");
      end
      return problem;
    endfunction

    // Called at quiescence: every launch still pending must have failed.
    function string settle_all(real now);
      string problem;
      int front;
      problem = "";
      while (pending.size() > 0) begin
        front = pending.pop_front();
        if (launches[front].fails()) begin
          settle_failed(launches[front], now);
        end else begin
          problem = $sformatf("%s launch %0d never dispatched;", problem, front);
          launches[front].abandoned = 1;
          launches[front].reads_allowed = 0;
        end
      end
      foreach (late[k]) launches[late[k]].late_allowed = 0;
      late.delete();
      return problem;
    endfunction

    function string reads_missing();
      string problem;
      problem = "";
      foreach (launches[id]) begin
        if (!launches[id].abandoned) begin
          for (int k = 1; k <= 3; k++) begin
            if (launches[id].need_read[k] && !launches[id].optional_read[k] && !launches[id].issued[k]) begin
              problem = $sformatf("%s read %0d of launch %0d never issued;", problem, k, id);
            end
          end
        end
      end
      return problem;
    endfunction

    function int pending_good();
      int waiting;
      waiting = 0;
      foreach (pending[k]) begin
        if (!launches[pending[k]].fails()) waiting++;
      end
      return waiting;
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    // Launch state clear by either reset alone. Slots live in the model have
    // their generation advanced, and those not completed are held. Slots free
    // in the model may have been taken by a launch not yet seen at the
    // dispatch port, so their generation is known only to one of two values
    // until the slot is next used. Such a slot is possibly held, and so is a
    // slot whose last completion event the clear may have dropped.
    // At most one slot is held for each launch that may have been taken and
    // for each slot whose event the clear may have dropped.
    function void clear_launch_state(real now, bit fabric);
      int  maybe_allocated;
      bit  maybe_taken;
      real window;
      maybe_allocated = pending_good();
      maybe_taken = 0;
      foreach (pending[k]) begin
        if (!launches[pending[k]].fails() && launches[pending[k]].reads_done()) begin
          maybe_taken = 1;
          maybe_held_limit++;
        end
      end
      window = now - event_latency_cycles * fab_period_ns;
      clear_count = clear_count + 8'd1;
      clear_ns = now;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        snapshot_free[s]   = !allocated[s] && !held[s];
        snapshot_gen[s]    = generation[s];
        snapshot_span[s]   = generation_span[s];
        if (allocated[s]) begin
          generation[s] = generation[s] + 4'd1;
          generation_span[s] = 0;
          held[s] = !completed[s];
          maybe_held[s] = completed[s] && event_ns[s] >= window;
          if (maybe_held[s]) maybe_held_limit++;
          held_ns[s] = now;
        end else if (!held[s]) begin
          if (maybe_allocated > 0 && generation_span[s] < 15) generation_span[s]++;
          if (maybe_taken || event_ns[s] >= window) begin
            maybe_held[s] = 1;
            held_ns[s] = now;
          end
          if (event_ns[s] >= window) maybe_held_limit++;
        end
        allocated[s] = 0;
        completed[s] = 0;
        child_count[s] = 0;
        link_valid[s] = 0;
        free_by_ns[s] = 1.0e30;
      end
      late.delete();
      late_started = 0;
      foreach (pending[k]) begin
        skj_launch launch;
        launch = launches[pending[k]];
        launch.abandoned = 1;
        launch.reads_allowed = !fabric;
        if (fabric && !launch.fails() && launch.reads_done()) begin
          launch.late_allowed = 1;
          late.push_back(launch.id);
        end
        if (!fabric) begin
          if (launch.fails()) begin
            count(COUNT_FAILED, now, 0);
            log_error(launch.fail_kind, 4'd0, 8'(launch.ring_index), 1, launch.fail_address,
                      launch.last_read_ns, now + event_latency_cycles * fab_period_ns, 1);
          end else begin
            count(COUNT_LAUNCHES, now, 0);
          end
        end
      end
      pending.delete();
      ingress_clear();
    endfunction

    function void fabric_reset(real now);
      fabric_reset_ns = now;
      clear_launch_state(now, 1);
      reset_registers();
      note_held(now, held_fabric_cycles);
    endfunction

    // Registers survive rst_se_n. Events seen at the ports shortly before it
    // may have been lost in the clear, so they become uncertain.
    function void dispatch_reset(real now);
      real window;
      window = now - event_latency_cycles * fab_period_ns;
      foreach (recent_counts[k]) begin
        if (recent_counts[k].time_ns >= window) count_low[recent_counts[k].counter]--;
      end
      recent_counts.delete();
      error_log.soften(window);
      error_address.soften(window);
      clear_launch_state(now, 0);
      se_reset_seen = 1;
      note_held(now, held_dispatch_cycles);
    endfunction

    function void both_reset(real now);
      clear_launch_state(now, 1);
      late.delete();
      foreach (launches[id]) launches[id].late_allowed = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        generation[s] = 0;
        generation_span[s] = 0;
        held[s] = 0;
        maybe_held[s] = 0;
      end
      clear_count = 0;
      clear_count_span = 1;
      maybe_held_limit = 0;
      reset_registers();
      se_reset_seen = 1;
      note_held(now, held_fabric_cycles);
    endfunction

    function void reset_released(real now);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (!allocated[s]) free_by_ns[s] = now + free_latency_cycles * fab_period_ns;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register accesses
    // -------------------------------------------------------------------------
    function void register_write(bit [11:0] address, bit [31:0] data, real now);
      case (address & 12'hFFC)
        REG_CONTROL: control = data & CONTROL_MASK;
        REG_STATUS: begin
          if (data[0]) begin
            se_reset_seen = 0;
            se_reset_seen_known = 1;
          end
        end
        REG_LAUNCHES:      clear_counter(COUNT_LAUNCHES);
        REG_FAILED:        clear_counter(COUNT_FAILED);
        REG_BAD_PACKETS:   clear_counter(COUNT_BAD_PACKETS);
        REG_COMPLETIONS:   clear_counter(COUNT_COMPLETIONS);
        REG_STALE:         clear_counter(COUNT_STALE);
        REG_REG_DROPS:     clear_counter(COUNT_REG_DROPS);
        REG_KERNEL_ERRORS: clear_counter(COUNT_KERNEL_ERRORS);
        REG_ERROR_LOG:  error_log.clear();
        REG_ERROR_ADDR: error_address.clear();
        REG_RELEASE:    release_write(data[7:0], now);
        default: ;
      endcase
    endfunction

    function void clear_counter(int counter);
      count_low[counter] = 0;
      count_high[counter] = 0;
      for (int k = recent_counts.size() - 1; k >= 0; k--) begin
        if (recent_counts[k].counter == counter) recent_counts.delete(k);
      end
    endfunction

    // Value of a cleared register after a clearing write placed the given
    // number of cycles after the cycle of one event (negative: before it).
    // An event in the cycle of the clear takes effect after it.
    function bit [31:0] value_after_clear(bit [31:0] event_value, int offset);
      if (offset <= 0) return event_value;
      return 0;
    endfunction

    // ERROR_LOG after two errors whose log cycles differ by offset (second
    // minus first). Of two errors in one cycle the lower kind is logged.
    function bit [31:0] log_after_pair(bit [31:0] first, bit [31:0] second, int offset);
      if (offset > 0) return second;
      if (offset < 0) return first;
      return (first[18:16] <= second[18:16]) ? first : second;
    endfunction

    function bit logs_address(bit [31:0] log);
      return log[18:16] == 3'(KIND_BAD_POINTER) || log[18:16] == 3'(KIND_READ_ERROR);
    endfunction

    // ERROR_ADDR follows only a logged error of kind 2 or 3
    function bit [31:0] address_after_pair(bit [31:0] first, bit [31:0] second, bit [31:0] first_address,
                                           bit [31:0] second_address, bit [31:0] previous, int offset);
      bit [31:0] address;
      if (offset == 0) begin
        if (first[18:16] <= second[18:16]) return logs_address(first) ? first_address : previous;
        return logs_address(second) ? second_address : previous;
      end
      address = previous;
      if (offset > 0) begin
        if (logs_address(first)) address = first_address;
        if (logs_address(second)) address = second_address;
      end else begin
        if (logs_address(second)) address = second_address;
        if (logs_address(first)) address = first_address;
      end
      return address;
    endfunction

    // Once the bench has read a value exactly, later checks start from it
    function void resync_log(bit [31:0] value);
      error_log.clear();
      error_log.base = value;
    endfunction

    function void resync_address(bit [31:0] value);
      error_address.clear();
      error_address.base = value;
    endfunction

    function void resync_counter(int counter, longint value);
      count_low[counter] = value;
      count_high[counter] = value;
      for (int k = recent_counts.size() - 1; k >= 0; k--) begin
        if (recent_counts[k].counter == counter) recent_counts.delete(k);
      end
    endfunction

    function string counter_name(int counter);
      case (counter)
        COUNT_LAUNCHES:      return "LAUNCHES";
        COUNT_FAILED:        return "FAILED";
        COUNT_BAD_PACKETS:   return "BAD_PACKETS";
        COUNT_COMPLETIONS:   return "COMPLETIONS";
        COUNT_STALE:         return "STALE";
        COUNT_REG_DROPS:     return "REG_DROPS";
        COUNT_KERNEL_ERRORS: return "KERNEL_ERRORS";
        default:             return "?";
      endcase
    endfunction

    // Checks a register read taken while the block is quiet.
    function string check_register(bit [11:0] address, bit [31:0] value);
      int       counter;
      string    candidates;
      bit [7:0] ahead;
      int       low;
      int       high;
      counter = -1;
      case (address & 12'hFFC)
        REG_ID: if (value != ID_VALUE) return $sformatf("ID reads %08h, expected %08h", value, ID_VALUE);
        REG_CONTROL: begin
          if (value != (control & CONTROL_MASK)) begin
            return $sformatf("CONTROL reads %08h, expected %08h", value, control & CONTROL_MASK);
          end
        end
        REG_STATUS: begin
          if (se_reset_seen_known && value[0] != se_reset_seen) begin
            return $sformatf("STATUS se-reset bit reads %0d, expected %0d", value[0], se_reset_seen);
          end
          if (value[1] != 1'b0) return "STATUS shows a launch clear while quiet";
          if (value[2] != 1'b1) return "STATUS does not show launch idle while quiet";
          if (slots_held_bit() < 2 && value[3] != 1'(slots_held_bit())) begin
            return $sformatf("STATUS slots-held bit reads %0d, expected %0d (%0d slots held)", value[3],
                             slots_held_bit(), held_slots());
          end
          if (value[31:4] != 0) return $sformatf("STATUS reads %08h, unlisted bits set", value);
        end
        REG_LAUNCHES:      counter = COUNT_LAUNCHES;
        REG_FAILED:        counter = COUNT_FAILED;
        REG_BAD_PACKETS:   counter = COUNT_BAD_PACKETS;
        REG_COMPLETIONS:   counter = COUNT_COMPLETIONS;
        REG_STALE:         counter = COUNT_STALE;
        REG_REG_DROPS:     counter = COUNT_REG_DROPS;
        REG_KERNEL_ERRORS: counter = COUNT_KERNEL_ERRORS;
        REG_ERROR_LOG: begin
          if (!error_log.accepts(value, candidates)) begin
            return $sformatf("ERROR_LOG reads %08h, expected one of:%s", value, candidates);
          end
        end
        REG_LIVE_SLOTS: begin
          if (value != 32'(live_slots())) begin
            return $sformatf("LIVE_SLOTS reads %0d, expected %0d", value, live_slots());
          end
        end
        REG_READ_TAGS: begin
          if (value != 32'(read_tags)) return $sformatf("READ_TAGS reads %0d, expected %0d", value, read_tags);
        end
        REG_ERROR_ADDR: begin
          if (!error_address.accepts(value, candidates)) begin
            return $sformatf("ERROR_ADDR reads %08h, expected one of:%s", value, candidates);
          end
        end
        REG_HELD_SLOTS: begin
          held_bounds(low, high);
          if (value[31:9] != 0 || int'(value) < low || int'(value) > high) begin
            return $sformatf("HELD_SLOTS reads %0d, expected %s", value, held_expected(low, high));
          end
        end
        REG_RELEASE: begin
          ahead = value[7:0] - clear_count;
          if (value[31:8] != 0 || int'(ahead) > clear_count_span) begin
            return $sformatf("RELEASE reads %08h, expected a clear count of %0d%s", value, clear_count,
                             clear_count_span == 0 ? "" : $sformatf(" to %0d", clear_count + 8'(clear_count_span)));
          end
        end
        default: begin
          if (value != 0) return $sformatf("unmapped offset %03h reads %08h, expected 0", address, value);
        end
      endcase
      if (counter >= 0) begin
        if (longint'(value) < count_low[counter] || longint'(value) > count_high[counter]) begin
          if (count_low[counter] == count_high[counter]) begin
            return $sformatf("%s reads %0d, expected %0d", counter_name(counter), value, count_low[counter]);
          end
          return $sformatf("%s reads %0d, expected %0d to %0d", counter_name(counter), value,
                           count_low[counter], count_high[counter]);
        end
      end
      return "";
    endfunction

  endclass

endpackage
