// Input sequencer: takes sample beats and side-info words, checks their framing and
// hands the front one tagged 4x4 block at a time. The side stream runs ahead by up to
// a band, fills the edge-word FIFOs and keeps the header words of the CTU row above in
// u_side_above. A unit's last beat is taken only once the rest of the front has settled
// and the back has caught up.
module ilf_in_seq (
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
    output reg          picture_start,
    output reg  [12:0]  cur_width,
    output reg  [12:0]  cur_height,
    output reg  [9:0]   cur_reach,

    output reg          err_rec_last,
    output reg          err_side_last,
    output reg          err_rec_first,
    output reg          err_side_first,

    output reg          unit_last_taken,
    input  wire         front_idle,

    output reg          side_above_enable,
    output reg          side_above_write,
    output reg  [7:0]   side_above_address,
    output reg  [63:0]  side_above_write_data,
    input  wire [63:0]  side_above_read_data,

    output wire         header_valid,
    input  wire         header_pop,
    output wire [5:0]   header_row,
    output wire [5:0]   header_col,
    output wire [12:0]  header_width,
    output wire [12:0]  header_height,
    output wire [191:0] header_cur,
    output wire [191:0] header_above,

    output wire         luma_valid,
    input  wire         luma_pop,
    output wire [159:0] luma_data,
    output wire [63:0]  luma_tag,

    output wire         chroma_valid,
    input  wire         chroma_pop,
    output wire [159:0] chroma_data,
    output wire [63:0]  chroma_tag
);

    localparam SIDE_DISCARD = 3'd0;
    localparam SIDE_START   = 3'd1;
    localparam SIDE_HEADER  = 3'd2;
    localparam SIDE_ABOVE   = 3'd3;
    localparam SIDE_BANDS   = 3'd4;
    localparam SIDE_DROP    = 3'd5;

    localparam REC_DISCARD = 2'd0;
    localparam REC_RUN     = 2'd1;
    localparam REC_DROP    = 2'd2;
    localparam REC_NEXT    = 2'd3;

    // picture geometry
    reg  [6:0] picture_cols;
    reg  [6:0] picture_rows;

    // side path state
    reg  [2:0]  side_state;
    reg         side_pad;
    reg  [5:0]  side_row;
    reg  [5:0]  side_col;
    reg  [8:0]  side_index;
    reg  [1:0]  side_type;
    reg  [3:0]  side_group;
    reg  [63:0] header_word [0:3];
    reg  [63:0] above_word [0:2];
    reg  [3:0]  above_step;

    // The unit geometry is registered in two steps after each move of side_col or side_row.
    // It is settled before the fifth word of the unit, and no earlier word needs it.
    reg         side_last_col;
    reg         side_last_row;
    reg  [6:0]  side_unit_width;
    reg  [6:0]  side_unit_height;
    reg  [3:0]  side_groups;
    reg  [8:0]  side_words;

    always @(posedge clk) begin
        if (core_reset) begin
            side_last_col    <= 1'b0;
            side_last_row    <= 1'b0;
            side_unit_width  <= 7'd0;
            side_unit_height <= 7'd0;
            side_groups      <= 4'd0;
            side_words       <= 9'd0;
        end else begin
            side_last_col    <= side_col == picture_cols - 7'd1;
            side_last_row    <= side_row == picture_rows - 7'd1;
            side_unit_width  <= (side_col == picture_cols - 7'd1) ? (cur_width - {side_col, 6'b0}) : 7'd64;
            side_unit_height <= (side_row == picture_rows - 7'd1) ? (cur_height - {side_row, 6'b0}) : 7'd64;
            side_groups      <= side_unit_width[6:3];
            side_words       <= 9'd4 + 3 * side_unit_width[6:3] * side_unit_height[6:3];
        end
    end

    // edge-word FIFOs
    // One band of edge words per FIFO: the samples of a band wait for all its words anyway.
    reg  [55:0] even_fifo [0:7];
    reg  [55:0] odd_fifo [0:7];
    reg  [27:0] cb_fifo [0:7];
    reg  [27:0] cr_fifo [0:7];
    reg  [2:0]  even_write, even_read;
    reg  [2:0]  odd_write, odd_read;
    reg  [2:0]  cb_write, cb_read;
    reg  [2:0]  cr_write, cr_read;
    reg  [3:0]  even_count, odd_count, cb_count, cr_count;
    reg  [3:0]  bands_ready;

    // unit descriptors for the rec path
    reg  [40:0] unit_fifo [0:1];
    reg         unit_fifo_write;
    reg         unit_fifo_read;
    reg  [1:0]  unit_fifo_count;

    // header queue for the back
    reg  [421:0] header_fifo [0:1];
    reg          header_fifo_write;
    reg          header_fifo_read;
    reg  [1:0]   header_fifo_count;

    reg side_space_now;

    // side word intake
    wire in_picture_state = (side_state == SIDE_HEADER) || (side_state == SIDE_BANDS);
    wire side_take_port   = side_valid && side_ready;
    wire side_take_pad    = side_pad && in_picture_state && side_space_now;
    wire side_word_taken  = (side_take_port && in_picture_state) || side_take_pad;
    wire [63:0] side_word = side_pad ? 64'd0 : side_data;
    wire side_is_final    = (side_index >= 9'd4) && (side_index == side_words - 9'd1);

    always @(*) begin
        side_space_now = 1'b1;
        if (side_state == SIDE_BANDS) begin
            case (side_type)
                2'd0: side_space_now = even_count < 4'd8;
                2'd1: side_space_now = odd_count < 4'd8;
                default: side_space_now = (cb_count < 4'd8) && (cr_count < 4'd8);
            endcase
        end
    end

    // the state the side path will be in next cycle, for the registered ready
    reg [2:0] side_state_next;
    reg       side_pad_next;
    reg [1:0] side_type_next;

    wire picture_begin = (side_state == SIDE_START || side_state == SIDE_DISCARD)
                      && side_take_port && side_first;

    always @(*) begin
        side_state_next = side_state;
        side_pad_next   = side_pad;
        side_type_next  = side_type;
        case (side_state)
            SIDE_DISCARD, SIDE_START: begin
                if (picture_begin) begin
                    side_state_next = SIDE_HEADER;
                    side_pad_next   = side_last;
                end
            end
            SIDE_HEADER: begin
                if (side_word_taken && side_index == 9'd3)
                    side_state_next = SIDE_ABOVE;
                if (side_take_port && side_last && !side_is_final)
                    side_pad_next = 1'b1;
            end
            SIDE_ABOVE: begin
                if (above_step == 4'd9 && unit_fifo_count < 2 && header_fifo_count < 2)
                    side_state_next = SIDE_BANDS;
                side_type_next = 2'd0;
            end
            SIDE_BANDS: begin
                if (side_word_taken) begin
                    side_type_next = (side_type == 2'd2) ? 2'd0 : side_type + 2'd1;
                    if (side_take_port && side_last && !side_is_final)
                        side_pad_next = 1'b1;
                    if (side_is_final) begin
                        side_pad_next = 1'b0;
                        if (side_take_port && !side_last)
                            side_state_next = SIDE_DROP;
                        else if (side_last_col && side_last_row)
                            side_state_next = SIDE_START;
                        else
                            side_state_next = SIDE_HEADER;
                    end
                end
            end
            SIDE_DROP: begin
                if (side_take_port && side_last)
                    side_state_next = (side_row == 6'd0 && side_col == 6'd0) ? SIDE_START : SIDE_HEADER;
            end
            default: side_state_next = SIDE_DISCARD;
        endcase
    end

    // next-cycle FIFO levels, ignoring pops to stay on the safe side
    // The Cr FIFO is popped a half band after the Cb FIFO, so it is the fuller of the two.
    wire [3:0] even_count_next = even_count + ((side_word_taken && side_state == SIDE_BANDS && side_type == 2'd0) ? 4'd1 : 4'd0);
    wire [3:0] odd_count_next  = odd_count + ((side_word_taken && side_state == SIDE_BANDS && side_type == 2'd1) ? 4'd1 : 4'd0);
    wire [3:0] cr_count_next   = cr_count + ((side_word_taken && side_state == SIDE_BANDS && side_type == 2'd2) ? 4'd1 : 4'd0);

    reg side_ready_next;

    always @(*) begin
        side_ready_next = 1'b0;
        case (side_state_next)
            SIDE_DISCARD, SIDE_START: side_ready_next = next_valid && !picture_begin;
            SIDE_HEADER: side_ready_next = !side_pad_next;
            SIDE_BANDS: begin
                if (!side_pad_next) begin
                    case (side_type_next)
                        2'd0: side_ready_next = even_count_next < 4'd8;
                        2'd1: side_ready_next = odd_count_next < 4'd8;
                        default: side_ready_next = cr_count_next < 4'd8;
                    endcase
                end
            end
            SIDE_DROP: side_ready_next = 1'b1;
            default: side_ready_next = 1'b0;
        endcase
    end

    // The synchronized reset gates the ready at once. The register alone would still be high in the
    // reset's first cycle.
    reg side_ready_q;

    always @(posedge clk) begin
        if (core_reset)
            side_ready_q <= 1'b0;
        else
            side_ready_q <= side_ready_next;
    end

    assign side_ready = side_ready_q & ~core_reset;

    // side path registers
    wire band_complete = side_word_taken && side_state == SIDE_BANDS && side_type == 2'd2
                      && side_group == side_groups - 4'd1;
    wire band_started;

    always @(posedge clk) begin
        if (core_reset) begin
            side_state      <= SIDE_DISCARD;
            side_pad        <= 1'b0;
            side_row        <= 6'd0;
            side_col        <= 6'd0;
            side_index      <= 9'd0;
            side_type       <= 2'd0;
            side_group      <= 4'd0;
            picture_start   <= 1'b0;
            cur_width       <= 13'd0;
            cur_height      <= 13'd0;
            cur_reach       <= 10'd0;
            picture_cols    <= 7'd0;
            picture_rows    <= 7'd0;
            err_side_last   <= 1'b0;
            err_side_first  <= 1'b0;
            above_step      <= 4'd0;
            bands_ready     <= 4'd0;
        end else begin
            side_state     <= side_state_next;
            side_pad       <= side_pad_next;
            side_type      <= side_type_next;
            picture_start  <= 1'b0;
            err_side_last  <= 1'b0;
            err_side_first <= 1'b0;

            if (picture_begin) begin
                picture_start <= 1'b1;
                cur_width     <= next_width;
                cur_height    <= next_height;
                cur_reach     <= next_reach;
                picture_cols  <= (next_width + 13'd63) >> 6;
                picture_rows  <= (next_height + 13'd63) >> 6;
                side_row      <= 6'd0;
                side_col      <= 6'd0;
                side_index    <= 9'd1;
                header_word[0] <= side_data;
            end

            if (side_take_port && (in_picture_state || picture_begin)) begin
                if (side_first && !picture_begin)
                    err_side_first <= 1'b1;
                if (side_last != side_is_final)
                    err_side_last <= 1'b1;
            end

            if (side_take_port && side_state == SIDE_DROP && side_first)
                err_side_first <= 1'b1;

            if (side_word_taken) begin
                side_index <= side_index + 9'd1;
                if (side_state == SIDE_HEADER)
                    header_word[side_index[1:0]] <= side_word;
                if (side_state == SIDE_BANDS && side_type == 2'd2)
                    side_group <= (side_group == side_groups - 4'd1) ? 4'd0 : side_group + 4'd1;
                if (side_is_final) begin
                    side_index <= 9'd0;
                    side_group <= 4'd0;
                    if (side_last_col) begin
                        side_col <= 6'd0;
                        side_row <= side_last_row ? 6'd0 : side_row + 6'd1;
                    end else begin
                        side_col <= side_col + 6'd1;
                    end
                end
            end

            if (side_state == SIDE_ABOVE) begin
                if (above_step != 4'd9)
                    above_step <= above_step + 4'd1;
                if (side_state_next == SIDE_BANDS)
                    above_step <= 4'd0;
            end

            bands_ready <= bands_ready + (band_complete ? 4'd1 : 4'd0) - (band_started ? 4'd1 : 4'd0);
        end
    end

    // header words of the row above: three reads of column c, then four writes
    always @(posedge clk) begin
        if (core_reset) begin
            side_above_enable <= 1'b0;
            side_above_write  <= 1'b0;
        end else begin
            side_above_enable <= 1'b0;
            side_above_write  <= 1'b0;
            if (side_state == SIDE_ABOVE && above_step < 4'd7) begin
                side_above_enable     <= 1'b1;
                side_above_write      <= above_step >= 4'd3;
                side_above_address    <= {side_col, (above_step >= 4'd3) ? above_step[1:0] - 2'd3 : above_step[1:0]};
                side_above_write_data <= header_word[above_step[1:0] - 2'd3];
            end
        end
    end

    wire [63:0] above_read = (side_row == 6'd0) ? 64'd0 : side_above_read_data;
    wire        above_clk;

    ilf_clock_gate u_above_gate (
        .clk         (clk),
        .enable      (side_state == SIDE_ABOVE && above_step >= 4'd2 && above_step <= 4'd4),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
    );

    always @(posedge above_clk) begin
        if (above_step == 4'd2)
            above_word[0] <= above_read;
        if (above_step == 4'd3)
            above_word[1] <= above_read;
        if (above_step == 4'd4)
            above_word[2] <= above_read;
    end

    // edge-word FIFO writes
    wire even_push = side_word_taken && side_state == SIDE_BANDS && side_type == 2'd0;
    wire odd_push  = side_word_taken && side_state == SIDE_BANDS && side_type == 2'd1;
    wire pair_push = side_word_taken && side_state == SIDE_BANDS && side_type == 2'd2;
    wire even_pop;
    wire odd_pop;
    wire cb_pop;
    wire cr_pop;

    wire even_fifo_clk;
    wire odd_fifo_clk;
    wire pair_fifo_clk;

    ilf_clock_gate u_even_fifo_gate (
        .clk         (clk),
        .enable      (even_push),
        .test_enable (scan_en),
        .gated_clk   (even_fifo_clk)
    );

    ilf_clock_gate u_odd_fifo_gate (
        .clk         (clk),
        .enable      (odd_push),
        .test_enable (scan_en),
        .gated_clk   (odd_fifo_clk)
    );

    ilf_clock_gate u_pair_fifo_gate (
        .clk         (clk),
        .enable      (pair_push),
        .test_enable (scan_en),
        .gated_clk   (pair_fifo_clk)
    );

    always @(posedge even_fifo_clk)
        even_fifo[even_write] <= side_word[55:0];

    always @(posedge odd_fifo_clk)
        odd_fifo[odd_write] <= side_word[55:0];

    always @(posedge pair_fifo_clk) begin
        cb_fifo[cb_write] <= side_word[27:0];
        cr_fifo[cr_write] <= side_word[55:28];
    end

    always @(posedge clk) begin
        if (core_reset) begin
            even_write <= 3'd0;
            even_read  <= 3'd0;
            even_count <= 4'd0;
            odd_write  <= 3'd0;
            odd_read   <= 3'd0;
            odd_count  <= 4'd0;
            cb_write   <= 3'd0;
            cb_read    <= 3'd0;
            cb_count   <= 4'd0;
            cr_write   <= 3'd0;
            cr_read    <= 3'd0;
            cr_count   <= 4'd0;
        end else begin
            even_write <= even_write + (even_push ? 3'd1 : 3'd0);
            even_read  <= even_read + (even_pop ? 3'd1 : 3'd0);
            even_count <= even_count + (even_push ? 4'd1 : 4'd0) - (even_pop ? 4'd1 : 4'd0);
            odd_write  <= odd_write + (odd_push ? 3'd1 : 3'd0);
            odd_read   <= odd_read + (odd_pop ? 3'd1 : 3'd0);
            odd_count  <= odd_count + (odd_push ? 4'd1 : 4'd0) - (odd_pop ? 4'd1 : 4'd0);
            cb_write   <= cb_write + (pair_push ? 3'd1 : 3'd0);
            cb_read    <= cb_read + (cb_pop ? 3'd1 : 3'd0);
            cb_count   <= cb_count + (pair_push ? 4'd1 : 4'd0) - (cb_pop ? 4'd1 : 4'd0);
            cr_write   <= cr_write + (pair_push ? 3'd1 : 3'd0);
            cr_read    <= cr_read + (cr_pop ? 3'd1 : 3'd0);
            cr_count   <= cr_count + (pair_push ? 4'd1 : 4'd0) - (cr_pop ? 4'd1 : 4'd0);
        end
    end

    // unit descriptor and header queue pushes
    wire unit_push = (side_state == SIDE_ABOVE) && (side_state_next == SIDE_BANDS);
    wire [40:0] unit_entry = {picture_rows[5:0], picture_cols[5:0], side_row, side_col,
                              side_unit_height, side_unit_width,
                              (side_row == 6'd0 && side_col == 6'd0), side_last_row, side_last_col};

    reg [23:0] unit_offsets [0:1];

    wire unit_queue_clk;

    ilf_clock_gate u_unit_queue_gate (
        .clk         (clk),
        .enable      (unit_push),
        .test_enable (scan_en),
        .gated_clk   (unit_queue_clk)
    );

    always @(posedge unit_queue_clk) begin
        unit_fifo[unit_fifo_write]     <= unit_entry;
        unit_offsets[unit_fifo_write]  <= header_word[3][23:0];
        header_fifo[header_fifo_write] <= {side_row, side_col, cur_width, cur_height,
                                           header_word[2][63:0], header_word[1][63:0], header_word[0][63:0],
                                           above_word[2], above_word[1], above_word[0]};
    end

    wire unit_pop;

    always @(posedge clk) begin
        if (core_reset) begin
            unit_fifo_write   <= 1'b0;
            unit_fifo_read    <= 1'b0;
            unit_fifo_count   <= 2'd0;
            header_fifo_write <= 1'b0;
            header_fifo_read  <= 1'b0;
            header_fifo_count <= 2'd0;
        end else begin
            unit_fifo_write   <= unit_fifo_write ^ unit_push;
            unit_fifo_read    <= unit_fifo_read ^ unit_pop;
            unit_fifo_count   <= unit_fifo_count + (unit_push ? 2'd1 : 2'd0) - (unit_pop ? 2'd1 : 2'd0);
            header_fifo_write <= header_fifo_write ^ unit_push;
            header_fifo_read  <= header_fifo_read ^ header_pop;
            header_fifo_count <= header_fifo_count + (unit_push ? 2'd1 : 2'd0) - (header_pop ? 2'd1 : 2'd0);
        end
    end

    wire [421:0] header_head = header_fifo[header_fifo_read];

    assign header_valid  = header_fifo_count != 2'd0;
    assign header_row    = header_head[421:416];
    assign header_col    = header_head[415:410];
    assign header_width  = header_head[409:397];
    assign header_height = header_head[396:384];
    assign header_cur    = header_head[383:192];
    assign header_above  = header_head[191:0];

    // rec path
    wire [40:0] unit_head     = unit_fifo[unit_fifo_read];
    wire [23:0] offsets_head  = unit_offsets[unit_fifo_read];
    wire        unit_ready    = unit_fifo_count != 2'd0;
    wire        head_last_col = unit_head[0];
    wire        head_last_row = unit_head[1];
    wire        head_first    = unit_head[2];
    wire [6:0]  head_width    = unit_head[9:3];
    wire [6:0]  head_height   = unit_head[16:10];
    wire [5:0]  head_col      = unit_head[22:17];
    wire [5:0]  head_row      = unit_head[28:23];
    wire [3:0]  head_groups   = head_width[6:3];
    wire [3:0]  head_bands    = head_height[6:3];

    reg  [1:0]  rec_state;
    reg         rec_pad;
    reg  [1:0]  rec_tri;
    reg  [3:0]  rec_group;
    reg         rec_half;
    reg  [2:0]  rec_band;
    reg  [1:0]  settle_count;

    reg  [159:0] luma_fifo_data [0:1];
    reg  [63:0]  luma_fifo_tag [0:1];
    reg          luma_fifo_write;
    reg          luma_fifo_read;
    reg  [1:0]   luma_fifo_count;
    reg  [159:0] chroma_fifo_data [0:1];
    reg  [63:0]  chroma_fifo_tag [0:1];
    reg          chroma_fifo_write;
    reg          chroma_fifo_read;
    reg  [1:0]   chroma_fifo_count;

    wire rec_is_chroma = (rec_tri == 2'd2);
    wire rec_is_final  = rec_is_chroma && rec_half && (rec_group == head_groups - 4'd1) && (rec_band == head_bands - 3'd1);
    wire rec_band_first = (rec_tri == 2'd0) && (rec_group == 4'd0) && !rec_half;
    wire rec_picture_first = head_first && rec_band_first && rec_band == 3'd0;

    wire rec_take_port = rec_valid && rec_ready;
    wire settled       = settle_count == 2'd3;
    wire rec_space     = rec_is_chroma ? (chroma_fifo_count < 2'd2) : (luma_fifo_count < 2'd2);
    wire rec_take_pad  = rec_pad && rec_state == REC_RUN && rec_space
                      && (!rec_band_first || bands_ready != 4'd0) && (!rec_is_final || settled);
    wire rec_accept    = (rec_state == REC_RUN && rec_take_port) || rec_take_pad
                      || (rec_state == REC_DISCARD && rec_take_port && rec_first);
    wire [159:0] rec_word = rec_pad ? 160'd0 : rec_data;

    assign band_started = rec_accept && rec_band_first;

    // next-cycle rec path position
    reg  [1:0] rec_tri_next;
    reg  [3:0] rec_group_next;
    reg        rec_half_next;
    reg  [2:0] rec_band_next;
    reg  [1:0] rec_state_next;
    reg        rec_pad_next;

    always @(*) begin
        rec_tri_next   = rec_tri;
        rec_group_next = rec_group;
        rec_half_next  = rec_half;
        rec_band_next  = rec_band;
        rec_state_next = rec_state;
        rec_pad_next   = rec_pad;
        if (rec_accept) begin
            if (rec_state == REC_DISCARD)
                rec_state_next = REC_RUN;
            if (rec_tri == 2'd2) begin
                rec_tri_next = 2'd0;
                if (rec_group == head_groups - 4'd1) begin
                    rec_group_next = 4'd0;
                    rec_half_next  = !rec_half;
                    if (rec_half)
                        rec_band_next = rec_band + 3'd1;
                end else begin
                    rec_group_next = rec_group + 4'd1;
                end
            end else begin
                rec_tri_next = rec_tri + 2'd1;
            end
            if (rec_take_port && rec_last && !rec_is_final)
                rec_pad_next = 1'b1;
            if (rec_is_final) begin
                rec_pad_next   = 1'b0;
                rec_band_next  = 3'd0;
                rec_state_next = (rec_take_port && !rec_last && !rec_pad) ? REC_DROP : REC_NEXT;
            end
        end
        if (rec_state == REC_DROP && rec_take_port && rec_last)
            rec_state_next = REC_NEXT;
        if (rec_state == REC_NEXT)
            rec_state_next = REC_RUN;
    end

    wire       next_is_chroma = rec_tri_next == 2'd2;
    wire       next_band_first = (rec_tri_next == 2'd0) && (rec_group_next == 4'd0) && !rec_half_next;
    wire       next_is_final = next_is_chroma && rec_half_next && (rec_group_next == head_groups - 4'd1)
                            && (rec_band_next == head_bands - 3'd1);
    wire [1:0] luma_count_next   = luma_fifo_count + ((rec_accept && !rec_is_chroma) ? 2'd1 : 2'd0);
    wire [1:0] chroma_count_next = chroma_fifo_count + ((rec_accept && rec_is_chroma) ? 2'd1 : 2'd0);
    wire [3:0] bands_ready_next  = bands_ready + (band_complete ? 4'd1 : 4'd0) - (band_started ? 4'd1 : 4'd0);

    reg rec_ready_next;

    always @(*) begin
        rec_ready_next = 1'b0;
        case (rec_state_next)
            REC_DISCARD: rec_ready_next = unit_ready && (luma_count_next == 2'd0) && (chroma_count_next == 2'd0)
                                        && bands_ready_next != 4'd0;
            REC_RUN: begin
                if (!rec_pad_next && unit_ready && rec_state != REC_NEXT && !(rec_accept && rec_is_final))
                    rec_ready_next = (next_is_chroma ? (chroma_count_next < 2'd2) : (luma_count_next < 2'd2))
                                   && (!next_band_first || bands_ready_next != 4'd0)
                                   && (!next_is_final || (settled && !rec_accept));
            end
            REC_DROP: rec_ready_next = 1'b1;
            default: rec_ready_next = 1'b0;
        endcase
    end

    reg rec_ready_q;

    always @(posedge clk) begin
        if (core_reset)
            rec_ready_q <= 1'b0;
        else
            rec_ready_q <= rec_ready_next;
    end

    assign rec_ready = rec_ready_q & ~core_reset;

    // side fields of the beat being taken
    wire [55:0] even_head = even_fifo[even_read];
    wire [55:0] odd_head  = odd_fifo[odd_read];
    wire [55:0] edge_word = rec_half ? odd_head : even_head;
    wire        odd_block = rec_tri[0];
    wire [13:0] luma_vertical   = odd_block ? edge_word[27:14] : edge_word[13:0];
    wire [13:0] luma_horizontal = odd_block ? edge_word[55:42] : edge_word[41:28];
    wire [27:0] chroma_word     = rec_half ? cr_fifo[cr_read] : cb_fifo[cb_read];
    wire [7:0]  luma_offsets    = offsets_head[7:0];
    wire [7:0]  chroma_offsets  = rec_half ? offsets_head[23:16] : offsets_head[15:8];

    assign even_pop = rec_accept && !rec_is_chroma && odd_block && !rec_half;
    assign odd_pop  = rec_accept && !rec_is_chroma && odd_block && rec_half;
    assign cb_pop   = rec_accept && rec_is_chroma && !rec_half;
    assign cr_pop   = rec_accept && rec_is_chroma && rec_half;
    assign unit_pop = rec_accept && rec_is_final;

    // unit flags carried by every block
    wire [17:0] unit_flags = {head_col, head_height[6:3], head_width[6:3],
                              (head_row == 6'd0), (head_col == 6'd0), head_last_row, head_last_col};
    wire [3:0]  luma_block = {rec_group[2:0], rec_tri[0]};
    wire [3:0]  luma_stripe = {rec_band, rec_half};

    wire luma_fifo_clk;
    wire chroma_fifo_clk;

    ilf_clock_gate u_luma_fifo_gate (
        .clk         (clk),
        .enable      (rec_accept && !rec_is_chroma),
        .test_enable (scan_en),
        .gated_clk   (luma_fifo_clk)
    );

    ilf_clock_gate u_chroma_fifo_gate (
        .clk         (clk),
        .enable      (rec_accept && rec_is_chroma),
        .test_enable (scan_en),
        .gated_clk   (chroma_fifo_clk)
    );

    always @(posedge luma_fifo_clk) begin
        luma_fifo_data[luma_fifo_write] <= rec_word;
        luma_fifo_tag[luma_fifo_write]  <= {unit_flags, luma_stripe, luma_block, luma_offsets, luma_horizontal, luma_vertical};
    end

    always @(posedge chroma_fifo_clk) begin
        chroma_fifo_data[chroma_fifo_write] <= rec_word;
        chroma_fifo_tag[chroma_fifo_write]  <= {unit_flags, rec_band, rec_half, rec_group, chroma_offsets,
                                                chroma_word[27:14], chroma_word[13:0]};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            rec_state         <= REC_DISCARD;
            rec_pad           <= 1'b0;
            rec_tri           <= 2'd0;
            rec_group         <= 4'd0;
            rec_half          <= 1'b0;
            rec_band          <= 3'd0;
            luma_fifo_write   <= 1'b0;
            luma_fifo_read    <= 1'b0;
            luma_fifo_count   <= 2'd0;
            chroma_fifo_write <= 1'b0;
            chroma_fifo_read  <= 1'b0;
            chroma_fifo_count <= 2'd0;
            err_rec_last      <= 1'b0;
            err_rec_first     <= 1'b0;
            unit_last_taken   <= 1'b0;
            settle_count      <= 2'd0;
        end else begin
            rec_state       <= rec_state_next;
            rec_pad         <= rec_pad_next;
            rec_tri         <= rec_tri_next;
            rec_group       <= rec_group_next;
            rec_half        <= rec_half_next;
            rec_band        <= rec_band_next;
            err_rec_last    <= 1'b0;
            err_rec_first   <= 1'b0;
            unit_last_taken <= rec_accept && rec_is_final;

            if (rec_accept && rec_take_port) begin
                if (rec_first && !rec_picture_first)
                    err_rec_first <= 1'b1;
                if (rec_last != rec_is_final)
                    err_rec_last <= 1'b1;
            end
            if (rec_state == REC_DROP && rec_take_port && rec_first)
                err_rec_first <= 1'b1;

            luma_fifo_write   <= luma_fifo_write ^ (rec_accept && !rec_is_chroma);
            luma_fifo_read    <= luma_fifo_read ^ luma_pop;
            luma_fifo_count   <= luma_fifo_count + ((rec_accept && !rec_is_chroma) ? 2'd1 : 2'd0) - (luma_pop ? 2'd1 : 2'd0);
            chroma_fifo_write <= chroma_fifo_write ^ (rec_accept && rec_is_chroma);
            chroma_fifo_read  <= chroma_fifo_read ^ chroma_pop;
            chroma_fifo_count <= chroma_fifo_count + ((rec_accept && rec_is_chroma) ? 2'd1 : 2'd0) - (chroma_pop ? 2'd1 : 2'd0);

            if (front_idle && luma_fifo_count == 2'd0 && chroma_fifo_count == 2'd0 && !rec_accept && rec_state == REC_RUN) begin
                if (!settled)
                    settle_count <= settle_count + 2'd1;
            end else begin
                settle_count <= 2'd0;
            end
        end
    end

    assign luma_valid   = luma_fifo_count != 2'd0;
    assign luma_data    = luma_fifo_data[luma_fifo_read];
    assign luma_tag     = luma_fifo_tag[luma_fifo_read];
    assign chroma_valid = chroma_fifo_count != 2'd0;
    assign chroma_data  = chroma_fifo_data[chroma_fifo_read];
    assign chroma_tag   = chroma_fifo_tag[chroma_fifo_read];

endmodule
