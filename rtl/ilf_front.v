// Front of the filter: input sequencer, deblocking and the line buffer. Blocks go through
// vertical deblocking, the transpose buffer and horizontal deblocking, and the finished
// footprint of each unit leaves row by row on dbl_* and dbc_*. The unit's geometry and the
// header words of its four CTBs are presented with unit_valid before its first sample.
module ilf_front (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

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

    input  wire         next_valid,
    input  wire [12:0]  next_width,
    input  wire [12:0]  next_height,
    input  wire [9:0]   next_reach,
    output wire         picture_start,
    output wire [12:0]  cur_width,
    output wire [12:0]  cur_height,
    output wire [9:0]   cur_reach,

    output wire         err_rec_last,
    output wire         err_side_last,
    output wire         err_rec_first,
    output wire         err_side_first,

    output reg          unit_valid,
    output wire         unit_last_taken,
    output reg  [12:0]  unit_width,
    output reg  [12:0]  unit_height,
    output reg  [5:0]   unit_row,
    output reg  [5:0]   unit_col,
    output reg  [191:0] unit_ctb_cur,
    output reg  [191:0] unit_ctb_left,
    output reg  [191:0] unit_ctb_above,
    output reg  [191:0] unit_ctb_above_left,

    output wire         dbl_valid,
    output wire [19:0]  dbl_data,
    output wire         dbl_last,
    output wire         dbc_valid,
    output wire [9:0]   dbc_data,
    output wire         dbc_last,
    input  wire         back_luma_ready,
    input  wire         back_chroma_ready,
    input  wire         back_settled,

    input  wire         fin_req,
    input  wire         fin_write,
    input  wire [10:0]  fin_col,
    input  wire [39:0]  fin_wdata,
    output wire         fin_ack,
    output wire [39:0]  fin_rdata
);

    // sequencer to vertical stage
    wire         luma_valid;
    wire         luma_pop;
    wire [159:0] luma_data;
    wire [63:0]  luma_tag;
    wire         chroma_valid;
    wire         chroma_pop;
    wire [159:0] chroma_data;
    wire [63:0]  chroma_tag;

    wire         header_valid;
    wire         header_pop;
    wire [5:0]   header_row;
    wire [5:0]   header_col;
    wire [12:0]  header_width;
    wire [12:0]  header_height;
    wire [191:0] header_cur;
    wire [191:0] header_above;

    wire         side_above_enable;
    wire         side_above_write;
    wire [7:0]   side_above_address;
    wire [63:0]  side_above_write_data;
    wire [63:0]  side_above_read_data;

    wire         front_idle;

    // vertical stage to lag store and horizontal stage
    wire         lag_luma_push;
    wire [181:0] lag_luma_entry;
    wire [181:0] lag_luma_head0;
    wire [181:0] lag_luma_head1;
    wire         lag_chroma_push;
    wire [181:0] lag_chroma_entry;
    wire [181:0] lag_chroma_head;

    wire         ver_luma_valid;
    wire         ver_luma_pop;
    wire [181:0] ver_luma_block;
    wire [21:0]  ver_luma_info;
    wire         ver_luma_deep;
    wire [181:0] ver_luma_next_block;
    wire         ver_chroma_valid;
    wire         ver_chroma_pop;
    wire [181:0] ver_chroma_block;
    wire [21:0]  ver_chroma_info;

    // transpose buffer
    wire         luma_rotate;
    wire [501:0] luma_tail;
    wire [501:0] luma_head;
    wire [501:0] luma_next;
    wire         chroma_rotate;
    wire [319:0] chroma_tail;
    wire [319:0] chroma_head;

    // line buffer
    wire         luma_lb_request;
    wire         luma_lb_write;
    wire [10:0]  luma_lb_word;
    wire [255:0] luma_lb_data;
    wire         luma_lb_ack;
    wire         chroma_lb_request;
    wire         chroma_lb_write;
    wire [10:0]  chroma_lb_word;
    wire [255:0] chroma_lb_data;
    wire         chroma_lb_ack;
    wire         luma_lb_serving;
    wire [255:0] lb_read_data;
    wire         luma_lb_read_valid;
    wire         chroma_lb_read_valid;
    wire [1:0]   lb_read_index;
    wire [1:0]   lb_write_index;

    // emission
    wire         luma_fill_ready;
    wire         luma_fill_start;
    wire [9:0]   luma_fill_first;
    wire [9:0]   luma_fill_second;
    wire         luma_fill_shift;
    wire [159:0] luma_fill_first_block;
    wire [159:0] luma_fill_second_block;
    wire         luma_fill_end;
    wire         chroma_fill_ready;
    wire         chroma_fill_start;
    wire [8:0]   chroma_fill_descriptor;
    wire [1:0]   chroma_fill_shift;
    wire [159:0] chroma_fill_cb;
    wire [159:0] chroma_fill_cr;
    wire         chroma_fill_end;

    wire         unit_start;
    wire         ver_luma_idle;
    wire         ver_chroma_idle;
    wire         hor_chroma_idle;
    wire         emit_chroma_idle;

    ilf_in_seq u_in_seq (
        .clk                   (clk),
        .core_reset            (core_reset),
        .scan_en               (scan_en),
        .rec_valid             (rec_valid),
        .rec_ready             (rec_ready),
        .rec_first             (rec_first),
        .rec_last              (rec_last),
        .rec_data              (rec_data),
        .side_valid            (side_valid),
        .side_ready            (side_ready),
        .side_first            (side_first),
        .side_last             (side_last),
        .side_data             (side_data),
        .next_valid            (next_valid),
        .next_width            (next_width),
        .next_height           (next_height),
        .next_reach            (next_reach),
        .picture_start         (picture_start),
        .cur_width             (cur_width),
        .cur_height            (cur_height),
        .cur_reach             (cur_reach),
        .err_rec_last          (err_rec_last),
        .err_side_last         (err_side_last),
        .err_rec_first         (err_rec_first),
        .err_side_first        (err_side_first),
        .unit_last_taken       (unit_last_taken),
        .front_idle            (front_idle),
        .side_above_enable     (side_above_enable),
        .side_above_write      (side_above_write),
        .side_above_address    (side_above_address),
        .side_above_write_data (side_above_write_data),
        .side_above_read_data  (side_above_read_data),
        .header_valid          (header_valid),
        .header_pop            (header_pop),
        .header_row            (header_row),
        .header_col            (header_col),
        .header_width          (header_width),
        .header_height         (header_height),
        .header_cur            (header_cur),
        .header_above          (header_above),
        .luma_valid            (luma_valid),
        .luma_pop              (luma_pop),
        .luma_data             (luma_data),
        .luma_tag              (luma_tag),
        .chroma_valid          (chroma_valid),
        .chroma_pop            (chroma_pop),
        .chroma_data           (chroma_data),
        .chroma_tag            (chroma_tag)
    );

    ilf_dbf_ver u_dbf_ver (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .luma_valid       (luma_valid),
        .luma_pop         (luma_pop),
        .luma_data        (luma_data),
        .luma_tag         (luma_tag),
        .chroma_valid     (chroma_valid),
        .chroma_pop       (chroma_pop),
        .chroma_data      (chroma_data),
        .chroma_tag       (chroma_tag),
        .lag_luma_push    (lag_luma_push),
        .lag_luma_entry   (lag_luma_entry),
        .lag_luma_head0   (lag_luma_head0),
        .lag_luma_head1   (lag_luma_head1),
        .lag_chroma_push  (lag_chroma_push),
        .lag_chroma_entry (lag_chroma_entry),
        .lag_chroma_head  (lag_chroma_head),
        .luma_out_valid   (ver_luma_valid),
        .luma_out_pop     (ver_luma_pop),
        .luma_out_block   (ver_luma_block),
        .luma_out_info    (ver_luma_info),
        .luma_out_deep    (ver_luma_deep),
        .luma_out_next_block (ver_luma_next_block),
        .chroma_out_valid (ver_chroma_valid),
        .chroma_out_pop   (ver_chroma_pop),
        .chroma_out_block (ver_chroma_block),
        .chroma_out_info  (ver_chroma_info),
        .luma_idle        (ver_luma_idle),
        .chroma_idle      (ver_chroma_idle)
    );

    ilf_lag_store u_lag_store (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .luma_push    (lag_luma_push),
        .luma_entry   (lag_luma_entry),
        .luma_head0   (lag_luma_head0),
        .luma_head1   (lag_luma_head1),
        .chroma_push  (lag_chroma_push),
        .chroma_entry (lag_chroma_entry),
        .chroma_head  (lag_chroma_head)
    );

    ilf_dbf_tbuf u_dbf_tbuf (
        .clk           (clk),
        .scan_en       (scan_en),
        .luma_rotate   (luma_rotate),
        .luma_tail     (luma_tail),
        .luma_head     (luma_head),
        .luma_next     (luma_next),
        .chroma_rotate (chroma_rotate),
        .chroma_tail   (chroma_tail),
        .chroma_head   (chroma_head)
    );

    ilf_dbf_hor u_dbf_hor (
        .clk                    (clk),
        .core_reset             (core_reset),
        .scan_en                (scan_en),
        .luma_in_valid          (ver_luma_valid),
        .luma_in_pop            (ver_luma_pop),
        .luma_in_block          (ver_luma_block),
        .luma_in_info           (ver_luma_info),
        .luma_in_deep           (ver_luma_deep),
        .luma_in_next_block     (ver_luma_next_block),
        .chroma_in_valid        (ver_chroma_valid),
        .chroma_in_pop          (ver_chroma_pop),
        .chroma_in_block        (ver_chroma_block),
        .chroma_in_info         (ver_chroma_info),
        .luma_rotate            (luma_rotate),
        .luma_tail              (luma_tail),
        .luma_head              (luma_head),
        .luma_next              (luma_next),
        .chroma_rotate          (chroma_rotate),
        .chroma_tail            (chroma_tail),
        .chroma_head            (chroma_head),
        .luma_lb_request        (luma_lb_request),
        .luma_lb_write          (luma_lb_write),
        .luma_lb_word           (luma_lb_word),
        .luma_lb_data           (luma_lb_data),
        .luma_lb_ack            (luma_lb_ack),
        .luma_lb_serving        (luma_lb_serving),
        .chroma_lb_request      (chroma_lb_request),
        .chroma_lb_write        (chroma_lb_write),
        .chroma_lb_word         (chroma_lb_word),
        .chroma_lb_data         (chroma_lb_data),
        .chroma_lb_ack          (chroma_lb_ack),
        .lb_read_data           (lb_read_data),
        .luma_lb_read_valid     (luma_lb_read_valid),
        .chroma_lb_read_valid   (chroma_lb_read_valid),
        .lb_read_index          (lb_read_index),
        .lb_write_index         (lb_write_index),
        .luma_fill_ready        (luma_fill_ready),
        .luma_fill_start        (luma_fill_start),
        .luma_fill_first        (luma_fill_first),
        .luma_fill_second       (luma_fill_second),
        .luma_fill_shift        (luma_fill_shift),
        .luma_fill_first_block  (luma_fill_first_block),
        .luma_fill_second_block (luma_fill_second_block),
        .luma_fill_end          (luma_fill_end),
        .chroma_fill_ready      (chroma_fill_ready),
        .chroma_fill_start      (chroma_fill_start),
        .chroma_fill_descriptor (chroma_fill_descriptor),
        .chroma_fill_shift      (chroma_fill_shift),
        .chroma_fill_cb         (chroma_fill_cb),
        .chroma_fill_cr         (chroma_fill_cr),
        .chroma_fill_end        (chroma_fill_end),
        .unit_start             (unit_start),
        .chroma_idle            (hor_chroma_idle)
    );

    ilf_lb_ctrl u_lb_ctrl (
        .clk                   (clk),
        .core_reset            (core_reset),
        .scan_en               (scan_en),
        .luma_request          (luma_lb_request),
        .luma_write            (luma_lb_write),
        .luma_word             (luma_lb_word),
        .luma_data             (luma_lb_data),
        .luma_ack              (luma_lb_ack),
        .luma_serving          (luma_lb_serving),
        .chroma_request        (chroma_lb_request),
        .chroma_write          (chroma_lb_write),
        .chroma_word           (chroma_lb_word),
        .chroma_data           (chroma_lb_data),
        .chroma_ack            (chroma_lb_ack),
        .read_data             (lb_read_data),
        .luma_read_valid       (luma_lb_read_valid),
        .chroma_read_valid     (chroma_lb_read_valid),
        .read_index            (lb_read_index),
        .write_index           (lb_write_index),
        .fin_req               (fin_req),
        .fin_write             (fin_write),
        .fin_col               (fin_col),
        .fin_wdata             (fin_wdata),
        .fin_ack               (fin_ack),
        .fin_rdata             (fin_rdata),
        .side_above_enable     (side_above_enable),
        .side_above_write      (side_above_write),
        .side_above_address    (side_above_address),
        .side_above_write_data (side_above_write_data),
        .side_above_read_data  (side_above_read_data)
    );

    ilf_front_emit u_emit (
        .clk                    (clk),
        .core_reset             (core_reset),
        .scan_en                (scan_en),
        .luma_fill_ready        (luma_fill_ready),
        .luma_fill_start        (luma_fill_start),
        .luma_fill_first        (luma_fill_first),
        .luma_fill_second       (luma_fill_second),
        .luma_fill_shift        (luma_fill_shift),
        .luma_fill_first_block  (luma_fill_first_block),
        .luma_fill_second_block (luma_fill_second_block),
        .luma_fill_end          (luma_fill_end),
        .chroma_fill_ready      (chroma_fill_ready),
        .chroma_fill_start      (chroma_fill_start),
        .chroma_fill_descriptor (chroma_fill_descriptor),
        .chroma_fill_shift      (chroma_fill_shift),
        .chroma_fill_cb         (chroma_fill_cb),
        .chroma_fill_cr         (chroma_fill_cr),
        .chroma_fill_end        (chroma_fill_end),
        .unit_last_taken        (unit_last_taken),
        .back_luma_ready        (back_luma_ready),
        .back_chroma_ready      (back_chroma_ready),
        .dbl_valid              (dbl_valid),
        .dbl_data               (dbl_data),
        .dbl_last               (dbl_last),
        .dbc_valid              (dbc_valid),
        .dbc_data               (dbc_data),
        .dbc_last               (dbc_last),
        .chroma_idle            (emit_chroma_idle)
    );

    // The back must have caught up before a unit's last beat is taken. Otherwise its
    // backlog adds to the unit's tail and the region misses the fixed latency.
    assign front_idle = ver_luma_idle && ver_chroma_idle && hor_chroma_idle && emit_chroma_idle && back_settled;

    // unit geometry and CTB headers, held until the next unit
    assign header_pop = unit_start;

    always @(posedge clk) begin
        if (core_reset) begin
            unit_valid          <= 1'b0;
            unit_width          <= 13'd0;
            unit_height         <= 13'd0;
            unit_row            <= 6'd0;
            unit_col            <= 6'd0;
            unit_ctb_cur        <= 192'd0;
            unit_ctb_left       <= 192'd0;
            unit_ctb_above      <= 192'd0;
            unit_ctb_above_left <= 192'd0;
        end else begin
            unit_valid <= unit_start;
            if (unit_start) begin
                unit_width          <= header_width;
                unit_height         <= header_height;
                unit_row            <= header_row;
                unit_col            <= header_col;
                unit_ctb_cur        <= header_cur;
                unit_ctb_above      <= header_above;
                unit_ctb_left       <= (header_col == 6'd0) ? 192'd0 : unit_ctb_cur;
                unit_ctb_above_left <= (header_col == 6'd0) ? 192'd0 : unit_ctb_above;
            end
        end
    end

endmodule
