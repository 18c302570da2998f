// ------------------------------------------------------------------------------
// fakeram_256x128.v -- simulation model of the 256x128 SRAM macro
// ------------------------------------------------------------------------------

module fakeram_256x128 (
    output reg  [127:0]   rd_out,
    input  wire [7:0]     addr_in,
    input  wire           we_in,
    input  wire [127:0]   wd_in,
    input  wire           clk,
    input  wire           ce_in
);

    localparam WIDTH = 128;
    localparam DEPTH = 256;

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    wire address_known = (^addr_in === 1'b0) || (^addr_in === 1'b1);

    integer index;

    // Read data is valid only in the cycle after a read, and unknown after a
    // write or an idle cycle. A write replaces the word. An unknown control
    // or address while the macro may be enabled corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {WIDTH{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && address_known) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && address_known) begin
            mem[addr_in] <= wd_in;
            rd_out       <= {WIDTH{1'bx}};
        end else begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                mem[index] <= {WIDTH{1'bx}};
            end
            rd_out <= {WIDTH{1'bx}};
        end
    end

endmodule
