// Vertical deblocking. Luma blocks of a stripe pass through a window of four blocks and
// each block's left edge is filtered when the block after it has arrived, so every edge
// sees the results of the edge before it. Chroma uses a window of two blocks. The last
// columns of each stripe go to the lag store and come back for the next unit's left edge.
// A luma step takes seven cycles when the next block is waiting, because the next segment
// starts from the filter's results while they are written back into the window.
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
    output wire         luma_out_deep,
    output wire [181:0] luma_out_next_block,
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
    localparam L_HOLD = 3'd6;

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

    // A step that follows on in the same stripe starts in the cycle its predecessor
    // finishes. Row 0 of the window is shifted a cycle early for it, since the filter is done
    // with that row by then, and row 3 comes from the filter's results. The decision is
    // made a cycle ahead, so the select is a register.
    reg          luma_chain;
    reg          luma_chain_zero;

    wire         luma_finish;
    wire         luma_finish_next;
    wire         luma_start = (luma_state == L_GO) || luma_chain;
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
    wire [159:0] chain_block = luma_chain_zero ? 160'd0 : luma_data;
    wire [159:0] luma_row3_chain  = {chain_block[120 +: 40], result3[120 +: 40], result2[120 +: 40], result1[120 +: 40]};
    wire [319:0] luma_lines_first = {luma_chain ? luma_row3_chain : luma_lines_in[639:480], luma_lines_in[159:0]};
    wire [13:0]  luma_start_edge = luma_chain ? window3[195:182] : luma_edge;
    wire [7:0]   luma_start_offsets = luma_chain ? window3[181:174] : window2[181:174];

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
        .lines_first  (luma_lines_first),
        .edge_info    (luma_start_edge),
        .beta_offset  (luma_start_offsets[3:0]),
        .tc_offset    (luma_start_offsets[7:4]),
        .ctu_boundary (1'b0),
        .short_only   (1'b0),
        .finish       (luma_finish),
        .finish_next  (luma_finish_next),
        .lines_out    (luma_lines_out)
    );

    wire         luma_emit_now  = !(luma_first_col && luma_step < 5'd2);
    wire [4:0]   luma_step_next = luma_step + 5'd1;
    wire         luma_take      = luma_valid && !luma_pop;
    wire [195:0] luma_in_block  = {luma_tag[13:0], luma_tag[35:28], luma_tag[27:14], luma_data};

    // The results wait in the filter while the output queue is full.
    wire       luma_retire      = ((luma_state == L_RUN && luma_finish) || luma_state == L_HOLD)
                               && (!luma_emit_now || luma_room);
    wire       luma_more        = luma_step + 5'd1 != luma_blocks;
    wire       luma_zero_next   = luma_step + 5'd2 == luma_blocks;

    wire luma_chain_next = luma_finish_next && luma_state == L_RUN && luma_more
                        && (luma_zero_next || luma_take) && (!luma_emit_now || luma_room);

    always @(posedge clk) begin
        if (core_reset) begin
            luma_chain      <= 1'b0;
            luma_chain_zero <= 1'b0;
        end else begin
            luma_chain      <= luma_chain_next;
            luma_chain_zero <= luma_zero_next;
        end
    end

    // window, push and lag loads
    wire luma_load_first = luma_state == L_IDLE && luma_valid && !luma_pop && !lag_luma_push;
    wire luma_load_far   = luma_state == L_FILL && (luma_step_next == luma_blocks || luma_take);
    wire luma_load_end   = luma_state == L_END && (!luma_last_col || luma_room);
    wire luma_load_push  = (luma_retire && luma_emit_now) || (luma_load_end && luma_last_col);
    wire luma_load_lag   = luma_load_end || luma_state == L_PAD;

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
            luma_push     <= luma_load_push;
            lag_luma_push <= luma_load_lag;

            case (luma_state)
                L_IDLE: begin
                    if (luma_load_first) begin
                        luma_step  <= 5'd0;
                        luma_pop   <= 1'b1;
                        luma_state <= L_FILL;
                    end
                end
                L_FILL: begin
                    if (luma_step_next == luma_blocks) begin
                        luma_state <= L_GO;
                    end else if (luma_take) begin
                        luma_pop   <= 1'b1;
                        luma_state <= L_GO;
                    end
                end
                L_GO: begin
                    luma_state <= L_RUN;
                end
                L_RUN, L_HOLD: begin
                    if (luma_state == L_RUN && luma_finish && !luma_retire)
                        luma_state <= L_HOLD;
                    if (luma_retire) begin
                        luma_step <= luma_step_next;
                        if (luma_step_next == luma_blocks) begin
                            luma_end_count <= 2'd0;
                            luma_state     <= L_END;
                        end else if (luma_step_next + 5'd1 == luma_blocks) begin
                            luma_state <= luma_chain ? L_RUN : L_GO;
                        end else if (luma_take) begin
                            luma_pop   <= 1'b1;
                            luma_state <= luma_chain ? L_RUN : L_GO;
                        end else begin
                            luma_state <= L_FILL;
                        end
                    end
                end
                L_END: begin
                    // Every unit pushes its last two blocks, including the last column, so the
                    // store advances by exactly one unit between the reads of consecutive units.
                    if (luma_load_end) begin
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
                    luma_pad_count <= luma_pad_count - 6'd1;
                    if (luma_pad_count == 6'd1)
                        luma_state <= L_IDLE;
                end
                default: luma_state <= L_IDLE;
            endcase
        end
    end

    wire luma_window_clk;

    ilf_clock_gate u_luma_window_gate (
        .clk         (clk),
        .enable      (luma_load_first | luma_load_far | luma_retire | luma_load_end | luma_chain_next),
        .test_enable (scan_en),
        .gated_clk   (luma_window_clk)
    );

    always @(posedge luma_window_clk) begin
        if (luma_chain_next) begin
            window0[39:0] <= result1[39:0];
            window1[39:0] <= result2[39:0];
            window2[39:0] <= result3[39:0];
            window3[39:0] <= luma_zero_next ? 40'd0 : luma_data[39:0];
        end
        if (luma_load_first) begin
            luma_flags  <= luma_tag[61:44];
            luma_stripe <= luma_tag[43:40];
            window0     <= luma_tag[46] ? 196'd0 : {14'd0, lag_luma_head0};
            window1     <= luma_tag[46] ? 196'd0 : {14'd0, lag_luma_head1};
            window2     <= luma_in_block;
        end
        if (luma_load_far)
            window3 <= (luma_step_next == luma_blocks) ? 196'd0 : luma_in_block;
        if (luma_retire) begin
            window0 <= {window1[195:160], result1};
            window1 <= {window2[195:160], result2};
            window2 <= {window3[195:160], result3};
            if (luma_step_next != luma_blocks) begin
                if (luma_step_next + 5'd1 == luma_blocks)
                    window3 <= 196'd0;
                else if (luma_take)
                    window3 <= luma_in_block;
            end
        end
        if (luma_load_end)
            window0 <= window1;
    end

    wire luma_push_clk;

    ilf_clock_gate u_luma_push_gate (
        .clk         (clk),
        .enable      (luma_load_push),
        .test_enable (scan_en),
        .gated_clk   (luma_push_clk)
    );

    always @(posedge luma_push_clk)
        luma_push_block <= (luma_state == L_END) ? window0[181:0] : {window0[181:160], result0};

    wire luma_lag_clk;

    ilf_clock_gate u_luma_lag_gate (
        .clk         (clk),
        .enable      (luma_load_lag),
        .test_enable (scan_en),
        .gated_clk   (luma_lag_clk)
    );

    always @(posedge luma_lag_clk)
        lag_luma_entry <= (luma_state == L_PAD) ? 182'd0 : window0[181:0];

    wire luma_queue_clk;

    ilf_clock_gate u_luma_queue_gate (
        .clk         (clk),
        .enable      (luma_push),
        .test_enable (scan_en),
        .gated_clk   (luma_queue_clk)
    );

    always @(posedge luma_queue_clk) begin
        luma_queue_block[luma_queue_write] <= luma_push_block;
        luma_queue_info[luma_queue_write]  <= {luma_flags, luma_stripe};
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

    assign luma_out_deep       = luma_level == 2'd2;
    assign luma_out_next_block = luma_queue_block[!luma_queue_read];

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

    // window, push and lag loads
    wire chroma_load_first = chroma_state == C_IDLE && chroma_valid && !chroma_pop && !lag_chroma_push;
    wire chroma_load_next  = chroma_state == C_FILL && chroma_take;
    wire chroma_retire     = chroma_state == C_RUN && chroma_finish;
    wire chroma_load_end   = chroma_state == C_END && (!chroma_last_col || chroma_room);
    wire chroma_load_push  = (chroma_retire && chroma_emit_now) || (chroma_load_end && chroma_last_col);
    wire chroma_load_lag   = chroma_load_end || chroma_state == C_PAD;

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
            chroma_push     <= chroma_load_push;
            lag_chroma_push <= chroma_load_lag;

            case (chroma_state)
                C_IDLE: begin
                    if (chroma_load_first) begin
                        chroma_step  <= 4'd0;
                        chroma_state <= C_FILL;
                    end
                end
                C_FILL: begin
                    if (chroma_take) begin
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
                        chroma_step <= chroma_step_next;
                        if (chroma_step_next == chroma_blocks) begin
                            chroma_state <= C_END;
                        end else if (chroma_take) begin
                            chroma_pop   <= 1'b1;
                            chroma_state <= C_GO;
                        end else begin
                            chroma_state <= C_FILL;
                        end
                    end
                end
                C_END: begin
                    if (chroma_load_end) begin
                        chroma_pad_count <= 5'd16 - {chroma_bands, 1'b0};
                        if (chroma_comp && chroma_band == chroma_bands - 4'd1 && chroma_bands != 4'd8)
                            chroma_state <= C_PAD;
                        else
                            chroma_state <= C_IDLE;
                    end
                end
                C_PAD: begin
                    chroma_pad_count <= chroma_pad_count - 5'd1;
                    if (chroma_pad_count == 5'd1)
                        chroma_state <= C_IDLE;
                end
                default: chroma_state <= C_IDLE;
            endcase
        end
    end

    wire chroma_window_clk;

    ilf_clock_gate u_chroma_window_gate (
        .clk         (clk),
        .enable      (chroma_load_first | chroma_load_next | chroma_retire),
        .test_enable (scan_en),
        .gated_clk   (chroma_window_clk)
    );

    always @(posedge chroma_window_clk) begin
        if (chroma_load_first) begin
            chroma_flags <= chroma_tag[61:44];
            chroma_band  <= chroma_tag[43:41];
            chroma_comp  <= chroma_tag[40];
            previous     <= chroma_tag[46] ? 182'd0 : lag_chroma_head;
        end
        if (chroma_load_next) begin
            current     <= {chroma_tag[35:28], chroma_tag[27:14], chroma_data};
            chroma_edge <= chroma_fill_edge;
        end
        if (chroma_retire) begin
            previous <= {current[181:160], chroma_result_q};
            if (chroma_step_next != chroma_blocks && chroma_take) begin
                current     <= {chroma_tag[35:28], chroma_tag[27:14], chroma_data};
                chroma_edge <= chroma_next_edge;
            end
        end
    end

    wire chroma_push_clk;

    ilf_clock_gate u_chroma_push_gate (
        .clk         (clk),
        .enable      (chroma_load_push),
        .test_enable (scan_en),
        .gated_clk   (chroma_push_clk)
    );

    always @(posedge chroma_push_clk)
        chroma_push_block <= (chroma_state == C_END) ? previous : {previous[181:160], chroma_result_p};

    wire chroma_lag_clk;

    ilf_clock_gate u_chroma_lag_gate (
        .clk         (clk),
        .enable      (chroma_load_lag),
        .test_enable (scan_en),
        .gated_clk   (chroma_lag_clk)
    );

    always @(posedge chroma_lag_clk)
        lag_chroma_entry <= (chroma_state == C_PAD) ? 182'd0 : previous;

    wire chroma_queue_clk;

    ilf_clock_gate u_chroma_queue_gate (
        .clk         (clk),
        .enable      (chroma_push),
        .test_enable (scan_en),
        .gated_clk   (chroma_queue_clk)
    );

    always @(posedge chroma_queue_clk) begin
        chroma_queue_block[chroma_queue_write] <= chroma_push_block;
        chroma_queue_info[chroma_queue_write]  <= {chroma_flags, chroma_band, chroma_comp};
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
