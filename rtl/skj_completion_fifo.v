// ------------------------------------------------------------------------------
// skj_completion_fifo.v -- completion event crossing, clk_se to clk_fab
// ------------------------------------------------------------------------------

module skj_completion_fifo (
    input  wire        clk_se,
    input  wire        se_xclear,
    input  wire        scan_en,
    input  wire        cfifo_wr_valid,
    input  wire [31:0] cfifo_wr_data,
    output wire [3:0]  cfifo_wr_level,

    input  wire        clk_fab,
    input  wire        fab_xclear,
    output wire        cmpl_evt_valid,
    input  wire        cmpl_evt_take,
    output wire [31:0] cmpl_evt_data
);

    localparam DEPTH = 8;
    localparam WIDTH = 32;

    reg  [3:0] write_binary;
    reg  [3:0] write_gray;
    reg  [3:0] read_binary;
    reg  [3:0] read_gray;
    wire [3:0] read_gray_se;
    wire [3:0] write_gray_fab;

    // ==========================================================================
    // clk_se: write pointer
    // ==========================================================================

    wire       full  = (write_gray == {~read_gray_se[3:2], read_gray_se[1:0]});
    wire       write = cfifo_wr_valid && !full;
    wire [3:0] write_binary_next = write_binary + 4'd1;

    always @(posedge clk_se) begin
        if (se_xclear) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    skj_sync #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (clk_se),
        .reset (se_xclear),
        .in    (read_gray),
        .out   (read_gray_se)
    );

    // Fill level as the write side sees it, which counts an entry until its
    // read has come back through the synchronizer.
    wire [3:0] read_binary_se = {read_gray_se[3],
                                 ^read_gray_se[3:2],
                                 ^read_gray_se[3:1],
                                 ^read_gray_se[3:0]};

    assign cfifo_wr_level = write_binary - read_binary_se;

    // ==========================================================================
    // clk_se: entries
    // ==========================================================================

    wire [DEPTH*WIDTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            skj_clock_gate u_gate (
                .clk         (clk_se),
                .enable      (write && write_binary[2:0] == index),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= cfifo_wr_data;
            end

            assign entries[index*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ==========================================================================
    // clk_fab: read pointer
    // ==========================================================================

    wire       empty = (read_gray == write_gray_fab);
    wire       take  = cmpl_evt_take && !empty;
    wire [3:0] read_binary_next = read_binary + 4'd1;

    always @(posedge clk_fab) begin
        if (fab_xclear) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (take) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    skj_sync #(.WIDTH(4)) u_write_pointer_sync (
        .clk   (clk_fab),
        .reset (fab_xclear),
        .in    (write_gray),
        .out   (write_gray_fab)
    );

    assign cmpl_evt_valid = !empty;
    assign cmpl_evt_data  = entries[read_binary[2:0]*WIDTH +: WIDTH];

endmodule
