// Transpose buffer: one ring of block columns per lane. Each step rotates its ring by one
// column, so the column being filtered is always at the head and the result goes back in
// at the tail. Luma keeps three stripes a column, chroma the previous stripe of Cb and Cr.
module ilf_dbf_tbuf (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         luma_rotate,
    input  wire [501:0] luma_tail,
    output wire [501:0] luma_head,
    output wire [501:0] luma_next,

    input  wire         chroma_rotate,
    input  wire [319:0] chroma_tail,
    output wire [319:0] chroma_head
);

    localparam LUMA_COLUMNS   = 18;
    localparam CHROMA_COLUMNS = 9;

    reg [501:0] luma_ring [0:LUMA_COLUMNS-1];
    reg [319:0] chroma_ring [0:CHROMA_COLUMNS-1];
    integer     luma_index;
    integer     chroma_index;

    wire luma_gate_clk;
    wire chroma_gate_clk;

    ilf_clock_gate u_luma_gate (
        .clk         (clk),
        .enable      (luma_rotate),
        .test_enable (scan_en),
        .gated_clk   (luma_gate_clk)
    );

    ilf_clock_gate u_chroma_gate (
        .clk         (clk),
        .enable      (chroma_rotate),
        .test_enable (scan_en),
        .gated_clk   (chroma_gate_clk)
    );

    always @(posedge luma_gate_clk) begin
        for (luma_index = 0; luma_index < LUMA_COLUMNS - 1; luma_index = luma_index + 1)
            luma_ring[luma_index] <= luma_ring[luma_index + 1];
        luma_ring[LUMA_COLUMNS-1] <= luma_tail;
    end

    always @(posedge chroma_gate_clk) begin
        for (chroma_index = 0; chroma_index < CHROMA_COLUMNS - 1; chroma_index = chroma_index + 1)
            chroma_ring[chroma_index] <= chroma_ring[chroma_index + 1];
        chroma_ring[CHROMA_COLUMNS-1] <= chroma_tail;
    end

    assign luma_head   = luma_ring[0];
    assign luma_next   = luma_ring[1];
    assign chroma_head = chroma_ring[0];

endmodule
