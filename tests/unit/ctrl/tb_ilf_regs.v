// Unit testbench of ilf_regs
`timescale 1ps/1ps

module tb_ilf_regs;

    localparam CLK_HALF     = 470;
    localparam REG_CLK_HALF = 2000;
    localparam [31:0] ID_VALUE = 32'h494C4601;

    // clocks and reset pins
    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    integer seed = 1;
    integer random_state;
    integer reg_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = seed;
        reg_phase = 100 + ({$random(random_state)} % 3800);
        #(reg_phase);
        forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
    end

    always begin
        #(CLK_HALF) clk = ~clk;
        #(CLK_HALF + 1) clk = ~clk;
    end

    wire core_reset_n_sync;
    wire reg_reset_n_sync;

    ilf_sync u_core_reset_sync (.clk(clk), .d(rst_n), .q(core_reset_n_sync));
    ilf_sync u_reg_reset_sync (.clk(reg_clk), .d(reg_rst_n), .q(reg_reset_n_sync));

    wire core_reset = ~core_reset_n_sync;
    wire reg_reset  = ~reg_reset_n_sync;

    // device under test
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         next_valid;
    wire [12:0]  next_width;
    wire [12:0]  next_height;
    wire [9:0]   next_reach;
    reg          start_pulse = 1'b0;
    reg          start_race = 1'b0;
    reg  [12:0]  cur_width = 13'd0;
    reg  [12:0]  cur_height = 13'd0;
    reg  [9:0]   cur_reach = 10'd0;
    reg  [3:0]   error_pulse = 4'd0;
    reg          error_race = 1'b0;
    reg          picture_done = 1'b0;
    wire         alf_commit;
    wire [7:0]   alf_commit_index;
    wire [119:0] alf_commit_data;
    reg          alf_commit_done = 1'b0;
    wire [511:0] chroma_alt;
    wire [511:0] ccalf_coeff;

    // The race inputs follow the DUT's own load flags, so that a picture
    // start or an error lands in exactly the cycle of the register write.
    wire picture_start = start_pulse | (start_race & u_dut.set_next_valid);
    wire err_rec_last  = error_pulse[0] | (error_race & u_dut.clear_status[0]);

    ilf_regs u_dut (
        .reg_clk          (reg_clk),
        .reg_reset        (reg_reset),
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (1'b0),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .next_valid       (next_valid),
        .next_width       (next_width),
        .next_height      (next_height),
        .next_reach       (next_reach),
        .picture_start    (picture_start),
        .cur_width        (cur_width),
        .cur_height       (cur_height),
        .cur_reach        (cur_reach),
        .err_rec_last     (err_rec_last),
        .err_side_last    (error_pulse[1]),
        .err_rec_first    (error_pulse[2]),
        .err_side_first   (error_pulse[3]),
        .err_overflow     (1'b0),
        .picture_done     (picture_done),
        .alf_commit       (alf_commit),
        .alf_commit_index (alf_commit_index),
        .alf_commit_data  (alf_commit_data),
        .alf_commit_done  (alf_commit_done),
        .chroma_alt       (chroma_alt),
        .ccalf_coeff      (ccalf_coeff)
    );

    // check bookkeeping
    integer failures = 0;
    integer checks = 0;

    task check;
        input       condition;
        input [8*24-1:0] name;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // reg_ack must be low whenever reg_reset is high
    always @(posedge reg_clk or negedge reg_clk) begin
        if (reg_reset && reg_ack) begin
            check(1'b0, "reg_ack_gated");
        end
    end

    // ALF commit responder
    integer commit_count [0:255];
    integer done_delay = 4;
    integer done_timer = 0;
    reg     hold_done = 1'b0;
    reg     commit_pending = 1'b0;
    reg [7:0]   held_index;
    reg [119:0] held_data;
    reg [119:0] expected_data;
    reg         previous_commit = 1'b0;
    integer k;

    initial begin
        for (k = 0; k < 256; k = k + 1) begin
            commit_count[k] = 0;
        end
    end

    always @(posedge clk) begin
        alf_commit_done <= 1'b0;
        previous_commit <= alf_commit;
        if (core_reset) begin
            commit_pending <= 1'b0;
            done_timer     <= 0;
        end else begin
            if (alf_commit) begin
                commit_count[alf_commit_index] = commit_count[alf_commit_index] + 1;
                check(!previous_commit, "commit_pulse");
                check(!commit_pending, "commit_wait");
                check(alf_commit_data === expected_data, "commit_data");
                held_index     <= alf_commit_index;
                held_data      <= alf_commit_data;
                commit_pending <= 1'b1;
                done_timer     <= done_delay;
            end else if (commit_pending) begin
                check(alf_commit_index === held_index, "commit_hold");
                check(alf_commit_data === held_data, "commit_hold");
                if (!hold_done && done_timer <= 1) begin
                    alf_commit_done <= 1'b1;
                    commit_pending  <= 1'b0;
                end else if (!hold_done) begin
                    done_timer <= done_timer - 1;
                end
            end
        end
    end

    // host
    integer ack_timeout = 400;
    reg [31:0] read_data;
    reg        host_ok;

    task host_raise;
        input        we;
        input [7:0]  addr;
        input [31:0] wdata;
        begin
            reg_req   <= 1'b1;
            reg_we    <= we;
            reg_addr  <= addr;
            reg_wdata <= wdata;
        end
    endtask

    task host_finish;
        integer waited;
        begin
            waited = 0;
            host_ok = 1'b1;
            while (!reg_ack && waited < ack_timeout) begin
                @(posedge reg_clk);
                waited = waited + 1;
            end
            if (!reg_ack) begin
                host_ok = 1'b0;
                check(1'b0, "timeout");
            end
            read_data = reg_rdata;
            reg_req <= 1'b0;
            waited = 0;
            @(posedge reg_clk);
            while (reg_ack && waited < ack_timeout) begin
                @(posedge reg_clk);
                waited = waited + 1;
            end
        end
    endtask

    task reg_write;
        input [7:0]  addr;
        input [31:0] wdata;
        begin
            @(posedge reg_clk);
            host_raise(1'b1, addr, wdata);
            @(posedge reg_clk);
            host_finish;
        end
    endtask

    task reg_read;
        input  [7:0]  addr;
        output [31:0] rdata;
        begin
            @(posedge reg_clk);
            host_raise(1'b0, addr, 32'd0);
            @(posedge reg_clk);
            host_finish;
            rdata = read_data;
        end
    endtask

    task expect_read;
        input [7:0]  addr;
        input [31:0] expected;
        input [8*24-1:0] name;
        reg   [31:0] value;
        begin
            reg_read(addr, value);
            check(value === expected, name);
            if (value !== expected) begin
                $display("     address %h read %h expected %h", addr, value, expected);
            end
        end
    endtask

    task clk_cycles;
        input integer n;
        begin
            repeat (n) @(posedge clk);
        end
    endtask

    task reset_both;
        begin
            rst_n     = 1'b0;
            reg_rst_n = 1'b0;
            clk_cycles(40);
            rst_n     = 1'b1;
            reg_rst_n = 1'b1;
            clk_cycles(60);
        end
    endtask

    // register map
    reg [31:0] word;
    integer    address;
    integer    pair;

    function [31:0] pattern;
        input [7:0] a;
        begin
            pattern = {a, 8'hA5, 8'h5A, a};
        end
    endfunction

    task test_map;
        begin
            expect_read(8'h00, ID_VALUE, "map_id");
            for (address = 1; address < 256; address = address + 1) begin
                if (address != 8'h06 && address != 8'h07) begin
                    expect_read(address[7:0], 32'd0, "map_reset");
                end
            end

            reg_write(8'h02, 32'hFFFF_FFFF);
            expect_read(8'h02, 32'h1FFF_1FFF, "map_next_size");
            check(next_width == 13'h1FFF && next_height == 13'h1FFF, "map_next_size");
            reg_write(8'h02, {3'd0, 13'd2160, 3'd0, 13'd3840});
            check(next_width == 13'd3840 && next_height == 13'd2160, "map_next_size");
            reg_write(8'h03, 32'hFFFF_FFFF);
            expect_read(8'h03, 32'h0000_03FF, "map_next_reach");
            check(next_reach == 10'h3FF, "map_next_reach");

            reg_write(8'h10, 32'h1111_1111);
            reg_write(8'h11, 32'h2222_2222);
            reg_write(8'h12, 32'h3333_3333);
            reg_write(8'h13, 32'hFF44_4444);
            expect_read(8'h10, 32'h1111_1111, "map_alf_stage");
            expect_read(8'h11, 32'h2222_2222, "map_alf_stage");
            expect_read(8'h12, 32'h3333_3333, "map_alf_stage");
            expect_read(8'h13, 32'h0044_4444, "map_alf_stage");
            check(alf_commit_data == {24'h444444, 32'h33333333, 32'h22222222, 32'h11111111}, "map_alf_stage");
            expect_read(8'h14, 32'd0, "map_alf_commit");

            for (address = 8'h20; address < 8'h40; address = address + 1) begin
                reg_write(address[7:0], pattern(address[7:0]) | 32'hF000_0000);
            end
            for (pair = 0; pair < 8; pair = pair + 1) begin
                word = pattern(8'h20 + 2 * pair) | 32'hF000_0000;
                expect_read(8'h20 + 2 * pair, word, "map_chroma_alt");
                check(chroma_alt[64 * pair +: 32] == word, "map_chroma_bus");
                word = pattern(8'h21 + 2 * pair) & 32'h0FFF_FFFF;
                expect_read(8'h21 + 2 * pair, word, "map_chroma_alt");
                check(chroma_alt[64 * pair + 32 +: 32] == word, "map_chroma_bus");
                word = pattern(8'h30 + 2 * pair) | 32'hF000_0000;
                expect_read(8'h30 + 2 * pair, word, "map_ccalf");
                check(ccalf_coeff[64 * pair +: 32] == word, "map_ccalf_bus");
                word = pattern(8'h31 + 2 * pair) & 32'h00FF_FFFF;
                expect_read(8'h31 + 2 * pair, word, "map_ccalf");
                check(ccalf_coeff[64 * pair + 32 +: 32] == word, "map_ccalf_bus");
            end

            // unlisted addresses and read-only registers ignore writes
            reg_write(8'h00, 32'h0);
            reg_write(8'h05, 32'hFFFF);
            reg_write(8'h08, 32'hFFFF_FFFF);
            reg_write(8'h1F, 32'hFFFF_FFFF);
            reg_write(8'h40, 32'hFFFF_FFFF);
            reg_write(8'hFF, 32'hFFFF_FFFF);
            expect_read(8'h00, ID_VALUE, "map_read_only");
            expect_read(8'h05, 32'd0, "map_read_only");
            expect_read(8'h08, 32'd0, "map_unlisted");
            expect_read(8'h1F, 32'd0, "map_unlisted");
            expect_read(8'h40, 32'd0, "map_unlisted");
            expect_read(8'hFF, 32'd0, "map_unlisted");
            expect_read(8'h03, 32'h0000_03FF, "map_unlisted");

            // picture in use
            cur_width  = 13'd1920;
            cur_height = 13'd1080;
            cur_reach  = 10'd200;
            expect_read(8'h06, {3'd0, 13'd1080, 3'd0, 13'd1920}, "map_size");
            expect_read(8'h07, 32'd200, "map_reach");
        end
    endtask

    // NEXT_VALID, set by writing one, cleared by a picture start
    task pulse_start;
        begin
            @(posedge clk);
            start_pulse <= 1'b1;
            @(posedge clk);
            start_pulse <= 1'b0;
        end
    endtask

    task test_rw1s;
        begin
            reg_write(8'h01, 32'h0000_0001);
            expect_read(8'h01, 32'd1, "rw1s_set");
            check(next_valid == 1'b1, "rw1s_set");
            reg_write(8'h01, 32'h0000_0000);
            expect_read(8'h01, 32'd1, "rw1s_set");
            pulse_start;
            clk_cycles(2);
            check(next_valid == 1'b0, "rw1s_clear");
            expect_read(8'h01, 32'd0, "rw1s_clear");
            reg_write(8'h01, 32'h0000_0000);
            expect_read(8'h01, 32'd0, "rw1s_set");

            start_race = 1'b1;
            reg_write(8'h01, 32'h0000_0001);
            start_race = 1'b0;
            expect_read(8'h01, 32'd0, "rw1s_race");
            reg_write(8'h01, 32'h0000_0001);
            expect_read(8'h01, 32'd1, "rw1s_set");
            pulse_start;
        end
    endtask

    // STATUS, set by errors, cleared by writing one
    task pulse_errors;
        input [3:0] bits;
        begin
            @(posedge clk);
            error_pulse <= bits;
            @(posedge clk);
            error_pulse <= 4'd0;
        end
    endtask

    task test_w1c;
        begin
            pulse_errors(4'b0101);
            pulse_errors(4'b1000);
            expect_read(8'h04, 32'h0000_000D, "w1c_set");
            reg_write(8'h04, 32'h0000_0004);
            expect_read(8'h04, 32'h0000_0009, "w1c_clear");
            reg_write(8'h04, 32'hFFFF_FFF0);
            expect_read(8'h04, 32'h0000_0009, "w1c_clear");
            pulse_errors(4'b0010);
            reg_write(8'h04, 32'h0000_000F);
            expect_read(8'h04, 32'd0, "w1c_clear");

            pulse_errors(4'b0001);
            error_race = 1'b1;
            reg_write(8'h04, 32'h0000_0001);
            error_race = 1'b0;
            expect_read(8'h04, 32'h0000_0001, "w1c_race");
            reg_write(8'h04, 32'h0000_000F);
            expect_read(8'h04, 32'd0, "w1c_clear");
        end
    endtask

    // PICTURES_DONE
    task test_pictures_done;
        begin
            repeat (3) begin
                @(posedge clk);
                picture_done <= 1'b1;
                @(posedge clk);
                picture_done <= 1'b0;
            end
            expect_read(8'h05, 32'd3, "pictures_done");
            @(posedge clk);
            picture_done <= 1'b1;
            clk_cycles(65534);
            picture_done <= 1'b0;
            expect_read(8'h05, 32'd1, "pictures_done_wrap");
        end
    endtask

    // ALF commit handshake
    reg commit_read_early;

    task test_commit;
        begin
            done_delay = 4;
            reg_write(8'h10, 32'hA0A1_A2A3);
            reg_write(8'h11, 32'hB0B1_B2B3);
            reg_write(8'h12, 32'hC0C1_C2C3);
            reg_write(8'h13, 32'h00D1_D2D3);
            expected_data = {24'hD1D2D3, 32'hC0C1C2C3, 32'hB0B1B2B3, 32'hA0A1A2A3};
            reg_write(8'h14, 32'd199);
            clk_cycles(20);
            check(commit_count[199] == 1, "commit_count");

            // a slow answer, with a read, a staging write and a second commit behind it
            done_delay = 600;
            reg_write(8'h14, 32'd7);
            commit_read_early = 1'b0;
            expect_read(8'h00, ID_VALUE, "commit_read_through");
            check(commit_pending == 1'b1, "commit_read_through");
            reg_write(8'h03, 32'd5);
            check(commit_pending == 1'b1, "commit_read_through");
            reg_write(8'h10, 32'h1234_5678);
            check(commit_pending == 1'b0, "commit_stage_wait");
            expected_data = {24'hD1D2D3, 32'hC0C1C2C3, 32'hB0B1B2B3, 32'h12345678};
            done_delay = 300;
            reg_write(8'h14, 32'd8);
            reg_write(8'h14, 32'd9);
            clk_cycles(400);
            check(commit_count[7] == 1 && commit_count[8] == 1 && commit_count[9] == 1, "commit_count");
            done_delay = 4;
        end
    endtask

    // handshake phase seen when a reset takes effect
    // 1 request in flight, 2 core working or ack in flight, 3 host
    // acknowledged, 4 return to zero
    function [2:0] phase_now;
        input dummy;
        begin
            if (u_dut.u_port.ack_q) begin
                phase_now = 3'd3;
            end else if (u_dut.u_port.xfer_req) begin
                if (u_dut.capture_q | u_dut.apply_q | u_dut.core_ack) begin
                    phase_now = 3'd2;
                end else begin
                    phase_now = 3'd1;
                end
            end else if (u_dut.core_ack | (u_dut.u_port.settle_count != 3'd0)) begin
                phase_now = 3'd4;
            end else begin
                phase_now = 3'd0;
            end
        end
    endfunction

    reg [4:0] reg_phases_seen = 5'd0;
    reg [4:0] core_phases_seen = 5'd0;
    reg [2:0] reg_reset_phase;
    reg [2:0] core_reset_phase;
    reg       reached;
    reg       taken = 1'b0;
    reg       sync_at_release = 1'b0;
    reg       previous_reg_reset = 1'b0;
    reg       previous_core_reset = 1'b0;
    integer   count_at_release = 0;
    integer   probe_tag = 0;

    always @(posedge reg_clk) begin
        previous_reg_reset <= reg_reset;
        if (u_dut.u_port.xfer_req) begin
            taken <= 1'b1;
        end
        if (reg_reset && !previous_reg_reset) begin
            reg_reset_phase = phase_now(1'b0);
            reached = taken | u_dut.u_port.xfer_req;
            reg_phases_seen[reg_reset_phase] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        previous_core_reset <= core_reset;
        if (core_reset && !previous_core_reset) begin
            core_reset_phase = phase_now(1'b0);
            core_phases_seen[core_reset_phase] <= 1'b1;
        end
        if (!core_reset && previous_core_reset) begin
            count_at_release = commit_count[probe_tag];
            sync_at_release = u_dut.req_sync;
        end
    end

    // reg_rst_n alone, swept across the handshake
    integer delay;
    integer tag;
    integer after;

    task test_reg_reset;
        begin
            for (delay = 0; delay < 48; delay = delay + 1) begin
                tag = 16 + delay;
                clk_cycles(30);
                @(posedge reg_clk);
                taken = 1'b0;
                host_raise(1'b1, 8'h14, tag);
                fork
                    begin
                        repeat (delay / 2) @(posedge reg_clk);
                        #((delay % 2) * 1700);
                        reg_rst_n = 1'b0;
                        @(posedge reg_clk);
                        repeat (2 + delay % 3) @(posedge reg_clk);
                        reg_rst_n = 1'b1;
                    end
                    begin
                        // the host is reset with its domain and abandons the access
                        @(posedge reg_clk);
                        while (reg_req) begin
                            if (!reg_rst_n || reg_ack) begin
                                reg_req <= 1'b0;
                            end
                            @(posedge reg_clk);
                        end
                    end
                join

                // first cycle after the reset pin is released
                after = 100 + delay;
                repeat (delay % 4) @(posedge reg_clk);
                host_raise(1'b1, 8'h14, after);
                @(posedge reg_clk);
                host_finish;
                expect_read(8'h00, ID_VALUE, "reg_reset_after");
                clk_cycles(20);
                check(commit_count[tag] == (reached ? 1 : 0), "reg_reset_once");
                if (commit_count[tag] != (reached ? 1 : 0)) begin
                    $display("     tag %0d applied %0d times, phase %0d", tag, commit_count[tag], reg_reset_phase);
                end
                check(commit_count[after] == 1, "reg_reset_after");
            end
            // The core takes a request within one reg_clk cycle, so phase 1
            // cannot be seen from reg_clk.
            check(reg_phases_seen[4:2] == 3'b111, "reg_phase_coverage");
            $display("     reg_rst_n phases seen %b", reg_phases_seen[4:1]);
        end
    endtask

    // rst_n alone, swept across the handshake
    reg [2:0] read_phase;

    task test_core_reset;
        begin
            rst_n = 1'b0;
            clk_cycles(10);
            rst_n = 1'b1;
            expected_data = 120'd0;
            clk_cycles(60);
            expect_read(8'h10, 32'd0, "core_reset_clears");
            expect_read(8'h2F, 32'd0, "core_reset_clears");
            expect_read(8'h30, 32'd0, "core_reset_clears");
            for (delay = 0; delay < 128; delay = delay + 1) begin
                tag = 160 + (delay % 32);
                probe_tag = tag;
                commit_count[tag] = 0;
                reg_write(8'h03, 32'd77);
                clk_cycles(10);
                @(posedge reg_clk);
                if (delay < 64) begin
                    host_raise(1'b1, 8'h14, tag);
                end else begin
                    host_raise(1'b0, 8'h00, 32'd0);
                end
                fork
                    begin
                        #((delay % 64) * 900 + 13);
                        rst_n = 1'b0;
                        clk_cycles(3 + delay % 5);
                        rst_n = 1'b1;
                    end
                    begin
                        @(posedge reg_clk);
                        host_finish;
                    end
                join
                if (delay >= 64) begin
                    read_phase = core_reset_phase;
                    check(read_data === ID_VALUE || read_data === 32'd0, "core_reset_read");
                    if (read_phase == 3'd1 && sync_at_release) begin
                        check(read_data === 32'd0, "stale_read_zero");
                    end
                end
                clk_cycles(40);

                // A request still on its way through the synchronizer when
                // the core leaves reset counts as a new access.
                check(commit_count[tag] <= 1, "core_reset_once");
                if (sync_at_release || core_reset_phase >= 3'd2) begin
                    check(commit_count[tag] == count_at_release, "core_reset_once");
                end

                // access in the first cycle after the reset pin is released
                @(posedge reg_clk);
                host_raise(1'b1, 8'h03, 32'd55 + delay);
                @(posedge reg_clk);
                host_finish;
                expect_read(8'h03, 32'd55 + delay, "core_reset_after");
            end
            check(core_phases_seen[4:1] == 4'b1111, "core_phase_coverage");
            $display("     rst_n phases seen %b", core_phases_seen[4:1]);
        end
    endtask

    // a request raised during a core reset waits, then is answered without effect
    integer waited;

    task test_core_reset_wait;
        begin
            reg_write(8'h03, 32'd99);
            commit_count[5] = 0;
            rst_n = 1'b0;
            clk_cycles(8);
            @(posedge reg_clk);
            host_raise(1'b1, 8'h14, 32'd5);
            waited = 0;
            repeat (60) begin
                @(posedge reg_clk);
                if (reg_ack) begin
                    waited = waited + 1;
                end
            end
            check(waited == 0, "core_reset_wait");
            rst_n = 1'b1;
            host_finish;
            check(host_ok, "core_reset_wait");
            clk_cycles(20);
            check(commit_count[5] == 0, "core_reset_void");
            expect_read(8'h03, 32'd0, "core_reset_clears");
        end
    endtask

    // ALF write timing against the commit flag
    // clk edges are counted from the end of the last core reset
    integer edge_count = 0;
    integer start_edge = 0;
    integer data_edge = 0;
    integer size_edge = 0;
    reg [119:0] last_data;
    reg [25:0]  last_size;
    reg [1:0]   start_parities;

    always @(posedge clk) begin
        edge_count <= core_reset ? 0 : edge_count + 1;
        if (u_dut.start) begin
            start_edge = edge_count;
            if (u_dut.hold_addr[7:2] == 6'h04)
                start_parities[edge_count % 2] = 1'b1;
        end
        if (alf_commit_data !== last_data)
            data_edge = edge_count;
        if ({next_height, next_width} !== last_size)
            size_edge = edge_count;
        last_data <= alf_commit_data;
        last_size <= {next_height, next_width};
    end

    // Rule checked: with no commit outstanding, a staging write passes decode like any
    // other write, so its word loads as many cycles after the access is captured as
    // NEXT_SIZE does (control group, Register crossing, step 3).
    integer size_latency;
    integer stage_latency;
    integer step;
    reg [31:0] stage_value;

    task test_stage_latency;
        begin
            rst_n = 1'b0;
            clk_cycles(10);
            rst_n = 1'b1;
            clk_cycles(60);
            start_parities = 2'b00;

            reg_write(8'h02, {3'd0, 13'd1088, 3'd0, 13'd1920});
            size_latency = size_edge - start_edge;
            check(next_width == 13'd1920 && next_height == 13'd1088, "stage_latency_reference");

            for (step = 0; step < 16; step = step + 1) begin
                clk_cycles(step % 5);
                stage_value = {8'h5C, step[7:0], 8'hC5, step[7:0]};
                reg_write(8'h10 + step % 4, stage_value);
                stage_latency = data_edge - start_edge;
                check(alf_commit_data[32 * (step % 4) +: 24] === stage_value[23:0], "stage_latency_value");
                check(stage_latency == size_latency, "stage_latency");
                if (stage_latency != size_latency) begin
                    $display("     staging write %0d started at edge %0d loaded %0d edges later, NEXT_SIZE %0d",
                             step, start_edge, stage_latency, size_latency);
                end
            end
            check(start_parities == 2'b11, "stage_latency_coverage");
        end
    endtask

    // Rule checked: while a commit waits for alf_commit_done, a write to ALF_COMMIT or a
    // staging word waits in decode, so index and data hold until the answer (control
    // group, Registers).
    integer hold_cycles;
    reg [119:0] data_before;
    reg         index_moved;
    reg         data_moved;

    task hold_in_decode;
        input [7:0] held_index;
        begin
            waited = 0;
            @(posedge clk);
            while (!u_dut.capture_q && waited < 200) begin
                @(posedge clk);
                waited = waited + 1;
            end
            data_before = alf_commit_data;
            index_moved = 1'b0;
            data_moved  = 1'b0;
            for (hold_cycles = 0; hold_cycles < 20; hold_cycles = hold_cycles + 1) begin
                @(posedge clk);
                index_moved = index_moved | (alf_commit_index !== held_index) | alf_commit;
                data_moved  = data_moved | (alf_commit_data !== data_before);
            end
            check(!index_moved, "commit_busy_index");
            check(!data_moved, "commit_busy_data");

            // bounded, because no answer comes if a commit went through early
            hold_done = 1'b0;
            waited = 0;
            @(posedge clk);
            while (!alf_commit_done && waited < 100) begin
                @(posedge clk);
                waited = waited + 1;
            end
        end
    endtask

    task test_commit_busy;
        begin
            commit_count[41] = 0;
            commit_count[42] = 0;
            done_delay = 1;
            hold_done = 1'b1;
            expected_data = alf_commit_data;
            reg_write(8'h14, 32'd41);
            check(alf_commit_index == 8'd41 && commit_pending, "commit_busy_first");

            // second commit behind the first
            fork
                reg_write(8'h14, 32'd42);
                begin
                    hold_in_decode(8'd41);
                    hold_done = 1'b1;
                end
            join
            check(commit_count[41] == 1 && commit_count[42] == 1, "commit_busy_count");
            check(alf_commit_index == 8'd42, "commit_busy_second");

            // staging write behind the second
            fork
                reg_write(8'h10, 32'h0BAD_CAFE);
                hold_in_decode(8'd42);
            join
            check(alf_commit_data[31:0] === 32'h0BAD_CAFE, "commit_busy_stage_value");
            clk_cycles(10);
            done_delay = 4;
        end
    endtask

    // sequence
    initial begin
        expected_data = 120'd0;
        reset_both;
        test_map;
        test_rw1s;
        test_w1c;
        test_pictures_done;
        test_commit;
        test_reg_reset;
        test_core_reset;
        test_core_reset_wait;
        test_stage_latency;
        test_commit_busy;
        if (failures == 0) begin
            $display("PASS tb_ilf_regs: %0d checks, seed %0d", checks, seed);
        end else begin
            $display("FAIL tb_ilf_regs: %0d of %0d checks failed, seed %0d", failures, checks, seed);
        end
        $finish;
    end

    initial begin
        #(400_000_000);
        $display("FAIL tb_ilf_regs: watchdog");
        $finish;
    end

endmodule
