// Line-buffer control: eight banks of 256 words, one word per pair of luma columns and
// the chroma column above which they sit, and the side-above memory. A request covers
// the words of one block column (two for luma, four for chroma, one for the back), read
// one a cycle. Every write is a read-modify-write, because the macros have no write mask,
// and the write of a word takes the port three cycles after its read.
module ilf_lb_ctrl (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         luma_request,
    input  wire         luma_write,
    input  wire [10:0]  luma_word,
    input  wire [255:0] luma_data,
    output reg          luma_ack,
    output wire         luma_serving,
    input  wire         chroma_request,
    input  wire         chroma_write,
    input  wire [10:0]  chroma_word,
    input  wire [255:0] chroma_data,
    output reg          chroma_ack,
    output wire [255:0] read_data,
    output wire         luma_read_valid,
    output wire         chroma_read_valid,
    output reg  [1:0]   read_index,
    output wire [1:0]   write_index,

    input  wire         fin_req,
    input  wire         fin_write,
    input  wire [10:0]  fin_col,
    input  wire [39:0]  fin_wdata,
    output reg          fin_ack,
    output wire [39:0]  fin_rdata,

    input  wire         side_above_enable,
    input  wire         side_above_write,
    input  wire [7:0]   side_above_address,
    input  wire [63:0]  side_above_write_data,
    output wire [63:0]  side_above_read_data
);

    // word layout: luma rows 59 to 63 in slots 0 to 9, Cb rows 29 to 31 in slots 10 to 12,
    // Cr rows 29 to 31 in slots 13 to 15, the back's rows 28 and 29 in slots 16 to 19
    localparam [255:0] LUMA_MASK   = {156'd0, {100{1'b1}}};
    localparam [255:0] CHROMA_MASK = {96'd0, {60{1'b1}}, 100'd0};
    localparam [255:0] FIN_MASK    = {56'd0, {40{1'b1}}, 160'd0};

    localparam CLIENT_LUMA   = 2'd0;
    localparam CLIENT_CHROMA = 2'd1;
    localparam CLIENT_FIN    = 2'd2;

    reg         busy;
    reg [1:0]   client;
    reg         writing;
    reg [10:0]  word;
    reg [1:0]   last_index;
    reg [2:0]   issued;

    // staging register shared by every bank
    reg [7:0]   stage_enable;
    reg         stage_write;
    reg [7:0]   stage_address;
    reg [255:0] stage_data;
    reg [255:0] read_register;
    reg         read_valid;

    // accesses in flight: issued, in the macro, in the read register
    reg         track1_valid, track2_valid, track3_valid;
    reg [1:0]   track1_index, track2_index, track3_index;

    wire [255:0] bank_read [0:7];

    wire [10:0]  issue_word   = word + {9'd0, issued[1:0]};
    wire         write_slot   = writing && track3_valid;
    wire [10:0]  write_word   = word + {9'd0, track3_index};
    wire         issue_more   = busy && !write_slot && (issued <= {1'b0, last_index});
    wire         burst_done   = writing ? (track3_valid && track3_index == last_index)
                                        : (track2_valid && track2_index == last_index);

    wire [255:0] client_value = (client == CLIENT_CHROMA) ? chroma_data
                              : (client == CLIENT_LUMA) ? luma_data : {56'd0, fin_wdata, 160'd0};
    wire [255:0] client_mask  = (client == CLIENT_CHROMA) ? CHROMA_MASK
                              : (client == CLIENT_LUMA) ? LUMA_MASK : FIN_MASK;

    assign write_index    = track3_index;
    assign luma_serving   = busy && client == CLIENT_LUMA;
    assign luma_read_valid   = read_valid && client == CLIENT_LUMA;
    assign chroma_read_valid = read_valid && client == CLIENT_CHROMA;

    wire take_chroma = !busy && chroma_request && !chroma_ack;
    wire take_luma   = !busy && !take_chroma && luma_request && !luma_ack;
    wire take_fin    = !busy && !take_chroma && !take_luma && fin_req && !fin_ack;

    always @(posedge clk) begin
        if (core_reset) begin
            busy         <= 1'b0;
            client       <= CLIENT_LUMA;
            writing      <= 1'b0;
            issued       <= 3'd0;
            stage_enable <= 8'd0;
            stage_write  <= 1'b0;
            track1_valid <= 1'b0;
            track2_valid <= 1'b0;
            track3_valid <= 1'b0;
            luma_ack     <= 1'b0;
            chroma_ack   <= 1'b0;
            fin_ack      <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            stage_enable <= 8'd0;
            stage_write  <= 1'b0;
            track1_valid <= 1'b0;
            track2_valid <= track1_valid;
            track2_index <= track1_index;
            track3_valid <= track2_valid;
            track3_index <= track2_index;
            read_valid   <= track2_valid && !writing;
            read_index   <= track2_index;
            luma_ack     <= 1'b0;
            chroma_ack   <= 1'b0;
            fin_ack      <= 1'b0;

            // new request, first read issued at once
            if (take_chroma || take_luma || take_fin) begin
                busy          <= 1'b1;
                client        <= take_chroma ? CLIENT_CHROMA : (take_luma ? CLIENT_LUMA : CLIENT_FIN);
                writing       <= take_chroma ? chroma_write : (take_luma ? luma_write : fin_write);
                word          <= take_chroma ? chroma_word : (take_luma ? luma_word : fin_col);
                last_index    <= take_chroma ? 2'd3 : (take_luma ? 2'd1 : 2'd0);
                issued        <= 3'd1;
                stage_enable  <= 8'd1 << (take_chroma ? chroma_word[10:8] : (take_luma ? luma_word[10:8] : fin_col[10:8]));
                stage_address <= take_chroma ? chroma_word[7:0] : (take_luma ? luma_word[7:0] : fin_col[7:0]);
                track1_valid  <= 1'b1;
                track1_index  <= 2'd0;
            end

            if (write_slot) begin
                stage_enable  <= 8'd1 << write_word[10:8];
                stage_write   <= 1'b1;
                stage_address <= write_word[7:0];
            end else if (issue_more) begin
                stage_enable  <= 8'd1 << issue_word[10:8];
                stage_address <= issue_word[7:0];
                track1_valid  <= 1'b1;
                track1_index  <= issued[1:0];
                issued        <= issued + 3'd1;
            end

            if (busy && burst_done) begin
                busy       <= 1'b0;
                luma_ack   <= client == CLIENT_LUMA;
                chroma_ack <= client == CLIENT_CHROMA;
                fin_ack    <= client == CLIENT_FIN;
            end
        end
    end

    // The read leaves the macro 218 ps after the clock and the banks span the whole bank
    // row, so each bank has its own select flop and the read is an AND-OR of the banks.
    reg [7:0] bank_selected;

    always @(posedge clk)
        bank_selected <= stage_enable;

    reg [255:0] bank_chosen;
    integer bank;

    always @(*) begin
        bank_chosen = 256'd0;
        for (bank = 0; bank < 8; bank = bank + 1)
            bank_chosen = bank_chosen | (bank_read[bank] & {256{bank_selected[bank]}});
    end

    wire stage_data_clk;

    ilf_clock_gate u_stage_data_gate (
        .clk         (clk),
        .enable      (write_slot),
        .test_enable (scan_en),
        .gated_clk   (stage_data_clk)
    );

    always @(posedge stage_data_clk)
        stage_data <= (read_register & ~client_mask) | (client_value & client_mask);

    wire read_register_clk;

    ilf_clock_gate u_read_register_gate (
        .clk         (clk),
        .enable      (track2_valid),
        .test_enable (scan_en),
        .gated_clk   (read_register_clk)
    );

    always @(posedge read_register_clk)
        read_register <= bank_chosen;

    assign read_data = read_register;
    assign fin_rdata = read_register[199:160];

    // one clock gate per bank, so only the bank being accessed is clocked
    wire bank0_clk;

    ilf_clock_gate u_bank0_gate (
        .clk         (clk),
        .enable      (stage_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (bank0_clk)
    );

    ilf_sram_256x256 u_lb_bank0 (
        .clk        (bank0_clk),
        .enable     (stage_enable[0]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[0])
    );

    wire bank1_clk;

    ilf_clock_gate u_bank1_gate (
        .clk         (clk),
        .enable      (stage_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (bank1_clk)
    );

    ilf_sram_256x256 u_lb_bank1 (
        .clk        (bank1_clk),
        .enable     (stage_enable[1]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[1])
    );

    wire bank2_clk;

    ilf_clock_gate u_bank2_gate (
        .clk         (clk),
        .enable      (stage_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (bank2_clk)
    );

    ilf_sram_256x256 u_lb_bank2 (
        .clk        (bank2_clk),
        .enable     (stage_enable[2]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[2])
    );

    wire bank3_clk;

    ilf_clock_gate u_bank3_gate (
        .clk         (clk),
        .enable      (stage_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (bank3_clk)
    );

    ilf_sram_256x256 u_lb_bank3 (
        .clk        (bank3_clk),
        .enable     (stage_enable[3]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[3])
    );

    wire bank4_clk;

    ilf_clock_gate u_bank4_gate (
        .clk         (clk),
        .enable      (stage_enable[4]),
        .test_enable (scan_en),
        .gated_clk   (bank4_clk)
    );

    ilf_sram_256x256 u_lb_bank4 (
        .clk        (bank4_clk),
        .enable     (stage_enable[4]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[4])
    );

    wire bank5_clk;

    ilf_clock_gate u_bank5_gate (
        .clk         (clk),
        .enable      (stage_enable[5]),
        .test_enable (scan_en),
        .gated_clk   (bank5_clk)
    );

    ilf_sram_256x256 u_lb_bank5 (
        .clk        (bank5_clk),
        .enable     (stage_enable[5]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[5])
    );

    wire bank6_clk;

    ilf_clock_gate u_bank6_gate (
        .clk         (clk),
        .enable      (stage_enable[6]),
        .test_enable (scan_en),
        .gated_clk   (bank6_clk)
    );

    ilf_sram_256x256 u_lb_bank6 (
        .clk        (bank6_clk),
        .enable     (stage_enable[6]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[6])
    );

    wire bank7_clk;

    ilf_clock_gate u_bank7_gate (
        .clk         (clk),
        .enable      (stage_enable[7]),
        .test_enable (scan_en),
        .gated_clk   (bank7_clk)
    );

    ilf_sram_256x256 u_lb_bank7 (
        .clk        (bank7_clk),
        .enable     (stage_enable[7]),
        .write      (stage_write),
        .address    (stage_address),
        .write_data (stage_data),
        .read_data  (bank_read[7])
    );

    wire side_above_clk;

    ilf_clock_gate u_side_above_gate (
        .clk         (clk),
        .enable      (side_above_enable),
        .test_enable (scan_en),
        .gated_clk   (side_above_clk)
    );

    ilf_sram_256x64 u_side_above (
        .clk        (side_above_clk),
        .enable     (side_above_enable),
        .write      (side_above_write),
        .address    (side_above_address),
        .write_data (side_above_write_data),
        .read_data  (side_above_read_data)
    );

endmodule
