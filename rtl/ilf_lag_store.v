// Deblocked columns held over for the next unit: two luma blocks and one block of each
// chroma component per stripe, with the tag of each block (horizontal edge and offsets).
module ilf_lag_store (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         luma_push,
    input  wire [181:0] luma_entry,
    output wire [181:0] luma_head0,
    output wire [181:0] luma_head1,
    input  wire         chroma_push,
    input  wire [181:0] chroma_entry,
    output wire [181:0] chroma_head
);

    // A push shifts the whole store by one entry, so the oldest entries are always at
    // the head and no read multiplexer is needed.
    reg [181:0] luma_store [0:31];
    reg [181:0] chroma_store [0:15];
    integer     luma_index;
    integer     chroma_index;

    wire luma_gate_clk;
    wire chroma_gate_clk;

    ilf_clock_gate u_luma_gate (
        .clk         (clk),
        .enable      (luma_push),
        .test_enable (scan_en),
        .gated_clk   (luma_gate_clk)
    );

    ilf_clock_gate u_chroma_gate (
        .clk         (clk),
        .enable      (chroma_push),
        .test_enable (scan_en),
        .gated_clk   (chroma_gate_clk)
    );

    always @(posedge luma_gate_clk) begin
        for (luma_index = 0; luma_index < 31; luma_index = luma_index + 1)
            luma_store[luma_index] <= luma_store[luma_index + 1];
        luma_store[31] <= luma_entry;
    end

    always @(posedge chroma_gate_clk) begin
        for (chroma_index = 0; chroma_index < 15; chroma_index = chroma_index + 1)
            chroma_store[chroma_index] <= chroma_store[chroma_index + 1];
        chroma_store[15] <= chroma_entry;
    end

    assign luma_head0  = luma_store[0];
    assign luma_head1  = luma_store[1];
    assign chroma_head = chroma_store[0];

endmodule
