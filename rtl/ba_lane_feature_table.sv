// Settings and counts of the lane's 16 local features. The written table
// takes configuration writes, and each buffer keeps its own copy of it from
// the cycle it starts filling, which is when header 0 of sample 0 is taken.
// The fill buffer's count of a feature advances one cycle after each record's
// end beat, and its origin and room are taken again at the next header 1
// beat, so every entry of a record sees the count from before that record.

module ba_lane_feature_table (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    input  logic              cfg_valid,
    input  logic [3:0]        cfg_feature,
    input  logic [10:0]       cfg_base,
    input  logic [10:0]       cfg_limit,
    input  logic              cfg_weighted,

    input  logic              swap,
    input  logic              fill_start,
    input  logic              take_header0,
    input  logic              take_header1,
    input  logic              take_end,
    input  logic              beat_error,
    input  logic [63:0]       header_lengths,
    input  logic [15:0]       overflow_event,

    output logic [15:0][9:0]  origin,
    output logic [15:0][8:0]  room,
    output logic              idle,

    output logic [15:0][8:0]  drain_base,
    output logic [15:0][10:0] drain_limit,
    output logic [15:0]       drain_weighted,
    output logic [15:0][10:0] drain_count,
    output logic [15:0]       drain_overflow,
    output logic              drain_framing
);

    logic              write_valid;
    logic [3:0]        write_feature;
    logic [8:0]        write_base;
    logic [10:0]       write_limit;
    logic              write_weighted;
    logic              write_clk;

    logic [15:0][8:0]  table_base;
    logic [15:0][10:0] table_limit;
    logic [15:0]       table_weighted;

    logic [15:0][8:0]  fill_base;
    logic [15:0][10:0] fill_limit;
    logic [15:0]       fill_weighted;
    logic [15:0][10:0] fill_count;
    logic [15:0]       fill_overflow;
    logic              fill_framing;
    logic              fill_copy_clk;
    logic              drain_copy_clk;

    logic [15:0][7:0]  record_length;
    logic [63:0]       low_length;
    logic [63:0]       high_length;
    logic              low_length_clk;
    logic              high_length_clk;
    logic              count_step;
    logic              origin_clk;

    // Configuration register at the pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= cfg_valid;
        end
    end

    ba_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (cfg_valid),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_feature  <= cfg_feature;
        write_base     <= cfg_base[10:2];
        write_limit    <= cfg_limit;
        write_weighted <= cfg_weighted;
    end

    // Written table, 64 entries a feature after reset
    for (genvar g = 0; g < 16; g++) begin : g_table
        logic        table_clk;
        logic [8:0]  base;
        logic [10:0] limit;
        logic        weighted;

        ba_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (write_valid && write_feature == 4'(g))),
            .test_enable (test_enable),
            .gated_clk   (table_clk)
        );

        always_ff @(posedge table_clk) begin
            if (!rst_n) begin
                base     <= 9'(16 * g);
                limit    <= 11'(64 * g + 64);
                weighted <= 1'b0;
            end else begin
                base     <= write_base;
                limit    <= write_limit;
                weighted <= write_weighted;
            end
        end

        assign table_base[g]     = base;
        assign table_limit[g]    = limit;
        assign table_weighted[g] = weighted;
    end

    // Fill buffer copy
    // The copy takes the table as it stood before the loading edge, so a
    // write that lands in the same cycle is left for the next sub-batch.
    ba_clock_gate u_fill_copy_gate (
        .clk         (clk),
        .enable      (fill_start),
        .test_enable (test_enable),
        .gated_clk   (fill_copy_clk)
    );

    always_ff @(posedge fill_copy_clk) begin
        fill_base     <= table_base;
        fill_limit    <= table_limit;
        fill_weighted <= table_weighted;
    end

    // Lengths of the current record
    ba_clock_gate u_low_length_gate (
        .clk         (clk),
        .enable      (take_header0),
        .test_enable (test_enable),
        .gated_clk   (low_length_clk)
    );

    ba_clock_gate u_high_length_gate (
        .clk         (clk),
        .enable      (take_header1),
        .test_enable (test_enable),
        .gated_clk   (high_length_clk)
    );

    always_ff @(posedge low_length_clk) begin
        low_length <= header_lengths;
    end

    always_ff @(posedge high_length_clk) begin
        high_length <= header_lengths;
    end

    assign record_length = {high_length, low_length};

    // Running counts of the fill buffer
    // A count saturates at 1024, which already places every later entry
    // at or above the end of the buffer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_step <= 1'b0;
        end else begin
            count_step <= take_end;
        end
    end

    for (genvar g = 0; g < 16; g++) begin : g_count
        logic [10:0] sum;

        assign sum = fill_count[g] + {3'b000, record_length[g]};

        always_ff @(posedge clk) begin
            if (!rst_n || swap) begin
                fill_count[g] <= '0;
            end else if (count_step) begin
                fill_count[g] <= sum[10] ? 11'd1024 : sum;
            end
        end
    end

    assign idle = !count_step;

    // Error flags of the fill buffer
    always_ff @(posedge clk) begin
        if (!rst_n || swap) begin
            fill_overflow <= '0;
            fill_framing  <= 1'b0;
        end else begin
            fill_overflow <= fill_overflow | overflow_event;
            fill_framing  <= fill_framing || (take_end && beat_error);
        end
    end

    // Origin and room for the record
    ba_clock_gate u_origin_gate (
        .clk         (clk),
        .enable      (take_header1),
        .test_enable (test_enable),
        .gated_clk   (origin_clk)
    );

    for (genvar g = 0; g < 16; g++) begin : g_origin
        logic [11:0] start;
        logic [10:0] end_address;
        logic [12:0] space;

        assign start       = {1'b0, fill_base[g], 2'b00} + {1'b0, fill_count[g]};
        assign end_address = fill_limit[g][10] ? 11'd1024 : fill_limit[g];
        assign space       = {2'b00, end_address} - {1'b0, start};

        always_ff @(posedge origin_clk) begin
            origin[g] <= start[9:0];
            if (space[12]) begin
                room[g] <= '0;
            end else if (space[11:8] != '0) begin
                room[g] <= 9'd256;
            end else begin
                room[g] <= space[8:0];
            end
        end
    end

    // Copy of the filled buffer for the drain
    ba_clock_gate u_drain_copy_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (test_enable),
        .gated_clk   (drain_copy_clk)
    );

    always_ff @(posedge drain_copy_clk) begin
        drain_base     <= fill_base;
        drain_limit    <= fill_limit;
        drain_weighted <= fill_weighted;
        drain_count    <= fill_count;
        drain_overflow <= fill_overflow;
        drain_framing  <= fill_framing;
    end

endmodule
