// ------------------------------------------------------------------------------
// skj_packet_ring.v -- 64-entry packet ring, pointers and port arbitration
// ------------------------------------------------------------------------------

module skj_packet_ring (
    // Clock, reset and test
    input  wire           clk_fab,
    input  wire           fab_clear,
    input  wire           scan_en,

    // Ingress writes
    input  wire           write_valid,
    input  wire [255:0]   write_first,
    input  wire [255:0]   write_second,
    input  wire           write_has_parent,
    input  wire [7:0]     write_parent_slot,
    input  wire [3:0]     write_parent_gen,
    output wire           write_ready,
    output wire [5:0]     tail_index,

    // Child registration results
    input  wire           reg_done_valid,
    input  wire [5:0]     reg_done_ring_index,
    input  wire           reg_done_accepted,

    // Resolver pickup
    output wire           pick_available,
    output wire [5:0]     pick_index,
    input  wire           pick_read,
    output wire           pick_grant,
    output wire [255:0]   ring_a_rdata,

    // Materializer
    output wire [5:0]     head_index,
    output wire           head_registration_pending,
    output wire           head_parent_valid,
    output wire [7:0]     head_parent_slot,
    output wire [3:0]     head_parent_gen,
    input  wire           head_read,
    input  wire           head_retire,
    output wire [255:0]   ring_b_rdata,
    output wire           ring_empty,
    output wire           ring_room
);

    localparam PARENT_WIDTH = 12;

    integer i;
    genvar  n;

    // ==========================================================================
    // Pointers
    // ==========================================================================

    // Bit 6 of each pointer is the wrap bit, so tail - head runs from 0 to 64.
    reg  [6:0] tail;
    reg  [6:0] pick;
    reg  [6:0] head;

    wire ring_full = (tail[6] != head[6]) & (tail[5:0] == head[5:0]);

    wire [6:0] used = tail - head;

    assign ring_empty     = (tail == head);
    assign ring_room      = (used <= 7'd61);
    assign pick_available = (pick != tail);
    assign pick_index     = pick[5:0];
    assign head_index     = head[5:0];
    assign tail_index     = tail[5:0];

    // ==========================================================================
    // Port arbitration
    // ==========================================================================

    // Ring A serves the materializer, then the ingress, then pickup. Ring B
    // serves the materializer, then the ingress. The ingress writes both
    // beats of a packet in one cycle, so it needs both macros free.
    // The ingress write goes ahead of pickup because the child registration
    // is sent with it and must reach the tracker within three cycles of the
    // beat 1 handshake, ahead of any completion of the parent. The
    // materializer never reads in two cycles running, so the write waits one
    // cycle at most.
    wire write = write_valid & ~head_read & ~ring_full;

    assign write_ready = write;
    assign pick_grant  = pick_read & ~head_read & ~write;

    // Pointer updates
    always @(posedge clk_fab) begin
        if (fab_clear) begin
            tail <= 7'd0;
            pick <= 7'd0;
            head <= 7'd0;
        end else begin
            if (write) begin
                tail <= tail + 7'd1;
            end
            if (pick_grant) begin
                pick <= pick + 7'd1;
            end
            if (head_retire) begin
                head <= head + 7'd1;
            end
        end
    end

    // ==========================================================================
    // Macro input registers
    // ==========================================================================

    reg          a_ce;
    reg          a_we;
    reg  [5:0]   a_address;
    reg  [255:0] a_wdata;
    reg          b_ce;
    reg          b_we;
    reg  [5:0]   b_address;
    reg  [255:0] b_wdata;
    wire         wdata_clk;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            a_ce <= 1'b0;
            a_we <= 1'b0;
            b_ce <= 1'b0;
            b_we <= 1'b0;
        end else begin
            a_ce <= head_read | pick_grant | write;
            a_we <= write;
            b_ce <= head_read | write;
            b_we <= write;
        end
    end

    always @(posedge clk_fab) begin
        a_address <= head_read ? head[5:0] : (write ? tail[5:0] : pick[5:0]);
        b_address <= head_read ? head[5:0] : tail[5:0];
    end

    skj_clock_gate u_wdata_gate (
        .clk         (clk_fab),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        a_wdata <= write_first;
        b_wdata <= write_second;
    end

    // ==========================================================================
    // Macros
    // ==========================================================================

    skj_sram_64x256 u_ring_a (
        .clk   (clk_fab),
        .ce    (a_ce),
        .we    (a_we),
        .addr  (a_address),
        .wdata (a_wdata),
        .rdata (ring_a_rdata)
    );

    skj_sram_64x256 u_ring_b (
        .clk   (clk_fab),
        .ce    (b_ce),
        .we    (b_we),
        .addr  (b_address),
        .wdata (b_wdata),
        .rdata (ring_b_rdata)
    );

    // ==========================================================================
    // Entry flags and parent links
    // ==========================================================================

    // The parent slot and generation are kept beside the flags, so that the
    // materializer can pass the link to the tracker when it takes the slot,
    // before the ring A beat of the launch has been read.
    wire [63:0]              entry_pending;
    wire [63:0]              entry_parent_valid;
    wire [63:0]              entry_select;
    wire [64*PARENT_WIDTH-1:0] entry_parents;

    generate
        for (n = 0; n < 64; n = n + 1) begin : entry
            localparam [5:0] INDEX = n;

            reg                     pending;
            reg                     parent_valid;
            reg  [PARENT_WIDTH-1:0] parent;
            wire                    parent_clk;

            wire written = write & (tail[5:0] == INDEX);
            wire done    = reg_done_valid & (reg_done_ring_index == INDEX);

            always @(posedge clk_fab) begin
                if (fab_clear) begin
                    pending      <= 1'b0;
                    parent_valid <= 1'b0;
                end else if (written) begin
                    pending      <= write_has_parent;
                    parent_valid <= 1'b0;
                end else if (done) begin
                    pending      <= 1'b0;
                    parent_valid <= reg_done_accepted;
                end
            end

            skj_clock_gate u_parent_gate (
                .clk         (clk_fab),
                .enable      (written),
                .test_enable (scan_en),
                .gated_clk   (parent_clk)
            );

            always @(posedge parent_clk) begin
                parent <= {write_parent_slot, write_parent_gen};
            end

            assign entry_pending[n]                              = pending;
            assign entry_parent_valid[n]                         = parent_valid;
            assign entry_select[n]                               = (head[5:0] == INDEX);
            assign entry_parents[n*PARENT_WIDTH +: PARENT_WIDTH] = parent;
        end
    endgenerate

    // Lookup at the head
    reg [PARENT_WIDTH-1:0] head_parent;

    always @(*) begin
        head_parent = {PARENT_WIDTH{1'b0}};
        for (i = 0; i < 64; i = i + 1) begin
            head_parent = head_parent | (entry_parents[i*PARENT_WIDTH +: PARENT_WIDTH] & {PARENT_WIDTH{entry_select[i]}});
        end
    end

    assign head_registration_pending = |(entry_pending & entry_select);
    assign head_parent_valid         = |(entry_parent_valid & entry_select);
    assign head_parent_slot          = head_parent[11:4];
    assign head_parent_gen           = head_parent[3:0];

endmodule
