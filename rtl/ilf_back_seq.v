// Tick sequencer of the back
//
// The back runs every unit on one grid of ticks: a tick row per deblocked
// chroma row of either component (68 inside the picture), each of as many
// ticks as the unit has luma pairs per row, so that a tick moves one luma pair
// and one chroma sample through every stage. A unit starts only once the one
// before it has drained, so that the ticks of a unit's tail never wait for the
// next unit's input. A tick is held while a sample that it needs has not
// arrived.
module ilf_back_seq (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         unit_valid,
    input  wire [12:0]  unit_width,
    input  wire [12:0]  unit_height,
    input  wire [5:0]   unit_row,
    input  wire [5:0]   unit_col,
    input  wire [191:0] unit_ctb_cur,
    input  wire [191:0] unit_ctb_left,
    input  wire [191:0] unit_ctb_above,
    input  wire [191:0] unit_ctb_above_left,

    input  wire         luma_ready,
    input  wire         chroma_ready,
    input  wire         out_stall,

    output wire         tick,
    output wire         pop_luma,
    output wire         pop_chroma,
    output wire [25:0]  position,
    output reg  [63:0]  geometry_a,
    output reg  [63:0]  geometry_b,
    output reg  [459:0] tags_a,
    output reg  [459:0] tags_b,
    output reg  [2:0]   line_length,
    output reg  [3:0]   lag_depth,
    output reg          first_ctu_row
);

    // geometry record
    //  12:0  picture width        25:13 picture height
    //  31:26 CTU row              37:32 CTU column
    //  43:38 ticks per row        46:44 line length code
    //  47    first CTU row        48    last CTU row
    //  49    last CTU column      50    first CTU column
    //  57:51 unit height Hu       61:58 lag depth code
    //  62    bottom virtual boundary in this unit
    function [63:0] geometry_of;
        input [12:0] width;
        input [12:0] height;
        input [5:0]  row;
        input [5:0]  col;
        reg          first_row;
        reg          last_row;
        reg          first_col;
        reg          last_col;
        reg   [12:0] unit_w;
        reg   [12:0] unit_h;
        reg   [5:0]  ticks;
        reg   [3:0]  depth;
        begin
            first_row = (row == 6'd0);
            first_col = (col == 6'd0);
            last_row  = ({1'b0, row} == ((height - 13'd1) >> 6));
            last_col  = ({1'b0, col} == ((width - 13'd1) >> 6));
            unit_w    = width - {1'b0, col, 6'd0};
            unit_h    = height - {1'b0, row, 6'd0};
            if (first_col) begin
                ticks = 6'd28;
            end else if (last_col) begin
                ticks = unit_w[6:1] + 6'd8;
            end else begin
                ticks = 6'd32;
            end
            if (first_row) begin
                depth = 4'd8;
            end else if (last_row) begin
                depth = {1'b0, unit_h[5:3] - 3'd1};
                if (unit_h[6]) begin
                    depth = 4'd7;
                end
            end else begin
                depth = 4'd9;
            end
            geometry_of = 64'd0;
            geometry_of[12:0]  = width;
            geometry_of[25:13] = height;
            geometry_of[31:26] = row;
            geometry_of[37:32] = col;
            geometry_of[43:38] = ticks;
            geometry_of[46:44] = ticks[5:2] - 4'd3;
            geometry_of[47]    = first_row;
            geometry_of[48]    = last_row;
            geometry_of[49]    = last_col;
            geometry_of[50]    = first_col;
            geometry_of[57:51] = last_row ? unit_h[6:0] : 7'd64;
            geometry_of[61:58] = depth;
            geometry_of[62]    = !last_row || unit_h[6];
        end
    endfunction

    function [114:0] tag_of;
        input [191:0] ctb;
        begin
            tag_of = {ctb[147:128], ctb[111:64], ctb[46:0]};
        end
    endfunction

    // Descriptors wait in two places, so that the front may announce a unit
    // while the one before it has not yet started here.
    reg         pending;
    reg [63:0]  pending_geometry;
    reg [459:0] pending_tags;
    reg         waiting;
    reg [63:0]  waiting_geometry;
    reg [459:0] waiting_tags;

    wire start_unit;

    wire [63:0]  arriving_geometry = geometry_of(unit_width, unit_height, unit_row, unit_col);
    wire [459:0] arriving_tags     = {tag_of(unit_ctb_above_left), tag_of(unit_ctb_above),
                                      tag_of(unit_ctb_left), tag_of(unit_ctb_cur)};
    wire         from_waiting      = start_unit & waiting;
    wire         load_pending      = (unit_valid & (~pending | (start_unit & ~waiting))) | from_waiting;
    wire         load_waiting      = unit_valid & pending & (~start_unit | waiting);

    always @(posedge clk) begin
        if (core_reset) begin
            pending <= 1'b0;
            waiting <= 1'b0;
        end else begin
            pending <= (pending & ~start_unit) | load_pending;
            waiting <= (waiting & ~from_waiting) | load_waiting;
        end
    end

    wire pending_gated_clk;
    wire waiting_gated_clk;

    ilf_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (load_pending | core_reset),
        .test_enable (scan_en),
        .gated_clk   (pending_gated_clk)
    );

    ilf_clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (load_waiting | core_reset),
        .test_enable (scan_en),
        .gated_clk   (waiting_gated_clk)
    );

    always @(posedge pending_gated_clk) begin
        pending_geometry <= from_waiting ? waiting_geometry : arriving_geometry;
        pending_tags     <= from_waiting ? waiting_tags : arriving_tags;
    end

    always @(posedge waiting_gated_clk) begin
        waiting_geometry <= arriving_geometry;
        waiting_tags     <= arriving_tags;
    end

    // slot state
    reg        live_a;
    reg        live_b;
    reg        newest;
    reg [6:0]  row_a;
    reg [6:0]  row_b;
    reg [5:0]  column;
    reg        need_luma;
    reg        need_chroma;

    // limits of the pending unit, worked out once
    wire [6:0] pending_first    = pending_geometry[47] ? 7'd5 : 7'd0;
    wire [6:0] pending_unit_h   = pending_geometry[57:51];
    wire [5:0] pending_ticks    = pending_geometry[43:38];
    wire [5:0] pending_pairs    = pending_geometry[49] ? pending_ticks - 6'd4 : pending_ticks;
    wire [6:0] pending_end      = pending_geometry[48] ? pending_unit_h + 7'd20 : 7'd80;
    wire [6:0] pending_luma     = pending_geometry[48] ? pending_unit_h + 7'd4 : 7'd65;
    wire [6:0] pending_chroma   = pending_geometry[48] ? pending_unit_h + 7'd5 : 7'd67;

    // limits of the newest unit and the end rows of both slots
    reg [5:0]  last_column;
    reg [5:0]  input_pairs;
    reg        newest_first_row;
    reg [6:0]  last_luma;
    reg [6:0]  last_chroma;
    reg [6:0]  newest_row;
    reg [6:0]  end_a;
    reg [6:0]  end_b;

    wire        row_end         = (column == last_column);

    wire any_live = live_a | live_b;

    assign tick = any_live & ~out_stall & (~need_luma | luma_ready) & (~need_chroma | chroma_ready);
    assign pop_luma   = tick & need_luma;
    assign pop_chroma = tick & need_chroma;

    // A new unit starts on an idle back only. Starting it beside a unit that
    // is still draining would tie that unit's tail ticks to the new unit's
    // input, and the region would miss its deadline whenever that input is
    // slow.
    assign start_unit = pending & ~any_live;
    // The new unit takes the slot other than the newest. The stages decode
    // the drained unit's last position against its slot in the next tick, so
    // that descriptor must stay until then.
    wire into_b = start_unit & ~newest;

    // next state
    reg        live_a_next;
    reg        live_b_next;
    reg        newest_next;
    reg [6:0]  row_a_next;
    reg [6:0]  row_b_next;
    reg [5:0]  column_next;
    reg [6:0]  newest_row_next;

    always @(*) begin
        live_a_next     = live_a;
        live_b_next     = live_b;
        newest_next     = newest;
        row_a_next      = row_a;
        row_b_next      = row_b;
        column_next     = column;
        newest_row_next = newest_row;
        if (tick) begin
            column_next = row_end ? 6'd0 : column + 6'd1;
            if (row_end) begin
                row_a_next      = row_a + 7'd1;
                row_b_next      = row_b + 7'd1;
                newest_row_next = newest_row + 7'd1;
                if (live_a && row_a == end_a) begin
                    live_a_next = 1'b0;
                end
                if (live_b && row_b == end_b) begin
                    live_b_next = 1'b0;
                end
            end
        end
        if (start_unit) begin
            column_next     = 6'd0;
            newest_row_next = pending_first;
            if (into_b) begin
                newest_next = 1'b1;
                live_b_next = 1'b1;
                row_b_next  = pending_first;
            end else begin
                newest_next = 1'b0;
                live_a_next = 1'b1;
                row_a_next  = pending_first;
            end
        end
    end

    // input needs of the next tick
    wire [6:0] next_first_luma   = (start_unit ? pending_geometry[47] : newest_first_row) ? 7'd5 : 7'd0;
    wire [6:0] next_first_chroma = (start_unit ? pending_geometry[47] : newest_first_row) ? 7'd6 : 7'd0;
    wire [6:0] next_last_luma    = start_unit ? pending_luma : last_luma;
    wire [6:0] next_last_chroma  = start_unit ? pending_chroma : last_chroma;
    wire [5:0] next_input_pairs  = start_unit ? pending_pairs : input_pairs;
    wire       next_newest_live  = newest_next ? live_b_next : live_a_next;
    wire       next_in_row       = next_newest_live & (column_next < next_input_pairs);
    wire       need_luma_next    = next_in_row & (newest_row_next >= next_first_luma)
                                   & (newest_row_next <= next_last_luma);
    wire       need_chroma_next  = next_in_row & (newest_row_next >= next_first_chroma)
                                   & (newest_row_next <= next_last_chroma);

    always @(posedge clk) begin
        if (core_reset) begin
            newest_row       <= 7'd0;
            last_column      <= 6'd0;
            input_pairs      <= 6'd0;
            newest_first_row <= 1'b0;
            last_luma        <= 7'd0;
            last_chroma      <= 7'd0;
            end_a            <= 7'd0;
            end_b            <= 7'd0;
        end else begin
            newest_row <= newest_row_next;
            if (start_unit) begin
                last_column      <= pending_ticks - 6'd1;
                input_pairs      <= pending_pairs;
                newest_first_row <= pending_geometry[47];
                last_luma        <= pending_luma;
                last_chroma      <= pending_chroma;
                if (into_b) begin
                    end_b <= pending_end;
                end else begin
                    end_a <= pending_end;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            live_a      <= 1'b0;
            live_b      <= 1'b0;
            newest      <= 1'b0;
            row_a       <= 7'd0;
            row_b       <= 7'd0;
            column      <= 6'd0;
            need_luma   <= 1'b0;
            need_chroma <= 1'b0;
        end else begin
            live_a      <= live_a_next;
            live_b      <= live_b_next;
            newest      <= newest_next;
            row_a       <= row_a_next;
            row_b       <= row_b_next;
            column      <= column_next;
            need_luma   <= need_luma_next;
            need_chroma <= need_chroma_next;
        end
    end

    // row length of the lines and depth of the lag stores, for every stage
    always @(posedge clk) begin
        if (core_reset) begin
            line_length   <= 3'd0;
            lag_depth     <= 4'd0;
            first_ctu_row <= 1'b0;
        end else if (start_unit) begin
            line_length   <= pending_geometry[46:44];
            lag_depth     <= pending_geometry[61:58];
            first_ctu_row <= pending_geometry[47];
        end
    end

    // slot descriptors
    wire load_a = start_unit & ~into_b;
    wire load_b = into_b;

    wire slot_a_gated_clk;
    wire slot_b_gated_clk;

    ilf_clock_gate u_slot_a_gate (
        .clk         (clk),
        .enable      (load_a | core_reset),
        .test_enable (scan_en),
        .gated_clk   (slot_a_gated_clk)
    );

    ilf_clock_gate u_slot_b_gate (
        .clk         (clk),
        .enable      (load_b | core_reset),
        .test_enable (scan_en),
        .gated_clk   (slot_b_gated_clk)
    );

    always @(posedge slot_a_gated_clk) begin
        if (core_reset) begin
            geometry_a <= 64'd0;
        end else begin
            geometry_a <= pending_geometry;
            tags_a     <= pending_tags;
        end
    end

    always @(posedge slot_b_gated_clk) begin
        if (core_reset) begin
            geometry_b <= 64'd0;
        end else begin
            geometry_b <= pending_geometry;
            tags_b     <= pending_tags;
        end
    end

    // position bus
    //  5:0 column  6 row end  13:7 row of slot A  20:14 row of slot B
    //  21 slot A live  22 slot B live  23 newest slot  24 luma taken  25 chroma taken
    assign position = {need_chroma, need_luma, newest, live_b, live_a, row_b, row_a, row_end, column};

endmodule
