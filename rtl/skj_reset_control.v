// ------------------------------------------------------------------------------
// skj_reset_control.v -- reset synchronizers and clear handshakes
// ------------------------------------------------------------------------------

module skj_reset_control (
    input  wire clk_fab,
    input  wire clk_se,
    input  wire rst_fab_n,
    input  wire rst_se_n,
    input  wire test_mode,

    output wire fab_reset,
    output wire fab_rst_n_async,
    output wire fab_clear,
    output wire fab_xclear,
    output wire gen_clear,
    output wire evt_se_reset,
    output wire se_cut,

    output wire se_rst_n_async,
    output wire se_clear,
    output wire se_freeze,
    output wire se_xclear
);

    // ==========================================================================
    // Reset synchronizers
    // ==========================================================================

    wire fab_rst;
    wire se_rst;
    wire se_rst_fab;
    wire fab_rst_copy;
    wire se_rst_copy;
    wire se_rst_fab_copy;

    skj_reset_sync u_fab_reset_sync (
        .clk         (clk_fab),
        .rst_n       (rst_fab_n),
        .test_mode   (test_mode),
        .rst_out     (fab_rst),
        .copy_first  (fab_rst_copy)
    );

    skj_reset_sync u_se_reset_sync (
        .clk         (clk_se),
        .rst_n       (rst_se_n),
        .test_mode   (test_mode),
        .rst_out     (se_rst),
        .copy_first  (se_rst_copy)
    );

    // rst_se_n is also seen in clk_fab, to tell a reset of both domains
    // together, which alone clears the generations, and to drop a packet
    // that the pin cuts.
    skj_reset_sync u_se_reset_sync_fab (
        .clk         (clk_fab),
        .rst_n       (rst_se_n),
        .test_mode   (test_mode),
        .rst_out     (se_rst_fab),
        .copy_first  (se_rst_fab_copy)
    );

    // ==========================================================================
    // Registered reset copies
    // ==========================================================================

    // The synchronizer outputs assert at the pin, not at an edge. Each
    // synchronous reset, clear, enable or strobe takes instead a copy that is
    // the second stage of its own chain, so that every flip-flop takes the
    // reset at the first edge after the pin, and the copy releases at the
    // same edge as the synchronizer. The copies sample the pin's asynchronous
    // assertion and have the rest of the cycle to settle.
    reg fab_reset_q;
    reg se_cut_q;
    reg se_reset_q;

    always @(posedge clk_fab) begin
        fab_reset_q <= fab_rst_copy;
        se_cut_q    <= se_rst_fab_copy;
    end

    always @(posedge clk_se) begin
        se_reset_q <= se_rst_copy;
    end

    // Test mode bypass
    // In test mode the internal resets follow their pins, as the synchronizer
    // outputs do. The select is a kit AND-OR cell for the same reason as in
    // skj_reset_sync.
    wire normal_mode = ~test_mode;
    wire se_reset;

    AO22x1_ASAP7_75t_L u_fab_reset_bypass (
        .A1 (test_mode),
        .A2 (fab_rst),
        .B1 (normal_mode),
        .B2 (fab_reset_q),
        .Y  (fab_reset)
    );

    AO22x1_ASAP7_75t_L u_se_cut_bypass (
        .A1 (test_mode),
        .A2 (se_rst_fab),
        .B1 (normal_mode),
        .B2 (se_cut_q),
        .Y  (se_cut)
    );

    AO22x1_ASAP7_75t_L u_se_reset_bypass (
        .A1 (test_mode),
        .A2 (se_rst),
        .B1 (normal_mode),
        .B2 (se_reset_q),
        .Y  (se_reset)
    );

    // Port gates
    // The valid and ready outputs fall with the pin, since the synchronizer
    // asserts only after its flip-flop, and stay low until both the
    // synchronizer and the registered copy have released.
    assign fab_rst_n_async = rst_fab_n & ~fab_rst & ~fab_reset;
    assign se_rst_n_async  = rst_se_n & ~se_rst & ~se_reset;

    // The state machines see each reset through two more flops, fed from the
    // synchronizer outputs directly to keep the clear latency. The clear
    // outputs change on clock edges only, because the tracker advances every
    // generation on the first cycle of fab_clear.
    wire fab_rst_seen;
    wire se_pin_seen;
    wire se_rst_seen;

    skj_sync #(.WIDTH(2)) u_fab_reset_seen (
        .clk   (clk_fab),
        .reset (1'b0),
        .in    ({fab_rst, se_rst_fab}),
        .out   ({fab_rst_seen, se_pin_seen})
    );

    skj_sync #(.WIDTH(1)) u_se_reset_seen (
        .clk   (clk_se),
        .reset (1'b0),
        .in    (se_rst),
        .out   (se_rst_seen)
    );

    // ==========================================================================
    // Handshake signals between the domains
    // ==========================================================================

    reg  fab_request;
    reg  fab_acknowledge;
    reg  se_request;
    reg  se_acknowledge;

    wire se_request_fab;
    wire se_acknowledge_fab;
    wire fab_request_se;
    wire fab_acknowledge_se;

    skj_sync #(.WIDTH(2)) u_to_fab (
        .clk   (clk_fab),
        .reset (fab_reset),
        .in    ({se_request, se_acknowledge}),
        .out   ({se_request_fab, se_acknowledge_fab})
    );

    skj_sync #(.WIDTH(2)) u_to_se (
        .clk   (clk_se),
        .reset (se_reset),
        .in    ({fab_request, fab_acknowledge}),
        .out   ({fab_request_se, fab_acknowledge_se})
    );

    // ==========================================================================
    // clk_fab: fabric-initiated clear
    // ==========================================================================

    localparam [2:0] INIT_IDLE     = 3'd0;
    localparam [2:0] INIT_REQUEST  = 3'd1;
    localparam [2:0] INIT_XCLEAR_1 = 3'd2;
    localparam [2:0] INIT_XCLEAR_2 = 3'd3;
    localparam [2:0] INIT_RELEASE  = 3'd4;

    reg [2:0] fab_init_state;
    reg [2:0] fab_init_next;

    // The fabric-side pointers are cleared for two cycles before the request
    // falls, so their jump to zero has settled in clk_se before the freeze ends.
    always @(*) begin
        fab_init_next = fab_init_state;
        case (fab_init_state)
            INIT_REQUEST: begin
                if (se_acknowledge_fab) begin
                    fab_init_next = INIT_XCLEAR_1;
                end
            end
            INIT_XCLEAR_1: begin
                fab_init_next = INIT_XCLEAR_2;
            end
            INIT_XCLEAR_2: begin
                fab_init_next = INIT_RELEASE;
            end
            INIT_RELEASE: begin
                if (!se_acknowledge_fab) begin
                    fab_init_next = INIT_IDLE;
                end
            end
            INIT_IDLE: begin
                fab_init_next = INIT_IDLE;
            end
            default: begin
                fab_init_next = INIT_REQUEST;
            end
        endcase
        if (fab_rst_seen) begin
            fab_init_next = INIT_REQUEST;
        end
    end

    // ==========================================================================
    // clk_fab: response to a dispatch-initiated clear
    // ==========================================================================

    localparam [1:0] RESP_IDLE  = 2'd0;
    localparam [1:0] RESP_CLEAR = 2'd1;
    localparam [1:0] RESP_ACK   = 2'd2;

    reg [1:0] fab_resp_state;
    reg [1:0] fab_resp_next;

    always @(*) begin
        fab_resp_next = fab_resp_state;
        case (fab_resp_state)
            RESP_IDLE: begin
                if (se_request_fab) begin
                    fab_resp_next = RESP_CLEAR;
                end
            end
            RESP_CLEAR: begin
                fab_resp_next = RESP_ACK;
            end
            RESP_ACK: begin
                if (!se_request_fab) begin
                    fab_resp_next = RESP_IDLE;
                end
            end
            default: begin
                fab_resp_next = RESP_IDLE;
            end
        endcase
        if (fab_rst_seen) begin
            fab_resp_next = RESP_IDLE;
        end
    end

    // ==========================================================================
    // clk_fab: registered outputs
    // ==========================================================================

    reg fab_clear_q;
    reg fab_xclear_q;
    reg gen_clear_q;
    reg se_reset_event_q;

    always @(posedge clk_fab) begin
        fab_init_state   <= fab_init_next;
        fab_resp_state   <= fab_resp_next;
        fab_request      <= (fab_init_next == INIT_REQUEST) || (fab_init_next == INIT_XCLEAR_1) || (fab_init_next == INIT_XCLEAR_2);
        fab_acknowledge  <= (fab_resp_next == RESP_ACK);
        fab_clear_q      <= (fab_init_next != INIT_IDLE) || (fab_resp_next != RESP_IDLE);
        fab_xclear_q     <= (fab_init_next == INIT_XCLEAR_1) || (fab_init_next == INIT_XCLEAR_2) || (fab_init_next == INIT_RELEASE) || (fab_resp_next != RESP_IDLE);
        gen_clear_q      <= fab_rst_seen && se_pin_seen;
        se_reset_event_q <= (fab_resp_state == RESP_IDLE) && (fab_resp_next == RESP_CLEAR);
    end

    assign fab_clear    = fab_clear_q;
    assign fab_xclear   = fab_xclear_q;
    assign gen_clear    = gen_clear_q;
    assign evt_se_reset = se_reset_event_q;

    // ==========================================================================
    // clk_se: dispatch-initiated clear
    // ==========================================================================

    reg [2:0] se_init_state;
    reg [2:0] se_init_next;

    always @(*) begin
        se_init_next = se_init_state;
        case (se_init_state)
            INIT_REQUEST: begin
                if (fab_acknowledge_se) begin
                    se_init_next = INIT_XCLEAR_1;
                end
            end
            INIT_XCLEAR_1: begin
                se_init_next = INIT_XCLEAR_2;
            end
            INIT_XCLEAR_2: begin
                se_init_next = INIT_RELEASE;
            end
            INIT_RELEASE: begin
                if (!fab_acknowledge_se) begin
                    se_init_next = INIT_IDLE;
                end
            end
            INIT_IDLE: begin
                se_init_next = INIT_IDLE;
            end
            default: begin
                se_init_next = INIT_REQUEST;
            end
        endcase
        if (se_rst_seen) begin
            se_init_next = INIT_REQUEST;
        end
    end

    // ==========================================================================
    // clk_se: response to a fabric-initiated clear
    // ==========================================================================

    localparam [2:0] FREEZE_IDLE    = 3'd0;
    localparam [2:0] FREEZE_STOP    = 3'd1;
    localparam [2:0] FREEZE_CLEAR_1 = 3'd2;
    localparam [2:0] FREEZE_CLEAR_2 = 3'd3;
    localparam [2:0] FREEZE_ACK     = 3'd4;

    reg [2:0] se_resp_state;
    reg [2:0] se_resp_next;

    // The stop cycle lets cmpl_ready fall and the completion input register
    // drain before the se-side pointers are cleared. The acknowledge never
    // waits for disp_ready, and the held dispatch stays on the port.
    always @(*) begin
        se_resp_next = se_resp_state;
        case (se_resp_state)
            FREEZE_IDLE: begin
                if (fab_request_se) begin
                    se_resp_next = FREEZE_STOP;
                end
            end
            FREEZE_STOP: begin
                se_resp_next = FREEZE_CLEAR_1;
            end
            FREEZE_CLEAR_1: begin
                se_resp_next = FREEZE_CLEAR_2;
            end
            FREEZE_CLEAR_2: begin
                se_resp_next = FREEZE_ACK;
            end
            FREEZE_ACK: begin
                if (!fab_request_se) begin
                    se_resp_next = FREEZE_IDLE;
                end
            end
            default: begin
                se_resp_next = FREEZE_IDLE;
            end
        endcase
        if (se_rst_seen) begin
            se_resp_next = FREEZE_IDLE;
        end
    end

    // ==========================================================================
    // clk_se: registered outputs
    // ==========================================================================

    reg se_busy_q;
    reg se_freeze_q;
    reg se_xclear_q;

    always @(posedge clk_se) begin
        se_init_state  <= se_init_next;
        se_resp_state  <= se_resp_next;
        se_request     <= (se_init_next == INIT_REQUEST) || (se_init_next == INIT_XCLEAR_1) || (se_init_next == INIT_XCLEAR_2);
        se_acknowledge <= (se_resp_next == FREEZE_ACK);
        se_busy_q      <= (se_init_next != INIT_IDLE);
        se_freeze_q    <= (se_resp_next != FREEZE_IDLE);
        se_xclear_q    <= (se_init_next == INIT_XCLEAR_1) || (se_init_next == INIT_XCLEAR_2) || (se_init_next == INIT_RELEASE) || (se_resp_next == FREEZE_CLEAR_1) || (se_resp_next == FREEZE_CLEAR_2) || (se_resp_next == FREEZE_ACK);
    end

    // se_clear starts at the first clk_se edge after the pin, ahead of the
    // handshake flops.
    assign se_clear  = se_reset || se_busy_q;
    assign se_freeze = se_freeze_q;
    assign se_xclear = se_xclear_q;

endmodule
