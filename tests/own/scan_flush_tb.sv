// Shift a pattern through every scan chain of the stitched ilf_top netlist
`timescale 1ns/1ps

module scan_flush_tb;

    localparam integer CHAINS = 16;
    localparam integer PATTERN_BITS = 256;
    localparam integer HISTORY = 16384;
    localparam real SHIFT_NS = 10.0;

    reg clk = 1'b0;
    reg [15:0] scan_in = 16'h0;
    wire [15:0] scan_out;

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

    // Both clocks run the same 10 ns shift clock, in phase, as in the shift mode's constraints.
    ilf_top dut (
        .clk                (clk),
        .rst_n              (1'b1),
        .reg_clk            (clk),
        .reg_rst_n          (1'b1),
        .rec_valid          (1'b0),
        .rec_ready          (rec_ready),
        .rec_first          (1'b0),
        .rec_last           (1'b0),
        .rec_data           (160'd0),
        .side_valid         (1'b0),
        .side_ready         (side_ready),
        .side_first         (1'b0),
        .side_last          (1'b0),
        .side_data          (64'd0),
        .flt_valid          (flt_valid),
        .flt_last           (flt_last),
        .flt_comp           (flt_comp),
        .flt_data           (flt_data),
        .wack_valid         (1'b0),
        .prog_valid         (prog_valid),
        .prog_rows_final    (prog_rows_final),
        .prog_start_ctu_row (prog_start_ctu_row),
        .reg_req            (1'b0),
        .reg_we             (1'b0),
        .reg_addr           (8'd0),
        .reg_wdata          (32'd0),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    initial forever #(SHIFT_NS / 2.0) clk = ~clk;

    // chain lengths and inversion from the netlist trace
    integer length [CHAINS];
    integer invert [CHAINS];
    integer longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
                    || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                $display("ERROR no length or inversion given for chain %0d", chain);
                $finish;
            end
            if (length[chain] + PATTERN_BITS >= HISTORY) begin
                $display("ERROR chain %0d is longer than the bench can hold", chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // shift
    // Each chain gets its own LFSR sequence, so that a chain read back at the wrong length
    // or from another chain's input does not match by chance.
    bit history [CHAINS][HISTORY];
    integer compared [CHAINS];
    integer errors [CHAINS];
    reg [15:0] lfsr [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            errors[chain] = 0;
            lfsr[chain] = 16'hACE1 ^ (16'h1021 * (chain + 1));
        end
        #1;
        for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ invert[chain][0])) begin
                        errors[chain]++;
                        if (errors[chain] <= 3)
                            $display("MISMATCH chain %0d shift %0d: %b, expected %b", chain, cycle,
                                     scan_out[chain], history[chain][cycle - length[chain]] ^ invert[chain][0]);
                    end
                end
                history[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("CHAIN %0d length %0d invert %0d compared %0d errors %0d",
                     chain, length[chain], invert[chain], compared[chain], errors[chain]);
        $display("SCAN FLUSH DONE");
        $finish;
    end

endmodule
