// ------------------------------------------------------------------------------
// skj_line_staging.v -- staging macros for fetched lines and index pool
// ------------------------------------------------------------------------------

module skj_line_staging (
    // Clock, reset and test
    input  wire           clk_fab,
    input  wire           fab_clear,
    input  wire           scan_en,

    // Writes from the read data path
    input  wire           line_load,
    input  wire [511:0]   line_data,
    input  wire           line_write_low,
    input  wire           line_write_high,
    input  wire [5:0]     line_write_index,
    output wire [383:0]   line_words,

    // Materializer reads
    input  wire           read_low,
    input  wire [5:0]     read_low_index,
    output wire           read_low_grant,
    input  wire           read_high,
    input  wire [5:0]     read_high_index,
    output wire           read_high_grant,
    output wire [255:0]   low_rdata,
    output wire [255:0]   high_rdata,

    // Index pool
    output wire           pool_available,
    output wire [5:0]     pool_index,
    input  wire           pool_take,
    input  wire           free_line_valid,
    input  wire [5:0]     free_line_index,
    input  wire           free_grid_valid,
    input  wire [5:0]     free_grid_index
);

    genvar w;
    genvar s;
    genvar b;

    // ==========================================================================
    // Macro input registers
    // ==========================================================================

    // R-path writes win both ports, so the read data path never waits.
    assign read_low_grant  = read_low & ~line_write_low;
    assign read_high_grant = read_high & ~line_write_high;

    // Macro inputs
    reg          low_ce;
    reg          low_we;
    reg  [5:0]   low_address;
    reg  [255:0] low_wdata;
    reg          high_ce;
    reg          high_we;
    reg  [5:0]   high_address;
    reg  [255:0] high_wdata;
    wire         line_clk;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            low_ce  <= 1'b0;
            low_we  <= 1'b0;
            high_ce <= 1'b0;
            high_we <= 1'b0;
        end else begin
            low_ce  <= line_write_low | read_low;
            low_we  <= line_write_low;
            high_ce <= line_write_high | read_high;
            high_we <= line_write_high;
        end
    end

    always @(posedge clk_fab) begin
        low_address  <= line_write_low ? line_write_index : read_low_index;
        high_address <= line_write_high ? line_write_index : read_high_index;
    end

    // Every R beat is loaded here, also one that is not written, because the
    // resolver's stage 2 selects its chase word from these flip-flops.
    skj_clock_gate u_line_gate (
        .clk         (clk_fab),
        .enable      (line_load),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        low_wdata  <= line_data[255:0];
        high_wdata <= line_data[511:256];
    end

    // Low 48 bits of each line word, for the chase
    generate
        for (w = 0; w < 4; w = w + 1) begin : word
            assign line_words[w*48 +: 48]       = low_wdata[w*64 +: 48];
            assign line_words[(w+4)*48 +: 48]   = high_wdata[w*64 +: 48];
        end
    endgenerate

    // ==========================================================================
    // Macros
    // ==========================================================================

    skj_sram_64x256 u_stage_lo (
        .clk   (clk_fab),
        .ce    (low_ce),
        .we    (low_we),
        .addr  (low_address),
        .wdata (low_wdata),
        .rdata (low_rdata)
    );

    skj_sram_64x256 u_stage_hi (
        .clk   (clk_fab),
        .ce    (high_ce),
        .we    (high_we),
        .addr  (high_address),
        .wdata (high_wdata),
        .rdata (high_rdata)
    );

    // ==========================================================================
    // Index pool
    // ==========================================================================

    // The offer is registered. Both candidates for the next offer, with and
    // without a take in this cycle, are found ahead, and the take only
    // chooses between them, so the pool answers the resolver from flops.
    reg  [63:0] pool_free;
    reg  [63:0] offer;
    reg  [5:0]  offer_index;
    reg         offer_valid;
    wire [63:0] freed_line;
    wire [63:0] freed_grid;

    // Frees from the materializer
    generate
        for (s = 0; s < 64; s = s + 1) begin : pool_slot
            localparam [5:0] INDEX = s;
            assign freed_line[s] = free_line_valid & (free_line_index == INDEX);
            assign freed_grid[s] = free_grid_valid & (free_grid_index == INDEX);
        end
    endgenerate

    // Next offer with and without a take
    wire [63:0] kept_free   = pool_free | freed_line | freed_grid;
    wire [63:0] taken_free  = (pool_free & ~offer) | freed_line | freed_grid;
    wire [63:0] kept_offer  = kept_free & ~(kept_free - 64'd1);
    wire [63:0] taken_offer = taken_free & ~(taken_free - 64'd1);
    wire [5:0]  kept_index;
    wire [5:0]  taken_index;

    generate
        for (b = 0; b < 6; b = b + 1) begin : index_bit
            wire [63:0] kept_members;
            wire [63:0] taken_members;
            for (s = 0; s < 64; s = s + 1) begin : member
                localparam [5:0] INDEX = s;
                assign kept_members[s]  = kept_offer[s] & INDEX[b];
                assign taken_members[s] = taken_offer[s] & INDEX[b];
            end
            assign kept_index[b]  = |kept_members;
            assign taken_index[b] = |taken_members;
        end
    endgenerate

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            pool_free   <= {64{1'b1}};
            offer       <= 64'd1;
            offer_index <= 6'd0;
            offer_valid <= 1'b1;
        end else if (pool_take) begin
            pool_free   <= taken_free;
            offer       <= taken_offer;
            offer_index <= taken_index;
            offer_valid <= |taken_free;
        end else begin
            pool_free   <= kept_free;
            offer       <= kept_offer;
            offer_index <= kept_index;
            offer_valid <= |kept_free;
        end
    end

    assign pool_available = offer_valid;
    assign pool_index     = offer_index;

endmodule
