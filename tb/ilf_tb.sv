// Self-checking top-level testbench of Apalis-ILF

module ilf_tb;

    // latency of every unit in clk cycles, 0 while it is only known to be constant
    localparam int LATENCY = 1001;
    localparam int LATENCY_LIMIT = 1024;
    // 4K120 through one pipe: 3840x2160 is 60 x 34 units, so a unit every 1.0625e9 / (120 * 2040) cycles
    localparam int FULL_LOAD_UNIT_CYCLES = 4340;

    localparam int REC_DEPTH = 1 << 18;
    localparam int SIDE_DEPTH = 1 << 17;
    localparam int FLT_DEPTH = 1 << 18;
    localparam int REGS_DEPTH = 1 << 12;
    localparam int UNITS_DEPTH = 1 << 13;
    localparam int PICTURE_LIMIT = 64;
    localparam int QUEUE_DEPTH = 1 << 12;

    localparam logic [31:0] ID_VALUE = 32'h494C4601;
    localparam int PROGRESS_WINDOW = 64;
    localparam int ACK_TIMEOUT = 400;
    localparam int WATCHDOG_CYCLES = 40000;
    localparam int CYCLE_LIMIT = 2000000;
    localparam int PRINT_LIMIT = 20;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_NEXT_SIZE = 8'h02;
    localparam logic [7:0] ADDR_NEXT_REACH = 8'h03;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_PICTURES_DONE = 8'h05;
    localparam logic [7:0] ADDR_SIZE = 8'h06;
    localparam logic [7:0] ADDR_REACH = 8'h07;
    localparam logic [7:0] ADDR_ALF_STAGE0 = 8'h10;
    localparam logic [7:0] ADDR_CHROMA_ALT = 8'h20;
    localparam logic [7:0] ADDR_CCALF = 8'h30;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         rec_valid = 1'b0;
    wire          rec_ready;
    logic         rec_first = 1'b0;
    logic         rec_last = 1'b0;
    logic [159:0] rec_data = '0;
    logic         side_valid = 1'b0;
    wire          side_ready;
    logic         side_first = 1'b0;
    logic         side_last = 1'b0;
    logic [63:0]  side_data = '0;
    wire          flt_valid;
    wire          flt_last;
    wire [1:0]    flt_comp;
    wire [159:0]  flt_data;
    logic         wack_valid = 1'b0;
    wire          prog_valid;
    wire [12:0]   prog_rows_final;
    wire [6:0]    prog_start_ctu_row;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire [31:0]   reg_rdata;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire [15:0]   scan_out;

    ilf_top dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .rec_valid          (rec_valid),
        .rec_ready          (rec_ready),
        .rec_first          (rec_first),
        .rec_last           (rec_last),
        .rec_data           (rec_data),
        .side_valid         (side_valid),
        .side_ready         (side_ready),
        .side_first         (side_first),
        .side_last          (side_last),
        .side_data          (side_data),
        .flt_valid          (flt_valid),
        .flt_last           (flt_last),
        .flt_comp           (flt_comp),
        .flt_data           (flt_data),
        .wack_valid         (wack_valid),
        .prog_valid         (prog_valid),
        .prog_rows_final    (prog_rows_final),
        .prog_start_ctu_row (prog_start_ctu_row),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // clocks
    real period_ns = 0.941;
    real clk_high_ns = 0.470;
    real clk_low_ns = 0.471;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    // The odd offset keeps reg_clk edges off the clk grid at the start.
    initial begin
        #1.3;
        forever #2.0 reg_clk = ~reg_clk;
    end

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // errors
    int error_count = 0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= PRINT_LIMIT)
            $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
        else if (error_count == PRINT_LIMIT + 1)
            $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void note(input string message);
        $display("NOTE  %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // own random numbers, one state per stream
    function automatic int unsigned xorshift(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // case vectors
    logic [163:0] rec_mem [REC_DEPTH];
    logic [67:0]  side_mem [SIDE_DEPTH];
    logic [163:0] flt_mem [FLT_DEPTH];
    logic [55:0]  regs_mem [REGS_DEPTH];
    logic [31:0]  units_mem [UNITS_DEPTH];

    int rec_total = 0;
    int side_total = 0;
    int flt_total = 0;
    int regs_total = 0;
    int units_total = 0;
    int picture_total = 0;

    // pictures and units from the walk
    int picture_width [PICTURE_LIMIT];
    int picture_height [PICTURE_LIMIT];
    int picture_reach [PICTURE_LIMIT];
    int picture_rec_start [PICTURE_LIMIT + 1];
    int picture_side_start [PICTURE_LIMIT + 1];
    int picture_first_unit [PICTURE_LIMIT + 1];
    int picture_status [PICTURE_LIMIT];
    int picture_rec_half [PICTURE_LIMIT];

    int unit_picture [UNITS_DEPTH];
    int unit_row [UNITS_DEPTH];
    int unit_col [UNITS_DEPTH];
    int unit_last_rec [UNITS_DEPTH];
    int unit_last_side [UNITS_DEPTH];
    bit unit_malformed [UNITS_DEPTH];
    int unit_flt_first [UNITS_DEPTH];
    int unit_flt_end [UNITS_DEPTH];

    int flt_beat_unit [FLT_DEPTH];

    function automatic int columns_of(input int width);
        return (width + 63) / 64;
    endfunction

    function automatic int unit_width_of(input int width, input int column);
        return column == columns_of(width) - 1 ? width - 64 * column : 64;
    endfunction

    function automatic int rec_beats_of(input int picture, input int row, input int column);
        int width = unit_width_of(picture_width[picture], column);
        int height = unit_width_of(picture_height[picture], row);
        return 3 * width * height / 32;
    endfunction

    function automatic int side_words_of(input int picture, input int row, input int column);
        int width = unit_width_of(picture_width[picture], column);
        int height = unit_width_of(picture_height[picture], row);
        return 4 + 3 * (width / 8) * (height / 8);
    endfunction

    function automatic int region_beats_of(input int picture, input int row, input int column);
        int width = picture_width[picture];
        int height = picture_height[picture];
        int last_column = columns_of(width) - 1;
        int last_row = columns_of(height) - 1;
        int left, right, top, bottom, luma, chroma;

        left = column == 0 ? 0 : 64 * column - 16;
        right = column == last_column ? width - 1 : 64 * column + 47;
        top = row == 0 ? 0 : 64 * row - 4;
        bottom = row == last_row ? height - 1 : 64 * row + 59;
        luma = ((right - left + 1) / 4) * ((bottom - top + 1) / 4);

        left = column == 0 ? 0 : 32 * column - 8;
        right = column == last_column ? width / 2 - 1 : 32 * column + 23;
        top = row == 0 ? 0 : 32 * row - 4;
        bottom = row == last_row ? height / 2 - 1 : 32 * row + 27;
        chroma = ((right - left + 1) / 4) * ((bottom - top + 1) / 4);

        return luma + 2 * chroma;
    endfunction

    // register mirror, RW registers only
    logic [31:0] mirror [256];
    bit          mirror_written [256];

    function automatic bit is_rw(input logic [7:0] address);
        return address == ADDR_NEXT_SIZE || address == ADDR_NEXT_REACH
            || (address >= ADDR_ALF_STAGE0 && address <= ADDR_ALF_STAGE0 + 3)
            || (address >= ADDR_CHROMA_ALT && address <= ADDR_CCALF + 15);
    endfunction

    function automatic logic [31:0] rw_mask(input logic [7:0] address);
        if (address == ADDR_NEXT_SIZE)
            return 32'h1FFF_1FFF;
        if (address == ADDR_NEXT_REACH)
            return 32'h0000_03FF;
        return 32'hFFFF_FFFF;
    endfunction

    function automatic void mirror_clear();
        for (int i = 0; i < 256; i++) begin
            mirror[i] = '0;
            mirror_written[i] = 1'b0;
        end
    endfunction

    // test selection
    string test_name = "basic";
    string case_name = "";
    string case_root = "tests/cases";
    string case_dir = "";
    int seed = 1;
    int unsigned rec_random = 32'h1234_5678;
    int unsigned side_random = 32'h8765_4321;
    int unsigned wack_random = 32'h0BAD_CAFE;
    bit random_stalls = 1'b0;
    int long_gap_unit = -1;
    int long_gap_cycles = 600;

    // slow next unit
    int slow_first_beat = -1;
    int slow_beats = 150;
    int slow_gap = 8;
    int held_side_word = -1;
    int held_side_cycles = 5000;

    // stream state, owned by the drivers
    int  rec_pos = 0;
    int  rec_stop = 0;
    int  rec_wait = 0;
    bit  rec_recording = 1'b0;
    int  rec_unit_next = 0;
    bit  rec_plan_load = 1'b0;
    int  rec_plan_stop = 0;
    int  rec_plan_jump = 0;
    int  rec_plan_unit = 0;
    bit  rec_jump_pending = 1'b0;
    int  rec_jump_to = 0;
    int  rec_jump_unit = 0;
    // a unit cut short: after the next jump the stream ends before rec_cut_end, and the beat at rec_cut_last
    // goes out with rec_last high (-1: not in use)
    int  rec_cut_end = -1;
    int  rec_cut_last = -1;

    int  side_pos = 0;
    int  side_stop = 0;
    int  side_wait = 0;
    bit  side_plan_load = 1'b0;
    int  side_plan_stop = 0;
    int  side_plan_jump = 0;
    bit  side_jump_pending = 1'b0;
    int  side_jump_to = 0;

    // unit pacing by picture, in cycles from one unit's first beat to the next, 0 back to back
    int pace_period [PICTURE_LIMIT];
    int pace_origin [PICTURE_LIMIT];
    real pace_origin_ns [PICTURE_LIMIT];

    function automatic int picture_of_rec(input int index);
        for (int p = picture_total - 1; p >= 0; p--)
            if (index >= picture_rec_start[p])
                return p;
        return -1;
    endfunction

    function automatic int picture_of_side(input int index);
        for (int p = picture_total - 1; p >= 0; p--)
            if (index >= picture_side_start[p])
                return p;
        return -1;
    endfunction

    // the first beat of each unit of a paced picture waits for its slot
    function automatic int pace_wait(input int index);
        int picture;
        int unit;
        int due;
        picture = picture_of_rec(index);
        if (picture < 0 || pace_period[picture] == 0)
            return 0;
        for (unit = picture_first_unit[picture]; unit < picture_first_unit[picture + 1]; unit++)
            if ((unit == 0 ? 0 : unit_last_rec[unit - 1] + 1) == index)
                break;
        if (unit >= picture_first_unit[picture + 1])
            return 0;
        if (unit == picture_first_unit[picture]) begin
            // A paced picture starts once the slots of a paced picture before it are over. After an unpaced
            // picture, whose last beat is being taken, it waits out that picture's latency, last acknowledge
            // (16 cycles) and row progress, so that its power window holds no other picture's work.
            due = cycle + 1;
            if (picture > 0 && pace_period[picture - 1] > 0)
                due = pace_origin[picture - 1]
                    + (picture_first_unit[picture] - picture_first_unit[picture - 1]) * pace_period[picture - 1];
            else if (picture > 0)
                due = cycle + LATENCY_LIMIT + 16 + PROGRESS_WINDOW;
            if (due < cycle + 1)
                due = cycle + 1;
            pace_origin[picture] = due;
            pace_origin_ns[picture] = $realtime + (due - cycle) * period_ns;
            return due - cycle - 1;
        end
        due = pace_origin[picture] + (unit - picture_first_unit[picture]) * pace_period[picture];
        return due > cycle + 1 ? due - cycle - 1 : 0;
    endfunction

    function automatic int gap_before_rec(input int index);
        int unsigned value;
        int paced;
        if (index >= rec_total)
            return 0;
        if (long_gap_unit >= 0 && index == unit_last_rec[long_gap_unit] && rec_recording)
            return long_gap_cycles;
        if (slow_first_beat >= 0 && index >= slow_first_beat && index < slow_first_beat + slow_beats)
            return slow_gap;
        paced = pace_wait(index);
        if (paced > 0)
            return paced;
        if (!random_stalls)
            return 0;
        value = xorshift(rec_random) % 1000;
        if (value < 600)
            return 0;
        if (value < 900)
            return 1 + int'(xorshift(rec_random) % 4);
        if (value < 995)
            return 5 + int'(xorshift(rec_random) % 20);
        return 100 + int'(xorshift(rec_random) % 300);
    endfunction

    function automatic int gap_before_side(input int index);
        int unsigned value;
        if (index >= side_total)
            return 0;
        if (index == held_side_word)
            return held_side_cycles;
        if (!random_stalls)
            return 0;
        value = xorshift(side_random) % 1000;
        if (value < 600)
            return 0;
        if (value < 900)
            return 1 + int'(xorshift(side_random) % 4);
        if (value < 995)
            return 5 + int'(xorshift(side_random) % 20);
        return 100 + int'(xorshift(side_random) % 300);
    endfunction

    // units whose last beat is taken, in order
    int taken_unit [QUEUE_DEPTH];
    int taken_cycle [QUEUE_DEPTH];
    int taken_head = 0;
    int taken_tail = 0;

    int unit_out_cycle [UNITS_DEPTH];
    real unit_taken_ns [UNITS_DEPTH];
    int last_activity = 0;

    // sample driver
    always @(posedge clk) begin
        if (rec_valid && rec_ready) begin
            last_activity = cycle;
            if (rec_recording && rec_unit_next < units_total && rec_pos == unit_last_rec[rec_unit_next]) begin
                taken_unit[taken_tail % QUEUE_DEPTH] = rec_unit_next;
                taken_cycle[taken_tail % QUEUE_DEPTH] = cycle;
                taken_tail++;
                unit_taken_ns[rec_unit_next] = $realtime;
                rec_unit_next++;
            end
            rec_pos++;
            rec_wait = gap_before_rec(rec_pos);
        end

        if (rec_plan_load) begin
            rec_plan_load = 1'b0;
            rec_stop = rec_plan_stop;
            rec_jump_to = rec_plan_jump;
            rec_jump_unit = rec_plan_unit;
            rec_jump_pending = 1'b1;
            rec_wait = 0;
            rec_valid <= 1'b0;
        end else if (!rec_valid || rec_ready) begin
            if (rec_jump_pending && rec_pos >= rec_stop) begin
                rec_jump_pending = 1'b0;
                rec_pos = rec_jump_to;
                rec_stop = rec_cut_end >= 0 ? rec_cut_end : rec_total;
                rec_unit_next = rec_jump_unit;
                rec_recording = 1'b1;
                rec_wait = gap_before_rec(rec_pos);
            end
            if (rec_wait > 0) begin
                rec_wait--;
                rec_valid <= 1'b0;
            end else if (rec_pos < rec_stop) begin
                rec_valid <= 1'b1;
                {rec_first, rec_last, rec_data} <= rec_mem[rec_pos][161:0];
                if (rec_pos == rec_cut_last)
                    rec_last <= 1'b1;
            end else begin
                rec_valid <= 1'b0;
            end
        end
    end

    // side-info driver
    always @(posedge clk) begin
        if (side_valid && side_ready) begin
            last_activity = cycle;
            side_pos++;
            side_wait = gap_before_side(side_pos);
        end

        if (side_plan_load) begin
            side_plan_load = 1'b0;
            side_stop = side_plan_stop;
            side_jump_to = side_plan_jump;
            side_jump_pending = 1'b1;
            side_wait = 0;
            side_valid <= 1'b0;
        end else if (!side_valid || side_ready) begin
            if (side_jump_pending && side_pos >= side_stop) begin
                side_jump_pending = 1'b0;
                side_pos = side_jump_to;
                side_stop = side_total;
                side_wait = gap_before_side(side_pos);
            end
            if (side_wait > 0) begin
                side_wait--;
                side_valid <= 1'b0;
            end else if (side_pos < side_stop) begin
                side_valid <= 1'b1;
                {side_first, side_last, side_data} <= side_mem[side_pos][65:0];
            end else begin
                side_valid <= 1'b0;
            end
        end
    end

    // bench model of the core reset synchronizer
    logic core_sync_1 = 1'b0;
    logic core_sync_2 = 1'b0;
    always @(posedge clk) begin
        core_sync_1 <= rst_n;
        core_sync_2 <= core_sync_1;
    end
    wire core_in_reset = !core_sync_2;

    logic reg_sync_1 = 1'b0;
    logic reg_sync_2 = 1'b0;
    always @(posedge reg_clk) begin
        reg_sync_1 <= reg_rst_n;
        reg_sync_2 <= reg_sync_1;
    end
    wire port_in_reset = !reg_sync_2;

    // Output checks start once the first reset has acted, because the block's state is undefined before it.
    bit checking = 1'b0;
    // set while the bench idles on purpose, so that the watchdog waits
    bit quiet_expected = 1'b0;

    // output checker
    int flt_pos = 0;
    int flt_unit = 0;
    int flt_seen = 0;
    int latency_ref = LATENCY;
    int latency_min = 0;
    int latency_max = 0;
    int latency_count = 0;
    int pictures_sent = 0;
    logic [3:0] status_expected = '0;

    // write-back queue
    int wb_index [QUEUE_DEPTH];
    int wb_due [QUEUE_DEPTH];
    int wb_head = 0;
    int wb_tail = 0;
    int wb_last_due = 0;
    bit wb_random = 1'b0;

    always @(posedge clk) begin
        if (checking && rst_n && !core_in_reset && flt_valid) begin
            int expected_index;
            last_activity = cycle;
            flt_seen++;
            expected_index = flt_pos < flt_total ? flt_pos : -1;
            if (flt_pos >= flt_total) begin
                fail($sformatf("flt beat beyond the %0d expected beats", flt_total));
            end else if ({flt_comp, flt_last, flt_data} !== flt_mem[flt_pos][162:0]) begin
                fail($sformatf("flt beat %0d (unit %0d) is comp %0d last %0d data %h, expected comp %0d last %0d data %h",
                               flt_pos, flt_unit, flt_comp, flt_last, flt_data,
                               flt_mem[flt_pos][162:161], flt_mem[flt_pos][160], flt_mem[flt_pos][159:0]));
            end

            // write-back queue entry
            begin
                int due;
                due = cycle + (wb_random ? 1 + int'(xorshift(wack_random) % 48) : 12);
                if (due <= wb_last_due)
                    due = wb_last_due + 1;

                // A region's last acknowledge comes late, so a block that publishes progress early is seen.
                if (flt_last)
                    due += 4;
                wb_last_due = due;
                wb_index[wb_tail % QUEUE_DEPTH] = expected_index;
                wb_due[wb_tail % QUEUE_DEPTH] = due;
                wb_tail++;
            end

            if (flt_last) begin
                if (taken_head == taken_tail) begin
                    fail($sformatf("flt_last of unit %0d before its last input beat was taken", flt_unit));
                end else begin
                    int unit, latency;
                    unit = taken_unit[taken_head % QUEUE_DEPTH];
                    latency = cycle - taken_cycle[taken_head % QUEUE_DEPTH];
                    taken_head++;
                    if (unit != flt_unit)
                        fail($sformatf("flt_last pairs with unit %0d, expected unit %0d", unit, flt_unit));
                    unit_out_cycle[unit] = cycle;
                    if (!unit_malformed[unit]) begin
                        $display("LATENCY unit %0d picture %0d row %0d column %0d cycles %0d",
                                 unit, unit_picture[unit], unit_row[unit], unit_col[unit], latency);
                        if (latency_count == 0 || latency < latency_min)
                            latency_min = latency;
                        if (latency_count == 0 || latency > latency_max)
                            latency_max = latency;
                        latency_count++;
                        if (latency_ref == 0)
                            latency_ref = latency;
                        if (latency != latency_ref)
                            fail($sformatf("unit %0d latency %0d cycles, expected %0d", unit, latency, latency_ref));
                        if (latency > LATENCY_LIMIT)
                            fail($sformatf("unit %0d latency %0d cycles is above %0d", unit, latency, LATENCY_LIMIT));
                    end
                end
                if (flt_unit < units_total) begin
                    int picture;
                    picture = unit_picture[flt_unit];
                    if (flt_unit == picture_first_unit[picture + 1] - 1) begin
                        pictures_sent++;
                        status_expected |= picture_status[picture][3:0];
                    end
                end
                flt_unit++;
            end
            if (flt_pos < flt_total)
                flt_pos++;
        end
    end

    // write-back acknowledges and the row progress they release
    int prog_rows [256];
    int prog_start [256];
    int prog_due [256];
    int prog_head = 0;
    int prog_tail = 0;
    int prog_seen = 0;
    logic [12:0] prog_rows_hold = '0;
    logic [6:0]  prog_start_hold = '0;
    bit spurious_wack = 1'b0;

    function automatic void expect_progress(input int unit);
        int picture = unit_picture[unit];
        int rows = columns_of(picture_height[picture]);
        int rows_final, start;
        if (unit_row[unit] == rows - 1) begin
            rows_final = picture_height[picture];
            start = rows;
        end else begin
            rows_final = 64 * unit_row[unit] + 56;
            start = rows_final - picture_reach[picture];
            start = start < 0 ? 0 : start / 64;
        end
        prog_rows[prog_tail % 256] = rows_final;
        prog_start[prog_tail % 256] = start;
        prog_due[prog_tail % 256] = cycle;
        prog_tail++;
    endfunction

    always @(posedge clk) begin
        if (spurious_wack) begin
            wack_valid <= 1'b1;
            spurious_wack = 1'b0;
        end else if (wb_head != wb_tail && wb_due[wb_head % QUEUE_DEPTH] <= cycle) begin
            int index, unit;
            index = wb_index[wb_head % QUEUE_DEPTH];
            wb_head++;
            wack_valid <= 1'b1;
            if (index >= 0 && flt_mem[index][160]) begin
                unit = flt_beat_unit[index];
                if (unit_col[unit] == columns_of(picture_width[unit_picture[unit]]) - 1)
                    expect_progress(unit);
            end
        end else begin
            wack_valid <= 1'b0;
        end
    end

    // stray acknowledges after the first picture start
    // They come a few cycles after the side_first word is taken, so that the picture has surely reached the block,
    // and long before its first beat can leave. Progress published early by them fails the row-progress check.
    int stray_countdown = 0;
    always @(posedge clk) begin
        if (checking && side_valid && side_ready && side_first && flt_pos == 0 && wb_head == wb_tail)
            stray_countdown = 12;
        else if (stray_countdown > 0)
            stray_countdown--;
        if (stray_countdown >= 1 && stray_countdown <= 4)
            spurious_wack = 1'b1;
    end

    always @(posedge clk) begin
        if (!checking || !rst_n || core_in_reset) begin
            prog_rows_hold = '0;
            prog_start_hold = '0;
        end else if (prog_valid) begin
            prog_seen++;
            if (prog_head == prog_tail) begin
                fail($sformatf("prog_valid with rows %0d start %0d before the row's last beat was acknowledged",
                               prog_rows_final, prog_start_ctu_row));
            end else begin
                if (cycle <= prog_due[prog_head % 256])
                    fail("prog_valid in the cycle of the acknowledge that completes the row");
                if (prog_rows_final != prog_rows[prog_head % 256] || prog_start_ctu_row != prog_start[prog_head % 256])
                    fail($sformatf("row progress rows %0d start %0d, expected rows %0d start %0d",
                                   prog_rows_final, prog_start_ctu_row,
                                   prog_rows[prog_head % 256], prog_start[prog_head % 256]));
                prog_head++;
            end
            prog_rows_hold = prog_rows_final;
            prog_start_hold = prog_start_ctu_row;
        end else begin
            if (prog_rows_final != prog_rows_hold || prog_start_ctu_row != prog_start_hold)
                fail($sformatf("row progress changed to rows %0d start %0d without prog_valid",
                               prog_rows_final, prog_start_ctu_row));
            if (prog_head != prog_tail && cycle - prog_due[prog_head % 256] > PROGRESS_WINDOW) begin
                fail($sformatf("no row progress within %0d cycles of the acknowledge that completes rows %0d",
                               PROGRESS_WINDOW, prog_rows[prog_head % 256]));
                prog_head++;
            end
        end
    end

    // outputs held by the core reset
    int reset_cycles = 0;
    always @(posedge clk) begin
        reset_cycles <= core_in_reset ? reset_cycles + 1 : 0;
        if (checking && core_in_reset) begin
            if (rec_ready)
                fail("rec_ready high during core reset");
            if (side_ready)
                fail("side_ready high during core reset");
        end

        // A registered output clears one cycle after the synchronized reset arrives.
        if (checking && reset_cycles >= 1) begin
            if (flt_valid)
                fail("flt_valid high during core reset");
            if (prog_valid)
                fail("prog_valid high during core reset");
        end
    end

    // register handshake rules
    logic reg_req_seen = 1'b0;
    logic reg_ack_seen = 1'b0;
    bit   reg_rules = 1'b1;
    always @(posedge reg_clk) begin
        if (checking && reg_rules && !port_in_reset && reg_sync_1) begin
            if (reg_ack && !reg_ack_seen && !reg_req_seen)
                fail("reg_ack rose with no request");
            if (!reg_ack && reg_ack_seen && reg_req_seen && reg_req)
                fail("reg_ack fell while reg_req was high");
        end
        if (checking && port_in_reset && !reg_sync_1 && reg_ack)
            fail("reg_ack high during register-port reset");
        reg_req_seen <= reg_req;
        reg_ack_seen <= reg_ack;
    end

    // watchdog
    always @(posedge clk) begin
        if (checking && !quiet_expected && cycle - last_activity > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: nothing moved for %0d cycles (rec %0d/%0d, side %0d/%0d, flt %0d/%0d)",
                           WATCHDOG_CYCLES, rec_pos, rec_total, side_pos, side_total, flt_pos, flt_total));
            finish();
        end
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
            finish();
        end
    end

    // register access, four-phase on reg_clk
    logic [31:0] read_data;
    int accesses = 0;

    task automatic reg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
        @(negedge reg_clk);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
    endtask

    task automatic reg_wait_ack(input string what);
        int waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (!reg_ack && waited < ACK_TIMEOUT);
        if (!reg_ack)
            fail($sformatf("no reg_ack within %0d reg_clk cycles for %s", ACK_TIMEOUT, what));
        read_data = reg_rdata;
    endtask

    task automatic reg_finish(input string what);
        int waited = 0;
        @(negedge reg_clk);
        reg_req = 1'b0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack && waited < ACK_TIMEOUT);
        if (reg_ack)
            fail($sformatf("reg_ack still high %0d reg_clk cycles after the request of %s fell", ACK_TIMEOUT, what));
        accesses++;
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        string what = $sformatf("write %h to 0x%h", data, address);
        reg_start(1'b1, address, data);
        reg_wait_ack(what);
        reg_finish(what);
        if (is_rw(address)) begin
            mirror[address] = data & rw_mask(address);
            mirror_written[address] = 1'b1;
        end
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        string what = $sformatf("read of 0x%h", address);
        reg_start(1'b0, address, '0);
        reg_wait_ack(what);
        data = read_data;
        reg_finish(what);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register 0x%h reads %h, expected %h", what, address, data, expected));
    endtask

    task automatic check_mirror(input string what);
        for (int address = 0; address < 256; address++)
            if (mirror_written[address])
                reg_expect(address[7:0], mirror[address], what);
    endtask

    // case loading and the walk through its streams
    task automatic load_case();
        int count;

        rec_mem[0] = '1;
        side_mem[0] = '1;
        flt_mem[0] = '1;
        regs_mem[0] = '1;
        units_mem[0] = 32'h7EEE_EEEE;
        $readmemh({case_dir, "/rec.hex"}, rec_mem);
        $readmemh({case_dir, "/side.hex"}, side_mem);
        $readmemh({case_dir, "/flt.hex"}, flt_mem);
        $readmemh({case_dir, "/regs.hex"}, regs_mem);
        $readmemh({case_dir, "/units.hex"}, units_mem);

        rec_total = -1;
        for (int i = 0; i < REC_DEPTH && rec_total < 0; i++)
            if (rec_mem[i][163])
                rec_total = i;
        side_total = -1;
        for (int i = 0; i < SIDE_DEPTH && side_total < 0; i++)
            if (side_mem[i][67])
                side_total = i;
        flt_total = -1;
        for (int i = 0; i < FLT_DEPTH && flt_total < 0; i++)
            if (flt_mem[i][163])
                flt_total = i;
        regs_total = -1;
        for (int i = 0; i < REGS_DEPTH && regs_total < 0; i++)
            if (regs_mem[i][55])
                regs_total = i;
        units_total = -1;
        for (int i = 0; i < UNITS_DEPTH && units_total < 0; i++)
            if (units_mem[i] == 32'hFFFF_FFFF)
                units_total = i;

        // a file that did not load leaves its sentinel in place
        if (rec_mem[0] === '1)
            rec_total = -1;
        if (side_mem[0] === '1)
            side_total = -1;
        if (flt_mem[0] === '1)
            flt_total = -1;
        if (regs_mem[0] === '1)
            regs_total = -1;

        if (rec_total < 0 || side_total < 0 || flt_total < 0 || regs_total < 0 || units_total < 0) begin
            fail($sformatf("case %s is missing a file or a terminator (rec %0d side %0d flt %0d regs %0d units %0d)",
                           case_dir, rec_total, side_total, flt_total, regs_total, units_total));
            finish();
        end
        note($sformatf("case %s: %0d sample beats, %0d side words, %0d output beats, %0d register lines, %0d units",
                       case_dir, rec_total, side_total, flt_total, regs_total, units_total));

        plan_pictures();
        walk_streams();

        // output beats of each unit
        count = 0;
        for (int i = 0; i < flt_total; i++) begin
            if (i == 0 || flt_mem[i - 1][160]) begin
                if (count < UNITS_DEPTH)
                    unit_flt_first[count] = i;
            end
            flt_beat_unit[i] = count;
            if (flt_mem[i][160]) begin
                if (count < UNITS_DEPTH)
                    unit_flt_end[count] = i;
                count++;
            end
        end
        if (count != units_total)
            fail($sformatf("flt.hex has %0d regions for %0d units", count, units_total));
        for (int unit = 0; unit < units_total && unit < count; unit++) begin
            int beats = region_beats_of(unit_picture[unit], unit_row[unit], unit_col[unit]);
            if (unit_flt_end[unit] - unit_flt_first[unit] + 1 != beats)
                fail($sformatf("flt.hex region of unit %0d has %0d beats, the output region has %0d",
                               unit, unit_flt_end[unit] - unit_flt_first[unit] + 1, beats));
        end
    endtask

    // Sizes are replayed in the order the host performs its writes: kind 1, then kind 2 and kind 3 picture by picture.
    task automatic plan_pictures();
        logic [31:0] size = '0;
        logic [31:0] reach = '0;
        bit started [PICTURE_LIMIT];

        picture_total = 0;
        for (int i = 0; i < regs_total; i++) begin
            int kind = regs_mem[i][55:52];
            int picture = regs_mem[i][51:40];
            if (kind < 1 || kind > 3)
                fail($sformatf("regs.hex line %0d has kind %0d", i, kind));
            if (kind >= 2 && picture + 1 > picture_total)
                picture_total = picture + 1;
        end
        if (picture_total > PICTURE_LIMIT) begin
            fail($sformatf("case has %0d pictures, the bench holds %0d", picture_total, PICTURE_LIMIT));
            finish();
        end

        for (int p = 0; p < PICTURE_LIMIT; p++)
            started[p] = 1'b0;
        for (int step = -1; step < 2 * picture_total; step++) begin
            int kind = step < 0 ? 1 : 2 + step % 2;
            int picture = step < 0 ? 0 : step / 2;
            for (int i = 0; i < regs_total; i++) begin
                logic [7:0] address = regs_mem[i][39:32];
                logic [31:0] data = regs_mem[i][31:0];
                if (regs_mem[i][55:52] != kind || (kind != 1 && regs_mem[i][51:40] != picture))
                    continue;
                if (address == ADDR_NEXT_SIZE)
                    size = data;
                if (address == ADDR_NEXT_REACH)
                    reach = data;
                if (address == ADDR_CONTROL && data[0] && kind == 2) begin
                    picture_width[picture] = int'(size[12:0]);
                    picture_height[picture] = int'(size[28:16]);
                    picture_reach[picture] = int'(reach[9:0]);
                    started[picture] = 1'b1;
                end
            end
        end

        for (int p = 0; p < picture_total; p++) begin
            if (!started[p]) begin
                fail($sformatf("regs.hex sets no NEXT_VALID for picture %0d", p));
                finish();
            end
            if (picture_width[p] < 128 || picture_width[p] > 4096 || picture_width[p] % 8 != 0
                || picture_height[p] < 128 || picture_height[p] > 4096 || picture_height[p] % 8 != 0) begin
                fail($sformatf("picture %0d has size %0dx%0d", p, picture_width[p], picture_height[p]));
                finish();
            end
        end
    endtask

    // Apply the framing rules to the streams: find each unit's last beat and the STATUS bits it raises.
    task automatic walk_streams();
        int rec_index = 0;
        int side_index = 0;
        int unit = 0;

        for (int p = 0; p < picture_total; p++) begin
            int rows = columns_of(picture_height[p]);
            int cols = columns_of(picture_width[p]);
            picture_rec_start[p] = rec_index;
            picture_side_start[p] = side_index;
            picture_first_unit[p] = unit;
            picture_status[p] = 0;
            if (rec_index < rec_total && !rec_mem[rec_index][161])
                fail($sformatf("picture %0d has no rec_first on sample beat %0d", p, rec_index));
            if (side_index < side_total && !side_mem[side_index][65])
                fail($sformatf("picture %0d has no side_first on side word %0d", p, side_index));

            for (int r = 0; r < rows; r++) begin
                for (int c = 0; c < cols; c++) begin
                    int expected = rec_beats_of(p, r, c);
                    int count = 0;
                    bit malformed = 1'b0;
                    if (unit >= UNITS_DEPTH) begin
                        fail("case has more units than the bench holds");
                        finish();
                    end

                    // samples
                    forever begin
                        logic [163:0] beat;
                        if (rec_index >= rec_total) begin
                            fail($sformatf("rec.hex ends inside unit %0d", unit));
                            break;
                        end
                        beat = rec_mem[rec_index];
                        count++;
                        if (beat[161] && !(count == 1 && r == 0 && c == 0))
                            picture_status[p] |= 4;
                        if (beat[160] || count == expected) begin
                            unit_last_rec[unit] = rec_index;
                            rec_index++;
                            if (!beat[160] || count != expected) begin
                                picture_status[p] |= 1;
                                malformed = 1'b1;
                            end
                            if (!beat[160]) begin
                                while (rec_index < rec_total && !rec_mem[rec_index][160]) begin
                                    if (rec_mem[rec_index][161])
                                        picture_status[p] |= 4;
                                    rec_index++;
                                end
                                if (rec_index < rec_total && rec_mem[rec_index][161])
                                    picture_status[p] |= 4;
                                rec_index++;
                            end
                            break;
                        end
                        rec_index++;
                    end

                    // side info
                    expected = side_words_of(p, r, c);
                    count = 0;
                    forever begin
                        logic [67:0] word;
                        if (side_index >= side_total) begin
                            fail($sformatf("side.hex ends inside unit %0d", unit));
                            break;
                        end
                        word = side_mem[side_index];
                        count++;
                        if (word[65] && !(count == 1 && r == 0 && c == 0))
                            picture_status[p] |= 8;
                        if (word[64] || count == expected) begin
                            side_index++;
                            if (!word[64] || count != expected)
                                picture_status[p] |= 2;
                            if (!word[64]) begin
                                while (side_index < side_total && !side_mem[side_index][64]) begin
                                    if (side_mem[side_index][65])
                                        picture_status[p] |= 8;
                                    side_index++;
                                end
                                if (side_index < side_total && side_mem[side_index][65])
                                    picture_status[p] |= 8;
                                side_index++;
                            end
                            break;
                        end
                        side_index++;
                    end

                    unit_last_side[unit] = side_index - 1;
                    unit_picture[unit] = p;
                    unit_row[unit] = r;
                    unit_col[unit] = c;
                    unit_malformed[unit] = malformed;
                    if (unit < units_total) begin
                        if (units_mem[unit][23:0] != unit_last_rec[unit][23:0] || units_mem[unit][31] != malformed)
                            fail($sformatf("units.hex line %0d is %h, the framing rules give last beat %0d%s",
                                           unit, units_mem[unit], unit_last_rec[unit], malformed ? " (malformed)" : ""));
                    end
                    unit++;
                end
            end
            picture_rec_half[p] = picture_rec_start[p] + (rec_index - picture_rec_start[p]) / 2;
        end

        picture_rec_start[picture_total] = rec_index;
        picture_side_start[picture_total] = side_index;
        picture_first_unit[picture_total] = unit;
        if (rec_index != rec_total)
            fail($sformatf("rec.hex has %0d beats, the pictures take %0d", rec_total, rec_index));
        if (side_index != side_total)
            fail($sformatf("side.hex has %0d words, the pictures take %0d", side_total, side_index));
        if (unit != units_total)
            fail($sformatf("units.hex has %0d units, the pictures hold %0d", units_total, unit));
    endtask

    // host writes from regs.hex
    task automatic host_writes(input int kind, input int picture);
        for (int i = 0; i < regs_total; i++)
            if (regs_mem[i][55:52] == kind && (kind == 1 || regs_mem[i][51:40] == picture))
                reg_write(regs_mem[i][39:32], regs_mem[i][31:0]);
    endtask

    // scenario state
    int resume_picture = 0;
    bit restart = 1'b0;
    int mid_trigger_units = -1;
    bit mid_fired = 1'b0;
    bit mid_core = 1'b0;

    function automatic bit traffic_done();
        return !rec_jump_pending && !side_jump_pending && rec_pos >= rec_total && side_pos >= side_total
            && !rec_valid && !side_valid && flt_pos >= flt_total && taken_head == taken_tail
            && wb_head == wb_tail && prog_head == prog_tail;
    endfunction

    // Streams restart from a picture start. Each stream first sends what is left of its own current picture, which
    // the block must discard, then jumps to the resume picture, so both streams meet at the same picture.
    task automatic plan_streams(input int picture);
        int rec_current = picture_of_rec(rec_pos - 1);
        int side_current = picture_of_side(side_pos - 1);
        rec_plan_stop = rec_current < 0 ? rec_pos : picture_rec_start[rec_current + 1];
        side_plan_stop = side_current < 0 ? side_pos : picture_side_start[side_current + 1];
        if (rec_plan_stop < rec_pos)
            rec_plan_stop = rec_pos;
        if (side_plan_stop < side_pos)
            side_plan_stop = side_pos;
        rec_plan_jump = picture_rec_start[picture];
        rec_plan_unit = picture_first_unit[picture];
        side_plan_jump = picture_side_start[picture];
        flt_pos = picture == picture_total ? flt_total : unit_flt_first[picture_first_unit[picture]];
        flt_unit = picture_first_unit[picture];
        rec_plan_load = 1'b1;
        side_plan_load = 1'b1;
    endtask

    task automatic start_streams();
        rec_plan_stop = 0;
        rec_plan_jump = 0;
        rec_plan_unit = 0;
        side_plan_stop = 0;
        side_plan_jump = 0;
        flt_pos = 0;
        flt_unit = 0;
        rec_plan_load = 1'b1;
        side_plan_load = 1'b1;
        @(posedge clk);
        @(posedge clk);
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    function automatic void core_state_cleared();
        wb_head = wb_tail;
        taken_head = taken_tail;
        prog_head = prog_tail;
        pictures_sent = 0;
        status_expected = '0;
        mirror_clear();
    endfunction

    task automatic wait_ack_low(input string what);
        int waited = 0;
        while (reg_ack && waited < ACK_TIMEOUT) begin
            @(posedge reg_clk);
            waited++;
        end
        if (reg_ack)
            fail($sformatf("reg_ack stuck high after %s", what));
        accesses++;
    endtask

    // Write-back returns every acknowledge before rst_n falls, because they carry no picture tag. A beat that
    // leaves in the two cycles before the synchronized reset is not acknowledged.
    task automatic core_reset_pulse(input int hold_cycles, input bit resend);
        int rec_current, side_current;
        int waited = 0;

        while ((wb_head != wb_tail || flt_valid || wack_valid) && waited < WATCHDOG_CYCLES) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= WATCHDOG_CYCLES)
            fail("write-back did not drain before a core reset");
        @(negedge clk);
        rst_n = 1'b0;
        reg_rules = 1'b0;
        rec_recording = 1'b0;
        wb_head = wb_tail;
        wait_clk(3);

        core_state_cleared();
        if (resend) begin
            rec_current = picture_of_rec(rec_pos - 1);
            side_current = picture_of_side(side_pos - 1);
            resume_picture = (rec_current > side_current ? rec_current : side_current) + 1;
            if (resume_picture >= picture_total)
                resume_picture = 0;
            plan_streams(resume_picture);
        end
        wait_clk(hold_cycles);

        @(negedge clk);
        rst_n = 1'b1;
        wait_clk(2);
        wb_head = wb_tail;
        reg_rules = 1'b1;
    endtask

    task automatic reg_reset_pulse(input int hold_cycles);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (hold_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        @(posedge reg_clk);
    endtask

    // Reprogram after a core reset: kind 1, then kind 3 of the pictures already passed, so that the register state
    // equals the one the vectors were made for.
    task automatic reprogram(input int picture);
        host_writes(1, 0);
        for (int p = 0; p < picture; p++)
            host_writes(3, p);
    endtask

    task automatic check_mid_trigger();
        if (mid_trigger_units >= 0 && !mid_fired && flt_unit >= mid_trigger_units && !traffic_done()) begin
            mid_fired = 1'b1;
            if (mid_core) begin
                note($sformatf("core reset after %0d units", flt_unit));
                core_reset_pulse(16, 1'b1);
                reprogram(resume_picture);
                restart = 1'b1;
            end else begin
                note($sformatf("register-port reset after %0d units", flt_unit));
                reg_reset_pulse(4);
                check_mirror("after a register-port reset in mid-traffic");
            end
        end
    endtask

    task automatic host_pause();
        @(posedge reg_clk);
        check_mid_trigger();
    endtask

    // Program the pictures in order and wait until every output has come back.
    task automatic run_traffic(input int first_picture);
        int picture = first_picture;
        logic [31:0] control;

        while (1) begin
            if (restart) begin
                restart = 1'b0;
                picture = resume_picture;
            end
            if (picture >= picture_total) begin
                if (traffic_done())
                    break;
                host_pause();
                continue;
            end

            // wait for NEXT_VALID to read 0
            do begin
                reg_read(ADDR_CONTROL, control);
                if (control[31:1] != 0)
                    fail($sformatf("CONTROL reads %h", control));
                if (control[0])
                    host_pause();
            end while (control[0] && !restart);
            if (restart)
                continue;
            host_writes(2, picture);

            // writes that race the filter
            while (!(rec_recording && rec_pos >= picture_rec_half[picture] && picture_of_rec(rec_pos - 1) >= picture)
                   && !restart)
                host_pause();
            if (restart)
                continue;
            host_writes(3, picture);
            picture++;
        end
    endtask

    // register map
    localparam logic [7:0] UNLISTED [7] = '{8'h08, 8'h0F, 8'h15, 8'h1F, 8'h40, 8'h80, 8'hFF};

    // Only the documented fields are written, since the bits above the last field of a word are not specified.
    function automatic logic [31:0] pattern(input logic [7:0] address);
        logic [31:0] value = {address, 8'hC3, 8'h5A, ~address};
        if (address == ADDR_ALF_STAGE0 + 3 || (address >= ADDR_CCALF && address[0]))
            return value & 32'h00FF_FFFF;
        if (address >= ADDR_CHROMA_ALT && address < ADDR_CCALF && address[0])
            return value & 32'h0FFF_FFFF;
        return value;
    endfunction

    task automatic register_test();
        logic [31:0] data;

        reg_expect(ADDR_ID, ID_VALUE, "ID");
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
        reg_write(ADDR_CONTROL, 32'h0);
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
        reg_expect(ADDR_PICTURES_DONE, 32'h0, "PICTURES_DONE after reset");
        reg_write(ADDR_PICTURES_DONE, 32'hFFFF_FFFF);
        reg_expect(ADDR_PICTURES_DONE, 32'h0, "PICTURES_DONE after a write");

        reg_write(ADDR_NEXT_SIZE, 32'hFFFF_FFFF);
        reg_expect(ADDR_NEXT_SIZE, 32'h1FFF_1FFF, "NEXT_SIZE fields");
        reg_write(ADDR_NEXT_REACH, 32'hFFFF_FFFF);
        reg_expect(ADDR_NEXT_REACH, 32'h0000_03FF, "NEXT_REACH field");
        reg_write(ADDR_SIZE, 32'hFFFF_FFFF);
        reg_expect(ADDR_SIZE, 32'h0, "SIZE is read-only");
        reg_write(ADDR_REACH, 32'hFFFF_FFFF);
        reg_expect(ADDR_REACH, 32'h0, "REACH is read-only");

        // every word its own value, to catch decode faults
        for (int i = 0; i < 4; i++)
            reg_write(ADDR_ALF_STAGE0 + i[7:0], pattern(ADDR_ALF_STAGE0 + i[7:0]));
        for (int i = 0; i < 32; i++)
            reg_write(ADDR_CHROMA_ALT + i[7:0], pattern(ADDR_CHROMA_ALT + i[7:0]));
        for (int i = 0; i < 4; i++)
            reg_expect(ADDR_ALF_STAGE0 + i[7:0], mirror[ADDR_ALF_STAGE0 + i], "ALF_STAGE read-back");
        for (int i = 0; i < 32; i++)
            reg_expect(ADDR_CHROMA_ALT + i[7:0], mirror[ADDR_CHROMA_ALT + i], "CHROMA_ALT and CCALF read-back");

        // unlisted addresses
        for (int i = 0; i < 7; i++) begin
            reg_write(UNLISTED[i], 32'hFFFF_FFFF);
            reg_expect(UNLISTED[i], 32'h0, "unlisted address");
        end

        // back to reset values
        reg_write(ADDR_NEXT_SIZE, 32'h0);
        reg_write(ADDR_NEXT_REACH, 32'h0);
        for (int i = 0; i < 4; i++)
            reg_write(ADDR_ALF_STAGE0 + i[7:0], 32'h0);
        for (int i = 0; i < 32; i++)
            reg_write(ADDR_CHROMA_ALT + i[7:0], 32'h0);
        reg_read(ADDR_NEXT_SIZE, data);
        if (data != 0)
            fail("NEXT_SIZE did not return to zero");
        mirror_clear();
    endtask

    // core reset against each phase of a handshake
    task automatic core_reset_handshakes();
        reg_rules = 1'b0;

        // phase 1, the request waits through the reset and is answered without effect
        note("core reset under a pending write and a pending read");
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(4);
        core_state_cleared();
        reg_start(1'b1, ADDR_NEXT_REACH, 32'h0000_0155);
        repeat (6) begin
            @(posedge reg_clk);
            if (reg_ack)
                fail("reg_ack during core reset");
        end
        @(negedge clk);
        rst_n = 1'b1;
        reg_wait_ack("write pending across a core reset");
        reg_finish("write pending across a core reset");
        reg_expect(ADDR_NEXT_REACH, 32'h0, "write pending across a core reset");

        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(4);
        reg_start(1'b0, ADDR_ID, '0);
        repeat (6) @(posedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        reg_wait_ack("read pending across a core reset");
        if (read_data !== 32'h0)
            fail($sformatf("read pending across a core reset returns %h, expected 0", read_data));
        reg_finish("read pending across a core reset");

        // phase 2, acknowledged and still requested
        note("core reset while reg_req and reg_ack are high");
        reg_write(ADDR_NEXT_SIZE, 32'h0080_0080);
        reg_start(1'b1, ADDR_NEXT_REACH, 32'h0000_02AA);
        reg_wait_ack("write before a core reset");
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(8);
        core_state_cleared();
        @(negedge reg_clk);
        reg_req = 1'b0;
        wait_clk(8);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ack_low("a core reset in handshake phase 2");
        wait_clk(2);
        first_cycle_access();
        reg_expect(ADDR_NEXT_SIZE, 32'h0, "write before a core reset");

        // phase 3, request dropped and reg_ack still high
        note("core reset while reg_ack is high after reg_req fell");
        reg_start(1'b1, ADDR_CHROMA_ALT, 32'h1234_5678);
        reg_wait_ack("write before a core reset");
        @(negedge reg_clk);
        reg_req = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(8);
        core_state_cleared();
        @(negedge clk);
        rst_n = 1'b1;
        wait_ack_low("a core reset in handshake phase 3");
        wait_clk(2);
        first_cycle_access();
        reg_expect(ADDR_CHROMA_ALT, 32'h0, "write before a core reset");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after core reset");
        reg_expect(ADDR_PICTURES_DONE, 32'h0, "PICTURES_DONE after core reset");
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
        reg_rules = 1'b1;
    endtask

    // Core resets with an input port open, so that the reset checker sees each ready high when rst_n falls. With
    // both streams idle, NEXT_VALID alone raises side_ready. Then the side stream alone sends the first picture
    // until its first band is in, which raises rec_ready with no beat offered.
    task automatic core_reset_ports_open();
        int waited = 0;

        note("core reset with side_ready high");
        host_writes(2, 0);
        while (!side_ready && waited < 200) begin
            @(negedge clk);
            waited++;
        end
        if (!side_ready)
            fail("side_ready did not rise on NEXT_VALID before a core reset");
        core_reset_pulse(8, 1'b0);

        note("core reset with rec_ready high");
        host_writes(2, 0);
        side_plan_stop = side_pos;
        side_plan_jump = picture_side_start[0];
        side_plan_load = 1'b1;
        waited = 0;
        while (!rec_ready && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (!rec_ready || rec_valid)
            fail("rec_ready did not rise with the sample stream idle before a core reset");
        core_reset_pulse(8, 1'b0);
    endtask

    // A core reset while the block pads a unit that ended early. The first picture starts again as above, and its
    // first sample beat goes out with rec_last high, so the block pads the other beats of unit 0 with zeros. In
    // the basic case unit 0 is 64x64, 384 beats, and the block pads at most one beat a cycle, while rst_n falls
    // two cycles after the short beat is taken and acts two cycles later. The whole case, sent again
    // afterwards, must come out bit-exact, since the reset clears the padding with all other state in flight.
    task automatic core_reset_padding();
        int waited = 0;
        int short_beat = picture_rec_start[0];

        note("core reset while a unit that ended early is padded");
        host_writes(2, 0);
        side_plan_stop = side_pos;
        side_plan_jump = picture_side_start[0];
        side_plan_load = 1'b1;
        rec_cut_end = short_beat + 1;
        rec_cut_last = short_beat;
        rec_plan_stop = rec_pos;
        rec_plan_jump = short_beat;
        rec_plan_unit = picture_first_unit[0];
        rec_plan_load = 1'b1;
        while ((rec_plan_load || rec_jump_pending || rec_pos <= short_beat) && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (rec_plan_load || rec_jump_pending || rec_pos <= short_beat)
            fail("the short unit's only beat was not taken before a core reset");
        core_reset_pulse(8, 1'b0);
        rec_cut_end = -1;
        rec_cut_last = -1;
    endtask

    // An access on the first reg_clk edge after the synchronized reset has ended must land normally.
    task automatic first_cycle_access();
        reg_start(1'b1, ADDR_NEXT_REACH, 32'h0000_0321);
        reg_wait_ack("first access after a reset");
        reg_finish("first access after a reset");
        mirror[ADDR_NEXT_REACH] = 32'h0000_0321;
        mirror_written[ADDR_NEXT_REACH] = 1'b1;
        reg_expect(ADDR_NEXT_REACH, 32'h0000_0321, "first access after a reset");
    endtask

    // A port reset cuts a request that waits out the core's hold-off after a core reset, and the host moves its
    // signals under that reset. The core must apply the access as requested or not at all.
    task automatic port_reset_race();
        logic [31:0] size;
        logic [31:0] reach;
        logic [31:0] requested;

        for (int delay = 0; delay < 8; delay++) begin
            requested = 32'h0000_0100 + delay;
            reg_rules = 1'b0;
            @(negedge clk);
            rst_n = 1'b0;
            wait_clk(6);
            core_state_cleared();
            @(negedge clk);
            rst_n = 1'b1;
            wait_clk(2);
            repeat (delay) @(posedge reg_clk);

            reg_start(1'b1, ADDR_NEXT_REACH, requested);
            @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b0;
            reg_req = 1'b0;
            reg_we = 1'b1;
            reg_addr = ADDR_NEXT_SIZE;
            reg_wdata = 32'h0040_0040;
            repeat (3) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;
            @(posedge reg_clk);
            @(posedge reg_clk);
            reg_rules = 1'b1;

            reg_read(ADDR_NEXT_SIZE, size);
            reg_read(ADDR_NEXT_REACH, reach);
            note($sformatf("request %0d reg_clk cycles after a core reset, cut by a port reset: %s", delay,
                           reach === requested ? "applied" : "dropped"));
            if (size !== 32'h0)
                fail($sformatf("request %0d cycles after a core reset, cut by a port reset: NEXT_SIZE reads %h, expected 0",
                               delay, size));
            if (reach !== 32'h0 && reach !== requested)
                fail($sformatf("request %0d cycles after a core reset, cut by a port reset: NEXT_REACH reads %h, expected 0 or %h",
                               delay, reach, requested));
        end
    endtask

    // register-port reset against each phase of a handshake
    task automatic reg_reset_handshakes();
        logic [31:0] data;
        logic [31:0] previous;
        logic [31:0] written;

        for (int phase = 1; phase <= 3; phase++) begin
            logic [7:0] address = ADDR_CCALF + phase[7:0];
            // bits 23:16 are a coefficient in every CC-ALF word
            written = 32'h00A0_0000 + phase;
            reg_read(address, previous);
            note($sformatf("register-port reset in handshake phase %0d", phase));
            reg_start(1'b1, address, written);
            if (phase == 1) begin
                @(posedge reg_clk);
            end else begin
                reg_wait_ack("write before a register-port reset");
                if (phase == 3) begin
                    @(negedge reg_clk);
                    reg_req = 1'b0;
                    @(posedge reg_clk);
                end
            end
            reg_reset_pulse(3);

            // the next access goes out on the first edge after the reset
            reg_start(1'b0, address, '0);
            reg_wait_ack("read after a register-port reset");
            data = read_data;
            reg_finish("read after a register-port reset");
            if (phase == 1 ? (data !== previous && data !== written) : data !== written)
                fail($sformatf("phase %0d: register 0x%h reads %h after a register-port reset, expected %h%s",
                               phase, address, data, written, phase == 1 ? $sformatf(" or %h", previous) : ""));

            // a later write must stick, so the interrupted one was applied at most once
            reg_write(address, 32'h0000_0000 + phase);
            wait_clk(40);
            reg_expect(address, 32'h0000_0000 + phase, "write after an interrupted one");
            check_mirror("other registers after a register-port reset");
        end
    endtask

    // figures of the workload run
    real full_start_ns = 0.0;
    real full_end_ns = 0.0;
    real half_start_ns = 0.0;
    real half_end_ns = 0.0;
    real idle_start_ns = 0.0;
    real idle_end_ns = 0.0;

    // Output beat times, indexed like flt.hex. That holds in the workload only, which resends nothing.
    real beat_ns [FLT_DEPTH];
    int beat_count = 0;
    always @(posedge clk)
        if (checking && rst_n && !core_in_reset && flt_valid && beat_count < FLT_DEPTH) begin
            beat_ns[beat_count] = $realtime;
            beat_count++;
        end

    // A power window must hold every output beat of its own picture and none of another, because the
    // power ratios divide by it. Picture -1 stands for none, as in the idle window.
    task automatic window_beats(input string name, input real start_ns, input real end_ns, input int picture);
        int first = 0;
        int last = -1;
        int own = 0;
        int other = 0;

        if (picture >= 0) begin
            first = unit_flt_first[picture_first_unit[picture]];
            last = unit_flt_end[picture_first_unit[picture + 1] - 1];
        end
        for (int beat = 0; beat < beat_count; beat++)
            if (beat_ns[beat] >= start_ns && beat_ns[beat] < end_ns) begin
                if (beat >= first && beat <= last)
                    own++;
                else
                    other++;
            end
        note($sformatf("%s window: %0d of its %0d output beats, %0d of other pictures", name, own, last - first + 1, other));
        if (own != last - first + 1 || other != 0)
            fail($sformatf("the %s window holds %0d of its %0d output beats and %0d of other pictures",
                           name, own, last - first + 1, other));
    endtask

    task automatic workload_figures();
        int gap_sum = 0;
        int gap_count = 0;
        int unit_cycles = 0;
        int row_end_sum = 0;
        int row_end_count = 0;
        int row_end_cycles = 0;
        int cols = columns_of(picture_width[0]);
        int rows = columns_of(picture_height[0]);
        int first = picture_first_unit[0];

        if (picture_total < 3) begin
            fail("the workload case needs a throughput, a full-load and a half-load picture");
            return;
        end
        for (int r = 0; r < rows; r++)
            for (int c = 1; c < cols - 1; c++) begin
                gap_sum += unit_out_cycle[first + r * cols + c] - unit_out_cycle[first + r * cols + c - 1];
                gap_count++;
            end
        if (gap_count == 0) begin
            fail("the full-load picture has no interior units");
            return;
        end
        unit_cycles = (gap_sum + gap_count / 2) / gap_count;
        for (int r = 1; r < rows; r++) begin
            row_end_sum += unit_out_cycle[first + r * cols + cols - 1] - unit_out_cycle[first + (r - 1) * cols + cols - 1]
                         - cols * unit_cycles;
            row_end_count++;
        end
        if (row_end_count > 0)
            row_end_cycles = row_end_sum / row_end_count;

        // eight units at each load, counted from the first beat of the paced picture
        full_start_ns = pace_origin_ns[1];
        full_end_ns = full_start_ns + 8.0 * FULL_LOAD_UNIT_CYCLES * period_ns;
        half_start_ns = pace_origin_ns[2];
        half_end_ns = half_start_ns + 8.0 * 2 * FULL_LOAD_UNIT_CYCLES * period_ns;
        window_beats("full-load", full_start_ns, full_end_ns, 1);
        window_beats("half-load", half_start_ns, half_end_ns, 2);
        window_beats("idle", idle_start_ns, idle_end_ns, -1);

        $display("FIGURE unit_cycles %0d", unit_cycles);
        $display("FIGURE row_end_cycles %0d", row_end_cycles);
        $display("FIGURE full_start_ns %0d", $rtoi(full_start_ns));
        $display("FIGURE full_end_ns %0d", $rtoi(full_end_ns));
        $display("FIGURE half_start_ns %0d", $rtoi(half_start_ns));
        $display("FIGURE half_end_ns %0d", $rtoi(half_end_ns));
        $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns));
        $display("FIGURE idle_end_ns %0d", $rtoi(idle_end_ns));
    endtask

    task automatic finish();
        if (latency_count > 0) begin
            $display("FIGURE latency_min_cycles %0d", latency_min);
            $display("FIGURE latency_max_cycles %0d", latency_max);
        end
        $display("SUMMARY test %s case %s: %0d cycles, %0d output beats, %0d units timed, %0d row-progress pulses, %0d register accesses, %0d errors",
                 test_name, case_dir, cycle, flt_seen, latency_count, prog_seen, accesses, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", error_count);
        $finish;
    endtask

    // final register state
    task automatic final_checks();
        logic [31:0] data;
        reg_read(ADDR_STATUS, data);
        if (data !== {28'h0, status_expected})
            fail($sformatf("STATUS reads %h, expected %h", data, {28'h0, status_expected}));
        if (status_expected != 0) begin
            reg_write(ADDR_STATUS, {28'h0, status_expected});
            reg_expect(ADDR_STATUS, 32'h0, "STATUS after write-one-to-clear");
        end
        reg_expect(ADDR_PICTURES_DONE, pictures_sent & 32'hFFFF, "PICTURES_DONE");
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL at the end");
        check_mirror("read-back at the end");
        if (flt_pos < flt_total)
            fail($sformatf("only %0d of %0d output beats came", flt_pos, flt_total));
        if (latency_count == 0)
            fail("no unit latency was measured");
    endtask

    // main sequence
    initial begin
        mirror_clear();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        case (test_name)
            "stalls", "core_reset", "reg_reset": case_name = "basic";
            default: case_name = test_name;
        endcase
        void'($value$plusargs("case=%s", case_name));
        case_dir = {case_root, "/", case_name};
        rec_random ^= 32'h9E37_79B9 * seed;
        side_random ^= 32'h85EB_CA6B * seed;
        wack_random ^= 32'hC2B2_AE35 * seed;
        note($sformatf("test %s, case %s, seed %0d, clk %.3f ns", test_name, case_name, seed, period_ns));

        load_case();
        if (error_count > 0)
            finish();

        case (test_name)
            "workload": begin
                pace_period[1] = FULL_LOAD_UNIT_CYCLES;
                pace_period[2] = 2 * FULL_LOAD_UNIT_CYCLES;
            end
            "stalls": begin
                random_stalls = 1'b1;
                wb_random = 1'b1;
                long_gap_unit = seed % units_total;
                while (unit_malformed[long_gap_unit])
                    long_gap_unit = (long_gap_unit + 1) % units_total;
            end
            "ctb_mix": if (case_name == "ctb_mix") begin
                // In CTU row 1 of the 384x128 picture, the first beats of unit (1,2) come one every
                // nine cycles and the side info of band 1 of unit (1,4) comes late, while (1,1) and (1,3) end.
                int row;
                row = picture_first_unit[1] + columns_of(picture_width[1]);
                slow_first_beat = unit_last_rec[row + 1] + 1;
                held_side_word = unit_last_side[row + 3] + 1 + 4 + 3 * 8;
            end
            default: ;
        endcase

        // both resets, released apart
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_clk(8);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        wait_clk(5);
        @(negedge clk);
        rst_n = 1'b1;
        wait_clk(3);
        checking = 1'b1;
        last_activity = cycle;

        // acknowledges with nothing outstanding are ignored
        repeat (3) begin
            spurious_wack = 1'b1;
            wait_clk(2);
        end

        if (test_name == "basic")
            register_test();
        else
            reg_expect(ADDR_ID, ID_VALUE, "ID");

        host_writes(1, 0);
        start_streams();

        case (test_name)
            "core_reset": begin
                mid_trigger_units = picture_first_unit[1] > 1 ? picture_first_unit[1] / 2 : 1;
                mid_core = 1'b1;
            end
            "reg_reset": begin
                mid_trigger_units = 1;
                mid_core = 1'b0;
            end
            default: ;
        endcase
        run_traffic(0);

        case (test_name)
            "workload": begin
                // the idle window follows the half-load window's last slot
                quiet_expected = 1'b1;
                if (cycle < pace_origin[2] + 8 * 2 * FULL_LOAD_UNIT_CYCLES)
                    wait_clk(pace_origin[2] + 8 * 2 * FULL_LOAD_UNIT_CYCLES - cycle);
                idle_start_ns = $realtime;
                wait_clk(8 * FULL_LOAD_UNIT_CYCLES);
                idle_end_ns = $realtime;
                last_activity = cycle;
                quiet_expected = 1'b0;
                workload_figures();
            end
            "core_reset": begin
                reg_expect(ADDR_PICTURES_DONE, pictures_sent & 32'hFFFF, "PICTURES_DONE after the resent pictures");
                core_reset_handshakes();
                port_reset_race();

                core_reset_ports_open();
                core_reset_padding();

                // reset in an input gap, with every stage idle, then the whole case again
                note("core reset in an input gap");
                wait_clk(200);
                core_reset_pulse(12, 1'b0);
                plan_streams(0);
                mid_trigger_units = -1;
                reprogram(0);
                run_traffic(0);
            end
            "reg_reset": begin
                reg_reset_handshakes();
            end
            default: ;
        endcase

        final_checks();
        finish();
    end

endmodule
