module engine_parser (
    input  wire [125:0] request,
    output wire [125:0] parsed
);

    // slice lane format, with the slice number above it
    assign parsed[2:0] = request[2:0];
    assign parsed[12:3] = request[15:6];
    assign parsed[58:13] = request[61:16];
    assign parsed[122:59] = request[125:62];
    assign parsed[125:123] = request[5:3];

endmodule
