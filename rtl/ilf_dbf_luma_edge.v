// Luma edge filter for one 4-line segment: decisions, weak, strong and long filters.
// A line holds p7..p0 in samples 0..7 and q0..q7 in samples 8..15. The decisions take
// three cycles on lines 0 and 3, and the lines follow one a cycle through four stages
// (sums, references, clipping, select), so every result leaves from a register and the
// segment is done in the eighth cycle. The later stages read the unchanged samples from
// lines_in again, so the caller must hold lines_in until finish. The next segment may
// start in the finish cycle.
module ilf_dbf_luma_edge (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         start,
    input  wire [639:0] lines_in,
    input  wire [319:0] lines_first,
    input  wire [13:0]  edge_info,
    input  wire [3:0]   beta_offset,
    input  wire [3:0]   tc_offset,
    input  wire         ctu_boundary,
    input  wire         short_only,
    output wire         finish,
    output wire         finish_next,
    output wire [639:0] lines_out
);

    localparam MODE_NONE   = 2'd0;
    localparam MODE_WEAK   = 2'd1;
    localparam MODE_STRONG = 2'd2;
    localparam MODE_LONG   = 2'd3;

    // tC, 3tC, (5tC + 1) / 2 and 10tC for 10-bit samples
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
        input [159:0] line;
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

    function [9:0] clip_sample;
        input signed [13:0] value;
        begin
            if (value < 0)
                clip_sample = 0;
            else if (value > 1023)
                clip_sample = 1023;
            else
                clip_sample = value[9:0];
        end
    endfunction

    // The comparisons are the signs of three-term sums, so that each is one adder tree.
    function [9:0] clip_around;
        input signed [13:0] value;
        input [9:0]         center;
        input [11:0]        limit;
        reg signed [14:0] below;
        reg signed [14:0] above;
        reg signed [14:0] low;
        reg signed [14:0] high;
        begin
            below = value - $signed({5'b0, center}) + $signed({3'b0, limit});
            above = $signed({5'b0, center}) + $signed({3'b0, limit}) - value;
            low   = $signed({5'b0, center}) - $signed({3'b0, limit});
            high  = $signed({5'b0, center}) + $signed({3'b0, limit});
            if (below[14])
                clip_around = low[9:0];
            else if (above[14])
                clip_around = high[9:0];
            else
                clip_around = value[9:0];
        end
    endfunction

    function [5:0] long_weight;
        input [2:0] length;
        input integer k;
        begin
            long_weight = 0;
            if (length == 3) begin
                case (k)
                    0: long_weight = 53;
                    1: long_weight = 32;
                    2: long_weight = 11;
                    default: long_weight = 0;
                endcase
            end else if (length == 5) begin
                case (k)
                    0: long_weight = 58;
                    1: long_weight = 45;
                    2: long_weight = 32;
                    3: long_weight = 19;
                    4: long_weight = 6;
                    default: long_weight = 0;
                endcase
            end else begin
                case (k)
                    0: long_weight = 59;
                    1: long_weight = 50;
                    2: long_weight = 41;
                    3: long_weight = 32;
                    4: long_weight = 23;
                    5: long_weight = 14;
                    default: long_weight = 5;
                endcase
            end
        end
    endfunction

    // (tC * f) >> 1 for the factor f of tap k
    function [10:0] long_limit;
        input [2:0]  length;
        input integer k;
        input [8:0]  tc;
        input [10:0] tc3;
        input [11:0] tc5;
        reg   [2:0]  factor;
        begin
            if (length == 3)
                factor = (k == 0) ? 3'd6 : (k == 1) ? 3'd4 : 3'd2;
            else if (k >= 5)
                factor = 3'd1;
            else
                factor = 6 - k;
            case (factor)
                3'd6: long_limit = tc3;
                3'd5: long_limit = tc5[11:1];
                3'd4: long_limit = {1'b0, tc, 1'b0};
                3'd3: long_limit = tc3[10:1];
                3'd2: long_limit = {2'b0, tc};
                default: long_limit = {3'b0, tc[8:1]};
            endcase
        end
    endfunction

    // segment control: run[i] is cycle i+1 of the segment
    reg [6:0] run;
    // Each one-hot line select has 4 copies, one for every 40 bits of a line, to keep the
    // fanout of a select flop low.
    reg [15:0] pick1, pick2, pick3, pick4;
    reg       valid2, valid3, valid4;

    wire       valid1     = start | run[0] | run[1] | run[2];
    wire [3:0] pick1_next = (start | run[0] | run[1]) ? {pick1[2:0], 1'b0} : 4'b0001;

    always @(posedge clk) begin
        if (core_reset) begin
            run    <= 7'd0;
            pick1  <= {4{4'b0001}};
            pick2  <= {4{4'b0001}};
            pick3  <= {4{4'b0001}};
            pick4  <= {4{4'b0001}};
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            run    <= {run[5:0], start};
            pick1  <= {4{pick1_next}};
            pick2  <= pick1;
            pick3  <= pick2;
            pick4  <= pick3;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    assign finish      = run[6];
    assign finish_next = run[5];

    // lines_in as each stage sees it
    function [159:0] pick_line;
        input [639:0] lines;
        input [15:0]  pick;
        integer r;
        integer c;
        begin
            pick_line = 160'd0;
            for (r = 0; r < 4; r = r + 1)
                for (c = 0; c < 4; c = c + 1)
                    pick_line[40*c +: 40] = pick_line[40*c +: 40] | (lines[160*r + 40*c +: 40] & {40{pick[4*c + r]}});
        end
    endfunction

    // Lines 0 and 3 come from lines_first in the start cycle, so that a caller can start
    // the next segment while its lines_in are still being written back.
    wire [159:0] line1 = pick_line({lines_in[639:160], lines_first[159:0]}, pick1);
    wire [159:0] line2 = pick_line(lines_in, pick2);
    wire [159:0] line3 = pick_line(lines_in, pick3);
    wire [159:0] line4 = pick_line(lines_in, pick4);

    // segment parameters
    wire [2:0] limit_p = (short_only || ctu_boundary) && (edge_info[4:2] > 3) ? 3'd3 : edge_info[4:2];
    wire [2:0] limit_q = short_only && (edge_info[7:5] > 3) ? 3'd3 : edge_info[7:5];

    wire signed [8:0] tc_sum   = $signed({3'b0, edge_info[13:8]}) + $signed({6'b0, edge_info[1:0], 1'b0}) - 9'sd2
                               + $signed({{4{tc_offset[3]}}, tc_offset, 1'b0});
    wire signed [8:0] beta_sum = $signed({3'b0, edge_info[13:8]}) + $signed({{4{beta_offset[3]}}, beta_offset, 1'b0});

    wire [2:0] start_long_p = (limit_p > 3) ? ((limit_p == 7) ? 3'd7 : 3'd5) : 3'd3;
    wire [2:0] start_long_q = (limit_q > 3) ? ((limit_q == 7) ? 3'd7 : 3'd5) : 3'd3;

    reg [1:0] bs;
    reg [5:0] middle_case;
    reg [2:0] length_p;
    reg [2:0] length_q;
    reg [2:0] long_p;
    reg [2:0] long_q;
    reg [8:0] tc;
    reg [5:0] beta_index;

    wire segment_gate_clk;

    ilf_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (segment_gate_clk)
    );

    always @(posedge segment_gate_clk) begin
        bs             <= edge_info[1:0];
        length_p       <= limit_p;
        length_q       <= limit_q;
        long_p         <= start_long_p;
        long_q         <= start_long_q;
        middle_case[0] <= start_long_p == 7 && start_long_q == 7;
        middle_case[1] <= start_long_p == 5 && start_long_q == 5;
        middle_case[2] <= (start_long_p == 7 && start_long_q == 5) || (start_long_p == 5 && start_long_q == 7);
        middle_case[3] <= start_long_p == 7 && start_long_q == 3;
        middle_case[4] <= start_long_p == 3 && start_long_q == 7;
        middle_case[5] <= start_long_p != 7 && start_long_q != 7 && !(start_long_p == 5 && start_long_q == 5);
        tc             <= tc_table(tc_sum < 0 ? 7'd0 : (tc_sum > 65 ? 7'd65 : tc_sum[6:0]));
        beta_index     <= beta_sum < 0 ? 6'd0 : (beta_sum > 63 ? 6'd63 : beta_sum[5:0]);
    end

    // decisions, cycle 1: signed differences of lines 0 and 3
    // Index 0 is line 0 and index 1 is line 3.
    reg signed [11:0] dp_raw [0:1];
    reg signed [11:0] dq_raw [0:1];
    reg signed [11:0] dp_far [0:1];
    reg signed [11:0] dq_far [0:1];
    reg signed [10:0] side_p_raw [0:1];
    reg signed [10:0] side_q_raw [0:1];
    reg signed [10:0] step_raw [0:1];
    reg signed [11:0] tail_p_raw [0:1];
    reg signed [11:0] tail_q_raw [0:1];
    reg signed [10:0] reach_p_raw [0:1];
    reg signed [10:0] reach_q_raw [0:1];
    integer side;

    wire [159:0] decision_line [0:1];

    assign decision_line[0] = lines_first[159:0];
    assign decision_line[1] = lines_first[319:160];

    always @(posedge segment_gate_clk) begin
        for (side = 0; side < 2; side = side + 1) begin
            dp_raw[side]      <= wide(sample(decision_line[side], 5)) - 2 * wide(sample(decision_line[side], 6))
                               + wide(sample(decision_line[side], 7));
            dq_raw[side]      <= wide(sample(decision_line[side], 8)) - 2 * wide(sample(decision_line[side], 9))
                               + wide(sample(decision_line[side], 10));
            dp_far[side]      <= wide(sample(decision_line[side], 2)) - 2 * wide(sample(decision_line[side], 3))
                               + wide(sample(decision_line[side], 4));
            dq_far[side]      <= wide(sample(decision_line[side], 11)) - 2 * wide(sample(decision_line[side], 12))
                               + wide(sample(decision_line[side], 13));
            side_p_raw[side]  <= wide(sample(decision_line[side], 4)) - wide(sample(decision_line[side], 7));
            side_q_raw[side]  <= wide(sample(decision_line[side], 11)) - wide(sample(decision_line[side], 8));
            step_raw[side]    <= wide(sample(decision_line[side], 7)) - wide(sample(decision_line[side], 8));
            tail_p_raw[side]  <= wide(sample(decision_line[side], 3)) - wide(sample(decision_line[side], 2))
                               - wide(sample(decision_line[side], 1)) + wide(sample(decision_line[side], 0));
            tail_q_raw[side]  <= wide(sample(decision_line[side], 12)) - wide(sample(decision_line[side], 13))
                               - wide(sample(decision_line[side], 14)) + wide(sample(decision_line[side], 15));
            reach_p_raw[side] <= wide(sample(decision_line[side], 4))
                               - ((limit_p == 7) ? wide(sample(decision_line[side], 0)) : wide(sample(decision_line[side], 2)));
            reach_q_raw[side] <= wide(sample(decision_line[side], 11))
                               - ((limit_q == 7) ? wide(sample(decision_line[side], 15)) : wide(sample(decision_line[side], 13)));
        end
    end

    // decisions, cycle 2: magnitudes, averages for large sides, thresholds
    function [11:0] magnitude;
        input signed [11:0] value;
        begin
            magnitude = value[11] ? -value : value;
        end
    endfunction

    wire large_p = length_p > 3;
    wire large_q = length_q > 3;

    reg [10:0] dp [0:1];
    reg [10:0] dq [0:1];
    reg [10:0] dp_long [0:1];
    reg [10:0] dq_long [0:1];
    reg [11:0] sides [0:1];
    reg [11:0] long_side_p [0:1];
    reg [11:0] long_side_q [0:1];
    reg [10:0] steps [0:1];
    reg [10:0] tc3;
    reg [11:0] tc5;
    reg [12:0] tc10;
    reg [8:0]  beta;
    reg [5:0]  weight_p [0:6];
    reg [5:0]  weight_q [0:6];
    integer    tap;

    wire decision_gate_clk;

    ilf_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (run[0]),
        .test_enable (scan_en),
        .gated_clk   (decision_gate_clk)
    );

    always @(posedge decision_gate_clk) begin
        tc3  <= 3 * tc;
        tc5  <= 5 * tc;
        tc10 <= 10 * tc;
        beta <= {beta_table(beta_index), 2'b00};
        for (tap = 0; tap < 7; tap = tap + 1) begin
            weight_p[tap] <= long_weight(long_p, tap);
            weight_q[tap] <= long_weight(long_q, tap);
        end

        for (side = 0; side < 2; side = side + 1) begin
            dp[side]          <= magnitude(dp_raw[side]);
            dq[side]          <= magnitude(dq_raw[side]);
            dp_long[side]     <= large_p ? (magnitude(dp_raw[side]) + magnitude(dp_far[side]) + 12'd1) >> 1
                                         : magnitude(dp_raw[side]);
            dq_long[side]     <= large_q ? (magnitude(dq_raw[side]) + magnitude(dq_far[side]) + 12'd1) >> 1
                                         : magnitude(dq_raw[side]);
            sides[side]       <= magnitude(side_p_raw[side]) + magnitude(side_q_raw[side]);
            steps[side]       <= magnitude(step_raw[side]);
            long_side_p[side] <= large_p ? (magnitude(side_p_raw[side]) + ((length_p == 7) ? magnitude(tail_p_raw[side]) : 12'd0)
                                            + magnitude(reach_p_raw[side]) + 13'd1) >> 1
                                         : magnitude(side_p_raw[side]);
            long_side_q[side] <= large_q ? (magnitude(side_q_raw[side]) + ((length_q == 7) ? magnitude(tail_q_raw[side]) : 12'd0)
                                            + magnitude(reach_q_raw[side]) + 13'd1) >> 1
                                         : magnitude(side_q_raw[side]);
        end
    end

    // decisions, cycle 3: filter mode and the long filter's limits
    // Each comparison is written as the sign of one sum, so it maps onto one adder tree.
    wire [11:0] tc_step        = (tc5 + 12'd1) >> 1;
    wire [9:0]  side_threshold = (beta + (beta >> 1)) >> 3;
    wire [9:0]  long_beta      = (beta * 3) >> 5;

    wire signed [15:0] long_total  = dp_long[0] + dq_long[0] + dp_long[1] + dq_long[1] - beta;
    wire signed [15:0] short_total = dp[0] + dq[0] + dp[1] + dq[1] - beta;
    wire signed [15:0] p_total     = dp[0] + dp[1] - side_threshold;
    wire signed [15:0] q_total     = dq[0] + dq[1] - side_threshold;

    reg long_line [0:1];
    reg strong_line [0:1];

    always @(*) begin
        for (side = 0; side < 2; side = side + 1) begin
            long_line[side]   = (long_side_p[side] + long_side_q[side] < long_beta)
                             && (2 * (dp_long[side] + dq_long[side]) < (beta >> 4)) && (steps[side] < tc_step);
            strong_line[side] = (sides[side] < (beta >> 3))
                             && (2 * (dp[side] + dq[side]) < (beta >> 2)) && (steps[side] < tc_step);
        end
    end

    wire use_long   = (large_p || large_q) && long_total[15] && long_line[0] && long_line[1];
    wire use_strong = (length_p > 2) && (length_q > 2) && strong_line[0] && strong_line[1];

    reg [1:0]  mode;
    reg        second_p_on;
    reg        second_q_on;
    reg [10:0] limit_long_p [0:6];
    reg [10:0] limit_long_q [0:6];

    wire mode_gate_clk;

    ilf_clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (run[1]),
        .test_enable (scan_en),
        .gated_clk   (mode_gate_clk)
    );

    always @(posedge mode_gate_clk) begin
        if (bs == 2'd0)
            mode <= MODE_NONE;
        else if (use_long)
            mode <= MODE_LONG;
        else if (short_total[15])
            mode <= use_strong ? MODE_STRONG : MODE_WEAK;
        else
            mode <= MODE_NONE;
        second_p_on <= (length_p > 1) && (length_q > 1) && p_total[15];
        second_q_on <= (length_p > 1) && (length_q > 1) && q_total[15];
        for (tap = 0; tap < 7; tap = tap + 1) begin
            limit_long_p[tap] <= long_limit(long_p, tap, tc, tc3, tc5);
            limit_long_q[tap] <= long_limit(long_q, tap, tc, tc3, tc5);
        end
    end

    // line stage 1: prefix sums and weak-filter raw values
    reg  [12:0]        sum_p1 [2:7];
    reg  [12:0]        sum_q1 [2:7];
    reg  signed [11:0] weak_raw1;
    reg  signed [11:0] weak_p_half1;
    reg  signed [11:0] weak_q_half1;
    integer            count;

    function [12:0] side_sum;
        input [159:0] line;
        input         is_p;
        input integer length;
        integer i;
        begin
            side_sum = 13'd0;
            for (i = 0; i < 7; i = i + 1)
                if (i < length)
                    side_sum = side_sum + (is_p ? sample(line, 7 - i) : sample(line, 8 + i));
        end
    endfunction

    wire stage1_gate_clk;

    ilf_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (valid1),
        .test_enable (scan_en),
        .gated_clk   (stage1_gate_clk)
    );

    always @(posedge stage1_gate_clk) begin
        for (count = 2; count < 8; count = count + 1) begin
            sum_p1[count] <= side_sum(line1, 1'b1, count);
            sum_q1[count] <= side_sum(line1, 1'b0, count);
        end
        weak_raw1    <= (9 * (wide(sample(line1, 8)) - wide(sample(line1, 7)))
                       - 3 * (wide(sample(line1, 9)) - wide(sample(line1, 6))) + 13'sd8) >>> 4;
        weak_p_half1 <= $signed({1'b0, ({1'b0, sample(line1, 5)} + sample(line1, 7) + 11'd1) >> 1}) - wide(sample(line1, 6));
        weak_q_half1 <= $signed({1'b0, ({1'b0, sample(line1, 10)} + sample(line1, 8) + 11'd1) >> 1}) - wide(sample(line1, 9));
    end

    // line stage 2: long-filter middle value and references, strong-filter sums
    // middle_case is one-hot: 7 and 7, 5 and 5, 7 and 5, 7 and 3, 3 and 7, the rest
    function [14:0] middle_pick;
        input [5:0]  select;
        input [14:0] case77, case55, case75, case73, case37, case_rest;
        begin
            middle_pick = ({15{select[0]}} & case77) | ({15{select[1]}} & case55) | ({15{select[2]}} & case75)
                        | ({15{select[3]}} & case73) | ({15{select[4]}} & case37) | ({15{select[5]}} & case_rest);
        end
    endfunction

    wire [14:0] middle_operand0 = middle_pick(middle_case, sample(line2, 7), sum_p1[3], sum_p1[2],
                                              sample(line2, 7), sample(line2, 8), {sum_p1[4], 1'b0});
    wire [14:0] middle_operand1 = middle_pick(middle_case, sample(line2, 8), sum_q1[3], sum_q1[2],
                                              sum_p1[7], sum_q1[7], {sum_q1[4], 1'b0});
    wire [14:0] middle_operand2 = middle_pick(middle_case, sum_p1[7], sum_p1[5], sum_p1[6],
                                              {sum_q1[3], 1'b0}, {sum_p1[3], 1'b0}, 15'd0);
    wire [14:0] middle_operand3 = middle_pick(middle_case, sum_q1[7], sum_q1[5], sum_q1[6],
                                              sum_q1[2], sum_p1[2], 15'd0);

    wire [15:0] middle_sum = middle_operand0 + middle_operand1 + middle_operand2 + middle_operand3 + 16'd8;

    wire signed [13:0] tc_signed  = $signed({5'b0, tc});
    wire signed [13:0] weak_delta = (weak_raw1 < -tc_signed) ? -tc_signed : ((weak_raw1 > tc_signed) ? tc_signed : weak_raw1);

    reg  [9:0]         middle2;
    reg  [9:0]         reference_p2;
    reg  [9:0]         reference_q2;
    reg  signed [11:0] weak_raw2;
    reg  signed [9:0]  weak_delta2;
    reg  signed [11:0] weak_p_half2;
    reg  signed [11:0] weak_q_half2;
    reg  [9:0]         strong_raw2 [0:5];

    wire stage2_gate_clk;

    ilf_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid2),
        .test_enable (scan_en),
        .gated_clk   (stage2_gate_clk)
    );

    always @(posedge stage2_gate_clk) begin
        middle2      <= middle_sum >> 4;
        reference_p2 <= (sample(line2, 7 - long_p + 1) + sample(line2, 7 - long_p) + 11'd1) >> 1;
        reference_q2 <= (sample(line2, 8 + long_q - 1) + sample(line2, 8 + long_q) + 11'd1) >> 1;
        weak_raw2    <= weak_raw1;
        weak_delta2  <= weak_delta;
        weak_p_half2 <= weak_p_half1;
        weak_q_half2 <= weak_q_half1;
        strong_raw2[0] <= (sample(line2, 5) + 2 * sample(line2, 6) + 2 * sample(line2, 7)
                          + 2 * sample(line2, 8) + sample(line2, 9) + 13'd4) >> 3;
        strong_raw2[1] <= (sample(line2, 6) + 2 * sample(line2, 7) + 2 * sample(line2, 8)
                          + 2 * sample(line2, 9) + sample(line2, 10) + 13'd4) >> 3;
        strong_raw2[2] <= (sample(line2, 5) + sample(line2, 6) + sample(line2, 7)
                          + sample(line2, 8) + 13'd2) >> 2;
        strong_raw2[3] <= (sample(line2, 7) + sample(line2, 8) + sample(line2, 9)
                          + sample(line2, 10) + 13'd2) >> 2;
        strong_raw2[4] <= (2 * sample(line2, 4) + 3 * sample(line2, 5) + sample(line2, 6)
                          + sample(line2, 7) + sample(line2, 8) + 13'd4) >> 3;
        strong_raw2[5] <= (sample(line2, 7) + sample(line2, 8) + sample(line2, 9)
                          + 3 * sample(line2, 10) + 2 * sample(line2, 11) + 13'd4) >> 3;
    end

    // line stage 3: clipping of the strong values, weak results, long-filter values
    wire [11:0]        weak_size = weak_raw2[11] ? -weak_raw2 : weak_raw2;
    wire signed [12:0] half_tc   = $signed({5'b0, tc[8:1]});
    wire signed [12:0] weak_p1_raw = ($signed({weak_p_half2[11], weak_p_half2}) + weak_delta2) >>> 1;
    wire signed [12:0] weak_q1_raw = ($signed({weak_q_half2[11], weak_q_half2}) - weak_delta2) >>> 1;

    reg  [9:0]         strong_clip3 [0:5];
    reg  [9:0]         weak_p0_3;
    reg  [9:0]         weak_q0_3;
    reg  signed [8:0]  weak_p1_3;
    reg  signed [8:0]  weak_q1_3;
    reg                weak_ok3;
    reg  [9:0]         long_p3 [0:6];
    reg  [9:0]         long_q3 [0:6];

    // (w * middle + (64 - w) * reference + 32) / 64
    function [9:0] long_value;
        input [9:0] middle;
        input [9:0] reference;
        input [5:0] weight;
        reg   [16:0] total;
        begin
            total      = middle * weight + reference * (7'd64 - weight) + 17'd32;
            long_value = total >> 6;
        end
    endfunction

    wire stage3_gate_clk;

    ilf_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (valid3),
        .test_enable (scan_en),
        .gated_clk   (stage3_gate_clk)
    );

    always @(posedge stage3_gate_clk) begin
        strong_clip3[0] <= clip_around($signed({4'b0, strong_raw2[0]}), sample(line3, 7), {1'b0, tc3});
        strong_clip3[1] <= clip_around($signed({4'b0, strong_raw2[1]}), sample(line3, 8), {1'b0, tc3});
        strong_clip3[2] <= clip_around($signed({4'b0, strong_raw2[2]}), sample(line3, 6), {2'b0, tc, 1'b0});
        strong_clip3[3] <= clip_around($signed({4'b0, strong_raw2[3]}), sample(line3, 9), {2'b0, tc, 1'b0});
        strong_clip3[4] <= clip_around($signed({4'b0, strong_raw2[4]}), sample(line3, 5), {3'b0, tc});
        strong_clip3[5] <= clip_around($signed({4'b0, strong_raw2[5]}), sample(line3, 10), {3'b0, tc});
        weak_ok3        <= weak_size < tc10;
        weak_p0_3       <= clip_sample($signed({4'b0, sample(line3, 7)}) + weak_delta2);
        weak_q0_3       <= clip_sample($signed({4'b0, sample(line3, 8)}) - weak_delta2);
        weak_p1_3       <= (weak_p1_raw < -half_tc) ? -half_tc : ((weak_p1_raw > half_tc) ? half_tc : weak_p1_raw);
        weak_q1_3       <= (weak_q1_raw < -half_tc) ? -half_tc : ((weak_q1_raw > half_tc) ? half_tc : weak_q1_raw);
        for (tap = 0; tap < 7; tap = tap + 1) begin
            long_p3[tap] <= long_value(middle2, reference_p2, weight_p[tap]);
            long_q3[tap] <= long_value(middle2, reference_q2, weight_q[tap]);
        end
    end

    // line stage 4: select and write the result line
    reg [159:0] line_result;

    always @(*) begin
        line_result = line4;
        case (mode)
            MODE_WEAK: begin
                if (weak_ok3) begin
                    line_result[70 +: 10] = weak_p0_3;
                    line_result[80 +: 10] = weak_q0_3;
                    if (second_p_on)
                        line_result[60 +: 10] = clip_sample($signed({4'b0, sample(line4, 6)}) + weak_p1_3);
                    if (second_q_on)
                        line_result[90 +: 10] = clip_sample($signed({4'b0, sample(line4, 9)}) + weak_q1_3);
                end
            end
            MODE_STRONG: begin
                line_result[70 +: 10]  = strong_clip3[0];
                line_result[80 +: 10]  = strong_clip3[1];
                line_result[60 +: 10]  = strong_clip3[2];
                line_result[90 +: 10]  = strong_clip3[3];
                line_result[50 +: 10]  = strong_clip3[4];
                line_result[100 +: 10] = strong_clip3[5];
            end
            MODE_LONG: begin
                for (tap = 0; tap < 7; tap = tap + 1) begin
                    if (tap < long_p)
                        line_result[10*(7-tap) +: 10] = clip_around($signed({4'b0, long_p3[tap]}), sample(line4, 7 - tap),
                                                                    {1'b0, limit_long_p[tap]});
                    if (tap < long_q)
                        line_result[10*(8+tap) +: 10] = clip_around($signed({4'b0, long_q3[tap]}), sample(line4, 8 + tap),
                                                                    {1'b0, limit_long_q[tap]});
                end
            end
            default: begin
                line_result = line4;
            end
        endcase
    end

    genvar line_index;
    generate
        for (line_index = 0; line_index < 4; line_index = line_index + 1) begin : g_out
            wire        out_gate_clk;
            reg [159:0] out_line;

            ilf_clock_gate u_out_gate (
                .clk         (clk),
                .enable      (valid4 & pick4[line_index]),
                .test_enable (scan_en),
                .gated_clk   (out_gate_clk)
            );

            always @(posedge out_gate_clk)
                out_line <= line_result;

            assign lines_out[160*line_index +: 160] = out_line;
        end
    endgenerate

endmodule
