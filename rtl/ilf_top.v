// In-loop filter partition of one VVC Main 10 decode pipe
module ilf_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    input  wire         rec_valid,
    output wire         rec_ready,
    input  wire         rec_first,
    input  wire         rec_last,
    input  wire [159:0] rec_data,

    input  wire         side_valid,
    output wire         side_ready,
    input  wire         side_first,
    input  wire         side_last,
    input  wire [63:0]  side_data,

    output wire         flt_valid,
    output wire         flt_last,
    output wire [1:0]   flt_comp,
    output wire [159:0] flt_data,

    input  wire         wack_valid,

    output wire         prog_valid,
    output wire [12:0]  prog_rows_final,
    output wire [6:0]   prog_start_ctu_row,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // reset synchronizers
    wire core_reset_n_sync;
    wire reg_reset_n_sync;

    ilf_sync u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n_sync)
    );

    ilf_sync u_reg_reset_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_reset_n_sync)
    );

    wire core_reset = ~core_reset_n_sync;
    wire reg_reset  = ~reg_reset_n_sync;

    // configuration and status
    wire         next_valid;
    wire [12:0]  next_width;
    wire [12:0]  next_height;
    wire [9:0]   next_reach;
    wire         picture_start;
    wire [12:0]  cur_width;
    wire [12:0]  cur_height;
    wire [9:0]   cur_reach;
    wire         err_rec_last;
    wire         err_side_last;
    wire         err_rec_first;
    wire         err_side_first;
    wire         picture_done;
    wire         alf_commit;
    wire [7:0]   alf_commit_index;
    wire [119:0] alf_commit_data;
    wire         alf_commit_done;
    wire [511:0] chroma_alt;
    wire [511:0] ccalf_coeff;

    // front to back
    wire         unit_valid;
    wire         unit_last_taken;
    wire [12:0]  unit_width;
    wire [12:0]  unit_height;
    wire [5:0]   unit_row;
    wire [5:0]   unit_col;
    wire [191:0] unit_ctb_cur;
    wire [191:0] unit_ctb_left;
    wire [191:0] unit_ctb_above;
    wire [191:0] unit_ctb_above_left;
    wire         dbl_valid;
    wire [19:0]  dbl_data;
    wire         dbl_last;
    wire         dbc_valid;
    wire [9:0]   dbc_data;
    wire         dbc_last;
    wire         back_luma_ready;
    wire         back_chroma_ready;
    wire         back_settled;
    wire         back_overflow;
    wire         fin_req;
    wire         fin_write;
    wire [10:0]  fin_col;
    wire [39:0]  fin_wdata;
    wire         fin_ack;
    wire [39:0]  fin_rdata;

    ilf_regs u_regs (
        .reg_clk          (reg_clk),
        .reg_reset        (reg_reset),
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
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
        .err_side_last    (err_side_last),
        .err_rec_first    (err_rec_first),
        .err_side_first   (err_side_first),
        .err_overflow     (back_overflow),
        .picture_done     (picture_done),
        .alf_commit       (alf_commit),
        .alf_commit_index (alf_commit_index),
        .alf_commit_data  (alf_commit_data),
        .alf_commit_done  (alf_commit_done),
        .chroma_alt       (chroma_alt),
        .ccalf_coeff      (ccalf_coeff)
    );

    ilf_front u_front (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .rec_valid           (rec_valid),
        .rec_ready           (rec_ready),
        .rec_first           (rec_first),
        .rec_last            (rec_last),
        .rec_data            (rec_data),
        .side_valid          (side_valid),
        .side_ready          (side_ready),
        .side_first          (side_first),
        .side_last           (side_last),
        .side_data           (side_data),
        .next_valid          (next_valid),
        .next_width          (next_width),
        .next_height         (next_height),
        .next_reach          (next_reach),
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
        .back_luma_ready     (back_luma_ready),
        .back_chroma_ready   (back_chroma_ready),
        .back_settled        (back_settled),
        .fin_req             (fin_req),
        .fin_write           (fin_write),
        .fin_col             (fin_col),
        .fin_wdata           (fin_wdata),
        .fin_ack             (fin_ack),
        .fin_rdata           (fin_rdata)
    );

    ilf_back u_back (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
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
        .fin_req             (fin_req),
        .fin_write           (fin_write),
        .fin_col             (fin_col),
        .fin_wdata           (fin_wdata),
        .fin_ack             (fin_ack),
        .fin_rdata           (fin_rdata),
        .alf_commit          (alf_commit),
        .alf_commit_index    (alf_commit_index),
        .alf_commit_data     (alf_commit_data),
        .alf_commit_done     (alf_commit_done),
        .chroma_alt          (chroma_alt),
        .ccalf_coeff         (ccalf_coeff),
        .flt_valid           (flt_valid),
        .flt_last            (flt_last),
        .flt_comp            (flt_comp),
        .flt_data            (flt_data),
        .picture_done        (picture_done),
        .back_luma_ready     (back_luma_ready),
        .back_chroma_ready   (back_chroma_ready),
        .back_settled        (back_settled),
        .back_overflow       (back_overflow)
    );

    ilf_progress u_progress (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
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

    // scan chains are stitched by the flow after placement
    assign scan_out = 16'b0;

endmodule
