// Unit testbench of ilf_progress
`timescale 1ps/1ps

module tb_ilf_progress;

    // the row is published in the second cycle after its last acknowledge
    localparam PUBLISH_DELAY = 3;

    reg clk = 1'b0;
    reg core_reset = 1'b1;

    always begin
        #470 clk = ~clk;
        #471 clk = ~clk;
    end

    integer seed = 1;
    integer random_state;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // device under test
    reg         picture_start = 1'b0;
    reg  [12:0] cur_width = 13'd0;
    reg  [12:0] cur_height = 13'd0;
    reg  [9:0]  cur_reach = 10'd0;
    reg         flt_valid = 1'b0;
    reg         wack_valid = 1'b0;
    wire        prog_valid;
    wire [12:0] prog_rows_final;
    wire [6:0]  prog_start_ctu_row;

    ilf_progress u_dut (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (1'b0),
        .picture_start      (picture_start),
        .cur_width          (cur_width),
        .cur_height         (cur_height),
        .cur_reach          (cur_reach),
        .flt_valid          (flt_valid),
        .wack_valid         (wack_valid),
        .prog_valid         (prog_valid),
        .prog_rows_final    (prog_rows_final),
        .prog_start_ctu_row (prog_start_ctu_row)
    );

    integer failures = 0;
    integer checks = 0;

    task check;
        input       condition;
        input [8*24-1:0] name;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s at cycle %0d", name, cycle);
            end
        end
    endtask

    // pictures
    integer picture_width  [0:7];
    integer picture_height [0:7];
    integer picture_reach  [0:7];

    initial begin
        picture_width[0] = 200;  picture_height[0] = 176;  picture_reach[0] = 100;
        picture_width[1] = 128;  picture_height[1] = 136;  picture_reach[1] = 0;
        picture_width[2] = 4096; picture_height[2] = 128;  picture_reach[2] = 1023;
        picture_width[3] = 136;  picture_height[3] = 4096; picture_reach[3] = 64;
        picture_width[4] = 520;  picture_height[4] = 1080; picture_reach[4] = 300;
    end

    // beats of CTU row r, summed over the output regions of its units
    function integer row_beats;
        input integer width;
        input integer height;
        input integer row;
        integer columns;
        integer rows;
        integer column;
        integer left;
        integer right;
        integer top;
        integer bottom;
        integer chroma_left;
        integer chroma_right;
        integer chroma_top;
        integer chroma_bottom;
        integer total;
        begin
            columns = (width + 63) / 64;
            rows    = (height + 63) / 64;
            total   = 0;
            top           = (row == 0) ? 0 : 64 * row - 4;
            bottom        = (row == rows - 1) ? height - 1 : 64 * row + 59;
            chroma_top    = (row == 0) ? 0 : 32 * row - 4;
            chroma_bottom = (row == rows - 1) ? height / 2 - 1 : 32 * row + 27;
            for (column = 0; column < columns; column = column + 1) begin
                left         = (column == 0) ? 0 : 64 * column - 16;
                right        = (column == columns - 1) ? width - 1 : 64 * column + 47;
                chroma_left  = (column == 0) ? 0 : 32 * column - 8;
                chroma_right = (column == columns - 1) ? width / 2 - 1 : 32 * column + 23;
                total = total + ((right - left + 1) / 4) * ((bottom - top + 1) / 4);
                total = total + 2 * ((chroma_right - chroma_left + 1) / 4) * ((chroma_bottom - chroma_top + 1) / 4);
            end
            row_beats = total;
        end
    endfunction

    // expected publications
    integer expect_due   [0:1023];
    integer expect_rows  [0:1023];
    integer expect_start [0:1023];
    integer expect_head = 0;
    integer expect_tail = 0;
    integer seen_pulses = 0;

    reg [12:0] last_rows = 13'd0;
    reg [6:0]  last_start = 7'd0;
    reg        previous_reset = 1'b1;

    always @(posedge clk) begin
        previous_reset <= core_reset;
        if (prog_valid === 1'b1) begin
            seen_pulses = seen_pulses + 1;
        end
        if (core_reset || previous_reset) begin
            last_rows  = 13'd0;
            last_start = 7'd0;
        end else if (expect_head != expect_tail && expect_due[expect_head] == cycle) begin
            check(prog_valid === 1'b1, "publish_timing");
            check(prog_rows_final == expect_rows[expect_head], "rows_final");
            check(prog_start_ctu_row == expect_start[expect_head], "start_ctu_row");
            if (prog_rows_final != expect_rows[expect_head] || prog_start_ctu_row != expect_start[expect_head]) begin
                $display("     got %0d %0d expected %0d %0d", prog_rows_final, prog_start_ctu_row,
                         expect_rows[expect_head], expect_start[expect_head]);
            end
            last_rows  = expect_rows[expect_head];
            last_start = expect_start[expect_head];
            expect_head = expect_head + 1;
        end else begin
            check(prog_valid === 1'b0, "publish_timing");
            check(prog_rows_final === last_rows && prog_start_ctu_row === last_start, "values_hold");
        end
    end

    // picture starts
    task start_picture;
        input integer index;
        begin
            @(posedge clk);
            picture_start <= 1'b1;
            cur_width     <= picture_width[index];
            cur_height    <= picture_height[index];
            cur_reach     <= picture_reach[index];
            @(posedge clk);
            picture_start <= 1'b0;
        end
    endtask

    // flt beats, one a cycle, never behind their acknowledges
    integer beats_unsent = 0;

    always @(posedge clk) begin
        flt_valid <= (beats_unsent > 0);
        if (beats_unsent > 0) begin
            beats_unsent = beats_unsent - 1;
        end
    end

    // acknowledges of one picture, with random gaps and bursts
    integer row;
    integer beat;
    integer beats;
    integer rows;
    integer gap;
    integer rows_final;
    integer start_row;

    task acknowledge_picture;
        input integer index;
        begin
            beats_unsent = beats_unsent + 3 * picture_width[index] * picture_height[index] / 32;
            rows = (picture_height[index] + 63) / 64;
            for (row = 0; row < rows; row = row + 1) begin
                beats = row_beats(picture_width[index], picture_height[index], row);
                for (beat = 0; beat < beats; beat = beat + 1) begin
                    gap = ({$random(random_state)} % 4 == 0) ? {$random(random_state)} % 12 : 0;
                    repeat (gap) @(posedge clk);
                    @(posedge clk);
                    wack_valid <= 1'b1;
                    if (beat == beats - 1) begin
                        if (row == rows - 1) begin
                            rows_final = picture_height[index];
                            start_row  = rows;
                        end else begin
                            rows_final = 64 * row + 56;
                            start_row  = (rows_final - picture_reach[index]) / 64;
                            if (rows_final < picture_reach[index]) begin
                                start_row = 0;
                            end
                        end
                        expect_due[expect_tail]   = cycle + PUBLISH_DELAY;
                        expect_rows[expect_tail]  = rows_final;
                        expect_start[expect_tail] = start_row;
                        expect_tail = expect_tail + 1;
                    end
                    @(posedge clk);
                    wack_valid <= 1'b0;
                end
            end
        end
    endtask

    task stray_acknowledges;
        input integer count;
        begin
            repeat (count) begin
                @(posedge clk);
                wack_valid <= 1'b1;
            end
            @(posedge clk);
            wack_valid <= 1'b0;
        end
    endtask

    // sequence
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = seed;
        repeat (10) @(posedge clk);
        core_reset <= 1'b0;
        repeat (10) @(posedge clk);

        // acknowledges with no picture in flight are ignored
        stray_acknowledges(40);
        repeat (10) @(posedge clk);

        // four pictures in flight, the last one started during the first one's acknowledges
        fork
            begin
                start_picture(0);
                repeat (200) @(posedge clk);
                start_picture(1);
                repeat (200) @(posedge clk);
                start_picture(2);
                repeat (2000) @(posedge clk);
                start_picture(3);
            end
            begin
                // ignored, a picture is queued but no beat is owed
                repeat (100) @(posedge clk);
                stray_acknowledges(4);
                repeat (900) @(posedge clk);
                acknowledge_picture(0);
                acknowledge_picture(1);
                acknowledge_picture(2);
                acknowledge_picture(3);
            end
        join
        repeat (10) @(posedge clk);
        stray_acknowledges(40);
        repeat (10) @(posedge clk);
        check(expect_head == expect_tail && seen_pulses == expect_tail, "all_published");

        // core reset in the middle of a picture
        start_picture(4);
        repeat (20) @(posedge clk);
        stray_acknowledges(500);
        @(posedge clk);
        core_reset <= 1'b1;
        @(posedge clk);
        core_reset <= 1'b0;
        @(posedge clk);
        @(posedge clk);
        check(prog_rows_final == 13'd0 && prog_start_ctu_row == 7'd0, "reset_clears");
        stray_acknowledges(40);
        repeat (10) @(posedge clk);

        // a fresh picture after the reset
        start_picture(4);
        repeat (20) @(posedge clk);
        acknowledge_picture(4);
        repeat (10) @(posedge clk);
        check(expect_head == expect_tail && seen_pulses == expect_tail, "all_published");

        if (failures == 0) begin
            $display("PASS tb_ilf_progress: %0d checks, %0d rows published, seed %0d", checks, expect_tail, seed);
        end else begin
            $display("FAIL tb_ilf_progress: %0d of %0d checks failed, seed %0d", failures, checks, seed);
        end
        $finish;
    end

endmodule
