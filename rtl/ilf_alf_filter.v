// Clipped diamond filter of one sample in five stages: differences, clip and
// pair-add, products, sums of four products, final add and rounding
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

    // The limits are powers of two (2^10, 2^7, 2^5, 2^3), so a difference is
    // out of range when a bit at or above the limit differs from its sign.
    // The difference of two 10-bit samples never reaches 2^10.
    function [11:0] clip_difference;
        input [10:0] difference;
        input [1:0]  index;
        reg          negative;
        reg          high;
        begin
            negative = difference[10];
            case (index)
                2'd1:    high = negative ? ~&difference[9:7] : |difference[9:7];
                2'd2:    high = negative ? ~&difference[9:5] : |difference[9:5];
                2'd3:    high = negative ? ~&difference[9:3] : |difference[9:3];
                default: high = 1'b0;
            endcase
            clip_difference = {negative, difference};
            if (high) begin
                case (index)
                    2'd1:    clip_difference = negative ? 12'hf80 : 12'h080;
                    2'd2:    clip_difference = negative ? 12'hfe0 : 12'h020;
                    default: clip_difference = negative ? 12'hff8 : 12'h008;
                endcase
            end
        end
    endfunction

    localparam QUADS = (TAPS + 3) / 4;

    wire stage_gated_clk;
    wire product_gated_clk;
    wire sum_gated_clk;

    ilf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_gated_clk)
    );

    integer k;
    integer g;

    // stage 1: differences
    reg               s1_enable;
    reg               s1_wide;
    reg [9:0]         s1_center;
    reg [22*TAPS-1:0] s1_difference;
    reg [8*TAPS-1:0]  s1_coefficient;
    reg [2*TAPS-1:0]  s1_clip;

    always @(posedge stage_gated_clk) begin
        s1_enable      <= enable;
        s1_wide        <= wide_shift;
        s1_center      <= center;
        s1_coefficient <= coefficients;
        s1_clip        <= clip_indices;
        for (k = 0; k < TAPS; k = k + 1) begin
            s1_difference[22*k +: 11]    <= {1'b0, neighbours[20*k +: 10]} - {1'b0, center};
            s1_difference[22*k+11 +: 11] <= {1'b0, neighbours[20*k+10 +: 10]} - {1'b0, center};
        end
    end

    // Stage 2: clip and pair sums. The multiplier operands are zeroed here
    // while the block is off, so that the product stage reads flops alone.
    reg               s2_enable;
    reg               s2_wide;
    reg [9:0]         s2_center;
    reg [12*TAPS-1:0] s2_pair;
    reg [8*TAPS-1:0]  s2_coefficient;

    always @(posedge stage_gated_clk) begin
        s2_enable      <= s1_enable;
        s2_wide        <= s1_wide;
        s2_center      <= s1_center;
        s2_coefficient <= s1_coefficient & {(8*TAPS){s1_enable}};
        for (k = 0; k < TAPS; k = k + 1) begin
            s2_pair[12*k +: 12] <= (clip_difference(s1_difference[22*k +: 11], s1_clip[2*k +: 2])
                                    + clip_difference(s1_difference[22*k+11 +: 11], s1_clip[2*k +: 2]))
                                   & {12{s1_enable}};
        end
    end

    // stage 3: products, clocked only for a block with ALF on
    reg               s3_enable;
    reg               s3_wide;
    reg [9:0]         s3_center;
    reg [20*TAPS-1:0] s3_product;

    ilf_clock_gate u_product_gate (
        .clk         (clk),
        .enable      ((tick & s2_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (product_gated_clk)
    );

    always @(posedge product_gated_clk) begin
        for (k = 0; k < TAPS; k = k + 1) begin
            s3_product[20*k +: 20] <= $signed(s2_pair[12*k +: 12]) * $signed(s2_coefficient[8*k +: 8]);
        end
    end

    always @(posedge stage_gated_clk) begin
        s3_enable <= s2_enable;
        s3_wide   <= s2_wide;
        s3_center <= s2_center;
    end

    // stage 4: sums of four products
    reg                s4_enable;
    reg                s4_wide;
    reg [9:0]          s4_center;
    reg [22*QUADS-1:0] s4_partial;

    reg signed [21:0] quad_sum [0:QUADS-1];

    always @(*) begin
        for (g = 0; g < QUADS; g = g + 1) begin
            quad_sum[g] = 22'sd0;
        end
        for (k = 0; k < TAPS; k = k + 1) begin
            quad_sum[k/4] = quad_sum[k/4] + $signed(s3_product[20*k +: 20]);
        end
    end

    ilf_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      ((tick & s3_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (sum_gated_clk)
    );

    always @(posedge sum_gated_clk) begin
        for (g = 0; g < QUADS; g = g + 1) begin
            s4_partial[22*g +: 22] <= quad_sum[g];
        end
    end

    always @(posedge stage_gated_clk) begin
        s4_enable <= s3_enable;
        s4_wide   <= s3_wide;
        s4_center <= s3_center;
    end

    // stage 5: final add, rounding, clip
    reg signed [23:0] total;

    always @(*) begin
        total = 24'sd0;
        for (g = 0; g < QUADS; g = g + 1) begin
            total = total + $signed(s4_partial[22*g +: 22]);
        end
    end

    wire signed [23:0] rounded = s4_wide ? ((total + 24'sd512) >>> 10) : ((total + 24'sd64) >>> 7);
    wire signed [23:0] filtered = $signed({14'd0, s4_center}) + rounded;
    wire [9:0] clipped = filtered[23] ? 10'd0 : ((filtered > 24'sd1023) ? 10'd1023 : filtered[9:0]);

    always @(posedge stage_gated_clk) begin
        result <= s4_enable ? clipped : s4_center;
    end

endmodule
