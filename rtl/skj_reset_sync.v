// ------------------------------------------------------------------------------
// skj_reset_sync.v -- reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------------------

module skj_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_out,
    output wire copy_first
);

    reg meta;
    reg stable;
    reg copy_meta;

    // These three flip-flops are the only ones with an asynchronous preset,
    // and they stay off the scan chains. In test mode the pin drives the
    // output.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta      <= 1'b1;
            stable    <= 1'b1;
            copy_meta <= 1'b1;
        end else begin
            meta      <= 1'b0;
            stable    <= meta;
            copy_meta <= 1'b0;
        end
    end

    // Registered copy, first stage
    // A first stage may feed one flip-flop only, so the registered copy in
    // skj_reset_control has a first stage of its own. Its chain releases at
    // the same edge as meta and stable unless the pin rises close enough to
    // an edge for the two first stages to resolve apart.
    assign copy_first = copy_meta;

    // Test mode bypass
    // The bypass is a kit AND-OR cell, so that synthesis cannot add a
    // redundant term that lets the pin reach the output around the
    // synchronizer in functional mode.
    wire reset_pin   = ~rst_n;
    wire normal_mode = ~test_mode;

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (test_mode),
        .A2 (reset_pin),
        .B1 (normal_mode),
        .B2 (stable),
        .Y  (rst_out)
    );

endmodule
