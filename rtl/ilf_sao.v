// SAO stage of the back
//
// Deblocked luma pairs and chroma samples come in on the tick grid and go
// into two luma and four chroma row lines, so that each tick sees a three by
// three window around the sample it corrects. The columns left of the unit
// come from the previous unit through the lag stores. Each sample takes the
// SAO parameters of its own CTB, chosen by position among the unit's four.
module ilf_sao (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire [2:0]   line_length,
    input  wire [3:0]   lag_depth,
    input  wire [25:0]  position,
    input  wire [19:0]  luma_head,
    input  wire [9:0]   chroma_head,
    input  wire [63:0]  geometry_a,
    input  wire [63:0]  geometry_b,
    input  wire [459:0] tags_a,
    input  wire [459:0] tags_b,
    output reg  [25:0]  sao_position,
    output reg  [19:0]  sao_luma,
    output reg  [9:0]   sao_chroma
);

    // input register
    reg [25:0] in_position;
    reg [19:0] in_luma;
    reg [9:0]  in_chroma;

    wire in_gated_clk;

    ilf_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (in_gated_clk)
    );

    always @(posedge in_gated_clk) begin
        if (core_reset) begin
            in_position <= 26'd0;
        end else begin
            in_position <= position;
        end
    end

    // Samples that the tick does not take are left as they are: their
    // positions lie outside the picture, where no filter reads them.
    always @(posedge in_gated_clk) begin
        in_luma   <= luma_head;
        in_chroma <= chroma_head;
    end

    // Unit, position, CTB and picture-edge flags of the sample, worked out
    // from the sequencer's position and registered with the input sample.
    wire         next_newest   = position[23];
    wire [63:0]  geometry      = next_newest ? geometry_b : geometry_a;
    wire [459:0] tags          = next_newest ? tags_b : tags_a;
    wire [6:0]   next_row      = next_newest ? position[20:14] : position[13:7];
    wire         next_live     = next_newest ? position[22] : position[21];
    wire [5:0]   next_column   = position[5:0];

    wire [12:0]  width       = geometry[12:0];
    wire [12:0]  height      = geometry[25:13];
    wire [5:0]   ctu_row     = geometry[31:26];
    wire [5:0]   ctu_col     = geometry[37:32];
    wire         first_col   = geometry[50];
    wire         first_row   = geometry[47];
    wire [6:0]   last_input  = geometry[48] ? geometry[57:51] + 7'd7 : 7'd67;
    wire [6:0]   first_input = first_row ? 7'd5 : 7'd0;

    // luma
    wire signed [14:0] luma_left = first_col ? 15'sd0 : $signed({2'b00, ctu_col, 6'd0}) - 15'sd8;
    wire signed [14:0] luma_x    = luma_left - 15'sd2 + $signed({8'd0, next_column, 1'b0});
    wire signed [14:0] luma_y    = $signed({2'b00, ctu_row, 6'd0}) - 15'sd6 + $signed({8'd0, next_row});
    wire signed [14:0] luma_w    = $signed({2'b00, width});
    wire signed [14:0] luma_h    = $signed({2'b00, height});
    // left of the CTB edge in the first five ticks of a row, above it in
    // the first six tick rows (luma) or eight (chroma)
    wire luma_ctb_left  = !first_col && (next_column < 6'd5);
    wire luma_ctb_above = (next_row < 7'd6);
    wire [114:0] luma_tag_next = tags[115*{luma_ctb_above, luma_ctb_left} +: 115];

    // chroma
    wire signed [14:0] chroma_left = first_col ? 15'sd0 : $signed({3'b000, ctu_col, 5'd0}) - 15'sd4;
    wire signed [14:0] chroma_x    = chroma_left - 15'sd1 + $signed({9'd0, next_column});
    wire signed [14:0] chroma_y    = $signed({3'b000, ctu_row, 5'd0}) - 15'sd4 + $signed({9'd0, next_row[6:1]});
    wire signed [14:0] chroma_w    = $signed({3'b000, width[12:1]});
    wire signed [14:0] chroma_h    = $signed({3'b000, height[12:1]});
    wire chroma_ctb_left  = !first_col && (next_column < 6'd5);
    wire chroma_ctb_above = (next_row < 7'd8);
    wire [114:0] chroma_tag_next = tags[115*{chroma_ctb_above, chroma_ctb_left} +: 115];
    wire         chroma_comp_next = next_row[0];

    reg        input_row;
    reg [32:0] luma_params;
    reg [32:0] chroma_params;
    reg [5:0]  luma_inside;
    reg [3:0]  chroma_inside;

    always @(posedge in_gated_clk) begin
        input_row     <= next_live && (next_row >= first_input) && (next_row <= last_input);
        luma_params   <= luma_tag_next[32:0];
        chroma_params <= {chroma_comp_next ? chroma_tag_next[94:71] : chroma_tag_next[70:47],
                          chroma_comp_next ? chroma_tag_next[46:42] : chroma_tag_next[41:37],
                          chroma_tag_next[36:33]};
        luma_inside   <= {luma_x + 15'sd2 <= luma_w - 15'sd1, luma_x + 15'sd1 <= luma_w - 15'sd1,
                          luma_x >= 15'sd0, luma_x >= 15'sd1,
                          luma_y + 15'sd1 <= luma_h - 15'sd1, luma_y >= 15'sd1};
        chroma_inside <= {chroma_x + 15'sd1 <= chroma_w - 15'sd1, chroma_x >= 15'sd1,
                          chroma_y + 15'sd1 <= chroma_h - 15'sd1, chroma_y >= 15'sd1};
    end

    wire       row_end = in_position[6];
    wire [2:0] length  = line_length;

    // luma lines and window
    wire [19:0] luma_up1;
    wire [19:0] luma_up2;

    ilf_back_line #(.WIDTH(20)) u_luma_line1 (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .shift       (tick),
        .length_code (length),
        .line_in     (in_luma),
        .line_out    (luma_up1)
    );

    ilf_back_line #(.WIDTH(20)) u_luma_line2 (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .shift       (tick),
        .length_code (length),
        .line_in     (luma_up1),
        .line_out    (luma_up2)
    );

    wire [59:0] luma_newest = {luma_up2, luma_up1, in_luma};
    reg  [59:0] luma_back1;
    reg  [59:0] luma_back2;

    wire [39:0] luma_lag_now;
    wire [39:0] luma_lag_coming;
    reg  [39:0] luma_lag_up1;

    // lag entry: pair -2 in bits 19:0, pair -1 in bits 39:20
    ilf_back_lag #(.WIDTH(40)) u_luma_lag (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .shift      (tick & row_end & input_row),
        .depth_code (lag_depth),
        .lag_in     ({in_luma, luma_back1[19:0]}),
        .lag_out    (luma_lag_now),
        .lag_coming (luma_lag_coming)
    );

    wire window_gated_clk;

    ilf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (window_gated_clk)
    );

    always @(posedge window_gated_clk) begin
        if (row_end) begin
            luma_back2 <= {luma_lag_up1[19:0], luma_lag_now[19:0], luma_lag_coming[19:0]};
            luma_back1 <= {luma_lag_up1[39:20], luma_lag_now[39:20], luma_lag_coming[39:20]};
        end else begin
            luma_back2 <= luma_back1;
            luma_back1 <= luma_newest;
        end
    end

    wire row_gated_clk;

    ilf_clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((tick & row_end) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (row_gated_clk)
    );

    always @(posedge row_gated_clk) begin
        luma_lag_up1 <= luma_lag_now;
    end

    // pairs q-1 and q-2 of each row, from the lag at the start of a row
    wire [59:0] luma_pair1;
    wire [59:0] luma_pair2;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_luma_rows
            assign luma_pair1[20*k +: 20] = luma_back1[20*k +: 20];
            assign luma_pair2[20*k +: 20] = luma_back2[20*k +: 20];
        end
    endgenerate

    // rows of the window: 0 below, 1 centre, 2 above
    wire [9:0] l_a_m1 [0:2];
    wire [9:0] l_a_0  [0:2];
    wire [9:0] l_a_p1 [0:2];
    wire [9:0] l_b_p1 [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_luma_taps
            assign l_a_m1[k] = luma_pair2[20*k+10 +: 10];
            assign l_a_0[k]  = luma_pair1[20*k +: 10];
            assign l_a_p1[k] = luma_pair1[20*k+10 +: 10];
            assign l_b_p1[k] = luma_newest[20*k +: 10];
        end
    endgenerate

    wire [9:0] luma_result_a;
    wire [9:0] luma_result_b;

    ilf_sao_sample u_luma_a (
        .center        (l_a_0[1]),
        .left          (l_a_m1[1]),
        .right         (l_a_p1[1]),
        .up            (l_a_0[2]),
        .down          (l_a_0[0]),
        .up_left       (l_a_m1[2]),
        .up_right      (l_a_p1[2]),
        .down_left     (l_a_m1[0]),
        .down_right    (l_a_p1[0]),
        .left_inside   (luma_inside[2]),
        .right_inside  (luma_inside[4]),
        .up_inside     (luma_inside[0]),
        .down_inside   (luma_inside[1]),
        .sao_type      (luma_params[1:0]),
        .edge_class    (luma_params[8:7]),
        .band_position (luma_params[6:2]),
        .offsets       (luma_params[32:9]),
        .result        (luma_result_a)
    );

    ilf_sao_sample u_luma_b (
        .center        (l_a_p1[1]),
        .left          (l_a_0[1]),
        .right         (l_b_p1[1]),
        .up            (l_a_p1[2]),
        .down          (l_a_p1[0]),
        .up_left       (l_a_0[2]),
        .up_right      (l_b_p1[2]),
        .down_left     (l_a_0[0]),
        .down_right    (l_b_p1[0]),
        .left_inside   (luma_inside[3]),
        .right_inside  (luma_inside[5]),
        .up_inside     (luma_inside[0]),
        .down_inside   (luma_inside[1]),
        .sao_type      (luma_params[1:0]),
        .edge_class    (luma_params[8:7]),
        .band_position (luma_params[6:2]),
        .offsets       (luma_params[32:9]),
        .result        (luma_result_b)
    );

    // chroma lines: the same component sits two tick rows apart
    wire [9:0] chroma_up1;
    wire [9:0] chroma_up2;
    wire [9:0] chroma_up3;
    wire [9:0] chroma_up4;

    ilf_back_line #(.WIDTH(10)) u_chroma_line1 (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .shift       (tick),
        .length_code (length),
        .line_in     (in_chroma),
        .line_out    (chroma_up1)
    );

    ilf_back_line #(.WIDTH(10)) u_chroma_line2 (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .shift       (tick),
        .length_code (length),
        .line_in     (chroma_up1),
        .line_out    (chroma_up2)
    );

    ilf_back_line #(.WIDTH(10)) u_chroma_line3 (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .shift       (tick),
        .length_code (length),
        .line_in     (chroma_up2),
        .line_out    (chroma_up3)
    );

    ilf_back_line #(.WIDTH(10)) u_chroma_line4 (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .shift       (tick),
        .length_code (length),
        .line_in     (chroma_up3),
        .line_out    (chroma_up4)
    );

    wire [29:0] chroma_newest = {chroma_up4, chroma_up2, in_chroma};
    reg  [29:0] chroma_back1;
    reg  [29:0] chroma_back2;

    wire [19:0] chroma_lag_now;
    wire [19:0] chroma_lag_coming;
    reg  [19:0] chroma_lag_up1;
    reg  [19:0] chroma_lag_up2;
    reg  [19:0] chroma_lag_up3;

    ilf_back_lag #(.WIDTH(20)) u_chroma_lag (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .shift      (tick & row_end & input_row),
        .depth_code (lag_depth),
        .lag_in     ({in_chroma, chroma_back1[9:0]}),
        .lag_out    (chroma_lag_now),
        .lag_coming (chroma_lag_coming)
    );

    always @(posedge row_gated_clk) begin
        chroma_lag_up3 <= chroma_lag_up2;
        chroma_lag_up2 <= chroma_lag_up1;
        chroma_lag_up1 <= chroma_lag_now;
    end

    always @(posedge window_gated_clk) begin
        if (row_end) begin
            chroma_back2 <= {chroma_lag_up3[9:0], chroma_lag_up1[9:0], chroma_lag_coming[9:0]};
            chroma_back1 <= {chroma_lag_up3[19:10], chroma_lag_up1[19:10], chroma_lag_coming[19:10]};
        end else begin
            chroma_back2 <= chroma_back1;
            chroma_back1 <= chroma_newest;
        end
    end

    wire [9:0] c_m1 [0:2];
    wire [9:0] c_0  [0:2];
    wire [9:0] c_p1 [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_chroma_taps
            assign c_p1[k] = chroma_newest[10*k +: 10];
            assign c_0[k]  = chroma_back1[10*k +: 10];
            assign c_m1[k] = chroma_back2[10*k +: 10];
        end
    endgenerate

    wire [9:0] chroma_result;

    ilf_sao_sample u_chroma (
        .center        (c_0[1]),
        .left          (c_m1[1]),
        .right         (c_p1[1]),
        .up            (c_0[2]),
        .down          (c_0[0]),
        .up_left       (c_m1[2]),
        .up_right      (c_p1[2]),
        .down_left     (c_m1[0]),
        .down_right    (c_p1[0]),
        .left_inside   (chroma_inside[2]),
        .right_inside  (chroma_inside[3]),
        .up_inside     (chroma_inside[0]),
        .down_inside   (chroma_inside[1]),
        .sao_type      (chroma_params[1:0]),
        .edge_class    (chroma_params[3:2]),
        .band_position (chroma_params[8:4]),
        .offsets       (chroma_params[32:9]),
        .result        (chroma_result)
    );

    // output register
    always @(posedge in_gated_clk) begin
        if (core_reset) begin
            sao_position <= 26'd0;
            sao_luma     <= 20'd0;
            sao_chroma   <= 10'd0;
        end else begin
            sao_position <= in_position;
            sao_luma     <= {luma_result_b, luma_result_a};
            sao_chroma   <= chroma_result;
        end
    end

endmodule
