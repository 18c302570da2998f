// ------------------------------------------------------------------------------
// skj_dispatch_fifo.v -- dispatch state crossing, clk_fab to clk_se
// ------------------------------------------------------------------------------

module skj_dispatch_fifo (
    input  wire         clk_fab,
    input  wire         fab_xclear,
    input  wire         scan_en,
    input  wire         dfifo_wr_valid,
    output wire         dfifo_wr_ready,
    input  wire [511:0] dfifo_wr_data,

    input  wire         clk_se,
    input  wire         se_xclear,
    output wire         dfifo_rd_valid,
    input  wire         dfifo_rd_take,
    output wire [511:0] dfifo_rd_data
);

    localparam DEPTH = 4;
    localparam WIDTH = 512;

    reg  [2:0] write_binary;
    reg  [2:0] write_gray;
    reg  [2:0] read_binary;
    reg  [2:0] read_gray;
    reg  [3:0] read_select;
    wire [2:0] read_gray_fab;
    wire [2:0] write_gray_se;

    // ==========================================================================
    // clk_fab: write pointer
    // ==========================================================================

    wire       full  = (write_gray == {~read_gray_fab[2:1], read_gray_fab[0]});
    wire       write = dfifo_wr_valid && !full;
    wire [2:0] write_binary_next = write_binary + 3'd1;

    // Only the fabric-side clear moves this pointer, never fab_rst alone, so
    // the clk_se side can still be reading when the fabric reset starts.
    always @(posedge clk_fab) begin
        if (fab_xclear) begin
            write_binary <= 3'd0;
            write_gray   <= 3'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    assign dfifo_wr_ready = !full;

    skj_sync #(.WIDTH(3)) u_read_pointer_sync (
        .clk   (clk_fab),
        .reset (fab_xclear),
        .in    (read_gray),
        .out   (read_gray_fab)
    );

    // ==========================================================================
    // clk_fab: entries
    // ==========================================================================

    // Each entry is written whole in one cycle, so the read side never sees
    // half of a dispatch. The entries need no reset.
    wire [DEPTH*WIDTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (write && write_binary[1:0] == index),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= dfifo_wr_data;
            end

            assign entries[index*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ==========================================================================
    // clk_se: read pointer
    // ==========================================================================

    wire       empty = (read_gray == write_gray_se);
    wire       take  = dfifo_rd_take && !empty;
    wire [2:0] read_binary_next = read_binary + 3'd1;

    // A one-hot copy of the read address drives the 512-bit output mux, so
    // the pointer flops do not carry its fanout.
    always @(posedge clk_se) begin
        if (se_xclear) begin
            read_binary <= 3'd0;
            read_gray   <= 3'd0;
            read_select <= 4'b0001;
        end else if (take) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            read_select <= 4'b0001 << read_binary_next[1:0];
        end
    end

    skj_sync #(.WIDTH(3)) u_write_pointer_sync (
        .clk   (clk_se),
        .reset (se_xclear),
        .in    (write_gray),
        .out   (write_gray_se)
    );

    assign dfifo_rd_valid = !empty;
    assign dfifo_rd_data  = ({WIDTH{read_select[0]}} & entries[0*WIDTH +: WIDTH])
                          | ({WIDTH{read_select[1]}} & entries[1*WIDTH +: WIDTH])
                          | ({WIDTH{read_select[2]}} & entries[2*WIDTH +: WIDTH])
                          | ({WIDTH{read_select[3]}} & entries[3*WIDTH +: WIDTH]);

endmodule
