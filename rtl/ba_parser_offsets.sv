// Offset unit: the inclusive prefix sums of a record's 64 lengths. A header's
// 32 lengths pass a five-level prefix network, two levels while the header is
// in the input register, two in the framing register and the last in the
// compare register, where sum 31 is added for header 1. Both headers share
// the network because they pass a cycle apart.

module ba_parser_offsets (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    input  logic              header_load,
    input  logic [255:0]      header_data,

    input  logic              middle_load,
    input  logic              lower_load,
    input  logic              upper_load,

    output logic [63:0][13:0] sums
);

    logic [31:0][7:0]  lengths;
    logic [31:0][9:0]  pair_scan;
    logic [31:0][9:0]  quad_scan;
    logic [31:0][9:0]  quad_sums;
    logic [31:0][11:0] octet_scan;
    logic [31:0][11:0] sixteen_scan;
    logic [31:0][11:0] sixteen_sums;
    logic [13:0]       base;
    logic [31:0][13:0] half_sums;
    logic [31:0][12:0] lower_sums;
    logic [31:0][13:0] upper_sums;
    logic              quad_clk;
    logic              sixteen_clk;
    logic              lower_clk;
    logic              upper_clk;

    assign lengths = header_data;

    // Levels 1 and 2 from the input register
    always_comb begin
        for (int x = 0; x < 32; x++) begin
            pair_scan[x] = 10'(lengths[x]);
            if (x[0]) begin
                pair_scan[x] = 10'(lengths[x]) + 10'(lengths[x - 1]);
            end
        end
        for (int x = 0; x < 32; x++) begin
            quad_scan[x] = pair_scan[x];
            if (x[1]) begin
                quad_scan[x] = pair_scan[x] + pair_scan[(x & ~1) - 1];
            end
        end
    end

    ba_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (test_enable),
        .gated_clk   (quad_clk)
    );

    // Each register is as wide as its sum can grow, so no bit is constant
    for (genvar x = 0; x < 32; x++) begin : g_quad
        localparam int COUNT = x % 4 + 1;
        localparam int WIDTH = (COUNT == 1) ? 8 : (COUNT == 2) ? 9 : 10;

        logic [WIDTH-1:0] value;

        always_ff @(posedge quad_clk) begin
            value <= quad_scan[x][WIDTH-1:0];
        end

        assign quad_sums[x] = 10'(value);
    end

    // Levels 3 and 4 from the framing register
    always_comb begin
        for (int x = 0; x < 32; x++) begin
            octet_scan[x] = 12'(quad_sums[x]);
            if (x[2]) begin
                octet_scan[x] = 12'(quad_sums[x]) + 12'(quad_sums[(x & ~3) - 1]);
            end
        end
        for (int x = 0; x < 32; x++) begin
            sixteen_scan[x] = octet_scan[x];
            if (x[3]) begin
                sixteen_scan[x] = octet_scan[x] + octet_scan[(x & ~7) - 1];
            end
        end
    end

    ba_clock_gate u_sixteen_gate (
        .clk         (clk),
        .enable      (middle_load),
        .test_enable (test_enable),
        .gated_clk   (sixteen_clk)
    );

    for (genvar x = 0; x < 32; x++) begin : g_sixteen
        localparam int COUNT = x % 16 + 1;
        localparam int WIDTH = (COUNT == 1) ? 8 : (COUNT == 2) ? 9 : (COUNT <= 4) ? 10 : (COUNT <= 8) ? 11 : 12;

        logic [WIDTH-1:0] value;

        always_ff @(posedge sixteen_clk) begin
            value <= sixteen_scan[x][WIDTH-1:0];
        end

        assign sixteen_sums[x] = 12'(value);
    end

    // Sum 31 for header 1, zero for header 0. It is kept in a register of its
    // own because the select would sit in front of every adder of the last level.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base <= 14'd0;
        end else if (lower_load) begin
            base <= half_sums[31];
        end else if (upper_load) begin
            base <= 14'd0;
        end
    end

    // Level 5 and sum 31 from the compare register
    always_comb begin
        for (int x = 0; x < 32; x++) begin
            half_sums[x] = base + 14'(sixteen_sums[x]);
            if (x[4]) begin
                half_sums[x] = base + 14'(sixteen_sums[x]) + 14'(sixteen_sums[15]);
            end
        end
    end

    ba_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (lower_load),
        .test_enable (test_enable),
        .gated_clk   (lower_clk)
    );

    ba_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (upper_load),
        .test_enable (test_enable),
        .gated_clk   (upper_clk)
    );

    always_ff @(posedge lower_clk) begin
        for (int x = 0; x < 32; x++) begin
            lower_sums[x] <= half_sums[x][12:0];
        end
    end

    always_ff @(posedge upper_clk) begin
        upper_sums <= half_sums;
    end

    always_comb begin
        for (int x = 0; x < 32; x++) begin
            sums[x]      = {1'b0, lower_sums[x]};
            sums[32 + x] = upper_sums[x];
        end
    end

endmodule
