module slice_bank_arbiter (
    input  wire       init_active,
    input  wire [7:0] init_row,
    input  wire       write_request,
    input  wire [7:0] write_row,
    input  wire       read_request,
    input  wire [7:0] read_row,
    output wire       read_grant,
    output wire       sram_enable,
    output wire       sram_write,
    output wire [7:0] sram_row
);

    // Fixed priority with one access per cycle, and a granted access is
    // never interrupted, as in "Design of SDRAM Controller Based on FPGA",
    // section 3.4 (Arbitration mechanism). The initializer comes first, then
    // the writeback, then the read. A read that loses is held in bank issue.
    assign read_grant = read_request & ~write_request & ~init_active;
    assign sram_enable = init_active | write_request | read_request;
    assign sram_write = init_active | write_request;
    assign sram_row = init_active ? init_row : write_request ? write_row : read_row;

endmodule
