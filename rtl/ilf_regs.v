// Register block: reg_clk front end, crossing, and the clk-domain registers
//
// The front end passes one access at a time to the core over a four-phase
// handshake through two-flop synchronizers. The core captures the held
// access, decodes it into registered one-hot load flags, applies it in one
// cycle and raises core_ack with the read data, which stays stable until the
// next access. Coefficient words sit behind their own clock gates.
module ilf_regs (
    input  wire         reg_clk,
    input  wire         reg_reset,
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    output reg          next_valid,
    output reg  [12:0]  next_width,
    output reg  [12:0]  next_height,
    output reg  [9:0]   next_reach,
    input  wire         picture_start,
    input  wire [12:0]  cur_width,
    input  wire [12:0]  cur_height,
    input  wire [9:0]   cur_reach,

    input  wire         err_rec_last,
    input  wire         err_side_last,
    input  wire         err_rec_first,
    input  wire         err_side_first,
    input  wire         err_overflow,
    input  wire         picture_done,

    output reg          alf_commit,
    output reg  [7:0]   alf_commit_index,
    output wire [119:0] alf_commit_data,
    input  wire         alf_commit_done,

    output wire [511:0] chroma_alt,
    output wire [511:0] ccalf_coeff
);

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_CONTROL       = 8'h01;
    localparam [7:0] ADDR_NEXT_SIZE     = 8'h02;
    localparam [7:0] ADDR_NEXT_REACH    = 8'h03;
    localparam [7:0] ADDR_STATUS        = 8'h04;
    localparam [7:0] ADDR_PICTURES_DONE = 8'h05;
    localparam [7:0] ADDR_SIZE          = 8'h06;
    localparam [7:0] ADDR_REACH         = 8'h07;
    localparam [7:0] ADDR_ALF_STAGE0    = 8'h10;
    localparam [7:0] ADDR_ALF_STAGE1    = 8'h11;
    localparam [7:0] ADDR_ALF_STAGE2    = 8'h12;
    localparam [7:0] ADDR_ALF_STAGE3    = 8'h13;
    localparam [7:0] ADDR_ALF_COMMIT    = 8'h14;
    localparam [5:0] PAGE_ALF_STAGE     = 6'h04;
    localparam [3:0] PAGE_CHROMA_ALT    = 4'h2;
    localparam [3:0] PAGE_CCALF         = 4'h3;
    localparam [31:0] ID_VALUE          = 32'h494C4601;

    // hold-off after a core reset
    localparam [4:0] QUIET_CYCLES = 5'd31;

    // reg_clk front end
    wire        xfer_req;
    wire        hold_we;
    wire [7:0]  hold_addr;
    wire [31:0] hold_wdata;
    reg         core_ack;
    reg  [31:0] core_rdata;

    ilf_regs_port u_port (
        .reg_clk    (reg_clk),
        .reg_reset  (reg_reset),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .xfer_req   (xfer_req),
        .hold_we    (hold_we),
        .hold_addr  (hold_addr),
        .hold_wdata (hold_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    // request synchronizer
    wire req_sync;

    ilf_sync u_request_sync (
        .clk (clk),
        .d   (xfer_req),
        .q   (req_sync)
    );

    // core handshake
    // After a core reset we hold off for QUIET_CYCLES before answering. An
    // acknowledge cut short by the reset may still be read by the front end,
    // and core_rdata must not change under that capture.
    reg  [4:0]  quiet_count;
    reg         stale;
    reg         capture_q;
    reg         apply_q;
    reg         access_void;
    reg         access_we;
    reg  [7:0]  access_addr;
    reg  [31:0] access_wdata;
    reg         commit_busy;

    wire idle  = ~capture_q & ~apply_q & ~core_ack;
    wire start = idle & req_sync & (quiet_count == 5'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            quiet_count <= QUIET_CYCLES;
        end else if (quiet_count != 5'd0) begin
            quiet_count <= quiet_count - 5'd1;
        end
    end

    // a request already high when the reset ends is answered without effect
    always @(posedge clk) begin
        if (core_reset) begin
            stale <= 1'b1;
        end else if (~req_sync) begin
            stale <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            access_we    <= hold_we;
            access_addr  <= hold_addr;
            access_wdata <= hold_wdata;
        end
    end

    // decode
    wire alf_page    = (access_addr[7:2] == PAGE_ALF_STAGE);
    wire commit_hit  = (access_addr == ADDR_ALF_COMMIT);
    wire alf_write   = access_we & ~access_void & (alf_page | commit_hit);
    wire commit_wait = alf_write & commit_busy;
    wire go          = capture_q & ~commit_wait;
    wire write_go    = go & access_we & ~access_void;
    wire chroma_page = (access_addr[7:4] == PAGE_CHROMA_ALT);
    wire ccalf_page  = (access_addr[7:4] == PAGE_CCALF);

    reg         set_next_valid;
    reg         load_next_size;
    reg         load_next_reach;
    reg  [4:0]  clear_status;
    reg  [3:0]  load_stage;
    reg  [15:0] load_chroma;
    reg  [15:0] load_ccalf;

    integer i;

    always @(posedge clk) begin
        if (core_reset) begin
            capture_q   <= 1'b0;
            apply_q     <= 1'b0;
            access_void <= 1'b0;
        end else begin
            if (start) begin
                capture_q   <= 1'b1;
                access_void <= stale;
            end else if (go) begin
                capture_q   <= 1'b0;
            end
            apply_q <= go;
        end
    end

    // one-hot load flags, high in the apply cycle only
    always @(posedge clk) begin
        if (core_reset) begin
            set_next_valid  <= 1'b0;
            load_next_size  <= 1'b0;
            load_next_reach <= 1'b0;
            clear_status    <= 5'd0;
            alf_commit      <= 1'b0;
            load_stage      <= 4'd0;
            load_chroma     <= 16'd0;
            load_ccalf      <= 16'd0;
        end else begin
            set_next_valid  <= write_go & (access_addr == ADDR_CONTROL) & access_wdata[0];
            load_next_size  <= write_go & (access_addr == ADDR_NEXT_SIZE);
            load_next_reach <= write_go & (access_addr == ADDR_NEXT_REACH);
            clear_status    <= {5{write_go & (access_addr == ADDR_STATUS)}} & access_wdata[4:0];
            alf_commit      <= write_go & commit_hit;
            for (i = 0; i < 4; i = i + 1) begin
                load_stage[i] <= write_go & alf_page & (access_addr[1:0] == i[1:0]);
            end
            for (i = 0; i < 16; i = i + 1) begin
                load_chroma[i] <= write_go & chroma_page & (access_addr[3:0] == i[3:0]);
                load_ccalf[i]  <= write_go & ccalf_page & (access_addr[3:0] == i[3:0]);
            end
        end
    end

    // ALF commit
    // Writes to the staging words and ALF_COMMIT wait in decode while a
    // commit is outstanding, so index and data stay still until the back
    // answers. Other accesses go ahead.
    always @(posedge clk) begin
        if (core_reset) begin
            alf_commit_index <= 8'd0;
        end else if (write_go & commit_hit) begin
            alf_commit_index <= access_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            commit_busy <= 1'b0;
        end else if (write_go & commit_hit) begin
            commit_busy <= 1'b1;
        end else if (alf_commit_done) begin
            commit_busy <= 1'b0;
        end
    end

    // next-picture registers
    // A picture start in the same cycle as a set wins, and the set is lost.
    always @(posedge clk) begin
        if (core_reset) begin
            next_valid <= 1'b0;
        end else if (picture_start) begin
            next_valid <= 1'b0;
        end else if (set_next_valid) begin
            next_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            next_width  <= 13'd0;
            next_height <= 13'd0;
        end else if (load_next_size) begin
            next_width  <= access_wdata[12:0];
            next_height <= access_wdata[28:16];
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            next_reach <= 10'd0;
        end else if (load_next_reach) begin
            next_reach <= access_wdata[9:0];
        end
    end

    // status and picture count
    reg [4:0]  status;
    reg [15:0] pictures_done;

    wire [4:0] new_errors = {err_overflow, err_side_first, err_rec_first, err_side_last, err_rec_last};

    always @(posedge clk) begin
        if (core_reset) begin
            status <= 5'd0;
        end else begin
            status <= new_errors | (status & ~clear_status);
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            pictures_done <= 16'd0;
        end else if (picture_done) begin
            pictures_done <= pictures_done + 16'd1;
        end
    end

    // coefficient words
    wire [31:0] stage_word0;
    wire [31:0] stage_word1;
    wire [31:0] stage_word2;
    wire [23:0] stage_word3;

    ilf_regs_word #(.WIDTH(32)) u_stage0 (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .load       (load_stage[0]),
        .wdata      (access_wdata),
        .q          (stage_word0)
    );

    ilf_regs_word #(.WIDTH(32)) u_stage1 (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .load       (load_stage[1]),
        .wdata      (access_wdata),
        .q          (stage_word1)
    );

    ilf_regs_word #(.WIDTH(32)) u_stage2 (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .load       (load_stage[2]),
        .wdata      (access_wdata),
        .q          (stage_word2)
    );

    ilf_regs_word #(.WIDTH(24)) u_stage3 (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .load       (load_stage[3]),
        .wdata      (access_wdata[23:0]),
        .q          (stage_word3)
    );

    assign alf_commit_data = {stage_word3, stage_word2, stage_word1, stage_word0};

    // Only the defined bits of the second word of each pair are stored. The
    // rest read zero and drive zero on the buses.
    genvar pair;

    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            ilf_regs_word #(.WIDTH(32)) u_chroma_low (
                .clk        (clk),
                .core_reset (core_reset),
                .scan_en    (scan_en),
                .load       (load_chroma[2*pair]),
                .wdata      (access_wdata),
                .q          (chroma_alt[64*pair+31:64*pair])
            );

            ilf_regs_word #(.WIDTH(28)) u_chroma_high (
                .clk        (clk),
                .core_reset (core_reset),
                .scan_en    (scan_en),
                .load       (load_chroma[2*pair+1]),
                .wdata      (access_wdata[27:0]),
                .q          (chroma_alt[64*pair+59:64*pair+32])
            );

            assign chroma_alt[64*pair+63:64*pair+60] = 4'd0;

            ilf_regs_word #(.WIDTH(32)) u_ccalf_low (
                .clk        (clk),
                .core_reset (core_reset),
                .scan_en    (scan_en),
                .load       (load_ccalf[2*pair]),
                .wdata      (access_wdata),
                .q          (ccalf_coeff[64*pair+31:64*pair])
            );

            ilf_regs_word #(.WIDTH(24)) u_ccalf_high (
                .clk        (clk),
                .core_reset (core_reset),
                .scan_en    (scan_en),
                .load       (load_ccalf[2*pair+1]),
                .wdata      (access_wdata[23:0]),
                .q          (ccalf_coeff[64*pair+55:64*pair+32])
            );

            assign ccalf_coeff[64*pair+63:64*pair+56] = 8'd0;
        end
    endgenerate

    // read mux
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (access_addr)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CONTROL:       read_value = {31'd0, next_valid};
            ADDR_NEXT_SIZE:     read_value = {3'd0, next_height, 3'd0, next_width};
            ADDR_NEXT_REACH:    read_value = {22'd0, next_reach};
            ADDR_STATUS:        read_value = {27'd0, status};
            ADDR_PICTURES_DONE: read_value = {16'd0, pictures_done};
            ADDR_SIZE:          read_value = {3'd0, cur_height, 3'd0, cur_width};
            ADDR_REACH:         read_value = {22'd0, cur_reach};
            ADDR_ALF_STAGE0:    read_value = stage_word0;
            ADDR_ALF_STAGE1:    read_value = stage_word1;
            ADDR_ALF_STAGE2:    read_value = stage_word2;
            ADDR_ALF_STAGE3:    read_value = {8'd0, stage_word3};
            default: begin
                if (chroma_page) begin
                    read_value = chroma_alt[32*access_addr[3:0] +: 32];
                end else if (ccalf_page) begin
                    read_value = ccalf_coeff[32*access_addr[3:0] +: 32];
                end
            end
        endcase
    end

    // apply and acknowledge
    // core_rdata has no reset. It changes only when core_ack rises, so it is
    // stable for the front end's capture even across a core reset.
    always @(posedge clk) begin
        if (apply_q) begin
            core_rdata <= (access_we | access_void) ? 32'd0 : read_value;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            core_ack <= 1'b0;
        end else if (apply_q) begin
            core_ack <= 1'b1;
        end else if (~req_sync) begin
            core_ack <= 1'b0;
        end
    end

endmodule
