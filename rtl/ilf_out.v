// Output stage of the back
//
// Filtered luma pairs and chroma samples arrive in raster order and pass
// through short row lines. A 4x4 block is sent in the tick its last sample
// arrives, with the three rows above it taken from the lines. Chroma is
// delayed by six comp-rows (two in the first CTU row) so that the stripes come
// out in the order of the interface. The region's last beat waits until
// LATENCY cycles after the unit's last input beat.
module ilf_out #(
    parameter LATENCY          = 1000,
    parameter WRITE_DEPTH_LOG2 = 2
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire [2:0]   line_length,
    input  wire         first_ctu_row,
    input  wire [25:0]  position,
    input  wire [63:0]  geometry_a,
    input  wire [63:0]  geometry_b,
    input  wire         unit_last_taken,

    input  wire         luma_valid,
    input  wire [6:0]   luma_row,
    input  wire [13:0]  luma_x,
    input  wire         luma_slot,
    input  wire [19:0]  luma_pair,
    input  wire         chroma_valid,
    input  wire         chroma_slot,
    input  wire         chroma_first,
    input  wire [9:0]   chroma_sample,

    output reg          fin_req,
    output reg          fin_write,
    output reg  [10:0]  fin_col,
    output reg  [39:0]  fin_wdata,
    input  wire         fin_ack,
    input  wire [39:0]  fin_rdata,

    output reg          flt_valid,
    output reg          flt_last,
    output reg  [1:0]   flt_comp,
    output reg  [159:0] flt_data,
    output reg          picture_done,
    output wire         out_stall
);

    wire         newest          = position[23];
    wire [63:0]  newest_geometry = newest ? geometry_b : geometry_a;
    wire [6:0]   newest_row      = newest ? position[20:14] : position[13:7];
    wire         newest_live     = newest ? position[22] : position[21];
    wire [5:0]   column          = position[5:0];
    wire [2:0]   length          = line_length;


    wire gated_clk;

    ilf_clock_gate u_tick_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // luma rows above the newest one
    wire [19:0] luma_in = luma_valid ? luma_pair : 20'd0;
    wire [19:0] luma_up1;
    wire [19:0] luma_up2;
    wire [19:0] luma_up3;

    ilf_back_line #(.WIDTH(20)) u_luma_line1 (
        .clk (clk), .core_reset (core_reset), .scan_en (scan_en), .shift (tick),
        .length_code (length), .line_in (luma_in), .line_out (luma_up1)
    );

    ilf_back_line #(.WIDTH(20)) u_luma_line2 (
        .clk (clk), .core_reset (core_reset), .scan_en (scan_en), .shift (tick),
        .length_code (length), .line_in (luma_up1), .line_out (luma_up2)
    );

    ilf_back_line #(.WIDTH(20)) u_luma_line3 (
        .clk (clk), .core_reset (core_reset), .scan_en (scan_en), .shift (tick),
        .length_code (length), .line_in (luma_up2), .line_out (luma_up3)
    );

    wire [79:0] luma_column = {luma_in, luma_up1, luma_up2, luma_up3};
    reg  [79:0] luma_previous;

    always @(posedge gated_clk) begin
        luma_previous <= luma_column;
    end

    // luma block at the second pair of the fourth row of a stripe
    wire [63:0]  luma_geometry = luma_slot ? geometry_b : geometry_a;
    wire signed [14:0] luma_left = luma_geometry[50] ? 15'sd0 : $signed({2'b00, luma_geometry[37:32], 6'd0}) - 15'sd16;
    wire [13:0]  luma_offset = luma_x - luma_left[13:0];
    wire [6:0]   luma_region_row = luma_geometry[47] ? luma_row - 7'd4 : luma_row;
    wire         luma_block = luma_valid && (luma_region_row[1:0] == 2'd3) && luma_offset[1];
    wire [5:0]   luma_pairs = luma_geometry[50] ? 6'd24 : luma_geometry[43:38];

    // a region of the first CTU row ends on luma, every other on Cr
    wire         luma_region_last = luma_block && luma_geometry[47] && !luma_geometry[48]
                                    && (luma_region_row == 7'd59)
                                    && (luma_offset[6:1] == luma_pairs - 6'd1);

    reg [159:0] luma_beat;
    integer row;

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            luma_beat[40*row +: 20]    = luma_previous[20*row +: 20];
            luma_beat[40*row+20 +: 20] = luma_column[20*row +: 20];
        end
    end

    // chroma lines: {first, slot, valid, sample}
    wire [12:0] chroma_line [0:12];

    assign chroma_line[0] = {chroma_first & chroma_valid, chroma_slot, chroma_valid,
                             chroma_valid ? chroma_sample : 10'd0};

    genvar k;
    generate
        for (k = 1; k <= 12; k = k + 1) begin : g_chroma_lines
            ilf_back_line #(.WIDTH(10)) u_samples (
                .clk (clk), .core_reset (core_reset), .scan_en (scan_en), .shift (tick),
                .length_code (length), .line_in (chroma_line[k-1][9:0]), .line_out (chroma_line[k][9:0])
            );
            ilf_back_line #(.WIDTH(3), .RESET(1)) u_flags (
                .clk (clk), .core_reset (core_reset), .scan_en (scan_en), .shift (tick),
                .length_code (length), .line_in (chroma_line[k-1][12:10]), .line_out (chroma_line[k][12:10])
            );
        end
    endgenerate

    // The last band of a last-row unit has no second luma stripe, so its
    // chroma is placed from the short tap, four comp-rows earlier. The tap
    // goes back with the region's last beat, well before the next unit's
    // chroma reaches the short tap.
    reg  last_band;
    reg  short_tap;

    // the sample being placed and the three rows above, and rows 29, 28, 28 behind
    wire [12:0] chroma_live = short_tap ? chroma_line[2] : chroma_line[6];
    wire [9:0]  chroma_up1  = short_tap ? chroma_line[4][9:0] : chroma_line[8][9:0];
    wire [9:0]  chroma_up2  = short_tap ? chroma_line[6][9:0] : chroma_line[10][9:0];
    wire [9:0]  chroma_up3  = short_tap ? chroma_line[8][9:0] : chroma_line[12][9:0];
    wire [9:0]  back_one    = short_tap ? chroma_line[3][9:0] : chroma_line[7][9:0];
    wire [9:0]  back_three  = short_tap ? chroma_line[5][9:0] : chroma_line[9][9:0];

    wire        live_first  = chroma_live[12];
    wire        live_slot   = chroma_live[11];
    wire        live_valid  = chroma_live[10];
    wire [9:0]  live_sample = chroma_live[9:0];

    wire [63:0] chroma_geometry = live_slot ? geometry_b : geometry_a;
    wire        chroma_top_row  = chroma_geometry[47];
    wire        chroma_last_row = chroma_geometry[48];
    wire [6:0]  chroma_last     = chroma_last_row ? {1'b0, chroma_geometry[57:52]} + 7'd3
                                : (chroma_top_row ? 7'd27 : 7'd31);
    wire [6:0]  chroma_row_29   = chroma_top_row ? 7'd29 : 7'd33;

    // position of the live sample: comp-row and column counters
    reg [6:0] comp_row;
    reg [5:0] comp_col;

    wire [5:0] width_of_row = chroma_geometry[50] ? 6'd24 : chroma_geometry[43:38];
    wire       wrap = (comp_col == width_of_row - 6'd1);

    wire [6:0] live_row = live_first ? 7'd0 : comp_row;
    wire [5:0] live_col = live_first ? 6'd0 : comp_col;
    wire       live_cr  = live_row[0];
    wire [6:0] live_m   = chroma_top_row ? {1'b0, live_row[6:1]} : {1'b0, live_row[6:1]} + 7'd2;

    // switch on the first Cb sample of the last stripe's row 0, which places
    // no block
    wire to_short_tap = live_valid && chroma_last_row && !last_band && !live_cr
                        && (live_m == chroma_last - 7'd3) && (live_col == 6'd0);
    wire [6:0] row_skip = to_short_tap ? 7'd4 : 7'd0;

    always @(posedge gated_clk) begin
        if (core_reset) begin
            comp_row <= 7'd0;
            comp_col <= 6'd0;
        end else if (live_valid) begin
            if (live_first) begin
                comp_row <= 7'd0;
                comp_col <= 6'd1;
            end else if (wrap) begin
                comp_row <= comp_row + 7'd1 + row_skip;
                comp_col <= 6'd0;
            end else begin
                comp_row <= comp_row + row_skip;
                comp_col <= comp_col + 6'd1;
            end
        end
    end

    // fin data for the top two rows of the region
    reg  [19:0] fin_cb [0:39];
    reg  [19:0] fin_cr [0:39];
    reg  [19:0] fin_cb_head;
    reg  [19:0] fin_cr_head;

    wire fin_push = fin_ack & ~fin_write;
    wire cb_pop   = tick & live_valid & !chroma_top_row & (live_m == 7'd3) & !live_cr;
    wire cr_pop   = tick & live_valid & !chroma_top_row & (live_m == 7'd3) & live_cr;

    wire fin_cb_gated_clk;
    wire fin_cr_gated_clk;

    ilf_clock_gate u_fin_cb_gate (
        .clk (clk), .enable (fin_push | cb_pop | core_reset), .test_enable (scan_en),
        .gated_clk (fin_cb_gated_clk)
    );

    ilf_clock_gate u_fin_cr_gate (
        .clk (clk), .enable (fin_push | cr_pop | core_reset), .test_enable (scan_en),
        .gated_clk (fin_cr_gated_clk)
    );

    integer entry;

    always @(posedge fin_cb_gated_clk) begin
        fin_cb[0] <= fin_push ? fin_rdata[19:0] : 20'd0;
        for (entry = 1; entry < 40; entry = entry + 1) begin
            fin_cb[entry] <= fin_cb[entry-1];
        end
    end

    always @(posedge fin_cr_gated_clk) begin
        fin_cr[0] <= fin_push ? fin_rdata[39:20] : 20'd0;
        for (entry = 1; entry < 40; entry = entry + 1) begin
            fin_cr[entry] <= fin_cr[entry-1];
        end
    end

    // the oldest column sits at the region width in columns
    wire [5:0] region_columns = newest_geometry[50] ? 6'd24 : newest_geometry[43:38];

    // The head follows the unit whose reads fill the registers, not the
    // newest one. It moves when those reads start, after the older unit's
    // top rows are placed.
    wire      reads_start;
    reg [5:0] head_index;

    always @(posedge clk) begin
        if (core_reset) begin
            head_index <= 6'd0;
        end else if (reads_start) begin
            head_index <= (region_columns > 6'd40) ? 6'd39 : region_columns - 6'd1;
        end
    end

    always @(*) begin
        fin_cb_head = 20'd0;
        fin_cr_head = 20'd0;
        for (entry = 0; entry < 40; entry = entry + 1) begin
            if (head_index == entry) begin
                fin_cb_head = fin_cb[entry];
                fin_cr_head = fin_cr[entry];
            end
        end
    end

    // chroma window: three columns behind, four rows
    wire [9:0] top_two_first  = live_cr ? fin_cr_head[9:0] : fin_cb_head[9:0];
    wire [9:0] top_two_second = live_cr ? fin_cr_head[19:10] : fin_cb_head[19:10];
    wire       from_fin       = !chroma_top_row && (live_m == 7'd3);
    wire [39:0] chroma_column = {live_sample, chroma_up1,
                                 from_fin ? top_two_second : chroma_up2,
                                 from_fin ? top_two_first : chroma_up3};
    reg  [39:0] chroma_back1;
    reg  [39:0] chroma_back2;
    reg  [39:0] chroma_back3;

    always @(posedge gated_clk) begin
        chroma_back3 <= chroma_back2;
        chroma_back2 <= chroma_back1;
        chroma_back1 <= chroma_column;
    end

    wire chroma_block = live_valid && (live_m[1:0] == 2'd3) && (live_col[1:0] == 2'd3)
                        && (live_m <= chroma_last);
    wire chroma_region_last = chroma_block && live_cr && (live_m == chroma_last)
                              && !(chroma_top_row && !chroma_last_row)
                              && (live_col == width_of_row - 6'd1);

    reg [159:0] chroma_beat;

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            chroma_beat[40*row +: 10]    = chroma_back3[10*row +: 10];
            chroma_beat[40*row+10 +: 10] = chroma_back2[10*row +: 10];
            chroma_beat[40*row+20 +: 10] = chroma_back1[10*row +: 10];
            chroma_beat[40*row+30 +: 10] = chroma_column[10*row +: 10];
        end
    end

    // fin writes: rows 28 and 29 of both components, at the Cr row 29 sample
    wire       fin_row   = live_valid && !chroma_last_row && live_cr && (live_m == chroma_row_29);
    wire signed [14:0] chroma_left = chroma_geometry[50] ? 15'sd0
                                     : $signed({3'b000, chroma_geometry[37:32], 5'd0}) - 15'sd8;
    wire [10:0] write_col = chroma_left[10:0] + {5'd0, live_col};

    // Beats formed in a tick are registered here first, and the hold and
    // output logic work from this register. A luma and a chroma block never
    // form in the same tick, and the luma decode is the shallower select.
    reg         beat_valid;
    reg         beat_last;
    reg         beat_picture_end;
    reg [1:0]   beat_comp;
    reg [159:0] beat_data;

    wire picture_end = chroma_last_row && chroma_geometry[49];
    wire formed      = tick & (luma_block | chroma_block);

    always @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
        end else begin
            beat_valid <= formed;
            beat_last  <= tick & (chroma_region_last | luma_region_last);
        end
    end

    wire beat_gated_clk;

    ilf_clock_gate u_beat_gate (
        .clk (clk), .enable (formed | core_reset), .test_enable (scan_en),
        .gated_clk (beat_gated_clk)
    );

    always @(posedge beat_gated_clk) begin
        beat_picture_end <= picture_end;
        beat_comp        <= luma_block ? 2'd0 : (live_cr ? 2'd2 : 2'd1);
        beat_data        <= luma_block ? luma_beat : chroma_beat;
    end

    // deadlines: cycles since each unit's last input beat
    reg [10:0]  deadline [0:1];
    reg [1:0]   deadline_count;
    reg         hold;
    reg [159:0] hold_beat;
    reg [1:0]   hold_comp;
    reg         hold_picture_end;

    wire       waiting      = (deadline_count != 2'd0) && (deadline[0] >= LATENCY - 1);
    wire       release_now  = hold && waiting;
    wire       last_formed  = beat_valid & beat_last;
    wire       last_now     = last_formed && !hold && waiting;
    wire       pop_deadline = release_now | last_now;

    reg [10:0] deadline_next [0:1];
    reg [1:0]  count_after_pop;

    always @(*) begin
        deadline_next[0] = (deadline[0] == 11'h7ff) ? deadline[0] : deadline[0] + 11'd1;
        deadline_next[1] = (deadline[1] == 11'h7ff) ? deadline[1] : deadline[1] + 11'd1;
        count_after_pop  = deadline_count;
        if (pop_deadline) begin
            deadline_next[0] = deadline_next[1];
            count_after_pop  = deadline_count - 2'd1;
        end
        if (unit_last_taken) begin
            if (count_after_pop == 2'd0) begin
                deadline_next[0] = 11'd1;
            end else begin
                deadline_next[1] = 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            deadline[0]    <= 11'd0;
            deadline[1]    <= 11'd0;
            deadline_count <= 2'd0;
        end else begin
            deadline[0]    <= deadline_next[0];
            deadline[1]    <= deadline_next[1];
            deadline_count <= count_after_pop + {1'b0, unit_last_taken};
        end
    end

    reg last_band_next;

    always @(*) begin
        last_band_next = last_band;
        if (tick && chroma_region_last) begin
            last_band_next = 1'b0;
        end else if (tick && to_short_tap) begin
            last_band_next = 1'b1;
        end
    end

    // The tap follows first_ctu_row one cycle late. That register changes
    // only when a unit starts on an empty pipeline, long before its chroma
    // reaches the taps.
    always @(posedge clk) begin
        if (core_reset) begin
            last_band <= 1'b0;
            short_tap <= 1'b0;
        end else begin
            last_band <= last_band_next;
            short_tap <= first_ctu_row | last_band_next;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            hold <= 1'b0;
        end else if (release_now) begin
            hold <= 1'b0;
        end else if (last_formed && !last_now) begin
            hold <= 1'b1;
        end
    end

    wire hold_gated_clk;

    ilf_clock_gate u_hold_gate (
        .clk (clk), .enable (last_formed | core_reset), .test_enable (scan_en),
        .gated_clk (hold_gated_clk)
    );

    always @(posedge hold_gated_clk) begin
        hold_beat        <= beat_data;
        hold_comp        <= beat_comp;
        hold_picture_end <= beat_picture_end;
    end

    // output register
    always @(posedge clk) begin
        if (core_reset) begin
            flt_valid    <= 1'b0;
            flt_last     <= 1'b0;
            flt_comp     <= 2'd0;
            picture_done <= 1'b0;
        end else begin
            flt_valid    <= release_now | (beat_valid & ~(last_formed & ~last_now));
            flt_last     <= release_now | last_now;
            flt_comp     <= release_now ? hold_comp : beat_comp;
            picture_done <= (release_now & hold_picture_end) | (last_now & beat_picture_end);
        end
    end

    always @(posedge clk) begin
        if (release_now) begin
            flt_data <= hold_beat;
        end else if (beat_valid) begin
            flt_data <= beat_data;
        end
    end

    // Finished-row writes wait in a queue, because a row of them comes one a
    // tick and the port takes one every four cycles at best. The columns of a
    // row are consecutive and follow on from the region to the left, so only
    // the head column is kept.
    localparam WRITE_DEPTH = 1 << WRITE_DEPTH_LOG2;

    reg  [39:0]                 write_queue [0:WRITE_DEPTH-1];
    reg  [WRITE_DEPTH_LOG2-1:0] write_head;
    reg  [WRITE_DEPTH_LOG2-1:0] write_tail;
    reg  [WRITE_DEPTH_LOG2:0]   write_count;
    reg  [10:0]                 write_column;

    wire write_push = tick & fin_row;
    wire write_full = (write_count == WRITE_DEPTH);

    wire write_gated_clk;

    ilf_clock_gate u_write_gate (
        .clk (clk), .enable (write_push | core_reset), .test_enable (scan_en),
        .gated_clk (write_gated_clk)
    );

    always @(posedge write_gated_clk) begin
        write_queue[write_tail] <= {live_sample, chroma_up1, back_one, back_three};
    end

    // top-row reads of a new unit
    reg        reads_pending;
    reg        reads_held;
    reg        tops_owed;
    reg [5:0]  reads_left;
    reg [5:0]  reads_to_issue;
    reg [10:0] read_column;

    wire unit_begins = tick && newest_live && (column == 6'd0) && (newest_row == 7'd0)
                       && !newest_geometry[47];

    // A unit can begin before the one ahead of it has placed its first
    // chroma stripe (a last CTU row of 8 lines). Its reads then wait for the
    // last Cr sample of that stripe, because both use the same registers.
    wire tops_placed = cr_pop && (live_col == width_of_row - 6'd1);
    wire hold_reads  = tops_owed && !tops_placed;
    assign reads_start = (unit_begins && !hold_reads) || (tops_placed && reads_held);

    always @(posedge clk) begin
        if (core_reset) begin
            tops_owed  <= 1'b0;
            reads_held <= 1'b0;
        end else if (unit_begins) begin
            tops_owed  <= 1'b1;
            reads_held <= hold_reads;
        end else if (tops_placed) begin
            tops_owed  <= reads_held;
            reads_held <= 1'b0;
        end
    end

    wire signed [14:0] newest_left = newest_geometry[50] ? 15'sd0
                                     : $signed({3'b000, newest_geometry[37:32], 5'd0}) - 15'sd8;

    // port requests, reads ahead of queued writes
    // A read may follow an acknowledge at once. A write waits for an idle
    // port, so that the 40 data flops load from registers alone.
    wire port_free   = ~fin_req | fin_ack;
    wire reads_ready = ~reads_held & (reads_to_issue != 6'd0);
    wire issue_read  = port_free & reads_ready;
    wire issue_write = ~fin_req & ~reads_ready & (write_count != {(WRITE_DEPTH_LOG2+1){1'b0}});

    always @(posedge clk) begin
        if (core_reset) begin
            write_head   <= {WRITE_DEPTH_LOG2{1'b0}};
            write_tail   <= {WRITE_DEPTH_LOG2{1'b0}};
            write_count  <= {(WRITE_DEPTH_LOG2+1){1'b0}};
            write_column <= 11'd0;
        end else begin
            if (write_push) begin
                write_tail <= write_tail + 1'b1;
            end
            if (issue_write) begin
                write_head   <= write_head + 1'b1;
                write_column <= write_column + 11'd1;
            end
            if (write_push && (write_count == 0 || (write_count == 1 && issue_write))) begin
                write_column <= write_col;
            end
            write_count <= write_count + {{WRITE_DEPTH_LOG2{1'b0}}, write_push} - {{WRITE_DEPTH_LOG2{1'b0}}, issue_write};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            reads_pending  <= 1'b0;
            reads_left     <= 6'd0;
            reads_to_issue <= 6'd0;
            read_column    <= 11'd0;
        end else if (unit_begins) begin
            reads_pending  <= 1'b1;
            reads_left     <= region_columns;
            reads_to_issue <= region_columns;
            read_column    <= newest_left[10:0];
        end else begin
            if (issue_read) begin
                reads_to_issue <= reads_to_issue - 6'd1;
                read_column    <= read_column + 11'd1;
            end
            if (fin_push) begin
                reads_left    <= reads_left - 6'd1;
                reads_pending <= (reads_left != 6'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            fin_req   <= 1'b0;
            fin_write <= 1'b0;
        end else if (issue_read) begin
            fin_req   <= 1'b1;
            fin_write <= 1'b0;
        end else if (issue_write) begin
            fin_req   <= 1'b1;
            fin_write <= 1'b1;
        end else if (fin_ack) begin
            fin_req <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue_read) begin
            fin_col <= read_column;
        end else if (issue_write) begin
            fin_col <= write_column;
        end
    end

    wire fin_data_gated_clk;

    ilf_clock_gate u_fin_data_gate (
        .clk (clk), .enable (issue_write | core_reset), .test_enable (scan_en),
        .gated_clk (fin_data_gated_clk)
    );

    always @(posedge fin_data_gated_clk) begin
        fin_wdata <= write_queue[write_head];
    end

    // Ticks stop only when the write queue is full, and, once the newest
    // unit has reached the rows that place blocks (tick row 12), while the
    // top rows of its region are still being read or while the previous
    // region's last beat is registered or waits.
    reg placing_rows;

    // one cycle late is early enough: the first block comes several ticks
    // after tick row 12 begins
    always @(posedge clk) begin
        if (core_reset) begin
            placing_rows <= 1'b0;
        end else begin
            placing_rows <= newest_live & (newest_row >= 7'd12);
        end
    end

    assign out_stall = write_full | (placing_rows & (reads_pending | hold | last_formed));

endmodule
