module synchronizer #(
    parameter       STAGES      = 2,
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset_n,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
