module engine_pcs_egress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [1:0]   lane_valid,
    input  wire [116:0] lane0_data,
    input  wire [116:0] lane1_data,
    output reg  [1:0]   pcs_rsp_valid,
    output wire [255:0] pcs_rsp_data
);

    reg [116:0] lane0;
    reg [116:0] lane1;

    always @(posedge clk) begin
        if (!reset_n)
            pcs_rsp_valid <= 2'b00;
        else
            pcs_rsp_valid <= lane_valid;
    end

    always @(posedge clk) begin
        lane0 <= lane0_data;
        lane1 <= lane1_data;
    end

    // response lane format
    assign pcs_rsp_data[127:0] = {2'b00, lane0[116:53], lane0[52:7], 9'd0, lane0[6:0]};
    assign pcs_rsp_data[255:128] = {2'b00, lane1[116:53], lane1[52:7], 9'd0, lane1[6:0]};

endmodule
