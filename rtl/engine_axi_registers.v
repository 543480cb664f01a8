module engine_axi_registers (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    output reg  [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,
    output reg  [31:0]  s_axi_rdata,
    output reg  [1:0]   s_axi_rresp,
    input  wire         core_reset_n,
    input  wire         pcs_ready,
    input  wire         overflow,
    input  wire [191:0] event_counts,
    input  wire         pll_locked,
    input  wire         lock_lost,
    input  wire         apply_busy,
    input  wire [5:0]   active_ref_div,
    input  wire [7:0]   active_fb_div,
    output reg  [5:0]   divider_ref,
    output reg  [7:0]   divider_fb,
    output wire         apply_write,
    output reg          clear_events
);

    localparam [9:0] ID = 10'h000;
    localparam [9:0] CONTROL = 10'h001;
    localparam [9:0] STATUS = 10'h002;
    localparam [9:0] PLL_DIVIDER = 10'h003;
    localparam [9:0] PLL_APPLY = 10'h004;
    localparam [9:0] PLL_ACTIVE = 10'h005;
    localparam [9:0] FIRST_COUNTER = 10'h008;
    localparam [9:0] LAST_COUNTER = 10'h00D;

    localparam [31:0] ID_VALUE = 32'h4C41_0001;
    localparam [1:0]  OKAY = 2'b00;
    localparam [1:0]  SLVERR = 2'b10;

    // Event counters and CONTROL are core registers read and written here
    // without synchronizers. axi_clk is core_clk gated, so these paths are
    // timed as single-cycle paths at the core period.
    wire core_in_reset;

    assign core_in_reset = ~core_reset_n;

    // write channels
    reg        write_address_full;
    reg        write_data_full;
    reg [9:0]  write_address;
    reg [15:0] write_data;
    reg [1:0]  write_strobe;
    wire       write_execute;

    assign s_axi_awready = reset_n & ~write_address_full;
    assign s_axi_wready = reset_n & ~write_data_full;
    assign write_execute = write_address_full & write_data_full & ~s_axi_bvalid;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
        end else if (s_axi_bvalid & s_axi_bready) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
        end else begin
            if (s_axi_awvalid & s_axi_awready)
                write_address_full <= 1'b1;
            if (s_axi_wvalid & s_axi_wready)
                write_data_full <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (s_axi_awvalid & s_axi_awready)
            write_address <= s_axi_awaddr[11:2];
        if (s_axi_wvalid & s_axi_wready) begin
            write_data <= s_axi_wdata[15:0];
            write_strobe <= s_axi_wstrb[1:0];
        end
    end

    // write decode
    wire write_mapped;
    wire write_error;
    wire write_okay;

    assign write_mapped = (write_address <= PLL_ACTIVE) | ((write_address >= FIRST_COUNTER) & (write_address <= LAST_COUNTER));
    assign write_error = ~write_mapped | ((write_address == CONTROL) & core_in_reset);
    assign write_okay = write_execute & ~write_error;
    assign apply_write = write_okay & (write_address == PLL_APPLY) & write_strobe[0] & write_data[0];

    always @(posedge clk) begin
        if (!reset_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else if (write_execute) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= write_error ? SLVERR : OKAY;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // writable registers
    always @(posedge clk) begin
        if (!reset_n) begin
            divider_ref <= 6'd5;
            divider_fb <= 8'd33;
        end else if (write_okay & (write_address == PLL_DIVIDER)) begin
            if (write_strobe[0])
                divider_ref <= write_data[5:0];
            if (write_strobe[1])
                divider_fb <= write_data[15:8];
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            clear_events <= 1'b0;
        else
            clear_events <= write_okay & (write_address == CONTROL) & write_strobe[0] & write_data[0];
    end

    // read channels
    reg       read_address_full;
    reg [9:0] read_address;

    assign s_axi_arready = reset_n & ~read_address_full & ~s_axi_rvalid;

    always @(posedge clk) begin
        if (s_axi_arvalid & s_axi_arready)
            read_address <= s_axi_araddr[11:2];
    end

    // read decode
    wire        read_counter;
    reg  [31:0] read_value;
    reg         read_error;

    assign read_counter = (read_address >= FIRST_COUNTER) & (read_address <= LAST_COUNTER);

    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (read_address)
            ID:
                read_value = ID_VALUE;
            CONTROL:
                read_value = 32'd0;
            STATUS:
                read_value = {27'd0, overflow, apply_busy, lock_lost, pcs_ready, pll_locked};
            PLL_DIVIDER:
                read_value = {16'd0, divider_fb, 2'b00, divider_ref};
            PLL_APPLY:
                read_value = {31'd0, apply_busy};
            PLL_ACTIVE:
                read_value = {16'd0, active_fb_div, 2'b00, active_ref_div};
            default:
                read_error = 1'b1;
        endcase
        if (read_counter) begin
            read_error = core_in_reset;
            read_value = core_in_reset ? 32'd0 : event_counts[32*read_address[2:0] +: 32];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            read_address_full <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else if (read_address_full) begin
            read_address_full <= 1'b0;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= read_error ? SLVERR : OKAY;
            s_axi_rdata <= read_value;
        end else begin
            if (s_axi_arvalid & s_axi_arready)
                read_address_full <= 1'b1;
            if (s_axi_rready)
                s_axi_rvalid <= 1'b0;
        end
    end

endmodule
