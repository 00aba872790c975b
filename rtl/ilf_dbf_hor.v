// Horizontal deblocking. Every stripe from the vertical stage makes one pass round the
// transpose buffer's ring, one block column a step. A luma column filters the edge at
// the top of the stripe before, so a finished band of two stripes leaves on every odd
// stripe. Chroma filters the top edge of each stripe and finishes the stripe above it.
// The rows above the CTU-row boundary come from the line buffer on the first stripe and
// go back to it in the flush pass that ends each unit. Columns do not depend on each
// other, so the next luma column starts in the cycle the previous one finishes whenever
// its block is already queued.
module ilf_dbf_hor (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         luma_in_valid,
    output wire         luma_in_pop,
    input  wire [181:0] luma_in_block,
    input  wire [21:0]  luma_in_info,
    input  wire         luma_in_deep,
    input  wire [181:0] luma_in_next_block,
    input  wire         chroma_in_valid,
    output wire         chroma_in_pop,
    input  wire [181:0] chroma_in_block,
    input  wire [21:0]  chroma_in_info,

    output wire         luma_rotate,
    output reg  [501:0] luma_tail,
    input  wire [501:0] luma_head,
    input  wire [501:0] luma_next,
    output wire         chroma_rotate,
    output reg  [319:0] chroma_tail,
    input  wire [319:0] chroma_head,

    output reg          luma_lb_request,
    output reg          luma_lb_write,
    output reg  [10:0]  luma_lb_word,
    output wire [255:0] luma_lb_data,
    input  wire         luma_lb_ack,
    input  wire         luma_lb_serving,
    output reg          chroma_lb_request,
    output reg          chroma_lb_write,
    output reg  [10:0]  chroma_lb_word,
    output wire [255:0] chroma_lb_data,
    input  wire         chroma_lb_ack,
    input  wire [255:0] lb_read_data,
    input  wire         luma_lb_read_valid,
    input  wire         chroma_lb_read_valid,
    input  wire [1:0]   lb_read_index,
    input  wire [1:0]   lb_write_index,

    input  wire         luma_fill_ready,
    output reg          luma_fill_start,
    output reg  [9:0]   luma_fill_first,
    output reg  [9:0]   luma_fill_second,
    output reg          luma_fill_shift,
    output reg  [159:0] luma_fill_first_block,
    output reg  [159:0] luma_fill_second_block,
    output reg          luma_fill_end,

    input  wire         chroma_fill_ready,
    output reg          chroma_fill_start,
    output reg  [8:0]   chroma_fill_descriptor,
    output reg  [1:0]   chroma_fill_shift,
    output reg  [159:0] chroma_fill_cb,
    output reg  [159:0] chroma_fill_cr,
    output reg          chroma_fill_end,

    output reg          unit_start,
    output wire         chroma_idle
);

    function [159:0] transpose;
        input [159:0] block;
        integer r;
        integer c;
        begin
            for (r = 0; r < 4; r = r + 1)
                for (c = 0; c < 4; c = c + 1)
                    transpose[40*r + 10*c +: 10] = block[40*c + 10*r +: 10];
        end
    endfunction

    localparam PASS_FIRST = 2'd0;
    localparam PASS_EVEN  = 2'd1;
    localparam PASS_ODD   = 2'd2;
    localparam PASS_FLUSH = 2'd3;

    localparam S_IDLE  = 3'd0;
    localparam S_SETUP = 3'd1;
    localparam S_STEP  = 3'd2;
    localparam S_READ  = 3'd3;
    localparam S_GO    = 3'd4;
    localparam S_RUN   = 3'd5;
    localparam S_BACK  = 3'd6;
    localparam S_END   = 3'd7;

    // luma pass state
    reg  [2:0]   luma_state;
    reg  [1:0]   luma_pass;
    reg  [4:0]   luma_column;
    reg  [17:0]  luma_flags;
    reg  [3:0]   luma_stripe;
    reg          luma_filling;
    reg  [255:0] luma_word_a;
    reg  [159:0] flush_upper;
    reg  [159:0] flush_lower;

    wire [4:0]  luma_blocks    = {luma_flags[7:4], 1'b0};
    wire        luma_first_row = luma_flags[3];
    wire        luma_first_col = luma_flags[2];
    wire        luma_last_row  = luma_flags[1];
    wire        luma_last_col  = luma_flags[0];
    wire [4:0]  luma_stripes   = {luma_flags[11:8], 1'b0};
    wire [5:0]  luma_col       = luma_flags[17:12];
    wire [4:0]  luma_columns   = luma_first_col ? luma_blocks - 5'd2 : (luma_last_col ? luma_blocks + 5'd2 : luma_blocks);
    wire [10:0] luma_base      = luma_first_col ? 11'd0 : {luma_col, 5'd0} - 11'd4;


    // luma edge filter, on transposed blocks of the ring's head and the new block
    // Every pass filters the edge between F1 and F2, with F0 and the new block as the far
    // P and Q blocks of the odd passes. The even passes keep both lengths at 3 and never
    // read the far blocks, so the filter input needs no multiplexer.
    function [639:0] luma_edge_lines;
        input [501:0] column;
        input [159:0] block;
        reg   [159:0] transposed0, transposed1, transposed2, transposed3;
        integer       r;
        begin
            transposed0 = transpose(column[159:0]);
            transposed1 = transpose(column[319:160]);
            transposed2 = transpose(column[479:320]);
            transposed3 = transpose(block);
            for (r = 0; r < 4; r = r + 1)
                luma_edge_lines[160*r +: 160] = {transposed3[40*r +: 40], transposed2[40*r +: 40],
                                                  transposed1[40*r +: 40], transposed0[40*r +: 40]};
        end
    endfunction

    // A column that follows on in the same pass starts in the cycle its predecessor
    // finishes, from the next ring column and the next block of the vertical stage's queue.
    reg          luma_chain;
    reg  [3:0]   luma_chain_copy;

    wire         luma_odd         = luma_pass == PASS_ODD;
    wire         luma_no_edge     = luma_stripe == 4'd1 && luma_first_row;
    wire [639:0] luma_lines_in    = luma_edge_lines(luma_head, luma_in_block[159:0]);
    wire [501:0] luma_column_new  = luma_chain ? luma_next : luma_head;
    wire [639:0] luma_lines_next  = luma_edge_lines(luma_next, luma_in_next_block[159:0]);
    wire [319:0] luma_first_next  = {luma_lines_next[639:480], luma_lines_next[159:0]};
    wire [319:0] luma_first_head  = {luma_lines_in[639:480], luma_lines_in[159:0]};
    wire [319:0] luma_lines_first;

    // Each quarter of lines_first has its own copy of the chain flag, to keep the fanout low.
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_first
            assign luma_lines_first[80*quarter +: 80] = luma_chain_copy[quarter] ? luma_first_next[80*quarter +: 80]
                                                                                : luma_first_head[80*quarter +: 80];
        end
    endgenerate
    wire [21:0]  luma_tag_new     = {luma_column_new[501:494], luma_no_edge ? 14'd0 : luma_column_new[493:480]};
    wire         luma_boundary    = luma_odd && luma_stripe == 4'd1;
    wire         luma_short       = !luma_odd;
    wire         luma_start;
    wire         luma_finish;
    wire         luma_finish_next;
    wire [639:0] luma_lines_out;

    genvar row;

    wire [159:0] filtered0_t, filtered1_t, filtered2_t, filtered3_t;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_luma_results
            assign filtered0_t[40*row +: 40] = luma_lines_out[160*row +: 40];
            assign filtered1_t[40*row +: 40] = luma_lines_out[160*row + 40 +: 40];
            assign filtered2_t[40*row +: 40] = luma_lines_out[160*row + 80 +: 40];
            assign filtered3_t[40*row +: 40] = luma_lines_out[160*row + 120 +: 40];
        end
    endgenerate

    wire [159:0] filtered0 = transpose(filtered0_t);
    wire [159:0] filtered1 = transpose(filtered1_t);
    wire [159:0] filtered2 = transpose(filtered2_t);
    wire [159:0] filtered3 = transpose(filtered3_t);

    ilf_dbf_luma_edge u_luma_edge (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .start        (luma_start),
        .lines_in     (luma_lines_in),
        .lines_first  (luma_lines_first),
        .edge_info    (luma_tag_new[13:0]),
        .beta_offset  (luma_tag_new[17:14]),
        .tc_offset    (luma_tag_new[21:18]),
        .ctu_boundary (luma_boundary),
        .short_only   (luma_short),
        .finish       (luma_finish),
        .finish_next  (luma_finish_next),
        .lines_out    (luma_lines_out)
    );

    // line-buffer rows 59 to 63 of one block column from two words
    function [319:0] unpack_luma;
        input [255:0] word_a;
        input [255:0] word_b;
        integer r;
        reg [159:0] upper;
        reg [159:0] lower;
        begin
            upper = 160'd0;
            upper[159:120] = {word_b[19:10], word_b[9:0], word_a[19:10], word_a[9:0]};
            for (r = 0; r < 4; r = r + 1)
                lower[40*r +: 40] = {word_b[20*(r+1) + 10 +: 10], word_b[20*(r+1) +: 10],
                                     word_a[20*(r+1) + 10 +: 10], word_a[20*(r+1) +: 10]};
            unpack_luma = {lower, upper};
        end
    endfunction

    function [255:0] pack_luma;
        input [159:0] upper;
        input [159:0] lower;
        input         second;
        integer r;
        begin
            pack_luma = 256'd0;
            pack_luma[19:0] = second ? upper[159:140] : upper[139:120];
            for (r = 0; r < 4; r = r + 1)
                pack_luma[20*(r+1) +: 20] = second ? lower[40*r + 20 +: 20] : lower[40*r +: 20];
        end
    endfunction

    reg [319:0] luma_from_lb;

    wire luma_needs_block = luma_pass != PASS_FLUSH;
    wire luma_real        = luma_column < luma_columns;
    wire luma_block_ready = !luma_needs_block || (luma_in_valid && !luma_in_pop);
    // A flush write that the line buffer has taken ends within six cycles, before the next
    // column's filter is out, so the next column need not wait for it.
    wire luma_can_step    = luma_state == S_STEP && luma_column != 5'd18 && luma_real
                         && luma_block_ready && (!luma_lb_request || (luma_pass == PASS_FLUSH && luma_lb_serving));

    assign luma_start   = (luma_can_step && luma_pass != PASS_FIRST) || luma_chain;

    wire luma_chain_next = luma_finish_next && luma_state == S_RUN && (luma_pass == PASS_EVEN || luma_odd)
                        && luma_column + 5'd1 < luma_columns && luma_in_deep;

    always @(posedge clk) begin
        if (core_reset) begin
            luma_chain      <= 1'b0;
            luma_chain_copy <= 4'd0;
        end else begin
            luma_chain      <= luma_chain_next;
            luma_chain_copy <= {4{luma_chain_next}};
        end
    end

    // The ring turns and the block leaves the vertical stage's queue at the clock edge that
    // ends the step, so the next column is at the head for the very next cycle.
    wire luma_skip   = luma_state == S_STEP && luma_column != 5'd18 && !luma_real;
    wire luma_stored = (luma_state == S_RUN && luma_finish) || luma_state == S_BACK;

    assign luma_rotate = luma_skip || luma_stored;
    assign luma_in_pop = (luma_state == S_RUN && luma_finish && luma_needs_block) || luma_state == S_BACK;

    always @(*) begin
        case (luma_state == S_BACK ? PASS_FIRST : (luma_skip ? PASS_FLUSH : luma_pass))
            PASS_FIRST: luma_tail = {luma_in_block, luma_from_lb};
            PASS_EVEN:  luma_tail = {luma_in_block, filtered2, filtered1};
            PASS_ODD:   luma_tail = {luma_in_block[181:160], filtered3, filtered2, 160'd0};
            default:    luma_tail = luma_head;
        endcase
    end
    assign luma_lb_data = pack_luma(flush_upper, flush_lower, lb_write_index[0]);

    always @(posedge clk) begin
        if (core_reset) begin
            luma_state      <= S_IDLE;
            luma_lb_request <= 1'b0;
            luma_fill_start <= 1'b0;
            luma_fill_shift <= 1'b0;
            luma_fill_end   <= 1'b0;
            unit_start      <= 1'b0;
            luma_filling    <= 1'b0;
            luma_column     <= 5'd0;
            luma_pass       <= PASS_FIRST;
        end else begin
            luma_fill_start <= 1'b0;
            luma_fill_shift <= 1'b0;
            luma_fill_end   <= 1'b0;
            unit_start      <= 1'b0;

            if (luma_lb_ack)
                luma_lb_request <= 1'b0;

            case (luma_state)
                S_IDLE: begin
                    if (luma_in_valid && !luma_in_pop) begin
                        luma_flags  <= luma_in_info[21:4];
                        luma_stripe <= luma_in_info[3:0];
                        luma_column <= 5'd0;
                        if (luma_in_info[0])
                            luma_pass <= PASS_ODD;
                        else if (luma_in_info[3:0] == 4'd0)
                            luma_pass <= PASS_FIRST;
                        else
                            luma_pass <= PASS_EVEN;
                        luma_filling <= luma_in_info[0] && !(luma_in_info[3:0] == 4'd1 && luma_in_info[7]);
                        luma_state   <= S_SETUP;
                    end
                end
                S_SETUP: begin
                    if (!luma_filling || luma_fill_ready) begin
                        if (luma_filling) begin
                            luma_fill_start <= 1'b1;
                            if (luma_pass == PASS_FLUSH) begin
                                luma_fill_first  <= {1'b0, 2'd3, 2'd0, luma_columns};
                                luma_fill_second <= {1'b1, luma_last_row ? 2'd3 : 2'd0, 2'd0, luma_columns};
                            end else begin
                                luma_fill_first  <= {1'b0, 2'd3, (luma_stripe == 4'd1) ? 2'd3 : 2'd0, luma_columns};
                                luma_fill_second <= {1'b0, 2'd3, 2'd0, luma_columns};
                            end
                        end
                        if (luma_pass == PASS_FIRST)
                            unit_start <= 1'b1;
                        luma_state <= S_STEP;
                    end
                end
                S_STEP: begin
                    if (luma_column == 5'd18) begin
                        if (!luma_lb_request)
                            luma_state <= S_END;
                    end else if (!luma_real) begin
                        luma_fill_shift <= luma_filling;
                        luma_column     <= luma_column + 5'd1;
                    end else if (luma_can_step) begin
                        if (luma_pass != PASS_FIRST) begin
                            luma_state <= S_RUN;
                        end else if (luma_first_row) begin
                            luma_state <= S_BACK;
                        end else begin
                            luma_lb_request <= 1'b1;
                            luma_lb_write   <= 1'b0;
                            luma_lb_word    <= luma_base + {luma_column, 1'b0};
                            luma_state      <= S_READ;
                        end
                    end
                end
                S_READ: begin
                    if (luma_lb_read_valid && lb_read_index == 2'd1)
                        luma_state <= S_BACK;
                end
                S_RUN: begin
                    if (luma_finish) begin
                        luma_column <= luma_column + 5'd1;
                        if (luma_filling)
                            luma_fill_shift <= 1'b1;
                        if (luma_pass == PASS_FLUSH && !luma_last_row) begin
                            luma_lb_request <= 1'b1;
                            luma_lb_write   <= 1'b1;
                            luma_lb_word    <= luma_base + {luma_column, 1'b0};
                        end
                        luma_state <= luma_chain ? S_RUN : S_STEP;
                    end
                end
                S_BACK: begin
                    luma_column <= luma_column + 5'd1;
                    luma_state  <= S_STEP;
                end
                S_END: begin
                    if (luma_filling)
                        luma_fill_end <= 1'b1;
                    luma_column <= 5'd0;
                    if (luma_pass == PASS_ODD && {1'b0, luma_stripe} == luma_stripes - 5'd1) begin
                        luma_pass    <= PASS_FLUSH;
                        luma_filling <= 1'b1;
                        luma_state   <= S_SETUP;
                    end else begin
                        luma_state <= S_IDLE;
                    end
                end
                default: luma_state <= S_IDLE;
            endcase
        end
    end

    // line-buffer words, filter results for emission and the line buffer
    wire luma_load_lb    = (luma_state == S_STEP && luma_can_step && luma_pass == PASS_FIRST && luma_first_row)
                        || (luma_state == S_READ && luma_lb_read_valid);
    wire luma_load_fill  = luma_state == S_RUN && luma_finish && luma_filling;
    wire luma_load_flush = luma_state == S_RUN && luma_finish && luma_pass == PASS_FLUSH && !luma_last_row;
    wire luma_lb_clk;
    wire luma_fill_clk;
    wire luma_flush_clk;

    ilf_clock_gate u_luma_lb_gate (
        .clk         (clk),
        .enable      (luma_load_lb),
        .test_enable (scan_en),
        .gated_clk   (luma_lb_clk)
    );

    always @(posedge luma_lb_clk) begin
        if (luma_state == S_STEP)
            luma_from_lb <= 320'd0;
        if (luma_state == S_READ && lb_read_index == 2'd0)
            luma_word_a <= lb_read_data;
        if (luma_state == S_READ && lb_read_index == 2'd1)
            luma_from_lb <= unpack_luma(luma_word_a, lb_read_data);
    end

    ilf_clock_gate u_luma_fill_gate (
        .clk         (clk),
        .enable      (luma_load_fill),
        .test_enable (scan_en),
        .gated_clk   (luma_fill_clk)
    );

    always @(posedge luma_fill_clk) begin
        luma_fill_first_block  <= luma_odd ? filtered0 : filtered1;
        luma_fill_second_block <= luma_odd ? filtered1 : filtered2;
    end

    ilf_clock_gate u_luma_flush_gate (
        .clk         (clk),
        .enable      (luma_load_flush),
        .test_enable (scan_en),
        .gated_clk   (luma_flush_clk)
    );

    always @(posedge luma_flush_clk) begin
        flush_upper <= filtered1;
        flush_lower <= filtered2;
    end

    // chroma pass state
    localparam C_FIRST = 2'd0;
    localparam C_NEXT  = 2'd1;
    localparam C_FLUSH = 2'd3;

    reg  [2:0]   chroma_state;
    reg  [1:0]   chroma_pass;
    reg  [3:0]   chroma_column;
    reg  [17:0]  chroma_flags;
    reg  [2:0]   chroma_band;
    reg          chroma_comp;
    reg          chroma_filling;
    reg  [159:0] chroma_from_lb;
    reg  [159:0] chroma_p;
    reg  [159:0] chroma_q;
    wire         chroma_start;
    wire         chroma_finish;
    wire [319:0] chroma_lines_out;
    wire [319:0] chroma_lines_in;

    wire [3:0]  chroma_blocks    = chroma_flags[7:4];
    wire        chroma_first_row = chroma_flags[3];
    wire        chroma_first_col = chroma_flags[2];
    wire        chroma_last_row  = chroma_flags[1];
    wire        chroma_last_col  = chroma_flags[0];
    wire [3:0]  chroma_bands     = chroma_flags[11:8];
    wire [5:0]  chroma_col       = chroma_flags[17:12];
    wire [3:0]  chroma_columns   = chroma_first_col ? chroma_blocks - 4'd1 : (chroma_last_col ? chroma_blocks + 4'd1 : chroma_blocks);
    wire [10:0] chroma_base      = chroma_first_col ? 11'd0 : {chroma_col, 5'd0} - 11'd4;
    wire [159:0] head_cb = chroma_head[159:0];
    wire [159:0] head_cr = chroma_head[319:160];
    wire [159:0] head_own = chroma_comp ? head_cr : head_cb;

    // the P block is the ring's stripe above, or rows 29 to 31 from the line buffer
    wire         chroma_boundary = chroma_pass == C_FIRST;
    wire [159:0] chroma_p_in     = chroma_boundary ? chroma_from_lb : head_own;
    wire [13:0]  chroma_edge     = (chroma_boundary ? chroma_first_row : chroma_band[0]) ? 14'd0 : chroma_in_block[173:160];
    wire [159:0] chroma_p_t      = transpose(chroma_p_in);
    wire [159:0] chroma_q_t      = transpose(chroma_in_block[159:0]);

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_chroma_lines
            assign chroma_lines_in[80*row +: 80] = {chroma_q_t[40*row +: 40], chroma_p_t[40*row +: 40]};
        end
    endgenerate

    wire [159:0] chroma_p_out_t, chroma_q_out_t;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_chroma_results
            assign chroma_p_out_t[40*row +: 40] = chroma_lines_out[80*row +: 40];
            assign chroma_q_out_t[40*row +: 40] = chroma_lines_out[80*row + 40 +: 40];
        end
    endgenerate

    wire [159:0] chroma_p_out = transpose(chroma_p_out_t);
    wire [159:0] chroma_q_out = transpose(chroma_q_out_t);

    ilf_dbf_chroma_edge u_chroma_edge (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .start        (chroma_start),
        .lines_in     (chroma_lines_in),
        .edge_info    (chroma_edge),
        .beta_offset  (chroma_in_block[177:174]),
        .tc_offset    (chroma_in_block[181:178]),
        .ctu_boundary (chroma_boundary),
        .finish       (chroma_finish),
        .lines_out    (chroma_lines_out)
    );

    // rows 29 to 31 of one component sit in slots 10 to 12 (Cb) or 13 to 15 (Cr)
    wire [5:0] chroma_slot = chroma_comp ? 6'd13 : 6'd10;

    wire chroma_needs_block = chroma_pass != C_FLUSH;
    wire chroma_real        = chroma_column < chroma_columns;
    wire chroma_block_ready = !chroma_needs_block || (chroma_in_valid && !chroma_in_pop);
    wire chroma_can_step    = chroma_state == S_STEP && chroma_column != 4'd9 && chroma_real
                           && chroma_block_ready && !chroma_lb_request;
    wire [1:0] chroma_shift_mask = (chroma_pass == C_FLUSH) ? 2'd3 : (chroma_comp ? 2'd2 : 2'd1);

    assign chroma_start   = (chroma_can_step && chroma_pass == C_NEXT) || chroma_state == S_GO;

    wire chroma_skip     = chroma_state == S_STEP && chroma_column != 4'd9 && !chroma_real;
    wire chroma_filtered = chroma_state == S_RUN && chroma_finish;

    assign chroma_rotate = chroma_skip || chroma_filtered || chroma_state == S_BACK;
    assign chroma_in_pop = chroma_filtered;

    always @(*) begin
        if (!chroma_filtered)
            chroma_tail = chroma_head;
        else if (chroma_comp)
            chroma_tail = {chroma_q_out, head_cb};
        else
            chroma_tail = {head_cr, chroma_q_out};
    end
    assign chroma_lb_data = pack_chroma(chroma_p, chroma_q, lb_write_index);

    always @(posedge clk) begin
        if (core_reset) begin
            chroma_state      <= S_IDLE;
            chroma_lb_request <= 1'b0;
            chroma_fill_start <= 1'b0;
            chroma_fill_shift <= 2'd0;
            chroma_fill_end   <= 1'b0;
            chroma_filling    <= 1'b0;
            chroma_column     <= 4'd0;
            chroma_pass       <= C_FIRST;
        end else begin
            chroma_fill_start <= 1'b0;
            chroma_fill_shift <= 2'd0;
            chroma_fill_end   <= 1'b0;

            if (chroma_lb_ack)
                chroma_lb_request <= 1'b0;

            case (chroma_state)
                S_IDLE: begin
                    if (chroma_in_valid && !chroma_in_pop) begin
                        chroma_flags   <= chroma_in_info[21:4];
                        chroma_band    <= chroma_in_info[3:1];
                        chroma_comp    <= chroma_in_info[0];
                        chroma_column  <= 4'd0;
                        chroma_pass    <= (chroma_in_info[3:1] == 3'd0) ? C_FIRST : C_NEXT;
                        chroma_filling <= !(chroma_in_info[3:1] == 3'd0 && chroma_in_info[7]);
                        chroma_state   <= S_SETUP;
                    end
                end
                S_SETUP: begin
                    if (!chroma_filling || (chroma_comp && chroma_pass != C_FLUSH) || chroma_fill_ready) begin
                        if (chroma_filling && !(chroma_comp && chroma_pass != C_FLUSH)) begin
                            chroma_fill_start <= 1'b1;
                            if (chroma_pass == C_FLUSH)
                                chroma_fill_descriptor <= {1'b1, chroma_last_row ? 2'd3 : 2'd2, 2'd0, chroma_columns};
                            else
                                chroma_fill_descriptor <= {1'b0, 2'd3, (chroma_pass == C_FIRST) ? 2'd1 : 2'd0, chroma_columns};
                        end
                        chroma_state <= S_STEP;
                    end
                end
                S_STEP: begin
                    if (chroma_column == 4'd9) begin
                        if (!chroma_lb_request)
                            chroma_state <= S_END;
                    end else if (!chroma_real) begin
                        chroma_fill_shift <= chroma_filling ? chroma_shift_mask : 2'd0;
                        chroma_column     <= chroma_column + 4'd1;
                    end else if (chroma_can_step) begin
                        case (chroma_pass)
                            C_FIRST: begin
                                if (chroma_first_row) begin
                                    chroma_state <= S_GO;
                                end else begin
                                    chroma_lb_request <= 1'b1;
                                    chroma_lb_write   <= 1'b0;
                                    chroma_lb_word    <= chroma_base + {chroma_column, 2'b00};
                                    chroma_state      <= S_READ;
                                end
                            end
                            C_NEXT: begin
                                chroma_state <= S_RUN;
                            end
                            default: begin
                                if (!chroma_last_row) begin
                                    chroma_lb_request <= 1'b1;
                                    chroma_lb_write   <= 1'b1;
                                    chroma_lb_word    <= chroma_base + {chroma_column, 2'b00};
                                end
                                chroma_state <= S_BACK;
                            end
                        endcase
                    end
                end
                S_READ: begin
                    if (chroma_lb_read_valid && lb_read_index == 2'd3)
                        chroma_state <= S_GO;
                end
                S_GO: begin
                    chroma_state <= S_RUN;
                end
                S_RUN: begin
                    if (chroma_finish) begin
                        chroma_column <= chroma_column + 4'd1;
                        if (chroma_filling)
                            chroma_fill_shift <= chroma_shift_mask;
                        chroma_state <= S_STEP;
                    end
                end
                S_BACK: begin
                    chroma_column <= chroma_column + 4'd1;
                    if (chroma_filling)
                        chroma_fill_shift <= chroma_shift_mask;
                    chroma_state <= S_STEP;
                end
                S_END: begin
                    if (chroma_filling && (chroma_comp || chroma_pass == C_FLUSH))
                        chroma_fill_end <= 1'b1;
                    chroma_column <= 4'd0;
                    if (chroma_pass != C_FLUSH && chroma_comp && {1'b0, chroma_band} == chroma_bands - 4'd1) begin
                        chroma_pass    <= C_FLUSH;
                        chroma_filling <= 1'b1;
                        chroma_state   <= S_SETUP;
                    end else begin
                        chroma_state <= S_IDLE;
                    end
                end
                default: chroma_state <= S_IDLE;
            endcase
        end
    end

    // line-buffer rows, flush operands and filter results for emission
    wire chroma_load_lb    = (chroma_can_step && chroma_pass == C_FIRST) || (chroma_state == S_READ && chroma_lb_read_valid);
    wire chroma_load_flush = chroma_can_step && chroma_pass == C_FLUSH;
    wire chroma_load_fill  = chroma_filling && (chroma_filtered || chroma_state == S_BACK);
    wire chroma_lb_clk;
    wire chroma_flush_clk;
    wire chroma_fill_clk;

    ilf_clock_gate u_chroma_lb_gate (
        .clk         (clk),
        .enable      (chroma_load_lb),
        .test_enable (scan_en),
        .gated_clk   (chroma_lb_clk)
    );

    wire [9:0] lb_row29 = lb_read_data[10*chroma_slot +: 10];
    wire [9:0] lb_row30 = lb_read_data[10*(chroma_slot + 6'd1) +: 10];
    wire [9:0] lb_row31 = lb_read_data[10*(chroma_slot + 6'd2) +: 10];
    integer    lb_column;

    // The column is picked by comparison, not by a variable part-select on the left. Yosys
    // turns such a select into a shift by a negative amount, which Verilator reads as zero.
    always @(posedge chroma_lb_clk) begin
        if (chroma_state == S_STEP) begin
            chroma_from_lb <= 160'd0;
        end else begin
            for (lb_column = 0; lb_column < 4; lb_column = lb_column + 1) begin
                if (lb_read_index == lb_column) begin
                    chroma_from_lb[40 + 10*lb_column +: 10]  <= lb_row29;
                    chroma_from_lb[80 + 10*lb_column +: 10]  <= lb_row30;
                    chroma_from_lb[120 + 10*lb_column +: 10] <= lb_row31;
                end
            end
        end
    end

    ilf_clock_gate u_chroma_flush_gate (
        .clk         (clk),
        .enable      (chroma_load_flush),
        .test_enable (scan_en),
        .gated_clk   (chroma_flush_clk)
    );

    always @(posedge chroma_flush_clk) begin
        chroma_p <= head_cb;
        chroma_q <= head_cr;
    end

    ilf_clock_gate u_chroma_fill_gate (
        .clk         (clk),
        .enable      (chroma_load_fill),
        .test_enable (scan_en),
        .gated_clk   (chroma_fill_clk)
    );

    always @(posedge chroma_fill_clk) begin
        chroma_fill_cb <= chroma_filtered ? chroma_p_out : chroma_p;
        chroma_fill_cr <= chroma_filtered ? chroma_p_out : chroma_q;
    end

    function [255:0] pack_chroma;
        input [159:0] cb;
        input [159:0] cr;
        input [1:0]   column;
        begin
            pack_chroma = 256'd0;
            pack_chroma[100 +: 10] = cb[40 + 10*column +: 10];
            pack_chroma[110 +: 10] = cb[80 + 10*column +: 10];
            pack_chroma[120 +: 10] = cb[120 + 10*column +: 10];
            pack_chroma[130 +: 10] = cr[40 + 10*column +: 10];
            pack_chroma[140 +: 10] = cr[80 + 10*column +: 10];
            pack_chroma[150 +: 10] = cr[120 + 10*column +: 10];
        end
    endfunction

    assign chroma_idle = !chroma_in_valid && !chroma_lb_request && (chroma_state == S_IDLE
                       || (chroma_state == S_STEP && chroma_column != 4'd9 && chroma_real && chroma_needs_block));

endmodule
