module slice_ecc_encoder (
    input  wire [109:0] data,
    output reg  [7:0]   check
);

    function integer weight_of;
        input integer pattern;
        integer position;
        begin
            weight_of = 0;
            for (position = 0; position < 8; position = position + 1)
                weight_of = weight_of + ((pattern >> position) & 1);
        end
    endfunction

    // Hsiao code: data bit k takes the k-th odd-weight column, all 56
    // columns of weight three first, then 54 of weight five, in increasing
    // numeric order. Every row then covers 54 to 56 data bits. Row r of the
    // matrix is held in bits [r*110 +: 110].
    function [8*110-1:0] check_matrix;
        input integer data_bits;
        integer weight;
        integer pattern;
        integer column;
        integer row;
        begin
            check_matrix = {8*110{1'b0}};
            column = 0;
            for (weight = 3; weight <= 5; weight = weight + 2)
                for (pattern = 0; pattern < 256; pattern = pattern + 1)
                    if (weight_of(pattern) == weight && column < data_bits) begin
                        for (row = 0; row < 8; row = row + 1)
                            check_matrix[row*110 + column] = ((pattern >> row) & 1) == 1;
                        column = column + 1;
                    end
        end
    endfunction

    localparam [8*110-1:0] MATRIX = check_matrix(110);

    integer row;
    always @* begin
        for (row = 0; row < 8; row = row + 1)
            check[row] = ^(data & MATRIX[row*110 +: 110]);
    end

endmodule
