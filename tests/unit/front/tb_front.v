// Front testbench: drives a case's sample and side streams into ilf_front and checks
// the deblocked footprint streams against the model, unit by unit
`timescale 1ns/1ps
module tb_front;

    parameter CASE_DIR = "build/front/basic";
    parameter OUT_DIR  = CASE_DIR;
    parameter STALL    = 0;
    // A core reset at RESET_AT, or GAP_AT starts an input gap of 3,000 cycles that ends in
    // a core reset. Either way both streams then start again from the case's first beat.
    parameter RESET_AT = 0;
    parameter GAP_AT   = 0;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg core_reset = 1'b1;

    reg  [163:0] rec_mem [0:200000];
    reg  [67:0]  side_mem [0:100000];
    reg  [23:0]  dbl_mem [0:2000000];
    reg  [15:0]  dbc_mem [0:2000000];
    reg  [31:0]  picture_mem [0:64];
    reg  [3:0]   place_mem [0:4096];

    initial begin
        $readmemh({CASE_DIR, "/rec.hex"}, rec_mem);
        $readmemh({CASE_DIR, "/side.hex"}, side_mem);
        $readmemh({CASE_DIR, "/dbl.hex"}, dbl_mem);
        $readmemh({CASE_DIR, "/dbc.hex"}, dbc_mem);
        $readmemh({CASE_DIR, "/pictures.hex"}, picture_mem);
        $readmemh({CASE_DIR, "/places.hex"}, place_mem);
    end

    integer rec_index = 0;
    integer side_index = 0;
    integer picture_index = 0;
    integer luma_index = 0;
    integer chroma_index = 0;
    integer errors = 0;
    integer cycle = 0;
    reg [31:0] seed = 32'd1;

    reg          rec_stall = 1'b0;
    reg          side_stall = 1'b0;
    reg          gap = 1'b0;
    integer      resets = 0;
    wire         rec_ready;
    wire         side_ready;
    wire         rec_valid  = !rec_mem[rec_index][163] && !rec_stall && !gap;
    wire         side_valid = !side_mem[side_index][67] && !side_stall && !gap;
    wire         restart    = (RESET_AT != 0 && cycle == RESET_AT) || (GAP_AT != 0 && cycle == GAP_AT + 3000);

    reg          next_valid = 1'b0;
    reg  [12:0]  next_width = 13'd0;
    reg  [12:0]  next_height = 13'd0;
    wire         picture_start;
    wire [12:0]  cur_width, cur_height;
    wire [9:0]   cur_reach;
    wire         err_rec_last, err_side_last, err_rec_first, err_side_first;
    wire         unit_valid, unit_last_taken;
    wire [12:0]  unit_width, unit_height;
    wire [5:0]   unit_row, unit_col;
    wire [191:0] unit_ctb_cur, unit_ctb_left, unit_ctb_above, unit_ctb_above_left;
    wire         dbl_valid, dbl_last, dbc_valid, dbc_last;
    wire [19:0]  dbl_data;
    wire [9:0]   dbc_data;
    wire         fin_ack;
    wire [39:0]  fin_rdata;

    ilf_front dut (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (1'b0),
        .rec_valid           (rec_valid),
        .rec_ready           (rec_ready),
        .rec_first           (rec_mem[rec_index][161]),
        .rec_last            (rec_mem[rec_index][160]),
        .rec_data            (rec_mem[rec_index][159:0]),
        .side_valid          (side_valid),
        .side_ready          (side_ready),
        .side_first          (side_mem[side_index][65]),
        .side_last           (side_mem[side_index][64]),
        .side_data           (side_mem[side_index][63:0]),
        .next_valid          (next_valid),
        .next_width          (next_width),
        .next_height         (next_height),
        .next_reach          (10'd64),
        .picture_start       (picture_start),
        .cur_width           (cur_width),
        .cur_height          (cur_height),
        .cur_reach           (cur_reach),
        .err_rec_last        (err_rec_last),
        .err_side_last       (err_side_last),
        .err_rec_first       (err_rec_first),
        .err_side_first      (err_side_first),
        .unit_valid          (unit_valid),
        .unit_last_taken     (unit_last_taken),
        .unit_width          (unit_width),
        .unit_height         (unit_height),
        .unit_row            (unit_row),
        .unit_col            (unit_col),
        .unit_ctb_cur        (unit_ctb_cur),
        .unit_ctb_left       (unit_ctb_left),
        .unit_ctb_above      (unit_ctb_above),
        .unit_ctb_above_left (unit_ctb_above_left),
        .dbl_valid           (dbl_valid),
        .dbl_data            (dbl_data),
        .dbl_last            (dbl_last),
        .dbc_valid           (dbc_valid),
        .dbc_data            (dbc_data),
        .dbc_last            (dbc_last),
        .back_luma_ready     (1'b1),
        .back_chroma_ready   (1'b1),
        .back_settled        (1'b1),
        .fin_req             (1'b0),
        .fin_write           (1'b0),
        .fin_col             (11'd0),
        .fin_wdata           (40'd0),
        .fin_ack             (fin_ack),
        .fin_rdata           (fin_rdata)
    );

    // unit timing: cycle of each unit_last_taken, and of each dbl_last and dbc_last
    integer taken_cycle [0:4095];
    integer taken_count = 0;
    integer luma_units = 0;
    integer chroma_units = 0;
    integer valid_count = 0;
    integer luma_tail;
    integer luma_file;
    integer chroma_file;

    initial begin
        luma_file   = $fopen({OUT_DIR, "/dbl_got.txt"}, "w");
        chroma_file = $fopen({OUT_DIR, "/dbc_got.txt"}, "w");
    end
    integer chroma_tail;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 10)
            core_reset <= 1'b0;

        // mid-traffic reset: hold it four cycles, then send the case again from the start
        if (GAP_AT != 0 && cycle == GAP_AT)
            gap <= 1'b1;
        if (restart) begin
            core_reset <= 1'b1;
            resets     <= resets + 1;
            $display("core reset at cycle %0d after %0d luma pairs and %0d chroma samples", cycle, luma_index, chroma_index);
        end
        if (resets != 0 && core_reset && cycle > 10 && (cycle == RESET_AT + 4 || cycle == GAP_AT + 3004)) begin
            core_reset <= 1'b0;
            gap        <= 1'b0;
        end

        if (STALL != 0) begin
            seed = seed * 32'd1664525 + 32'd1013904223;
            rec_stall  <= seed[31:28] < STALL;
            side_stall <= seed[27:24] < STALL;
        end

        if (!core_reset && rec_valid && rec_ready)
            rec_index <= rec_index + 1;
        if (!core_reset && side_valid && side_ready)
            side_index <= side_index + 1;

        // next-picture registers, as a host would program them
        if (picture_start)
            next_valid <= 1'b0;
        else if (!next_valid && !core_reset && !picture_mem[picture_index][31]) begin
            next_width    <= picture_mem[picture_index][12:0];
            next_height   <= picture_mem[picture_index][28:16];
            next_valid    <= 1'b1;
            picture_index <= picture_index + 1;
        end

        if (err_rec_last || err_side_last || err_rec_first || err_side_first)
            $display("framing error pulse at cycle %0d: %b%b%b%b", cycle, err_rec_last, err_side_last, err_rec_first, err_side_first);

        if (unit_valid && !core_reset)
            valid_count <= valid_count + 1;

        if (unit_last_taken && !core_reset) begin
            taken_cycle[taken_count] = cycle;
            if (taken_count > 0)
                $display("unit %0d place %0d taken %0d after %0d", taken_count, place_mem[taken_count], cycle,
                         cycle - taken_cycle[taken_count - 1]);
            taken_count = taken_count + 1;
        end

        if (dbl_valid && !core_reset) begin
            $fwrite(luma_file, "%05x\n", dbl_data);
            if (dbl_mem[luma_index][23] || dbl_mem[luma_index][19:0] !== dbl_data || dbl_mem[luma_index][20] !== dbl_last) begin
                if (errors < 20)
                    $display("luma mismatch %0d: got %05x last %b, expected %06x", luma_index, dbl_data, dbl_last, dbl_mem[luma_index]);
                errors = errors + 1;
            end
            luma_index <= luma_index + 1;
            if (dbl_last) begin
                luma_tail = cycle - taken_cycle[luma_units];
                $display("unit %0d place %0d luma tail %0d", luma_units, place_mem[luma_units], luma_tail);
                luma_units <= luma_units + 1;
            end
        end

        if (dbc_valid && !core_reset) begin
            $fwrite(chroma_file, "%03x\n", dbc_data);
            if (dbc_mem[chroma_index][15] || dbc_mem[chroma_index][9:0] !== dbc_data || dbc_mem[chroma_index][10] !== dbc_last) begin
                if (errors < 20)
                    $display("chroma mismatch %0d: got %03x last %b, expected %04x", chroma_index, dbc_data, dbc_last, dbc_mem[chroma_index]);
                errors = errors + 1;
            end
            chroma_index <= chroma_index + 1;
            if (dbc_last) begin
                chroma_tail = cycle - taken_cycle[chroma_units];
                $display("unit %0d place %0d chroma tail %0d", chroma_units, place_mem[chroma_units], chroma_tail);
                chroma_units <= chroma_units + 1;
            end
        end

        if (restart) begin
            rec_index     <= 0;
            side_index    <= 0;
            picture_index <= 0;
            next_valid    <= 1'b0;
            luma_index    <= 0;
            chroma_index  <= 0;
            luma_units    <= 0;
            chroma_units  <= 0;
            valid_count   <= 0;
            taken_count = 0;
        end

        if (!core_reset && !restart && dbl_mem[luma_index][23] && dbc_mem[chroma_index][15] && cycle > 100) begin
            $display("units taken %0d, unit_valid %0d, luma pairs %0d, chroma samples %0d, cycles %0d",
                     taken_count, valid_count, luma_index, chroma_index, cycle);
            if (taken_count > 1)
                $display("cycles per unit %0d", (taken_cycle[taken_count - 1] - taken_cycle[0]) / (taken_count - 1));
            if (errors == 0 && valid_count == taken_count && resets == ((RESET_AT != 0 || GAP_AT != 0) ? 1 : 0))
                $display("PASS");
            else
                $display("FAIL: %0d mismatches", errors);
            $finish;
        end

        if (cycle > 4000000) begin
            $display("FAIL: timeout, %0d luma pairs and %0d chroma samples out, rec %0d side %0d",
                     luma_index, chroma_index, rec_index, side_index);
            $finish;
        end
    end

endmodule
