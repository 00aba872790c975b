// Picks the unit slot a stage works on for the next tick and registers it
module ilf_back_unit #(
    parameter LAST_INSIDE = 72,
    parameter LAST_EXTRA  = 12
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire        tick,
    input  wire [25:0] position,
    input  wire [63:0] geometry_a,
    input  wire [63:0] geometry_b,
    output reg         slot,
    output reg  [6:0]  row,
    output reg         live,
    output reg  [5:0]  column,
    output wire        next_slot,
    output wire [6:0]  next_row,
    output wire        next_live
);

    wire       newest     = position[23];
    wire [6:0] row_a      = position[13:7];
    wire [6:0] row_b      = position[20:14];
    wire       live_a     = position[21];
    wire       live_b     = position[22];

    // the older slot until the stage's last row of its unit
    wire [63:0] older_geometry = newest ? geometry_a : geometry_b;
    wire [6:0]  older_row      = newest ? row_a : row_b;
    wire        older_live     = newest ? live_a : live_b;
    wire [6:0]  older_last     = older_geometry[48] ? older_geometry[57:51] + LAST_EXTRA : LAST_INSIDE;
    wire        use_older      = older_live && (older_row <= older_last);

    assign next_slot = use_older ? ~newest : newest;
    assign next_row  = use_older ? older_row : (newest ? row_b : row_a);
    assign next_live = use_older ? older_live : (newest ? live_b : live_a);

    wire gated_clk;

    ilf_clock_gate u_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (core_reset) begin
            live <= 1'b0;
        end else begin
            live <= next_live;
        end
    end

    always @(posedge gated_clk) begin
        slot   <= next_slot;
        row    <= next_row;
        column <= position[5:0];
    end

endmodule
