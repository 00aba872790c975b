// ALF classification of 4x4 luma blocks
//
// Each tick takes the Laplacians of the two luma positions between the newest
// SAO pairs on one centre row, keeps those on the subsampling checkerboard,
// and sums them by block column. A block's sum for the row is pushed into a
// rotating store per block-row parity once both of its column quarters are
// complete, and the last centre row of a block row turns the sums into class
// and transpose index. Rows beyond the picture and beyond the virtual
// boundary are handled by repeating or leaving out centre rows. The work is
// spread over four tick stages (Laplacians, row contributions, column sums,
// block-row sums) and three more for the class.
module ilf_alf_cls (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire [2:0]   line_length,
    input  wire [25:0]  position,
    input  wire [25:0]  sao_position,
    input  wire [63:0]  geometry_a,
    input  wire [63:0]  geometry_b,
    input  wire [119:0] class_rows,
    input  wire [299:0] class_lag,
    input  wire         ahead_buffer,
    input  wire [4:0]   ahead_block,
    output wire [4:0]   ahead_class,
    output wire [1:0]   ahead_transpose
);

    wire [5:0]   column  = sao_position[5:0];
    wire [2:0]   length  = line_length;

    // centre row and its unit, worked out one tick early and registered
    // unit of the stage, registered one tick ahead
    wire       unit_slot;
    wire [6:0] unit_row;
    wire       unit_live;
    wire [5:0] early_column;

    ilf_back_unit #(.LAST_INSIDE(66), .LAST_EXTRA(6)) u_unit (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .tick       (tick),
        .position   (position),
        .geometry_a (geometry_a),
        .geometry_b (geometry_b),
        .slot       (unit_slot),
        .row        (unit_row),
        .live       (unit_live),
        .column     (early_column),
        .next_slot  (),
        .next_row   (),
        .next_live  ()
    );

    wire [63:0] geometry = unit_slot ? geometry_b : geometry_a;

    wire        first_row = geometry[47];
    wire        last_row  = geometry[48];
    wire        last_col  = geometry[49];
    wire        first_col = geometry[50];
    wire [6:0]  unit_h    = geometry[57:51];
    wire        boundary  = geometry[62];

    // centre row index from the top of the unit's region rows (row 64r-4)
    wire [6:0]  centre       = unit_row - 7'd3;
    wire [6:0]  first_centre = first_row ? 7'd4 : 7'd0;
    wire [6:0]  last_centre  = last_row ? unit_h + 7'd3 : 7'd63;
    wire        active = unit_live && (unit_row >= 7'd3) && (centre >= first_centre)
                         && (centre <= last_centre);

    wire signed [14:0] left_column = first_col ? 15'sd0 : $signed({2'b00, geometry[37:32], 6'd0}) - 15'sd8;
    wire signed [14:0] position_p  = left_column - 15'sd3 + $signed({8'd0, early_column, 1'b0});
    wire signed [14:0] width       = $signed({2'b00, geometry[12:0]});

    function [1:0] clamp_index;
        input integer index;
        input signed [14:0] p;
        input signed [14:0] w;
        integer target;
        begin
            target = index;
            if (p - 1 + index < 0) begin
                target = 1 - p;
            end
            if (p - 1 + index > w - 1) begin
                target = w - p;
            end
            clamp_index = target[1:0];
        end
    endfunction

    wire [5:0] unit_w = geometry[43:38] - 6'd8;
    wire [4:0] block_high = (centre + 7'd2) >> 2;
    wire [4:0] block_low  = block_high - 5'd1;

    function [1:0] bank_mode;
        input [4:0] block;
        input [6:0] c;
        input       is_active;
        input       first_row_unit;
        input       boundary_unit;
        begin
            // 0 keep, 1 add, 2 start
            bank_mode = 2'd1;
            if (!is_active) begin
                bank_mode = 2'd0;
            end else if (boundary_unit && block == 5'd15 && c >= 7'd64) begin
                bank_mode = 2'd0;
            end else if (block == 5'd16 && c < 7'd64) begin
                bank_mode = 2'd0;
            end else if ({block, 2'b00} == c + 7'd2) begin
                bank_mode = 2'd2;
            end else if (!first_row_unit && block == 5'd0 && c == 7'd0) begin
                bank_mode = 2'd2;
            end else if (first_row_unit && block == 5'd1 && c == 7'd4) begin
                bank_mode = 2'd2;
            end else if (block == 5'd16 && c == 7'd64) begin
                bank_mode = 2'd2;
            end
        end
    endfunction

    reg        k_active;
    reg        k_centre_odd;
    reg        k_phantom;
    reg        k_up_is_centre;
    reg        k_down_is_centre;
    reg        k_lag_used;
    reg        k_left_second;
    reg        k_right_edge;
    reg        k_quiet;
    reg [7:0]  k_source;
    reg [1:0]  k_mode_high;
    reg [1:0]  k_mode_low;
    reg        k_high_odd;
    reg        k_finish_row;
    reg        k_scale;

    wire window_gated_clk;

    ilf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (window_gated_clk)
    );

    integer i;

    always @(posedge window_gated_clk) begin
        k_active         <= active;
        k_centre_odd     <= ~unit_row[0];
        k_phantom        <= (first_row && centre == 7'd4) || (last_row && centre == last_centre);
        k_up_is_centre   <= (centre == 7'd0) || (centre == 7'd64) || (first_row && centre == 7'd4);
        k_down_is_centre <= (boundary && centre == 7'd63) || (last_row && centre == last_centre);
        k_lag_used       <= active && !first_col;
        k_left_second    <= first_col && (early_column == 6'd1);
        k_right_edge     <= last_col && (early_column == unit_w + 6'd5);
        k_quiet          <= !active || (first_col && early_column == 6'd0)
                            || (last_col && early_column > unit_w + 6'd5);
        for (i = 0; i < 4; i = i + 1) begin
            k_source[2*i +: 2] <= clamp_index(i, position_p, width);
        end
        k_mode_high      <= bank_mode(block_high, centre, active, first_row, boundary);
        k_mode_low       <= bank_mode(block_low, centre, active, first_row, boundary);
        k_high_odd       <= block_high[0];
        k_finish_row     <= (centre == {block_low, 2'b00} + 7'd5)
                            || (boundary && block_low == 5'd15 && centre == 7'd63)
                            || (last_row && centre == last_centre);
        k_scale          <= (block_low == 5'd0) || (boundary && block_low == 5'd15)
                            || (last_row && unit_h[6] && block_low == 5'd16);
    end

    // window of the three rows, clamped to the picture
    wire [9:0] raw [0:2][0:3];
    wire [9:0] win [0:2][0:3];

    genvar k;
    genvar c;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_raw
            for (c = 0; c < 4; c = c + 1) begin : g_raw_col
                assign raw[k][c] = class_rows[40*k+10*c +: 10];
            end
        end
        for (c = 0; c < 4; c = c + 1) begin : g_clamp
            wire [1:0] source = k_source[2*c +: 2];
            assign win[0][c] = raw[k_down_is_centre ? 1 : 0][source];
            assign win[1][c] = raw[1][source];
            assign win[2][c] = raw[k_up_is_centre ? 1 : 2][source];
        end
    endgenerate

    // Laplacians at P and P+1
    wire [43:0] lap_p;
    wire [43:0] lap_p1;

    ilf_alf_cls_lap u_lap_p (
        .center     (win[1][1]),
        .left       (win[1][0]),
        .right      (win[1][2]),
        .up         (win[2][1]),
        .down       (win[0][1]),
        .up_left    (win[2][0]),
        .up_right   (win[2][2]),
        .down_left  (win[0][0]),
        .down_right (win[0][2]),
        .gradients  (lap_p)
    );

    ilf_alf_cls_lap u_lap_p1 (
        .center     (win[1][2]),
        .left       (win[1][1]),
        .right      (win[1][3]),
        .up         (win[2][2]),
        .down       (win[0][2]),
        .up_left    (win[2][1]),
        .up_right   (win[2][3]),
        .down_left  (win[0][1]),
        .down_right (win[0][3]),
        .gradients  (lap_p1)
    );

    // Laplacians of the seven positions left of the unit, from the lag
    wire [9:0] lag_sample [0:2][0:9];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_lag_rows
            for (c = 0; c < 10; c = c + 1) begin : g_lag_cols
                assign lag_sample[k][c] = class_lag[100*k+10*c +: 10];
            end
        end
    endgenerate

    wire [43:0] lap_lag [0:6];

    generate
        for (c = 0; c < 7; c = c + 1) begin : g_lag_laps
            ilf_alf_cls_lap u_lap (
                .center     (lag_sample[1][c+2]),
                .left       (lag_sample[1][c+1]),
                .right      (lag_sample[1][c+3]),
                .up         (lag_sample[k_up_is_centre ? 1 : 2][c+2]),
                .down       (lag_sample[k_down_is_centre ? 1 : 0][c+2]),
                .up_left    (lag_sample[k_up_is_centre ? 1 : 2][c+1]),
                .up_right   (lag_sample[k_up_is_centre ? 1 : 2][c+3]),
                .down_left  (lag_sample[k_down_is_centre ? 1 : 0][c+1]),
                .down_right (lag_sample[k_down_is_centre ? 1 : 0][c+3]),
                .gradients  (lap_lag[c])
            );
        end
    endgenerate

    // stage 1: Laplacians
    reg [43:0]  s1_lap_p;
    reg [43:0]  s1_lap_p1;
    reg [307:0] s1_lap_lag;
    reg         s1_centre_odd;
    reg         s1_phantom;
    reg         s1_lag_used;
    reg         s1_left_second;
    reg         s1_right_edge;
    reg         s1_quiet;
    reg [5:0]   s1_column;
    reg [1:0]   s1_mode_high;
    reg [1:0]   s1_mode_low;
    reg         s1_high_odd;
    reg         s1_finish_row;
    reg         s1_scale;
    reg         s1_active;

    wire stage_gated_clk;

    ilf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_gated_clk)
    );

    always @(posedge stage_gated_clk) begin
        s1_lap_p       <= lap_p;
        s1_lap_p1      <= lap_p1;
        for (i = 0; i < 7; i = i + 1) begin
            s1_lap_lag[44*i +: 44] <= lap_lag[i];
        end
        s1_centre_odd  <= k_centre_odd;
        s1_phantom     <= k_phantom;
        s1_lag_used    <= k_lag_used;
        s1_left_second <= k_left_second;
        s1_right_edge  <= k_right_edge;
        s1_quiet       <= k_quiet;
        s1_column      <= column;
        s1_mode_high   <= k_mode_high;
        s1_mode_low    <= k_mode_low;
        s1_high_odd    <= k_high_odd;
        s1_finish_row  <= k_finish_row;
        s1_scale       <= k_scale;
        s1_active      <= k_active;
    end

    // widen a gradient set to four 16-bit sums (the second form keeps only
    // the horizontal value, for repeated centre rows)
    function [63:0] widen;
        input [43:0] g;
        begin
            widen = {5'd0, g[43:33], 5'd0, g[32:22], 5'd0, g[21:11], 5'd0, g[10:0]};
        end
    endfunction

    function [63:0] horizontal_only;
        input [43:0] g;
        begin
            horizontal_only = {5'd0, g[21:11], 5'd0, g[21:11], 5'd0, g[21:11], 16'd0};
        end
    endfunction

    function [63:0] add4;
        input [63:0] a;
        input [63:0] b;
        begin
            add4 = {a[63:48] + b[63:48], a[47:32] + b[47:32], a[31:16] + b[31:16], a[15:0] + b[15:0]};
        end
    endfunction

    // left quarters from the lag: positions 0..3 and 4..6
    // up to four gradient sets added lane by lane in one expression, so that
    // synthesis builds one adder tree per lane
    function [63:0] sum4;
        input [63:0] a;
        input [63:0] b;
        input [63:0] c;
        input [63:0] d;
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                sum4[16*lane +: 16] = a[16*lane +: 16] + b[16*lane +: 16] + c[16*lane +: 16]
                                      + d[16*lane +: 16];
            end
        end
    endfunction

    function [63:0] counted;
        input [43:0] g;
        input        on;
        begin
            counted = on ? widen(g) : 64'd0;
        end
    endfunction

    function [63:0] repeated;
        input [43:0] g;
        input        on;
        begin
            repeated = on ? horizontal_only(g) : 64'd0;
        end
    endfunction

    // stage 2: contributions of the tick to the odd and even position streams
    wire [63:0] odd_part  = sum4(counted(s1_lap_p, s1_centre_odd), repeated(s1_lap_p, s1_phantom),
                                 counted(s1_lap_p1, s1_right_edge && s1_centre_odd), 64'd0);
    wire [63:0] even_part = sum4(counted(s1_lap_p1, !s1_centre_odd), repeated(s1_lap_p1, s1_phantom),
                                 counted(s1_lap_p, s1_left_second && !s1_centre_odd), 64'd0);

    wire [43:0] lag_lap [0:6];

    genvar g;
    generate
        for (g = 0; g < 7; g = g + 1) begin : g_lag_unpack
            assign lag_lap[g] = s1_lap_lag[44*g +: 44];
        end
    endgenerate

    reg [63:0] s2_odd_add;
    reg [63:0] s2_even_add;
    reg [63:0] s2_lag_odd_q0;
    reg [63:0] s2_lag_odd_q1;
    reg [63:0] s2_lag_even_q0;
    reg [63:0] s2_lag_even_q1;
    reg [5:0]  s2_column;
    reg        s2_row_start;
    reg [1:0]  s2_mode_high;
    reg [1:0]  s2_mode_low;
    reg        s2_high_odd;
    reg        s2_finish_row;
    reg        s2_scale;
    reg        s2_active;

    always @(posedge stage_gated_clk) begin
        s2_odd_add     <= s1_quiet ? 64'd0 : odd_part;
        s2_even_add    <= s1_quiet ? 64'd0 : even_part;
        s2_lag_odd_q0  <= !s1_lag_used ? 64'd0
                          : sum4(counted(lag_lap[1], s1_centre_odd), repeated(lag_lap[1], s1_phantom),
                                 counted(lag_lap[3], s1_centre_odd), repeated(lag_lap[3], s1_phantom));
        s2_lag_odd_q1  <= !s1_lag_used ? 64'd0
                          : sum4(counted(lag_lap[5], s1_centre_odd), repeated(lag_lap[5], s1_phantom),
                                 64'd0, 64'd0);
        s2_lag_even_q0 <= !s1_lag_used ? 64'd0
                          : sum4(counted(lag_lap[0], !s1_centre_odd), repeated(lag_lap[0], s1_phantom),
                                 counted(lag_lap[2], !s1_centre_odd), repeated(lag_lap[2], s1_phantom));
        s2_lag_even_q1 <= !s1_lag_used ? 64'd0
                          : sum4(counted(lag_lap[4], !s1_centre_odd), repeated(lag_lap[4], s1_phantom),
                                 counted(lag_lap[6], !s1_centre_odd), repeated(lag_lap[6], s1_phantom));
        s2_row_start   <= (s1_column == 6'd0);
        s2_column      <= s1_column;
        s2_mode_high   <= s1_mode_high;
        s2_mode_low    <= s1_mode_low;
        s2_high_odd    <= s1_high_odd;
        s2_finish_row  <= s1_finish_row;
        s2_scale       <= s1_scale;
        s2_active      <= s1_active;
    end

    // stage 3: column quarters and the row sum of a block
    reg [63:0] odd_open;
    reg [63:0] odd_prev;
    reg [63:0] even_open;
    reg [63:0] even_last;
    reg [63:0] even_prev;

    wire        row_start     = s2_row_start;
    wire [63:0] odd_open_now  = row_start ? s2_lag_odd_q1 : odd_open;
    wire [63:0] odd_prev_now  = row_start ? s2_lag_odd_q0 : odd_prev;
    wire [63:0] even_last_now = row_start ? s2_lag_even_q1 : even_last;
    wire [63:0] even_prev_now = row_start ? s2_lag_even_q0 : even_prev;
    wire [63:0] odd_quarter   = add4(odd_open_now, s2_odd_add);
    wire        push          = ~s2_column[0];

    reg [63:0] s3_odd_sum;
    reg [63:0] s3_even_sum;
    reg [4:0]  s3_block;
    reg        s3_push;
    reg [1:0]  s3_mode_high;
    reg [1:0]  s3_mode_low;
    reg        s3_high_odd;
    reg        s3_finish_row;
    reg        s3_scale;
    reg        s3_active;

    always @(posedge stage_gated_clk) begin
        if (push) begin
            odd_prev  <= odd_quarter;
            even_prev <= even_last_now;
            even_open <= s2_even_add;
        end else begin
            odd_open  <= s2_odd_add;
            even_last <= add4(even_open, s2_even_add);
        end
        s3_odd_sum    <= sum4(odd_prev_now, odd_open_now, s2_odd_add, 64'd0);
        s3_even_sum   <= sum4(even_prev_now, even_last_now, 64'd0, 64'd0);
        s3_block      <= s2_column[5:1];
        s3_push       <= push;
        s3_mode_high  <= s2_mode_high;
        s3_mode_low   <= s2_mode_low;
        s3_high_odd   <= s2_high_odd;
        s3_finish_row <= s2_finish_row;
        s3_scale      <= s2_scale;
        s3_active     <= s2_active;
    end

    // stage 4: rotating block stores, one per block-row parity
    // The entry that the next push combines is kept in a register, taken
    // one place before the end at each push, to keep the store's tap off the
    // adder path.
    reg  [63:0] bank [0:1][0:19];
    reg  [63:0] bank_head [0:1];

    wire [1:0] mode_of [0:1];
    assign mode_of[0] = s3_high_odd ? s3_mode_low : s3_mode_high;
    assign mode_of[1] = s3_high_odd ? s3_mode_high : s3_mode_low;

    wire [63:0] bank_next [0:1];

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_bank_next
            assign bank_next[k] = (mode_of[k] == 2'd2) ? sum4(s3_odd_sum, s3_even_sum, 64'd0, 64'd0)
                                : (mode_of[k] == 2'd1) ? sum4(bank_head[k], s3_odd_sum, s3_even_sum, 64'd0)
                                                       : bank_head[k];
        end
    endgenerate

    wire bank_gated_clk;

    ilf_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      ((tick & s3_push) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (bank_gated_clk)
    );

    integer entry;

    always @(posedge bank_gated_clk) begin
        for (entry = 0; entry < 2; entry = entry + 1) begin
            bank[entry][0]   <= bank_next[entry];
            bank_head[entry] <= bank[entry][{length, 1'b0} + 5'd4];
        end
        for (entry = 1; entry < 20; entry = entry + 1) begin
            bank[0][entry] <= bank[0][entry-1];
            bank[1][entry] <= bank[1][entry-1];
        end
    end

    // the lower block row ends on its last centre row
    wire finish = s3_active && s3_push && (s3_mode_low != 2'd0) && s3_finish_row;
    wire [63:0] finish_sum = s3_high_odd ? bank_next[0] : bank_next[1];

    // class pipeline: sums, products, decision
    reg        f1_valid;
    reg [63:0] f1_sum;
    reg [4:0]  f1_block;
    reg        f1_buffer;
    reg        f1_scale;

    reg        f2_valid;
    reg [4:0]  f2_block;
    reg        f2_buffer;
    reg [3:0]  f2_activity;
    reg [15:0] f2_hv1;
    reg [15:0] f2_hv0;
    reg [15:0] f2_d1;
    reg [15:0] f2_d0;
    reg        f2_dir_hv;
    reg        f2_dir_d;

    wire [15:0] sum_v  = f1_sum[15:0];
    wire [15:0] sum_h  = f1_sum[31:16];
    wire [15:0] sum_d0 = f1_sum[47:32];
    wire [15:0] sum_d1 = f1_sum[63:48];

    wire        v_wins  = (sum_v > sum_h);
    wire [15:0] hv1     = v_wins ? sum_v : sum_h;
    wire [15:0] hv0     = v_wins ? sum_h : sum_v;
    wire        d0_wins = (sum_d0 > sum_d1);
    wire [15:0] d1      = d0_wins ? sum_d0 : sum_d1;
    wire [15:0] d0      = d0_wins ? sum_d1 : sum_d0;

    wire [16:0] sum_hv   = {1'b0, sum_v} + {1'b0, sum_h};
    wire [18:0] scaled   = f1_scale ? ({2'b00, sum_hv} + {1'b0, sum_hv, 1'b0}) : {sum_hv, 2'b00};
    wire [9:0]  activity_raw = f1_scale ? scaled[18:9] : {1'b0, scaled[18:10]};
    wire [3:0]  activity = (activity_raw > 10'd15) ? 4'd15 : activity_raw[3:0];

    wire class_gated_clk;

    ilf_clock_gate u_class_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (class_gated_clk)
    );

    always @(posedge class_gated_clk) begin
        if (core_reset) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
        end else begin
            f1_valid <= finish;
            f2_valid <= f1_valid;
        end
    end

    always @(posedge class_gated_clk) begin
        f1_sum            <= finish_sum;
        f1_block          <= s3_block;
        f1_buffer         <= ~s3_high_odd;
        f1_scale          <= s3_scale;
        f2_block          <= f1_block;
        f2_buffer         <= f1_buffer;
        f2_activity       <= activity;
        f2_hv1            <= hv1;
        f2_hv0            <= hv0;
        f2_d1             <= d1;
        f2_d0             <= d0;
        f2_dir_hv         <= v_wins;
        f2_dir_d          <= d0_wins;
    end

    // cross products
    reg        p_valid;
    reg [4:0]  p_block;
    reg        p_buffer;
    reg [3:0]  p_activity;
    reg [23:0] diagonal_low;
    reg [23:0] diagonal_high;
    reg [23:0] straight_low;
    reg [23:0] straight_high;
    reg [15:0] p_hv1;
    reg [15:0] p_hv0;
    reg [15:0] p_d1;
    reg [15:0] p_d0;
    reg        p_dir_hv;
    reg        p_dir_d;

    always @(posedge class_gated_clk) begin
        if (core_reset) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= f2_valid;
        end
    end

    always @(posedge class_gated_clk) begin
        p_block        <= f2_block;
        p_buffer       <= f2_buffer;
        p_activity     <= f2_activity;
        diagonal_low   <= f2_d1 * f2_hv0[7:0];
        diagonal_high  <= f2_d1 * f2_hv0[15:8];
        straight_low   <= f2_hv1 * f2_d0[7:0];
        straight_high  <= f2_hv1 * f2_d0[15:8];
        p_hv1          <= f2_hv1;
        p_hv0          <= f2_hv0;
        p_d1           <= f2_d1;
        p_d0           <= f2_d0;
        p_dir_hv       <= f2_dir_hv;
        p_dir_d        <= f2_dir_d;
    end

    // the products are split in halves over two stages
    reg        q_valid;
    reg [4:0]  q_block;
    reg        q_buffer;
    reg [3:0]  q_activity;
    reg [31:0] cross_diagonal;
    reg [31:0] cross_straight;
    reg [15:0] q_hv1;
    reg [15:0] q_hv0;
    reg [15:0] q_d1;
    reg [15:0] q_d0;
    reg        q_dir_hv;
    reg        q_dir_d;

    always @(posedge class_gated_clk) begin
        if (core_reset) begin
            q_valid <= 1'b0;
        end else begin
            q_valid <= p_valid;
        end
    end

    always @(posedge class_gated_clk) begin
        q_block        <= p_block;
        q_buffer       <= p_buffer;
        q_activity     <= p_activity;
        cross_diagonal <= {diagonal_high, 8'd0} + {8'd0, diagonal_low};
        cross_straight <= {straight_high, 8'd0} + {8'd0, straight_low};
        q_hv1          <= p_hv1;
        q_hv0          <= p_hv0;
        q_d1           <= p_d1;
        q_d0           <= p_d0;
        q_dir_hv       <= p_dir_hv;
        q_dir_d        <= p_dir_d;
    end

    // main and secondary direction
    wire diagonal_wins = (cross_diagonal > cross_straight);

    reg        f3_valid;
    reg [4:0]  f3_block;
    reg        f3_buffer;
    reg [3:0]  f3_activity;
    reg [15:0] larger_sum;
    reg [15:0] smaller_sum;
    reg [1:0]  main_dir;
    reg [1:0]  secondary_dir;

    always @(posedge class_gated_clk) begin
        if (core_reset) begin
            f3_valid <= 1'b0;
        end else begin
            f3_valid <= q_valid;
        end
    end

    always @(posedge class_gated_clk) begin
        f3_block      <= q_block;
        f3_buffer     <= q_buffer;
        f3_activity   <= q_activity;
        larger_sum    <= diagonal_wins ? q_d1 : q_hv1;
        smaller_sum   <= diagonal_wins ? q_d0 : q_hv0;
        main_dir      <= diagonal_wins ? (q_dir_d ? 2'd0 : 2'd2) : (q_dir_hv ? 2'd1 : 2'd3);
        secondary_dir <= diagonal_wins ? (q_dir_hv ? 2'd1 : 2'd3) : (q_dir_d ? 2'd0 : 2'd2);
    end

    // class and transpose index
    wire [19:0] smaller_times9 = {4'd0, smaller_sum} + {1'b0, smaller_sum, 3'd0};
    wire [1:0]  strength = ({3'd0, larger_sum, 1'b0} > smaller_times9) ? 2'd2
                         : ({1'b0, larger_sum} > {smaller_sum, 1'b0})             ? 2'd1
                                                                           : 2'd0;

    reg [2:0] activity_class;

    always @(*) begin
        case (f3_activity)
            4'd0:    activity_class = 3'd0;
            4'd1:    activity_class = 3'd1;
            4'd2, 4'd3, 4'd4, 4'd5, 4'd6: activity_class = 3'd2;
            4'd15:   activity_class = 3'd4;
            default: activity_class = 3'd3;
        endcase
    end

    wire [4:0] class_index = {2'b00, activity_class}
                           + ((strength == 2'd0) ? 5'd0
                              : (({2'b00, main_dir[0], 1'b0} + {3'b000, strength}) * 5'd5));

    reg [1:0] transpose;

    always @(*) begin
        case ({main_dir, secondary_dir[1]})
            3'd0:    transpose = 2'd0;
            3'd1:    transpose = 2'd1;
            3'd2:    transpose = 2'd0;
            3'd3:    transpose = 2'd2;
            3'd4:    transpose = 2'd2;
            3'd5:    transpose = 2'd3;
            3'd6:    transpose = 2'd1;
            default: transpose = 2'd3;
        endcase
    end

    reg       f4_valid;
    reg [4:0] f4_block;
    reg       f4_buffer;
    reg [6:0] f4_entry;

    always @(posedge class_gated_clk) begin
        if (core_reset) begin
            f4_valid <= 1'b0;
        end else begin
            f4_valid <= f3_valid;
        end
    end

    always @(posedge class_gated_clk) begin
        f4_block  <= f3_block;
        f4_buffer <= f3_buffer;
        f4_entry  <= {transpose, class_index};
    end

    // class store, one buffer per block-row parity
    reg [6:0] class_store [0:1][0:19];

    wire store_gated_clk;

    ilf_clock_gate u_store_gate (
        .clk         (clk),
        .enable      ((tick & f4_valid) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (store_gated_clk)
    );

    always @(posedge store_gated_clk) begin
        if (f4_valid) begin
            class_store[f4_buffer][f4_block] <= f4_entry;
        end
    end


    wire [6:0] ahead_entry = (ahead_block < 5'd20) ? class_store[ahead_buffer][ahead_block] : 7'd0;

    assign ahead_class     = ahead_entry[4:0];
    assign ahead_transpose = ahead_entry[6:5];

endmodule
