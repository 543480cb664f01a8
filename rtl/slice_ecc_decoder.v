module slice_ecc_decoder (
    input  wire [117:0] word,
    output wire [109:0] data,
    output wire         corrected,
    output wire         uncorrectable
);

    wire [7:0]       expected;
    wire [7:0]       syndrome;
    wire [8*110-1:0] columns;
    reg  [109:0]     flip;
    reg  [7:0]       check_flip;

    slice_ecc_encoder u_expected (
        .data  (word[109:0]),
        .check (expected)
    );

    assign syndrome = expected ^ word[117:110];

    // The column of each data bit is the check word of that bit alone, taken
    // from the encoder so that the check matrix is written in one place.
    genvar bit_number;
    generate
        for (bit_number = 0; bit_number < 110; bit_number = bit_number + 1) begin : g_column
            slice_ecc_encoder u_column (
                .data  (110'd1 << bit_number),
                .check (columns[bit_number*8 +: 8])
            );
        end
    endgenerate

    integer position;
    always @* begin
        for (position = 0; position < 110; position = position + 1)
            flip[position] = syndrome == columns[position*8 +: 8];
        for (position = 0; position < 8; position = position + 1)
            check_flip[position] = syndrome == (8'd1 << position);
    end

    assign data = word[109:0] ^ flip;

    // any syndrome that matches no single column counts as uncorrectable
    assign corrected = |flip | |check_flip;
    assign uncorrectable = |syndrome & ~corrected;

endmodule
