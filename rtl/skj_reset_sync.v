// ------------------------------------------------------------------------------
// skj_reset_sync.v -- reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------------------

module skj_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_out
);

    reg meta;
    reg stable;

    // These two flip-flops are the only ones with an asynchronous preset, and
    // they stay off the scan chains. In test mode the pin drives the output.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta   <= 1'b1;
            stable <= 1'b1;
        end else begin
            meta   <= 1'b0;
            stable <= meta;
        end
    end

    assign rst_out = test_mode ? !rst_n : stable;

endmodule
