// ------------------------------------------------------------------------------
// skj_formatter.v -- dispatch beats out, completion events in
// ------------------------------------------------------------------------------

module skj_formatter (
    input  wire         clk_se,
    input  wire         se_rst_n_async,
    input  wire         se_clear,
    input  wire         se_freeze,
    input  wire         scan_en,

    input  wire         dfifo_rd_valid,
    output wire         dfifo_rd_take,
    input  wire [511:0] dfifo_rd_data,

    output wire         disp_valid,
    input  wire         disp_ready,
    output wire [255:0] disp_data,
    output wire         disp_last,

    input  wire         cmpl_valid,
    output wire         cmpl_ready,
    input  wire [31:0]  cmpl_data,

    output wire         cfifo_wr_valid,
    output wire [31:0]  cfifo_wr_data,
    input  wire [3:0]   cfifo_wr_level
);

    // ==========================================================================
    // Dispatch output and hold registers
    // ==========================================================================

    reg         hold_valid;
    reg         hold_beat;
    reg         taken;
    reg [255:0] beat_data;
    reg [255:0] hold_upper;
    wire        beat_clk;
    wire        hold_clk;

    // disp_ready reaches only the take term, three flops and two clock gate
    // enables, to keep its input budget. The FIFO pops its head one cycle
    // after the copy, which is early enough because the next take needs two
    // more beats first.
    wire take       = dfifo_rd_valid && !se_clear && !se_freeze && (!hold_valid || (hold_beat && disp_ready));
    wire next_beat  = hold_valid && !hold_beat && disp_ready;
    wire from_fifo  = !hold_valid || hold_beat;

    skj_clock_gate u_beat_gate (
        .clk         (clk_se),
        .enable      (take || next_beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    skj_clock_gate u_hold_gate (
        .clk         (clk_se),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // Beat 0 goes straight to the output register and beat 1 waits in the
    // hold register, so disp_data comes from flip-flops with no beat mux.
    always @(posedge beat_clk) begin
        beat_data <= from_fifo ? dfifo_rd_data[255:0] : hold_upper;
    end

    always @(posedge hold_clk) begin
        hold_upper <= dfifo_rd_data[511:256];
    end

    always @(posedge clk_se) begin
        taken <= take;
        if (se_clear) begin
            hold_valid <= 1'b0;
            hold_beat  <= 1'b0;
        end else if (take) begin
            hold_valid <= 1'b1;
            hold_beat  <= 1'b0;
        end else if (hold_valid && disp_ready) begin
            hold_valid <= !hold_beat;
            hold_beat  <= !hold_beat;
        end
    end

    assign dfifo_rd_take = taken;
    assign disp_valid    = hold_valid && se_rst_n_async;
    assign disp_data     = beat_data;
    assign disp_last     = hold_beat;

    // ==========================================================================
    // Completion intake
    // ==========================================================================

    reg        event_seen;
    reg [31:0] event_data;
    reg        ready;
    reg        ready_seen;

    // The port is sampled every cycle, and an event counts only where the
    // sampled cycle had cmpl_ready high. At the first edge after rst_se_n
    // falls the port already shows cmpl_ready low while ready_seen does not,
    // so an event sampled there is dropped by the clear.
    always @(posedge clk_se) begin
        event_seen <= cmpl_valid;
        event_data <= cmpl_data;
    end

    wire event_valid = event_seen && ready_seen && !se_clear;

    // cmpl_ready is a registered credit. The level counts entries until their
    // read is seen here, so an accepted event always finds room two edges
    // later and the completion FIFO never refuses a write.
    wire [4:0] committed = {1'b0, cfifo_wr_level} + {4'd0, event_valid} + {4'd0, ready};

    always @(posedge clk_se) begin
        if (se_clear || se_freeze) begin
            ready      <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            ready      <= (committed <= 5'd7);
            ready_seen <= ready;
        end
    end

    assign cmpl_ready     = ready && se_rst_n_async;
    assign cfifo_wr_valid = event_valid;
    assign cfifo_wr_data  = event_data;

endmodule
