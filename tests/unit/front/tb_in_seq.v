// Directed bench of ilf_in_seq for side info that ends before an even band word.
// A 64x16 picture is one unit of two bands, and its side info stops with side_last on
// the EC word that completes band 0, so all of band 1 is padded. When the first sample
// beats pop the even FIFO, the Cb and Cr FIFOs still hold all of band 0.
//
// Rule checked: a padded word enters its FIFO under the room rule of a port word of its
// kind (front group, Sequencer), so the padded even word is taken in the first cycle in
// which the even FIFO holds fewer than 8 words, whatever the Cb and Cr FIFOs hold.
`timescale 1ns/1ps
module tb_in_seq;

    localparam WIDTH      = 64;
    localparam HEIGHT     = 16;
    localparam SIDE_WORDS = 4 + 3 * (WIDTH / 8) * (HEIGHT / 8);

    // words sent before the early side_last, header and band 0
    parameter SIDE_SENT = 4 + 3 * (WIDTH / 8);
    localparam REC_BEATS  = 3 * 2 * (WIDTH / 8) * (HEIGHT / 8);
    localparam SIDE_BANDS = 3'd4;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg core_reset = 1'b1;

    // streams
    reg          rec_valid = 1'b0;
    wire         rec_ready;
    reg  [7:0]   rec_index = 8'd0;
    reg          side_valid = 1'b0;
    wire         side_ready;
    reg  [8:0]   side_index = 9'd0;
    reg          side_on = 1'b0;
    reg          rec_on = 1'b0;

    wire         picture_start;
    wire [12:0]  cur_width, cur_height;
    wire [9:0]   cur_reach;
    wire         err_rec_last, err_side_last, err_rec_first, err_side_first;
    wire         unit_last_taken;
    wire         side_above_enable, side_above_write;
    wire [7:0]   side_above_address;
    wire [63:0]  side_above_write_data;
    wire         header_valid, luma_valid, chroma_valid;
    wire [5:0]   header_row, header_col;
    wire [12:0]  header_width, header_height;
    wire [191:0] header_cur, header_above;
    wire [159:0] luma_data, chroma_data;
    wire [63:0]  luma_tag, chroma_tag;

    ilf_in_seq u_dut (
        .clk                   (clk),
        .core_reset            (core_reset),
        .scan_en               (1'b0),
        .rec_valid             (rec_valid),
        .rec_ready             (rec_ready),
        .rec_first             (rec_index == 8'd0),
        .rec_last              (rec_index == REC_BEATS - 1),
        .rec_data              ({20{rec_index}}),
        .side_valid            (side_valid),
        .side_ready            (side_ready),
        .side_first            (side_index == 9'd0),
        .side_last             (side_index == SIDE_SENT - 1),
        .side_data             ({8{side_index[7:0] | 8'h80}}),
        .next_valid            (1'b1),
        .next_width            (WIDTH[12:0]),
        .next_height           (HEIGHT[12:0]),
        .next_reach            (10'd64),
        .picture_start         (picture_start),
        .cur_width             (cur_width),
        .cur_height            (cur_height),
        .cur_reach             (cur_reach),
        .err_rec_last          (err_rec_last),
        .err_side_last         (err_side_last),
        .err_rec_first         (err_rec_first),
        .err_side_first        (err_side_first),
        .unit_last_taken       (unit_last_taken),
        .front_idle            (1'b1),
        .side_above_enable     (side_above_enable),
        .side_above_write      (side_above_write),
        .side_above_address    (side_above_address),
        .side_above_write_data (side_above_write_data),
        .side_above_read_data  (64'd0),
        .header_valid          (header_valid),
        .header_pop            (header_valid),
        .header_row            (header_row),
        .header_col            (header_col),
        .header_width          (header_width),
        .header_height         (header_height),
        .header_cur            (header_cur),
        .header_above          (header_above),
        .luma_valid            (luma_valid),
        .luma_pop              (luma_valid),
        .luma_data             (luma_data),
        .luma_tag              (luma_tag),
        .chroma_valid          (chroma_valid),
        .chroma_pop            (chroma_valid),
        .chroma_data           (chroma_data),
        .chroma_tag            (chroma_tag)
    );

    always @(*) begin
        side_valid = side_on && side_index < SIDE_SENT;
        rec_valid  = rec_on && rec_index < REC_BEATS;
    end

    always @(posedge clk) begin
        if (!core_reset && side_valid && side_ready)
            side_index <= side_index + 9'd1;
        if (!core_reset && rec_valid && rec_ready)
            rec_index <= rec_index + 8'd1;
    end

    // check bookkeeping
    integer failures = 0;
    integer checks = 0;

    task check;
        input            condition;
        input [8*24-1:0] name;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // padded even word against the even FIFO's level
    wire padding_even = u_dut.side_pad && u_dut.side_state == SIDE_BANDS && u_dut.side_type == 2'd0;
    wire pad_even_taken = padding_even && u_dut.side_take_pad;

    integer cycle = 0;
    integer room_cycle = -1;
    integer taken_cycle = -1;
    integer pads_taken = 0;
    integer units_done = 0;
    integer side_errors = 0;
    reg     chroma_full_seen = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!core_reset) begin
            if (padding_even && u_dut.even_count < 4'd8 && room_cycle < 0) begin
                room_cycle = cycle;
                chroma_full_seen = (u_dut.cb_count == 4'd8) || (u_dut.cr_count == 4'd8);
            end
            if (pad_even_taken && taken_cycle < 0)
                taken_cycle = cycle;
            if (u_dut.side_take_pad)
                pads_taken = pads_taken + 1;
            if (unit_last_taken)
                units_done = units_done + 1;
            if (err_side_last)
                side_errors = side_errors + 1;
        end
    end

    // one picture per rec delay, each after its own core reset
    integer delay;
    integer waited;

    task run_picture;
        input integer rec_delay;
        begin
            core_reset <= 1'b1;
            side_on    <= 1'b0;
            rec_on     <= 1'b0;
            side_index <= 9'd0;
            rec_index  <= 8'd0;
            repeat (4) @(posedge clk);
            core_reset       <= 1'b0;
            room_cycle       = -1;
            taken_cycle      = -1;
            pads_taken       = 0;
            units_done       = 0;
            side_errors      = 0;
            chroma_full_seen = 1'b0;
            @(posedge clk);
            side_on <= 1'b1;
            waited = 0;
            while (!u_dut.side_pad && waited < 1000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            repeat (rec_delay) @(posedge clk);
            rec_on <= 1'b1;
            waited = 0;
            while (units_done == 0 && waited < 2000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            repeat (4) @(posedge clk);

            check(room_cycle >= 0 && chroma_full_seen, "setup_chroma_full");
            check(taken_cycle >= 0 && taken_cycle == room_cycle, "pad_even_first_room");
            if (taken_cycle != room_cycle)
                $display("     rec delay %0d: even FIFO below 8 at cycle %0d, padded even word taken at %0d",
                         rec_delay, room_cycle, taken_cycle);
            check(pads_taken == SIDE_WORDS - SIDE_SENT, "pad_count");
            check(rec_index == REC_BEATS && units_done == 1, "unit_complete");
            check(side_errors == 1, "side_last_error");
        end
    endtask

    initial begin
        repeat (10) @(posedge clk);
        for (delay = 0; delay < 40; delay = delay + 13)
            run_picture(delay);
        if (failures == 0)
            $display("PASS tb_in_seq: %0d checks", checks);
        else
            $display("FAIL tb_in_seq: %0d of %0d checks failed", failures, checks);
        $finish;
    end

endmodule
