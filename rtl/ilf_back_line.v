// One row of delay for the tick stream, as long as the unit's row of ticks
module ilf_back_line #(
    parameter WIDTH = 20,
    parameter RESET = 0
) (
    input  wire             clk,
    input  wire             core_reset,
    input  wire             scan_en,
    input  wire             shift,
    input  wire [2:0]       length_code,
    input  wire [WIDTH-1:0] line_in,
    output reg  [WIDTH-1:0] line_out
);

    // The output register is the line's last entry. At each shift it takes
    // the entry that the shift would move to the tap, so that the tap's
    // multiplexer sits before a register and not on the reader's path.
    reg [WIDTH-1:0] entry [0:38];

    wire gated_clk;

    ilf_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    integer i;

    // Lines of control flags are cleared by the reset, lines of samples are not.
    always @(posedge gated_clk) begin
        if (RESET != 0 && core_reset) begin
            for (i = 0; i < 39; i = i + 1) begin
                entry[i] <= {WIDTH{1'b0}};
            end
            line_out <= {WIDTH{1'b0}};
        end else begin
            entry[0] <= line_in;
            for (i = 1; i < 39; i = i + 1) begin
                entry[i] <= entry[i-1];
            end
            case (length_code)
                3'd0:    line_out <= entry[10];
                3'd1:    line_out <= entry[14];
                3'd2:    line_out <= entry[18];
                3'd3:    line_out <= entry[22];
                3'd4:    line_out <= entry[26];
                3'd5:    line_out <= entry[30];
                3'd6:    line_out <= entry[34];
                default: line_out <= entry[38];
            endcase
        end
    end

endmodule
