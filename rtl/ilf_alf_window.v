// Luma window of the ALF stages
//
// SAO-output luma pairs run through ten row lines. The newest three rows feed
// the classification, and rows four to ten back form the 7x7 window of the
// luma filter and the CC-ALF taps, for the row nine tick rows behind the
// input. The five pairs left of a unit come from the lag store, which travels
// down beside the lines. Rows are clamped here for the picture edges and for
// the virtual boundary of the row being filtered.
module ilf_alf_window (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire [2:0]   line_length,
    input  wire [3:0]   lag_depth,
    input  wire [25:0]  position,
    input  wire [25:0]  sao_position,
    input  wire [19:0]  sao_luma,
    input  wire [63:0]  geometry_a,
    input  wire [63:0]  geometry_b,
    input  wire [459:0] tags_a,
    input  wire [459:0] tags_b,

    output wire         alf_active,
    output wire         alf_slot,
    output wire [6:0]   alf_row,
    output wire [13:0]  alf_x,
    output wire         alf_wide,
    output wire [19:0]  alf_filters,
    output wire         next_active,
    output wire [19:0]  next_filters,
    output wire [6:0]   next_row,
    output wire [5:0]   next_column,
    output wire [559:0] alf_window,
    output wire [209:0] cc_window,
    output wire [119:0] class_rows,
    output wire [299:0] class_lag
);

    wire         newest    = sao_position[23];
    wire         row_end   = sao_position[6];
    wire [6:0]   row_a     = sao_position[13:7];
    wire [6:0]   row_b     = sao_position[20:14];
    wire         live_a    = sao_position[21];
    wire         live_b    = sao_position[22];

    wire [63:0]  newest_geometry = newest ? geometry_b : geometry_a;
    wire [6:0]   newest_row      = newest ? row_b : row_a;
    wire         newest_live     = newest ? live_b : live_a;
    wire [6:0]   last_input      = newest_geometry[48] ? newest_geometry[57:51] + 7'd7 : 7'd67;
    wire [6:0]   first_input     = newest_geometry[47] ? 7'd5 : 7'd0;
    wire         input_row       = newest_live && (newest_row >= first_input)
                                   && (newest_row <= last_input);

    // unit of the stage, registered one tick ahead
    wire       unit_slot;
    wire [6:0] unit_row;
    wire       unit_live;
    wire [5:0] early_column;
    wire       coming_slot;
    wire [6:0] coming_row;

    ilf_back_unit #(.LAST_INSIDE(72), .LAST_EXTRA(12)) u_unit (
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
        .next_slot  (coming_slot),
        .next_row   (coming_row),
        .next_live  ()
    );

    // lines
    wire [19:0] line_out [0:10];

    assign line_out[0] = sao_luma;

    genvar k;
    generate
        for (k = 1; k <= 10; k = k + 1) begin : g_lines
            ilf_back_line #(.WIDTH(20)) u_line (
                .clk         (clk),
                .core_reset  (core_reset),
                .scan_en     (scan_en),
                .shift       (tick),
                .length_code (line_length),
                .line_in     (line_out[k-1]),
                .line_out    (line_out[k])
            );
        end
    endgenerate

    // pairs behind the newest one
    reg [19:0] back [0:10][1:5];

    wire window_gated_clk;

    ilf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (window_gated_clk)
    );

    integer row;
    integer depth;

    // lag store and its copy beside the lines
    wire [99:0] lag_now;
    wire [99:0] lag_following;
    reg  [99:0] lag_line [1:10];

    ilf_back_lag #(.WIDTH(100)) u_lag (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .shift      (tick & row_end & input_row),
        .depth_code (lag_depth),
        .lag_in     ({line_out[0], back[0][1], back[0][2], back[0][3], back[0][4]}),
        .lag_out    (lag_now),
        .lag_coming (lag_following)
    );

    wire row_gated_clk;

    ilf_clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((tick & row_end) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (row_gated_clk)
    );

    always @(posedge row_gated_clk) begin
        lag_line[1] <= lag_now;
        for (row = 2; row <= 10; row = row + 1) begin
            lag_line[row] <= lag_line[row-1];
        end
    end

    wire [99:0] lag_of [0:10];

    assign lag_of[0] = lag_now;

    generate
        for (k = 1; k <= 10; k = k + 1) begin : g_lag_rows
            assign lag_of[k] = lag_line[k];
        end
    endgenerate

    // lag of the row that each line holds after the row end
    wire [99:0] lag_next [0:10];

    assign lag_next[0] = lag_following;

    generate
        for (k = 1; k <= 10; k = k + 1) begin : g_lag_next
            assign lag_next[k] = lag_of[k-1];
        end
    endgenerate

    // At the end of a row the pairs behind are loaded with the lag of the
    // row that each line will hold next, so that a window never has to pick
    // between the lag and the line.
    always @(posedge window_gated_clk) begin
        for (row = 0; row <= 10; row = row + 1) begin
            for (depth = 1; depth <= 5; depth = depth + 1) begin
                if (row_end) begin
                    back[row][depth] <= lag_next[row][20*(5-depth) +: 20];
                end else if (depth == 1) begin
                    back[row][depth] <= line_out[row];
                end else begin
                    back[row][depth] <= back[row][depth-1];
                end
            end
        end
    end

    // pair q-m of every row
    wire [19:0] pair [0:10][0:5];

    genvar m;
    generate
        for (k = 0; k <= 10; k = k + 1) begin : g_pair_rows
            assign pair[k][0] = line_out[k];
            for (m = 1; m <= 5; m = m + 1) begin : g_pair_cols
                assign pair[k][m] = back[k][m];
            end
        end
    endgenerate

    // classification rows: pairs q-1 and q of the three newest rows
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_class_rows
            assign class_rows[40*k +: 40] = {pair[k][0], pair[k][1]};
            assign class_lag[100*k +: 100] = lag_of[k];
        end
    endgenerate

    // Unit, position and row clamps of the filtered row. They are worked out
    // from the position one tick early and registered, to keep them off the
    // filter's own paths.

    wire [63:0] geometry = unit_slot ? geometry_b : geometry_a;

    wire [6:0]  first_alf  = geometry[47] ? 7'd13 : 7'd9;
    wire [6:0]  last_alf   = geometry[48] ? geometry[57:51] + 7'd12 : 7'd72;
    wire [6:0]  filter_row = unit_row - 7'd9;

    wire signed [14:0] left_column = geometry[50] ? 15'sd0 : $signed({2'b00, geometry[37:32], 6'd0}) - 15'sd8;
    wire signed [14:0] early_x     = left_column - 15'sd8 + $signed({8'd0, early_column, 1'b0});
    wire               early_active = unit_live && (unit_row >= first_alf) && (unit_row <= last_alf)
                                      && (!geometry[50] || early_column >= 6'd4);

    // The columns are clamped only for the first two pairs of the picture's
    // first CTU column (x = 0, 2) and the last two of its last (x = W-4, W-2).
    wire [5:0] last_tick   = geometry[43:38] - 6'd1;
    wire       at_left     = geometry[50] && (early_column == 6'd4);
    wire       near_left   = geometry[50] && (early_column == 6'd5);
    wire       at_right    = geometry[49] && (early_column == last_tick);
    wire       near_right  = geometry[49] && (early_column == last_tick - 6'd1);

    // vertical reach of the filtered row, 0 to 3 each way
    wire signed [14:0] y       = $signed({2'b00, geometry[31:26], 6'd0}) - 15'sd4 + $signed({8'd0, filter_row});
    wire signed [14:0] height  = $signed({2'b00, geometry[25:13]});
    wire [5:0]         boundary_row = (filter_row < 7'd4) ? filter_row[5:0] + 6'd60 : filter_row[5:0] - 6'd4;
    wire               boundary_on  = (filter_row < 7'd4) || geometry[62];

    reg [1:0] boundary_reach;

    always @(*) begin
        boundary_reach = 2'd3;
        if (boundary_on) begin
            if (boundary_row < 6'd60 && boundary_row > 6'd55) begin
                boundary_reach = 6'd59 - boundary_row;
            end else if (boundary_row >= 6'd60) begin
                boundary_reach = boundary_row - 6'd60;
            end
        end
    end

    wire signed [14:0] rows_below   = height - 15'sd1 - y;
    wire [1:0]         picture_up   = (y > 15'sd2) ? 2'd3 : y[1:0];
    wire [1:0]         picture_down = (rows_below > 15'sd2) ? 2'd3 : rows_below[1:0];


    wire [1:0] early_reach_up   = (picture_up < boundary_reach) ? picture_up : boundary_reach;
    wire [1:0] early_reach_down = (picture_down < boundary_reach) ? picture_down : boundary_reach;

    // registered context
    reg [31:0]  column_source;
    reg [27:0]  row_source;
    reg         context_active;
    reg         context_slot;
    reg [6:0]   context_row;
    reg signed [14:0] x;
    integer r;
    reg         context_wide;
    reg [19:0]  context_filters;

    // ALF fields (H2) of the CTB of the filtered pair, looked up two ticks
    // ahead from the sequencer's position. The pair is left of the CTB edge
    // in the first eight ticks of a row and above it in the first four
    // filtered rows.
    wire [63:0]  coming_geometry = coming_slot ? geometry_b : geometry_a;
    wire [1:0]   coming_ctb  = {coming_row < 7'd13, !coming_geometry[50] && (position[5:0] < 6'd8)};
    wire [459:0] coming_tags = coming_slot ? tags_b : tags_a;
    wire [114:0] coming_tag  = coming_tags[115*coming_ctb +: 115];
    reg  [19:0]  early_filters;

    always @(posedge window_gated_clk) begin
        early_filters <= coming_tag[114:95];
    end

    always @(posedge window_gated_clk) begin
        if (core_reset) begin
            context_active <= 1'b0;
        end else begin
            context_active <= early_active;
        end
    end

    always @(posedge window_gated_clk) begin
        context_slot <= unit_slot;
        context_row  <= filter_row;
        x            <= early_x;
        // window column r is picture column x-3+r, found at pair entry r+1
        for (r = 0; r < 8; r = r + 1) begin
            column_source[4*r +: 4] <= r + 1;
            if (at_left && r < 3) begin
                column_source[4*r +: 4] <= 4'd4;
            end
            if (near_left && r < 1) begin
                column_source[4*r +: 4] <= 4'd2;
            end
            if (at_right && r > 4) begin
                column_source[4*r +: 4] <= 4'd5;
            end
            if (near_right && r > 6) begin
                column_source[4*r +: 4] <= 4'd7;
            end
        end
        // window row dy+3 reads line 7-dy, pulled towards line 7 by the reach
        for (r = 0; r < 7; r = r + 1) begin
            if (r < 3) begin
                row_source[4*r +: 4] <= (early_reach_up >= 3 - r) ? 4'd10 - r : 4'd7 + early_reach_up;
            end else if (r > 3) begin
                row_source[4*r +: 4] <= (early_reach_down >= r - 3) ? 4'd10 - r : 4'd7 - early_reach_down;
            end else begin
                row_source[4*r +: 4] <= 4'd7;
            end
        end
        context_filters <= early_filters;
        context_wide <= boundary_on && (boundary_row == 6'd59 || boundary_row == 6'd60);
    end

    assign alf_active = context_active;
    assign alf_slot   = context_slot;
    assign alf_row    = context_row;
    assign alf_x      = x[13:0];
    assign alf_wide   = context_wide;
    assign alf_filters = context_filters;

    // the same for the next tick, for the filter-set read ahead of a block
    assign next_active  = early_active;
    assign next_filters = early_filters;
    assign next_row     = filter_row;
    assign next_column  = early_column;

    // columns x-4 .. x+7 of rows 4 to 10 (row 7 is the filtered one)
    wire [9:0] sample [4:10][0:11];

    generate
        for (k = 4; k <= 10; k = k + 1) begin : g_sample_rows
            for (m = 0; m < 6; m = m + 1) begin : g_sample_pairs
                assign sample[k][2*m]   = pair[k][5-m][9:0];
                assign sample[k][2*m+1] = pair[k][5-m][19:10];
            end
        end
    endgenerate

    // horizontal clamp: column index i (x-3+i) to the picture


    genvar dy;
    genvar i;
    generate
        for (dy = -3; dy <= 3; dy = dy + 1) begin : g_window_rows
            wire [3:0] source = row_source[4*(dy+3) +: 4];
            for (i = 0; i < 8; i = i + 1) begin : g_window_cols
                wire [3:0] col = column_source[4*i +: 4];
                reg  [9:0] value;
                integer r;
                integer c;
                always @(*) begin
                    value = 10'd0;
                    for (r = 4; r <= 10; r = r + 1) begin
                        for (c = 0; c < 12; c = c + 1) begin
                            if (source == r && col == c) begin
                                value = sample[r][c];
                            end
                        end
                    end
                end
                assign alf_window[10*(8*(dy+3)+i) +: 10] = value;
            end
        end
    endgenerate

    // CC-ALF rows 4 to 10, columns x-1, x, x+1 (x-1 clamped at the left edge)
    generate
        for (k = 4; k <= 10; k = k + 1) begin : g_cc_rows
            assign cc_window[30*(k-4) +: 10]    = (x == 15'sd0) ? sample[k][4] : sample[k][3];
            assign cc_window[30*(k-4)+10 +: 10] = sample[k][4];
            assign cc_window[30*(k-4)+20 +: 10] = sample[k][5];
        end
    endgenerate

endmodule
