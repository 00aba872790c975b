// CC-ALF: correction of a chroma sample from the SAO-output luma around it
module ilf_ccalf (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire         enable,
    input  wire [209:0] cc_window,
    input  wire [6:0]   alf_row,
    input  wire [5:0]   boundary_row,
    input  wire         boundary_on,
    input  wire [1:0]   rows_below,
    input  wire         at_top,
    input  wire [55:0]  coefficients,
    output reg  [10:0]  correction
);

    // luma rows 2y-1 .. 2y+2 sit at window rows 7-dy+parity (4 to 10)
    wire parity = alf_row[0];

    // row offsets after the virtual boundary and the picture bottom
    wire near_boundary  = boundary_on && (boundary_row == 6'd59 || boundary_row == 6'd60);
    wire short_boundary = boundary_on && (boundary_row == 6'd58 || boundary_row == 6'd61);

    wire [1:0] reach_down2 = near_boundary ? 2'd0 : (short_boundary ? 2'd1 : 2'd2);
    wire [1:0] reach_down1 = near_boundary ? 2'd0 : 2'd1;
    wire       reach_up1   = ~near_boundary & ~at_top;

    wire [1:0] down2 = (rows_below < reach_down2) ? rows_below : reach_down2;
    wire [1:0] down1 = (rows_below < reach_down1) ? rows_below : reach_down1;

    function [9:0] luma;
        input [209:0] window;
        input integer window_row;
        input integer column;
        begin
            luma = window[30*(window_row-4)+10*column +: 10];
        end
    endfunction

    // centre row 2y is window row 7+parity, the row above 8+parity
    wire [3:0] centre_row = 4'd7 + {3'd0, parity};
    wire [3:0] up_row     = centre_row + {3'd0, reach_up1};
    wire [3:0] down1_row  = centre_row - {2'd0, down1};
    wire [3:0] down2_row  = centre_row - {2'd0, down2};

    reg [9:0] centre;
    reg [9:0] samples [0:6];

    integer r;

    always @(*) begin
        centre     = 10'd0;
        for (r = 0; r < 7; r = r + 1) begin
            samples[r] = 10'd0;
        end
        for (r = 4; r <= 10; r = r + 1) begin
            if (centre_row == r) begin
                centre     = luma(cc_window, r, 1);
                samples[1] = luma(cc_window, r, 0);
                samples[2] = luma(cc_window, r, 2);
            end
            if (up_row == r) begin
                samples[0] = luma(cc_window, r, 1);
            end
            if (down1_row == r) begin
                samples[3] = luma(cc_window, r, 0);
                samples[4] = luma(cc_window, r, 1);
                samples[5] = luma(cc_window, r, 2);
            end
            if (down2_row == r) begin
                samples[6] = luma(cc_window, r, 1);
            end
        end
    end

    // stage 1: samples and coefficients, isolated when the filter is off
    reg        s1_enable;
    reg        s2_enable;
    reg        s3_enable;
    reg        s4_enable;
    reg        s5_enable;
    reg [9:0]  s1_centre;
    reg [69:0] s1_sample;
    reg [55:0] s1_coefficient;
    reg [55:0] s2_coefficient;

    wire stage_gated_clk;
    wire sample_gated_clk;
    wire difference_gated_clk;
    wire product_gated_clk;
    wire partial_gated_clk;
    wire sum_gated_clk;

    ilf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_gated_clk)
    );

    ilf_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      ((tick & enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (sample_gated_clk)
    );

    ilf_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      ((tick & s1_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (difference_gated_clk)
    );

    ilf_clock_gate u_product_gate (
        .clk         (clk),
        .enable      ((tick & s2_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (product_gated_clk)
    );

    ilf_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      ((tick & s3_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (partial_gated_clk)
    );

    ilf_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      ((tick & s4_enable) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (sum_gated_clk)
    );

    integer k;

    always @(posedge stage_gated_clk) begin
        s1_enable <= enable;
    end

    always @(posedge sample_gated_clk) begin
        s1_centre <= centre & {10{enable}};
        for (k = 0; k < 7; k = k + 1) begin
            s1_sample[10*k +: 10]    <= samples[k] & {10{enable}};
            s1_coefficient[8*k +: 8] <= coefficients[8*k +: 8] & {8{enable}};
        end
    end

    // stage 2: differences
    reg [76:0] s2_difference;

    always @(posedge stage_gated_clk) begin
        s2_enable <= s1_enable;
    end

    always @(posedge difference_gated_clk) begin
        for (k = 0; k < 7; k = k + 1) begin
            s2_difference[11*k +: 11] <= {1'b0, s1_sample[10*k +: 10]} - {1'b0, s1_centre};
        end
        s2_coefficient <= s1_coefficient;
    end

    // stage 3: products
    reg [132:0] s3_product;

    always @(posedge stage_gated_clk) begin
        s3_enable <= s2_enable;
    end

    always @(posedge product_gated_clk) begin
        for (k = 0; k < 7; k = k + 1) begin
            s3_product[19*k +: 19] <= $signed(s2_difference[11*k +: 11]) * $signed(s2_coefficient[8*k +: 8]);
        end
    end

    // stage 4: sums of four and three products
    reg signed [20:0] low_sum;
    reg signed [20:0] high_sum;

    always @(*) begin
        low_sum  = 21'sd0;
        high_sum = 21'sd0;
        for (k = 0; k < 4; k = k + 1) begin
            low_sum = low_sum + $signed(s3_product[19*k +: 19]);
        end
        for (k = 4; k < 7; k = k + 1) begin
            high_sum = high_sum + $signed(s3_product[19*k +: 19]);
        end
    end

    reg signed [20:0] s4_low;
    reg signed [20:0] s4_high;

    always @(posedge stage_gated_clk) begin
        s4_enable <= s3_enable;
    end

    always @(posedge partial_gated_clk) begin
        s4_low  <= low_sum;
        s4_high <= high_sum;
    end

    // stage 5: sum
    reg signed [21:0] s5_sum;

    always @(posedge stage_gated_clk) begin
        s5_enable <= s4_enable;
    end

    always @(posedge sum_gated_clk) begin
        s5_sum <= s4_low + s4_high;
    end

    // stage 6: rounding and range
    wire signed [21:0] rounded = (s5_sum + 22'sd64) >>> 7;
    wire [10:0] limited = (rounded > 22'sd511) ? 11'd511
                        : (rounded < -22'sd512) ? 11'h600
                                                : rounded[10:0];

    always @(posedge stage_gated_clk) begin
        correction <= s5_enable ? limited : 11'd0;
    end

endmodule
