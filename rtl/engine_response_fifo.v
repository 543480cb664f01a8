module engine_response_fifo #(
    parameter DEPTH = 8,
    parameter POINTER_BITS = 3
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    scan_enable,
    input  wire                    pcs_ready,
    input  wire                    rsp_valid,
    input  wire [116:0]            rsp_data,
    input  wire [1:0]              pop_count,
    output reg                     rsp_credit,
    output wire [DEPTH*117-1:0]    entries,
    output reg  [DEPTH-1:0]        read_select,
    output wire                    has_one,
    output wire                    has_two
);

    localparam WIDTH = 117;

    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS:0]   count;

    // storage
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : storage
            engine_gated_register #(
                .WIDTH (WIDTH)
            ) u_entry (
                .clk         (clk),
                .enable      (rsp_valid & (write_pointer == slot)),
                .scan_enable (scan_enable),
                .d           (rsp_data),
                .q           (entries[slot*WIDTH +: WIDTH])
            );
        end
    endgenerate

    // the slice sends only against a credit, so a write never finds the fifo full
    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS+1){1'b0}};
        end else begin
            write_pointer <= write_pointer + {{(POINTER_BITS-1){1'b0}}, rsp_valid};
            count <= count + {{POINTER_BITS{1'b0}}, rsp_valid} - {{(POINTER_BITS-1){1'b0}}, pop_count};
        end
    end

    // one-hot read pointer, which the merge uses as its entry select
    always @(posedge clk) begin
        if (!reset_n)
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        else if (pop_count == 2'd1)
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        else if (pop_count == 2'd2)
            read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
    end

    assign has_one = count != {(POINTER_BITS+1){1'b0}};
    assign has_two = count > {{POINTER_BITS{1'b0}}, 1'b1};

    // slice credits
    // Every slot is owed to the slice after reset. Grants wait for pcs_ready
    // because the slice leaves reset two edges after the top and counts from
    // zero, so an earlier grant could be lost.
    reg  [POINTER_BITS:0] owed;
    wire                  popped;
    wire                  grant;

    // The grant tests the pop and the owed count apart, not their sum, which
    // keeps an adder off the path from the merge to rsp_credit.
    assign popped = pop_count != 2'd0;
    assign grant = pcs_ready & (popped | (owed != {(POINTER_BITS+1){1'b0}}));

    always @(posedge clk) begin
        if (!reset_n) begin
            owed <= DEPTH;
            rsp_credit <= 1'b0;
        end else begin
            owed <= owed + {{(POINTER_BITS-1){1'b0}}, pop_count} - {{POINTER_BITS{1'b0}}, grant};
            rsp_credit <= grant;
        end
    end

endmodule
