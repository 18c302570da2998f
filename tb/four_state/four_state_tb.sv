// ------------------------------------------------------------------------------
// four_state_tb.sv -- known control outputs after reset
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  // The clocks are placed so that the 10 ns reset holds exactly 8 clk_fab and
  // 10 clk_se rising edges, and no sample falls on the release.
  localparam real FAB_HALF     = 0.625;
  localparam real FAB_FIRST    = 0.4;
  localparam real SE_HALF      = 0.5;
  localparam real SE_FIRST     = 0.3;
  localparam real RESET_LENGTH = 10.0;
  localparam int  FAB_CYCLES   = 400;

  // Cycles counted from the first rising edge of each clock
  localparam int FAB_RESET_EDGES = 8;
  localparam int SE_RESET_EDGES  = 10;

  // Latest rise after the release, in edges of the output's own clock
  localparam int RREADY_LIMIT  = 4;
  localparam int PKT_LIMIT     = 40;
  localparam int CMPL_LIMIT    = 24;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk_fab       = 1'b0;
  logic         clk_se        = 1'b0;
  logic         rst_fab_n     = 1'b0;
  logic         rst_se_n      = 1'b0;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  logic         pkt_valid     = 1'b0;
  wire          pkt_ready;
  logic [255:0] pkt_data      = '0;
  logic         pkt_last      = 1'b0;
  wire          axi_arvalid;
  logic         axi_arready   = 1'b1;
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
  logic         disp_ready    = 1'b1;
  wire  [255:0] disp_data;
  wire          disp_last;
  logic         cmpl_valid    = 1'b0;
  wire          cmpl_ready;
  logic [31:0]  cmpl_data     = '0;
  logic         ahb_hsel      = 1'b0;
  logic [31:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = '0;
  logic [2:0]   ahb_hburst    = '0;
  logic [3:0]   ahb_hprot     = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready    = 1'b1;
  logic [31:0]  ahb_hwdata    = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  skipjack_kle dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  initial begin
    #(FAB_FIRST);
    forever begin
      clk_fab = 1'b1;
      #(FAB_HALF);
      clk_fab = 1'b0;
      #(FAB_HALF);
    end
  end

  initial begin
    #(SE_FIRST);
    forever begin
      clk_se = 1'b1;
      #(SE_HALF);
      clk_se = 1'b0;
      #(SE_HALF);
    end
  end

  initial begin
    #(RESET_LENGTH);
    rst_fab_n = 1'b1;
    rst_se_n  = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  localparam int FAB_OUTPUTS = 19;
  localparam int SE_OUTPUTS  = 5;

  wire [FAB_OUTPUTS-1:0] fab_outputs = {scan_out[13:0], ahb_hresp, ahb_hreadyout,
                                        axi_rready, axi_arvalid, pkt_ready};
  wire [SE_OUTPUTS-1:0]  se_outputs  = {scan_out[15:14], cmpl_ready, disp_last, disp_valid};

  string fab_names [FAB_OUTPUTS];
  string se_names  [SE_OUTPUTS];

  initial begin
    fab_names[0] = "pkt_ready";
    fab_names[1] = "axi_arvalid";
    fab_names[2] = "axi_rready";
    fab_names[3] = "ahb_hreadyout";
    fab_names[4] = "ahb_hresp";
    for (int k = 0; k < 14; k++) fab_names[5 + k] = $sformatf("scan_out[%0d]", k);
    se_names[0] = "disp_valid";
    se_names[1] = "disp_last";
    se_names[2] = "cmpl_ready";
    se_names[3] = "scan_out[14]";
    se_names[4] = "scan_out[15]";
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Every output is sampled at the falling edge of its clock. The valid and
  // ready outputs fall with the reset pins, so they are held to 0 from the
  // first sample, and the rest must be known from the last cycle of the reset.
  int fab_cycle = 0;
  int se_cycle  = 0;
  int failures  = 0;
  int print_limit = 20;
  int fab_known [FAB_OUTPUTS];
  int se_known  [SE_OUTPUTS];
  int fab_unknown [FAB_OUTPUTS];
  int se_unknown  [SE_OUTPUTS];
  realtime fab_check_start;
  realtime se_check_start;
  int rready_rise = 0;
  int pkt_rise    = 0;
  int cmpl_rise   = 0;

  initial begin
    foreach (fab_known[k]) begin
      fab_known[k]   = 0;
      fab_unknown[k] = 0;
    end
    foreach (se_known[k]) begin
      se_known[k]   = 0;
      se_unknown[k] = 0;
    end
  end

  task automatic fail(input string clock, input int cycle, input string message);
    failures++;
    if (failures <= print_limit)
      $display("FOUR-STATE FAIL: %s cycle %0d: %s", clock, cycle, message);
  endtask

  task automatic expect_level(input string clock, input int cycle, input string name,
                              input logic value, input logic level);
    if (value !== level) fail(clock, cycle, $sformatf("%s is %b, not %b", name, value, level));
  endtask

  function automatic string cycle_text(input int cycle);
    return cycle == 0 ? "never" : $sformatf("%0d", cycle);
  endfunction

  // A level that must hold once the output has risen after the release
  task automatic rise_and_stay(input string clock, input int cycle, input int released,
                               input string name, input logic value, input int limit,
                               inout int rise);
    if (cycle <= released) begin
      if (value !== 1'b0) fail(clock, cycle, $sformatf("%s is %b under reset, not 0", name, value));
    end else if (rise == 0) begin
      if (value === 1'b1) rise = cycle;
      else if (cycle - released >= limit)
        fail(clock, cycle, $sformatf("%s still %b %0d edges after the release", name, value, limit));
    end else if (value !== 1'b1) begin
      fail(clock, cycle, $sformatf("%s fell to %b after rising at cycle %0d", name, value, rise));
    end
  endtask

  always @(negedge clk_fab) begin
    fab_cycle++;
    if (fab_cycle == FAB_RESET_EDGES) fab_check_start = $realtime;
    for (int k = 0; k < FAB_OUTPUTS; k++) begin
      if (fab_known[k] == 0 && !$isunknown(fab_outputs[k])) fab_known[k] = fab_cycle;
      if (fab_cycle >= FAB_RESET_EDGES && $isunknown(fab_outputs[k])) fab_unknown[k]++;
    end
    if (fab_cycle >= FAB_RESET_EDGES) begin
      expect_level("clk_fab", fab_cycle, "ahb_hresp", ahb_hresp, 1'b0);
      expect_level("clk_fab", fab_cycle, "ahb_hreadyout", ahb_hreadyout, 1'b1);
    end
    expect_level("clk_fab", fab_cycle, "axi_arvalid", axi_arvalid, 1'b0);
    rise_and_stay("clk_fab", fab_cycle, FAB_RESET_EDGES, "axi_rready", axi_rready, RREADY_LIMIT, rready_rise);
    rise_and_stay("clk_fab", fab_cycle, FAB_RESET_EDGES, "pkt_ready", pkt_ready, PKT_LIMIT, pkt_rise);
  end

  always @(negedge clk_se) begin
    se_cycle++;
    if (se_cycle == SE_RESET_EDGES) se_check_start = $realtime;
    for (int k = 0; k < SE_OUTPUTS; k++) begin
      if (se_known[k] == 0 && !$isunknown(se_outputs[k])) se_known[k] = se_cycle;
      if (se_cycle >= SE_RESET_EDGES && $isunknown(se_outputs[k])) se_unknown[k]++;
    end
    expect_level("clk_se", se_cycle, "disp_valid", disp_valid, 1'b0);
    rise_and_stay("clk_se", se_cycle, SE_RESET_EDGES, "cmpl_ready", cmpl_ready, CMPL_LIMIT, cmpl_rise);
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    repeat (FAB_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    #0.1;
    for (int k = 0; k < FAB_OUTPUTS; k++) begin
      $display("clk_fab  first known at cycle %5s  unknown in %3d checked cycles  %s",
               cycle_text(fab_known[k]), fab_unknown[k], fab_names[k]);
      if (fab_unknown[k] != 0) begin
        failures++;
        $display("FOUR-STATE FAIL: %s unknown in %0d of %0d checked clk_fab cycles",
                 fab_names[k], fab_unknown[k], fab_cycle - FAB_RESET_EDGES + 1);
      end
    end
    for (int k = 0; k < SE_OUTPUTS; k++) begin
      $display("clk_se   first known at cycle %5s  unknown in %3d checked cycles  %s",
               cycle_text(se_known[k]), se_unknown[k], se_names[k]);
      if (se_unknown[k] != 0) begin
        failures++;
        $display("FOUR-STATE FAIL: %s unknown in %0d of %0d checked clk_se cycles",
                 se_names[k], se_unknown[k], se_cycle - SE_RESET_EDGES + 1);
      end
    end
    $display("axi_rready rose at clk_fab cycle %0d, pkt_ready at clk_fab cycle %0d, cmpl_ready at clk_se cycle %0d",
             rready_rise, pkt_rise, cmpl_rise);
    $display("checked clk_fab cycles %0d to %0d from %0.3f ns and clk_se cycles %0d to %0d from %0.3f ns",
             FAB_RESET_EDGES, fab_cycle, fab_check_start, SE_RESET_EDGES, se_cycle, se_check_start);
    if (failures != 0 || rready_rise == 0 || pkt_rise == 0 || cmpl_rise == 0) begin
      $display("FOUR-STATE FAIL: %0d failure(s)", failures);
      $error("four-state check failed");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
