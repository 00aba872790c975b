// Clipped diamond filter of one sample in three stages: clip and pair-add,
// products and partial sums, final add and rounding
module ilf_alf_filter #(
    parameter TAPS = 12
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                scan_en,
    input  wire                tick,
    input  wire                enable,
    input  wire [9:0]          center,
    input  wire [20*TAPS-1:0]  neighbours,
    input  wire [8*TAPS-1:0]   coefficients,
    input  wire [2*TAPS-1:0]   clip_indices,
    input  wire                wide_shift,
    output reg  [9:0]          result
);

    localparam GROUPS = (TAPS + 1) / 2;

    // The limits are powers of two (2^10, 2^7, 2^5, 2^3), so a difference is
    // out of range when a bit at or above the limit differs from its sign.
    // The difference of two 10-bit samples never reaches 2^10.
    function [11:0] clipped_difference;
        input [9:0]  sample;
        input [9:0]  middle;
        input [1:0]  index;
        reg [11:0] difference;
        reg        negative;
        reg        high;
        begin
            difference = {2'b00, sample} - {2'b00, middle};
            negative   = difference[11];
            case (index)
                2'd1:    high = negative ? ~&difference[10:7] : |difference[10:7];
                2'd2:    high = negative ? ~&difference[10:5] : |difference[10:5];
                2'd3:    high = negative ? ~&difference[10:3] : |difference[10:3];
                default: high = 1'b0;
            endcase
            clipped_difference = difference;
            if (high) begin
                case (index)
                    2'd1:    clipped_difference = negative ? 12'hf80 : 12'h080;
                    2'd2:    clipped_difference = negative ? 12'hfe0 : 12'h020;
                    default: clipped_difference = negative ? 12'hff8 : 12'h008;
                endcase
            end
        end
    endfunction

    // stage 1: clip and pair-add
    reg        s1_enable;
    reg        s1_wide;
    reg [9:0]  s1_center;
    reg [12*TAPS-1:0] s1_pair;
    reg [8*TAPS-1:0]  s1_coefficient;

    wire stage_gated_clk;
    wire arithmetic_gated_clk;

    ilf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_gated_clk)
    );

    integer k;

    always @(posedge stage_gated_clk) begin
        s1_enable <= enable;
        s1_wide   <= wide_shift;
        s1_center <= center;
        for (k = 0; k < TAPS; k = k + 1) begin
            s1_pair[12*k +: 12] <= clipped_difference(neighbours[20*k +: 10], center, clip_indices[2*k +: 2])
                                   + clipped_difference(neighbours[20*k+10 +: 10], center, clip_indices[2*k +: 2]);
            s1_coefficient[8*k +: 8] <= coefficients[8*k +: 8];
        end
    end

    // stage 2: products, summed in pairs
    reg        s2_enable;
    reg        s2_wide;
    reg [9:0]  s2_center;
    reg [22*GROUPS-1:0] s2_partial;

    reg signed [21:0] group_sum [0:GROUPS-1];
    integer g;

    always @(*) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_sum[g] = 22'sd0;
        end
        for (k = 0; k < TAPS; k = k + 1) begin
            group_sum[k/2] = group_sum[k/2]
                           + $signed(s1_pair[12*k +: 12] & {12{s1_enable}})
                             * $signed(s1_coefficient[8*k +: 8] & {8{s1_enable}});
        end
    end

    ilf_clock_gate u_arithmetic_gate (
        .clk         (clk),
        .enable      ((tick & s1_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (arithmetic_gated_clk)
    );

    always @(posedge arithmetic_gated_clk) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            s2_partial[22*g +: 22] <= group_sum[g];
        end
    end

    always @(posedge stage_gated_clk) begin
        s2_enable <= s1_enable;
        s2_wide   <= s1_wide;
        s2_center <= s1_center;
    end

    // stage 3: final add, rounding, clip
    reg signed [23:0] total;

    always @(*) begin
        total = 24'sd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            total = total + $signed(s2_partial[22*g +: 22]);
        end
    end

    wire signed [23:0] rounded = s2_wide ? ((total + 24'sd512) >>> 10) : ((total + 24'sd64) >>> 7);
    wire signed [23:0] filtered = $signed({14'd0, s2_center}) + rounded;
    wire [9:0] clipped = filtered[23] ? 10'd0 : ((filtered > 24'sd1023) ? 10'd1023 : filtered[9:0]);

    always @(posedge stage_gated_clk) begin
        result <= s2_enable ? clipped : s2_center;
    end

endmodule
