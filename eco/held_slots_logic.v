// ------------------------------------------------------------------------------
// held_slots_logic.v -- HELD_SLOTS logic added to the release 1.0 netlist
// ------------------------------------------------------------------------------

// The inputs are nets of the routed release 1.0 netlist, most of them the
// inverted outputs of its flip-flops. The ECO stage connects each port to the
// net that it names, and the sign-off equivalence check compares the result
// with the synthesis of the patched RTL.
module skj_held_slots_logic (
    input  wire         clk,

    input  wire         fab_clear_n,
    input  wire         clear_seen_n,
    input  wire         gen_clear_n,
    input  wire         release_all_n,
    input  wire         write_fresh_n,
    input  wire         completion_q_n,
    input  wire [255:0] held_n,
    input  wire [255:0] held_next,

    input  wire [9:0]   data_word_n,
    input  wire [8:0]   read_data_old,
    output wire [8:0]   read_data_new
);

    // A held slot returns when its held bit is 1 and its next state is 0.
    // Outside a clear and a release that is the old completion.
    wire [255:0] held_return = ~held_n & ~held_next;

    // ==========================================================================
    // Registered events
    // ==========================================================================

    reg [15:0] group_return;
    reg        alloc_seen;
    reg        gen_clear_seen;
    reg        release_seen;

    integer group;
    always @(posedge clk) begin
        for (group = 0; group < 16; group = group + 1) begin
            group_return[group] <= |held_return[16*group +: 16];
        end
        alloc_seen     <= !write_fresh_n && fab_clear_n;
        gen_clear_seen <= !gen_clear_n;
        release_seen   <= !release_all_n;
    end

    // ==========================================================================
    // Counts
    // ==========================================================================

    reg [8:0] incomplete_count;
    reg [8:0] held_count;

    always @(posedge clk) begin
        if (!clear_seen_n) begin
            incomplete_count <= 9'd0;
        end else begin
            incomplete_count <= incomplete_count + {8'd0, alloc_seen} - {8'd0, !completion_q_n};
        end
    end

    always @(posedge clk) begin
        if (gen_clear_seen) begin
            held_count <= 9'd0;
        end else if (!clear_seen_n) begin
            held_count <= held_count + incomplete_count;
        end else if (release_seen) begin
            held_count <= 9'd0;
        end else if (|group_return) begin
            held_count <= held_count - 9'd1;
        end
    end

    // ==========================================================================
    // Register read
    // ==========================================================================

    wire read_held = (data_word_n[3:0] == 4'b0000) && (data_word_n[9:4] == 6'b111111);

    assign read_data_new = read_data_old | ({9{read_held}} & held_count);

endmodule
