module slice_initializer (
    input  wire       clk,
    input  wire       reset_n,
    output reg        active,
    output reg  [7:0] row,
    output reg        ready
);

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b1;
            row <= 8'd0;
            ready <= 1'b0;
        end else begin
            if (active)
                row <= row + 8'd1;
            if (row == 8'd255)
                active <= 1'b0;
            ready <= ~active;
        end
    end

endmodule
