// Register-port front end on reg_clk
//
// The host's four-phase handshake is turned into a second four-phase
// handshake towards the core: we latch the access, raise xfer_req, wait for
// the synchronized core acknowledge, capture the read data and answer the
// host. After xfer_req falls we wait a fixed settle time before the next
// access, so that no echo of the old request can be taken for a new one.
module ilf_regs_port #(
    parameter SETTLE_CYCLES = 4
) (
    input  wire        reg_clk,
    input  wire        reg_reset,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output reg         xfer_req,
    output reg         hold_we,
    output reg  [7:0]  hold_addr,
    output reg  [31:0] hold_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    // core acknowledge synchronizer
    wire ack_sync;

    ilf_sync u_ack_sync (
        .clk (reg_clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    // handshake state
    reg        ack_q;
    reg [2:0]  settle_count;
    reg [31:0] rdata_q;

    wire ready = (settle_count == 3'd0) & ~ack_sync;
    wire take  = ~xfer_req & ready & reg_req;
    wire done  = xfer_req & ~ack_q & ack_sync;
    wire close = xfer_req & ack_q & ~reg_req;

    always @(posedge reg_clk) begin
        if (reg_reset) begin
            xfer_req <= 1'b0;
            ack_q    <= 1'b0;
        end else if (take) begin
            xfer_req <= 1'b1;
        end else if (done) begin
            ack_q    <= 1'b1;
        end else if (close) begin
            xfer_req <= 1'b0;
            ack_q    <= 1'b0;
        end
    end

    // settle after the request falls
    // Also loaded by reg_reset, because the reset may cut a request that the
    // core has already seen, and its acknowledge can still be on the way.
    always @(posedge reg_clk) begin
        if (reg_reset | close) begin
            settle_count <= SETTLE_CYCLES;
        end else if (settle_count != 3'd0) begin
            settle_count <= settle_count - 3'd1;
        end
    end

    // access held for the core
    // No reset: the core can still be capturing these when reg_reset arrives.
    always @(posedge reg_clk) begin
        if (take) begin
            hold_we    <= reg_we;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // read data, stable in the core while its acknowledge is high
    always @(posedge reg_clk) begin
        if (reg_reset) begin
            rdata_q <= 32'd0;
        end else if (done) begin
            rdata_q <= core_rdata;
        end
    end

    assign reg_ack   = ack_q & ~reg_reset;
    assign reg_rdata = rdata_q;

endmodule
