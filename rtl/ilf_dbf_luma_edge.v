// Luma edge filter for one 4-line segment: decisions, weak, strong and long filters.
// A line holds p7..p0 in samples 0..7 and q0..q7 in samples 8..15. The segment starts in
// the cycle of start, reading lines_in directly, so the caller holds lines_in for four
// cycles. Decisions take lines 0 and 3 in the first two cycles while the lines enter a
// four-stage pipeline one a cycle, and the whole segment is out in the seventh cycle.
module ilf_dbf_luma_edge (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         start,
    input  wire [639:0] lines_in,
    input  wire [13:0]  edge_info,
    input  wire [3:0]   beta_offset,
    input  wire [3:0]   tc_offset,
    input  wire         ctu_boundary,
    input  wire         short_only,
    output wire         finish,
    output wire [639:0] lines_out
);

    localparam MODE_NONE   = 2'd0;
    localparam MODE_WEAK   = 2'd1;
    localparam MODE_STRONG = 2'd2;
    localparam MODE_LONG   = 2'd3;

    // tC and beta tables, 10-bit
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

    function [10:0] abs_diff;
        input signed [12:0] value;
        begin
            abs_diff = value[12] ? -value : value;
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

    function [9:0] clip_around;
        input signed [13:0] value;
        input [9:0]         center;
        input [11:0]        limit;
        reg signed [13:0] low;
        reg signed [13:0] high;
        begin
            low  = $signed({4'b0, center}) - $signed({2'b0, limit});
            high = $signed({4'b0, center}) + $signed({2'b0, limit});
            if (value < low)
                clip_around = low[9:0];
            else if (value > high)
                clip_around = high[9:0];
            else
                clip_around = value[9:0];
        end
    endfunction

    function [10:0] half_sum;
        input [9:0] first;
        input [9:0] second;
        reg   [10:0] total;
        begin
            total    = first + second + 11'd1;
            half_sum = total >> 1;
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

    function [2:0] long_tc_factor;
        input [2:0] length;
        input integer k;
        begin
            if (length == 3)
                long_tc_factor = (k == 0) ? 6 : (k == 1) ? 4 : 2;
            else if (k >= 5)
                long_tc_factor = 1;
            else
                long_tc_factor = 6 - k;
        end
    endfunction

    // segment registers
    reg [1:0]   bs;
    reg [2:0]   length_p;
    reg [2:0]   length_q;
    reg [2:0]   step;
    reg         busy;

    always @(posedge clk) begin
        if (core_reset) begin
            busy <= 1'b0;
            step <= 3'd0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                step <= 3'd1;
            end else if (busy) begin
                step <= step + 3'd1;
                if (step == 3'd6)
                    busy <= 1'b0;
            end
        end
    end

    wire [2:0] phase = start ? 3'd0 : step;

    assign finish = busy && (step == 3'd6);

    // lengths after the CTU-row and short-edge limits
    wire [2:0] limit_p = (short_only || ctu_boundary) && (edge_info[4:2] > 3) ? 3'd3 : edge_info[4:2];
    wire [2:0] limit_q = short_only && (edge_info[7:5] > 3) ? 3'd3 : edge_info[7:5];

    wire segment_gate_clk;

    ilf_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (start | core_reset),
        .test_enable (scan_en),
        .gated_clk   (segment_gate_clk)
    );

    always @(posedge segment_gate_clk) begin
        bs       <= edge_info[1:0];
        length_p <= limit_p;
        length_q <= limit_q;
    end

    // thresholds and first decision stage, read from the ports in the start cycle
    wire        large_p = length_p > 3;
    wire        large_q = length_q > 3;
    wire        start_large_p = limit_p > 3;
    wire        start_large_q = limit_q > 3;
    wire [2:0]  long_p  = start_large_p ? ((limit_p == 7) ? 3'd7 : 3'd5) : 3'd3;
    wire [2:0]  long_q  = start_large_q ? ((limit_q == 7) ? 3'd7 : 3'd5) : 3'd3;

    wire signed [8:0] tc_sum   = $signed({3'b0, edge_info[13:8]}) + $signed({6'b0, edge_info[1:0], 1'b0}) - 9'sd2
                               + $signed({{4{tc_offset[3]}}, tc_offset, 1'b0});
    wire signed [8:0] beta_sum = $signed({3'b0, edge_info[13:8]}) + $signed({{4{beta_offset[3]}}, beta_offset, 1'b0});
    wire [6:0] tc_index   = tc_sum < 0 ? 7'd0 : (tc_sum > 65 ? 7'd65 : tc_sum[6:0]);
    wire [5:0] beta_index = beta_sum < 0 ? 6'd0 : (beta_sum > 63 ? 6'd63 : beta_sum[5:0]);

    wire [159:0] first_line = lines_in[159:0];
    wire [159:0] last_line  = lines_in[639:480];

    reg [8:0]  tc;
    reg [8:0]  beta;
    reg [10:0] dp0, dq0, dp3, dq3;
    reg [10:0] dp0_ext, dq0_ext, dp3_ext, dq3_ext;
    reg [11:0] side_p0, side_q0, side_p3, side_q3;
    reg [11:0] long_side_p0, long_side_q0, long_side_p3, long_side_q3;
    reg [10:0] step0, step3;
    reg [2:0]  mode_long_p;
    reg [2:0]  mode_long_q;

    function [11:0] long_side;
        input [159:0] line;
        input         large_side;
        input [2:0]   length;
        input         is_p;
        reg   [12:0]  base;
        reg   [12:0]  far;
        begin
            if (is_p) begin
                base = abs_diff($signed({3'b0, sample(line, 4)}) - $signed({3'b0, sample(line, 7)}));
                if (length == 7)
                    base = base + abs_diff($signed({3'b0, sample(line, 3)}) - $signed({3'b0, sample(line, 2)})
                                           - $signed({3'b0, sample(line, 1)}) + $signed({3'b0, sample(line, 0)}));
                far = abs_diff($signed({3'b0, sample(line, 4)}) - $signed({3'b0, sample(line, 7 - length)}));
            end else begin
                base = abs_diff($signed({3'b0, sample(line, 11)}) - $signed({3'b0, sample(line, 8)}));
                if (length == 7)
                    base = base + abs_diff($signed({3'b0, sample(line, 12)}) - $signed({3'b0, sample(line, 13)})
                                           - $signed({3'b0, sample(line, 14)}) + $signed({3'b0, sample(line, 15)}));
                far = abs_diff($signed({3'b0, sample(line, 11)}) - $signed({3'b0, sample(line, 8 + length)}));
            end
            if (large_side)
                long_side = (base + far + 1) >> 1;
            else
                long_side = base;
        end
    endfunction

    function [10:0] second_p;
        input [159:0] line;
        input integer near;
        begin
            second_p = abs_diff($signed({3'b0, sample(line, 7 - near - 2)}) - $signed({2'b0, sample(line, 7 - near - 1), 1'b0})
                                + $signed({3'b0, sample(line, 7 - near)}));
        end
    endfunction

    function [10:0] second_q;
        input [159:0] line;
        input integer near;
        begin
            second_q = abs_diff($signed({3'b0, sample(line, 8 + near)}) - $signed({2'b0, sample(line, 8 + near + 1), 1'b0})
                                + $signed({3'b0, sample(line, 8 + near + 2)}));
        end
    endfunction

    wire decision_gate_clk;

    ilf_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (start | (busy && step == 3'd1) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (decision_gate_clk)
    );

    always @(posedge decision_gate_clk) begin
        if (start) begin
            tc            <= tc_table(tc_index);
            beta          <= {beta_table(beta_index), 2'b00};
            dp0           <= second_p(first_line, 0);
            dq0           <= second_q(first_line, 0);
            dp3           <= second_p(last_line, 0);
            dq3           <= second_q(last_line, 0);
            dp0_ext       <= second_p(first_line, 3);
            dq0_ext       <= second_q(first_line, 3);
            dp3_ext       <= second_p(last_line, 3);
            dq3_ext       <= second_q(last_line, 3);
            side_p0       <= abs_diff($signed({3'b0, sample(first_line, 4)}) - $signed({3'b0, sample(first_line, 7)}));
            side_q0       <= abs_diff($signed({3'b0, sample(first_line, 11)}) - $signed({3'b0, sample(first_line, 8)}));
            side_p3       <= abs_diff($signed({3'b0, sample(last_line, 4)}) - $signed({3'b0, sample(last_line, 7)}));
            side_q3       <= abs_diff($signed({3'b0, sample(last_line, 11)}) - $signed({3'b0, sample(last_line, 8)}));
            long_side_p0  <= long_side(first_line, start_large_p, limit_p, 1'b1);
            long_side_q0  <= long_side(first_line, start_large_q, limit_q, 1'b0);
            long_side_p3  <= long_side(last_line, start_large_p, limit_p, 1'b1);
            long_side_q3  <= long_side(last_line, start_large_q, limit_q, 1'b0);
            step0         <= abs_diff($signed({3'b0, sample(first_line, 7)}) - $signed({3'b0, sample(first_line, 8)}));
            step3         <= abs_diff($signed({3'b0, sample(last_line, 7)}) - $signed({3'b0, sample(last_line, 8)}));
            mode_long_p   <= long_p;
            mode_long_q   <= long_q;
        end
    end

    // second decision stage
    wire [11:0] dp0_long = large_p ? ((dp0 + dp0_ext + 1) >> 1) : dp0;
    wire [11:0] dp3_long = large_p ? ((dp3 + dp3_ext + 1) >> 1) : dp3;
    wire [11:0] dq0_long = large_q ? ((dq0 + dq0_ext + 1) >> 1) : dq0;
    wire [11:0] dq3_long = large_q ? ((dq3 + dq3_ext + 1) >> 1) : dq3;
    wire [13:0] d_long   = dp0_long + dq0_long + dp3_long + dq3_long;
    wire [13:0] d_short  = dp0 + dq0 + dp3 + dq3;
    wire [13:0] d_long0  = dp0_long + dq0_long;
    wire [13:0] d_long3  = dp3_long + dq3_long;
    wire [13:0] d_short0 = dp0 + dq0;
    wire [13:0] d_short3 = dp3 + dq3;
    wire [13:0] d_p      = dp0 + dp3;
    wire [13:0] d_q      = dq0 + dq3;
    wire [13:0] long_sides0 = long_side_p0 + long_side_q0;
    wire [13:0] long_sides3 = long_side_p3 + long_side_q3;
    wire [13:0] sides0   = side_p0 + side_q0;
    wire [13:0] sides3   = side_p3 + side_q3;
    wire [11:0] tc_step  = (5 * tc + 1) >> 1;
    wire [9:0]  side_threshold = (beta + (beta >> 1)) >> 3;

    wire long_line0 = (long_sides0 < ((beta * 3) >> 5)) && (2 * d_long0 < (beta >> 4)) && (step0 < tc_step);
    wire long_line3 = (long_sides3 < ((beta * 3) >> 5)) && (2 * d_long3 < (beta >> 4)) && (step3 < tc_step);
    wire use_long   = (large_p || large_q) && (d_long < beta) && long_line0 && long_line3;

    wire strong_line0 = (sides0 < (beta >> 3)) && (2 * d_short0 < (beta >> 2)) && (step0 < tc_step);
    wire strong_line3 = (sides3 < (beta >> 3)) && (2 * d_short3 < (beta >> 2)) && (step3 < tc_step);
    wire use_strong   = (length_p > 2) && (length_q > 2) && strong_line0 && strong_line3;

    reg [1:0] mode;
    reg       second_p_on;
    reg       second_q_on;

    always @(posedge decision_gate_clk) begin
        if (busy && step == 3'd1) begin
            if (bs == 2'd0)
                mode <= MODE_NONE;
            else if (use_long)
                mode <= MODE_LONG;
            else if (d_short < beta)
                mode <= use_strong ? MODE_STRONG : MODE_WEAK;
            else
                mode <= MODE_NONE;
            second_p_on <= (length_p > 1) && (length_q > 1) && (d_p < side_threshold);
            second_q_on <= (length_p > 1) && (length_q > 1) && (d_q < side_threshold);
        end
    end

    // line pipeline
    wire line_gate_clk;

    ilf_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (start | busy | core_reset),
        .test_enable (scan_en),
        .gated_clk   (line_gate_clk)
    );

    wire [1:0]   line_select = phase[1:0];
    wire [159:0] line_enter  = lines_in[160*line_select +: 160];

    // stage 1: prefix sums and short-filter raw values
    reg  [159:0] line1;
    reg  [12:0]  sum_p1 [1:7];
    reg  [12:0]  sum_q1 [1:7];
    reg  signed [14:0] weak_raw1;
    reg  signed [11:0] weak_p_half;
    reg  signed [11:0] weak_q_half;
    reg  [9:0]   strong_stage1 [0:5];

    integer k;
    integer stage3_index;
    integer prefix_index;
    integer tap;
    reg [12:0] prefix_p [1:7];
    reg [12:0] prefix_q [1:7];

    always @(*) begin
        prefix_p[1] = sample(line_enter, 7);
        prefix_q[1] = sample(line_enter, 8);
        for (prefix_index = 2; prefix_index < 8; prefix_index = prefix_index + 1) begin
            prefix_p[prefix_index] = prefix_p[prefix_index - 1] + sample(line_enter, 8 - prefix_index);
            prefix_q[prefix_index] = prefix_q[prefix_index - 1] + sample(line_enter, 7 + prefix_index);
        end
    end

    always @(posedge line_gate_clk) begin
        line1 <= line_enter;
        for (k = 1; k < 8; k = k + 1) begin
            sum_p1[k] <= prefix_p[k];
            sum_q1[k] <= prefix_q[k];
        end
        weak_raw1 <= (9 * ($signed({5'b0, sample(line_enter, 8)}) - $signed({5'b0, sample(line_enter, 7)}))
                    - 3 * ($signed({5'b0, sample(line_enter, 9)}) - $signed({5'b0, sample(line_enter, 6)})) + 8) >>> 4;
        weak_p_half   <= $signed({1'b0, half_sum(sample(line_enter, 5), sample(line_enter, 7))}) - $signed({2'b0, sample(line_enter, 6)});
        weak_q_half   <= $signed({1'b0, half_sum(sample(line_enter, 10), sample(line_enter, 8))}) - $signed({2'b0, sample(line_enter, 9)});
        strong_stage1[0] <= (sample(line_enter, 5) + 2 * sample(line_enter, 6) + 2 * sample(line_enter, 7)
                     + 2 * sample(line_enter, 8) + sample(line_enter, 9) + 13'd4) >> 3;
        strong_stage1[1] <= (sample(line_enter, 6) + 2 * sample(line_enter, 7) + 2 * sample(line_enter, 8)
                     + 2 * sample(line_enter, 9) + sample(line_enter, 10) + 13'd4) >> 3;
        strong_stage1[2] <= (sample(line_enter, 5) + sample(line_enter, 6) + sample(line_enter, 7)
                     + sample(line_enter, 8) + 13'd2) >> 2;
        strong_stage1[3] <= (sample(line_enter, 7) + sample(line_enter, 8) + sample(line_enter, 9)
                     + sample(line_enter, 10) + 13'd2) >> 2;
        strong_stage1[4] <= (2 * sample(line_enter, 4) + 3 * sample(line_enter, 5) + sample(line_enter, 6)
                     + sample(line_enter, 7) + sample(line_enter, 8) + 13'd4) >> 3;
        strong_stage1[5] <= (sample(line_enter, 7) + sample(line_enter, 8) + sample(line_enter, 9)
                     + 3 * sample(line_enter, 10) + 2 * sample(line_enter, 11) + 13'd4) >> 3;
    end

    // stage 2: long-filter references, weak deltas, strong clipping
    reg [14:0] middle_operand [0:3];

    always @(*) begin
        if (mode_long_p == 7 && mode_long_q == 7) begin
            middle_operand[0] = sample(line1, 7);
            middle_operand[1] = sample(line1, 8);
            middle_operand[2] = sum_p1[7];
            middle_operand[3] = sum_q1[7];
        end else if (mode_long_p == 5 && mode_long_q == 5) begin
            middle_operand[0] = sum_p1[3];
            middle_operand[1] = sum_q1[3];
            middle_operand[2] = sum_p1[5];
            middle_operand[3] = sum_q1[5];
        end else if ((mode_long_p == 7 && mode_long_q == 5) || (mode_long_p == 5 && mode_long_q == 7)) begin
            middle_operand[0] = sum_p1[2];
            middle_operand[1] = sum_q1[2];
            middle_operand[2] = sum_p1[6];
            middle_operand[3] = sum_q1[6];
        end else if (mode_long_p == 7) begin
            middle_operand[0] = sample(line1, 7);
            middle_operand[1] = sum_p1[7];
            middle_operand[2] = {sum_q1[3], 1'b0};
            middle_operand[3] = sum_q1[2];
        end else if (mode_long_q == 7) begin
            middle_operand[0] = sample(line1, 8);
            middle_operand[1] = sum_q1[7];
            middle_operand[2] = {sum_p1[3], 1'b0};
            middle_operand[3] = sum_p1[2];
        end else begin
            middle_operand[0] = {sum_p1[4], 1'b0};
            middle_operand[1] = {sum_q1[4], 1'b0};
            middle_operand[2] = 0;
            middle_operand[3] = 0;
        end
    end

    reg  [159:0] line2;
    reg  [9:0]   middle2;
    reg  [9:0]   reference_p2;
    reg  [9:0]   reference_q2;
    reg  [9:0]   weak_stage2 [0:3];
    reg          weak_ok2;
    reg  [9:0]   strong_stage2 [0:5];

    wire [15:0] middle_sum = middle_operand[0] + middle_operand[1] + middle_operand[2] + middle_operand[3] + 16'd8;
    wire signed [14:0] tc_signed = $signed({6'b0, tc});
    wire signed [14:0] weak_delta = (weak_raw1 < -tc_signed) ? -tc_signed : ((weak_raw1 > tc_signed) ? tc_signed : weak_raw1);
    wire signed [14:0] half_tc = $signed({7'b0, tc[8:1]});
    wire signed [14:0] weak_p_raw = ($signed({{3{weak_p_half[11]}}, weak_p_half}) + weak_delta) >>> 1;
    wire signed [14:0] weak_q_raw = ($signed({{3{weak_q_half[11]}}, weak_q_half}) - weak_delta) >>> 1;
    wire signed [14:0] weak_p_delta = (weak_p_raw < -half_tc) ? -half_tc : ((weak_p_raw > half_tc) ? half_tc : weak_p_raw);
    wire signed [14:0] weak_q_delta = (weak_q_raw < -half_tc) ? -half_tc : ((weak_q_raw > half_tc) ? half_tc : weak_q_raw);
    wire [14:0] weak_magnitude = weak_raw1[14] ? -weak_raw1 : weak_raw1;

    always @(posedge line_gate_clk) begin
        line2        <= line1;
        middle2      <= middle_sum >> 4;
        reference_p2 <= (sample(line1, 7 - mode_long_p + 1) + sample(line1, 7 - mode_long_p) + 11'd1) >> 1;
        reference_q2 <= (sample(line1, 8 + mode_long_q - 1) + sample(line1, 8 + mode_long_q) + 11'd1) >> 1;
        weak_ok2     <= weak_magnitude < 10 * tc;
        weak_stage2[0]     <= clip_sample($signed({4'b0, sample(line1, 7)}) + weak_delta);
        weak_stage2[1]     <= clip_sample($signed({4'b0, sample(line1, 8)}) - weak_delta);
        weak_stage2[2]     <= clip_sample($signed({4'b0, sample(line1, 6)}) + weak_p_delta);
        weak_stage2[3]     <= clip_sample($signed({4'b0, sample(line1, 9)}) + weak_q_delta);
        strong_stage2[0]   <= clip_around($signed({4'b0, strong_stage1[0]}), sample(line1, 7), 3 * tc);
        strong_stage2[1]   <= clip_around($signed({4'b0, strong_stage1[1]}), sample(line1, 8), 3 * tc);
        strong_stage2[2]   <= clip_around($signed({4'b0, strong_stage1[2]}), sample(line1, 6), 2 * tc);
        strong_stage2[3]   <= clip_around($signed({4'b0, strong_stage1[3]}), sample(line1, 9), 2 * tc);
        strong_stage2[4]   <= clip_around($signed({4'b0, strong_stage1[4]}), sample(line1, 5), {3'b0, tc});
        strong_stage2[5]   <= clip_around($signed({4'b0, strong_stage1[5]}), sample(line1, 10), {3'b0, tc});
    end

    // stage 3: long-filter taps
    reg  [159:0] line3;
    reg  signed [13:0] long_p3 [0:6];
    reg  signed [13:0] long_q3 [0:6];
    reg  [9:0]   weak_stage3 [0:3];
    reg          weak_ok3;
    reg  [9:0]   strong_stage3 [0:5];

    wire signed [11:0] difference_p = $signed({2'b0, middle2}) - $signed({2'b0, reference_p2});
    wire signed [11:0] difference_q = $signed({2'b0, middle2}) - $signed({2'b0, reference_q2});

    always @(posedge line_gate_clk) begin
        line3    <= line2;
        weak_ok3 <= weak_ok2;
        for (stage3_index = 0; stage3_index < 4; stage3_index = stage3_index + 1)
            weak_stage3[stage3_index] <= weak_stage2[stage3_index];
        for (stage3_index = 0; stage3_index < 6; stage3_index = stage3_index + 1)
            strong_stage3[stage3_index] <= strong_stage2[stage3_index];
        for (stage3_index = 0; stage3_index < 7; stage3_index = stage3_index + 1) begin
            long_p3[stage3_index] <= $signed({4'b0, reference_p2})
                + (($signed({{6{difference_p[11]}}, difference_p}) * $signed({1'b0, long_weight(mode_long_p, stage3_index)}) + 18'sd32) >>> 6);
            long_q3[stage3_index] <= $signed({4'b0, reference_q2})
                + (($signed({{6{difference_q[11]}}, difference_q}) * $signed({1'b0, long_weight(mode_long_q, stage3_index)}) + 18'sd32) >>> 6);
        end
    end

    // stage 4: clip and select
    reg [159:0] line_result;

    always @(*) begin
        line_result = line3;
        tap         = 0;
        case (mode)
            MODE_WEAK: begin
                if (weak_ok3) begin
                    line_result[70 +: 10] = weak_stage3[0];
                    line_result[80 +: 10] = weak_stage3[1];
                    if (second_p_on)
                        line_result[60 +: 10] = weak_stage3[2];
                    if (second_q_on)
                        line_result[90 +: 10] = weak_stage3[3];
                end
            end
            MODE_STRONG: begin
                line_result[70 +: 10]  = strong_stage3[0];
                line_result[80 +: 10]  = strong_stage3[1];
                line_result[60 +: 10]  = strong_stage3[2];
                line_result[90 +: 10]  = strong_stage3[3];
                line_result[50 +: 10]  = strong_stage3[4];
                line_result[100 +: 10] = strong_stage3[5];
            end
            MODE_LONG: begin
                for (tap = 0; tap < 7; tap = tap + 1) begin
                    if (tap < mode_long_p)
                        line_result[10*(7-tap) +: 10] = clip_around(long_p3[tap], sample(line3, 7 - tap),
                                                                    (tc * long_tc_factor(mode_long_p, tap)) >> 1);
                    if (tap < mode_long_q)
                        line_result[10*(8+tap) +: 10] = clip_around(long_q3[tap], sample(line3, 8 + tap),
                                                                    (tc * long_tc_factor(mode_long_q, tap)) >> 1);
                end
            end
            default: begin
                line_result = line3;
            end
        endcase
    end

    // lines 0 to 2 wait for line 3, which leaves straight from the last stage
    reg [479:0] lines_held;

    always @(posedge line_gate_clk) begin
        if (step >= 3'd3 && step <= 3'd5)
            lines_held[160*(step - 3'd3) +: 160] <= line_result;
    end

    assign lines_out = {line_result, lines_held};

endmodule
