// ------------------------------------------------------------------------------
// skipjack_kle_tb.sv -- self-checking top-level testbench
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module skipjack_kle_tb;

  import skj_reference_model::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string     test_name       = "workload";
  bit [63:0] seed            = 64'd1;
  real       fab_period_ns   = 1.25;
  real       se_period_ns    = 1.0;
  real       reset_length_ns = 10.0;
  real       watchdog_ns     = 100000.0;
  int        print_limit     = 30;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk_fab       = 1'b0;
  logic         clk_se        = 1'b0;
  logic         rst_fab_n     = 1'b0;
  logic         rst_se_n      = 1'b0;
  logic         pkt_valid     = 1'b0;
  wire          pkt_ready;
  logic [255:0] pkt_data      = '0;
  logic         pkt_last      = 1'b0;
  wire          axi_arvalid;
  logic         axi_arready   = 1'b0;
  wire  [47:0]  axi_araddr;
  wire  [5:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  logic         axi_rvalid    = 1'b0;
  wire          axi_rready;
  logic [511:0] axi_rdata     = '0;
  logic [5:0]   axi_rid       = '0;
  logic [1:0]   axi_rresp     = '0;
  logic         axi_rlast     = 1'b0;
  wire          disp_valid;
  logic         disp_ready    = 1'b0;
  wire  [255:0] disp_data;
  wire          disp_last;
  logic         cmpl_valid    = 1'b0;
  wire          cmpl_ready;
  logic [31:0]  cmpl_data     = '0;
  logic         ahb_hsel      = 1'b0;
  logic [31:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [2:0]   ahb_hburst    = 3'd0;
  logic [3:0]   ahb_hprot     = 4'd3;
  logic         ahb_hmastlock = 1'b0;
  wire          ahb_hready;
  logic [31:0]  ahb_hwdata    = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  // The block is the only slave on its AHB segment
  assign ahb_hready = ahb_hreadyout;

  skipjack_kle dut (
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .disp_last     (disp_last),
    .cmpl_valid    (cmpl_valid),
    .cmpl_ready    (cmpl_ready),
    .cmpl_data     (cmpl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_fab       (clk_fab),
    .clk_se        (clk_se),
    .rst_fab_n     (rst_fab_n),
    .rst_se_n      (rst_se_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  skj_model  model;
  skj_random rng;
  int        failures      = 0;
  bit        checks_on     = 1'b0;
  bit        outputs_known = 1'b0;
  longint    fab_edge      = 0;
  longint    se_edge       = 0;
  event      fab_tick;
  event      se_tick;

  function automatic void fail(string message);
    failures++;
    if (failures <= print_limit) $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d problems in run %s", failures, test_name);
      $error("bench run %s failed", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Packets and kernel plans
  // ---------------------------------------------------------------------------
  localparam int FAULT_NONE               = 0;
  localparam int FAULT_KERNEL_POINTER     = 1;
  localparam int FAULT_GRID_POINTER       = 2;
  localparam int FAULT_DESCRIPTOR_POINTER = 3;
  localparam int FAULT_READ1              = 4;
  localparam int FAULT_READ2              = 5;
  localparam int FAULT_READ3              = 6;

  typedef struct {
    int        run_cycles;
    int        children;
    bit        random_children;
    int        depth;
    int        child_delay;
    int        child_run_min;
    int        child_run_max;
    bit        hold;
    bit        child_hold;
    int        group;
    bit [3:0]  status;
    bit        tight;
    bit [15:0] child_faults;
    int        child_flagged_percent;
  } kernel_plan_t;

  typedef struct {
    bit        flagged;
    bit        has_parent;
    bit [7:0]  parent_slot;
    bit [3:0]  parent_gen;
    int        fault;
    bit [1:0]  error_response;
    bit [7:0]  packet_type;
    int        entry;
    bit [47:0] bad_pointer;
  } packet_options_t;

  typedef struct {
    bit [255:0] data;
    bit         last;
    int         owner;
  } beat_item_t;

  beat_item_t   root_beats [$];
  beat_item_t   child_beats [$];

  function automatic kernel_plan_t plan_of(int run_cycles);
    kernel_plan_t plan;
    plan.run_cycles            = run_cycles;
    plan.children              = 0;
    plan.random_children       = 1'b0;
    plan.depth                 = 0;
    plan.child_delay           = 2;
    plan.child_run_min         = 10;
    plan.child_run_max         = 30;
    plan.hold                  = 1'b0;
    plan.child_hold            = 1'b0;
    plan.group                 = 0;
    plan.status                = 4'd0;
    plan.tight                 = 1'b0;
    plan.child_faults          = 16'd0;
    plan.child_flagged_percent = 0;
    return plan;
  endfunction

  function automatic packet_options_t plain_options();
    packet_options_t options;
    options.flagged        = 1'b0;
    options.has_parent     = 1'b0;
    options.parent_slot    = 8'd0;
    options.parent_gen     = 4'd0;
    options.fault          = FAULT_NONE;
    options.error_response = 2'b10;
    options.packet_type    = DISPATCH_TYPE;
    options.entry          = -1;
    options.bad_pointer    = '0;
    return options;
  endfunction

  // Pointers carry the launch number, so every line read belongs to one launch
  class packet_factory;
    skj_model     model;
    skj_random    rng;
    bit [63:0]    seed;
    int           next_id;
    kernel_plan_t plans [int];

    function new(skj_model model_handle, skj_random rng_handle, bit [63:0] seed_value);
      model   = model_handle;
      rng     = rng_handle;
      seed    = seed_value;
      next_id = 1;
    endfunction

    function bit [255:0] random_beat();
      return {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
    endfunction

    function int make(packet_options_t options, kernel_plan_t plan,
                      output bit [255:0] beat0, output bit [255:0] beat1);
      int        id;
      int        entry;
      bit [1:0]  form;
      bit [47:0] kernel_object;
      bit [47:0] grid_pointer;
      bit [47:0] descriptor;
      bit [63:0] high_bits;
      bit        flagged;

      id = next_id;
      next_id++;
      flagged = options.flagged || options.fault == FAULT_GRID_POINTER || options.fault == FAULT_READ3;
      entry = (options.entry >= 0) ? options.entry : rng.range(0, 7);
      if (options.fault == FAULT_DESCRIPTOR_POINTER) begin
        form = FORMAT_MISALIGNED;
      end else if (entry != 2 && rng.chance(50)) begin
        form = FORMAT_PROPERTIES;
      end else begin
        form = FORMAT_ALIGNED;
      end
      high_bits = rng.next64();
      kernel_object = {high_bits[15:0], REGION_KERNEL_OBJECT, form, id[21:0], 6'd0};
      if (flagged) begin
        grid_pointer = {high_bits[31:16], REGION_GRID, 2'b00, id[21:0], 6'd0};
      end else begin
        grid_pointer = high_bits[63:16];
      end

      // Keep every descriptor address apart from every other line in use.
      // When no entry of the kernel object gives one, the kernel object takes
      // new upper bits. The descriptor is the one of the entry the packet names.
      for (int attempt = 0; attempt < 64; attempt++) begin
        descriptor = model.descriptor_address(kernel_object, 3'(entry));
        if (!model.address_known(descriptor) && descriptor[31:30] != REGION_KERNEL_OBJECT &&
            descriptor[31:30] != REGION_GRID) break;
        if (attempt % 8 == 7) begin
          kernel_object[47:32] = 16'(rng.next64());
        end else begin
          entry = (entry + 1) % 8;
          if (form == FORMAT_PROPERTIES && entry == 2) entry = 3;
        end
      end
      descriptor = model.descriptor_address(kernel_object, 3'(entry));

      case (options.fault)
        FAULT_KERNEL_POINTER: begin
          if (options.bad_pointer[5:0] != 6'd0) kernel_object = options.bad_pointer;
          else kernel_object[5:0] = 6'(rng.range(1, 63));
        end
        FAULT_GRID_POINTER:   grid_pointer[5:0] = 6'(rng.range(1, 63));
        FAULT_READ1:          model.set_response(kernel_object, options.error_response);
        FAULT_READ2:          model.set_response(descriptor, options.error_response);
        FAULT_READ3:          model.set_response(grid_pointer, options.error_response);
        default: ;
      endcase

      beat0 = random_beat();
      beat0[7:0]     = options.packet_type;
      beat0[8]       = flagged;
      beat0[9]       = options.has_parent;
      beat0[12:10]   = 3'(entry);
      if (options.has_parent) begin
        beat0[23:16] = options.parent_slot;
        beat0[27:24] = options.parent_gen;
      end
      beat0[79:32]   = kernel_object;
      beat0[127:80]  = grid_pointer;

      beat1 = random_beat();
      beat1[111:80]  = id;
      beat1[143:112] = kernarg_tag(seed, id);

      plans[id] = plan;
      return id;
    endfunction
  endclass

  packet_factory factory;

  function automatic void queue_packet(bit [255:0] beat0, bit [255:0] beat1, int owner);
    beat_item_t item;
    item.owner = owner;
    item.data = beat0;
    item.last = 1'b0;
    if (owner >= 0) child_beats.push_back(item); else root_beats.push_back(item);
    item.data = beat1;
    item.last = 1'b1;
    if (owner >= 0) child_beats.push_back(item); else root_beats.push_back(item);
  endfunction

  function automatic void queue_beat(bit [255:0] data, bit last);
    beat_item_t item;
    item.data = data;
    item.last = last;
    item.owner = -1;
    root_beats.push_back(item);
  endfunction

  function automatic int send_root(packet_options_t options, kernel_plan_t plan);
    bit [255:0] beat0;
    bit [255:0] beat1;
    int         id;
    id = factory.make(options, plan, beat0, beat1);
    queue_packet(beat0, beat1, -1);
    return id;
  endfunction

  // ---------------------------------------------------------------------------
  // Dispatcher kernels
  // ---------------------------------------------------------------------------
  class bench_kernel;
    int           id;
    int           parent_id;
    bit [7:0]     slot;
    bit [3:0]     gen;
    int           children_left;
    int           pending_accept;
    int           child_index;
    longint       write_at;
    longint       complete_at;
    bit           hold;
    kernel_plan_t plan;
  endclass

  typedef struct {
    bit [31:0] data;
    int        kernel;
  } completion_item_t;

  bench_kernel      running [$];
  bench_kernel      kernel_of [int];
  int               parent_of [int];
  completion_item_t cmpl_queue [$];
  bit               se_reset_kills_kernels = 1'b0;

  // ---------------------------------------------------------------------------
  // clk_fab side: monitors, packet source, AXI slave, AHB master
  // ---------------------------------------------------------------------------
  logic   sampled_pkt_ready   = 1'b0;
  logic   sampled_arvalid     = 1'b0;
  logic [47:0] sampled_araddr = '0;
  int     fab_high_edges      = 0;

  beat_item_t pkt_current;
  bit     pkt_presenting  = 1'b0;
  int     pkt_source      = 0;
  bit     root_midpacket  = 1'b0;
  bit     child_midpacket = 1'b0;
  bit     pkt_pause       = 1'b0;
  int     pkt_gap_percent = 0;
  int     beats_accepted  = 0;
  longint pkt_accept_edge = 0;
  bit     se_window       = 1'b0;
  int     se_window_quiet = 0;
  int     se_window_age   = 0;

  function automatic void fab_monitor();
    sampled_pkt_ready = pkt_ready;
    sampled_arvalid   = axi_arvalid;
    sampled_araddr    = axi_araddr;
    if (rst_fab_n === 1'b1) fab_high_edges++; else fab_high_edges = 0;
    if (checks_on && rst_fab_n === 1'b0) begin
      if (pkt_ready !== 1'b0)   fail("pkt_ready is not 0 while rst_fab_n is low");
      if (axi_arvalid !== 1'b0) fail("axi_arvalid is not 0 while rst_fab_n is low");
      if (axi_rready !== 1'b0)  fail("axi_rready is not 0 while rst_fab_n is low");
    end
    if (outputs_known && rst_fab_n === 1'b1) begin
      if ($isunknown({pkt_ready, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp})) begin
        fail("a control output on clk_fab is unknown after reset");
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst,
                                               axi_arcache, axi_arprot})) begin
        fail("read address fields are unknown while axi_arvalid is 1");
      end
      if (fab_high_edges > 4 && axi_rready !== 1'b1) fail("axi_rready is 0 while the fabric side is out of reset");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
    end
  endfunction

  function automatic void packet_agent();
    int id;
    bit take_child;
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      id = model.ingress_beat(pkt_current.data, pkt_current.last, $realtime, se_window);
      beats_accepted++;
      pkt_accept_edge = fab_edge;
      if (pkt_current.last && pkt_current.owner >= 0 && kernel_of.exists(pkt_current.owner)) begin
        kernel_of[pkt_current.owner].pending_accept--;
      end
      if (pkt_source == 2) begin
        child_midpacket = !pkt_current.last;
        void'(child_beats.pop_front());
      end else begin
        root_midpacket = !pkt_current.last;
        void'(root_beats.pop_front());
      end
      pkt_presenting = 1'b0;
    end

    // A dispatch-initiated clear shows as pkt_ready held at 0
    if (se_window) begin
      se_window_age++;
      if (pkt_ready === 1'b0) se_window_quiet++; else se_window_quiet = 0;
      if (se_window_quiet >= 6) begin
        se_window = 1'b0;
        model.ingress_clear();
      end else if (se_window_age > 60) begin
        fail("pkt_ready did not fall for the launch clear after rst_se_n");
        se_window = 1'b0;
        model.ingress_clear();
      end
    end

    if (!pkt_presenting && !pkt_pause && !rng.chance(pkt_gap_percent)) begin
      take_child = child_beats.size() > 0 && !root_midpacket;
      if (take_child) begin
        pkt_current = child_beats[0];
        pkt_source = 2;
        pkt_presenting = 1'b1;
      end else if (root_beats.size() > 0 && !child_midpacket) begin
        pkt_current = root_beats[0];
        pkt_source = 1;
        pkt_presenting = 1'b1;
      end
    end
    pkt_valid <= pkt_presenting;
    if (pkt_presenting) begin
      pkt_data <= pkt_current.data;
      pkt_last <= pkt_current.last;
    end
  endfunction

  function automatic void packet_source_stop();
    root_beats.delete();
    child_beats.delete();
    pkt_presenting = 1'b0;
    root_midpacket = 1'b0;
    child_midpacket = 1'b0;
    pkt_valid = 1'b0;
  endfunction

  // AXI read slave
  localparam int R_FIXED  = 0;
  localparam int R_RANDOM = 1;

  typedef struct {
    bit [5:0]   id;
    bit [47:0]  address;
    int         kind;
    int         launch;
    longint     ar_edge;
    longint     due_edge;
    bit         injected;
    bit         late;
    int         fixed_trip;
  } read_item_t;

  read_item_t read_queue [$];
  read_item_t inject_queue [$];
  read_item_t r_current;
  bit [511:0] r_current_data;
  bit [1:0]   r_current_resp;
  bit         r_active              = 1'b0;
  bit         tag_busy [64];
  longint     tag_free_edge [64];
  int         reads_outstanding     = 0;
  int         reads_outstanding_max = 0;
  int         reads_issued          = 0;
  int         r_mode                = R_FIXED;
  int         r_latency_min         = 64;
  int         r_latency_max         = 64;
  bit         r_withhold            = 1'b0;
  int         r_hold_from           = 32'h7FFF_FFFF;
  int         ar_ready_percent      = 100;
  bit         ar_hold_low           = 1'b0;
  int         ar_low_left           = 0;
  int         ar_low_on_r_percent   = 0;
  bit         late_armed            = 1'b0;
  bit         late_pending          = 1'b0;
  int         late_extra            = 300;
  longint     late_return_edge      = 0;
  bit         chase_enabled         = 1'b0;
  bit         chase_watch           = 1'b0;
  longint     chase_edge            = 0;
  bit [47:0]  chase_address         = '0;
  int         chase_max             = -1;
  int         chase_count           = 0;
  bit         prev_arvalid          = 1'b0;
  bit         prev_arready          = 1'b0;
  bit [47:0]  prev_araddr           = '0;
  bit [5:0]   prev_arid             = '0;
  longint     last_ar_edge          = 0;
  longint     last_r_edge           = 0;
  longint     control_edge          = 0;
  int         read3_owner           = -1;
  int         last_read1_order      = -1;

  // Read trip, from the AR handshake to the R handshake
  int         read_trip             = 64;
  int         trip_cycles           = 64;
  int         trip_reads            = 0;
  int         trip_setting          = 0;
  longint     trip_least            = 0;
  longint     trip_greatest         = 0;

  function automatic bit next_arready();
    if (ar_hold_low) return 1'b0;
    if (ar_low_left > 0) begin
      ar_low_left--;
      return 1'b0;
    end
    return rng.chance(ar_ready_percent);
  endfunction

  // The lowest free tag is picked when the AR register loads, and a freed
  // tag may be picked two edges after its R handshake. One more edge is
  // allowed before a lower free tag counts as passed over.
  function automatic void check_tag_pick(bit [5:0] tag, longint load_edge);
    if (int'(tag) >= model.read_tags) begin
      fail($sformatf("read ID %0d is not below READ_TAGS (%0d)", tag, model.read_tags));
      return;
    end
    if (tag_busy[tag]) fail($sformatf("read ID %0d loaded while its previous read is outstanding", tag));
    for (int lower = 0; lower < int'(tag); lower++) begin
      if (!tag_busy[lower] && tag_free_edge[lower] + 3 <= load_edge) begin
        fail($sformatf("read ID %0d picked while lower tag %0d was free since edge %0d (load edge %0d)",
                       tag, lower, tag_free_edge[lower], load_edge));
        break;
      end
    end
  endfunction

  function automatic void ar_handshake();
    read_item_t item;
    string      problem;
    int         kind;
    int         launch;
    if (axi_arlen !== 8'd0 || axi_arsize !== 3'd6 || axi_arburst !== 2'd1) begin
      fail($sformatf("read address with arlen %0d, arsize %0d, arburst %0d", axi_arlen, axi_arsize, axi_arburst));
    end
    if (fab_edge - control_edge > 8 &&
        (axi_arcache !== model.control[7:4] || axi_arprot !== model.control[10:8])) begin
      fail($sformatf("arcache %0h and arprot %0h do not follow CONTROL %08h", axi_arcache, axi_arprot, model.control));
    end
    if (axi_araddr[5:0] != 6'd0) fail($sformatf("read address %012h is not line aligned", axi_araddr));
    if (tag_busy[axi_arid]) fail($sformatf("read ID %0d issued again before its R beat", axi_arid));
    problem = model.read_issued(axi_araddr, $realtime, kind, launch);
    if (problem != "") fail(problem);

    // Issue order: reads 1 in packet order, read 3 right behind its read 1
    if (kind != 0 && !model.launches[launch].abandoned) begin
      if (read3_owner >= 0 && kind != READ_DESCRIPTOR && !(kind == READ_GRID && launch == read3_owner)) begin
        fail($sformatf("read 3 of launch %0d did not follow its read 1 (read %0d of launch %0d came first)",
                       read3_owner, kind, launch));
        read3_owner = -1;
      end
      if (kind == READ_GRID && launch == read3_owner) read3_owner = -1;
      if (kind == READ_KERNEL_OBJECT) begin
        if (model.launches[launch].accept_order <= last_read1_order) begin
          fail($sformatf("read 1 of launch %0d issued out of packet order", launch));
        end
        last_read1_order = model.launches[launch].accept_order;
        if (model.launches[launch].flagged) read3_owner = launch;
      end
    end

    tag_busy[axi_arid] = 1'b1;
    item.id       = axi_arid;
    item.address  = axi_araddr;
    item.kind     = kind;
    item.launch   = launch;
    item.ar_edge  = fab_edge;
    item.injected = 1'b0;
    item.late     = 1'b0;
    if (r_mode == R_FIXED) item.due_edge = fab_edge + r_latency_min;
    else item.due_edge = fab_edge + rng.range(r_latency_min, r_latency_max);
    if (late_armed && kind == READ_KERNEL_OBJECT) begin
      item.late = 1'b1;
      item.due_edge = item.due_edge + late_extra;
      late_armed = 1'b0;
      late_pending = 1'b1;
    end
    if (r_mode == R_FIXED && r_latency_min == trip_cycles && !r_withhold && !item.late) item.fixed_trip = trip_cycles;
    else item.fixed_trip = 0;
    read_queue.push_back(item);
    reads_outstanding++;
    reads_issued++;
    if (reads_outstanding > reads_outstanding_max) reads_outstanding_max = reads_outstanding;
    last_ar_edge = fab_edge;
  endfunction

  function automatic void r_handshake();
    skj_launch launch;
    if (r_current.injected) begin
      model.unexpected_read_id(r_current.id, $realtime);
    end else begin
      tag_busy[r_current.id] = 1'b0;
      tag_free_edge[r_current.id] = fab_edge;
      reads_outstanding--;
      model.read_returned(r_current.address, $realtime);
      if (r_current.fixed_trip > 0) note_trip(r_current.fixed_trip, fab_edge - r_current.ar_edge);
      if (r_current.late) begin
        late_pending = 1'b0;
        late_return_edge = fab_edge;
      end
      if (chase_enabled && r_current.kind == READ_KERNEL_OBJECT && model.launches.exists(r_current.launch)) begin
        launch = model.launches[r_current.launch];
        if (launch.need_read[READ_DESCRIPTOR] && r_current_resp == 2'b00) begin
          chase_watch = 1'b1;
          chase_edge = fab_edge;
          chase_address = launch.descriptor;
        end
      end
    end
    last_r_edge = fab_edge;
    r_active = 1'b0;
    if (ar_low_on_r_percent > 0 && ar_low_left == 0 && rng.chance(ar_low_on_r_percent)) ar_low_left = 6;
  endfunction

  // Reads of launches accepted from r_hold_from on are kept back
  function automatic bit read_kept_back(read_item_t item);
    if (item.launch < 0 || !model.launches.exists(item.launch)) return 1'b0;
    return model.launches[item.launch].accept_order >= r_hold_from;
  endfunction

  function automatic void choose_response();
    int  picks [$];
    bit  others;
    int  pick;
    if (inject_queue.size() > 0) begin
      r_current = inject_queue.pop_front();
      r_current_data = {8{rng.next64()}};
      r_current_resp = 2'b00;
      r_active = 1'b1;
      return;
    end
    if (r_withhold || read_queue.size() == 0) return;
    others = 1'b0;
    foreach (read_queue[k]) if (!read_queue[k].late) others = 1'b1;
    foreach (read_queue[k]) begin
      if (read_queue[k].due_edge <= fab_edge + 1 && (!read_queue[k].late || !others) &&
          !read_kept_back(read_queue[k])) picks.push_back(k);
    end
    if (picks.size() == 0) return;
    pick = (r_mode == R_FIXED) ? picks[0] : picks[rng.range(0, picks.size() - 1)];
    r_current = read_queue[pick];
    read_queue.delete(pick);
    r_current_data = model.line(r_current.address);
    r_current_resp = model.response_of(r_current.address);
    r_active = 1'b1;
  endfunction

  function automatic void axi_agent();
    int latency;
    if (rst_fab_n !== 1'b1) begin
      prev_arvalid = 1'b0;
      axi_arready <= next_arready();
      return;
    end

    if (prev_arvalid && !prev_arready) begin
      if (axi_arvalid !== 1'b1) begin
        fail("axi_arvalid withdrawn before axi_arready took it");
      end else if (axi_araddr !== prev_araddr || axi_arid !== prev_arid) begin
        fail("read address or ID changed while waiting for axi_arready");
      end
    end
    if (axi_arvalid === 1'b1 && (!prev_arvalid || prev_arready)) check_tag_pick(axi_arid, fab_edge - 1);

    if (chase_watch && axi_arvalid === 1'b1 && axi_araddr === chase_address) begin
      latency = int'(fab_edge - 1 - chase_edge);
      if (latency > chase_max) chase_max = latency;
      chase_count++;
      chase_watch = 1'b0;
    end

    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) ar_handshake();
    if (r_active && axi_rvalid === 1'b1 && axi_rready === 1'b1) r_handshake();
    if (!r_active) choose_response();

    axi_rvalid <= r_active;
    if (r_active) begin
      axi_rid   <= r_current.id;
      axi_rdata <= r_current_data;
      axi_rresp <= r_current_resp;
      axi_rlast <= 1'b1;
    end

    prev_arvalid = (axi_arvalid === 1'b1);
    prev_arready = (axi_arready === 1'b1);
    prev_araddr  = axi_araddr;
    prev_arid    = axi_arid;
    axi_arready <= next_arready();
  endfunction

  // Unexpected R beat with an ID that names no busy tag
  function automatic void inject_read_beat(bit [5:0] rid);
    read_item_t item;
    item.id       = rid;
    item.address  = '0;
    item.kind     = 0;
    item.launch   = -1;
    item.ar_edge  = fab_edge;
    item.due_edge = fab_edge;
    item.injected = 1'b1;
    item.late     = 1'b0;
    item.fixed_trip = 0;
    inject_queue.push_back(item);
  endfunction

  // Fixed 8-cycle reads shorten the steps that only need many slots filled
  function automatic void short_reads(bit on);
    r_mode = R_FIXED;
    r_latency_min = on ? 8 : read_trip;
    r_latency_max = on ? 8 : read_trip;
  endfunction

  // Reads answered a fixed number of clk_fab cycles after their AR handshake
  function automatic void fixed_reads(int cycles);
    r_mode = R_FIXED;
    r_latency_min = cycles;
    r_latency_max = cycles;
    trip_cycles = cycles;
  endfunction

  function automatic void note_trip(int setting, longint trip);
    if (trip_reads == 0 || trip < trip_least) trip_least = trip;
    if (trip_reads == 0 || trip > trip_greatest) trip_greatest = trip;
    trip_setting = setting;
    trip_reads++;
  endfunction

  // The design rates count on every such read taking exactly its trip
  function automatic void report_trip(string step);
    if (trip_reads > 0) begin
      $display("NOTE %s: read trip %0d to %0d clk_fab cycles over %0d reads, setting %0d", step, trip_least,
               trip_greatest, trip_reads, trip_setting);
      if (trip_least != trip_setting || trip_greatest != trip_setting) begin
        fail($sformatf("read trip %0d to %0d clk_fab cycles in step %s, setting %0d", trip_least, trip_greatest,
                       step, trip_setting));
      end
    end
    trip_reads = 0;
  endfunction

  function automatic int free_tag_above(int start);
    for (int tag = start; tag < model.read_tags; tag++) begin
      if (!tag_busy[tag]) return tag;
    end
    return -1;
  endfunction

  // AHB-Lite master
  localparam int AHB_IDLE  = 0;
  localparam int AHB_READ  = 1;
  localparam int AHB_WRITE = 2;

  typedef struct {
    int        kind;
    bit [31:0] address;
    bit [31:0] data;
    bit [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  bit [31:0]    ahb_read_data [$];
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  bit           ahb_address_active = 1'b0;
  bit           ahb_data_active    = 1'b0;
  bit           ahb_start_in_reset = 1'b0;
  int           ahb_issued         = 0;
  int           ahb_completed      = 0;
  int           ahb_wait_states    = 0;
  bit           ahb_read_timing    = 1'b0;
  real          ahb_read_times [$];
  real          ahb_write_ns       = 0.0;

  function automatic void ahb_agent();
    ahb_request_t request;
    if (ahb_hreadyout !== 1'b1) begin
      if (ahb_data_active) ahb_wait_states++;
      return;
    end
    if (ahb_data_active) begin
      if (ahb_data_request.kind == AHB_READ) begin
        ahb_read_data.push_back(ahb_hrdata);
        if (ahb_read_timing) ahb_read_times.push_back($realtime);
      end else begin
        model.register_write(ahb_data_request.address[11:0], ahb_data_request.data, $realtime);
        control_edge = fab_edge;
        ahb_write_ns = $realtime;
      end
      ahb_completed++;
    end
    ahb_data_active = ahb_address_active;
    ahb_data_request = ahb_address_request;
    ahb_hwdata <= (ahb_data_active && ahb_data_request.kind == AHB_WRITE) ? ahb_data_request.data : 32'(rng.next64());
    ahb_address_active = 1'b0;
    if (ahb_requests.size() > 0 && (rst_fab_n === 1'b1 || ahb_start_in_reset)) begin
      request = ahb_requests.pop_front();
      if (request.kind == AHB_IDLE) begin
        ahb_completed++;
      end else begin
        ahb_address_active = 1'b1;
        ahb_address_request = request;
      end
    end
    ahb_hsel   <= ahb_address_active;
    ahb_htrans <= ahb_address_active ? 2'b10 : 2'b00;
    if (ahb_address_active) begin
      ahb_haddr  <= ahb_address_request.address;
      ahb_hwrite <= (ahb_address_request.kind == AHB_WRITE);
      ahb_hsize  <= ahb_address_request.size;
    end
  endfunction

  // Transfers cut by the interface reset are dropped, and a timed read is
  // marked with a negative time
  function automatic void ahb_bus_reset();
    if (ahb_data_active) begin
      if (ahb_data_request.kind == AHB_READ) begin
        ahb_read_data.push_back(32'd0);
        if (ahb_read_timing) ahb_read_times.push_back(-1.0);
      end
      ahb_completed++;
    end
    if (ahb_address_active) begin
      if (ahb_address_request.kind == AHB_READ) begin
        ahb_read_data.push_back(32'd0);
        if (ahb_read_timing) ahb_read_times.push_back(-1.0);
      end
      ahb_completed++;
    end
    ahb_address_active = 1'b0;
    ahb_data_active = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endfunction

  function automatic void ahb_queue(int kind, bit [31:0] address, bit [31:0] data);
    ahb_request_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.size = 3'd2;
    ahb_requests.push_back(request);
    ahb_issued++;
  endfunction

  always @(posedge clk_fab) begin
    fab_edge++;
    fab_monitor();
    packet_agent();
    axi_agent();
    ahb_agent();
    -> fab_tick;
  end

  always @(negedge rst_fab_n) begin
    #(0.01);
    if (checks_on && rst_fab_n === 1'b0 && (pkt_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) begin
      fail("pkt_ready, axi_arvalid and axi_rready did not fall with rst_fab_n");
    end
  end

  // ---------------------------------------------------------------------------
  // clk_se side: dispatcher, kernels, completion source
  // ---------------------------------------------------------------------------
  logic       sampled_disp_valid   = 1'b0;
  logic       sampled_disp_last    = 1'b0;
  logic       sampled_cmpl_ready   = 1'b0;
  bit         disp_have_beat0      = 1'b0;
  bit         disp_started         = 1'b0;
  real        dispatch_start_ns    = 0.0;
  bit [255:0] disp_beat0           = '0;
  int         disp_ready_percent   = 100;
  bit         disp_hold            = 1'b0;
  bit         disp_wait_children   = 1'b0;
  bit         disp_stop_after_beat0 = 1'b0;
  int         dispatch_count       = 0;
  real        dispatch_times [$];
  int         dispatch_ids [$];
  int         dispatch_slots [$];
  bit         prev_disp_valid      = 1'b0;
  bit         prev_disp_ready      = 1'b0;
  bit [255:0] prev_disp_data       = '0;
  bit         prev_disp_last       = 1'b0;
  bit         cmpl_presenting      = 1'b0;
  int         cmpl_gap_percent     = 0;
  bit         cmpl_pause           = 1'b0;
  int         completions_sent     = 0;
  bit         cmpl_measure         = 1'b0;
  longint     cmpl_edges [$];
  bit         fab_window           = 1'b0;
  int         fab_window_quiet     = 0;
  int         fab_window_age       = 0;

  function automatic void se_monitor();
    sampled_disp_valid = disp_valid;
    sampled_disp_last  = disp_last;
    sampled_cmpl_ready = cmpl_ready;
    if (checks_on && rst_se_n === 1'b0) begin
      if (disp_valid !== 1'b0) fail("disp_valid is not 0 while rst_se_n is low");
      if (cmpl_ready !== 1'b0) fail("cmpl_ready is not 0 while rst_se_n is low");
    end
    if (outputs_known && rst_se_n === 1'b1) begin
      if ($isunknown({disp_valid, cmpl_ready})) fail("a control output on clk_se is unknown after reset");
      if (disp_valid === 1'b1 && $isunknown({disp_last, disp_data})) fail("dispatch beat carries unknown bits");
    end
  endfunction

  function automatic bit children_outstanding();
    foreach (running[k]) begin
      if (running[k].children_left > 0 || running[k].pending_accept > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void start_kernel(int id, bit [7:0] slot, bit [3:0] gen);
    bench_kernel kernel;
    kernel = new();
    kernel.id             = id;
    kernel.parent_id      = parent_of.exists(id) ? parent_of[id] : -1;
    kernel.slot           = slot;
    kernel.gen            = gen;
    kernel.plan           = factory.plans[id];
    kernel.children_left  = kernel.plan.children;
    if (kernel.plan.random_children) kernel.children_left = rng.range(0, kernel.plan.children);
    if (kernel.plan.depth <= 0) kernel.children_left = 0;
    kernel.pending_accept = 0;
    kernel.child_index    = 0;
    kernel.write_at       = se_edge + kernel.plan.child_delay;
    kernel.complete_at    = se_edge + kernel.plan.run_cycles;
    kernel.hold           = kernel.plan.hold;
    running.push_back(kernel);
    kernel_of[id] = kernel;
  endfunction

  function automatic void handle_dispatch(bit [511:0] state);
    string problem;
    int    id;
    problem = model.check_dispatch(state, $realtime, dispatch_start_ns, id);
    if (problem != "") fail(problem);
    dispatch_count++;
    dispatch_times.push_back($realtime);
    dispatch_ids.push_back(id);
    dispatch_slots.push_back(int'(state[7:0]));
    if (id >= 0 && factory.plans.exists(id) && !kernel_of.exists(id)) start_kernel(id, state[7:0], state[11:8]);
  endfunction

  function automatic void dispatch_agent();
    bit next_ready;
    if (rst_se_n === 1'b1 && prev_disp_valid && !prev_disp_ready) begin
      if (disp_valid !== 1'b1) begin
        fail("disp_valid withdrawn before disp_ready took the beat");
      end else if (disp_data !== prev_disp_data || disp_last !== prev_disp_last) begin
        fail("dispatch beat changed while waiting for disp_ready");
      end
    end
    if (disp_valid === 1'b1 && rst_se_n === 1'b1 && !disp_have_beat0 && !disp_started) begin
      disp_started = 1'b1;
      dispatch_start_ns = $realtime;
    end
    if (disp_valid === 1'b1 && disp_ready === 1'b1 && rst_se_n === 1'b1) begin
      if (!disp_have_beat0) begin
        if (disp_last !== 1'b0) fail("dispatch beat 0 arrived with disp_last set");
        disp_beat0 = disp_data;
        disp_have_beat0 = 1'b1;
        if (disp_stop_after_beat0) disp_hold = 1'b1;
      end else begin
        if (disp_last !== 1'b1) fail("dispatch beat 1 arrived without disp_last");
        handle_dispatch({disp_data, disp_beat0});
        disp_have_beat0 = 1'b0;
        disp_started = 1'b0;
      end
    end
    prev_disp_valid = (disp_valid === 1'b1) && rst_se_n === 1'b1;
    prev_disp_ready = (disp_ready === 1'b1);
    prev_disp_data  = disp_data;
    prev_disp_last  = disp_last;

    if (disp_hold || rst_se_n !== 1'b1) next_ready = 1'b0;
    else if (disp_wait_children && children_outstanding()) next_ready = 1'b0;
    else next_ready = rng.chance(disp_ready_percent);
    disp_ready <= next_ready;
  endfunction

  function automatic void write_children(bench_kernel kernel);
    packet_options_t options;
    kernel_plan_t    plan;
    bit [255:0]      beat0;
    bit [255:0]      beat1;
    int              id;
    int              fault;
    while (kernel.children_left > 0) begin

      // Random fan-out stops short of the software limit on launches in the block
      if (kernel.plan.random_children &&
          model.outstanding() + child_beats.size() / 2 + root_beats.size() / 2 >= 200) begin
        kernel.children_left = 0;
        break;
      end
      options = plain_options();
      options.has_parent  = 1'b1;
      options.parent_slot = kernel.slot;
      options.parent_gen  = kernel.gen;
      options.flagged     = rng.chance(kernel.plan.child_flagged_percent);
      fault = (kernel.child_index < 4) ? int'(kernel.plan.child_faults[4*kernel.child_index +: 4]) : 0;
      options.fault = fault;
      plan = kernel.plan;
      plan.run_cycles = rng.range(kernel.plan.child_run_min, kernel.plan.child_run_max);
      plan.depth = kernel.plan.depth - 1;
      plan.hold = kernel.plan.child_hold;
      plan.group = kernel.plan.group + 1;
      plan.child_faults = 16'd0;
      plan.tight = kernel.plan.tight;
      id = factory.make(options, plan, beat0, beat1);
      parent_of[id] = kernel.id;
      queue_packet(beat0, beat1, kernel.id);
      kernel.pending_accept++;
      kernel.children_left--;
      kernel.child_index++;
    end
  endfunction

  function automatic void send_completion(bench_kernel kernel);
    completion_item_t item;
    item.data   = {16'(rng.next64()), kernel.plan.status, kernel.gen, kernel.slot};
    item.kernel = kernel.id;
    cmpl_queue.push_back(item);
  endfunction

  function automatic void kernel_agent();
    bench_kernel kernel;
    for (int k = 0; k < running.size(); k++) begin
      kernel = running[k];
      if (kernel.children_left > 0 && se_edge >= kernel.write_at) write_children(kernel);
      if (kernel.children_left == 0 && kernel.pending_accept == 0 && !kernel.hold &&
          (se_edge >= kernel.complete_at || kernel.plan.tight)) begin
        send_completion(kernel);
        running.delete(k);
        k--;
      end
    end
  endfunction

  // Events taken after rst_fab_n falls and before cmpl_ready drops for the
  // clear may be dropped by the block, so their outcome is uncertain.
  function automatic void completion_agent();
    completion_item_t item;
    if (fab_window) begin
      fab_window_age++;
      if (cmpl_ready === 1'b0) fab_window_quiet++; else fab_window_quiet = 0;
      if (fab_window_quiet >= 4) begin
        fab_window = 1'b0;
      end else if (fab_window_age > 60) begin
        fail("cmpl_ready did not fall for the launch clear after rst_fab_n");
        fab_window = 1'b0;
      end
    end
    if (cmpl_presenting && cmpl_valid === 1'b1 && cmpl_ready === 1'b1 && rst_se_n === 1'b1) begin
      item = cmpl_queue.pop_front();
      if (item.kernel >= 0 && kernel_of.exists(item.kernel) && kernel_of[item.kernel].pending_accept != 0) begin
        fail($sformatf("completion of launch %0d sent before its child packets were accepted", item.kernel));
      end
      void'(model.completion(item.data, $realtime, fab_window));
      completions_sent++;
      if (cmpl_measure) cmpl_edges.push_back(se_edge);
      cmpl_presenting = 1'b0;
    end
    if (!cmpl_presenting && cmpl_queue.size() > 0 && !cmpl_pause && rst_se_n === 1'b1 &&
        !rng.chance(cmpl_gap_percent)) begin
      cmpl_presenting = 1'b1;
    end
    cmpl_valid <= cmpl_presenting;
    cmpl_data  <= cmpl_presenting ? cmpl_queue[0].data : 32'(rng.next64());
  endfunction

  function automatic void inject_completion(bit [7:0] slot, bit [3:0] gen, bit [3:0] status);
    completion_item_t item;
    item.data   = {16'(rng.next64()), status, gen, slot};
    item.kernel = -1;
    cmpl_queue.push_back(item);
  endfunction

  always @(posedge clk_se) begin
    se_edge++;
    se_monitor();
    dispatch_agent();
    kernel_agent();
    completion_agent();
    -> se_tick;
  end

  always @(negedge rst_se_n) begin
    #(0.01);
    if (checks_on && rst_se_n === 1'b0 && (disp_valid !== 1'b0 || cmpl_ready !== 1'b0)) begin
      fail("disp_valid and cmpl_ready did not fall with rst_se_n");
    end
  end

  // ---------------------------------------------------------------------------
  // Waits, checks and resets
  // ---------------------------------------------------------------------------
  task automatic wait_fab(int cycles);
    repeat (cycles) @(fab_tick);
  endtask

  task automatic wait_se(int cycles);
    repeat (cycles) @(se_tick);
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_run();
  endtask

  task automatic wait_dispatches(int target, int limit, string what);
    int waited;
    waited = 0;
    while (dispatch_count < target) begin
      @(fab_tick);
      waited++;
      if (waited > limit) give_up($sformatf("%s: %0d of %0d dispatches after %0d cycles", what,
                                            dispatch_count, target, limit));
    end
  endtask

  task automatic wait_reads(int target, int limit, string what);
    int waited;
    waited = 0;
    while (reads_issued < target) begin
      @(fab_tick);
      waited++;
      if (waited > limit) give_up($sformatf("%s: %0d of %0d reads issued after %0d cycles", what,
                                            reads_issued, target, limit));
    end
  endtask

  function automatic bit bench_busy();
    if (root_beats.size() > 0 || child_beats.size() > 0 || pkt_presenting) return 1'b1;
    if (read_queue.size() > 0 || inject_queue.size() > 0 || r_active) return 1'b1;
    if (model.pending_good() > 0 || disp_have_beat0) return 1'b1;
    if (cmpl_queue.size() > 0 || cmpl_presenting) return 1'b1;
    foreach (running[k]) begin
      if (!running[k].hold || running[k].children_left > 0 || running[k].pending_accept > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string bench_state();
    string text;
    text = $sformatf("root beats %0d, child beats %0d, reads waiting %0d, launches pending %0d, running %0d, completions queued %0d, dispatches %0d",
                     root_beats.size(), child_beats.size(), read_queue.size(), model.pending_good(),
                     running.size(), cmpl_queue.size(), dispatch_count);
    if (model.pending.size() > 0) text = $sformatf("%s, oldest pending launch %0d", text, model.pending[0]);
    return text;
  endfunction

  task automatic quiet_step(string where, int limit);
    int    idle;
    int    waited;
    string problem;
    idle = 0;
    waited = 0;
    while (idle < 150) begin
      @(fab_tick);
      waited++;
      if (bench_busy()) idle = 0; else idle++;
      if (waited > limit) give_up($sformatf("%s: block did not go quiet (%s)", where, bench_state()));
    end
    problem = model.settle_all($realtime);
    if (problem != "") fail($sformatf("%s:%s", where, problem));
    problem = model.reads_missing();
    if (problem != "") fail($sformatf("%s:%s", where, problem));
  endtask

  task automatic ahb_wait();
    int waited;
    waited = 0;
    while (ahb_completed < ahb_issued) begin
      @(fab_tick);
      waited++;
      if (waited > 400) give_up("AHB transfers did not complete");
    end
  endtask

  task automatic registers_step(string where);
    bit [11:0] offsets [17];
    bit [31:0] value;
    string     problem;
    offsets = '{REG_ID, REG_CONTROL, REG_STATUS, REG_LAUNCHES, REG_FAILED, REG_BAD_PACKETS,
                REG_COMPLETIONS, REG_STALE, REG_REG_DROPS, REG_KERNEL_ERRORS, REG_ERROR_LOG,
                REG_LIVE_SLOTS, REG_READ_TAGS, REG_ERROR_ADDR, REG_RELEASE, 12'h03C, 12'hFFC};
    foreach (offsets[k]) ahb_queue(AHB_READ, {20'd0, offsets[k]}, 32'd0);
    ahb_wait();
    foreach (offsets[k]) begin
      value = ahb_read_data.pop_front();
      problem = model.check_register(offsets[k], value);
      if (problem != "") fail($sformatf("%s: %s", where, problem));
      else if (offsets[k] == REG_RELEASE) model.resync_clear_count(value[7:0]);
    end
  endtask

  // Long steps run once, in the step process below, and the runs call them
  // through a request flag. Verilator inlines a task at every call, and
  // with about a hundred calls the bench took many minutes to compile.
  localparam int STEP_QUIET     = 1;
  localparam int STEP_REGISTERS = 2;
  localparam int STEP_READ      = 3;
  localparam int STEP_WRITE     = 4;

  bit        step_request = 1'b0;
  int        step_kind    = 0;
  string     step_where   = "";
  int        step_limit   = 40000;
  bit [11:0] step_offset  = '0;
  bit [31:0] step_data    = '0;

  initial begin
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_QUIET:     quiet_step(step_where, step_limit);
        STEP_REGISTERS: registers_step(step_where);
        STEP_READ: begin
          ahb_queue(AHB_READ, {20'd0, step_offset}, 32'd0);
          ahb_wait();
          step_data = ahb_read_data.pop_front();
        end
        STEP_WRITE: begin
          ahb_queue(AHB_WRITE, {20'd0, step_offset}, step_data);
          ahb_wait();
        end
        default: ;
      endcase
      step_request = 1'b0;
    end
  end

  task automatic run_step(int kind, string where);
    step_kind = kind;
    step_where = where;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic wait_quiet(string where, int limit = 40000);
    step_limit = limit;
    run_step(STEP_QUIET, where);
  endtask

  task automatic check_registers(string where);
    run_step(STEP_REGISTERS, where);
  endtask

  task automatic reg_read(bit [11:0] offset, output bit [31:0] value);
    step_offset = offset;
    run_step(STEP_READ, "");
    value = step_data;
  endtask

  task automatic reg_write(bit [11:0] offset, bit [31:0] value);
    step_offset = offset;
    step_data = value;
    run_step(STEP_WRITE, "");
  endtask

  task automatic clear_counters();
    bit [11:0] offsets [9];
    offsets = '{REG_LAUNCHES, REG_FAILED, REG_BAD_PACKETS, REG_COMPLETIONS, REG_STALE, REG_REG_DROPS,
                REG_KERNEL_ERRORS, REG_ERROR_LOG, REG_ERROR_ADDR};
    foreach (offsets[k]) ahb_queue(AHB_WRITE, {20'd0, offsets[k]}, 32'(rng.next64()));
    ahb_wait();
  endtask

  // Root packets fed as the ring drains, keeping the launches in the block
  // below the software limit
  int stream_remaining = 0;

  task automatic stream(int flagged_percent, kernel_plan_t base_plan, int run_min, int run_max, int limit);
    packet_options_t options;
    kernel_plan_t    plan;
    while (stream_remaining > 0) begin
      if (root_beats.size() < 8 && model.outstanding() + root_beats.size() / 2 + child_beats.size() / 2 < limit) begin
        options = plain_options();
        options.flagged = rng.chance(flagged_percent);
        plan = base_plan;
        plan.run_cycles = rng.range(run_min, run_max);
        void'(send_root(options, plan));
        stream_remaining--;
      end else begin
        @(fab_tick);
      end
    end
  endtask

  task automatic start_stream(int count, int flagged_percent, kernel_plan_t base_plan, int run_min, int run_max,
                              int limit);
    stream_remaining = count;
    fork
      stream(flagged_percent, base_plan, run_min, run_max, limit);
    join_none
  endtask

  function automatic real interval_cycles(int first, int last);
    return (dispatch_times[last] - dispatch_times[first]) / real'(last - first) / fab_period_ns;
  endfunction

  // Resets
  function automatic void fabric_side_reset();
    read_queue.delete();
    inject_queue.delete();
    r_active = 1'b0;
    axi_rvalid = 1'b0;
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_free_edge[tag] = fab_edge;
    end
    reads_outstanding = 0;
    late_pending = 1'b0;
    late_armed = 1'b0;
    chase_watch = 1'b0;
    read3_owner = -1;
    prev_arvalid = 1'b0;
    ahb_bus_reset();
  endfunction

  function automatic void dispatch_side_reset();
    disp_have_beat0 = 1'b0;
    disp_started = 1'b0;
    prev_disp_valid = 1'b0;
    cmpl_presenting = 1'b0;
    cmpl_valid = 1'b0;
    read3_owner = -1;
    if (se_reset_kills_kernels) begin
      running.delete();
      cmpl_queue.delete();
    end
  endfunction

  task automatic pulse_fab_reset(real offset_ns);
    #(offset_ns);
    rst_fab_n = 1'b0;
    model.fabric_reset($realtime);
    fabric_side_reset();
    fab_window = 1'b1;
    fab_window_quiet = 0;
    fab_window_age = 0;
    #(reset_length_ns);
    rst_fab_n = 1'b1;
    model.reset_released($realtime);
    expect_pkt_ready(25, "rst_fab_n");
  endtask

  task automatic pulse_se_reset(real offset_ns);
    #(offset_ns);
    rst_se_n = 1'b0;
    model.dispatch_reset($realtime);
    dispatch_side_reset();
    se_window = 1'b1;
    se_window_quiet = 0;
    se_window_age = 0;
    #(reset_length_ns);
    rst_se_n = 1'b1;
    model.reset_released($realtime);
    expect_cmpl_ready(26, "rst_se_n");
    expect_pkt_ready(40, "rst_se_n");
  endtask

  task automatic pulse_both_resets(real offset_ns);
    #(offset_ns);
    rst_fab_n = 1'b0;
    rst_se_n = 1'b0;
    model.both_reset($realtime);
    fabric_side_reset();
    running.delete();
    cmpl_queue.delete();
    disp_have_beat0 = 1'b0;
    disp_started = 1'b0;
    prev_disp_valid = 1'b0;
    cmpl_presenting = 1'b0;
    cmpl_valid = 1'b0;
    packet_source_stop();
    #(reset_length_ns);
    rst_fab_n = 1'b1;
    rst_se_n = 1'b1;
    model.reset_released($realtime);
  endtask

  task automatic expect_pkt_ready(int limit, string what);
    int waited;
    waited = 0;
    while (sampled_pkt_ready !== 1'b1) begin
      @(fab_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: pkt_ready still 0 %0d clk_fab cycles after the reset", what, limit));
        return;
      end
    end
  endtask

  task automatic expect_cmpl_ready(int limit, string what);
    int waited;
    waited = 0;
    while (sampled_cmpl_ready !== 1'b1) begin
      @(se_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: cmpl_ready still 0 %0d clk_se cycles after the reset", what, limit));
        return;
      end
    end
  endtask

  // Returns once the launch's reads have all come back
  task automatic wait_launch_reads(int id, int limit);
    int waited;
    waited = 0;
    while (!model.launches.exists(id) || !model.launches[id].reads_done()) begin
      @(fab_tick);
      waited++;
      if (waited > limit) give_up($sformatf("reads of launch %0d did not return", id));
    end
  endtask

  task automatic wait_running(int id, int limit);
    int waited;
    waited = 0;
    while (!kernel_of.exists(id)) begin
      @(fab_tick);
      waited++;
      if (waited > limit) give_up($sformatf("launch %0d was not dispatched", id));
    end
  endtask

  function automatic int release_group(int group, bit interleave);
    bench_kernel chosen [$];
    bench_kernel kernel;
    int          rounds;
    int          released;
    foreach (running[k]) begin
      if (running[k].hold && running[k].plan.group == group) chosen.push_back(running[k]);
    end

    // Round robin over the parents spreads sibling completions across them
    if (interleave) begin
      bench_kernel by_parent [int][$];
      int parents [$];
      foreach (chosen[k]) begin
        if (!by_parent.exists(chosen[k].parent_id)) parents.push_back(chosen[k].parent_id);
        by_parent[chosen[k].parent_id].push_back(chosen[k]);
      end
      chosen.delete();
      rounds = 1;
      while (rounds > 0) begin
        rounds = 0;
        foreach (parents[p]) begin
          if (by_parent[parents[p]].size() > 0) begin
            chosen.push_back(by_parent[parents[p]].pop_front());
            rounds++;
          end
        end
      end
    end

    released = 0;
    foreach (chosen[k]) begin
      kernel = chosen[k];
      kernel.hold = 1'b0;
      if (kernel.children_left == 0 && kernel.pending_accept == 0) begin
        send_completion(kernel);
        for (int n = 0; n < running.size(); n++) begin
          if (running[n] == kernel) begin
            running.delete(n);
            break;
          end
        end
      end
      released++;
    end
    return released;
  endfunction

  function automatic int release_one(int group);
    foreach (running[k]) begin
      if (running[k].hold && running[k].plan.group == group && running[k].children_left == 0 &&
          running[k].pending_accept == 0) begin
        running[k].hold = 1'b0;
        send_completion(running[k]);
        running.delete(k);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void release_kernel(bench_kernel kernel);
    kernel.hold = 1'b0;
    send_completion(kernel);
    for (int k = 0; k < running.size(); k++) begin
      if (running[k] == kernel) begin
        running.delete(k);
        break;
      end
    end
  endfunction

  function automatic bench_kernel running_in_slot(int group, int slot);
    foreach (running[k]) begin
      if (running[k].plan.group == group && int'(running[k].slot) == slot) return running[k];
    end
    return null;
  endfunction

  // Children are written only when the run lets them
  function automatic void start_child_writes(int group);
    foreach (running[k]) begin
      if (running[k].plan.group == group) running[k].write_at = se_edge;
    end
  endfunction

  task automatic measure_burst(int count, output real interval);
    int waited;
    cmpl_edges.delete();
    cmpl_measure = 1'b1;
    waited = 0;
    while (cmpl_edges.size() < count) begin
      @(se_tick);
      waited++;
      if (waited > 40 * count) give_up($sformatf("completion burst: %0d of %0d events accepted", cmpl_edges.size(), count));
    end
    cmpl_measure = 1'b0;
    interval = real'(cmpl_edges[count - 1] - cmpl_edges[0]) / real'(count - 1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    kernel_plan_t plan;
    int           total;
    int           first;
    int           last;
    real          interval;
    total = 320;
    plan = plan_of(30);
    start_stream(total, 0, plan, 20, 60, 200);
    wait_dispatches(total, 8000, "workload");
    first = 48;
    last = first + 256;
    interval = interval_cycles(first, last);
    $display("FIGURE launch_interval_cycles %0.3f", interval);
    $display("NOTE launch interval goal ratio %0.3f (goal %0.3f cycles, design %0.3f cycles at READ_TAGS %0d)",
             interval / model.launch_interval_goal(), model.launch_interval_goal(),
             model.launch_interval_design(trip_cycles), model.read_tags);
    if (interval > model.launch_interval_design(trip_cycles) * model.rate_tolerance()) begin
      fail($sformatf("launch interval %0.3f cycles exceeds the design rate %0.3f", interval,
                     model.launch_interval_design(trip_cycles)));
    end
    wait_quiet("workload");
    if (trip_reads != 2 * total) fail($sformatf("%0d of %0d workload reads answered at the trip", trip_reads, 2 * total));
    check_registers("workload");
    $display("FIGURE workload_end_ns %0.3f", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload_trip80
  // ---------------------------------------------------------------------------
  // An 80 ns round trip at 1.0 GHz is 80 cycles. At this trip the tags, not
  // the 4-cycle goal, set the interval, so only the design rate is checked.
  task automatic run_workload_trip80();
    kernel_plan_t plan;
    int           total;
    int           base;
    real          interval;
    fixed_reads(80);
    $display("NOTE workload_trip80, READ_TAGS %0d, read trip %0d clk_fab cycles, clk_fab %0.3f ns", model.read_tags,
             trip_cycles, fab_period_ns);
    total = 320;
    base = dispatch_count;
    plan = plan_of(30);
    start_stream(total, 0, plan, 20, 60, 200);
    wait_dispatches(base + total, 8000, "workload_trip80");
    interval = interval_cycles(base + 48, base + 304);
    $display("FIGURE launch_interval_trip80_cycles %0.3f", interval);
    $display("NOTE launch interval %0.3f cycles at the 80-cycle trip (design %0.3f cycles)", interval,
             model.launch_interval_design(trip_cycles));
    if (interval > model.launch_interval_design(trip_cycles) * model.rate_tolerance()) begin
      fail($sformatf("launch interval %0.3f cycles at the 80-cycle trip exceeds the design rate %0.3f", interval,
                     model.launch_interval_design(trip_cycles)));
    end
    wait_quiet("workload_trip80");
    if (trip_reads != 2 * total) fail($sformatf("%0d of %0d reads answered at the 80-cycle trip", trip_reads, 2 * total));
    check_registers("workload_trip80");
    fixed_reads(read_trip);
  endtask

  // ---------------------------------------------------------------------------
  // Run: tag_fill
  // ---------------------------------------------------------------------------
  task automatic fill_tags(int flagged_percent, string what, output int filled);
    kernel_plan_t plan;
    int           waited;
    r_withhold = 1'b1;
    reads_outstanding_max = reads_outstanding;
    plan = plan_of(20);
    start_stream(model.read_tags + 12, flagged_percent, plan, 10, 40, 200);
    waited = 0;
    while (fab_edge - last_ar_edge < 200 || stream_remaining > 0) begin
      @(fab_tick);
      waited++;
      if (waited > 6000) give_up($sformatf("%s: reads kept coming while responses were held", what));
    end
    filled = reads_outstanding_max;
  endtask

  task automatic run_tag_fill();
    int        filled;
    bit [31:0] status;
    fill_tags(0, "tag_fill", filled);
    $display("FIGURE read_tags %0d", filled);
    if (filled != model.expected_read_tags()) begin
      fail($sformatf("%0d reads outstanding at most, READ_TAGS reads %0d", filled, model.expected_read_tags()));
    end
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS shows launch idle with reads outstanding");

    // Every read 1 returns while all tags are busy, with the AR port stalled
    // at the start, so the chases queue for tags and for the AR register.
    r_mode = R_RANDOM;
    foreach (read_queue[k]) read_queue[k].due_edge = fab_edge;
    ar_low_left = 10;
    r_withhold = 1'b0;
    r_latency_min = 20;
    r_latency_max = 90;
    wait_quiet("tag_fill released");
    check_registers("tag_fill released");

    // Same with flagged launches, whose read 3 also holds a tag
    fill_tags(60, "tag_fill flagged", filled);
    if (filled != model.expected_read_tags()) begin
      fail($sformatf("flagged fill: %0d reads outstanding at most, READ_TAGS reads %0d", filled,
                     model.expected_read_tags()));
    end
    foreach (read_queue[k]) read_queue[k].due_edge = fab_edge;
    ar_low_left = 6;
    r_withhold = 1'b0;
    r_latency_min = 10;
    r_latency_max = 120;
    wait_quiet("tag_fill flagged released");
    check_registers("tag_fill flagged released");
  endtask

  // ---------------------------------------------------------------------------
  // Run: completion
  // ---------------------------------------------------------------------------
  task automatic completion_burst(int parents, int children_each, int group, string what, output real interval);
    kernel_plan_t    plan;
    packet_options_t options;
    int              base;
    int              total;
    int              released;
    base = dispatch_count;
    if (parents == 0) begin
      total = children_each;
      plan = plan_of(10);
      plan.hold = 1'b1;
      plan.group = group;
      for (int k = 0; k < total; k++) begin
        options = plain_options();
        void'(send_root(options, plan));
      end
    end else begin
      total = parents * (children_each + 1);
      plan = plan_of(10);
      plan.children = children_each;
      plan.depth = 1;
      plan.child_delay = 1;
      plan.child_hold = 1'b1;
      plan.group = group - 1;
      plan.child_run_min = 5;
      plan.child_run_max = 5;
      for (int k = 0; k < parents; k++) begin
        options = plain_options();
        void'(send_root(options, plan));
      end
    end
    wait_dispatches(base + total, 200 * total, what);
    wait_quiet(what);
    check_registers(what);
    released = release_group(group, parents > 1);
    if (released != (parents == 0 ? total : parents * children_each)) begin
      fail($sformatf("%s: %0d kernels released", what, released));
    end
    measure_burst(released, interval);
    $display("NOTE %s: %0d completions, mean interval %0.3f clk_se cycles", what, released, interval);
    wait_quiet(what);
    check_registers(what);
  endtask

  task automatic run_completion();
    real             interval;
    real             worst;
    kernel_plan_t    plan;
    packet_options_t options;
    int              base;
    int              children;
    real             child_interval;
    worst = 0.0;

    completion_burst(0, 130, 1, "childless burst", interval);
    if (interval > worst) worst = interval;
    completion_burst(1, 128, 3, "siblings under one parent", interval);
    if (interval > worst) worst = interval;
    completion_burst(16, 8, 5, "siblings under 16 parents", interval);
    if (interval > worst) worst = interval;
    $display("FIGURE completion_interval_cycles %0.3f", worst);
    if (worst > model.completion_interval_goal()) begin
      fail($sformatf("completion interval %0.3f clk_se cycles exceeds %0.1f", worst, model.completion_interval_goal()));
    end

    // Child stream under 16 parents at the launch rate
    base = dispatch_count;
    children = 16;
    plan = plan_of(10);
    plan.children = children;
    plan.depth = 1;
    plan.child_delay = 1;
    plan.child_run_min = 10;
    plan.child_run_max = 40;
    for (int k = 0; k < 16; k++) begin
      options = plain_options();
      void'(send_root(options, plan));
    end
    wait_dispatches(base + 16 + 16 * children, 6000, "child stream");
    child_interval = interval_cycles(base + 48, base + 16 + 16 * children - 16);
    $display("NOTE child launch interval %0.3f clk_fab cycles under 16 parents", child_interval);
    if (child_interval > model.launch_interval_design(trip_cycles) * model.rate_tolerance()) begin
      fail($sformatf("child stream interval %0.3f cycles exceeds the design rate %0.3f", child_interval,
                     model.launch_interval_design(trip_cycles)));
    end
    wait_quiet("child stream");
    check_registers("child stream");
    all_slots_live();
    single_free_slot_sweep();
    parents_across_slots();
  endtask

  // With every slot live the next launch waits for a slot. This breaks the
  // software limit on purpose and checks only that nothing is lost.
  task automatic all_slots_live();
    kernel_plan_t plan;
    bit [31:0]    value;
    int           base;
    int           extra_id;
    model.allow_full_slots = 1'b1;
    base = dispatch_count;
    plan = plan_of(10);
    plan.children = 127;
    plan.depth = 1;
    plan.child_delay = 1;
    plan.child_hold = 1'b1;
    plan.group = 60;
    void'(send_root(plain_options(), plan));
    void'(send_root(plain_options(), plan));
    wait_dispatches(base + 256, 8000, "all slots live");
    extra_id = send_root(plain_options(), plan_of(10));
    wait_fab(400);
    if (dispatch_count != base + 256) fail("a launch was dispatched while all 256 slots were live");
    reg_read(REG_LIVE_SLOTS, value);
    if (value != 32'(model.live_slots())) fail($sformatf("LIVE_SLOTS reads %0d with %0d slots live", value, model.live_slots()));
    void'(release_one(61));
    wait_running(extra_id, 2000);
    void'(release_group(61, 1'b0));
    wait_quiet("all slots live");
    check_registers("all slots live");
    model.allow_full_slots = 1'b0;
  endtask

  // With every slot live and launches waiting, each slot in turn is freed
  // alone and must go to the waiting launch. This breaks the software limit
  // on purpose, because only a single free slot shows a pick that passes
  // over one slot.
  task automatic single_free_slot_sweep();
    kernel_plan_t plan;
    bench_kernel  holder;
    int           base;
    int           waited;
    int           worst;
    int           limit;
    model.allow_full_slots = 1'b1;
    short_reads(1'b1);
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = 64;
    base = dispatch_count;
    for (int k = 0; k < NUM_SLOTS; k++) void'(send_root(plain_options(), plan));
    wait_dispatches(base + NUM_SLOTS, 4000, "every slot live");
    plan.group = 65;
    for (int k = 0; k < NUM_SLOTS; k++) void'(send_root(plain_options(), plan));
    wait_fab(400);

    limit = model.event_latency_cycles + model.free_latency_cycles;
    worst = 0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      holder = running_in_slot(64, slot);
      if (holder == null) begin
        fail($sformatf("no held launch in slot %0d with every slot live", slot));
        continue;
      end
      base = dispatch_count;
      release_kernel(holder);
      waited = 0;
      while (dispatch_count == base) begin
        @(fab_tick);
        waited++;
        if (waited > limit) give_up($sformatf("slot %0d, freed alone, was not given to a waiting launch in %0d cycles",
                                             slot, limit));
      end
      if (waited > worst) worst = waited;
    end
    $display("NOTE a slot freed alone was dispatched again within %0d clk_fab cycles", worst);
    void'(release_group(65, 1'b0));
    wait_quiet("every slot freed alone");
    check_registers("every slot freed alone");
    model.allow_full_slots = 1'b0;
    short_reads(1'b0);
  endtask

  // Held launches keep the lowest slots, so that the next parents land above
  int fillers = 0;

  task automatic add_fillers(int target, int group);
    kernel_plan_t plan;
    int           base;
    int           count;
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = group;
    count = target - fillers;
    base = dispatch_count;
    for (int k = 0; k < count; k++) void'(send_root(plain_options(), plan));
    wait_dispatches(base + count, 400 + 8 * count, "fillers");
    fillers = target;
  endtask

  // Parents take the slots from the fillers upwards, each with one held
  // child that is written only once every parent has its slot. When the
  // fillers are freed, the children take their slots. Waiting parents
  // complete as soon as their child is taken and wait for it. Paced parents
  // are held, and each completes from 2 clk_se cycles before to 13 after its
  // child, so that at some spacing its completion meets the child's
  // decrement in the tracker.
  task automatic parents_round(int count, bit paced, bit free_fillers);
    kernel_plan_t plan;
    bench_kernel  parents [$];
    bench_kernel  child;
    string        what;
    int           base;
    int           first;
    int           slot;
    int           spacing;
    first = fillers;
    what = $sformatf("%s parents in slots %0d to %0d", paced ? "paced" : "waiting", first, first + count - 1);
    plan = plan_of(5);
    plan.children = 1;
    plan.depth = 1;
    plan.child_delay = 1000000;
    plan.child_hold = 1'b1;
    plan.hold = paced;
    plan.tight = !paced;
    plan.group = 72;
    base = dispatch_count;
    for (int k = 0; k < count; k++) void'(send_root(plain_options(), plan));
    wait_dispatches(base + count, 400 + 8 * count, what);
    for (int k = 0; k < count; k++) begin
      slot = dispatch_slots[base + k];
      if (slot != first + k) fail($sformatf("%s: parent %0d has slot %0d, expected %0d", what, k, slot, first + k));
    end

    if (free_fillers) begin
      void'(release_group(70, 1'b0));
      fillers = 0;
    end
    start_child_writes(72);
    wait_dispatches(base + 2 * count, 400 + 8 * count, what);
    if (!paced) void'(release_group(73, 1'b0));

    if (paced) begin
      foreach (running[k]) begin
        if (running[k].plan.group == 72) parents.push_back(running[k]);
      end
    end
    foreach (parents[p]) begin
      child = null;
      foreach (running[k]) begin
        if (running[k].parent_id == parents[p].id) child = running[k];
      end
      if (child == null) begin
        fail($sformatf("%s: no child of launch %0d", what, parents[p].id));
        continue;
      end
      spacing = p - 2;
      if (spacing < 0) begin
        release_kernel(parents[p]);
        wait_se(-spacing);
        release_kernel(child);
      end else begin
        release_kernel(child);
        wait_se(spacing);
        release_kernel(parents[p]);
      end
      wait_se(40);
    end
    wait_quiet(what);
    check_registers(what);
  endtask

  // Waiting parents on every slot from 0 to 253, and paced parents on slots
  // 172 to 187 with most of the slots live
  task automatic parents_across_slots();
    short_reads(1'b1);
    fillers = 0;
    parents_round(127, 1'b0, 1'b0);
    add_fillers(127, 70);
    add_fillers(172, 71);
    parents_round(16, 1'b1, 1'b0);
    void'(release_group(71, 1'b0));
    fillers = 127;
    wait_quiet("upper fillers released");
    parents_round(127, 1'b0, 1'b1);
    short_reads(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: chase
  // ---------------------------------------------------------------------------
  task automatic run_chase();
    packet_options_t options;
    kernel_plan_t    plan;
    int              expected;
    chase_enabled = 1'b1;
    expected = 0;
    for (int k = 0; k < 24; k++) begin
      options = plain_options();
      options.entry = k % 8;
      options.flagged = (k % 6 == 5);
      r_mode = (k < 12) ? R_FIXED : R_RANDOM;
      r_latency_min = (k < 12) ? 64 : 20;
      r_latency_max = (k < 12) ? 64 : 90;
      plan = plan_of(10);
      void'(send_root(options, plan));
      expected++;
      wait_dispatches(dispatch_count + 1, 2000, "chase");
      wait_fab(rng.range(2, 12));
    end
    $display("FIGURE chase_latency_cycles %0d", chase_max);
    if (chase_count != expected) fail($sformatf("chase latency seen for %0d of %0d launches", chase_count, expected));
    if (chase_max > model.chase_latency_goal() || chase_max < 0) begin
      fail($sformatf("chase latency %0d clk_fab edges exceeds %0d", chase_max, model.chase_latency_goal()));
    end
    wait_quiet("chase");
    check_registers("chase");
  endtask

  // ---------------------------------------------------------------------------
  // Run: flagged
  // ---------------------------------------------------------------------------
  task automatic run_flagged();
    kernel_plan_t plan;
    int           base;
    int           total;
    real          interval;
    fixed_reads(read_trip);
    plan = plan_of(20);
    base = dispatch_count;
    total = 200;
    start_stream(total, 100, plan, 10, 40, 200);
    wait_dispatches(base + total, 8000, "flagged stream");
    interval = interval_cycles(base + 40, base + total - 8);
    $display("NOTE flagged launch interval %0.3f clk_fab cycles (design %0.3f)", interval,
             model.flagged_interval_design(trip_cycles));
    if (interval > model.flagged_interval_design(trip_cycles) * model.rate_tolerance()) begin
      fail($sformatf("flagged launch interval %0.3f cycles exceeds the design rate %0.3f", interval,
                     model.flagged_interval_design(trip_cycles)));
    end
    wait_quiet("flagged stream");
    check_registers("flagged stream");

    r_mode = R_RANDOM;
    r_latency_min = 16;
    r_latency_max = 110;
    base = dispatch_count;
    start_stream(200, 50, plan, 5, 60, 200);
    wait_dispatches(base + 200, 10000, "mixed stream");
    wait_quiet("mixed stream");
    check_registers("mixed stream");
  endtask

  // ---------------------------------------------------------------------------
  // Run: nested
  // ---------------------------------------------------------------------------
  task automatic registration_case(string what, bit [7:0] parent_slot, bit [3:0] parent_gen);
    packet_options_t options;
    kernel_plan_t    plan;
    int              base;
    options = plain_options();
    options.has_parent = 1'b1;
    options.parent_slot = parent_slot;
    options.parent_gen = parent_gen;
    plan = plan_of(15);
    base = dispatch_count;
    void'(send_root(options, plan));
    wait_dispatches(base + 1, 2000, what);
    wait_quiet(what);
    check_registers(what);
  endtask

  task automatic run_nested();
    kernel_plan_t    plan;
    packet_options_t options;
    int              held_id;
    int              parent_id;
    bench_kernel     held;
    bench_kernel     parent;

    // Chains: each kernel writes one child and then completes
    plan = plan_of(8);
    plan.children = 1;
    plan.depth = 5;
    plan.child_run_min = 4;
    plan.child_run_max = 30;
    for (int k = 0; k < 6; k++) begin
      plan.tight = (k % 2 == 0);
      void'(send_root(plain_options(), plan));
    end
    wait_quiet("chains");
    check_registers("chains");

    // Trees with random fan-out and waiting parents
    plan = plan_of(20);
    plan.children = 4;
    plan.random_children = 1'b1;
    plan.depth = 3;
    plan.child_delay = 3;
    plan.child_run_min = 5;
    plan.child_run_max = 70;
    plan.child_flagged_percent = 25;
    start_stream(40, 20, plan, 5, 80, 180);
    wait_quiet("trees");
    check_registers("trees");

    // Registration to a free slot
    registration_case("registration to a free slot", 8'd201, 4'd7);

    // Registration with a stale generation
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = 20;
    held_id = send_root(plain_options(), plan);
    wait_running(held_id, 2000);
    held = kernel_of[held_id];
    registration_case("registration with a stale generation", held.slot, held.gen + 4'd5);

    // Registration accepted by a live parent that is not its writer
    registration_case("registration to a live parent", held.slot, held.gen);

    // Registration to a parent that has completed and waits for a child
    plan = plan_of(5);
    plan.children = 1;
    plan.depth = 1;
    plan.child_hold = 1'b1;
    plan.group = 20;
    parent_id = send_root(plain_options(), plan);
    wait_running(parent_id, 2000);
    parent = kernel_of[parent_id];
    wait_quiet("waiting parent");
    registration_case("registration to a completed parent", parent.slot, parent.gen);
    void'(release_group(20, 1'b0));
    void'(release_group(21, 1'b0));
    wait_quiet("waiting parents released");
    check_registers("waiting parents released");

    // Registration naming the retired parent
    registration_case("registration to a retired parent", parent.slot, parent.gen);
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    kernel_plan_t plan;
    int           waited;
    pkt_gap_percent = 30;
    ar_ready_percent = 60;
    ar_low_on_r_percent = 10;
    r_mode = R_RANDOM;
    r_latency_min = 10;
    r_latency_max = 150;
    disp_ready_percent = 50;
    cmpl_gap_percent = 40;
    plan = plan_of(20);
    plan.children = 3;
    plan.random_children = 1'b1;
    plan.depth = 2;
    plan.child_flagged_percent = 30;
    plan.child_run_min = 5;
    plan.child_run_max = 60;
    start_stream(260, 30, plan, 5, 80, 200);
    wait_quiet("random back-pressure", 60000);
    check_registers("random back-pressure");

    // The oldest launch's read 1 returns last, 300 cycles late, under full load
    pkt_gap_percent = 0;
    ar_ready_percent = 100;
    ar_low_on_r_percent = 0;
    disp_ready_percent = 100;
    cmpl_gap_percent = 0;
    r_latency_min = 40;
    r_latency_max = 80;
    late_armed = 1'b1;
    plan = plan_of(20);
    start_stream(140, 20, plan, 10, 30, 200);
    waited = 0;
    while (late_armed || late_pending) begin
      @(fab_tick);
      waited++;
      if (waited > 20000) give_up("late read 1 was never returned");
    end
    $display("NOTE late read 1 returned at edge %0d with %0d reads outstanding", late_return_edge, reads_outstanding);
    wait_quiet("late read 1");
    check_registers("late read 1");
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------
  task automatic error_case(string what, packet_options_t options);
    void'(send_root(options, plan_of(12)));
    wait_quiet(what);
    check_registers(what);
  endtask

  task automatic run_errors();
    packet_options_t options;
    kernel_plan_t    plan;
    bit [255:0]      beat0;
    bit [255:0]      beat1;
    bit [255:0]      extra0;
    bit [255:0]      extra1;
    int              id;
    int              held_id;
    int              parent_id;
    bench_kernel     held;
    bench_kernel     parent;
    int              rid;

    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet("first launch");

    options = plain_options();
    options.fault = FAULT_READ1;
    options.error_response = 2'b10;
    error_case("read 1 error", options);
    options.fault = FAULT_READ2;
    options.error_response = 2'b11;
    error_case("read 2 error", options);
    options.fault = FAULT_READ3;
    options.error_response = 2'b10;
    error_case("read 3 error", options);
    options = plain_options();
    options.flagged = 1'b1;
    options.fault = FAULT_READ1;
    options.error_response = 2'b11;
    error_case("read 1 error on a flagged launch", options);
    options = plain_options();
    options.fault = FAULT_KERNEL_POINTER;
    error_case("bad kernel-object pointer", options);
    options.fault = FAULT_GRID_POINTER;
    error_case("bad grid-size pointer", options);
    options.fault = FAULT_DESCRIPTOR_POINTER;
    error_case("bad descriptor pointer", options);

    // Failed launches between good ones keep packet order
    for (int k = 0; k < 24; k++) begin
      options = plain_options();
      options.flagged = rng.chance(30);
      case (k % 6)
        1: options.fault = FAULT_KERNEL_POINTER;
        3: options.fault = FAULT_READ2;
        4: options.fault = FAULT_DESCRIPTOR_POINTER;
        default: ;
      endcase
      void'(send_root(options, plan_of(rng.range(5, 30))));
    end
    wait_quiet("failures among good launches");
    check_registers("failures among good launches");

    // Bad packets
    options = plain_options();
    options.packet_type = 8'h05;
    id = factory.make(options, plan_of(10), beat0, beat1);
    queue_packet(beat0, beat1, -1);
    wait_quiet("wrong packet type");
    check_registers("wrong packet type");

    queue_beat(factory.random_beat(), 1'b1);
    wait_quiet("stray beat 1");
    check_registers("stray beat 1");

    id = factory.make(plain_options(), plan_of(10), beat0, beat1);
    void'(factory.make(plain_options(), plan_of(10), extra0, extra1));
    queue_beat(extra0, 1'b0);
    queue_beat(beat0, 1'b0);
    queue_beat(beat1, 1'b1);
    wait_quiet("beat 0 followed by beat 0");
    check_registers("beat 0 followed by beat 0");

    options = plain_options();
    options.packet_type = 8'h00;
    void'(factory.make(options, plan_of(10), beat0, beat1));
    queue_beat(beat0, 1'b0);
    id = factory.make(plain_options(), plan_of(10), extra0, extra1);
    queue_packet(extra0, extra1, -1);
    wait_quiet("wrong type followed by a new beat 0");
    check_registers("wrong type followed by a new beat 0");

    // Completions that must be dropped
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = 30;
    held_id = send_root(plain_options(), plan);
    wait_running(held_id, 2000);
    held = kernel_of[held_id];
    wait_quiet("held kernel");
    inject_completion(held.slot, held.gen + 4'd3, 4'd0);
    wait_quiet("stale completion");
    check_registers("stale completion");
    inject_completion(8'd250, 4'd2, 4'd0);
    wait_quiet("completion to a free slot");
    check_registers("completion to a free slot");

    plan = plan_of(5);
    plan.children = 1;
    plan.depth = 1;
    plan.child_hold = 1'b1;
    plan.group = 30;
    parent_id = send_root(plain_options(), plan);
    wait_running(parent_id, 2000);
    parent = kernel_of[parent_id];
    wait_quiet("waiting parent");
    inject_completion(parent.slot, parent.gen, 4'd0);
    wait_quiet("duplicate completion of a waiting parent");
    check_registers("duplicate completion of a waiting parent");
    void'(release_group(30, 1'b0));
    void'(release_group(31, 1'b0));
    wait_quiet("held kernels released");
    inject_completion(held.slot, held.gen, 4'd0);
    wait_quiet("duplicate completion of a retired launch");
    check_registers("duplicate completion of a retired launch");

    // Kernel error status
    plan = plan_of(8);
    plan.status = 4'd9;
    void'(send_root(plain_options(), plan));
    wait_quiet("kernel error");
    check_registers("kernel error");

    // R beat with an ID that no busy tag holds
    rid = free_tag_above(rng.range(0, model.read_tags - 1));
    if (rid < 0) rid = free_tag_above(0);
    inject_read_beat(6'(rid));
    wait_quiet("unexpected read ID");
    check_registers("unexpected read ID");

    // Failed children still release their parent
    plan = plan_of(5);
    plan.children = 4;
    plan.depth = 1;
    plan.child_faults = {4'(FAULT_NONE), 4'(FAULT_READ3), 4'(FAULT_READ2), 4'(FAULT_KERNEL_POINTER)};
    plan.tight = 1'b1;
    void'(send_root(plain_options(), plan));
    wait_quiet("failed children of a parent");
    check_registers("failed children of a parent");
    plan.child_faults = {4'(FAULT_DESCRIPTOR_POINTER), 4'(FAULT_READ1), 4'(FAULT_GRID_POINTER), 4'(FAULT_READ1)};
    plan.tight = 1'b0;
    void'(send_root(plain_options(), plan));
    wait_quiet("only failed children");
    check_registers("only failed children");
    void'(send_root(plain_options(), plan_of(5)));
    wait_quiet("slot reuse after failed children");
    check_registers("slot reuse after failed children");
    fault_address_sweep();
  endtask

  // A bad pointer at every ring index, once with each address bit at 1 and
  // once at 0, each read back from ERROR_LOG and ERROR_ADDR before the next
  task automatic fault_address_sweep();
    packet_options_t options;
    skj_launch       launch;
    bit [31:0]       pattern;
    bit [31:0]       expected;
    bit [31:0]       value;
    int              id;
    int              waited;
    wait_quiet("fault address sweep setup");
    reg_write(REG_ERROR_LOG, 32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      pattern = (pass == 0) ? 32'hAAAA_AAAA : 32'h5555_5555;
      for (int k = 0; k < RING_ENTRIES; k++) begin
        options = plain_options();
        options.fault = FAULT_KERNEL_POINTER;
        options.bad_pointer = {16'(rng.next64()), pattern};
        id = send_root(options, plan_of(10));
        waited = 0;
        while (!model.launches.exists(id)) begin
          @(fab_tick);
          waited++;
          if (waited > 200) give_up($sformatf("fault address sweep: launch %0d was not accepted", id));
        end
        launch = model.launches[id];
        expected = model.log_value(KIND_BAD_POINTER, 4'd0, 8'(launch.ring_index));
        waited = 0;
        do begin
          reg_read(REG_ERROR_LOG, value);
          waited++;
        end while (value != expected && waited < 40);
        if (value != expected) begin
          fail($sformatf("bad pointer at ring index %0d: ERROR_LOG reads %08h, expected %08h", launch.ring_index,
                         value, expected));
        end
        reg_read(REG_ERROR_ADDR, value);
        if (value != launch.fail_address) begin
          fail($sformatf("bad pointer at ring index %0d: ERROR_ADDR reads %08h, expected %08h", launch.ring_index,
                         value, launch.fail_address));
        end
      end
    end
    wait_quiet("fault address sweep");
    check_registers("fault address sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------
  task automatic run_registers();
    bit [31:0]       value;
    bit [11:0]       offsets [14];
    packet_options_t options;
    kernel_plan_t    plan;
    int              accepted;

    // Reset values after a fabric reset alone
    wait_fab(3);
    pulse_fab_reset(0.4);
    check_registers("reset values");
    reg_read(REG_READ_TAGS, value);
    if (value < 24 || value > 48) fail($sformatf("READ_TAGS %0d is outside 24 to 48", value));

    // Read-only registers ignore writes
    offsets = '{REG_ID, REG_CONTROL, REG_STATUS, REG_LAUNCHES, REG_FAILED, REG_BAD_PACKETS,
                REG_COMPLETIONS, REG_STALE, REG_REG_DROPS, REG_KERNEL_ERRORS, REG_ERROR_LOG,
                REG_LIVE_SLOTS, REG_READ_TAGS, REG_ERROR_ADDR};
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_READ_TAGS, 32'h0000_0000);
    reg_write(REG_LIVE_SLOTS, 32'h0000_01FF);
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    check_registers("read-only writes");

    // RELEASE takes only the present clear count
    reg_write(REG_RELEASE, 32'hFFFF_FFFF);
    check_registers("RELEASE written with another count");

    // CONTROL fields, unlisted bits and the read attributes on the AR port
    reg_write(REG_CONTROL, 32'hFFFF_F571);
    check_registers("CONTROL written");
    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet("CONTROL attributes");
    reg_write(REG_CONTROL, 32'h0000_02A1);
    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet("CONTROL attributes again");

    // Enable at 0 holds pkt_ready low, with a beat waiting
    reg_write(REG_CONTROL, 32'h0000_0000);
    wait_fab(2);
    accepted = beats_accepted;
    void'(send_root(plain_options(), plan_of(10)));
    wait_fab(40);
    if (beats_accepted != accepted) fail("a packet beat was taken while CONTROL enable is 0");
    if (sampled_pkt_ready !== 1'b0) fail("pkt_ready is 1 while CONTROL enable is 0");
    reg_write(REG_CONTROL, 32'h0000_0001);
    wait_quiet("enable restored");
    check_registers("enable restored");

    // STATUS se-reset bit: set by rst_se_n, kept by a write of 0, cleared by 1
    pulse_se_reset(0.2);
    wait_fab(40);
    check_registers("after rst_se_n");
    reg_write(REG_STATUS, 32'h0000_0000);
    check_registers("STATUS written with 0");
    reg_write(REG_STATUS, 32'h0000_0001);
    check_registers("STATUS written with 1");

    // Every counter becomes nonzero, then each write clears only its own
    plan = plan_of(5);
    plan.status = 4'd3;
    void'(send_root(plain_options(), plan));
    options = plain_options();
    options.fault = FAULT_READ2;
    void'(send_root(options, plan_of(5)));
    options = plain_options();
    options.has_parent = 1'b1;
    options.parent_slot = 8'd77;
    void'(send_root(options, plan_of(5)));
    queue_beat(factory.random_beat(), 1'b1);
    wait_quiet("counter events");
    inject_completion(8'd99, 4'd1, 4'd0);
    wait_quiet("counter events");
    check_registers("counter events");
    foreach (offsets[k]) begin
      if (offsets[k] >= REG_LAUNCHES && offsets[k] <= REG_KERNEL_ERRORS) begin
        reg_read(offsets[k], value);
        if (value == 0) fail($sformatf("counter at %03h is 0 after its events", offsets[k]));
        reg_write(offsets[k], 32'(rng.next64()));
        check_registers($sformatf("counter at %03h cleared", offsets[k]));
      end
    end
    reg_write(REG_ERROR_ADDR, 32'h1234_5678);
    check_registers("ERROR_ADDR cleared");
    reg_write(REG_ERROR_LOG, 32'h0);
    check_registers("ERROR_LOG cleared");

    // Unmapped offsets and the ignored upper address bits
    ahb_queue(AHB_WRITE, 32'h0000_003C, 32'hFFFF_FFFF);
    ahb_queue(AHB_WRITE, 32'h0000_0F00, 32'hFFFF_FFFF);
    ahb_queue(AHB_WRITE, 32'hABCD_E004, 32'h0000_0731);
    ahb_queue(AHB_READ,  32'h5555_5000, 32'h0);
    ahb_queue(AHB_READ,  32'hFFFF_F004, 32'h0);
    ahb_queue(AHB_READ,  32'h0000_0F00, 32'h0);
    ahb_wait();
    value = ahb_read_data.pop_front();
    if (value != ID_VALUE) fail($sformatf("ID read with upper address bits set gives %08h", value));
    value = ahb_read_data.pop_front();
    if (value != 32'h0000_0731) fail($sformatf("CONTROL written and read through aliases gives %08h", value));
    value = ahb_read_data.pop_front();
    if (value != 0) fail($sformatf("unmapped offset F00 reads %08h", value));
    check_registers("unmapped writes");

    // Byte and halfword sizes still act on the whole word
    ahb_requests.push_back('{AHB_WRITE, 32'h0000_0004, 32'h0000_0161, 3'd0});
    ahb_requests.push_back('{AHB_READ, 32'h0000_0004, 32'h0, 3'd1});
    ahb_issued += 2;
    ahb_wait();
    value = ahb_read_data.pop_front();
    if (value != 32'h0000_0161) fail($sformatf("byte write and halfword read of CONTROL give %08h", value));

    // Back-to-back transfers: each read follows the write in front of it
    ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0451);
    ahb_queue(AHB_READ,  REG_CONTROL, 32'h0);
    ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0001);
    ahb_queue(AHB_READ,  REG_CONTROL, 32'h0);
    ahb_queue(AHB_WRITE, REG_STALE, 32'h0);
    ahb_queue(AHB_READ,  REG_STALE, 32'h0);
    ahb_queue(AHB_READ,  REG_ID, 32'h0);
    ahb_wait();
    value = ahb_read_data.pop_front();
    if (value != 32'h0000_0451) fail($sformatf("read right after a write of CONTROL gives %08h", value));
    value = ahb_read_data.pop_front();
    if (value != 32'h0000_0001) fail($sformatf("second read right after a write of CONTROL gives %08h", value));
    value = ahb_read_data.pop_front();
    if (value != 32'h0) fail($sformatf("read right after clearing STALE gives %08h", value));
    value = ahb_read_data.pop_front();
    if (value != ID_VALUE) fail($sformatf("ID in a burst of transfers reads %08h", value));
    check_registers("back-to-back transfers");

    // Clears and errors in the same cycle
    register_races();

    // A write and a read in the first cycle after rst_fab_n rises
    wait_quiet("before reset");
    first_cycle_access();
    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet("after first-cycle write");
    check_registers("after first-cycle write");

    status_during_clears();
  endtask

  // Checks that STATUS bit 1 is 1 in one unbroken run of reads and 0 at the
  // end, and that bit 2 stays 1
  function automatic void check_clear_reads(string what, int count, bit must_start_set);
    bit [31:0] value;
    int        runs;
    int        set_reads;
    bit        previous;
    runs = 0;
    set_reads = 0;
    previous = 1'b0;
    for (int k = 0; k < count; k++) begin
      value = ahb_read_data.pop_front();
      if (k == 0 && must_start_set && value[1] !== 1'b1) fail($sformatf("%s: STATUS bit 1 reads 0 in the first read", what));
      if (value[2] !== 1'b1) fail($sformatf("%s: STATUS bit 2 reads 0 in read %0d with the ring empty", what, k));
      if (value[1] && !previous) runs++;
      if (value[1]) set_reads++;
      previous = value[1];
    end
    if (runs != 1) fail($sformatf("%s: STATUS bit 1 rose %0d times", what, runs));
    if (previous) fail($sformatf("%s: STATUS bit 1 still 1 after %0d reads", what, count));
    $display("NOTE %s: STATUS bit 1 read 1 in %0d of %0d reads", what, set_reads, count);
  endfunction

  // STATUS read back to back through the clear of each reset
  task automatic status_during_clears();
    wait_quiet("STATUS during the fabric clear setup");
    @(fab_tick);
    #(0.3);
    rst_fab_n = 1'b0;
    model.fabric_reset($realtime);
    fabric_side_reset();
    fab_window = 1'b1;
    fab_window_quiet = 0;
    fab_window_age = 0;
    #(reset_length_ns - 0.5);
    ahb_start_in_reset = 1'b1;
    for (int k = 0; k < 48; k++) ahb_queue(AHB_READ, REG_STATUS, 32'h0);
    #(0.5);
    rst_fab_n = 1'b1;
    model.reset_released($realtime);
    ahb_wait();
    ahb_start_in_reset = 1'b0;
    check_clear_reads("STATUS after rst_fab_n", 48, 1'b1);
    check_registers("STATUS after the fabric clear");

    wait_quiet("STATUS during the dispatch-side clear setup");
    for (int k = 0; k < 64; k++) ahb_queue(AHB_READ, REG_STATUS, 32'h0);
    pulse_se_reset(0.2);
    ahb_wait();
    check_clear_reads("STATUS during rst_se_n", 64, 1'b0);
    wait_quiet("STATUS during the dispatch-side clear");
    check_registers("STATUS during the dispatch-side clear");
    reg_write(REG_STATUS, 32'h0000_0001);
  endtask

  // Error events started at a chosen edge
  localparam int TRIGGER_STRAY_BEAT  = 0;
  localparam int TRIGGER_READ_ID     = 1;
  localparam int TRIGGER_REG_DROP    = 2;
  localparam int TRIGGER_BAD_POINTER = 3;

  bit [31:0] trigger_address = '0;
  longint    trigger_edge    = 0;

  // Called right after a clk_fab edge. Returns the ERROR_LOG value that the
  // model gives the event, and leaves its ERROR_ADDR value in
  // trigger_address.
  function automatic bit [31:0] trigger_event(int trigger);
    packet_options_t options;
    bit [31:0]       logged;
    bit [5:0]        rid;
    trigger_address = '0;
    trigger_edge = fab_edge;
    case (trigger)
      TRIGGER_STRAY_BEAT: begin
        logged = model.log_value(KIND_BAD_PACKET, 4'd0, 8'(model.ring_tail));
        queue_beat(factory.random_beat(), 1'b1);
      end
      TRIGGER_READ_ID: begin
        rid = 6'(free_tag_above(model.read_tags / 2));
        logged = model.log_value(KIND_UNEXPECTED_ID, 4'd0, {2'b00, rid});
        inject_read_beat(rid);
      end
      TRIGGER_REG_DROP: begin
        options = plain_options();
        options.has_parent = 1'b1;
        options.parent_slot = 8'(rng.range(200, 255));
        options.parent_gen = 4'(rng.range(0, 15));
        logged = model.log_value(KIND_REG_DROP, options.parent_gen, options.parent_slot);
        void'(send_root(options, plan_of(8)));
      end
      default: begin
        options = plain_options();
        options.fault = FAULT_KERNEL_POINTER;
        options.bad_pointer = {16'(rng.next64()), 26'(rng.next64()), 6'(rng.range(1, 63))};
        trigger_address = options.bad_pointer[31:0];
        logged = model.log_value(KIND_BAD_POINTER, 4'd0, 8'(model.ring_tail));
        void'(send_root(options, plan_of(8)));
      end
    endcase
    return logged;
  endfunction

  // The event's beat is taken two edges after the trigger, or three for the
  // beat 1 of a packet
  function automatic void check_trigger_edge(int trigger, string what);
    longint taken;
    longint expected;
    taken = (trigger == TRIGGER_READ_ID) ? last_r_edge : pkt_accept_edge;
    expected = trigger_edge + ((trigger == TRIGGER_STRAY_BEAT || trigger == TRIGGER_READ_ID) ? 2 : 3);
    if (taken != expected) fail($sformatf("%s: the event's beat was taken at edge %0d, expected %0d", what, taken, expected));
  endfunction

  // Edges from a trigger to the first of a row of back-to-back reads that
  // shows the event in a register cleared beforehand. The block is quiet.
  task automatic event_latency(int trigger, bit [11:0] register, string what, output int latency);
    bit [31:0] value;
    reg_write(register, 32'(rng.next64()));
    @(fab_tick);
    void'(trigger_event(trigger));
    for (int k = 0; k < 24; k++) ahb_queue(AHB_READ, {20'd0, register}, 32'h0);
    ahb_wait();
    check_trigger_edge(trigger, what);
    latency = -1;
    for (int k = 0; k < 24; k++) begin
      value = ahb_read_data.pop_front();
      if (latency < 0 && value != 0) latency = k;
    end
    if (latency < 0) fail($sformatf("%s: the event did not reach register %03h within 24 cycles", what, register));
    else $display("NOTE %s: event seen in register %03h %0d reads after its trigger", what, register, latency);
    wait_quiet(what);
  endtask

  // A clearing write in the cycle before the event, in it and in the cycle
  // after it. The write is queued two cycles ahead of the trigger.
  task automatic clear_race(int trigger, bit [11:0] register, string what);
    bit [31:0] value;
    bit [31:0] logged;
    bit [31:0] event_value;
    bit [31:0] expected;
    int        latency;
    event_latency(trigger, register, what, latency);
    if (latency < 0) return;
    for (int offset = -1; offset <= 1; offset++) begin
      @(fab_tick);
      for (int k = 0; k < latency + 1 + offset; k++) ahb_queue(AHB_IDLE, 32'h0, 32'h0);
      ahb_queue(AHB_WRITE, {20'd0, register}, 32'(rng.next64()));
      for (int k = 0; k < 4; k++) ahb_queue(AHB_READ, {20'd0, register}, 32'h0);
      @(fab_tick);
      @(fab_tick);
      logged = trigger_event(trigger);
      ahb_wait();
      check_trigger_edge(trigger, what);
      repeat (3) void'(ahb_read_data.pop_front());
      value = ahb_read_data.pop_front();
      case (register)
        REG_ERROR_LOG:  event_value = logged;
        REG_ERROR_ADDR: event_value = trigger_address;
        default:        event_value = 32'd1;
      endcase
      expected = model.value_after_clear(event_value, offset);
      if (value != expected) begin
        fail($sformatf("%s: register %03h reads %08h with the clear %0d cycle(s) from the event, expected %08h",
                       what, register, value, offset, expected));
      end
      wait_quiet(what);
      case (register)
        REG_ERROR_LOG: model.resync_log(expected);
        REG_ERROR_ADDR: begin
          model.resync_log(logged);
          model.resync_address(expected);
        end
        default: model.resync_counter(int'(register - REG_LAUNCHES) / 4, longint'(expected));
      endcase
    end
    check_registers(what);
  endtask

  // Two errors logged a cycle apart either way and in the same cycle
  task automatic error_pair_race(int first, int second, string what);
    bit [31:0] first_log;
    bit [31:0] second_log;
    bit [31:0] first_address;
    bit [31:0] second_address;
    bit [31:0] value;
    bit [31:0] expected;
    int        first_latency;
    int        second_latency;
    int        delay;
    event_latency(first, REG_ERROR_LOG, what, first_latency);
    event_latency(second, REG_ERROR_LOG, what, second_latency);
    if (first_latency < 0 || second_latency < 0) return;
    for (int offset = -1; offset <= 1; offset++) begin
      reg_write(REG_ERROR_LOG, 32'h0);
      reg_write(REG_ERROR_ADDR, 32'h0);
      delay = first_latency - second_latency + offset;
      @(fab_tick);
      if (delay >= 0) begin
        first_log = trigger_event(first);
        first_address = trigger_address;
        repeat (delay) @(fab_tick);
        second_log = trigger_event(second);
        second_address = trigger_address;
      end else begin
        second_log = trigger_event(second);
        second_address = trigger_address;
        repeat (-delay) @(fab_tick);
        first_log = trigger_event(first);
        first_address = trigger_address;
      end
      wait_fab(40);
      reg_read(REG_ERROR_LOG, value);
      expected = model.log_after_pair(first_log, second_log, offset);
      if (value != expected) begin
        fail($sformatf("%s: ERROR_LOG reads %08h with the second error %0d cycle(s) after the first, expected %08h",
                       what, value, offset, expected));
      end
      reg_read(REG_ERROR_ADDR, value);
      expected = model.address_after_pair(first_log, second_log, first_address, second_address, 32'h0, offset);
      if (value != expected) begin
        fail($sformatf("%s: ERROR_ADDR reads %08h with the second error %0d cycle(s) after the first, expected %08h",
                       what, value, offset, expected));
      end
      wait_quiet(what);
      model.resync_log(model.log_after_pair(first_log, second_log, offset));
      model.resync_address(expected);
    end
    check_registers(what);
  endtask

  // Clears against events, and errors that meet in one cycle
  task automatic register_races();
    wait_quiet("register races setup");
    clear_race(TRIGGER_STRAY_BEAT, REG_BAD_PACKETS, "BAD_PACKETS cleared against a stray beat");
    clear_race(TRIGGER_READ_ID, REG_FAILED, "FAILED cleared against an unexpected read ID");
    clear_race(TRIGGER_REG_DROP, REG_REG_DROPS, "REG_DROPS cleared against a dropped registration");
    clear_race(TRIGGER_STRAY_BEAT, REG_ERROR_LOG, "ERROR_LOG cleared against a bad packet");
    clear_race(TRIGGER_BAD_POINTER, REG_ERROR_ADDR, "ERROR_ADDR cleared against a bad pointer");
    error_pair_race(TRIGGER_STRAY_BEAT, TRIGGER_READ_ID, "bad packet and unexpected read ID");
    error_pair_race(TRIGGER_BAD_POINTER, TRIGGER_READ_ID, "bad pointer and unexpected read ID");
    error_pair_race(TRIGGER_BAD_POINTER, TRIGGER_STRAY_BEAT, "bad pointer and bad packet");
  endtask

  // The write's address phase is on the bus in the cycle in which rst_fab_n
  // rises, so it is sampled at the first edge after the reset.
  task automatic first_cycle_access();
    bit [31:0] value;
    @(fab_tick);
    #(0.3);
    rst_fab_n = 1'b0;
    model.fabric_reset($realtime);
    fabric_side_reset();
    fab_window = 1'b1;
    fab_window_quiet = 0;
    fab_window_age = 0;
    #(reset_length_ns - 0.5);
    ahb_start_in_reset = 1'b1;
    ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0341);
    ahb_queue(AHB_READ, REG_CONTROL, 32'h0);
    #(0.5);
    rst_fab_n = 1'b1;
    model.reset_released($realtime);
    ahb_wait();
    ahb_start_in_reset = 1'b0;
    value = ahb_read_data.pop_front();
    if (value != 32'h0000_0341) fail($sformatf("CONTROL written in the first cycle after reset reads %08h", value));
    expect_pkt_ready(25, "first-cycle access");
  endtask

  // ---------------------------------------------------------------------------
  // Runs: reset_fab and reset_se
  // ---------------------------------------------------------------------------
  task automatic pulse_reset(bit fabric, real offset_ns);
    if (fabric) pulse_fab_reset(offset_ns);
    else pulse_se_reset(offset_ns);
  endtask

  // Slots whose dispatch or completion the clear dropped come back only
  // through RELEASE. The count is written back once every kernel from before
  // the reset has ended and the block is quiet.
  task automatic release_held_slots(string what);
    bit [31:0] value;
    string     problem;
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0) fail($sformatf("%s: STATUS shows a launch clear before the release", what));
    reg_read(REG_RELEASE, value);
    problem = model.check_register(REG_RELEASE, value);
    if (problem != "") fail($sformatf("%s: %s", what, problem));
    else model.resync_clear_count(value[7:0]);
    reg_write(REG_RELEASE, value);
  endtask

  // A fresh launch must run normally after every reset
  task automatic after_reset_check(bit fabric, string what);
    int base;
    disp_hold = 1'b0;
    pkt_pause = 1'b0;
    ar_hold_low = 1'b0;
    release_held_slots(what);
    base = dispatch_count;
    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet(what);
    check_registers(what);
  endtask

  task automatic reset_mid_traffic(bit fabric, int rounds);
    kernel_plan_t plan;
    plan = plan_of(20);
    plan.children = 2;
    plan.random_children = 1'b1;
    plan.depth = 2;
    plan.child_run_min = 5;
    plan.child_run_max = 50;
    for (int round = 0; round < rounds; round++) begin
      r_mode = R_RANDOM;
      r_latency_min = 20;
      r_latency_max = 100;
      disp_ready_percent = 70;
      start_stream(60, 30, plan, 10, 60, 150);
      wait_fab(rng.range(150, 500));
      pulse_reset(fabric, real'(rng.range(1, 11)) * 0.1);
      disp_ready_percent = 100;
      wait_quiet($sformatf("mid-traffic reset %0d", round));
      after_reset_check(fabric, $sformatf("after mid-traffic reset %0d", round));
    end
  endtask

  // Reset while a packet beat is offered or half a packet is in
  task automatic reset_packet_beats(bit fabric);
    bit [255:0] beat0;
    bit [255:0] beat1;
    int         id;
    int         accepted;

    // Beat 0 offered as the reset falls
    wait_quiet("packet beat 0 setup");
    pkt_pause = 1'b1;
    id = factory.make(plain_options(), plan_of(10), beat0, beat1);
    queue_packet(beat0, beat1, -1);
    @(fab_tick);
    pkt_pause = 1'b0;
    @(fab_tick);
    pkt_pause = 1'b1;
    pulse_reset(fabric, 0.3);
    pkt_pause = 1'b0;
    wait_quiet("packet beat 0 at reset");
    after_reset_check(fabric, "packet beat 0 at reset");

    // Beat 0 taken, beat 1 offered as the reset falls
    id = factory.make(plain_options(), plan_of(10), beat0, beat1);
    queue_packet(beat0, beat1, -1);
    accepted = beats_accepted;
    while (beats_accepted == accepted) @(fab_tick);
    pkt_pause = 1'b1;
    pulse_reset(fabric, 0.3);
    wait_fab(30);
    pkt_pause = 1'b0;
    wait_quiet("packet beat 1 at reset");
    after_reset_check(fabric, "packet beat 1 at reset");
  endtask

  // Reset while a dispatch beat waits for disp_ready
  task automatic reset_dispatch_beats(bit fabric);
    int waited;
    for (int beat = 0; beat < 2; beat++) begin
      wait_quiet("dispatch beat setup");
      disp_hold = (beat == 0);
      disp_stop_after_beat0 = (beat == 1);
      void'(send_root(plain_options(), plan_of(10)));
      void'(send_root(plain_options(), plan_of(10)));
      waited = 0;
      while (!(sampled_disp_valid === 1'b1 && disp_hold && (beat == 0 || disp_have_beat0))) begin
        @(se_tick);
        waited++;
        if (waited > 3000) give_up("dispatch beat did not appear");
      end
      wait_se(5);
      pulse_reset(fabric, 0.2);
      wait_se(40);
      disp_stop_after_beat0 = 1'b0;
      disp_hold = 1'b0;
      wait_quiet($sformatf("dispatch beat %0d at reset", beat));
      after_reset_check(fabric, $sformatf("dispatch beat %0d at reset", beat));
    end
  endtask

  // Reset at each clk_fab cycle after a launch's last read, so that it cuts
  // the dispatch at every step on its way into and across the FIFO
  task automatic reset_dispatch_sweep(bit fabric, int steps);
    int id;
    for (int step = 0; step < steps; step++) begin
      wait_quiet("dispatch sweep setup");
      id = send_root(plain_options(), plan_of(10));
      wait_launch_reads(id, 3000);
      wait_fab(step);
      pulse_reset(fabric, 0.35);
      wait_quiet($sformatf("dispatch sweep step %0d", step));
      after_reset_check(fabric, $sformatf("dispatch sweep step %0d", step));
    end
  endtask

  // Reset at each clk_se cycle after a completion is taken
  task automatic reset_completion_sweep(bit fabric, int steps);
    kernel_plan_t plan;
    int           id;
    int           sent;
    for (int step = 0; step < steps; step++) begin
      wait_quiet("completion sweep setup");
      plan = plan_of(5);
      plan.hold = 1'b1;
      plan.group = 40;
      id = send_root(plain_options(), plan);
      wait_running(id, 3000);
      wait_quiet("completion sweep held");
      @(se_tick);
      sent = completions_sent;
      void'(release_group(40, 1'b0));
      while (completions_sent == sent) @(se_tick);
      wait_se(step);
      pulse_reset(fabric, 0.15);
      wait_quiet($sformatf("completion sweep step %0d", step));
      after_reset_check(fabric, $sformatf("completion sweep step %0d", step));
    end
  endtask

  // Every port is used in the first cycle after the reset ends
  task automatic first_cycle_all_ports(bit fabric);
    bit [31:0]  value;
    bit [255:0] beat0;
    bit [255:0] beat1;
    int         id;
    wait_quiet("first-cycle setup");
    @(fab_tick);
    #(0.3);
    if (fabric) begin
      rst_fab_n = 1'b0;
      model.fabric_reset($realtime);
      fabric_side_reset();
      fab_window = 1'b1;
      fab_window_quiet = 0;
      fab_window_age = 0;
    end else begin
      rst_se_n = 1'b0;
      model.dispatch_reset($realtime);
      dispatch_side_reset();
      se_window = 1'b1;
      se_window_quiet = 0;
      se_window_age = 0;
    end
    #(reset_length_ns);
    pkt_pause = 1'b1;
    id = factory.make(plain_options(), plan_of(10), beat0, beat1);
    queue_packet(beat0, beat1, -1);
    inject_completion(8'd45, 4'd6, 4'd0);
    if (fabric) begin
      inject_read_beat(6'd7);
      ahb_start_in_reset = 1'b1;
      ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0511);
      ahb_queue(AHB_READ, REG_CONTROL, 32'h0);
      @(fab_tick);
      #(0.3);
      rst_fab_n = 1'b1;
      model.reset_released($realtime);
    end else begin
      @(se_tick);
      #(0.2);
      rst_se_n = 1'b1;
      model.reset_released($realtime);
    end

    // The beats are driven at once, inside the first cycle
    pkt_current = root_beats[0];
    pkt_source = 1;
    pkt_presenting = 1'b1;
    pkt_valid = 1'b1;
    pkt_data = pkt_current.data;
    pkt_last = 1'b0;
    pkt_pause = 1'b0;
    cmpl_presenting = 1'b1;
    cmpl_valid = 1'b1;
    cmpl_data = cmpl_queue[0].data;
    disp_ready = 1'b1;
    axi_arready = 1'b1;
    if (fabric) begin
      r_current = inject_queue.pop_front();
      r_current_data = '0;
      r_current_resp = 2'b00;
      r_active = 1'b1;
      axi_rvalid = 1'b1;
      axi_rid = r_current.id;
      ahb_wait();
      ahb_start_in_reset = 1'b0;
      value = ahb_read_data.pop_front();
      if (value != 32'h0000_0511) fail($sformatf("CONTROL written in the first cycle reads %08h", value));
    end
    if (fabric) expect_pkt_ready(25, "first-cycle access");
    else expect_cmpl_ready(26, "first-cycle access");
    wait_quiet("first-cycle access");
    check_registers("first-cycle access");
  endtask

  // A launch held in the formatter across a fabric reset keeps its slot and
  // generation, which the block no longer owns
  task automatic hold_launch_across_reset(int group, output bench_kernel held);
    kernel_plan_t plan;
    int           held_id;
    wait_quiet("held dispatch setup");
    disp_hold = 1'b1;
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = group;
    held_id = send_root(plain_options(), plan);
    while (sampled_disp_valid !== 1'b1) @(se_tick);
    wait_se(3);
    pulse_fab_reset(0.25);
    wait_fab(20);
    disp_hold = 1'b0;
    wait_running(held_id, 500);
    held = kernel_of[held_id];
  endtask

  task automatic held_dispatch_cases();
    kernel_plan_t    plan;
    packet_options_t options;
    int              fresh_id;
    bench_kernel     held;

    // A new launch passes over the held slot, and the old completion releases it
    hold_launch_across_reset(50, held);
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = 52;
    fresh_id = send_root(plain_options(), plan);
    wait_running(fresh_id, 3000);
    wait_quiet("slot reused after the reset");
    void'(release_group(50, 1'b0));
    wait_quiet("old completion after reuse");
    check_registers("old completion after reuse");
    void'(release_group(52, 1'b0));
    wait_quiet("new launch completed");
    check_registers("new launch completed");
    release_held_slots("new launch completed");

    // A child naming the old kernel is dropped and runs as a root
    hold_launch_across_reset(54, held);
    options = plain_options();
    options.has_parent = 1'b1;
    options.parent_slot = held.slot;
    options.parent_gen = held.gen;
    void'(send_root(options, plan_of(10)));
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = 56;
    fresh_id = send_root(plain_options(), plan);
    wait_running(fresh_id, 3000);
    wait_quiet("child of a cleared parent");
    check_registers("child of a cleared parent");
    void'(release_group(56, 1'b0));
    wait_quiet("root after the child");
    void'(release_group(54, 1'b0));
    wait_quiet("old kernel after the child");
    check_registers("old kernel after the child");
    release_held_slots("old kernel after the child");
  endtask

  // Dispatcher stalls until its own child packets are taken, while a
  // fabric reset is under way
  task automatic dispatcher_full_case();
    kernel_plan_t plan;
    int           waited;
    wait_quiet("dispatcher full setup");
    plan = plan_of(5);
    plan.children = 4;
    plan.depth = 1;
    plan.child_delay = 0;
    void'(send_root(plain_options(), plan));
    for (int k = 0; k < 3; k++) void'(send_root(plain_options(), plan_of(10)));
    disp_wait_children = 1'b1;
    waited = 0;
    while (child_beats.size() == 0) begin
      @(fab_tick);
      waited++;
      if (waited > 3000) give_up("dispatcher full: no child packets written");
    end
    pkt_pause = 1'b1;
    wait_fab(30);
    pulse_fab_reset(0.3);
    wait_fab(2);
    pkt_pause = 1'b0;
    wait_quiet("dispatcher full across a reset");
    disp_wait_children = 1'b0;
    after_reset_check(1'b1, "dispatcher full across a reset");
  endtask

  task automatic run_reset_fab();
    se_reset_kills_kernels = 1'b0;
    generation_wrap();
    held_slot_sweep();
    reset_mid_traffic(1'b1, 3);
    reset_packet_beats(1'b1);
    reset_dispatch_beats(1'b1);
    reset_dispatch_sweep(1'b1, 14);
    reset_completion_sweep(1'b1, 8);
    held_dispatch_cases();
    dispatcher_full_case();
    first_cycle_all_ports(1'b1);
    test_mode_reset();
  endtask

  // Every slot but the last runs through all 16 generations from 0. Each
  // round fills the slots with held launches and then advances them, by
  // retire or by a fabric reset. A round ends in a reset when its number has
  // an even count of ones, so that every generation bit is seen at 0 and at
  // 1 by both kinds of advance. Round 16 checks the wrapped generations.
  task automatic generation_wrap();
    kernel_plan_t plan;
    int           base;
    int           count;
    count = NUM_SLOTS - 1;
    plan = plan_of(5);
    plan.hold = 1'b1;
    short_reads(1'b1);
    for (int round = 0; round <= 16; round++) begin
      plan.group = 90 + round;
      base = dispatch_count;
      for (int k = 0; k < count; k++) void'(send_root(plain_options(), plan));
      wait_dispatches(base + count, 400 + 8 * count, $sformatf("generation round %0d", round));
      if (round < 16 && $countones(4'(round)) % 2 == 0) pulse_fab_reset(0.3);
      void'(release_group(plan.group, 1'b0));
    end
    wait_quiet("generations wrapped");
    check_registers("generations wrapped");
    short_reads(1'b0);
  endtask

  // Every slot is live at rst_fab_n alone and held after it. Slot 255 is
  // taken only while every lower slot is in use, so this step keeps 256
  // launches in the block on purpose.
  task automatic held_slot_sweep();
    kernel_plan_t plan;
    bench_kernel  abandoned [NUM_SLOTS];
    bit [31:0]    value;
    int           base;
    int           waited;
    int           limit;
    model.allow_full_slots = 1'b1;
    short_reads(1'b1);
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = 110;
    base = dispatch_count;
    for (int k = 0; k < NUM_SLOTS; k++) void'(send_root(plain_options(), plan));
    wait_dispatches(base + NUM_SLOTS, 4000, "every slot live before rst_fab_n");
    wait_quiet("every slot live before rst_fab_n");
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      abandoned[slot] = running_in_slot(110, slot);
      if (abandoned[slot] == null) give_up($sformatf("no launch running in slot %0d before rst_fab_n", slot));
    end

    pulse_fab_reset(0.3);
    wait_quiet("every slot held");
    check_registers("every slot held");
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1) fail("STATUS slots_held reads 0 after rst_fab_n with every slot live");

    // No slot is free, so nothing may be dispatched
    plan.group = 111;
    base = dispatch_count;
    for (int k = 0; k < NUM_SLOTS; k++) void'(send_root(plain_options(), plan));
    wait_fab(400);
    if (dispatch_count != base) begin
      fail($sformatf("%0d launches dispatched while every slot was held, the first in slot %0d",
                     dispatch_count - base, dispatch_slots[base]));
    end

    // Old completions, from slot 255 down
    limit = model.event_latency_cycles + model.free_latency_cycles;
    for (int slot = NUM_SLOTS - 1; slot >= NUM_SLOTS / 2; slot--) begin
      base = dispatch_count;
      release_kernel(abandoned[slot]);
      waited = 0;
      while (dispatch_count == base) begin
        @(fab_tick);
        waited++;
        if (waited > limit) give_up($sformatf("held slot %0d was not given to a waiting launch within %0d cycles of its old completion",
                                             slot, limit));
      end
      if (dispatch_slots[base] != slot) begin
        fail($sformatf("launch %0d took slot %0d when only the held slot %0d had been returned",
                       dispatch_ids[base], dispatch_slots[base], slot));
      end
    end
    wait_fab(20);
    if (dispatch_count != base + 1) fail("a launch was dispatched with every free slot taken");
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1) fail($sformatf("STATUS slots_held reads 0 with slots 0 to %0d held", NUM_SLOTS / 2 - 1));

    // Kernels of slots 0 to 127 never complete, RELEASE frees them
    for (int slot = 0; slot < NUM_SLOTS / 2; slot++) drop_kernel(abandoned[slot]);
    base = dispatch_count;
    release_held_slots("held slots released");
    wait_dispatches(base + NUM_SLOTS / 2, 4000, "launches after the release");
    for (int k = 0; k < NUM_SLOTS / 2; k++) begin
      if (dispatch_slots[base + k] != k) begin
        fail($sformatf("launch %0d took slot %0d after the release, expected slot %0d", dispatch_ids[base + k],
                       dispatch_slots[base + k], k));
      end
    end
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b0) fail("STATUS slots_held still reads 1 after the release write");
    void'(release_group(111, 1'b0));
    wait_quiet("held slots returned");
    check_registers("held slots returned");
    model.allow_full_slots = 1'b0;
    short_reads(1'b0);
  endtask

  // In test mode the internal fabric reset follows rst_fab_n, so it ends with
  // the pin instead of after the synchronizer
  task automatic test_mode_reset();
    bit [31:0] value;
    wait_quiet("test mode setup");
    test_mode = 1'b1;
    wait_fab(4);
    @(fab_tick);
    #(0.3);
    rst_fab_n = 1'b0;
    model.fabric_reset($realtime);
    fabric_side_reset();
    fab_window = 1'b1;
    fab_window_quiet = 0;
    fab_window_age = 0;
    #(reset_length_ns - 0.5);
    ahb_start_in_reset = 1'b1;
    ahb_wait_states = 0;
    ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0261);
    ahb_queue(AHB_READ, REG_CONTROL, 32'h0);
    #(0.5);
    rst_fab_n = 1'b1;
    model.reset_released($realtime);
    @(fab_tick);
    #(0.1);
    if (axi_rready !== 1'b1) fail("test mode: axi_rready is not 1 after the first clk_fab edge once rst_fab_n is high");
    ahb_wait();
    ahb_start_in_reset = 1'b0;
    if (ahb_wait_states != 0) begin
      fail($sformatf("test mode: AHB transfer started as rst_fab_n rose waited %0d cycles", ahb_wait_states));
    end
    value = ahb_read_data.pop_front();
    if (value != 32'h0000_0261) fail($sformatf("test mode: CONTROL written in the first cycle reads %08h", value));
    expect_pkt_ready(25, "test-mode reset");
    wait_quiet("test-mode reset");
    check_registers("test-mode reset");

    // Back to functional mode through a normal reset
    test_mode = 1'b0;
    wait_fab(4);
    pulse_fab_reset(0.3);
    after_reset_check(1'b1, "functional mode after test mode");
  endtask

  // The pending read address stays through a dispatch-side reset, and its
  // tag comes back when the orphan beat returns
  task automatic pending_read_across_se_reset();
    int        id;
    int        waited;
    bit [47:0] held_address;
    int        filled;
    wait_quiet("pending read setup");
    ar_hold_low = 1'b1;
    id = send_root(plain_options(), plan_of(10));
    waited = 0;
    while (sampled_arvalid !== 1'b1) begin
      @(fab_tick);
      waited++;
      if (waited > 500) give_up("no read address appeared");
    end
    held_address = sampled_araddr;
    wait_fab(4);
    pulse_se_reset(0.3);
    wait_fab(30);
    if (sampled_arvalid !== 1'b1 || sampled_araddr !== held_address) begin
      fail("the pending read address did not stay through rst_se_n");
    end
    ar_hold_low = 1'b0;
    wait_quiet("orphan read returned");
    check_registers("orphan read returned");
    fill_tags(0, "tag fill after rst_se_n", filled);
    $display("NOTE reads outstanding after rst_se_n: %0d of READ_TAGS %0d", filled, model.expected_read_tags());
    if (filled != model.expected_read_tags()) fail($sformatf("only %0d tags reachable after rst_se_n", filled));
    foreach (read_queue[k]) read_queue[k].due_edge = fab_edge;
    r_mode = R_RANDOM;
    r_latency_min = 10;
    r_latency_max = 60;
    r_withhold = 1'b0;
    wait_quiet("tags released after rst_se_n");
    check_registers("tags released after rst_se_n");
  endtask

  task automatic registers_survive_se_reset();
    bit [31:0] value;
    wait_quiet("register survival setup");
    reg_write(REG_CONTROL, 32'h0000_0621);
    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet("before rst_se_n");
    check_registers("before rst_se_n");
    pulse_se_reset(0.4);
    wait_fab(30);
    check_registers("registers after rst_se_n");
    reg_write(REG_STATUS, 32'h1);
    void'(send_root(plain_options(), plan_of(10)));
    wait_quiet("launch after rst_se_n");
    check_registers("launch after rst_se_n");
    reg_write(REG_CONTROL, 32'h0000_0001);
  endtask

  task automatic run_reset_se();
    se_reset_kills_kernels = 1'b0;
    reset_mid_traffic(1'b0, 3);
    reset_packet_beats(1'b0);
    reset_dispatch_beats(1'b0);
    reset_dispatch_sweep(1'b0, 14);
    reset_completion_sweep(1'b0, 8);
    pending_read_across_se_reset();
    registers_survive_se_reset();
    se_reset_kills_kernels = 1'b1;
    first_cycle_all_ports(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs: cut_fab and cut_se
  // ---------------------------------------------------------------------------
  localparam int CUT_BACK_TO_BACK = 0;
  localparam int CUT_STALLS       = 1;
  localparam int CUT_NO_RESET     = -2;

  bit     cut_presented    = 1'b0;
  longint cut_present_edge = 0;
  longint cut_first_edge   = 0;
  longint cut_last_edge    = 0;
  longint cut_pin_edge     = 0;
  bit     cut_valid [$];
  bit     cut_ready [$];
  bit     cut_dry_valid [$];
  bit     cut_dry_ready [$];
  int     cut_resets       = 0;
  int     cut_counted      = 0;
  int     cut_silent       = 0;
  int     cut_whole        = 0;
  int     cut_in_gap       = 0;
  int     cut_in_stall     = 0;
  int     cut_in_handshake = 0;

  // Packet X and packet Y behind it. With stalls, pkt_valid stays low after
  // beat 0 until a write of CONTROL enable 0 has pulled pkt_ready low, and
  // beat 1 then waits 4 cycles before the enable is written back. The port
  // state of every cycle from beat 0 to beat 1 is recorded.
  task automatic cut_source(int pattern, bit [255:0] beat0, bit [255:0] beat1, bit [255:0] next0,
                            bit [255:0] next1);
    int accepted;
    int waited;
    int stalled;
    cut_presented = 1'b0;
    cut_valid.delete();
    cut_ready.delete();
    queue_beat(beat0, 1'b0);
    if (pattern == CUT_BACK_TO_BACK) begin
      queue_beat(beat1, 1'b1);
      queue_packet(next0, next1, -1);
    end
    while (!pkt_presenting) @(fab_tick);
    cut_present_edge = fab_edge;
    cut_presented = 1'b1;
    if (pattern == CUT_STALLS) begin
      pkt_pause = 1'b1;
      queue_beat(beat1, 1'b1);
      queue_packet(next0, next1, -1);
    end
    accepted = beats_accepted;
    waited = 0;
    while (beats_accepted == accepted) begin
      @(fab_tick);
      waited++;
      if (waited > 400) give_up("cut packet: beat 0 was not taken");
    end
    cut_first_edge = pkt_accept_edge;

    if (pattern == CUT_STALLS) ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0000);
    accepted = beats_accepted;
    waited = 0;
    stalled = -1;
    while (beats_accepted == accepted) begin
      cut_valid.push_back(pkt_presenting);
      @(fab_tick);
      cut_ready.push_back(sampled_pkt_ready === 1'b1);
      if (pattern == CUT_STALLS) begin
        if (pkt_pause && sampled_pkt_ready === 1'b0) begin
          pkt_pause = 1'b0;
          stalled = 0;
        end else if (stalled >= 0) begin
          stalled++;
          if (stalled == 4) ahb_queue(AHB_WRITE, REG_CONTROL, 32'h0000_0001);
        end
      end
      waited++;
      if (waited > 600) give_up("cut packet: beat 1 was not taken");
    end
    cut_last_edge = pkt_accept_edge;
    pkt_pause = 1'b0;
  endtask

  // The pin falls in cycle cut_cycle of the transfer, counted from the edge
  // that takes beat 0, at phase of a clk_fab period. Cycle -1 is the one in
  // which beat 0 is offered.
  task automatic cut_reset(bit fabric, int cut_cycle, real phase);
    if (cut_cycle == CUT_NO_RESET) return;
    wait (cut_presented);
    while (fab_edge < cut_present_edge + 1 + cut_cycle) @(fab_tick);
    cut_pin_edge = fab_edge + 1;
    fork
      pulse_reset(fabric, phase * fab_period_ns);
      begin
        repeat (2) @(fab_tick);
        if (!fabric && sampled_pkt_ready !== 1'b0) begin
          fail($sformatf("pkt_ready is still 1 after the first clk_fab edge after rst_se_n (edge %0d)", cut_pin_edge));
        end
      end
    join
  endtask

  // Outcomes from the Interface Specification, section 9. A beat 0 taken
  // before the pin is discarded, and so is a beat taken at the first clk_fab
  // edge after rst_se_n, without a count. A beat 1 taken after the clear is a
  // stray beat, counted once and logged as kind 1 at ring index 0. Packet Y
  // must then be dispatched whole, after X when X was taken whole.
  task automatic cut_case(bit fabric, int pattern, int cut_cycle, real phase, string what);
    bit [255:0] beat0;
    bit [255:0] beat1;
    bit [255:0] next0;
    bit [255:0] next1;
    bit [31:0]  bad_before;
    bit [31:0]  log_before;
    bit [31:0]  launches_before;
    bit [31:0]  bad_after;
    bit [31:0]  log_after;
    bit [31:0]  launches_after;
    bit [31:0]  log_expected;
    int         cut_id;
    int         next_id;
    int         base_dispatch;
    int         base_reads;
    int         launches;
    bit         first_dropped;
    bit         last_silent;
    bit         whole;
    bit         stray;
    string      where;
    string      seen;

    wait_quiet($sformatf("%s setup", what));
    reg_write(REG_CONTROL, 32'h0000_0001);
    reg_read(REG_BAD_PACKETS, bad_before);
    reg_read(REG_ERROR_LOG, log_before);
    reg_read(REG_LAUNCHES, launches_before);
    cut_id = factory.make(plain_options(), plan_of(10), beat0, beat1);
    next_id = factory.make(plain_options(), plan_of(10), next0, next1);
    base_dispatch = dispatch_count;
    base_reads = reads_issued;
    fork
      cut_source(pattern, beat0, beat1, next0, next1);
      cut_reset(fabric, cut_cycle, phase);
    join
    wait_quiet(what);
    if (cut_cycle == CUT_NO_RESET) begin
      check_registers(what);
      return;
    end

    // Port state in the cycle of the pin, as the transfer ran without it
    where = $sformatf("%s, pin %0.3f ns after edge %0d", what, phase * fab_period_ns, cut_pin_edge - 1);
    if (cut_cycle >= 0 && cut_cycle < cut_dry_valid.size()) begin
      if (!cut_dry_valid[cut_cycle]) cut_in_gap++;
      else if (!cut_dry_ready[cut_cycle]) cut_in_stall++;
      else cut_in_handshake++;
    end
    seen = $sformatf("beat 0 taken at edge %0d, beat 1 at edge %0d, first edge after the pin %0d",
                     cut_first_edge, cut_last_edge, cut_pin_edge);
    if (cut_cycle >= 0 && cut_first_edge >= cut_pin_edge) fail($sformatf("%s: beat 0 was not taken before the pin (%s)", where, seen));
    if (cut_last_edge < cut_pin_edge) fail($sformatf("%s: beat 1 was taken before the pin (%s)", where, seen));
    if (fabric && cut_last_edge == cut_pin_edge) fail($sformatf("%s: beat 1 was taken with rst_fab_n low (%s)", where, seen));

    first_dropped = cut_first_edge < cut_pin_edge || (!fabric && cut_first_edge == cut_pin_edge);
    last_silent = !fabric && cut_last_edge == cut_pin_edge;
    whole = !first_dropped;
    stray = first_dropped && !last_silent;
    cut_resets++;
    if (whole) cut_whole++;
    else if (stray) cut_counted++;
    else cut_silent++;

    reg_read(REG_BAD_PACKETS, bad_after);
    reg_read(REG_ERROR_LOG, log_after);
    reg_read(REG_LAUNCHES, launches_after);
    if (fabric) begin
      bad_before = 0;
      log_before = 0;
      launches_before = 0;
    end
    launches = whole ? 2 : 1;
    log_expected = stray ? model.log_value(KIND_BAD_PACKET, 4'd0, 8'd0) : log_before;
    if (bad_after != bad_before + 32'(stray)) begin
      fail($sformatf("%s: BAD_PACKETS %0d to %0d, expected %0s (%s)", where, bad_before, bad_after,
                     stray ? "one stray beat 1" : "no count", seen));
    end
    if (log_after != log_expected) begin
      fail($sformatf("%s: ERROR_LOG reads %08h, expected %08h (%s)", where, log_after, log_expected, seen));
    end
    if (launches_after != launches_before + 32'(launches)) begin
      fail($sformatf("%s: LAUNCHES %0d to %0d, expected %0d more (%s)", where, launches_before, launches_after,
                     launches, seen));
    end
    if (reads_issued - base_reads != 2 * launches) begin
      fail($sformatf("%s: %0d reads issued, expected %0d for %0d launches (%s)", where, reads_issued - base_reads,
                     2 * launches, launches, seen));
    end
    if (dispatch_count - base_dispatch != launches) begin
      fail($sformatf("%s: %0d dispatches, expected %0d (%s)", where, dispatch_count - base_dispatch, launches, seen));
    end else if (dispatch_ids[dispatch_count - 1] != next_id || (whole && dispatch_ids[base_dispatch] != cut_id)) begin
      fail($sformatf("%s: launch %0d dispatched, expected launch %0d%s (%s)", where, dispatch_ids[dispatch_count - 1],
                     next_id, whole ? $sformatf(" after launch %0d", cut_id) : "", seen));
    end
    model.resync_counter(COUNT_BAD_PACKETS, longint'(bad_after));
    model.resync_log(log_after);
    check_registers(where);
  endtask

  task automatic cut_sweep(bit fabric);
    real   phases [2];
    int    cycles;
    int    gaps;
    int    stalls;
    string pin;
    pin = fabric ? "rst_fab_n" : "rst_se_n";
    phases = '{0.3, 0.8};
    cut_resets = 0;
    cut_counted = 0;
    cut_silent = 0;
    cut_whole = 0;
    cut_in_gap = 0;
    cut_in_stall = 0;
    cut_in_handshake = 0;
    short_reads(1'b1);
    for (int pattern = CUT_BACK_TO_BACK; pattern <= CUT_STALLS; pattern++) begin
      cut_case(fabric, pattern, CUT_NO_RESET, 0.0, $sformatf("packet without %s, pattern %0d", pin, pattern));
      cut_dry_valid = cut_valid;
      cut_dry_ready = cut_ready;
      cycles = cut_valid.size();
      gaps = 0;
      stalls = 0;
      foreach (cut_valid[k]) begin
        if (!cut_valid[k]) gaps++;
        else if (!cut_ready[k]) stalls++;
      end
      if (pattern == CUT_STALLS && (gaps == 0 || stalls == 0)) begin
        fail($sformatf("stalled packet took %0d cycles with %0d of pkt_valid low and %0d of pkt_ready low", cycles,
                       gaps, stalls));
      end
      foreach (phases[p]) begin
        for (int cycle = -1; cycle < cycles; cycle++) begin
          cut_case(fabric, pattern, cycle, phases[p], $sformatf("%s in cycle %0d of pattern %0d", pin, cycle, pattern));
        end
      end
    end
    $display("NOTE %s between the beats: %0d resets, %0d in a pkt_valid gap, %0d in a pkt_ready stall, %0d in the cycle of beat 1; stray beat counted %0d, beat 1 dropped without a count %0d, packet taken whole %0d",
             pin, cut_resets, cut_in_gap, cut_in_stall, cut_in_handshake, cut_counted, cut_silent, cut_whole);
    short_reads(1'b0);
  endtask

  task automatic run_cut_fab();
    se_reset_kills_kernels = 1'b0;
    cut_sweep(1'b1);
  endtask

  task automatic run_cut_se();
    se_reset_kills_kernels = 1'b0;
    cut_sweep(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs: parents_fab and parents_se
  // ---------------------------------------------------------------------------
  // Across a reset of one domain: four launches held since a reset of the
  // other domain, three parents that have completed, of whose three children
  // two, one and none have completed, and two running roots. The parents'
  // slots and those of the finished children come back free at the next
  // generation, and every other slot stays held until its own completion or
  // the release.
  task automatic parents_across_reset(bit fabric);
    kernel_plan_t plan;
    bench_kernel  earlier [$];
    bench_kernel  parents [$];
    bench_kernel  siblings [$];
    bench_kernel  finished [$];
    bench_kernel  waiting [$];
    bench_kernel  roots [$];
    bench_kernel  fresh [$];
    bench_kernel  reused;
    bit [31:0]    value;
    bit [31:0]    count_before;
    bit [7:0]     free_slots [$];
    bit [3:0]     free_gens [$];
    int           ids [$];
    int           expected_held;
    int           matched;
    string        pin;
    string        problem;
    pin = fabric ? "rst_fab_n" : "rst_se_n";
    se_reset_kills_kernels = 1'b0;
    short_reads(1'b1);
    wait_quiet("waiting parents setup");
    release_held_slots("waiting parents setup");

    // Held by a reset of the other domain
    start_held_kernels(140, 4);
    wait_quiet("launches before the first reset");
    pulse_reset(!fabric, 0.3);
    wait_quiet("held by the other domain");
    check_registers("held by the other domain");
    foreach (running[k]) if (running[k].plan.group == 140) earlier.push_back(running[k]);
    if (earlier.size() != 4) give_up($sformatf("%0d of 4 launches held by the first reset are running", earlier.size()));

    // Parents complete once their children are taken, and two roots run on
    plan = plan_of(4);
    plan.children = 3;
    plan.depth = 1;
    plan.child_delay = 1;
    plan.child_hold = 1'b1;
    plan.group = 141;
    for (int k = 0; k < 3; k++) ids.push_back(send_root(plain_options(), plan));
    plan = plan_of(4);
    plan.hold = 1'b1;
    plan.group = 143;
    for (int k = 0; k < 2; k++) ids.push_back(send_root(plain_options(), plan));
    foreach (ids[k]) wait_running(ids[k], 4000);
    wait_quiet("waiting parents");
    for (int k = 0; k < 3; k++) parents.push_back(kernel_of[ids[k]]);
    for (int k = 3; k < 5; k++) roots.push_back(kernel_of[ids[k]]);

    // Two, one and none of each parent's children complete
    foreach (parents[p]) begin
      siblings.delete();
      foreach (running[k]) if (running[k].parent_id == parents[p].id) siblings.push_back(running[k]);
      if (siblings.size() != 3) give_up($sformatf("parent %0d has %0d running children", parents[p].id, siblings.size()));
      foreach (siblings[c]) begin
        if (c < 2 - p) finished.push_back(siblings[c]);
        else waiting.push_back(siblings[c]);
      end
    end
    foreach (finished[c]) release_kernel(finished[c]);
    wait_quiet("children completed before the reset");
    check_registers("children completed before the reset");
    reg_read(REG_RELEASE, count_before);
    problem = model.check_register(REG_RELEASE, count_before);
    if (problem != "") fail($sformatf("clear count before %s: %s", pin, problem));
    else model.resync_clear_count(count_before[7:0]);

    // The reset, with HELD_SLOTS and STATUS read across it
    expected_held = earlier.size() + waiting.size() + roots.size();
    calm_before_reset(pin);
    held_reads(40, fabric ? HELD_FAB : HELD_SE, 1'b1, $sformatf("%s with parents waiting", pin));
    if (held_last != expected_held) begin
      fail($sformatf("HELD_SLOTS reads %0d after %s, expected %0d: %0d held before it, %0d children and %0d roots running",
                     held_last, pin, expected_held, earlier.size(), waiting.size(), roots.size()));
    end
    r_hold_from = 32'h7FFF_FFFF;
    cmpl_pause = 1'b0;
    wait_quiet($sformatf("after %s with parents waiting", pin));
    check_registers($sformatf("after %s with parents waiting", pin));
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1 || value[1] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after %s with %0d slots held", value, pin, expected_held));
    end
    reg_read(REG_RELEASE, value);
    if (value != {24'd0, count_before[7:0] + 8'd1}) begin
      fail($sformatf("RELEASE reads %0d after %s, expected %0d", value, pin, count_before[7:0] + 8'd1));
    end

    // The parents' slots and the finished children's are free at the next
    // generation, and they are the lowest free slots
    foreach (parents[p]) begin
      free_slots.push_back(parents[p].slot);
      free_gens.push_back(parents[p].gen + 4'd1);
    end
    foreach (finished[c]) begin
      free_slots.push_back(finished[c].slot);
      free_gens.push_back(finished[c].gen + 4'd1);
    end
    start_held_kernels(145, free_slots.size());
    wait_quiet("free slots taken after the reset");
    foreach (running[k]) if (running[k].plan.group == 145) fresh.push_back(running[k]);
    matched = 0;
    foreach (fresh[k]) begin
      foreach (free_slots[s]) begin
        if (fresh[k].slot == free_slots[s] && fresh[k].gen == free_gens[s]) matched++;
      end
      if (fresh[k].slot == parents[0].slot) reused = fresh[k];
    end
    if (matched != free_slots.size() || fresh.size() != free_slots.size()) begin
      fail($sformatf("%0d launches after %s took %0d of the %0d free parent and child slots at their next generation",
                     fresh.size(), pin, matched, free_slots.size()));
    end
    if (reused == null) give_up($sformatf("no launch took the slot %0d of parent %0d", parents[0].slot, parents[0].id));
    check_registers("free slots taken after the reset");

    // A child's own completion releases its held slot
    held_target = waiting[waiting.size() - 1];
    held_reads(40, HELD_COMPLETION, 1'b1, $sformatf("child completion after %s", pin));
    if (held_first != expected_held || held_last != expected_held - 1) begin
      fail($sformatf("HELD_SLOTS %0d to %0d on the completion of child %0d in slot %0d, expected %0d to %0d",
                     held_first, held_last, held_target.id, held_target.slot, expected_held, expected_held - 1));
    end
    void'(waiting.pop_back());
    wait_quiet("child completion");
    check_registers("child completion");

    // A second completion of a parent is stale, and releases nothing
    inject_completion(parents[0].slot, parents[0].gen, 4'd0);
    wait_quiet("second completion of a waiting parent");
    check_registers("second completion of a waiting parent");

    // The launch in the parent's slot retires on its own completion
    release_kernel(reused);
    wait_quiet("launch in a parent's slot");
    check_registers("launch in a parent's slot");

    // Every other old completion, one at a time
    foreach (waiting[c]) begin
      release_kernel(waiting[c]);
      wait_quiet("children completions");
      check_registers($sformatf("completion of child %0d in slot %0d", waiting[c].id, waiting[c].slot));
    end
    for (int k = 0; k < 2; k++) begin
      release_kernel(earlier[k]);
      wait_quiet("earlier launches");
      check_registers($sformatf("completion of launch %0d held since the first reset", earlier[k].id));
    end
    release_kernel(roots[0]);
    wait_quiet("root completion");
    check_registers("root completion");
    drop_kernel(earlier[2]);
    drop_kernel(earlier[3]);
    drop_kernel(roots[1]);

    // Neither the count from before the reset nor the present count written
    // inside a later clear releases the three left
    reg_write(REG_RELEASE, count_before);
    wait_fab(8);
    reg_read(REG_HELD_SLOTS, value);
    if (value != 3) fail($sformatf("HELD_SLOTS reads %0d after a RELEASE write of the count from before %s, expected 3", value, pin));
    check_registers("release with the count from before the reset");
    void'(release_group(145, 1'b0));
    release_during_clear(fabric);
    release_held_slots($sformatf("release after %s", pin));
    wait_fab(8);
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b0) fail($sformatf("STATUS slots_held still reads 1 after the release after %s", pin));
    release_meets_completion(fabric);
    wait_quiet("waiting parents end");
    check_registers("waiting parents end");
    short_reads(1'b0);
  endtask

  // A row of back-to-back STATUS reads across a reset of one domain, with a
  // RELEASE write of data in place of read write_at (none when negative).
  // The row of a fabric reset starts in its last cycle, as in the registers
  // run, so its first data phase is the first after the reset.
  task automatic clear_row(bit fabric, int write_at, bit [31:0] data, output bit [31:0] values [$]);
    values.delete();
    @(fab_tick);
    if (fabric) begin
      #(0.3);
      rst_fab_n = 1'b0;
      model.fabric_reset($realtime);
      fabric_side_reset();
      fab_window = 1'b1;
      fab_window_quiet = 0;
      fab_window_age = 0;
      #(reset_length_ns - 0.5);
      ahb_start_in_reset = 1'b1;
    end
    for (int k = 0; k < 48; k++) begin
      if (k == write_at) ahb_queue(AHB_WRITE, REG_RELEASE, data);
      else ahb_queue(AHB_READ, REG_STATUS, 32'h0);
    end
    if (fabric) begin
      #(0.5);
      rst_fab_n = 1'b1;
      model.reset_released($realtime);
    end else begin
      pulse_se_reset(0.2);
    end
    ahb_wait();
    ahb_start_in_reset = 1'b0;
    for (int k = 0; k < 48; k++) begin
      if (k == write_at) values.push_back(32'h0);
      else values.push_back(ahb_read_data.pop_front());
    end
  endtask

  // A write of the count that a clear sets, placed inside that clear, is
  // ignored. A first row finds the reads that show STATUS clear_active, and
  // the write of a second row takes the middle one. Further rows move the
  // write across the end of the clear.
  task automatic release_during_clear(bit fabric);
    bit [31:0] values [$];
    bit [31:0] held;
    bit [31:0] after;
    bit [31:0] count;
    bit [31:0] value;
    int        first;
    int        last;
    int        middle;
    int        at_end;
    int        place;
    bit        in_clear;
    string     pin;
    string     problem;
    pin = fabric ? "rst_fab_n" : "rst_se_n";
    wait_quiet("release inside a clear setup");
    reg_read(REG_HELD_SLOTS, held);
    clear_row(fabric, -1, 32'h0, values);
    first = -1;
    last = -1;
    foreach (values[k]) begin
      if (values[k][1]) begin
        if (first < 0) first = k;
        last = k;
      end
    end
    middle = (first + last) / 2;
    if (first < 0 || middle - 1 < first || middle + 1 > last) begin
      give_up($sformatf("STATUS clear_active read 1 in reads %0d to %0d of the row across %s, too few to place a write", first, last, pin));
    end
    wait_quiet("release inside a clear, first row");
    reg_read(REG_RELEASE, count);
    problem = model.check_register(REG_RELEASE, count);
    if (problem != "") fail($sformatf("clear count before the release row: %s", problem));
    else model.resync_clear_count(count[7:0]);

    clear_row(fabric, middle, {24'd0, count[7:0] + 8'd1}, values);
    if (!values[middle - 1][1] || !values[middle + 1][1]) begin
      fail($sformatf("RELEASE write across %s was not inside the clear: STATUS reads %08h before it and %08h after it",
                     pin, values[middle - 1], values[middle + 1]));
    end
    wait_quiet("release inside a clear");
    reg_read(REG_HELD_SLOTS, after);
    if (after != held) begin
      fail($sformatf("HELD_SLOTS %0d to %0d after a RELEASE write of the count %0d inside the clear of %s", held, after,
                     count[7:0] + 8'd1, pin));
    end
    reg_read(REG_RELEASE, value);
    if (value != {24'd0, count[7:0] + 8'd1}) begin
      fail($sformatf("RELEASE reads %0d after the clear of %s, expected %0d", value, pin, count[7:0] + 8'd1));
    end
    reg_read(REG_STATUS, value);
    if (held != 0 && value[3] !== 1'b1) fail($sformatf("STATUS slots_held reads 0 after a RELEASE write inside the clear of %s", pin));
    $display("NOTE RELEASE written inside the clear of %s at read %0d of %0d to %0d: HELD_SLOTS %0d to %0d", pin, middle,
             first, last, held, after);

    // Writes near the end of the clear, until one falls in its last cycle.
    // The read right after a write samples the edge that ends the write's
    // data phase, so the write is ignored exactly when that read still shows
    // clear_active. The end moves by a cycle with the clock phase, so each
    // row aims at the last read that showed the clear in the row before, and
    // two slots are held again once a write has released them.
    at_end = 0;
    place = last - 1;
    for (int row = 0; row < 12 && at_end == 0; row++) begin
      if (place < 1 || place + 3 >= 48) give_up($sformatf("the clear of %s ends outside the row", pin));
      wait_quiet("release at the end of a clear setup");
      reg_read(REG_HELD_SLOTS, held);
      if (held == 0) begin
        start_held_kernels(147, 2);
        wait_quiet("slots held again");
        pulse_reset(fabric, 0.3);
        drop_group(147);
        wait_quiet("slots held again");
        reg_read(REG_HELD_SLOTS, held);
      end
      reg_read(REG_RELEASE, count);
      problem = model.check_register(REG_RELEASE, count);
      if (problem != "") fail($sformatf("clear count before the release row: %s", problem));
      else model.resync_clear_count(count[7:0]);
      clear_row(fabric, place, {24'd0, count[7:0] + 8'd1}, values);
      in_clear = values[place + 1][1];
      if (in_clear && !values[place + 2][1]) at_end++;
      wait_quiet("release at the end of a clear");
      reg_read(REG_HELD_SLOTS, after);
      if (in_clear && after != held) begin
        fail($sformatf("HELD_SLOTS %0d to %0d after a RELEASE write of the count %0d whose next read shows the clear of %s",
                       held, after, count[7:0] + 8'd1, pin));
      end
      if (!in_clear && after != 0) begin
        fail($sformatf("HELD_SLOTS %0d to %0d after a RELEASE write of the count %0d whose next read shows the clear of %s ended",
                       held, after, count[7:0] + 8'd1, pin));
      end
      last = -1;
      foreach (values[k]) if (k != place && values[k][1]) last = k;
      place = last - 1;
    end
    if (at_end == 0) fail($sformatf("no RELEASE write fell in the last cycle of a clear of %s", pin));
    $display("NOTE RELEASE written at the end of the clears of %s: %0d write(s) in the last cycle, HELD_SLOTS %0d at the end",
             pin, at_end, after);
  endtask

  // Widest gap from a spacing between -0.5 and 8.5 cycles to the next one up
  function automatic real widest_gap(real spacings [$], output int lower, output int upper);
    real widest;
    int  above;
    widest = 0.0;
    lower = -1;
    upper = -1;
    foreach (spacings[k]) begin
      if (spacings[k] < -0.5 || spacings[k] > 8.5) continue;
      above = -1;
      foreach (spacings[j]) begin
        if (spacings[j] > spacings[k] && (above < 0 || spacings[j] < spacings[above])) above = j;
      end
      if (above >= 0 && spacings[above] - spacings[k] > widest) begin
        widest = spacings[above] - spacings[k];
        lower = k;
        upper = above;
      end
    end
    return widest;
  endfunction

  // A held slot's own completion against a RELEASE write of the present
  // count, the write moved one clk_fab cycle at a time across the cycle in
  // which the completion reaches the tracker. Two slots are held, so a
  // release that the completion also counted would leave HELD_SLOTS at 1.
  // The spacing at the ports runs from the completion handshake to the edge
  // that ends the write's data phase. The two events meet in the tracker for
  // spacings in a window one clk_fab cycle wide, which the ports do not show,
  // so the sweep goes on until no gap between the spacings tried is wider
  // than a cycle. For one offset the spacing moves within a clk_se cycle
  // above the offset's least spacing with the clock phase, so the next try
  // takes the offset whose range holds the middle of the widest gap. Each
  // try starts 1 to 5 cycles after the RELEASE read, which moves the phase
  // at 1.25 ns.
  task automatic release_meets_completion(bit fabric);
    bench_kernel pair [$];
    bit [31:0]   count;
    bit [31:0]   value;
    real         taken_ns;
    real         spacings [$];
    int          offsets [$];
    real         widest;
    real         base;
    string       what;
    string       problem;
    int          sent;
    int          offset;
    int          lower;
    int          upper;
    widest = 1.0e9;
    lower = -1;
    upper = -1;
    for (int round = 0; round < 60; round++) begin
      if (round < 13) begin
        offset = round - 3;
      end else if (widest > 1.001) begin
        base = 1.0e9;
        foreach (spacings[k]) if (spacings[k] - offsets[k] < base) base = spacings[k] - offsets[k];
        offset = int'($floor((spacings[lower] + spacings[upper]) / 2.0 - base));
      end else begin
        break;
      end
      what = $sformatf("RELEASE written %0d clk_fab cycles after an old completion", offset);
      pair.delete();
      start_held_kernels(146, 2);
      wait_quiet($sformatf("%s, setup", what));
      foreach (running[k]) if (running[k].plan.group == 146) pair.push_back(running[k]);
      pulse_reset(fabric, 0.3);
      wait_quiet($sformatf("%s, two slots held", what));
      reg_read(REG_RELEASE, count);
      problem = model.check_register(REG_RELEASE, count);
      if (problem != "") fail($sformatf("%s: %s", what, problem));
      else model.resync_clear_count(count[7:0]);
      wait_fab(1 + round % 5);
      sent = completions_sent;
      taken_ns = 0.0;
      fork
        begin
          wait (completions_sent != sent);
          taken_ns = $realtime;
        end
        begin
          if (offset < 0) begin
            ahb_queue(AHB_WRITE, REG_RELEASE, count);
            wait_fab(-offset);
            release_kernel(pair[0]);
          end else begin
            release_kernel(pair[0]);
            wait_fab(offset);
            ahb_queue(AHB_WRITE, REG_RELEASE, count);
          end
          ahb_wait();
        end
      join
      spacings.push_back((ahb_write_ns - taken_ns) / fab_period_ns);
      offsets.push_back(offset);
      widest = widest_gap(spacings, lower, upper);
      drop_kernel(pair[1]);
      wait_quiet(what);
      reg_read(REG_HELD_SLOTS, value);
      if (value != 0) fail($sformatf("%s: HELD_SLOTS reads %0d, expected 0", what, value));
      check_registers(what);
    end
    if (widest > 1.001) fail($sformatf("RELEASE writes against old completions leave a gap of %0.1f clk_fab cycles", widest));
    $display("NOTE RELEASE write against an old completion in %0d tries, widest gap %0.1f clk_fab cycles between -0.5 and 8.5",
             spacings.size(), widest);
  endtask

  task automatic run_parents_fab();
    parents_across_reset(1'b1);
  endtask

  task automatic run_parents_se();
    parents_across_reset(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: read_errors
  // ---------------------------------------------------------------------------
  // A read 1 error and then a read 2 error at every ring index, each read
  // back from ERROR_LOG and ERROR_ADDR before the next, so that the launch
  // context of every index logs a read error. A packet whose descriptor
  // search gave up is not a read error in the model, and its index is taken
  // again on the next pass over the ring.
  task automatic run_read_errors();
    packet_options_t options;
    skj_launch       launch;
    bit [63:0]       covered;
    bit [31:0]       expected;
    bit [31:0]       value;
    int              id;
    int              sent;
    int              waited;
    short_reads(1'b1);
    wait_quiet("read error sweep setup");
    reg_write(REG_ERROR_LOG, 32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      covered = '0;
      sent = 0;
      while (covered != '1) begin
        sent++;
        if (sent > 4 * RING_ENTRIES) give_up($sformatf("read %0d errors reached %0d of the 64 ring indices", pass + 1,
                                                       $countones(covered)));
        options = plain_options();
        options.fault = (pass == 0) ? FAULT_READ1 : FAULT_READ2;
        options.error_response = (sent % 2 == 0) ? 2'b10 : 2'b11;
        id = send_root(options, plan_of(10));
        waited = 0;
        while (!model.launches.exists(id)) begin
          @(fab_tick);
          waited++;
          if (waited > 200) give_up($sformatf("read error sweep: launch %0d was not accepted", id));
        end
        launch = model.launches[id];
        if (launch.fail_kind != KIND_READ_ERROR) continue;
        expected = model.log_value(KIND_READ_ERROR, 4'd0, 8'(launch.ring_index));
        waited = 0;
        do begin
          reg_read(REG_ERROR_LOG, value);
          waited++;
        end while (value != expected && waited < 60);
        if (value != expected) begin
          fail($sformatf("read %0d error at ring index %0d: ERROR_LOG reads %08h, expected %08h", pass + 1,
                         launch.ring_index, value, expected));
        end
        reg_read(REG_ERROR_ADDR, value);
        if (value != launch.fail_address) begin
          fail($sformatf("read %0d error at ring index %0d: ERROR_ADDR reads %08h, expected %08h", pass + 1,
                         launch.ring_index, value, launch.fail_address));
        end
        covered[launch.ring_index] = 1'b1;
      end
      $display("NOTE read %0d errors at every ring index with %0d launches", pass + 1, sent);
    end
    wait_quiet("read error sweep");
    check_registers("read error sweep");
    short_reads(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_both
  // ---------------------------------------------------------------------------
  task automatic run_reset_both();
    kernel_plan_t plan;
    int           base;
    for (int round = 0; round < 4; round++) begin
      pkt_gap_percent = 20;
      ar_ready_percent = 70;
      r_mode = R_RANDOM;
      r_latency_min = 10;
      r_latency_max = 120;
      disp_ready_percent = 60;
      cmpl_gap_percent = 30;
      plan = plan_of(20);
      plan.children = 2;
      plan.random_children = 1'b1;
      plan.depth = 2;
      plan.child_run_min = 5;
      plan.child_run_max = 60;
      start_stream(200, 30, plan, 5, 80, 180);
      wait_fab(rng.range(100, 700));
      stream_remaining = 0;
      pulse_both_resets(real'(rng.range(1, 11)) * 0.1);
      pkt_gap_percent = 0;
      ar_ready_percent = 100;
      disp_ready_percent = 100;
      cmpl_gap_percent = 0;
      expect_pkt_ready(25, "both resets");
      expect_cmpl_ready(40, "both resets");
      wait_fab(30);
      check_registers($sformatf("reset values after both resets %0d", round));
      base = dispatch_count;
      plan = plan_of(20);
      start_stream(24, 20, plan, 5, 40, 180);
      wait_dispatches(base + 24, 4000, "after both resets");
      wait_quiet($sformatf("after both resets %0d", round));
      check_registers($sformatf("after both resets %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: gen_wrap
  // ---------------------------------------------------------------------------
  // Each short launch retires before the next is written, so every one takes
  // the lowest free slot
  task automatic short_launch(string what, output bench_kernel kernel);
    int id;
    id = send_root(plain_options(), plan_of(4));
    wait_running(id, 2000);
    kernel = kernel_of[id];
    wait_quiet(what);
  endtask

  task automatic held_launch(int group, output bench_kernel kernel);
    kernel_plan_t plan;
    int           id;
    plan = plan_of(4);
    plan.hold = 1'b1;
    plan.group = group;
    id = send_root(plain_options(), plan);
    wait_running(id, 2000);
    kernel = kernel_of[id];
  endtask

  task automatic slot_counters(output bit [31:0] completions, output bit [31:0] stale, output bit [31:0] live,
                               output bit [31:0] status);
    reg_read(REG_COMPLETIONS, completions);
    reg_read(REG_STALE, stale);
    reg_read(REG_LIVE_SLOTS, live);
    reg_read(REG_STATUS, status);
  endtask

  function automatic void drop_kernel(bench_kernel kernel);
    for (int k = 0; k < running.size(); k++) begin
      if (running[k] == kernel) begin
        running.delete(k);
        break;
      end
    end
  endfunction

  task automatic run_gen_wrap();
    kernel_plan_t    plan;
    packet_options_t options;
    bench_kernel     old_kernel;
    bench_kernel     new_kernel;
    bench_kernel     lost_kernel;
    bench_kernel     parent;
    bench_kernel     child;
    bench_kernel     kernel;
    bench_kernel     first;
    bench_kernel     second;
    bit [31:0]       completions [3];
    bit [31:0]       stale [3];
    bit [31:0]       live [3];
    bit [31:0]       status [3];
    bit [31:0]       value;
    bit [31:0]       old_count;
    int              parent_id;
    int              reuses;
    int              shorts;
    short_reads(1'b1);

    // Abandoned launch in slot 0, a few generations up
    for (int k = 0; k < 5; k++) short_launch("warm-up", kernel);
    held_launch(80, old_kernel);
    wait_quiet("abandoned launch running");
    check_registers("abandoned launch running");

    pulse_fab_reset(0.3);
    wait_quiet("held slot after rst_fab_n");
    check_registers("held slot after rst_fab_n");
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1) begin
      fail($sformatf("STATUS slots_held reads 0 after rst_fab_n with slot %0d of launch %0d not completed",
                     old_kernel.slot, old_kernel.id));
    end

    // Without the held slot, slot 0 would come back to the old generation
    // at the last of these
    shorts = 31;
    reuses = 0;
    for (int k = 0; k < shorts; k++) begin
      short_launch($sformatf("short launch %0d after rst_fab_n", k), kernel);
      if (kernel.slot == old_kernel.slot) reuses++;
    end
    if (reuses > 0) begin
      fail($sformatf("%0d of %0d short launches took slot %0d, held for the completion of launch %0d", reuses,
                     shorts, old_kernel.slot, old_kernel.id));
    end
    held_launch(81, new_kernel);
    $display("NOTE abandoned launch %0d in slot %0d generation %0d, new launch %0d in slot %0d generation %0d",
             old_kernel.id, old_kernel.slot, old_kernel.gen, new_kernel.id, new_kernel.slot, new_kernel.gen);
    if (new_kernel.slot == old_kernel.slot && new_kernel.gen == old_kernel.gen) begin
      fail($sformatf("generation wrap: launch %0d took slot %0d at generation %0d while the completion of launch %0d with the same slot and generation is still due",
                     new_kernel.id, new_kernel.slot, new_kernel.gen, old_kernel.id));
    end
    wait_quiet("new launch running");
    check_registers("new launch running");
    slot_counters(completions[0], stale[0], live[0], status[0]);
    if (live[0] != 1) fail($sformatf("LIVE_SLOTS reads %0d with launch %0d running", live[0], new_kernel.id));
    if (status[0][3] !== 1'b1) fail("STATUS slots_held reads 0 before the old completion arrives");

    // Old completion last, which must be stale and release the slot
    release_kernel(old_kernel);
    wait_quiet("old completion");
    slot_counters(completions[1], stale[1], live[1], status[1]);
    if (completions[1] != completions[0] || stale[1] != stale[0] + 1 || live[1] != 1) begin
      fail($sformatf("old completion of launch %0d (slot %0d, generation %0d) was not dropped: COMPLETIONS %0d to %0d, STALE %0d to %0d, LIVE_SLOTS %0d with launch %0d running in slot %0d generation %0d",
                     old_kernel.id, old_kernel.slot, old_kernel.gen, completions[0], completions[1], stale[0],
                     stale[1], live[1], new_kernel.id, new_kernel.slot, new_kernel.gen));
    end
    if (status[1][3] !== 1'b0) fail($sformatf("STATUS slots_held still reads 1 after the old completion of launch %0d", old_kernel.id));
    reg_read(REG_ERROR_LOG, value);
    if (value != model.log_value(KIND_STALE, old_kernel.gen, old_kernel.slot)) begin
      fail($sformatf("ERROR_LOG reads %08h after the old completion, expected %08h", value,
                     model.log_value(KIND_STALE, old_kernel.gen, old_kernel.slot)));
    end
    check_registers("old completion");

    // The new launch's own completion is accepted
    release_kernel(new_kernel);
    wait_quiet("new launch completed");
    slot_counters(completions[2], stale[2], live[2], status[2]);
    if (completions[2] != completions[1] + 1 || stale[2] != stale[1] || live[2] != 0) begin
      fail($sformatf("completion of launch %0d (slot %0d, generation %0d) was not accepted: COMPLETIONS %0d to %0d, STALE %0d to %0d, LIVE_SLOTS %0d",
                     new_kernel.id, new_kernel.slot, new_kernel.gen, completions[1], completions[2], stale[1],
                     stale[2], live[2]));
    end
    check_registers("new launch completed");

    // The released slot is the lowest free one, at its present generation
    short_launch("released slot reused", kernel);
    if (kernel.slot != old_kernel.slot || kernel.gen != old_kernel.gen + 4'd1) begin
      fail($sformatf("launch %0d took slot %0d generation %0d, expected the released slot %0d at generation %0d",
                     kernel.id, kernel.slot, kernel.gen, old_kernel.slot, old_kernel.gen + 4'd1));
    end

    // A launch that never completes and a parent waiting for its child,
    // across rst_se_n. The dispatcher resets the first kernel.
    reg_read(REG_RELEASE, old_count);
    held_launch(82, lost_kernel);
    plan = plan_of(4);
    plan.children = 1;
    plan.depth = 1;
    plan.child_delay = 1;
    plan.child_hold = 1'b1;
    plan.group = 83;
    parent_id = send_root(plain_options(), plan);
    wait_running(parent_id, 2000);
    parent = kernel_of[parent_id];
    wait_quiet("waiting parent");
    child = null;
    foreach (running[k]) begin
      if (running[k].parent_id == parent_id) child = running[k];
    end
    if (child == null) give_up($sformatf("no child of launch %0d", parent_id));
    check_registers("waiting parent");
    pulse_se_reset(0.3);
    drop_kernel(lost_kernel);
    wait_quiet("held slots after rst_se_n");
    check_registers("held slots after rst_se_n");

    // The completed parent's slot is free at once
    short_launch("waiting parent's slot reused", kernel);
    if (kernel.slot != parent.slot || kernel.gen != parent.gen + 4'd1) begin
      fail($sformatf("launch %0d took slot %0d generation %0d, expected the waiting parent's slot %0d at generation %0d",
                     kernel.id, kernel.slot, kernel.gen, parent.slot, parent.gen + 4'd1));
    end

    // Events that name a held slot at its present generation change nothing
    options = plain_options();
    options.has_parent = 1'b1;
    options.parent_slot = lost_kernel.slot;
    options.parent_gen = lost_kernel.gen + 4'd1;
    void'(send_root(options, plan_of(4)));
    wait_quiet("registration to a held slot");
    check_registers("registration to a held slot");
    inject_completion(lost_kernel.slot, lost_kernel.gen + 4'd1, 4'd0);
    wait_quiet("completion at a held slot's generation");
    check_registers("completion at a held slot's generation");

    // The child's own completion releases its slot, and the lost slot stays
    // held. Two launches that stay running then take the two free slots.
    release_kernel(child);
    wait_quiet("child completion after rst_se_n");
    check_registers("child completion after rst_se_n");
    held_launch(85, first);
    held_launch(85, second);
    if (first.slot != parent.slot || second.slot != child.slot) begin
      fail($sformatf("launches %0d and %0d took slots %0d and %0d, expected the parent's slot %0d and the released slot %0d",
                     first.id, second.id, first.slot, second.slot, parent.slot, child.slot));
    end
    void'(release_group(85, 1'b0));
    wait_quiet("free slots taken");

    // Neither STATUS nor a count from before the reset releases
    reg_write(REG_STATUS, 32'h0000_0009);
    reg_write(REG_RELEASE, old_count);
    wait_fab(8);
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1) begin
      fail($sformatf("slot %0d of launch %0d released by a STATUS write or by the clear count %0d from before rst_se_n",
                     lost_kernel.slot, lost_kernel.id, old_count));
    end
    short_launch("lost slot passed over", kernel);
    if (kernel.slot == lost_kernel.slot) fail($sformatf("launch %0d took the held slot %0d", kernel.id, kernel.slot));
    check_registers("stale release write");

    // Release with the present count
    release_held_slots("software release");
    wait_fab(8);
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b0) fail("STATUS slots_held still reads 1 after the release write");
    short_launch("lost slot reused", kernel);
    if (kernel.slot != lost_kernel.slot || kernel.gen != lost_kernel.gen + 4'd1) begin
      fail($sformatf("launch %0d took slot %0d generation %0d after the release, expected slot %0d at generation %0d",
                     kernel.id, kernel.slot, kernel.gen, lost_kernel.slot, lost_kernel.gen + 4'd1));
    end
    check_registers("after the release");
    short_reads(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: held_slots
  // ---------------------------------------------------------------------------
  localparam int HELD_NO_EVENT   = 0;
  localparam int HELD_FAB        = 1;
  localparam int HELD_SE         = 2;
  localparam int HELD_BOTH       = 3;
  localparam int HELD_WRITE      = 4;
  localparam int HELD_COMPLETION = 5;

  bench_kernel held_target;
  bit [31:0]   held_release_value = '0;
  int          held_first         = 0;
  int          held_last          = 0;

  // A launch between its last read and its dispatch may hold a slot that
  // the model cannot name. Launches are dispatched in ring order, so every
  // launch older than the held-back reads must be gone as well.
  function automatic bit launch_near_dispatch();
    skj_launch launch;
    foreach (model.pending[k]) begin
      launch = model.launches[model.pending[k]];
      if (!launch.fails() && (launch.reads_done() || launch.accept_order < r_hold_from)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Completions pause and the reads of new launches are kept back while
  // packets still flow, so that the next clear holds exactly the launches
  // seen running
  task automatic calm_before_reset(string what);
    int waited;
    cmpl_pause = 1'b1;
    r_hold_from = model.launches_accepted;
    wait_fab(model.event_latency_cycles + 20);
    waited = 0;
    while (launch_near_dispatch() || cmpl_presenting) begin
      @(fab_tick);
      waited++;
      if (waited > 2000) give_up($sformatf("%s: launches still on their way to dispatch", what));
    end
  endtask

  task automatic start_held_kernels(int group, int count);
    kernel_plan_t plan;
    int           ids [$];
    plan = plan_of(5);
    plan.hold = 1'b1;
    plan.group = group;
    for (int k = 0; k < count; k++) ids.push_back(send_root(plain_options(), plan));
    foreach (ids[k]) wait_running(ids[k], 4000);
  endtask

  function automatic int held_kernels(int group);
    int count;
    count = 0;
    foreach (running[k]) begin
      if (running[k].hold && running[k].plan.group == group) count++;
    end
    return count;
  endfunction

  function automatic void drop_group(int group);
    for (int k = running.size() - 1; k >= 0; k--) begin
      if (running[k].plan.group == group) running.delete(k);
    end
  endfunction

  task automatic held_event(int kind);
    case (kind)
      HELD_FAB: pulse_fab_reset(0.3);
      HELD_SE:  pulse_se_reset(0.3);
      HELD_BOTH: begin
        stream_remaining = 0;
        pulse_both_resets(0.3);
        expect_pkt_ready(25, "both resets");
        expect_cmpl_ready(40, "both resets");
      end
      HELD_COMPLETION: release_kernel(held_target);
      default: ;
    endcase
  endtask

  // Reads alternate between HELD_SLOTS and STATUS, and each is checked
  // against the model at the edge that ends its data phase. The event falls
  // after the first quarter of them. Reads left waiting in a fabric reset
  // start in its last cycle, so the first of them is the first data phase
  // after it. An exact row needs the model to be exact at its last read, and
  // after a fabric reset also at its first read.
  task automatic held_reads(int count, int kind, bit exact, string what);
    bit [11:0] offsets [$];
    bit [31:0] values [$];
    real       times [$];
    real       event_ns;
    real       rise_ns;
    int        low;
    int        high;
    int        status_low;
    int        status_high;
    int        first_after;
    int        changed_at;
    int        cut;
    string     problem;
    string     label;

    for (int k = 0; k < count; k++) begin
      offsets.push_back((k % 2 == 0) ? REG_HELD_SLOTS : REG_STATUS);
    end
    ahb_read_times.delete();
    ahb_read_timing = 1'b1;
    foreach (offsets[k]) begin
      if (kind == HELD_WRITE && k == count / 4) ahb_queue(AHB_WRITE, REG_RELEASE, held_release_value);
      ahb_queue(AHB_READ, {20'd0, offsets[k]}, 32'h0);
    end
    event_ns = -1.0;
    rise_ns = -1.0;
    if (kind != HELD_NO_EVENT && kind != HELD_WRITE) begin
      wait_fab(count / 4);
      fork
        held_event(kind);
        begin
          if (kind == HELD_FAB || kind == HELD_BOTH) begin
            #(0.3 + reset_length_ns - 0.5);
            ahb_start_in_reset = 1'b1;
          end
        end
        begin
          case (kind)
            HELD_SE: begin
              wait (rst_se_n === 1'b0);
              event_ns = $realtime;
              wait (rst_se_n === 1'b1);
              rise_ns = $realtime;
            end
            HELD_COMPLETION: begin
              int sent;
              sent = completions_sent;
              wait (completions_sent != sent);
              event_ns = $realtime;
            end
            default: begin
              wait (rst_fab_n === 1'b0);
              event_ns = $realtime;
              wait (rst_fab_n === 1'b1);
              rise_ns = $realtime;
            end
          endcase
        end
      join
    end
    ahb_wait();
    ahb_start_in_reset = 1'b0;
    ahb_read_timing = 1'b0;
    if (kind == HELD_WRITE) event_ns = ahb_write_ns;
    foreach (offsets[k]) begin
      values.push_back(ahb_read_data.pop_front());
      times.push_back(ahb_read_times.pop_front());
    end

    // Every read against the model
    first_after = -1;
    cut = 0;
    foreach (offsets[k]) begin
      if (times[k] < 0.0) begin
        cut++;
        continue;
      end
      label = "";
      if (first_after < 0 && rise_ns >= 0.0 && times[k] > rise_ns) begin
        first_after = k;
        label = ", first after the reset";
      end
      problem = model.check_held_read(offsets[k], values[k], times[k]);
      if (problem != "") fail($sformatf("%s: read %0d at %0.3f ns%s: %s", what, k, times[k], label, problem));
    end
    if (rise_ns >= 0.0 && first_after < 0) fail($sformatf("%s: no read completed after the reset", what));

    // STATUS bit 3 against the HELD_SLOTS read one cycle before it
    for (int k = 0; k + 1 < count; k += 2) begin
      if (times[k] < 0.0 || times[k + 1] < 0.0) continue;
      model.held_range(times[k], 0, low, high);
      model.held_range(times[k + 1], 1, status_low, status_high);
      if (low == high && status_low == low && status_high == low && values[k + 1][3] != (values[k] != 0)) begin
        fail($sformatf("%s: STATUS bit 3 reads %0d in read %0d right after HELD_SLOTS reads %0d", what,
                       values[k + 1][3], k + 1, values[k]));
      end
    end

    // The rows meant to be exact must be so for the model too
    if (exact) begin
      model.held_range(times[count - 2], 0, low, high);
      if (low != high) fail($sformatf("%s: model gives %0d to %0d held slots at the end of the row", what, low, high));
      if (first_after >= 0 && kind != HELD_SE) begin
        model.held_range(times[first_after], (first_after % 2 == 1) ? 1 : 0, low, high);
        if (low != high) fail($sformatf("%s: model gives %0d to %0d held slots at the first read after the reset", what, low, high));
      end
    end

    // The first HELD_SLOTS read that shows the final value, from the event
    held_first = -1;
    held_last = int'(values[count - 2]);
    changed_at = -1;
    for (int k = 0; k < count; k += 2) begin
      if (times[k] < 0.0) continue;
      if (held_first < 0) held_first = int'(values[k]);
      if (changed_at < 0 && event_ns >= 0.0 && times[k] > event_ns && int'(values[k]) == held_last) changed_at = k;
    end
    model.held_range(times[count - 2], 0, low, high);
    label = (low == high) ? "" : $sformatf(", model %0d to %0d at the end", low, high);
    if (changed_at >= 0 && held_first != held_last) begin
      $display("NOTE %s: HELD_SLOTS %0d to %0d, shown by a read ending %0.1f cycles after the event, %0d reads cut%s",
               what, held_first, held_last, (times[changed_at] - event_ns) / fab_period_ns, cut, label);
    end else begin
      $display("NOTE %s: HELD_SLOTS %0d to %0d%s", what, held_first, held_last, label);
    end
  endtask

  // Launches held across rst_fab_n alone, counted exactly, then returned
  // by their old completions in traffic
  task automatic held_fabric_round();
    start_held_kernels(120, 12);
    held_reads(16, HELD_NO_EVENT, 1'b1, "traffic before rst_fab_n");
    calm_before_reset("rst_fab_n");
    held_reads(40, HELD_FAB, 1'b1, "rst_fab_n in traffic");
    if (held_last < 12) fail($sformatf("HELD_SLOTS reads %0d after rst_fab_n with 12 held launches running", held_last));
    r_hold_from = 32'h7FFF_FFFF;
    wait_fab(20);
    cmpl_pause = 1'b0;
    held_reads(48, HELD_NO_EVENT, 1'b0, "old completions after rst_fab_n");
    wait_fab(400);
    held_reads(8, HELD_NO_EVENT, 1'b1, "old completions returned");
    held_target = null;
    foreach (running[k]) begin
      if (running[k].hold && running[k].plan.group == 120) held_target = running[k];
    end
    if (held_target == null) give_up("no held launch left to complete");
    held_reads(40, HELD_COMPLETION, 1'b1, "one old completion");
    for (int k = 0; k < 5; k++) void'(release_one(120));
    wait_fab(100);
    held_reads(8, HELD_NO_EVENT, 1'b1, "six old completions");
  endtask

  // Launches held across rst_se_n alone, and a release write of the count
  // from before it, which must leave them held
  task automatic held_dispatch_round();
    bit [31:0] old_count;
    string     problem;
    reg_read(REG_RELEASE, old_count);
    problem = model.check_register(REG_RELEASE, old_count);
    if (problem != "") fail($sformatf("clear count before rst_se_n: %s", problem));
    else model.resync_clear_count(old_count[7:0]);
    start_held_kernels(121, 8);
    calm_before_reset("rst_se_n");
    held_reads(48, HELD_SE, 1'b1, "rst_se_n in traffic");
    r_hold_from = 32'h7FFF_FFFF;
    cmpl_pause = 1'b0;
    held_reads(48, HELD_NO_EVENT, 1'b0, "old completions after rst_se_n");
    wait_fab(400);
    held_release_value = old_count;
    held_reads(16, HELD_WRITE, 1'b1, "RELEASE of the count from before rst_se_n");
    if (held_last == 0 || held_last != held_first) begin
      fail($sformatf("HELD_SLOTS %0d to %0d after a RELEASE write of the count from before rst_se_n",
                     held_first, held_last));
    end
  endtask

  // Both resets together clear every held slot, from traffic
  task automatic held_both_round();
    kernel_plan_t plan;
    held_reads(16, HELD_NO_EVENT, 1'b1, "traffic before both resets");
    if (held_last != held_kernels(120) + held_kernels(121)) begin
      fail($sformatf("HELD_SLOTS reads %0d with %0d launches held", held_last, held_kernels(120) + held_kernels(121)));
    end
    held_reads(40, HELD_BOTH, 1'b1, "both resets in traffic");
    if (held_last != 0) fail($sformatf("HELD_SLOTS reads %0d after both resets", held_last));
    wait_fab(30);
    check_registers("held slots after both resets");
    plan = plan_of(40);
    start_stream(300, 20, plan, 20, 80, 48);
  endtask

  // rst_fab_n alone with completions and dispatches in flight, which the
  // model can only bound, then the release of the present count
  task automatic held_traffic_round();
    bit [31:0] count;
    string     problem;
    start_held_kernels(122, 6);
    wait_fab(200);
    held_reads(40, HELD_FAB, 1'b0, "rst_fab_n with completions in flight");
    if (held_last < 6) fail($sformatf("HELD_SLOTS reads %0d after rst_fab_n with 6 held launches running", held_last));
    wait_fab(200);
    held_reads(16, HELD_NO_EVENT, 1'b0, "traffic after rst_fab_n");
    stream_remaining = 0;
    drop_group(122);
    wait_quiet("held slots before the release");
    check_registers("held slots before the release");
    reg_read(REG_RELEASE, count);
    problem = model.check_register(REG_RELEASE, count);
    if (problem != "") fail($sformatf("clear count before the release: %s", problem));
    else model.resync_clear_count(count[7:0]);
    held_release_value = count;
    held_reads(16, HELD_WRITE, 1'b1, "RELEASE of the present count");
    if (held_first < 6 || held_last != 0) fail($sformatf("HELD_SLOTS %0d to %0d around the release write", held_first, held_last));
  endtask

  task automatic run_held_slots();
    kernel_plan_t plan;
    se_reset_kills_kernels = 1'b0;
    wait_quiet("held slots setup");
    release_held_slots("held slots setup");
    r_mode = R_RANDOM;
    r_latency_min = 20;
    r_latency_max = 80;
    disp_ready_percent = 100;
    plan = plan_of(40);
    start_stream(600, 20, plan, 20, 80, 48);
    held_fabric_round();
    held_dispatch_round();
    held_both_round();
    held_traffic_round();
    short_reads(1'b0);
    wait_quiet("held slots end");
    check_registers("held slots end");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  task automatic run_fab_clock();
    forever begin
      #(fab_period_ns / 2.0);
      clk_fab = ~clk_fab;
    end
  endtask

  task automatic run_se_clock();
    #(0.3);
    forever begin
      #(se_period_ns / 2.0);
      clk_se = ~clk_se;
    end
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    give_up($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  endtask

  function automatic real watchdog_of(string name);
    case (name)
      "workload":     return 20000.0;
      "workload_trip80": return 20000.0;
      "tag_fill":     return 40000.0;
      "completion":   return 80000.0;
      "chase":        return 40000.0;
      "flagged":      return 40000.0;
      "nested":       return 80000.0;
      "backpressure": return 120000.0;
      "errors":       return 80000.0;
      "registers":    return 40000.0;
      "reset_fab":    return 150000.0;
      "reset_se":     return 150000.0;
      "cut_fab":      return 60000.0;
      "cut_se":       return 60000.0;
      "parents_fab":  return 80000.0;
      "parents_se":   return 80000.0;
      "read_errors":  return 30000.0;
      "reset_both":   return 60000.0;
      "gen_wrap":     return 40000.0;
      "held_slots":   return 40000.0;
      default:        return 100000.0;
    endcase
  endfunction

  // Sign-off takes at most twelve runs, so a +test list separated by commas
  // runs one after another in one simulation
  string run_names [$];

  function automatic void split_runs(string list);
    int first;
    first = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        run_names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
    end
  endfunction

  initial begin
    int        seed_value;
    bit [31:0] value;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_value)) seed = 64'(seed_value);
    void'($value$plusargs("period_ns=%f", fab_period_ns));
    void'($value$plusargs("trip=%d", read_trip));
    void'($value$plusargs("print_limit=%d", print_limit));
    reset_length_ns = (8.0 * fab_period_ns > 10.0) ? 8.0 * fab_period_ns : 10.0;
    split_runs(test_name);
    watchdog_ns = 0.0;
    foreach (run_names[k]) watchdog_ns += watchdog_of(run_names[k]);

    rng = new(seed);
    model = new(seed, fab_period_ns);
    factory = new(model, rng, seed);
    fixed_reads(read_trip);
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_free_edge[tag] = -1000;
    end
    fork
      run_fab_clock();
      run_se_clock();
      watchdog();
    join_none

    // Power-on reset, both pins together
    rst_fab_n = 1'b0;
    rst_se_n = 1'b0;
    repeat (4) @(fab_tick);
    checks_on = 1'b1;
    repeat (12) @(fab_tick);
    #(0.2);
    rst_fab_n = 1'b1;
    rst_se_n = 1'b1;
    model.reset_released($realtime);
    expect_pkt_ready(40, "power-on reset");
    repeat (30) @(fab_tick);
    outputs_known = 1'b1;
    reg_read(REG_READ_TAGS, value);
    model.read_tags = int'(value);
    if (model.read_tags < 1 || model.read_tags > 64) give_up($sformatf("READ_TAGS reads %0d", value));
    $display("NOTE run %s, seed %0d, READ_TAGS %0d, clk_fab %0.3f ns", test_name, seed, model.read_tags, fab_period_ns);

    foreach (run_names[k]) begin
      case (run_names[k])
        "workload":     run_workload();
        "workload_trip80": run_workload_trip80();
        "tag_fill":     run_tag_fill();
        "completion":   run_completion();
        "chase":        run_chase();
        "flagged":      run_flagged();
        "nested":       run_nested();
        "backpressure": run_backpressure();
        "errors":       run_errors();
        "registers":    run_registers();
        "reset_fab":    run_reset_fab();
        "reset_se":     run_reset_se();
        "cut_fab":      run_cut_fab();
        "cut_se":       run_cut_se();
        "parents_fab":  run_parents_fab();
        "parents_se":   run_parents_se();
        "read_errors":  run_read_errors();
        "reset_both":   run_reset_both();
        "gen_wrap":     run_gen_wrap();
        "held_slots":   run_held_slots();
        default:        fail($sformatf("no run named %s", run_names[k]));
      endcase
      report_trip(run_names[k]);
    end
    $display("NOTE %0d launches accepted, %0d dispatches checked, %0d completions sent, %0d stale",
             model.launches_accepted, model.dispatches_checked, completions_sent, model.stale_completions);
    finish_run();
  end

endmodule
