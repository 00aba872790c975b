// Deblocked-sample queue in front of the back pipeline
module ilf_back_fifo #(
    parameter WIDTH      = 20,
    parameter DEPTH_LOG2 = 6,
    parameter MARGIN     = 16
) (
    input  wire             clk,
    input  wire             core_reset,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output reg              not_empty,
    output reg              has_room,
    output reg              overflow
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      storage [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] write_pointer;
    reg [DEPTH_LOG2-1:0] read_pointer;
    reg [DEPTH_LOG2:0]   count;

    wire [DEPTH_LOG2:0] count_next = count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};

    // pointers and flags
    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= {DEPTH_LOG2{1'b0}};
            read_pointer  <= {DEPTH_LOG2{1'b0}};
            count         <= {(DEPTH_LOG2+1){1'b0}};
            not_empty     <= 1'b0;
            has_room      <= 1'b1;
            overflow      <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count     <= count_next;
            not_empty <= (count_next != {(DEPTH_LOG2+1){1'b0}});
            has_room  <= (count_next < DEPTH - MARGIN);
            if (push && !pop && count[DEPTH_LOG2]) begin
                overflow <= 1'b1;
            end
        end
    end

    // storage
    wire gated_clk;

    ilf_clock_gate u_gate (
        .clk         (clk),
        .enable      (push | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (push) begin
            storage[write_pointer] <= push_data;
        end
    end

    assign head = storage[read_pointer];

endmodule
