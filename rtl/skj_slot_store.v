// ------------------------------------------------------------------------------
// skj_slot_store.v -- launch slots, dispatch queue and dispatch reader
// ------------------------------------------------------------------------------

module skj_slot_store (
    input  wire         clk_fab,
    input  wire         fab_clear,
    input  wire         scan_en,

    input  wire         slot_wr_valid,
    output wire         slot_wr_ready,
    input  wire [7:0]   slot_wr_slot,
    input  wire [511:0] slot_wr_data,

    output wire         dfifo_wr_valid,
    input  wire         dfifo_wr_ready,
    output wire [511:0] dfifo_wr_data
);

    localparam QUEUE_DEPTH = 16;

    // ==========================================================================
    // Dispatch queue of slot numbers
    // ==========================================================================

    reg  [7:0] queue [0:QUEUE_DEPTH-1];
    reg  [3:0] queue_head;
    reg  [3:0] queue_tail;
    reg  [4:0] queue_count;

    wire       queue_full  = (queue_count == QUEUE_DEPTH);
    wire       queue_empty = (queue_count == 5'd0);

    // ==========================================================================
    // Macro port control
    // ==========================================================================

    reg          macro_enable;
    reg          macro_write;
    reg  [7:0]   macro_address;
    reg  [511:0] macro_data;
    reg          read_first;
    reg          read_second;
    wire         data_clk;

    // The materializer write goes first. A dispatch read starts only with
    // no other read in flight, so the FIFO room seen now is still there when
    // the read data arrives two cycles later.
    wire write = slot_wr_valid && slot_wr_ready;
    wire read  = !fab_clear && !write && !queue_empty && !read_first && !read_second && dfifo_wr_ready;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            macro_enable <= 1'b0;
            macro_write  <= 1'b0;
            read_first   <= 1'b0;
            read_second  <= 1'b0;
        end else begin
            macro_enable <= write || read;
            macro_write  <= write;
            read_first   <= read;
            read_second  <= read_first;
        end
    end

    always @(posedge clk_fab) begin
        if (write) begin
            macro_address <= slot_wr_slot;
        end else if (read) begin
            macro_address <= queue[queue_head];
        end
    end

    skj_clock_gate u_data_gate (
        .clk         (clk_fab),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        macro_data <= slot_wr_data;
    end

    // ==========================================================================
    // Queue update
    // ==========================================================================

    always @(posedge clk_fab) begin
        if (write) begin
            queue[queue_tail] <= slot_wr_slot;
        end
    end

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (write) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (read) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, write} - {4'd0, read};
        end
    end

    assign slot_wr_ready = !fab_clear && !queue_full;

    // ==========================================================================
    // Slot macros
    // ==========================================================================

    wire [511:0] read_data;

    skj_sram_256x128 u_slot_0 (
        .clk   (clk_fab),
        .ce    (macro_enable),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (macro_data[127:0]),
        .rdata (read_data[127:0])
    );

    skj_sram_256x128 u_slot_1 (
        .clk   (clk_fab),
        .ce    (macro_enable),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (macro_data[255:128]),
        .rdata (read_data[255:128])
    );

    skj_sram_256x128 u_slot_2 (
        .clk   (clk_fab),
        .ce    (macro_enable),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (macro_data[383:256]),
        .rdata (read_data[383:256])
    );

    skj_sram_256x128 u_slot_3 (
        .clk   (clk_fab),
        .ce    (macro_enable),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (macro_data[511:384]),
        .rdata (read_data[511:384])
    );

    // Read data goes straight into the FIFO entry flip-flops in the cycle
    // after the read.
    assign dfifo_wr_valid = read_second;
    assign dfifo_wr_data  = read_data;

endmodule
