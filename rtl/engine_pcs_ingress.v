module engine_pcs_ingress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [7:0]   slice_ready,
    input  wire [1:0]   pcs_req_valid,
    input  wire [255:0] pcs_req_data,
    input  wire [1:0]   issue,
    output reg          pcs_ready,
    output reg  [1:0]   pcs_req_credit,
    output wire [1:0]   accepted,
    output wire [125:0] lane0,
    output wire [125:0] lane1,
    output reg          overflow
);

    // link ready
    always @(posedge clk) begin
        if (!reset_n)
            pcs_ready <= 1'b0;
        else
            pcs_ready <= &slice_ready;
    end

    // input register
    wire [125:0] parsed0;
    wire [125:0] parsed1;
    reg  [1:0]   request_valid;
    reg  [125:0] request0;
    reg  [125:0] request1;

    engine_parser u_parser0 (
        .request (pcs_req_data[125:0]),
        .parsed  (parsed0)
    );

    engine_parser u_parser1 (
        .request (pcs_req_data[253:128]),
        .parsed  (parsed1)
    );

    always @(posedge clk) begin
        request0 <= parsed0;
        request1 <= parsed1;
    end

    assign lane0 = request0;
    assign lane1 = request1;

    // credit check
    // Requests are checked on the port, so one without a credit never sets
    // request_valid and the dispatch decision starts from that flop. A credit
    // pulse counts from the edge after it is driven, which is the earliest
    // edge at which the pcs can have spent it.
    reg  [4:0] credits;
    wire [4:0] accepted_count;
    wire [4:0] returned_count;
    wire [4:0] credits_next;
    wire       credit_one;
    wire       credit_two;
    wire [1:0] offered;
    wire [1:0] granted;

    assign accepted_count = {4'd0, request_valid[0]} + {4'd0, request_valid[1]};
    assign returned_count = {4'd0, pcs_req_credit[0]} + {4'd0, pcs_req_credit[1]};
    assign credits_next = credits - accepted_count + returned_count;
    assign credit_one = credits_next != 5'd0;
    assign credit_two = credits_next > 5'd1;

    assign offered = pcs_req_valid & {2{pcs_ready}};
    assign granted[0] = offered[0] & credit_one;
    assign granted[1] = offered[1] & (offered[0] ? credit_two : credit_one);

    always @(posedge clk) begin
        if (!reset_n)
            request_valid <= 2'b00;
        else
            request_valid <= granted;
    end

    assign accepted = request_valid;

    always @(posedge clk) begin
        if (!reset_n || !pcs_ready)
            credits <= 5'd16;
        else
            credits <= credits_next;
    end

    always @(posedge clk) begin
        if (!reset_n)
            overflow <= 1'b0;
        else if (offered != granted)
            overflow <= 1'b1;
    end

    // credit return
    always @(posedge clk) begin
        if (!reset_n)
            pcs_req_credit <= 2'b00;
        else
            pcs_req_credit <= issue;
    end

endmodule
