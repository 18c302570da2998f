// ------------------------------------------------------------------------------
// scan_shift_tb.sv -- flush test of every scan chain
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk_fab       = 1'b0;
  logic         clk_se        = 1'b0;
  logic         rst_fab_n     = 1'b1;
  logic         rst_se_n      = 1'b1;
  logic         scan_en       = 1'b1;
  logic         test_mode     = 1'b1;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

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

  // Both shift clocks in phase
  always #(PERIOD / 2) begin
    clk_fab = ~clk_fab;
    clk_se  = ~clk_se;
  end

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------
  int unsigned length     [CHAINS];
  bit          inverting  [CHAINS];
  bit [15:0]   lfsr       [CHAINS];
  bit          applied    [CHAINS][];
  int          first_out  [CHAINS];
  int          errors     [CHAINS];
  int          checked    [CHAINS];

  int unsigned longest;
  int unsigned shifts;
  int          failed_chains;
  int          total_errors;
  int          print_limit = 5;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("chain_inverting_%0d=%%d", k), inverting[k]) ||
          length[k] == 0) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", k);
        $error("scan shift check has no chain description");
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end

    // A 16-bit LFSR repeats after 65,535 bits, so a chain that is short or
    // long by any count of flip-flops shows wrong bits.
    shifts = 2 * longest + 32;
    for (int k = 0; k < CHAINS; k++) begin
      applied[k]   = new[shifts + 1];
      lfsr[k]      = 16'hACE1 ^ (16'(k) * 16'h1F35) | 16'h0001;
      first_out[k] = 0;
      errors[k]    = 0;
      checked[k]   = 0;
    end
    $display("shifting %0d bits through %0d chains, longest %0d", shifts, CHAINS, longest);

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------
    for (int unsigned shift = 1; shift <= shifts; shift++) begin
      for (int k = 0; k < CHAINS; k++) begin
        applied[k][shift] = lfsr[k][0];
        scan_in[k]        = lfsr[k][0];
        lfsr[k]           = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
      @(posedge clk_fab);
      @(negedge clk_fab);

      // The flip-flops start unknown, so the first known bit leaves a
      // chain exactly at the shift equal to its length.
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        logic seen;
        seen = scan_out[k];
        if (first_out[k] == 0 && !$isunknown(seen)) first_out[k] = shift;
        if (shift < length[k]) continue;
        expected = applied[k][shift - length[k] + 1] ^ inverting[k];
        checked[k]++;
        if (seen !== expected) begin
          errors[k]++;
          if (errors[k] <= print_limit)
            $display("SCAN FAIL: chain %0d shift %0d scan_out %b, expected %b",
                     k, shift, seen, expected);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    failed_chains = 0;
    total_errors  = 0;
    for (int k = 0; k < CHAINS; k++) begin
      bit failed;
      failed = errors[k] != 0 || first_out[k] != length[k];
      $display("chain %2d  length %5d  inverting %0d  first bit out at %5d  checked %5d  wrong %5d  %s",
               k, length[k], inverting[k], first_out[k], checked[k], errors[k],
               failed ? "FAIL" : "pass");
      if (failed) failed_chains++;
      total_errors += errors[k];
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d chain(s), %0d wrong or unknown bits", failed_chains, total_errors);
      $error("scan shift check failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
