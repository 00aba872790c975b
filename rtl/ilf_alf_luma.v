// Luma ALF
//
// Two lanes filter the pair at the window centre each tick. The block's class
// picks its filter: one of the 16 fixed sets from the constant table, or an
// entry of the 8 register sets in u_alf_sets, read once per block. Entries
// committed from the register block are written in a cycle without a read.
// Enable, set, rounding and operand isolation follow the block's own CTB.
module ilf_alf_luma (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         tick,
    input  wire         alf_active,
    input  wire         alf_slot,
    input  wire [6:0]   alf_row,
    input  wire [13:0]  alf_x,
    input  wire         alf_wide,
    input  wire [19:0]  alf_filters,
    input  wire         next_active,
    input  wire [19:0]  next_filters,
    input  wire [6:0]   next_row,
    input  wire [5:0]   next_column,
    input  wire [559:0] alf_window,

    output wire         ahead_buffer,
    output wire [4:0]   ahead_block,
    input  wire [4:0]   ahead_class,
    input  wire [1:0]   ahead_transpose,

    input  wire         alf_commit,
    input  wire [7:0]   alf_commit_index,
    input  wire [119:0] alf_commit_data,
    output reg          alf_commit_done,

    output reg          luma_valid,
    output reg  [6:0]   luma_row,
    output reg  [13:0]  luma_x,
    output reg          luma_slot,
    output wire [19:0]  luma_pair
);


    // ALF fields of the pair's CTB
    wire       luma_on = alf_active & alf_filters[0];
    wire [4:0] set     = alf_filters[5:1];

    assign ahead_buffer = next_row[2];
    assign ahead_block  = next_column[5:1];

    wire wide_shift = alf_wide;

    // Filter-set memory: one read per block, in the tick before its first
    // pair, so that the entry is ready when the block's window is. Commits
    // go in the other cycles.
    wire [7:0] set_entry = {5'd0, next_filters[3:1]} * 8'd25 + {3'd0, ahead_class};

    // class and transpose index of the pair's block, read a tick ahead
    reg [1:0] class_transpose;
    wire       read_now  = tick & next_active & next_filters[0] & next_filters[5] & ~next_column[0];

    reg        commit_pending;
    wire       write_now = commit_pending & ~read_now;

    wire [127:0] sets_read_data;

    ilf_sram_256x128 u_alf_sets (
        .clk        (clk),
        .enable     (read_now | write_now),
        .write      (write_now),
        .address    (write_now ? alf_commit_index : set_entry),
        .write_data ({8'd0, alf_commit_data}),
        .read_data  (sets_read_data)
    );

    always @(posedge clk) begin
        if (core_reset) begin
            commit_pending  <= 1'b0;
            alf_commit_done <= 1'b0;
        end else begin
            commit_pending  <= (commit_pending & ~write_now) | alf_commit;
            alf_commit_done <= write_now;
        end
    end

    // the entry read at a block's first tick is kept for its second
    reg        read_done;
    reg [119:0] held_entry;

    always @(posedge clk) begin
        if (core_reset) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_now;
        end
    end

    wire held_gated_clk;

    ilf_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (read_done | core_reset),
        .test_enable (scan_en),
        .gated_clk   (held_gated_clk)
    );

    always @(posedge held_gated_clk) begin
        held_entry <= sets_read_data[119:0];
    end

    wire [119:0] set_data = read_done ? sets_read_data[119:0] : held_entry;

    // stage 0: window, filter choice
    reg         s0_on;
    reg         s0_wide;
    reg [95:0]  s0_coefficients;
    reg [23:0]  s0_clips;
    reg [559:0] s0_window;
    reg         s0_valid;
    reg [6:0]   s0_row;
    reg [13:0]  s0_x;
    reg         s0_slot;

    wire stage_gated_clk;

    always @(posedge stage_gated_clk) begin
        class_transpose <= ahead_transpose;
    end

    ilf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tick | core_reset),
        .test_enable (scan_en),
        .gated_clk   (stage_gated_clk)
    );

    always @(posedge stage_gated_clk) begin
        s0_on           <= luma_on;
        s0_wide         <= wide_shift;
        s0_window       <= alf_window;
        s0_row          <= alf_row;
        s0_x            <= alf_x;
        s0_slot         <= alf_slot;
    end

    always @(posedge stage_gated_clk) begin
        if (core_reset) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= alf_active;
        end
    end

    // fixed filters: the filter index is looked up a tick ahead like the
    // class, its coefficients in the window's tick
    wire [5:0]  fixed_ahead;
    reg  [5:0]  fixed_filter;
    wire [95:0] fixed_coefficients;

    ilf_alf_fixed u_fixed (
        .set          (next_filters[4:1]),
        .class_index  (ahead_class),
        .filter_index (fixed_ahead),
        .filter       (fixed_filter),
        .coefficients (fixed_coefficients)
    );

    always @(posedge stage_gated_clk) begin
        fixed_filter <= fixed_ahead;
    end

    // coefficients in tap order after the transposition
    wire [95:0] chosen_coefficients = set[4] ? set_data[95:0] : fixed_coefficients;
    wire [23:0] chosen_clips        = set[4] ? set_data[119:96] : 24'd0;

    function [3:0] transposed;
        input [1:0] transpose;
        input integer tap;
        reg [47:0] order;
        begin
            case (transpose)
                2'd0:    order = {4'd11, 4'd10, 4'd9, 4'd8, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0};
                2'd1:    order = {4'd6, 4'd2, 4'd0, 4'd3, 4'd7, 4'd11, 4'd5, 4'd1, 4'd8, 4'd10, 4'd4, 4'd9};
                2'd2:    order = {4'd11, 4'd10, 4'd9, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd1, 4'd2, 4'd3, 4'd0};
                default: order = {4'd6, 4'd2, 4'd0, 4'd1, 4'd5, 4'd11, 4'd7, 4'd3, 4'd4, 4'd10, 4'd8, 4'd9};
            endcase
            transposed = (order[4*tap +: 4] > 4'd11) ? 4'd11 : order[4*tap +: 4];
        end
    endfunction

    reg [95:0] tap_coefficients;
    reg [23:0] tap_clips;
    integer t;
    integer source;

    always @(*) begin
        tap_coefficients = 96'd0;
        tap_clips        = 24'd0;
        for (t = 0; t < 12; t = t + 1) begin
            for (source = 0; source < 12; source = source + 1) begin
                if (transposed(class_transpose, t) == source) begin
                    tap_coefficients[8*t +: 8] = chosen_coefficients[8*source +: 8];
                    tap_clips[2*t +: 2]        = chosen_clips[2*source +: 2];
                end
            end
        end
    end

    always @(posedge stage_gated_clk) begin
        s0_coefficients <= tap_coefficients;
        s0_clips        <= tap_clips;
    end

    // window sample at row dy, column dx from the centre of lane 0
    function [9:0] at;
        input [559:0] window;
        input integer dy;
        input integer dx;
        begin
            at = window[10*(8*(dy+3)+(dx+3)) +: 10];
        end
    endfunction

    // tap offsets (dy, dx), mirrored at (-dy, -dx)
    function integer tap_dy;
        input integer tap;
        begin
            case (tap)
                0:       tap_dy = 3;
                1, 2, 3: tap_dy = 2;
                4, 5, 6, 7, 8: tap_dy = 1;
                default: tap_dy = 0;
            endcase
        end
    endfunction

    function integer tap_dx;
        input integer tap;
        begin
            case (tap)
                0:  tap_dx = 0;
                1:  tap_dx = 1;
                2:  tap_dx = 0;
                3:  tap_dx = -1;
                4:  tap_dx = 2;
                5:  tap_dx = 1;
                6:  tap_dx = 0;
                7:  tap_dx = -1;
                8:  tap_dx = -2;
                9:  tap_dx = 3;
                10: tap_dx = 2;
                default: tap_dx = 1;
            endcase
        end
    endfunction

    wire [239:0] neighbours_lane0;
    wire [239:0] neighbours_lane1;

    genvar tap;
    generate
        for (tap = 0; tap < 12; tap = tap + 1) begin : g_taps
            assign neighbours_lane0[20*tap +: 10]    = at(s0_window, tap_dy(tap), tap_dx(tap));
            assign neighbours_lane0[20*tap+10 +: 10] = at(s0_window, -tap_dy(tap), -tap_dx(tap));
            assign neighbours_lane1[20*tap +: 10]    = at(s0_window, tap_dy(tap), tap_dx(tap) + 1);
            assign neighbours_lane1[20*tap+10 +: 10] = at(s0_window, -tap_dy(tap), 1 - tap_dx(tap));
        end
    endgenerate

    // lanes
    wire [9:0] result0;
    wire [9:0] result1;

    ilf_alf_filter #(.TAPS(12)) u_lane0 (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .tick         (tick),
        .enable       (s0_on),
        .center       (at(s0_window, 0, 0)),
        .neighbours   (neighbours_lane0),
        .coefficients (s0_coefficients),
        .clip_indices (s0_clips),
        .wide_shift   (s0_wide),
        .result       (result0)
    );

    ilf_alf_filter #(.TAPS(12)) u_lane1 (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .tick         (tick),
        .enable       (s0_on),
        .center       (at(s0_window, 0, 1)),
        .neighbours   (neighbours_lane1),
        .coefficients (s0_coefficients),
        .clip_indices (s0_clips),
        .wide_shift   (s0_wide),
        .result       (result1)
    );

    assign luma_pair = {result1, result0};

    // position beside the five filter stages
    reg [3:0]  stage_valid;
    reg [27:0] stage_row;
    reg [55:0] stage_x;
    reg [3:0]  stage_slot;

    always @(posedge stage_gated_clk) begin
        if (core_reset) begin
            stage_valid <= 4'd0;
            luma_valid  <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], s0_valid};
            luma_valid  <= stage_valid[3];
        end
    end

    always @(posedge stage_gated_clk) begin
        stage_row  <= {stage_row[20:0], s0_row};
        stage_x    <= {stage_x[41:0], s0_x};
        stage_slot <= {stage_slot[2:0], s0_slot};
        luma_row   <= stage_row[27:21];
        luma_x     <= stage_x[55:42];
        luma_slot  <= stage_slot[3];
    end

endmodule
