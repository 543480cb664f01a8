module engine_request_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [1:0]   in_valid,
    input  wire [125:0] in_lane0,
    input  wire [125:0] in_lane1,
    input  wire [1:0]   issue,
    output wire [1:0]   buffer_valid,
    output wire [2:0]   buffer_slice0,
    output wire [2:0]   buffer_slice1,
    output wire [125:0] candidate0,
    output wire [125:0] candidate1
);

    localparam WIDTH = 126;
    localparam ROWS = 8;

    // Entries alternate between two banks, so the two oldest entries and the
    // two slots written next are always in different banks and each bank
    // needs one read port and one write source.
    reg  [3:0] head;
    reg  [3:0] tail;
    reg  [4:0] count;
    wire [4:0] count_next;
    wire [3:0] tail_next;
    wire [1:0] from_buffer;
    wire       skip_first;

    // incoming requests
    wire [1:0]       in_count;
    wire [WIDTH-1:0] first_in;

    assign in_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
    assign first_in = in_valid[0] ? in_lane0 : in_lane1;

    // oldest two entries
    // The data reads use their own one-hot rows, swap and fill flags, so the
    // dispatch decision, which needs only the slice numbers, does not wait
    // behind the fanout of 252 data selects. The rows advance by rotating,
    // so they need no decode of the next head.
    wire [ROWS*WIDTH-1:0] bank0_entries;
    wire [ROWS*WIDTH-1:0] bank1_entries;
    reg  [ROWS-1:0]       data_row0;
    reg  [ROWS-1:0]       data_row1;
    reg                   data_straight;
    reg                   data_one;
    reg                   data_two;
    reg  [WIDTH-1:0]      bank0_read;
    reg  [WIDTH-1:0]      bank1_read;
    wire [WIDTH-1:0]      buffer0;
    wire [WIDTH-1:0]      buffer1;
    wire [ROWS-1:0]       row0_rotated;
    wire [ROWS-1:0]       row1_rotated;
    wire [2:0]            skip_row0;
    wire [ROWS-1:0]       skip_select0;
    wire [ROWS-1:0]       skip_select1;

    assign row0_rotated = {data_row0[ROWS-2:0], data_row0[ROWS-1]};
    assign row1_rotated = {data_row1[ROWS-2:0], data_row1[ROWS-1]};
    assign skip_row0 = tail_next[3:1] + {2'b00, tail_next[0]};
    assign skip_select0 = 8'd1 << skip_row0;
    assign skip_select1 = 8'd1 << tail_next[3:1];

    always @(posedge clk) begin
        if (!reset_n) begin
            data_row0 <= 8'd1;
            data_row1 <= 8'd1;
            data_straight <= 1'b1;
        end else if (skip_first) begin
            data_row0 <= skip_select0;
            data_row1 <= skip_select1;
            data_straight <= ~tail_next[0];
        end else if (from_buffer == 2'd1) begin
            data_row0 <= data_straight ? row0_rotated : data_row0;
            data_row1 <= data_row0;
            data_straight <= ~data_straight;
        end else if (from_buffer == 2'd2) begin
            data_row0 <= row0_rotated;
            data_row1 <= row1_rotated;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            data_one <= 1'b0;
            data_two <= 1'b0;
        end else begin
            data_one <= count_next != 5'd0;
            data_two <= count_next > 5'd1;
        end
    end

    integer row;

    always @(*) begin
        bank0_read = {WIDTH{1'b0}};
        bank1_read = {WIDTH{1'b0}};
        for (row = 0; row < ROWS; row = row + 1) begin
            bank0_read = bank0_read | (bank0_entries[row*WIDTH +: WIDTH] & {WIDTH{data_row0[row]}});
            bank1_read = bank1_read | (bank1_entries[row*WIDTH +: WIDTH] & {WIDTH{data_row1[row]}});
        end
    end

    assign buffer0 = data_straight ? bank0_read : bank1_read;
    assign buffer1 = data_straight ? bank1_read : bank0_read;

    // slice numbers of the oldest two
    // They are held in registers so that the dispatch decision starts from
    // flops. Each edge reloads them from what the buffer holds after that
    // edge: the entries left behind the ones taken, then the requests stored.
    reg  [2:0] oldest_slice0;
    reg  [2:0] oldest_slice1;
    wire [2:0] row2;
    wire [2:0] row3;
    wire [2:0] slice2;
    wire [2:0] slice3;

    assign row2 = head[3:1] + 3'd1;
    assign row3 = head[3:1] + 3'd1 + {2'b00, head[0]};
    assign slice2 = head[0] ? bank1_entries[row2*WIDTH + 123 +: 3] : bank0_entries[row2*WIDTH + 123 +: 3];
    assign slice3 = head[0] ? bank0_entries[row3*WIDTH + 123 +: 3] : bank1_entries[row3*WIDTH + 123 +: 3];

    assign buffer_slice0 = oldest_slice0;
    assign buffer_slice1 = oldest_slice1;
    assign buffer_valid[0] = count != 5'd0;
    assign buffer_valid[1] = count > 5'd1;

    // candidates, bypassing the buffer when it holds fewer than two
    assign candidate0 = data_one ? buffer0 : first_in;
    assign candidate1 = data_two ? buffer1 : (data_one ? first_in : in_lane1);

    // what the dispatcher took
    wire [1:0] issue_count;
    wire [1:0] bypassed;
    wire [1:0] write_count;

    assign issue_count = {1'b0, issue[0]} + {1'b0, issue[1]};
    assign from_buffer = buffer_valid[1] ? issue_count : {1'b0, buffer_valid[0] & issue[0]};
    assign bypassed = issue_count - from_buffer;
    assign write_count = in_count - bypassed;

    // bank writes
    // Placement depends only on the incoming valid bits, not on the dispatch
    // decision, to keep that decision off the 126-bit data select. When lane 0
    // goes straight out and lane 1 stays, lane 1 is written one slot further
    // on and the head skips the slot behind it, which is free because the
    // buffer then holds lane 1 alone.
    wire [1:0]       slot_count;
    wire [WIDTH-1:0] bank0_write_data;
    wire [WIDTH-1:0] bank1_write_data;
    wire [15:0]      write_enable;

    assign skip_first = (bypassed == 2'd1) & (in_count == 2'd2);
    assign slot_count = write_count + {1'b0, skip_first};
    assign bank0_write_data = tail[0] ? in_lane1 : first_in;
    assign bank1_write_data = tail[0] ? first_in : in_lane1;
    assign tail_next = tail + 4'd1;

    genvar slot;
    generate
        for (slot = 0; slot < 2 * ROWS; slot = slot + 1) begin : storage
            assign write_enable[slot] = ((write_count != 2'd0) & ~skip_first & (tail == slot)) | ((slot_count == 2'd2) & (tail_next == slot));

            if (slot % 2 == 0) begin : even
                engine_gated_register #(
                    .WIDTH (WIDTH)
                ) u_entry (
                    .clk         (clk),
                    .enable      (write_enable[slot]),
                    .scan_enable (scan_enable),
                    .d           (bank0_write_data),
                    .q           (bank0_entries[(slot / 2)*WIDTH +: WIDTH])
                );
            end else begin : odd
                engine_gated_register #(
                    .WIDTH (WIDTH)
                ) u_entry (
                    .clk         (clk),
                    .enable      (write_enable[slot]),
                    .scan_enable (scan_enable),
                    .d           (bank1_write_data),
                    .q           (bank1_entries[(slot / 2)*WIDTH +: WIDTH])
                );
            end
        end
    endgenerate

    // oldest slices after this edge
    wire [4:0] remaining;
    wire [2:0] first_slice;
    wire [2:0] stored_slice0;
    wire [2:0] remaining_slice0;
    wire [2:0] remaining_slice1;

    assign remaining = count - {3'b000, from_buffer};
    assign first_slice = first_in[125:123];
    assign stored_slice0 = (bypassed == 2'd0) ? first_slice : in_lane1[125:123];
    assign remaining_slice0 = (from_buffer == 2'd0) ? oldest_slice0 : (from_buffer == 2'd1) ? oldest_slice1 : slice2;
    assign remaining_slice1 = (from_buffer == 2'd0) ? oldest_slice1 : (from_buffer == 2'd1) ? slice2 : slice3;

    always @(posedge clk) begin
        if (remaining > 5'd1) begin
            oldest_slice0 <= remaining_slice0;
            oldest_slice1 <= remaining_slice1;
        end else if (remaining == 5'd1) begin
            oldest_slice0 <= remaining_slice0;
            oldest_slice1 <= stored_slice0;
        end else begin
            oldest_slice0 <= stored_slice0;
            oldest_slice1 <= in_lane1[125:123];
        end
    end

    // pointers
    assign count_next = count + {3'b000, write_count} - {3'b000, from_buffer};

    always @(posedge clk) begin
        if (!reset_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
        end else begin
            head <= skip_first ? tail_next : head + {2'b00, from_buffer};
            tail <= tail + {2'b00, slot_count};
            count <= count_next;
        end
    end

endmodule
