// Row-progress publisher
//
// Every picture start pushes the picture's size and reach into a queue of
// four, because the acknowledges of one picture still arrive after the next
// has started. We count the wack_valid pulses that meet an owed flt beat
// against the picture at the head of the queue, in units of one block row
// (W/4 beats), and a CTU row is complete after 22, 24 or, for the last CTU
// row, 3*Hu/8+2 block rows. Each complete row is published two cycles later.
module ilf_progress (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        picture_start,
    input  wire [12:0] cur_width,
    input  wire [12:0] cur_height,
    input  wire [9:0]  cur_reach,

    input  wire        flt_valid,
    input  wire        wack_valid,

    output reg         prog_valid,
    output reg  [12:0] prog_rows_final,
    output reg  [6:0]  prog_start_ctu_row
);

    // block rows in the first and the middle CTU rows, less one
    localparam [4:0] FIRST_ROW_LAST_BLOCK_ROW  = 5'd21;
    localparam [4:0] MIDDLE_ROW_LAST_BLOCK_ROW = 5'd23;

    // queue pointers
    reg  [1:0] head;
    reg  [1:0] tail;
    reg  [2:0] count;
    reg  [3:0] entry_load;

    wire queue_full = count[2];
    wire push       = |entry_load;

    // Entries are written in the cycle after picture_start from cur_*,
    // which hold their values from the start onwards. A start that finds the
    // queue full is not recorded.
    always @(posedge clk) begin
        if (core_reset) begin
            entry_load <= 4'd0;
        end else begin
            entry_load[0] <= picture_start & ~queue_full & (tail == 2'd0);
            entry_load[1] <= picture_start & ~queue_full & (tail == 2'd1);
            entry_load[2] <= picture_start & ~queue_full & (tail == 2'd2);
            entry_load[3] <= picture_start & ~queue_full & (tail == 2'd3);
        end
    end

    // picture parameters
    // A width of 4096 wraps to the right value, W/4-1 = 1023.
    wire [9:0]  last_beat      = cur_width[11:2] - 10'd1;
    wire        whole_rows     = (cur_height[5:0] == 6'd0);
    wire [5:0]  last_ctu_row   = cur_height[11:6] - {5'd0, whole_rows};
    wire [3:0]  last_unit_rows = (cur_height[5:3] == 3'd0) ? 4'd8 : {1'b0, cur_height[5:3]};
    wire [4:0]  last_block_row = {last_unit_rows, 1'b0} + {1'b0, last_unit_rows} + 5'd1;

    // Each slot is written on its own gated clock, so each keeps registers of its own.
    // As one array written on four clocks they stayed a memory, which the mutant
    // check's proof cannot model.
    wire [39:0] slot_last_beat;
    wire [51:0] slot_height;
    wire [39:0] slot_reach;
    wire [23:0] slot_last_ctu_row;
    wire [19:0] slot_last_block_row;

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire        gated_clk;
            reg  [9:0]  entry_last_beat;
            reg  [12:0] entry_height;
            reg  [9:0]  entry_reach;
            reg  [5:0]  entry_last_ctu_row;
            reg  [4:0]  entry_last_block_row;

            ilf_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load[slot] | core_reset),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (core_reset) begin
                    entry_last_beat      <= 10'd0;
                    entry_height         <= 13'd0;
                    entry_reach          <= 10'd0;
                    entry_last_ctu_row   <= 6'd0;
                    entry_last_block_row <= 5'd0;
                end else begin
                    entry_last_beat      <= last_beat;
                    entry_height         <= cur_height;
                    entry_reach          <= cur_reach;
                    entry_last_ctu_row   <= last_ctu_row;
                    entry_last_block_row <= last_block_row;
                end
            end

            assign slot_last_beat[10*slot +: 10]     = entry_last_beat;
            assign slot_height[13*slot +: 13]        = entry_height;
            assign slot_reach[10*slot +: 10]         = entry_reach;
            assign slot_last_ctu_row[6*slot +: 6]    = entry_last_ctu_row;
            assign slot_last_block_row[5*slot +: 5]  = entry_last_block_row;
        end
    endgenerate

    // head picture
    wire [9:0]  head_last_beat      = slot_last_beat[10*head +: 10];
    wire [12:0] head_height         = slot_height[13*head +: 13];
    wire [9:0]  head_reach          = slot_reach[10*head +: 10];
    wire [5:0]  head_last_ctu_row   = slot_last_ctu_row[6*head +: 6];
    wire [4:0]  head_last_block_row = slot_last_block_row[5*head +: 5];

    // acknowledge counting
    // An acknowledge counts only while a beat is owed and a picture is queued. The queue check
    // keeps count from wrapping when a picture start was lost to a full queue.
    reg  [9:0]  beat_count;
    reg  [4:0]  block_row_count;
    reg  [5:0]  ctu_row;
    reg         beat_seen;
    reg         ack_seen;
    reg  [22:0] owed_base;

    wire [22:0] beats_owed    = owed_base + {22'd0, beat_seen} - {22'd0, ack_seen};

    wire       beat_owed      = flt_valid | (beats_owed != 23'd0);
    wire       count_beat     = wack_valid & beat_owed & (count != 3'd0);
    wire       beat_wrap      = (beat_count == head_last_beat);
    wire       last_row       = (ctu_row == head_last_ctu_row);
    wire [4:0] block_row_end  = last_row ? head_last_block_row :
                                (ctu_row == 6'd0) ? FIRST_ROW_LAST_BLOCK_ROW :
                                MIDDLE_ROW_LAST_BLOCK_ROW;
    wire       block_row_wrap = (block_row_count == block_row_end);
    wire       next_block_row = count_beat & beat_wrap;
    wire       row_done       = next_block_row & block_row_wrap;
    wire       pop            = row_done & last_row;

    // beats owed by write-back
    // Write-back owes at most the beats of the four queued pictures, 4 x 1,572,864 at 4096x4096,
    // which fits in 23 bits. A beat is owed from its own cycle, so an acknowledge in that cycle counts.
    // The count takes last cycle's beat and acknowledge from registers, so that wack_valid, which
    // arrives late, reaches only the AND of count_beat and no adder.
    wire        owed_gated_clk;

    always @(posedge clk) begin
        if (core_reset) begin
            beat_seen <= 1'b0;
            ack_seen  <= 1'b0;
        end else begin
            beat_seen <= flt_valid;
            ack_seen  <= count_beat;
        end
    end

    ilf_clock_gate u_owed_gate (
        .clk         (clk),
        .enable      (beat_seen | ack_seen | core_reset),
        .test_enable (scan_en),
        .gated_clk   (owed_gated_clk)
    );

    always @(posedge owed_gated_clk) begin
        if (core_reset) begin
            owed_base <= 23'd0;
        end else begin
            owed_base <= beats_owed;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            beat_count <= 10'd0;
        end else if (next_block_row) begin
            beat_count <= 10'd0;
        end else if (count_beat) begin
            beat_count <= beat_count + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            block_row_count <= 5'd0;
        end else if (row_done) begin
            block_row_count <= 5'd0;
        end else if (next_block_row) begin
            block_row_count <= block_row_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            ctu_row <= 6'd0;
        end else if (pop) begin
            ctu_row <= 6'd0;
        end else if (row_done) begin
            ctu_row <= ctu_row + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            head  <= 2'd0;
            tail  <= 2'd0;
            count <= 3'd0;
        end else begin
            if (pop) begin
                head <= head + 2'd1;
            end
            if (push) begin
                tail <= tail + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // completed row
    reg        done_valid;
    reg        done_last;
    reg [5:0]  done_ctu_row;
    reg [12:0] done_height;
    reg [9:0]  done_reach;

    always @(posedge clk) begin
        if (core_reset) begin
            done_valid   <= 1'b0;
            done_last    <= 1'b0;
            done_ctu_row <= 6'd0;
            done_height  <= 13'd0;
            done_reach   <= 10'd0;
        end else begin
            done_valid <= row_done;
            if (row_done) begin
                done_last    <= last_row;
                done_ctu_row <= ctu_row;
                done_height  <= head_height;
                done_reach   <= head_reach;
            end
        end
    end

    // publish
    wire [12:0] inner_rows_final = {1'b0, done_ctu_row, 6'd56};
    wire [13:0] margin           = {1'b0, inner_rows_final} - {4'd0, done_reach};
    wire [6:0]  inner_start      = margin[13] ? 7'd0 : {1'b0, margin[11:6]};

    always @(posedge clk) begin
        if (core_reset) begin
            prog_valid         <= 1'b0;
            prog_rows_final    <= 13'd0;
            prog_start_ctu_row <= 7'd0;
        end else begin
            prog_valid <= done_valid;
            if (done_valid) begin
                prog_rows_final    <= done_last ? done_height : inner_rows_final;
                prog_start_ctu_row <= done_last ? ({1'b0, done_ctu_row} + 7'd1) : inner_start;
            end
        end
    end

endmodule
