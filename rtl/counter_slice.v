module counter_slice #(
    parameter HAZARD_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [17:0]  scan_in,
    output wire [17:0]  scan_out,
    output wire         ready,
    input  wire [1:0]   req_valid,
    input  wire [122:0] req_lane0,
    input  wire [122:0] req_lane1,
    output wire         req_credit,
    output wire         rsp_valid,
    output wire [116:0] rsp_data,
    input  wire         rsp_credit
);

    localparam ENTRY_BITS = (HAZARD_ENTRIES > 16) ? 5 : (HAZARD_ENTRIES > 8) ? 4 : 3;

    // chains are stitched at scan insertion
    assign scan_out = 18'd0;

    // port registers
    reg         local_reset_n;
    reg [1:0]   request_valid;
    reg [122:0] request_lane0;
    reg [122:0] request_lane1;
    reg         response_credit;

    always @(posedge clk) begin
        local_reset_n <= reset_n;
        request_lane0 <= req_lane0;
        request_lane1 <= req_lane1;
    end

    always @(posedge clk) begin
        if (!local_reset_n) begin
            request_valid <= 2'b00;
            response_credit <= 1'b0;
        end else begin
            request_valid <= req_valid;
            response_credit <= rsp_credit;
        end
    end

    // initialization
    wire       init_active;
    wire [7:0] init_row;

    slice_initializer u_initializer (
        .clk     (clk),
        .reset_n (local_reset_n),
        .active  (init_active),
        .row     (init_row),
        .ready   (ready)
    );

    // intake
    wire [122:0] head;
    wire         head_valid;
    wire         lookup_fire;

    slice_intake u_intake (
        .clk         (clk),
        .reset_n     (local_reset_n),
        .scan_enable (scan_enable),
        .lane0       (request_lane0),
        .lane0_valid (request_valid[0] & ready),
        .lane1       (request_lane1),
        .lane1_valid (request_valid[1] & ready),
        .pop         (lookup_fire),
        .head        (head),
        .head_valid  (head_valid),
        .credit      (req_credit)
    );

    // lookup
    wire [2:0]            head_opcode;
    wire [9:0]            head_index;
    wire                  head_illegal;
    wire                  lookup_hit;
    wire [ENTRY_BITS-1:0] lookup_entry;
    wire                  table_full;
    wire                  slot_free;
    wire                  issue_stall;

    assign head_opcode = head[2:0];
    assign head_index = head[12:3];
    assign head_illegal = head_opcode > 3'd4;

    // Every operation, illegal ones too, holds a response slot from here on,
    // so nothing behind lookup ever waits for the top.
    assign lookup_fire = head_valid & slot_free & ~issue_stall & (head_illegal | lookup_hit | ~table_full);

    // table ports driven by later stages
    wire                  update_valid;
    wire [ENTRY_BITS-1:0] update_entry;
    wire [109:0]          update_pair;
    wire                  update_uncorrectable;
    wire [ENTRY_BITS-1:0] table_read_entry;
    wire [109:0]          table_pair;
    wire                  table_pair_valid;
    wire                  table_uncorrectable;

    slice_hazard_table #(
        .ENTRIES    (HAZARD_ENTRIES),
        .ENTRY_BITS (ENTRY_BITS)
    ) u_hazard_table (
        .clk                  (clk),
        .reset_n              (local_reset_n),
        .scan_enable          (scan_enable),
        .lookup_index         (head_index),
        .lookup_use           (lookup_fire & ~head_illegal),
        .lookup_hit           (lookup_hit),
        .lookup_entry         (lookup_entry),
        .table_full           (table_full),
        .update_valid         (update_valid),
        .update_entry         (update_entry),
        .update_pair          (update_pair),
        .update_uncorrectable (update_uncorrectable),
        .read_entry           (table_read_entry),
        .read_pair            (table_pair),
        .read_pair_valid      (table_pair_valid),
        .read_uncorrectable   (table_uncorrectable)
    );

    // bank issue
    reg                  issue_valid;
    reg [2:0]            issue_opcode;
    reg [9:0]            issue_index;
    reg [ENTRY_BITS-1:0] issue_entry;
    reg                  issue_miss;
    reg [109:0]          issue_operand;
    wire                 issue_clk;
    wire                 issue_advance;

    always @(posedge clk) begin
        if (!local_reset_n)
            issue_valid <= 1'b0;
        else
            issue_valid <= lookup_fire | issue_stall;
    end

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (lookup_fire),
        .scan_enable (scan_enable),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_opcode <= head_opcode;
        issue_index <= head_index;
        issue_entry <= lookup_entry;
        issue_miss <= ~lookup_hit & ~head_illegal;
        issue_operand <= head[122:13];
    end

    assign issue_advance = issue_valid & ~issue_stall;

    // banks
    reg                  writeback_valid;
    reg [9:0]            write_index;
    reg [109:0]          write_pair;
    wire [7:0]           write_check;
    wire [127:0]         write_word;
    wire [3:0]           read_request;
    wire [3:0]           write_request;
    wire [3:0]           read_grant;
    wire [511:0]         bank_word;

    slice_ecc_encoder u_encoder (
        .data  (write_pair),
        .check (write_check)
    );

    assign write_word = init_active ? 128'd0 : {10'd0, write_check, write_pair};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] NUMBER = bank;
            wire       sram_enable;
            wire       sram_write;
            wire [7:0] sram_row;

            assign read_request[bank] = issue_valid && issue_miss && issue_index[1:0] == NUMBER;
            assign write_request[bank] = writeback_valid && write_index[1:0] == NUMBER;

            slice_bank_arbiter u_arbiter (
                .init_active   (init_active),
                .init_row      (init_row),
                .write_request (write_request[bank]),
                .write_row     (write_index[9:2]),
                .read_request  (read_request[bank]),
                .read_row      (issue_index[9:2]),
                .read_grant    (read_grant[bank]),
                .sram_enable   (sram_enable),
                .sram_write    (sram_write),
                .sram_row      (sram_row)
            );

            counter_sram u_sram (
                .rd_out  (bank_word[bank*128 +: 128]),
                .addr_in (sram_row),
                .we_in   (sram_write),
                .wd_in   (write_word),
                .clk     (clk),
                .ce_in   (sram_enable)
            );
        end
    endgenerate

    assign issue_stall = |(read_request & ~read_grant);

    // read
    reg                  read_valid;
    reg [2:0]            read_opcode;
    reg [9:0]            read_index;
    reg [ENTRY_BITS-1:0] read_entry;
    reg                  read_miss;
    reg [109:0]          read_operand;
    wire                 read_clk;

    always @(posedge clk) begin
        if (!local_reset_n)
            read_valid <= 1'b0;
        else
            read_valid <= issue_advance;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (issue_advance),
        .scan_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_opcode <= issue_opcode;
        read_index <= issue_index;
        read_entry <= issue_entry;
        read_miss <= issue_miss;
        read_operand <= issue_operand;
    end

    // correction
    reg                  correct_valid;
    reg [2:0]            correct_opcode;
    reg [9:0]            correct_index;
    reg [ENTRY_BITS-1:0] correct_entry;
    reg                  correct_miss;
    reg [109:0]          correct_operand;
    reg [117:0]          correct_word;
    wire                 correct_clk;
    wire                 word_clk;

    always @(posedge clk) begin
        if (!local_reset_n)
            correct_valid <= 1'b0;
        else
            correct_valid <= read_valid;
    end

    clock_gate u_correct_gate (
        .clk         (clk),
        .enable      (read_valid),
        .scan_enable (scan_enable),
        .gated_clk   (correct_clk)
    );

    always @(posedge correct_clk) begin
        correct_opcode <= read_opcode;
        correct_index <= read_index;
        correct_entry <= read_entry;
        correct_miss <= read_miss;
        correct_operand <= read_operand;
    end

    // the bank multiplexer is registered before correction for timing
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid & read_miss),
        .scan_enable (scan_enable),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        correct_word <= bank_word[read_index[1:0]*128 +: 118];

    wire [109:0] new_pair;
    wire         new_uncorrectable;
    wire [109:0] decoded_pair;
    wire         decoded_corrected;
    wire         decoded_uncorrectable;
    wire         correct_illegal;
    wire         correct_forward;
    wire [109:0] base_pair;
    wire         base_uncorrectable;
    wire         base_corrected;

    slice_ecc_decoder u_decoder (
        .word          (correct_word),
        .data          (decoded_pair),
        .corrected     (decoded_corrected),
        .uncorrectable (decoded_uncorrectable)
    );

    reg                  add_valid;
    reg [2:0]            add_opcode;
    reg [9:0]            add_index;
    reg [ENTRY_BITS-1:0] add_entry;
    reg [109:0]          add_operand;
    reg [109:0]          add_old_pair;
    reg                  add_old_uncorrectable;
    reg                  add_corrected;
    wire                 add_clk;
    wire                 add_illegal;

    assign add_illegal = add_opcode > 3'd4;
    assign correct_illegal = correct_opcode > 3'd4;

    // The entry is read here and registered, so the add stage needs no
    // operand multiplexer. When the operation one ahead has the same index,
    // its result is loaded instead, at the same edge as the writeback
    // register, which keeps the select off the adder path.
    assign table_read_entry = correct_entry;
    assign correct_forward = add_valid && !add_illegal && !correct_illegal && add_entry == correct_entry;
    assign base_pair = table_pair_valid ? table_pair : decoded_pair;
    assign base_uncorrectable = ~correct_illegal & (table_pair_valid ? table_uncorrectable : correct_miss & decoded_uncorrectable);
    assign base_corrected = ~table_pair_valid & correct_miss & decoded_corrected;

    // add
    always @(posedge clk) begin
        if (!local_reset_n)
            add_valid <= 1'b0;
        else
            add_valid <= correct_valid;
    end

    clock_gate u_add_gate (
        .clk         (clk),
        .enable      (correct_valid),
        .scan_enable (scan_enable),
        .gated_clk   (add_clk)
    );

    always @(posedge add_clk) begin
        add_opcode <= correct_opcode;
        add_index <= correct_index;
        add_entry <= correct_entry;
        add_operand <= correct_operand;
        add_old_pair <= correct_forward ? new_pair : base_pair;
        add_old_uncorrectable <= correct_forward ? new_uncorrectable : base_uncorrectable;
        add_corrected <= base_corrected;
    end

    wire         add_saturated;
    wire [109:0] response_pair;
    wire         add_legal;
    wire         write_clk;

    slice_add_stage u_add_stage (
        .opcode                (add_opcode),
        .operand               (add_operand),
        .old_pair              (add_old_pair),
        .uncorrectable         (add_old_uncorrectable),
        .new_pair              (new_pair),
        .new_uncorrectable     (new_uncorrectable),
        .saturated             (add_saturated),
        .response_pair         (response_pair)
    );

    assign add_legal = add_valid & ~add_illegal;
    assign update_valid = add_legal;
    assign update_entry = add_entry;
    assign update_pair = new_pair;
    assign update_uncorrectable = new_uncorrectable;

    // writeback, skipped for an uncorrectable pair unless it is overwritten
    always @(posedge clk) begin
        if (!local_reset_n)
            writeback_valid <= 1'b0;
        else
            writeback_valid <= add_legal && (!add_old_uncorrectable || add_opcode == 3'd4);
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (add_legal),
        .scan_enable (scan_enable),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_index <= add_index;
        write_pair <= new_pair;
    end

    // responses
    slice_response_queue u_response_queue (
        .clk         (clk),
        .reset_n     (local_reset_n),
        .scan_enable (scan_enable),
        .reserve     (lookup_fire),
        .slot_free   (slot_free),
        .push        (add_valid),
        .push_data   ({response_pair, add_illegal, add_saturated, add_old_uncorrectable, add_corrected, add_opcode}),
        .credit      (response_credit),
        .rsp_valid   (rsp_valid),
        .rsp_data    (rsp_data)
    );

endmodule
