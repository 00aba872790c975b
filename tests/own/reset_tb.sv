// Control outputs of ilf_top from an all-X start through both resets
`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_NS = 0.941;
    localparam real REG_CLK_NS = 4.0;
    localparam integer RESET_CYCLES = 40;
    localparam integer RUN_CYCLES = 400;
    localparam integer MAX_REPORTS = 20;

    // Both synchronizers need two edges of their own clock before the gated outputs are
    // defined, and flt_valid and prog_valid one more, so checks start at the fourth edge.
    localparam integer SETTLE_CYCLES = 4;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

    reg          rec_valid = 1'b0;
    reg          rec_first = 1'bx;
    reg          rec_last = 1'bx;
    reg  [159:0] rec_data = 'x;
    reg          side_valid = 1'b0;
    reg          side_first = 1'bx;
    reg          side_last = 1'bx;
    reg  [63:0]  side_data = 'x;
    reg          wack_valid = 1'b0;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'bx;
    reg  [7:0]   reg_addr = 'x;
    reg  [31:0]  reg_wdata = 'x;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'h0;

    wire         rec_ready;
    wire         side_ready;
    wire         flt_valid;
    wire         flt_last;
    wire [1:0]   flt_comp;
    wire [159:0] flt_data;
    wire         prog_valid;
    wire [12:0]  prog_rows_final;
    wire [6:0]   prog_start_ctu_row;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [15:0]  scan_out;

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
    initial forever #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #1.3;
        forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
    end

    // resets
    integer clk_cycle = 0;
    integer reg_cycle = 0;

    always @(posedge clk) clk_cycle <= clk_cycle + 1;
    always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

    initial begin
        wait (clk_cycle == RESET_CYCLES);
        @(negedge clk) rst_n = 1'b1;
    end

    initial begin
        wait (clk_cycle == RESET_CYCLES);
        @(negedge reg_clk) reg_rst_n = 1'b1;
    end

    // one register read after the release
    integer reg_rst_release = 1 << 30;
    always @(posedge reg_rst_n) reg_rst_release = reg_cycle;

    reg [31:0] id_word;
    initial begin
        wait (reg_rst_n && reg_cycle > reg_rst_release + 3);
        @(negedge reg_clk);
        reg_we = 1'b0;
        reg_addr = 8'h00;
        reg_req = 1'b1;
        wait (reg_ack === 1'b1 || clk_cycle > RESET_CYCLES + RUN_CYCLES);
        id_word = reg_rdata;
        @(negedge reg_clk) reg_req = 1'b0;
        reg_we = 1'bx;
        reg_addr = 'x;
        $display("NOTE register read of ID returned %h", id_word);
    end

    // X and Z watch
    integer checked = 0;
    integer x_samples = 0;

    task automatic watch(input string name, input logic value);
        if ($isunknown(value)) begin
            x_samples = x_samples + 1;
            if (x_samples <= MAX_REPORTS)
                $display("XSTATE %0.3f ns cycle %0d %s %b", $realtime, clk_cycle, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (clk_cycle >= SETTLE_CYCLES) begin
            checked = checked + 1;
            watch("rec_ready", rec_ready);
            watch("side_ready", side_ready);
            watch("flt_valid", flt_valid);
            watch("flt_last", flt_last);
            watch("prog_valid", prog_valid);
        end
        if (reg_cycle >= SETTLE_CYCLES)
            watch("reg_ack", reg_ack);
    end

    initial begin
        wait (clk_cycle == RESET_CYCLES + RUN_CYCLES);
        $display("FIGURE reset_checked_cycles %0d", checked);
        $display("FIGURE reset_x_samples %0d", x_samples);
        $display("RESET CHECK DONE");
        $finish;
    end

endmodule
