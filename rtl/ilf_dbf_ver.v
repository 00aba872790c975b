// Vertical deblocking. Luma blocks of a stripe pass through a window of four blocks and
// each block's left edge is filtered when the block after it has arrived, so every edge
// sees the results of the edge before it. Chroma uses a window of two blocks. The last
// columns of each stripe go to the lag store and come back for the next unit's left edge.
// A step takes seven cycles when the next block is waiting: the results go back into the
// window in the filter's last cycle, together with the next block.
module ilf_dbf_ver (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         luma_valid,
    output reg          luma_pop,
    input  wire [159:0] luma_data,
    input  wire [63:0]  luma_tag,
    input  wire         chroma_valid,
    output reg          chroma_pop,
    input  wire [159:0] chroma_data,
    input  wire [63:0]  chroma_tag,

    output reg          lag_luma_push,
    output reg  [181:0] lag_luma_entry,
    input  wire [181:0] lag_luma_head0,
    input  wire [181:0] lag_luma_head1,
    output reg          lag_chroma_push,
    output reg  [181:0] lag_chroma_entry,
    input  wire [181:0] lag_chroma_head,

    output wire         luma_out_valid,
    input  wire         luma_out_pop,
    output wire [181:0] luma_out_block,
    output wire [21:0]  luma_out_info,
    output wire         chroma_out_valid,
    input  wire         chroma_out_pop,
    output wire [181:0] chroma_out_block,
    output wire [21:0]  chroma_out_info,

    output wire         luma_idle,
    output wire         chroma_idle
);

    localparam L_IDLE = 3'd0;
    localparam L_FILL = 3'd1;
    localparam L_GO   = 3'd2;
    localparam L_RUN  = 3'd3;
    localparam L_END  = 3'd4;
    localparam L_PAD  = 3'd5;

    // luma window: block, horizontal edge, offsets and vertical edge
    reg  [195:0] window0, window1, window2, window3;
    reg  [2:0]   luma_state;
    reg  [4:0]   luma_step;
    reg  [17:0]  luma_flags;
    reg  [3:0]   luma_stripe;
    reg  [1:0]   luma_end_count;
    reg  [5:0]   luma_pad_count;

    wire [4:0] luma_blocks    = {luma_flags[7:4], 1'b0};
    wire       luma_first_col = luma_flags[2];
    wire       luma_last_col  = luma_flags[0];
    wire [4:0] luma_stripes   = {luma_flags[11:8], 1'b0};
    wire [13:0] luma_edge     = (luma_first_col && luma_step == 5'd0) ? 14'd0 : window2[195:182];

    // output queue of two blocks
    reg  [181:0] luma_queue_block [0:1];
    reg  [21:0]  luma_queue_info [0:1];
    reg          luma_queue_write;
    reg          luma_queue_read;
    reg  [1:0]   luma_queue_count;
    reg          luma_push;
    reg  [181:0] luma_push_block;

    // room for one more block once the pending push and pop have landed
    wire [1:0] luma_level = luma_queue_count + (luma_push ? 2'd1 : 2'd0) - (luma_out_pop ? 2'd1 : 2'd0);
    wire       luma_room  = luma_level < 2'd2;

    wire         luma_start = (luma_state == L_GO) && luma_room;
    wire         luma_finish;
    wire [639:0] luma_lines_out;
    wire [639:0] luma_lines_in;

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_luma_lines
            assign luma_lines_in[160*row +: 160] = {window3[40*row +: 40], window2[40*row +: 40],
                                                     window1[40*row +: 40], window0[40*row +: 40]};
        end
    endgenerate

    wire [159:0] result0, result1, result2, result3;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_luma_results
            assign result0[40*row +: 40] = luma_lines_out[160*row +: 40];
            assign result1[40*row +: 40] = luma_lines_out[160*row + 40 +: 40];
            assign result2[40*row +: 40] = luma_lines_out[160*row + 80 +: 40];
            assign result3[40*row +: 40] = luma_lines_out[160*row + 120 +: 40];
        end
    endgenerate

    ilf_dbf_luma_edge u_luma_edge (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .start        (luma_start),
        .lines_in     (luma_lines_in),
        .edge_info    (luma_edge),
        .beta_offset  (window2[177:174]),
        .tc_offset    (window2[181:178]),
        .ctu_boundary (1'b0),
        .short_only   (1'b0),
        .finish       (luma_finish),
        .lines_out    (luma_lines_out)
    );

    wire         luma_emit_now  = !(luma_first_col && luma_step < 5'd2);
    wire [4:0]   luma_step_next = luma_step + 5'd1;
    wire         luma_take      = luma_valid && !luma_pop;
    wire [195:0] luma_in_block  = {luma_tag[13:0], luma_tag[35:28], luma_tag[27:14], luma_data};

    always @(posedge clk) begin
        if (core_reset) begin
            luma_state     <= L_IDLE;
            luma_pop       <= 1'b0;
            luma_push      <= 1'b0;
            lag_luma_push  <= 1'b0;
            luma_step      <= 5'd0;
            luma_end_count <= 2'd0;
            luma_pad_count <= 6'd0;
        end else begin
            luma_pop      <= 1'b0;
            luma_push     <= 1'b0;
            lag_luma_push <= 1'b0;

            case (luma_state)
                L_IDLE: begin
                    if (luma_valid && !luma_pop && !lag_luma_push) begin
                        luma_flags  <= luma_tag[61:44];
                        luma_stripe <= luma_tag[43:40];
                        luma_step   <= 5'd0;
                        if (luma_tag[46]) begin
                            window0 <= 196'd0;
                            window1 <= 196'd0;
                        end else begin
                            window0 <= {14'd0, lag_luma_head0};
                            window1 <= {14'd0, lag_luma_head1};
                        end
                        window2    <= luma_in_block;
                        luma_pop   <= 1'b1;
                        luma_state <= L_FILL;
                    end
                end
                L_FILL: begin
                    if (luma_step_next == luma_blocks) begin
                        window3    <= 196'd0;
                        luma_state <= L_GO;
                    end else if (luma_take) begin
                        window3    <= luma_in_block;
                        luma_pop   <= 1'b1;
                        luma_state <= L_GO;
                    end
                end
                L_GO: begin
                    if (luma_room)
                        luma_state <= L_RUN;
                end
                L_RUN: begin
                    if (luma_finish) begin
                        if (luma_emit_now) begin
                            luma_push       <= 1'b1;
                            luma_push_block <= {window0[181:160], result0};
                        end
                        window0   <= {window1[195:160], result1};
                        window1   <= {window2[195:160], result2};
                        window2   <= {window3[195:160], result3};
                        luma_step <= luma_step_next;
                        if (luma_step_next == luma_blocks) begin
                            luma_end_count <= 2'd0;
                            luma_state     <= L_END;
                        end else if (luma_step_next + 5'd1 == luma_blocks) begin
                            window3    <= 196'd0;
                            luma_state <= L_GO;
                        end else if (luma_take) begin
                            window3    <= luma_in_block;
                            luma_pop   <= 1'b1;
                            luma_state <= L_GO;
                        end else begin
                            luma_state <= L_FILL;
                        end
                    end
                end
                L_END: begin
                    // Every unit pushes its last two blocks, including the last column, so the
                    // store advances by exactly one unit between the reads of consecutive units.
                    if (!luma_last_col || luma_room) begin
                        if (luma_last_col) begin
                            luma_push       <= 1'b1;
                            luma_push_block <= window0[181:0];
                        end
                        lag_luma_push  <= 1'b1;
                        lag_luma_entry <= window0[181:0];
                        window0        <= window1;
                        luma_end_count <= luma_end_count + 2'd1;
                        if (luma_end_count == 2'd1) begin
                            luma_pad_count <= 6'd32 - {luma_stripes, 1'b0};
                            if (luma_stripe == luma_stripes - 5'd1 && luma_stripes != 5'd16)
                                luma_state <= L_PAD;
                            else
                                luma_state <= L_IDLE;
                        end
                    end
                end
                L_PAD: begin
                    lag_luma_push  <= 1'b1;
                    lag_luma_entry <= 182'd0;
                    luma_pad_count <= luma_pad_count - 6'd1;
                    if (luma_pad_count == 6'd1)
                        luma_state <= L_IDLE;
                end
                default: luma_state <= L_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (luma_push) begin
            luma_queue_block[luma_queue_write] <= luma_push_block;
            luma_queue_info[luma_queue_write]  <= {luma_flags, luma_stripe};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            luma_queue_write <= 1'b0;
            luma_queue_read  <= 1'b0;
            luma_queue_count <= 2'd0;
        end else begin
            luma_queue_write <= luma_queue_write ^ luma_push;
            luma_queue_read  <= luma_queue_read ^ luma_out_pop;
            luma_queue_count <= luma_queue_count + (luma_push ? 2'd1 : 2'd0) - (luma_out_pop ? 2'd1 : 2'd0);
        end
    end

    assign luma_out_valid = luma_queue_count != 2'd0;
    assign luma_out_block = luma_queue_block[luma_queue_read];
    assign luma_out_info  = luma_queue_info[luma_queue_read];

    assign luma_idle = (luma_queue_count == 2'd0) && !luma_push && !luma_valid
                     && (luma_state == L_IDLE || luma_state == L_FILL);

    // chroma
    localparam C_IDLE = 3'd0;
    localparam C_FILL = 3'd1;
    localparam C_GO   = 3'd2;
    localparam C_RUN  = 3'd3;
    localparam C_END  = 3'd4;
    localparam C_PAD  = 3'd5;

    reg  [181:0] previous;
    reg  [181:0] current;
    reg  [2:0]   chroma_state;
    reg  [3:0]   chroma_step;
    reg  [17:0]  chroma_flags;
    reg  [2:0]   chroma_band;
    reg          chroma_comp;
    reg  [13:0]  chroma_edge;
    reg  [4:0]   chroma_pad_count;

    reg  [181:0] chroma_queue_block [0:1];
    reg  [21:0]  chroma_queue_info [0:1];
    reg          chroma_queue_write;
    reg          chroma_queue_read;
    reg  [1:0]   chroma_queue_count;
    reg          chroma_push;
    reg  [181:0] chroma_push_block;

    wire [1:0] chroma_level = chroma_queue_count + (chroma_push ? 2'd1 : 2'd0) - (chroma_out_pop ? 2'd1 : 2'd0);
    wire       chroma_room  = chroma_level < 2'd2;

    wire         chroma_start = (chroma_state == C_GO) && chroma_room;
    wire         chroma_finish;
    wire [319:0] chroma_lines_out;
    wire [319:0] chroma_lines_in;

    wire [3:0] chroma_blocks    = chroma_flags[7:4];
    wire       chroma_first_col = chroma_flags[2];
    wire       chroma_last_col  = chroma_flags[0];
    wire [3:0] chroma_bands     = chroma_flags[11:8];

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_chroma_lines
            assign chroma_lines_in[80*row +: 80] = {current[40*row +: 40], previous[40*row +: 40]};
        end
    endgenerate

    wire [159:0] chroma_result_p, chroma_result_q;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_chroma_results
            assign chroma_result_p[40*row +: 40] = chroma_lines_out[80*row +: 40];
            assign chroma_result_q[40*row +: 40] = chroma_lines_out[80*row + 40 +: 40];
        end
    endgenerate

    ilf_dbf_chroma_edge u_chroma_edge (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .start        (chroma_start),
        .lines_in     (chroma_lines_in),
        .edge_info    (chroma_edge),
        .beta_offset  (current[177:174]),
        .tc_offset    (current[181:178]),
        .ctu_boundary (1'b0),
        .finish       (chroma_finish),
        .lines_out    (chroma_lines_out)
    );

    wire       chroma_emit_now  = !(chroma_first_col && chroma_step == 4'd0);
    wire [3:0] chroma_step_next = chroma_step + 4'd1;
    wire       chroma_take      = chroma_valid && !chroma_pop;

    // only every other chroma block edge is on the 8-sample grid
    wire [13:0] chroma_fill_edge = (chroma_step[0] || (chroma_first_col && chroma_step == 4'd0)) ? 14'd0 : chroma_tag[13:0];
    wire [13:0] chroma_next_edge = chroma_step_next[0] ? 14'd0 : chroma_tag[13:0];

    always @(posedge clk) begin
        if (core_reset) begin
            chroma_state     <= C_IDLE;
            chroma_pop       <= 1'b0;
            chroma_push      <= 1'b0;
            lag_chroma_push  <= 1'b0;
            chroma_step      <= 4'd0;
            chroma_pad_count <= 5'd0;
        end else begin
            chroma_pop      <= 1'b0;
            chroma_push     <= 1'b0;
            lag_chroma_push <= 1'b0;

            case (chroma_state)
                C_IDLE: begin
                    if (chroma_valid && !chroma_pop && !lag_chroma_push) begin
                        chroma_flags <= chroma_tag[61:44];
                        chroma_band  <= chroma_tag[43:41];
                        chroma_comp  <= chroma_tag[40];
                        chroma_step  <= 4'd0;
                        previous     <= chroma_tag[46] ? 182'd0 : lag_chroma_head;
                        chroma_state <= C_FILL;
                    end
                end
                C_FILL: begin
                    if (chroma_take) begin
                        current      <= {chroma_tag[35:28], chroma_tag[27:14], chroma_data};
                        chroma_edge  <= chroma_fill_edge;
                        chroma_pop   <= 1'b1;
                        chroma_state <= C_GO;
                    end
                end
                C_GO: begin
                    if (chroma_room)
                        chroma_state <= C_RUN;
                end
                C_RUN: begin
                    if (chroma_finish) begin
                        if (chroma_emit_now) begin
                            chroma_push       <= 1'b1;
                            chroma_push_block <= {previous[181:160], chroma_result_p};
                        end
                        previous    <= {current[181:160], chroma_result_q};
                        chroma_step <= chroma_step_next;
                        if (chroma_step_next == chroma_blocks) begin
                            chroma_state <= C_END;
                        end else if (chroma_take) begin
                            current      <= {chroma_tag[35:28], chroma_tag[27:14], chroma_data};
                            chroma_edge  <= chroma_next_edge;
                            chroma_pop   <= 1'b1;
                            chroma_state <= C_GO;
                        end else begin
                            chroma_state <= C_FILL;
                        end
                    end
                end
                C_END: begin
                    if (!chroma_last_col || chroma_room) begin
                        if (chroma_last_col) begin
                            chroma_push       <= 1'b1;
                            chroma_push_block <= previous;
                        end
                        lag_chroma_push  <= 1'b1;
                        lag_chroma_entry <= previous;
                        chroma_pad_count <= 5'd16 - {chroma_bands, 1'b0};
                        if (chroma_comp && chroma_band == chroma_bands - 4'd1 && chroma_bands != 4'd8)
                            chroma_state <= C_PAD;
                        else
                            chroma_state <= C_IDLE;
                    end
                end
                C_PAD: begin
                    lag_chroma_push  <= 1'b1;
                    lag_chroma_entry <= 182'd0;
                    chroma_pad_count <= chroma_pad_count - 5'd1;
                    if (chroma_pad_count == 5'd1)
                        chroma_state <= C_IDLE;
                end
                default: chroma_state <= C_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (chroma_push) begin
            chroma_queue_block[chroma_queue_write] <= chroma_push_block;
            chroma_queue_info[chroma_queue_write]  <= {chroma_flags, chroma_band, chroma_comp};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            chroma_queue_write <= 1'b0;
            chroma_queue_read  <= 1'b0;
            chroma_queue_count <= 2'd0;
        end else begin
            chroma_queue_write <= chroma_queue_write ^ chroma_push;
            chroma_queue_read  <= chroma_queue_read ^ chroma_out_pop;
            chroma_queue_count <= chroma_queue_count + (chroma_push ? 2'd1 : 2'd0) - (chroma_out_pop ? 2'd1 : 2'd0);
        end
    end

    assign chroma_out_valid = chroma_queue_count != 2'd0;
    assign chroma_out_block = chroma_queue_block[chroma_queue_read];
    assign chroma_out_info  = chroma_queue_info[chroma_queue_read];

    assign chroma_idle = (chroma_queue_count == 2'd0) && !chroma_push && !chroma_valid
                       && (chroma_state == C_IDLE || chroma_state == C_FILL);

endmodule
