// Chroma edge filter for one 4-line segment, taken as two halves of two lines.
// A line holds p3..p0 in samples 0..3 and q0..q3 in samples 4..7. Each half has its own
// strong-filter decision, and the one-sided filter is used when the P side is short, which
// is always the case at a horizontal CTU-row boundary. The decisions take three cycles and
// the lines follow one a cycle through four stages, so the segment is done in the eighth
// cycle with every result in a register. The caller must hold lines_in until finish.
module ilf_dbf_chroma_edge (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         start,
    input  wire [319:0] lines_in,
    input  wire [13:0]  edge_info,
    input  wire [3:0]   beta_offset,
    input  wire [3:0]   tc_offset,
    input  wire         ctu_boundary,
    output wire         finish,
    output wire [319:0] lines_out
);

    function [8:0] tc_table;
        input [6:0] index;
        begin
            case (index)
                18: tc_table = 3;    19: tc_table = 4;    20: tc_table = 4;    21: tc_table = 4;
                22: tc_table = 4;    23: tc_table = 5;    24: tc_table = 5;    25: tc_table = 5;
                26: tc_table = 5;    27: tc_table = 7;    28: tc_table = 7;    29: tc_table = 8;
                30: tc_table = 9;    31: tc_table = 10;   32: tc_table = 10;   33: tc_table = 11;
                34: tc_table = 13;   35: tc_table = 14;   36: tc_table = 15;   37: tc_table = 17;
                38: tc_table = 19;   39: tc_table = 21;   40: tc_table = 24;   41: tc_table = 25;
                42: tc_table = 29;   43: tc_table = 33;   44: tc_table = 36;   45: tc_table = 41;
                46: tc_table = 45;   47: tc_table = 51;   48: tc_table = 57;   49: tc_table = 64;
                50: tc_table = 71;   51: tc_table = 80;   52: tc_table = 89;   53: tc_table = 100;
                54: tc_table = 112;  55: tc_table = 125;  56: tc_table = 141;  57: tc_table = 157;
                58: tc_table = 177;  59: tc_table = 198;  60: tc_table = 222;  61: tc_table = 250;
                62: tc_table = 280;  63: tc_table = 314;  64: tc_table = 352;  65: tc_table = 395;
                default: tc_table = 0;
            endcase
        end
    endfunction

    function [6:0] beta_table;
        input [5:0] index;
        begin
            if (index < 16)
                beta_table = 0;
            else if (index < 29)
                beta_table = index - 10;
            else
                beta_table = 2 * index - 38;
        end
    endfunction

    function [9:0] sample;
        input [79:0] line;
        input integer k;
        begin
            sample = line[10*k +: 10];
        end
    endfunction

    function signed [12:0] wide;
        input [9:0] value;
        begin
            wide = $signed({3'b0, value});
        end
    endfunction

    function [11:0] magnitude;
        input signed [11:0] value;
        begin
            magnitude = value[11] ? -value : value;
        end
    endfunction

    // The comparisons are the signs of three-term sums, so that each is one adder tree.
    function [9:0] clip_around;
        input [9:0] value;
        input [9:0] center;
        input [8:0] limit;
        reg signed [12:0] below;
        reg signed [12:0] above;
        reg signed [12:0] low;
        reg signed [12:0] high;
        begin
            below = $signed({3'b0, value}) - $signed({3'b0, center}) + $signed({4'b0, limit});
            above = $signed({3'b0, center}) + $signed({4'b0, limit}) - $signed({3'b0, value});
            low   = $signed({3'b0, center}) - $signed({4'b0, limit});
            high  = $signed({3'b0, center}) + $signed({4'b0, limit});
            if (below[12])
                clip_around = low[9:0];
            else if (above[12])
                clip_around = high[9:0];
            else
                clip_around = value;
        end
    endfunction

    // segment control: run[i] is cycle i+1 of the segment
    reg [6:0] run;
    // Each one-hot line select has 2 copies, one for every 40 bits of a line, to keep the
    // fanout of a select flop low.
    reg [7:0] pick1, pick2, pick3, pick4;
    reg       valid2, valid3, valid4;

    wire       valid1     = start | run[0] | run[1] | run[2];
    wire [3:0] pick1_next = (start | run[0] | run[1]) ? {pick1[2:0], 1'b0} : 4'b0001;

    always @(posedge clk) begin
        if (core_reset) begin
            run    <= 7'd0;
            pick1  <= {2{4'b0001}};
            pick2  <= {2{4'b0001}};
            pick3  <= {2{4'b0001}};
            pick4  <= {2{4'b0001}};
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            run    <= {run[5:0], start};
            pick1  <= {2{pick1_next}};
            pick2  <= pick1;
            pick3  <= pick2;
            pick4  <= pick3;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    assign finish = run[6];

    function [79:0] pick_line;
        input [319:0] lines;
        input [7:0]  pick;
        integer r;
        integer c;
        begin
            pick_line = 80'd0;
            for (r = 0; r < 4; r = r + 1)
                for (c = 0; c < 2; c = c + 1)
                    pick_line[40*c +: 40] = pick_line[40*c +: 40] | (lines[80*r + 40*c +: 40] & {40{pick[4*c + r]}});
        end
    endfunction

    wire [79:0] line1 = pick_line(lines_in, pick1);
    wire [79:0] line3 = pick_line(lines_in, pick3);
    wire [79:0] line4 = pick_line(lines_in, pick4);

    // segment parameters
    wire [2:0] start_length_p = (ctu_boundary && edge_info[4:2] > 1) ? 3'd1 : edge_info[4:2];
    wire       start_one_sided = start_length_p < 3;

    wire signed [8:0] tc_sum   = $signed({3'b0, edge_info[13:8]}) + $signed({6'b0, edge_info[1:0], 1'b0}) - 9'sd2
                               + $signed({{4{tc_offset[3]}}, tc_offset, 1'b0});
    wire signed [8:0] beta_sum = $signed({3'b0, edge_info[13:8]}) + $signed({{4{beta_offset[3]}}, beta_offset, 1'b0});

    reg [1:0]  bs;
    reg        large_side;
    reg        one_sided;
    reg [6:0]  tc_index;
    reg [5:0]  beta_index;

    // decisions, cycle 1: signed differences of every line
    // Both forms of the P-side terms are kept, because the one-sided choice comes late.
    reg signed [11:0] dp_raw [0:3];
    reg signed [11:0] dp_one_raw [0:3];
    reg signed [11:0] dq_raw [0:3];
    reg signed [10:0] side_p_raw [0:3];
    reg signed [10:0] side_one_raw [0:3];
    reg signed [10:0] side_q_raw [0:3];
    reg signed [10:0] step_raw [0:3];
    integer i;

    wire segment_gate_clk;

    ilf_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (segment_gate_clk)
    );

    always @(posedge segment_gate_clk) begin
        bs         <= edge_info[1:0];
        large_side <= edge_info[7:5] >= 3;
        one_sided  <= start_one_sided;
        tc_index   <= tc_sum < 0 ? 7'd0 : (tc_sum > 65 ? 7'd65 : tc_sum[6:0]);
        beta_index <= beta_sum < 0 ? 6'd0 : (beta_sum > 63 ? 6'd63 : beta_sum[5:0]);
        for (i = 0; i < 4; i = i + 1) begin
            dp_raw[i]       <= wide(sample(lines_in[80*i +: 80], 1)) - 2 * wide(sample(lines_in[80*i +: 80], 2))
                             + wide(sample(lines_in[80*i +: 80], 3));
            dp_one_raw[i]   <= wide(sample(lines_in[80*i +: 80], 3)) - wide(sample(lines_in[80*i +: 80], 2));
            dq_raw[i]       <= wide(sample(lines_in[80*i +: 80], 6)) - 2 * wide(sample(lines_in[80*i +: 80], 5))
                             + wide(sample(lines_in[80*i +: 80], 4));
            side_p_raw[i]   <= wide(sample(lines_in[80*i +: 80], 0)) - wide(sample(lines_in[80*i +: 80], 3));
            side_one_raw[i] <= wide(sample(lines_in[80*i +: 80], 2)) - wide(sample(lines_in[80*i +: 80], 3));
            side_q_raw[i]   <= wide(sample(lines_in[80*i +: 80], 4)) - wide(sample(lines_in[80*i +: 80], 7));
            step_raw[i]     <= wide(sample(lines_in[80*i +: 80], 3)) - wide(sample(lines_in[80*i +: 80], 4));
        end
    end

    // decisions, cycle 2: magnitudes and thresholds
    reg [11:0] d_line [0:3];
    reg [11:0] side_line [0:3];
    reg [10:0] step_line [0:3];
    reg [8:0]  tc;
    reg [11:0] tc_step;
    reg [8:0]  beta;

    wire decision_gate_clk;

    ilf_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (run[0]),
        .test_enable (scan_en),
        .gated_clk   (decision_gate_clk)
    );

    always @(posedge decision_gate_clk) begin
        tc      <= tc_table(tc_index);
        tc_step <= (5 * tc_table(tc_index) + 1) >> 1;
        beta    <= {beta_table(beta_index), 2'b00};
        for (i = 0; i < 4; i = i + 1) begin
            d_line[i]    <= one_sided ? magnitude(dp_one_raw[i]) + magnitude(dq_raw[i])
                                      : magnitude(dp_raw[i]) + magnitude(dq_raw[i]);
            side_line[i] <= one_sided ? magnitude(side_one_raw[i]) + magnitude(side_q_raw[i])
                                      : magnitude(side_p_raw[i]) + magnitude(side_q_raw[i]);
            step_line[i] <= magnitude(step_raw[i]);
        end
    end

    // decisions, cycle 3: strong filter for each half
    function line_strong;
        input [11:0] d_value;
        input [11:0] side_value;
        input [10:0] step_value;
        input [8:0]  beta_value;
        input [11:0] tc_limit;
        begin
            line_strong = (2 * d_value < (beta_value >> 2)) && (side_value < (beta_value >> 3)) && (step_value < tc_limit);
        end
    endfunction

    wire signed [14:0] half0_total = d_line[0] + d_line[1] - beta;
    wire signed [14:0] half1_total = d_line[2] + d_line[3] - beta;

    reg strong_half0;
    reg strong_half1;
    reg filter_on;

    wire mode_gate_clk;

    ilf_clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (run[1]),
        .test_enable (scan_en),
        .gated_clk   (mode_gate_clk)
    );

    always @(posedge mode_gate_clk) begin
        filter_on    <= (bs == 2'd2) || (bs == 2'd1 && large_side);
        strong_half0 <= large_side && half0_total[14]
                     && line_strong(d_line[0], side_line[0], step_line[0], beta, tc_step)
                     && line_strong(d_line[1], side_line[1], step_line[1], beta, tc_step);
        strong_half1 <= large_side && half1_total[14]
                     && line_strong(d_line[2], side_line[2], step_line[2], beta, tc_step)
                     && line_strong(d_line[3], side_line[3], step_line[3], beta, tc_step);
    end

    // line stage 1: the line
    reg [79:0] line_entry;

    wire stage1_gate_clk;

    ilf_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (valid1),
        .test_enable (scan_en),
        .gated_clk   (stage1_gate_clk)
    );

    always @(posedge stage1_gate_clk)
        line_entry <= line1;

    // line stage 2: filter sums
    wire [9:0] p3 = sample(line_entry, 0);
    wire [9:0] p2 = sample(line_entry, 1);
    wire [9:0] p1 = sample(line_entry, 2);
    wire [9:0] p0 = sample(line_entry, 3);
    wire [9:0] q0 = sample(line_entry, 4);
    wire [9:0] q1 = sample(line_entry, 5);
    wire [9:0] q2 = sample(line_entry, 6);
    wire [9:0] q3 = sample(line_entry, 7);

    reg  [9:0]         one_p0, one_q0, two_p2, two_p1, two_p0, two_q0, both_q1, both_q2;
    reg  signed [11:0] weak_raw;

    wire stage2_gate_clk;

    ilf_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid2),
        .test_enable (scan_en),
        .gated_clk   (stage2_gate_clk)
    );

    always @(posedge stage2_gate_clk) begin
        one_p0   <= (3 * p1 + 2 * p0 + q0 + q1 + q2 + 13'd4) >> 3;
        one_q0   <= (2 * p1 + p0 + 2 * q0 + q1 + q2 + q3 + 13'd4) >> 3;
        two_p2   <= (3 * p3 + 2 * p2 + p1 + p0 + q0 + 13'd4) >> 3;
        two_p1   <= (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 13'd4) >> 3;
        two_p0   <= (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 13'd4) >> 3;
        two_q0   <= (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 13'd4) >> 3;
        both_q1  <= (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 13'd4) >> 3;
        both_q2  <= (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 13'd4) >> 3;
        weak_raw <= (4 * (wide(q0) - wide(p0)) + wide(p1) - wide(q1) + 13'sd4) >>> 3;
    end

    // line stage 3: clipping
    wire signed [13:0] tc_signed  = $signed({5'b0, tc});
    wire signed [13:0] weak_delta = (weak_raw < -tc_signed) ? -tc_signed : ((weak_raw > tc_signed) ? tc_signed : weak_raw);
    wire signed [13:0] weak_p0    = $signed({4'b0, sample(line3, 3)}) + weak_delta;
    wire signed [13:0] weak_q0    = $signed({4'b0, sample(line3, 4)}) - weak_delta;

    reg [9:0] one_p0_clip, one_q0_clip, two_p2_clip, two_p1_clip, two_p0_clip, two_q0_clip;
    reg [9:0] both_q1_clip, both_q2_clip, weak_p0_clip, weak_q0_clip;

    wire stage3_gate_clk;

    ilf_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (valid3),
        .test_enable (scan_en),
        .gated_clk   (stage3_gate_clk)
    );

    always @(posedge stage3_gate_clk) begin
        one_p0_clip  <= clip_around(one_p0, sample(line3, 3), tc);
        one_q0_clip  <= clip_around(one_q0, sample(line3, 4), tc);
        two_p2_clip  <= clip_around(two_p2, sample(line3, 1), tc);
        two_p1_clip  <= clip_around(two_p1, sample(line3, 2), tc);
        two_p0_clip  <= clip_around(two_p0, sample(line3, 3), tc);
        two_q0_clip  <= clip_around(two_q0, sample(line3, 4), tc);
        both_q1_clip <= clip_around(both_q1, sample(line3, 5), tc);
        both_q2_clip <= clip_around(both_q2, sample(line3, 6), tc);
        weak_p0_clip <= weak_p0 < 0 ? 10'd0 : (weak_p0 > 1023 ? 10'd1023 : weak_p0[9:0]);
        weak_q0_clip <= weak_q0 < 0 ? 10'd0 : (weak_q0 > 1023 ? 10'd1023 : weak_q0[9:0]);
    end

    // line stage 4: select and write the result line
    wire strong_line_on = (pick4[2] | pick4[3]) ? strong_half1 : strong_half0;

    reg [79:0] line_result;

    always @(*) begin
        line_result = line4;
        if (filter_on) begin
            if (strong_line_on) begin
                if (one_sided) begin
                    line_result[30 +: 10] = one_p0_clip;
                    line_result[40 +: 10] = one_q0_clip;
                end else begin
                    line_result[10 +: 10] = two_p2_clip;
                    line_result[20 +: 10] = two_p1_clip;
                    line_result[30 +: 10] = two_p0_clip;
                    line_result[40 +: 10] = two_q0_clip;
                end
                line_result[50 +: 10] = both_q1_clip;
                line_result[60 +: 10] = both_q2_clip;
            end else begin
                line_result[30 +: 10] = weak_p0_clip;
                line_result[40 +: 10] = weak_q0_clip;
            end
        end
    end

    genvar line_index;
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : g_out
            wire       out_gate_clk;
            reg [79:0] out_line;

            ilf_clock_gate u_out_gate (
                .clk         (clk),
                .enable      (valid4 & pick4[line_index]),
                .test_enable (scan_en),
                .gated_clk   (out_gate_clk)
            );

            always @(posedge out_gate_clk)
                out_line <= line_result;

            assign lines_out[80*line_index +: 80] = out_line;
        end
    endgenerate

endmodule
