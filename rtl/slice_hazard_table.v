module slice_hazard_table #(
    parameter ENTRIES = 16,
    parameter ENTRY_BITS = 4
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_enable,
    input  wire [9:0]            lookup_index,
    input  wire                  lookup_use,
    output wire                  lookup_hit,
    output reg  [ENTRY_BITS-1:0] lookup_entry,
    output wire                  table_full,
    input  wire                  update_valid,
    input  wire [ENTRY_BITS-1:0] update_entry,
    input  wire [109:0]          update_pair,
    input  wire                  update_uncorrectable,
    input  wire [ENTRY_BITS-1:0] read_entry,
    output wire [109:0]          read_pair,
    output wire                  read_pair_valid,
    output wire                  read_uncorrectable
);

    wire [ENTRIES-1:0]         hit;
    wire [ENTRIES-1:0]         idle;
    wire [ENTRIES-1:0]         victim;
    wire [ENTRIES-1:0]         selected;
    wire [ENTRIES-1:0]         used;
    wire [ENTRIES*ENTRIES-1:0] beats;
    wire [ENTRIES*110-1:0]     pairs;
    wire [ENTRIES-1:0]         pair_valid;
    wire [ENTRIES-1:0]         uncorrectable;

    // lookup
    assign lookup_hit = |hit;
    assign table_full = ~|idle;
    assign selected = lookup_hit ? hit : victim;
    assign used = {ENTRIES{lookup_use}} & selected;

    integer position;
    always @* begin
        lookup_entry = {ENTRY_BITS{1'b0}};
        for (position = 0; position < ENTRIES; position = position + 1)
            if (selected[position])
                lookup_entry = lookup_entry | position[ENTRY_BITS-1:0];
    end

    genvar entry;
    genvar other;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam [ENTRY_BITS-1:0] NUMBER = entry;
            wire        allocate;
            wire        updated;
            wire        pair_clk;
            reg         valid;
            reg  [2:0]  count;
            reg  [9:0]  index;
            reg         sum_valid;
            reg         sum_uncorrectable;
            reg  [109:0] sum;

            assign hit[entry] = valid && index == lookup_index;
            assign idle[entry] = count == 3'd0;
            assign allocate = used[entry] & ~lookup_hit;
            assign updated = update_valid && update_entry == NUMBER;

            // Invalid entries are never used, so they stay older than every
            // valid one and the least recently used pick takes them first.
            assign beats[entry*ENTRIES + entry] = 1'b1;
            assign victim[entry] = idle[entry] & &beats[entry*ENTRIES +: ENTRIES];

            always @(posedge clk) begin
                if (!reset_n)
                    valid <= 1'b0;
                else if (allocate)
                    valid <= 1'b1;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    count <= 3'd0;
                else if (used[entry] && !updated)
                    count <= count + 3'd1;
                else if (updated && !used[entry])
                    count <= count - 3'd1;
            end

            always @(posedge clk) begin
                if (allocate)
                    index <= lookup_index;
            end

            always @(posedge clk) begin
                if (allocate) begin
                    sum_valid <= 1'b0;
                    sum_uncorrectable <= 1'b0;
                end else if (updated) begin
                    sum_valid <= 1'b1;
                    sum_uncorrectable <= update_uncorrectable;
                end
            end

            clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (updated),
                .scan_enable (scan_enable),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk)
                sum <= update_pair;

            assign pairs[entry*110 +: 110] = sum;
            assign pair_valid[entry] = sum_valid;
            assign uncorrectable[entry] = sum_uncorrectable;

            // use age, one bit per pair of entries, set while the lower
            // numbered entry is the less recently used of the two
            for (other = entry + 1; other < ENTRIES; other = other + 1) begin : g_age
                reg older;

                always @(posedge clk) begin
                    if (!reset_n)
                        older <= 1'b1;
                    else if (used[entry])
                        older <= 1'b0;
                    else if (used[other])
                        older <= 1'b1;
                end

                assign beats[entry*ENTRIES + other] = ~idle[other] | older;
                assign beats[other*ENTRIES + entry] = ~idle[entry] | ~older;
            end
        end
    endgenerate

    // read port for the correction stage
    assign read_pair = pairs[read_entry*110 +: 110];
    assign read_pair_valid = pair_valid[read_entry];
    assign read_uncorrectable = uncorrectable[read_entry];

endmodule
