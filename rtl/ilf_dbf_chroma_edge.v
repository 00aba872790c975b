// Chroma edge filter for one 4-line segment, taken as two halves of two lines.
// A line holds p3..p0 in samples 0..3 and q0..q3 in samples 4..7. Each half has its own
// strong-filter decision, and the one-sided filter is used when the P side is short, which
// is always the case at a horizontal CTU-row boundary. The segment starts in the cycle of
// start and reads lines_in until it is out, in the sixth cycle.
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

    function [10:0] abs_diff;
        input signed [12:0] value;
        begin
            abs_diff = value[12] ? -value : value;
        end
    endfunction

    function [9:0] clip_around;
        input [12:0] value;
        input [9:0]  center;
        input [8:0]  limit;
        reg signed [12:0] low;
        reg signed [12:0] high;
        begin
            low  = $signed({3'b0, center}) - $signed({4'b0, limit});
            high = $signed({3'b0, center}) + $signed({4'b0, limit});
            if ($signed(value) < low)
                clip_around = low[9:0];
            else if ($signed(value) > high)
                clip_around = high[9:0];
            else
                clip_around = value[9:0];
        end
    endfunction

    // second differences and strong_line_on-filter checks as the decisions see the line
    function [10:0] second_p;
        input [79:0] line;
        input        one_sided;
        reg   [9:0]  far;
        begin
            far      = one_sided ? sample(line, 2) : sample(line, 1);
            second_p = abs_diff($signed({3'b0, far}) - $signed({2'b0, sample(line, 2), 1'b0}) + $signed({3'b0, sample(line, 3)}));
        end
    endfunction

    function [10:0] second_q;
        input [79:0] line;
        begin
            second_q = abs_diff($signed({3'b0, sample(line, 6)}) - $signed({2'b0, sample(line, 5), 1'b0}) + $signed({3'b0, sample(line, 4)}));
        end
    endfunction

    function [11:0] sides;
        input [79:0] line;
        input        one_sided;
        reg   [9:0]  far;
        begin
            far   = one_sided ? sample(line, 2) : sample(line, 0);
            sides = abs_diff($signed({3'b0, far}) - $signed({3'b0, sample(line, 3)}))
                  + abs_diff($signed({3'b0, sample(line, 4)}) - $signed({3'b0, sample(line, 7)}));
        end
    endfunction

    reg [1:0]   bs;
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
                if (step == 3'd5)
                    busy <= 1'b0;
            end
        end
    end

    assign finish = busy && (step == 3'd5);

    wire segment_gate_clk;

    ilf_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (start | core_reset),
        .test_enable (scan_en),
        .gated_clk   (segment_gate_clk)
    );

    always @(posedge segment_gate_clk) begin
        bs       <= edge_info[1:0];
        length_q <= edge_info[7:5];
    end

    wire [2:0] start_length_p = (ctu_boundary && edge_info[4:2] > 1) ? 3'd1 : edge_info[4:2];

    wire large_side     = length_q >= 3;
    wire one_sided = start_length_p < 3;
    wire active    = (bs == 2'd2) || (bs == 2'd1 && large_side);

    wire signed [8:0] tc_sum   = $signed({3'b0, edge_info[13:8]}) + $signed({6'b0, edge_info[1:0], 1'b0}) - 9'sd2
                               + $signed({{4{tc_offset[3]}}, tc_offset, 1'b0});
    wire signed [8:0] beta_sum = $signed({3'b0, edge_info[13:8]}) + $signed({{4{beta_offset[3]}}, beta_offset, 1'b0});
    wire [6:0] tc_index   = tc_sum < 0 ? 7'd0 : (tc_sum > 65 ? 7'd65 : tc_sum[6:0]);
    wire [5:0] beta_index = beta_sum < 0 ? 6'd0 : (beta_sum > 63 ? 6'd63 : beta_sum[5:0]);

    // decisions, both halves
    reg         one_sided_reg;
    reg  [8:0]  tc;
    reg  [8:0]  beta;
    reg  [11:0] d_line [0:3];
    reg  [11:0] side_line [0:3];
    reg  [10:0] step_line [0:3];
    integer     i;

    wire decision_gate_clk;

    ilf_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (start | (busy && step == 3'd1) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (decision_gate_clk)
    );

    always @(posedge decision_gate_clk) begin
        if (start) begin
            one_sided_reg <= one_sided;
            tc   <= tc_table(tc_index);
            beta <= {beta_table(beta_index), 2'b00};
            for (i = 0; i < 4; i = i + 1) begin
                d_line[i]    <= second_p(lines_in[80*i +: 80], one_sided) + second_q(lines_in[80*i +: 80]);
                side_line[i] <= sides(lines_in[80*i +: 80], one_sided);
                step_line[i] <= abs_diff($signed({3'b0, sample(lines_in[80*i +: 80], 3)}) - $signed({3'b0, sample(lines_in[80*i +: 80], 4)}));
            end
        end
    end

    wire [11:0] tc_step = (5 * tc + 1) >> 1;
    wire [12:0] d_half0 = d_line[0] + d_line[1];
    wire [12:0] d_half1 = d_line[2] + d_line[3];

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

    reg strong_half0;
    reg strong_half1;
    reg filter_on;

    always @(posedge decision_gate_clk) begin
        if (busy && step == 3'd1) begin
            filter_on     <= active;
            strong_half0       <= large_side && (d_half0 < beta)
                           && line_strong(d_line[0], side_line[0], step_line[0], beta, tc_step)
                           && line_strong(d_line[1], side_line[1], step_line[1], beta, tc_step);
            strong_half1       <= large_side && (d_half1 < beta)
                           && line_strong(d_line[2], side_line[2], step_line[2], beta, tc_step)
                           && line_strong(d_line[3], side_line[3], step_line[3], beta, tc_step);
        end
    end

    // one line a cycle
    wire [1:0]  line_select = step[1:0] - 2'd2;
    wire [79:0] line = lines_in[80*line_select +: 80];
    wire        strong_line_on = line_select[1] ? strong_half1 : strong_half0;

    wire [9:0] p3 = sample(line, 0);
    wire [9:0] p2 = sample(line, 1);
    wire [9:0] p1 = sample(line, 2);
    wire [9:0] p0 = sample(line, 3);
    wire [9:0] q0 = sample(line, 4);
    wire [9:0] q1 = sample(line, 5);
    wire [9:0] q2 = sample(line, 6);
    wire [9:0] q3 = sample(line, 7);

    wire [12:0] one_p0 = (3 * p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3;
    wire [12:0] one_q0 = (2 * p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3;
    wire [12:0] two_p2 = (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3;
    wire [12:0] two_p1 = (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3;
    wire [12:0] two_p0 = (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3;
    wire [12:0] two_q0 = (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3;
    wire [12:0] both_q1 = (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3;
    wire [12:0] both_q2 = (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3;

    wire signed [13:0] weak_raw = (4 * ($signed({4'b0, q0}) - $signed({4'b0, p0})) + $signed({4'b0, p1}) - $signed({4'b0, q1}) + 4) >>> 3;
    wire signed [13:0] tc_signed = $signed({5'b0, tc});
    wire signed [13:0] weak_delta = (weak_raw < -tc_signed) ? -tc_signed : ((weak_raw > tc_signed) ? tc_signed : weak_raw);
    wire signed [13:0] weak_p0 = $signed({4'b0, p0}) + weak_delta;
    wire signed [13:0] weak_q0 = $signed({4'b0, q0}) - weak_delta;

    reg [79:0] line_result;

    always @(*) begin
        line_result = line;
        if (filter_on) begin
            if (strong_line_on) begin
                if (one_sided_reg) begin
                    line_result[30 +: 10] = clip_around(one_p0, p0, tc);
                    line_result[40 +: 10] = clip_around(one_q0, q0, tc);
                end else begin
                    line_result[10 +: 10] = clip_around(two_p2, p2, tc);
                    line_result[20 +: 10] = clip_around(two_p1, p1, tc);
                    line_result[30 +: 10] = clip_around(two_p0, p0, tc);
                    line_result[40 +: 10] = clip_around(two_q0, q0, tc);
                end
                line_result[50 +: 10] = clip_around(both_q1, q1, tc);
                line_result[60 +: 10] = clip_around(both_q2, q2, tc);
            end else begin
                line_result[30 +: 10] = weak_p0 < 0 ? 10'd0 : (weak_p0 > 1023 ? 10'd1023 : weak_p0[9:0]);
                line_result[40 +: 10] = weak_q0 < 0 ? 10'd0 : (weak_q0 > 1023 ? 10'd1023 : weak_q0[9:0]);
            end
        end
    end

    // lines 0 to 2 wait for line 3, which leaves straight from the filter
    reg [239:0] lines_held;

    wire line_gate_clk;

    ilf_clock_gate u_line_gate (
        .clk         (clk),
        .enable      ((busy && step >= 3'd2 && step <= 3'd4) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (line_gate_clk)
    );

    always @(posedge line_gate_clk) begin
        if (busy && step >= 3'd2 && step <= 3'd4)
            lines_held[80*line_select +: 80] <= line_result;
    end

    assign lines_out = {line_result, lines_held};

endmodule
