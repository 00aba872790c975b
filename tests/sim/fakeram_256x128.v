// Single-port SRAM macro, 256 words of 128 bits, local simulation model
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];

    // A read returns the old word, also in a write cycle. With the macro disabled the output turns
    // into a fixed pattern instead of holding, because the macro does not hold it either.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {8{16'hDEAD}};
        end
    end

endmodule
