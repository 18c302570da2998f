// ------------------------------------------------------------------------------
// skj_sync.v -- two-flop synchronizer
// ------------------------------------------------------------------------------

module skj_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    always @(posedge clk) begin
        if (reset) begin
            meta   <= {WIDTH{1'b0}};
            stable <= {WIDTH{1'b0}};
        end else begin
            meta   <= in;
            stable <= meta;
        end
    end

    assign out = stable;

endmodule
