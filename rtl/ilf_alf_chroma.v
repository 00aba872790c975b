// Chroma ALF with the CC-ALF correction
//
// SAO-output chroma runs through nine row lines, one tick row per component
// row, so the rows of one component sit two lines apart. The 5x5 window of the
// comp-row filtered in step with luma row j is clamped for the picture and the
// chroma virtual boundary, filtered with the alternative of its CTB and
// corrected by CC-ALF from the luma ALF window.
module ilf_alf_chroma (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire [2:0]   line_length,
    input  wire [3:0]   lag_depth,
    input  wire [25:0]  position,
    input  wire [25:0]  sao_position,
    input  wire [9:0]   sao_chroma,
    input  wire         alf_active,
    input  wire         alf_slot,
    input  wire [6:0]   alf_row,
    input  wire [19:0]  alf_filters,
    input  wire [209:0] cc_window,
    input  wire [63:0]  geometry_a,
    input  wire [63:0]  geometry_b,
    input  wire [511:0] chroma_alt,
    input  wire [511:0] ccalf_coeff,
    output wire         chroma_valid,
    output wire         chroma_slot,
    output wire         chroma_first,
    output wire [9:0]   chroma_sample
);

    wire         newest  = sao_position[23];
    wire         row_end = sao_position[6];
    wire [6:0]   row_a   = sao_position[13:7];
    wire [6:0]   row_b   = sao_position[20:14];
    wire         live_a  = sao_position[21];
    wire         live_b  = sao_position[22];

    wire [63:0]  newest_geometry = newest ? geometry_b : geometry_a;
    wire [6:0]   newest_row      = newest ? row_b : row_a;
    wire         newest_live     = newest ? live_b : live_a;
    wire [6:0]   last_input      = newest_geometry[48] ? newest_geometry[57:51] + 7'd7 : 7'd67;
    wire [6:0]   first_input     = newest_geometry[47] ? 7'd5 : 7'd0;
    wire         input_row       = newest_live && (newest_row >= first_input)
                                   && (newest_row <= last_input);
    wire [2:0]   length          = line_length;

    // Unit, position and clamps of the filtered sample, worked out from the
    // sequencer's position two ticks early and registered.
    wire       unit_slot;
    wire [6:0] unit_row;
    wire       unit_live;
    wire [5:0] early_column;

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
        .next_slot  (),
        .next_row   (),
        .next_live  ()
    );

    // lines
    wire [9:0] line_out [0:9];

    assign line_out[0] = sao_chroma;

    genvar k;
    generate
        for (k = 1; k <= 9; k = k + 1) begin : g_lines
            ilf_back_line #(.WIDTH(10)) u_line (
                .clk         (clk),
                .core_reset  (core_reset),
                .scan_en     (scan_en),
                .shift       (tick),
                .length_code (length),
                .line_in     (line_out[k-1]),
                .line_out    (line_out[k])
            );
        end
    endgenerate

    // samples behind the newest one on the lines of the filtered component
    reg [9:0] back [0:9][1:5];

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
    wire [49:0] lag_now;
    wire [49:0] lag_following;
    reg  [49:0] lag_line [1:9];

    ilf_back_lag #(.WIDTH(50)) u_lag (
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
        for (row = 2; row <= 9; row = row + 1) begin
            lag_line[row] <= lag_line[row-1];
        end
    end

    // At the end of a row the samples behind are loaded with the lag of the
    // row that each line will hold next, as in the luma window.
    wire [49:0] lag_next [0:9];

    assign lag_next[0] = lag_following;
    assign lag_next[1] = lag_now;

    generate
        for (k = 2; k <= 9; k = k + 1) begin : g_lag_next
            assign lag_next[k] = lag_line[k-1];
        end
    endgenerate

    always @(posedge window_gated_clk) begin
        for (row = 0; row <= 9; row = row + 1) begin
            for (depth = 1; depth <= 5; depth = depth + 1) begin
                if (row_end) begin
                    back[row][depth] <= lag_next[row][10*(5-depth) +: 10];
                end else if (depth == 1) begin
                    back[row][depth] <= line_out[row];
                end else begin
                    back[row][depth] <= back[row][depth-1];
                end
            end
        end
    end


    // samples x-2 .. x+2 of the five rows y-2 .. y+2 (lines 9, 7, 5, 3, 1)
    wire [9:0] sample [0:4][0:4];

    genvar m;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_rows
            for (m = 0; m < 5; m = m + 1) begin : g_cols
                assign sample[k][m] = back[9-2*k][5-m];
            end
        end
    endgenerate


    wire [63:0]  geometry   = unit_slot ? geometry_b : geometry_a;
    wire [6:0]   filter_row = unit_row - 7'd9;

    wire signed [14:0] y = $signed({3'b000, geometry[31:26], 5'd0}) - 15'sd2 + $signed({9'd0, filter_row[6:1]});
    wire signed [14:0] height = $signed({3'b000, geometry[25:14]});

    // chroma virtual boundary 2 rows above the CTU row
    wire [4:0] boundary_row = y[4:0];
    wire       boundary_on  = (filter_row < 7'd4) || geometry[62];

    reg [1:0] boundary_reach;

    always @(*) begin
        boundary_reach = 2'd2;
        if (boundary_on) begin
            if (boundary_row == 5'd28 || boundary_row == 5'd29) begin
                boundary_reach = 5'd29 - boundary_row;
            end else if (boundary_row >= 5'd30) begin
                boundary_reach = boundary_row - 5'd30;
            end
        end
    end

    wire signed [14:0] rows_below = height - 15'sd1 - y;
    wire [1:0] picture_up   = (y > 15'sd1) ? 2'd2 : y[1:0];
    wire [1:0] picture_down = (rows_below > 15'sd1) ? 2'd2 : rows_below[1:0];
    wire [1:0] reach_up     = (picture_up < boundary_reach) ? picture_up : boundary_reach;
    wire [1:0] reach_down   = (picture_down < boundary_reach) ? picture_down : boundary_reach;

    // Columns are clamped only for the first two samples of the picture's
    // first CTU column (x = 0, 1) and the last two of its last.
    wire [5:0] last_tick  = geometry[43:38] - 6'd1;
    wire       at_left    = geometry[50] && (early_column == 6'd4);
    wire       near_left  = geometry[50] && (early_column == 6'd5);
    wire       at_right   = geometry[49] && (early_column == last_tick);
    wire       near_right = geometry[49] && (early_column == last_tick - 6'd1);

    // CC-ALF rows: luma row 2y against the luma virtual boundary and the picture
    wire [6:0]         luma_index        = {filter_row[6:1], 1'b0};
    wire [5:0]         luma_boundary_row = (luma_index < 7'd4) ? luma_index[5:0] + 6'd60 : luma_index[5:0] - 6'd4;
    wire signed [14:0] luma_y    = $signed({2'b00, geometry[31:26], 6'd0}) - 15'sd4
                                   + $signed({8'd0, filter_row[6:1], 1'b0});
    wire signed [14:0] luma_room = $signed({2'b00, geometry[25:13]}) - 15'sd1 - luma_y;

    // registered context
    reg        component;
    reg        wide_shift;
    reg        first_sample;
    reg [14:0] column_source;
    reg [14:0] row_source;
    reg [5:0]  cc_boundary_row;
    reg        cc_boundary_on;
    reg [1:0]  cc_below;
    reg        cc_top;

    integer r;
    integer c;

    always @(posedge window_gated_clk) begin
        component       <= filter_row[0];
        wide_shift      <= boundary_on && (boundary_row == 5'd29 || boundary_row == 5'd30);
        first_sample    <= unit_live && (filter_row == (geometry[47] ? 7'd4 : 7'd0))
                           && (early_column == (geometry[50] ? 6'd4 : 6'd0));
        // window column c is picture column x-2+c
        for (c = 0; c < 5; c = c + 1) begin
            column_source[3*c +: 3] <= c;
            if (at_left && c < 2) begin
                column_source[3*c +: 3] <= 3'd2;
            end
            if (near_left && c < 1) begin
                column_source[3*c +: 3] <= 3'd1;
            end
            if (at_right && c > 2) begin
                column_source[3*c +: 3] <= 3'd2;
            end
            if (near_right && c > 3) begin
                column_source[3*c +: 3] <= 3'd3;
            end
        end
        for (r = 0; r < 5; r = r + 1) begin
            if (r < 2) begin
                row_source[3*r +: 3] <= (reach_up >= 2 - r) ? r : 2 - reach_up;
            end else if (r > 2) begin
                row_source[3*r +: 3] <= (reach_down >= r - 2) ? r : 2 + reach_down;
            end else begin
                row_source[3*r +: 3] <= 3'd2;
            end
        end
        cc_boundary_row <= luma_boundary_row;
        cc_boundary_on  <= boundary_on;
        cc_below        <= (luma_room > 15'sd2) ? 2'd3 : luma_room[1:0];
        cc_top          <= (luma_y == 15'sd0);
    end

    // filter of the sample's CTB
    wire       chroma_on   = alf_active & (component ? alf_filters[7] : alf_filters[6]);
    wire [2:0] alternative = component ? alf_filters[13:11] : alf_filters[10:8];
    wire [2:0] cc_select   = component ? alf_filters[19:17] : alf_filters[16:14];
    wire       cc_on       = alf_active && (cc_select != 3'd0) && (cc_select <= 3'd4);
    wire [2:0] cc_filter   = {component, cc_select[1:0] - 2'd1};

    wire [63:0] alt_word = chroma_alt[64*alternative +: 64];

    // window row dy (-2..2) after the clamps, stored by dy+2: the row first,
    // then the column
    wire [9:0] window [0:4][0:4];
    wire [9:0] chosen_row [0:4][0:4];

    genvar i;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_window_rows
            wire [2:0] source = row_source[3*k +: 3];
            for (i = 0; i < 5; i = i + 1) begin : g_row_pick
                assign chosen_row[k][i] = (source == 3'd0) ? sample[0][i]
                                        : (source == 3'd1) ? sample[1][i]
                                        : (source == 3'd3) ? sample[3][i]
                                        : (source == 3'd4) ? sample[4][i]
                                                           : sample[2][i];
            end
            for (i = 0; i < 5; i = i + 1) begin : g_window_cols
                wire [2:0] col = column_source[3*i +: 3];
                assign window[k][i] = (col == 3'd0) ? chosen_row[k][0]
                                    : (col == 3'd1) ? chosen_row[k][1]
                                    : (col == 3'd3) ? chosen_row[k][3]
                                    : (col == 3'd4) ? chosen_row[k][4]
                                                    : chosen_row[k][2];
            end
        end
    endgenerate

    // taps (2,0) (1,1) (1,0) (1,-1) (0,2) (0,1) and their mirrors
    wire [119:0] neighbours = {
        window[2][1], window[2][3],
        window[2][0], window[2][4],
        window[1][3], window[3][1],
        window[1][2], window[3][2],
        window[1][1], window[3][3],
        window[0][2], window[4][2]
    };

    wire [47:0] coefficients = {alt_word[47:32], alt_word[31:0]};
    wire [11:0] clips        = alt_word[59:48];

    // stage 0 register
    reg         s0_first;
    reg         s0_on;
    reg         s0_wide;
    reg [9:0]   s0_center;
    reg [119:0] s0_neighbours;
    reg [47:0]  s0_coefficients;
    reg [11:0]  s0_clips;
    reg         s0_valid;
    reg         s0_slot;

    wire stage_gated_clk;

    ilf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_gated_clk)
    );

    always @(posedge stage_gated_clk) begin
        s0_on           <= chroma_on;
        s0_wide         <= wide_shift;
        s0_center       <= window[2][2];
        s0_neighbours   <= neighbours;
        s0_coefficients <= coefficients;
        s0_clips        <= clips;
        s0_slot         <= alf_slot;
        s0_first        <= first_sample;
    end

    always @(posedge stage_gated_clk) begin
        if (core_reset) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= alf_active;
        end
    end

    wire [9:0] filtered;

    ilf_alf_filter #(.TAPS(6)) u_filter (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .tick         (tick),
        .enable       (s0_on),
        .center       (s0_center),
        .neighbours   (s0_neighbours),
        .coefficients (s0_coefficients),
        .clip_indices (s0_clips),
        .wide_shift   (s0_wide),
        .result       (filtered)
    );

    // CC-ALF from the luma ALF window
    wire [10:0] correction;

    ilf_ccalf u_ccalf (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .tick         (tick),
        .enable       (cc_on),
        .cc_window    (cc_window),
        .alf_row      (alf_row),
        .boundary_row (cc_boundary_row),
        .boundary_on  (cc_boundary_on),
        .rows_below   (cc_below),
        .at_top       (cc_top),
        .coefficients (ccalf_coeff[64*cc_filter +: 56]),
        .correction   (correction)
    );

    // add the correction
    reg [5:0] stage_valid;
    reg [5:0] stage_slot;
    reg [5:0] stage_first;
    reg [9:0] corrected;

    wire signed [11:0] corrected_sum = $signed({2'b00, filtered}) + $signed({correction[10], correction});

    always @(posedge stage_gated_clk) begin
        if (core_reset) begin
            stage_valid <= 6'd0;
        end else begin
            stage_valid <= {stage_valid[4:0], s0_valid};
        end
    end

    always @(posedge stage_gated_clk) begin
        stage_slot  <= {stage_slot[4:0], s0_slot};
        stage_first <= {stage_first[4:0], s0_first};
        corrected   <= corrected_sum[11] ? 10'd0 : (corrected_sum[10] ? 10'd1023 : corrected_sum[9:0]);
    end

    assign chroma_valid  = stage_valid[5];
    assign chroma_slot   = stage_slot[5];
    assign chroma_first  = stage_first[5];
    assign chroma_sample = corrected;

endmodule
