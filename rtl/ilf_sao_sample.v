// SAO of one sample: band or edge category, offset and clip
module ilf_sao_sample (
    input  wire [9:0]  center,
    input  wire [9:0]  left,
    input  wire [9:0]  right,
    input  wire [9:0]  up,
    input  wire [9:0]  down,
    input  wire [9:0]  up_left,
    input  wire [9:0]  up_right,
    input  wire [9:0]  down_left,
    input  wire [9:0]  down_right,
    input  wire        left_inside,
    input  wire        right_inside,
    input  wire        up_inside,
    input  wire        down_inside,
    input  wire [1:0]  sao_type,
    input  wire [1:0]  edge_class,
    input  wire [4:0]  band_position,
    input  wire [23:0] offsets,
    output wire [9:0]  result
);

    // edge neighbours by class
    reg [9:0] first;
    reg [9:0] second;
    reg       neighbours_inside;

    always @(*) begin
        case (edge_class)
            2'd0: begin
                first  = left;
                second = right;
                neighbours_inside = left_inside & right_inside;
            end
            2'd1: begin
                first  = up;
                second = down;
                neighbours_inside = up_inside & down_inside;
            end
            2'd2: begin
                first  = up_left;
                second = down_right;
                neighbours_inside = up_inside & down_inside & left_inside & right_inside;
            end
            default: begin
                first  = up_right;
                second = down_left;
                neighbours_inside = up_inside & down_inside & left_inside & right_inside;
            end
        endcase
    end

    // edge category: 1 and 2 for minima, 3 and 4 for maxima
    wire below_first  = (center < first);
    wire above_first  = (center > first);
    wire below_second = (center < second);
    wire above_second = (center > second);

    reg [2:0] edge_category;

    always @(*) begin
        edge_category = 3'd0;
        if (below_first && below_second) begin
            edge_category = 3'd1;
        end else if ((below_first && !above_second) || (below_second && !above_first)) begin
            edge_category = 3'd2;
        end else if ((above_first && !below_second && !above_second)
                     || (above_second && !below_first && !above_first)) begin
            edge_category = 3'd3;
        end else if (above_first && above_second) begin
            edge_category = 3'd4;
        end
        if (!neighbours_inside) begin
            edge_category = 3'd0;
        end
    end

    // band category
    wire [4:0] band_index = center[9:5] - band_position;
    wire [2:0] band_category = (band_index[4:2] == 3'd0) ? {1'b0, band_index[1:0]} + 3'd1 : 3'd0;

    // offset and clip
    reg [2:0] category;

    always @(*) begin
        case (sao_type)
            2'd1:    category = band_category;
            2'd2:    category = edge_category;
            default: category = 3'd0;
        endcase
    end

    reg [5:0] offset;

    always @(*) begin
        case (category)
            3'd1:    offset = offsets[5:0];
            3'd2:    offset = offsets[11:6];
            3'd3:    offset = offsets[17:12];
            3'd4:    offset = offsets[23:18];
            default: offset = 6'd0;
        endcase
    end

    wire signed [11:0] sum = $signed({2'b00, center}) + $signed({{6{offset[5]}}, offset});

    assign result = sum[11] ? 10'd0 : (sum[10] ? 10'd1023 : sum[9:0]);

endmodule
