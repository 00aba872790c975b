// Simulation models of the clock-gate cell and the filter-set SRAM
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // latch, transparent while the clock is low
    reg enable_low;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_low = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_low;

endmodule

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
