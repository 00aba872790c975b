// Footprint emission. Finished stripes are shifted in column by column and read out row
// by row from the head of each row register. Luma uses three stripe slots, filled in pairs
// that wrap round, chroma two sets of one Cb and one Cr stripe. The last pair and the last chroma sample
// of a unit wait until the unit's last input beat has been taken.
module ilf_front_emit (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    output wire         luma_fill_ready,
    input  wire         luma_fill_start,
    input  wire [9:0]   luma_fill_first,
    input  wire [9:0]   luma_fill_second,
    input  wire         luma_fill_shift,
    input  wire [159:0] luma_fill_first_block,
    input  wire [159:0] luma_fill_second_block,
    input  wire         luma_fill_end,

    output wire         chroma_fill_ready,
    input  wire         chroma_fill_start,
    input  wire [8:0]   chroma_fill_descriptor,
    input  wire [1:0]   chroma_fill_shift,
    input  wire [159:0] chroma_fill_cb,
    input  wire [159:0] chroma_fill_cr,
    input  wire         chroma_fill_end,

    input  wire         unit_last_taken,
    input  wire         back_luma_ready,
    input  wire         back_chroma_ready,

    output reg          dbl_valid,
    output reg  [19:0]  dbl_data,
    output reg          dbl_last,
    output reg          dbc_valid,
    output reg  [9:0]   dbc_data,
    output reg          dbc_last,

    output wire         chroma_idle
);

    localparam FREE    = 2'd0;
    localparam FILLING = 2'd1;
    localparam FILLED  = 2'd2;

    // units whose last beat has been taken, against units finished on each lane
    reg [3:0] taken_count;
    reg [3:0] luma_done_count;
    reg [3:0] chroma_done_count;

    always @(posedge clk) begin
        if (core_reset)
            taken_count <= 4'd0;
        else if (unit_last_taken)
            taken_count <= taken_count + 4'd1;
    end

    // luma slots
    reg [1:0]   luma_slot_state [0:2];
    reg [9:0]   luma_descriptor [0:2];
    reg [1:0]   luma_fill_slot;
    reg [1:0]   luma_emit_slot;
    wire [39:0] luma_row_head [0:11];

    wire [1:0] luma_fill_next  = (luma_fill_slot == 2'd2) ? 2'd0 : luma_fill_slot + 2'd1;
    wire [1:0] luma_fill_after = (luma_fill_next == 2'd2) ? 2'd0 : luma_fill_next + 2'd1;

    // Slot numbers run 0 to 2. The reads select among the three explicitly, so that no
    // index can reach past the arrays in synthesis.
    function [1:0] state_of;
        input [1:0] slot;
        input [5:0] states;
        begin
            state_of = (slot == 2'd0) ? states[1:0] : ((slot == 2'd1) ? states[3:2] : states[5:4]);
        end
    endfunction

    wire [5:0] luma_states = {luma_slot_state[2], luma_slot_state[1], luma_slot_state[0]};

    assign luma_fill_ready = state_of(luma_fill_slot, luma_states) == FREE && state_of(luma_fill_next, luma_states) == FREE;

    reg  [1:0] luma_row;
    reg  [4:0] luma_position;
    reg        luma_half;
    reg        luma_busy;

    wire [9:0] emit_descriptor = (luma_emit_slot == 2'd0) ? luma_descriptor[0]
                               : ((luma_emit_slot == 2'd1) ? luma_descriptor[1] : luma_descriptor[2]);
    wire [4:0] emit_columns    = emit_descriptor[4:0];
    wire [1:0] emit_row_low    = emit_descriptor[6:5];
    wire [1:0] emit_row_high   = emit_descriptor[8:7];
    wire       emit_unit_last  = emit_descriptor[9];
    wire       luma_final_pair = emit_unit_last && luma_row == emit_row_high
                              && luma_position == emit_columns - 5'd1 && luma_half;
    wire       luma_released   = taken_count != luma_done_count;
    wire       luma_go         = luma_busy && back_luma_ready && (!luma_final_pair || luma_released);
    wire [159:0] luma_slot_heads = (luma_emit_slot == 2'd0)
                                 ? {luma_row_head[3], luma_row_head[2], luma_row_head[1], luma_row_head[0]}
                                 : ((luma_emit_slot == 2'd1)
                                    ? {luma_row_head[7], luma_row_head[6], luma_row_head[5], luma_row_head[4]}
                                    : {luma_row_head[11], luma_row_head[10], luma_row_head[9], luma_row_head[8]});
    wire [39:0]  luma_head       = luma_slot_heads[40*luma_row +: 40];

    // Rows not yet emitted keep their place, so a row register shifts only while it is
    // filled or read. The emitted row is left rotated out, and the next fill replaces it.
    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : g_luma_rows
            wire filling_first  = luma_fill_shift && (index / 4) == luma_fill_slot;
            wire filling_second = luma_fill_shift && (index / 4) == luma_fill_next;
            wire emitting       = luma_go && luma_half && (index / 4) == luma_emit_slot && (index % 4) == luma_row;
            wire row_gate_clk;
            reg [719:0] row_register;

            ilf_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (filling_first | filling_second | emitting),
                .test_enable (scan_en),
                .gated_clk   (row_gate_clk)
            );

            always @(posedge row_gate_clk) begin
                row_register <= {filling_second ? luma_fill_second_block[40*(index%4) +: 40]
                                                : luma_fill_first_block[40*(index%4) +: 40],
                                 row_register[719:40]};
            end

            assign luma_row_head[index] = row_register[39:0];
        end
    endgenerate

    integer slot;

    always @(posedge clk) begin
        if (core_reset) begin
            for (slot = 0; slot < 3; slot = slot + 1)
                luma_slot_state[slot] <= FREE;
            luma_fill_slot  <= 2'd0;
            luma_emit_slot  <= 2'd0;
            luma_busy       <= 1'b0;
            luma_row        <= 2'd0;
            luma_position   <= 5'd0;
            luma_half       <= 1'b0;
            luma_done_count <= 4'd0;
            dbl_valid       <= 1'b0;
            dbl_last        <= 1'b0;
        end else begin
            dbl_valid <= 1'b0;
            dbl_last  <= 1'b0;

            if (luma_fill_start) begin
                luma_slot_state[luma_fill_slot] <= FILLING;
                luma_slot_state[luma_fill_next] <= FILLING;
                luma_descriptor[luma_fill_slot] <= luma_fill_first;
                luma_descriptor[luma_fill_next] <= luma_fill_second;
            end
            if (luma_fill_end) begin
                luma_slot_state[luma_fill_slot] <= FILLED;
                luma_slot_state[luma_fill_next] <= FILLED;
                luma_fill_slot <= luma_fill_after;
            end

            if (!luma_busy) begin
                if (state_of(luma_emit_slot, luma_states) == FILLED) begin
                    luma_busy     <= 1'b1;
                    luma_row      <= emit_row_low;
                    luma_position <= 5'd0;
                    luma_half     <= 1'b0;
                end
            end else if (luma_go) begin
                dbl_valid <= 1'b1;
                dbl_data  <= luma_half ? luma_head[39:20] : luma_head[19:0];
                dbl_last  <= luma_final_pair;
                luma_half <= !luma_half;
                if (luma_final_pair)
                    luma_done_count <= luma_done_count + 4'd1;
                if (luma_half) begin
                    if (luma_position == emit_columns - 5'd1) begin
                        luma_position <= 5'd0;
                        if (luma_row == emit_row_high) begin
                            luma_busy <= 1'b0;
                            luma_slot_state[luma_emit_slot] <= FREE;
                            luma_emit_slot <= (luma_emit_slot == 2'd2) ? 2'd0 : luma_emit_slot + 2'd1;
                        end else begin
                            luma_row <= luma_row + 2'd1;
                        end
                    end else begin
                        luma_position <= luma_position + 5'd1;
                    end
                end
            end
        end
    end

    // chroma sets: Cb rows 0 to 3 then Cr rows 0 to 3 of each set
    reg [1:0]   chroma_set_state [0:1];
    reg [8:0]   chroma_descriptor [0:1];
    reg         chroma_fill_set;
    reg         chroma_emit_set;
    wire [39:0] chroma_row_head [0:15];

    assign chroma_fill_ready = chroma_set_state[chroma_fill_set] == FREE;

    // shifts into each set
    // A set whose Cb half is in may start on its first Cb row while the Cr pass is still
    // running, which sends that row before the unit's last beat and gives the back a head
    // start on the tail. Its Cr rows may go once their ninth shift is in, a few cycles
    // before the set is marked filled.
    reg  [3:0] chroma_cb_shifts [0:1];
    reg  [3:0] chroma_cr_shifts [0:1];
    wire       chroma_cb_in     = chroma_cb_shifts[chroma_emit_set] == 4'd9;
    wire       chroma_cr_in     = chroma_cr_shifts[chroma_emit_set] == 4'd9;
    wire       chroma_set_full  = chroma_set_state[chroma_emit_set] == FILLED;
    wire       chroma_startable = chroma_set_full || (chroma_set_state[chroma_emit_set] == FILLING && chroma_cb_in);

    reg  [1:0] chroma_row;
    reg        chroma_comp;
    reg  [3:0] chroma_position;
    reg  [1:0] chroma_sample;
    reg        chroma_busy;

    wire [8:0] chroma_emit_descriptor = chroma_descriptor[chroma_emit_set];
    wire [3:0] chroma_columns   = chroma_emit_descriptor[3:0];
    wire [1:0] chroma_row_low   = chroma_emit_descriptor[5:4];
    wire [1:0] chroma_row_high  = chroma_emit_descriptor[7:6];
    wire       chroma_unit_last = chroma_emit_descriptor[8];
    wire       chroma_set_end   = chroma_row == chroma_row_high && chroma_comp
                               && chroma_position == chroma_columns - 4'd1 && chroma_sample == 2'd3;
    wire       chroma_final     = chroma_unit_last && chroma_set_end;
    wire       chroma_released  = taken_count != chroma_done_count;

    // The set's last sample frees it, so it must wait for the filled state. A set freed
    // earlier would be marked filled again and sent twice.
    wire       chroma_cr_wait   = chroma_comp && !chroma_set_full && (!chroma_cr_in || chroma_set_end);
    wire       chroma_go        = chroma_busy && back_chroma_ready && !chroma_cr_wait
                               && (!chroma_final || chroma_released);
    wire [39:0] chroma_head     = chroma_row_head[{chroma_emit_set, chroma_comp, chroma_row}];

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_chroma_rows
            wire is_cr     = (index / 4) % 2 == 1;
            wire filling   = (index / 8) == chroma_fill_set && (is_cr ? chroma_fill_shift[1] : chroma_fill_shift[0]);
            wire emitting  = chroma_go && chroma_sample == 2'd3 && index == {chroma_emit_set, chroma_comp, chroma_row};
            wire row_gate_clk;
            reg [359:0] row_register;

            ilf_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (filling | emitting),
                .test_enable (scan_en),
                .gated_clk   (row_gate_clk)
            );

            always @(posedge row_gate_clk) begin
                row_register <= {is_cr ? chroma_fill_cr[40*(index%4) +: 40] : chroma_fill_cb[40*(index%4) +: 40],
                                 row_register[359:40]};
            end

            assign chroma_row_head[index] = row_register[39:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            chroma_set_state[0] <= FREE;
            chroma_set_state[1] <= FREE;
            chroma_fill_set     <= 1'b0;
            chroma_emit_set     <= 1'b0;
            chroma_busy         <= 1'b0;
            chroma_row          <= 2'd0;
            chroma_comp         <= 1'b0;
            chroma_position     <= 4'd0;
            chroma_sample       <= 2'd0;
            chroma_done_count   <= 4'd0;
            chroma_cb_shifts[0] <= 4'd0;
            chroma_cb_shifts[1] <= 4'd0;
            chroma_cr_shifts[0] <= 4'd0;
            chroma_cr_shifts[1] <= 4'd0;
            dbc_valid           <= 1'b0;
            dbc_last            <= 1'b0;
        end else begin
            dbc_valid <= 1'b0;
            dbc_last  <= 1'b0;

            if (chroma_fill_start) begin
                chroma_set_state[chroma_fill_set]  <= FILLING;
                chroma_descriptor[chroma_fill_set] <= chroma_fill_descriptor;
                chroma_cb_shifts[chroma_fill_set]  <= 4'd0;
                chroma_cr_shifts[chroma_fill_set]  <= 4'd0;
            end else begin
                if (chroma_fill_shift[0])
                    chroma_cb_shifts[chroma_fill_set] <= chroma_cb_shifts[chroma_fill_set] + 4'd1;
                if (chroma_fill_shift[1])
                    chroma_cr_shifts[chroma_fill_set] <= chroma_cr_shifts[chroma_fill_set] + 4'd1;
            end
            if (chroma_fill_end) begin
                chroma_set_state[chroma_fill_set] <= FILLED;
                chroma_fill_set <= !chroma_fill_set;
            end

            if (!chroma_busy) begin
                if (chroma_startable) begin
                    chroma_busy     <= 1'b1;
                    chroma_row      <= chroma_row_low;
                    chroma_comp     <= 1'b0;
                    chroma_position <= 4'd0;
                    chroma_sample   <= 2'd0;
                end
            end else if (chroma_go) begin
                dbc_valid     <= 1'b1;
                dbc_data      <= chroma_head[10*chroma_sample +: 10];
                dbc_last      <= chroma_final;
                chroma_sample <= chroma_sample + 2'd1;
                if (chroma_final)
                    chroma_done_count <= chroma_done_count + 4'd1;
                if (chroma_sample == 2'd3) begin
                    if (chroma_position == chroma_columns - 4'd1) begin
                        chroma_position <= 4'd0;
                        chroma_comp     <= !chroma_comp;
                        if (chroma_comp) begin
                            if (chroma_row == chroma_row_high) begin
                                chroma_busy <= 1'b0;
                                chroma_set_state[chroma_emit_set] <= FREE;
                                chroma_emit_set <= !chroma_emit_set;
                            end else begin
                                chroma_row <= chroma_row + 2'd1;
                            end
                        end
                    end else begin
                        chroma_position <= chroma_position + 4'd1;
                    end
                end
            end
        end
    end

    // Only a wait for Cr rows still to come counts as idle. The wait for the filled state
    // at a set's end is over in a few cycles, and counting it could let the last beat in
    // early.
    assign chroma_idle = !chroma_busy ? !chroma_startable
                       : ((chroma_final && !chroma_released) || (chroma_comp && !chroma_set_full && !chroma_cr_in));

endmodule
