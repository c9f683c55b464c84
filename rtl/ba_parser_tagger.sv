// Tagger. Slot s of entry beat b has index i = 4b + s. Its feature is the
// number of prefix sums at or below i, so empty features are skipped, and k
// is i less the sum before that feature. The compare register keeps the
// thermometers of the four indices against all 64 sums, the select register
// the encoded feature and the sum before it, and k is formed on the way to
// the output register.

module ba_parser_tagger (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              advance,

    input  logic [63:0][13:0] sums,

    input  logic              framed_valid,
    input  logic              framed_header0,
    input  logic              framed_header1,
    input  logic              framed_entry,
    input  logic              framed_end,
    input  logic              framed_error,
    input  logic [11:0]       framed_beat,
    input  logic [255:0]      framed_data,

    output logic              compare_valid,
    output logic              compare_header0,
    output logic              compare_header1,

    output logic              tag_valid,
    output logic              tag_header0,
    output logic              tag_header1,
    output logic              tag_end,
    output logic              tag_error,
    output logic [3:0]        tag_slot_valid,
    output logic [23:0]       tag_slot_feature,
    output logic [31:0]       tag_slot_index,
    output logic [255:0]      tag_data
);

    logic [13:0]      entry_total;
    logic [11:0]      next_beat;
    logic             short_record;
    logic [63:0]      quarter_below;
    logic [63:0]      quarter_equal;
    logic [3:0][63:0] reach;
    logic [3:0]       slot_valid;

    logic             compare_end;
    logic             compare_error;
    logic [3:0]       compare_slot_valid;
    logic [5:0]       compare_beat;
    logic [255:0]     compare_data;
    logic [3:0][63:0] compare_reach;
    logic             compare_clk;

    logic [3:0][63:1] first_above;
    logic [3:0][5:0]  feature;
    logic [3:0][7:0]  previous_sum;

    logic             select_valid;
    logic             select_header0;
    logic             select_header1;
    logic             select_end;
    logic             select_error;
    logic [3:0]       select_slot_valid;
    logic [5:0]       select_beat;
    logic [255:0]     select_data;
    logic [3:0][5:0]  select_feature;
    logic [3:0][7:0]  select_previous;
    logic             select_clk;

    // Short record: ingress_last before the last entry beat
    assign entry_total  = sums[63];
    assign next_beat    = framed_beat + 12'd1;
    assign short_record = framed_entry && framed_end && (entry_total > {next_beat, 2'b00});

    // Index against every prefix sum, a quarter at a time
    always_comb begin
        for (int x = 0; x < 64; x++) begin
            quarter_below[x] = sums[x][13:2] < framed_beat;
            quarter_equal[x] = sums[x][13:2] == framed_beat;
            for (int s = 0; s < 4; s++) begin
                reach[s][x] = quarter_below[x] || (quarter_equal[x] && (sums[x][1:0] <= 2'(s)));
            end
        end
        for (int s = 0; s < 4; s++) begin
            slot_valid[s] = framed_entry && !reach[s][63];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else if (advance) begin
            compare_valid <= framed_valid;
        end
    end

    ba_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (advance && framed_valid),
        .test_enable (test_enable),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        compare_header0    <= framed_header0;
        compare_header1    <= framed_header1;
        compare_end        <= framed_end;
        compare_error      <= framed_error || short_record;
        compare_slot_valid <= slot_valid;
        compare_beat       <= framed_beat[5:0];
        compare_data       <= framed_data;
        compare_reach      <= reach;
    end

    // Feature encode and the sum before it. The sums are read a cycle after the
    // compare, which is safe because they change only as a header leaves the
    // compare register, and every header ahead of this beat has already left.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int x = 1; x < 64; x++) begin
                first_above[s][x] = compare_reach[s][x - 1] && !compare_reach[s][x];
            end
        end
        for (int s = 0; s < 4; s++) begin
            feature[s]      = 6'd0;
            previous_sum[s] = 8'd0;
            for (int x = 1; x < 64; x++) begin
                feature[s]      = feature[s] | (first_above[s][x] ? 6'(x) : 6'd0);
                previous_sum[s] = previous_sum[s] | (first_above[s][x] ? sums[x - 1][7:0] : 8'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else if (advance) begin
            select_valid <= compare_valid;
        end
    end

    ba_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (advance && compare_valid),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_header0    <= compare_header0;
        select_header1    <= compare_header1;
        select_end        <= compare_end;
        select_error      <= compare_error;
        select_slot_valid <= compare_slot_valid;
        select_beat       <= compare_beat;
        select_data       <= compare_data;
        select_feature    <= feature;
        select_previous   <= previous_sum;
    end

    // Index within the feature's run, zero on idle slots
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            tag_slot_feature[6 * s +: 6] = select_slot_valid[s] ? select_feature[s] : 6'd0;
            tag_slot_index[8 * s +: 8]   = select_slot_valid[s] ? {select_beat, 2'(s)} - select_previous[s] : 8'd0;
        end
    end

    assign tag_valid      = select_valid;
    assign tag_header0    = select_header0;
    assign tag_header1    = select_header1;
    assign tag_end        = select_end;
    assign tag_error      = select_error;
    assign tag_slot_valid = select_slot_valid;
    assign tag_data       = select_data;

endmodule
