// Coefficient register word behind its own clock gate
module ilf_regs_word #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             core_reset,
    input  wire             scan_en,
    input  wire             load,
    input  wire [WIDTH-1:0] wdata,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    // load comes straight from a flop, so the enable is one gate deep
    ilf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (core_reset) begin
            q <= {WIDTH{1'b0}};
        end else begin
            q <= wdata;
        end
    end

endmodule
