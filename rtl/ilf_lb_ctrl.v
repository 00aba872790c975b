// Line-buffer control: eight banks of 256 words, one word per pair of luma columns and
// the chroma column above which they sit, and the side-above memory. Every write is a
// read-modify-write of the whole word, because the macros have no write mask.
module ilf_lb_ctrl (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         luma_request,
    input  wire         luma_write,
    input  wire [10:0]  luma_word,
    input  wire [255:0] luma_data,
    output reg          luma_ack,
    input  wire         chroma_request,
    input  wire         chroma_write,
    input  wire [10:0]  chroma_word,
    input  wire [255:0] chroma_data,
    output reg          chroma_ack,
    output wire [255:0] read_data,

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

    localparam IDLE   = 3'd0;
    localparam ACCESS = 3'd1;
    localparam SELECT = 3'd2;
    localparam MERGE  = 3'd3;
    localparam STORE  = 3'd4;
    localparam DONE   = 3'd5;

    reg [2:0]   state;
    reg [1:0]   client;
    reg         writing;
    reg [10:0]  word;
    reg [255:0] write_value;
    reg [255:0] write_mask;

    // staging register shared by every bank
    reg [7:0]   stage_enable;
    reg         stage_write;
    reg [7:0]   stage_address;
    reg [255:0] stage_data;
    reg [2:0]   read_bank;
    reg [255:0] read_register;

    wire [255:0] bank_read [0:7];

    always @(posedge clk) begin
        if (core_reset) begin
            state        <= IDLE;
            client       <= 2'd0;
            stage_enable <= 8'd0;
            stage_write  <= 1'b0;
            luma_ack     <= 1'b0;
            chroma_ack   <= 1'b0;
            fin_ack      <= 1'b0;
        end else begin
            stage_enable <= 8'd0;
            luma_ack     <= 1'b0;
            chroma_ack   <= 1'b0;
            fin_ack      <= 1'b0;

            case (state)
                IDLE: begin
                    // chroma first: its flush writes fall in the tail after a unit's last beat,
                    // and must not wait behind the next unit's luma reads
                    if (chroma_request && !chroma_ack) begin
                        client      <= 2'd1;
                        writing     <= chroma_write;
                        word        <= chroma_word;
                        write_value <= chroma_data;
                        write_mask  <= CHROMA_MASK;
                        state       <= ACCESS;
                        stage_enable <= 8'd1 << chroma_word[10:8];
                        stage_write   <= 1'b0;
                        stage_address <= chroma_word[7:0];
                    end else if (luma_request && !luma_ack) begin
                        client      <= 2'd0;
                        writing     <= luma_write;
                        word        <= luma_word;
                        write_value <= luma_data;
                        write_mask  <= LUMA_MASK;
                        state       <= ACCESS;
                        stage_enable <= 8'd1 << luma_word[10:8];
                        stage_write   <= 1'b0;
                        stage_address <= luma_word[7:0];
                    end else if (fin_req && !fin_ack) begin
                        client      <= 2'd2;
                        writing     <= fin_write;
                        word        <= fin_col;
                        write_value <= {56'd0, fin_wdata, 160'd0};
                        write_mask  <= FIN_MASK;
                        state       <= ACCESS;
                        stage_enable <= 8'd1 << fin_col[10:8];
                        stage_write   <= 1'b0;
                        stage_address <= fin_col[7:0];
                    end
                end
                ACCESS: begin
                    read_bank <= word[10:8];
                    state     <= SELECT;
                end
                SELECT: begin
                    state <= writing ? MERGE : DONE;
                end
                MERGE: begin
                    stage_enable <= 8'd1 << word[10:8];
                    stage_write  <= 1'b1;
                    stage_data   <= (read_register & ~write_mask) | (write_value & write_mask);
                    state        <= STORE;
                end
                STORE: begin
                    state <= DONE;
                end
                DONE: begin
                    luma_ack   <= client == 2'd0;
                    chroma_ack <= client == 2'd1;
                    fin_ack    <= client == 2'd2;
                    state      <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // the read leaves the macro 218 ps after the clock, so the bank select goes straight
    // into a register
    always @(posedge clk) begin
        if (state == SELECT)
            read_register <= bank_read[read_bank];
    end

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
