// Fixed ALF filters: the filter index of a set and class, and the coefficients of a filter
module ilf_alf_fixed (
    input  wire [3:0]  set,
    input  wire [4:0]  class_index,
    output wire [5:0]  filter_index,
    input  wire [5:0]  filter,
    output wire [95:0] coefficients
);

`include "ilf_alf_fixed_table.vh"

    // the set's row of 25 filter indices, then the class within it
    reg [149:0] set_row;
    reg [5:0]   index;
    reg [95:0]  chosen;
    integer i;

    always @(*) begin
        set_row = 150'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (set == i) begin
                set_row = ALF_FIXED_CLASS_TO_FILTER[150*i +: 150];
            end
        end
    end

    always @(*) begin
        index = 6'd0;
        for (i = 0; i < 25; i = i + 1) begin
            if (class_index == i) begin
                index = set_row[6*i +: 6];
            end
        end
    end

    always @(*) begin
        chosen = 96'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (filter == i) begin
                chosen = ALF_FIXED_COEFF[96*i +: 96];
            end
        end
    end

    assign filter_index = index;
    assign coefficients = chosen;

endmodule
