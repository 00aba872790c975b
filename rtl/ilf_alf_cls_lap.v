// Laplacians of one luma position: vertical, horizontal and both diagonals
module ilf_alf_cls_lap (
    input  wire [9:0]  center,
    input  wire [9:0]  left,
    input  wire [9:0]  right,
    input  wire [9:0]  up,
    input  wire [9:0]  down,
    input  wire [9:0]  up_left,
    input  wire [9:0]  up_right,
    input  wire [9:0]  down_left,
    input  wire [9:0]  down_right,
    output wire [43:0] gradients
);

    function [10:0] laplacian;
        input [9:0] middle;
        input [9:0] first;
        input [9:0] second;
        reg signed [12:0] value;
        begin
            value = $signed({2'b00, middle, 1'b0}) - $signed({3'b000, first}) - $signed({3'b000, second});
            laplacian = value[12] ? -value[10:0] : value[10:0];
        end
    endfunction

    // order: vertical, horizontal, diagonal 0, diagonal 1
    assign gradients[10:0]  = laplacian(center, up, down);
    assign gradients[21:11] = laplacian(center, left, right);
    assign gradients[32:22] = laplacian(center, up_left, down_right);
    assign gradients[43:33] = laplacian(center, up_right, down_left);

endmodule
