// Lag store: the right-hand columns of every row of a unit, kept for the next unit
module ilf_back_lag #(
    parameter WIDTH = 40
) (
    input  wire             clk,
    input  wire             core_reset,
    input  wire             scan_en,
    input  wire             shift,
    input  wire [3:0]       depth_code,
    input  wire [WIDTH-1:0] lag_in,
    output reg  [WIDTH-1:0] lag_out,
    output reg  [WIDTH-1:0] lag_coming
);

    // One entry per tick row of a unit's input. An entry comes out after as
    // many shifts as the unit has such rows: 63 in the first CTU row, 68
    // inside the picture and 16 to 72 in steps of 8 in the last CTU row,
    // where two more rows carry the chroma SAO of the picture's last row.
    reg [WIDTH-1:0] entry [0:70];

    wire gated_clk;

    ilf_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    integer i;

    // what the output holds after this cycle
    always @(*) begin
        lag_coming = lag_out;
        if (shift) begin
            case (depth_code)
                4'd0:    lag_coming = entry[14];
                4'd1:    lag_coming = entry[22];
                4'd2:    lag_coming = entry[30];
                4'd3:    lag_coming = entry[38];
                4'd4:    lag_coming = entry[46];
                4'd5:    lag_coming = entry[54];
                4'd6:    lag_coming = entry[62];
                4'd7:    lag_coming = entry[70];
                4'd8:    lag_coming = entry[61];
                default: lag_coming = entry[66];
            endcase
        end
    end

    // the output register is the last entry, loaded with the entry that the
    // shift moves to the tap
    always @(posedge gated_clk) begin
        entry[0] <= lag_in;
        for (i = 1; i < 71; i = i + 1) begin
            entry[i] <= entry[i-1];
        end
        lag_out <= lag_coming;
    end

endmodule
