// Core-side register block. The bridge hands it one access at a time as a
// one-cycle perform strobe with a word address, and samples the read data in
// that cycle. It keeps the master copy of the FEATURE table for readback, and
// forwards each FEATURE write as one configuration write to the owning lane
// through two register stages. Status events from the hub and the lanes set
// the sticky W1C bits.

module ba_core_regs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // Access from the bridge
    input  logic             perform,
    input  logic [9:0]       word_address,
    input  logic             write,
    input  logic [31:0]      write_data,
    output logic [31:0]      read_data,

    // Status events
    input  logic             framing_event,
    input  logic             delivered_event,
    input  logic [3:0][15:0] lane_overflow,

    // Interrupt level, registered for the fabric synchroniser
    output logic             irq_level,

    // Configuration writes, lane l in element l
    output logic [3:0]       cfg_valid,
    output logic [3:0]       cfg_feature,
    output logic [10:0]      cfg_base,
    output logic [10:0]      cfg_limit,
    output logic             cfg_weighted
);

    // Word addresses
    localparam logic [9:0] IRQ_STATUS_WORD  = 10'h008;
    localparam logic [9:0] IRQ_ENABLE_WORD  = 10'h009;
    localparam logic [9:0] BATCH_COUNT_WORD = 10'h00A;
    localparam logic [9:0] OVERFLOW_LO_WORD = 10'h00C;
    localparam logic [9:0] OVERFLOW_HI_WORD = 10'h00D;

    logic       write_strobe;
    logic       feature_hit;
    logic [5:0] feature_index;

    assign write_strobe  = perform && write;
    assign feature_hit   = (word_address[9:6] == 4'd1);
    assign feature_index = word_address[5:0];

    // Registered status events
    logic        framing_seen;
    logic        delivered_seen;
    logic [63:0] overflow_seen;
    logic [63:0] overflow_map;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int g = 0; g < 16; g++) begin
                overflow_map[4*g + lane] = lane_overflow[lane][g];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framing_seen   <= 1'b0;
            delivered_seen <= 1'b0;
            overflow_seen  <= '0;
        end else begin
            framing_seen   <= framing_event;
            delivered_seen <= delivered_event;
            overflow_seen  <= overflow_map;
        end
    end

    // Status, enable and batch count
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [15:0] batch_count;
    logic [63:0] overflow;
    logic [2:0]  status_set;
    logic [2:0]  status_clear;
    logic [63:0] overflow_clear;

    assign status_set   = {delivered_seen, |overflow_seen, framing_seen};
    assign status_clear = (write_strobe && word_address == IRQ_STATUS_WORD) ? write_data[2:0] : 3'b000;

    assign overflow_clear[31:0]  = (write_strobe && word_address == OVERFLOW_LO_WORD) ? write_data : 32'd0;
    assign overflow_clear[63:32] = (write_strobe && word_address == OVERFLOW_HI_WORD) ? write_data : 32'd0;

    // A set and a clear of one bit in the same cycle leave it set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_status  <= 3'b000;
            irq_enable  <= 3'b000;
            batch_count <= 16'd0;
            overflow    <= '0;
            irq_level   <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~status_clear) | status_set;
            overflow   <= (overflow & ~overflow_clear) | overflow_seen;
            if (write_strobe && word_address == IRQ_ENABLE_WORD) begin
                irq_enable <= write_data[2:0];
            end
            if (delivered_seen) begin
                batch_count <= batch_count + 16'd1;
            end
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // Feature table, base bits 1:0 are always zero
    logic [63:0][8:0]  feature_base;
    logic [63:0][10:0] feature_limit;
    logic [63:0]       feature_weighted;

    for (genvar f = 0; f < 64; f++) begin : g_feature
        localparam logic [8:0]  RESET_BASE  = 9'(16 * (f / 4));
        localparam logic [10:0] RESET_LIMIT = 11'(64 * (f / 4) + 64);

        logic load;
        logic feature_clk;

        // The gate also opens in reset so that the table takes its reset value
        assign load = !rst_n || (write_strobe && feature_hit && feature_index == 6'(f));

        ba_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (feature_clk)
        );

        logic [8:0]  base;
        logic [10:0] limit;
        logic        weighted;

        always_ff @(posedge feature_clk) begin
            if (!rst_n) begin
                base     <= RESET_BASE;
                limit    <= RESET_LIMIT;
                weighted <= 1'b0;
            end else begin
                base     <= write_data[10:2];
                limit    <= write_data[26:16];
                weighted <= write_data[31];
            end
        end

        assign feature_base[f]     = base;
        assign feature_limit[f]    = limit;
        assign feature_weighted[f] = weighted;
    end

    // Read multiplexer
    always_comb begin
        read_data = 32'd0;
        if (feature_hit) begin
            read_data[10:2]  = feature_base[feature_index];
            read_data[26:16] = feature_limit[feature_index];
            read_data[31]    = feature_weighted[feature_index];
        end else begin
            case (word_address)
                IRQ_STATUS_WORD:  read_data[2:0]  = irq_status;
                IRQ_ENABLE_WORD:  read_data[2:0]  = irq_enable;
                BATCH_COUNT_WORD: read_data[15:0] = batch_count;
                OVERFLOW_LO_WORD: read_data       = overflow[31:0];
                OVERFLOW_HI_WORD: read_data       = overflow[63:32];
                default:          read_data       = 32'd0;
            endcase
        end
    end

    // Configuration pipeline, stage 1
    logic        stage_valid;
    logic [5:0]  stage_feature;
    logic [8:0]  stage_base;
    logic [10:0] stage_limit;
    logic        stage_weighted;
    logic        stage_load;
    logic        stage_clk;

    assign stage_load = write_strobe && feature_hit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= stage_load;
        end
    end

    ba_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_feature  <= feature_index;
        stage_base     <= write_data[10:2];
        stage_limit    <= write_data[26:16];
        stage_weighted <= write_data[31];
    end

    // Configuration pipeline, stage 2 at the lane ports
    logic       cfg_clk;
    logic [8:0] cfg_base_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 4'b0000;
        end else begin
            cfg_valid <= {4{stage_valid}} & (4'b0001 << stage_feature[1:0]);
        end
    end

    ba_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (stage_valid),
        .test_enable (test_enable),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        cfg_feature   <= stage_feature[5:2];
        cfg_base_word <= stage_base;
        cfg_limit     <= stage_limit;
        cfg_weighted  <= stage_weighted;
    end

    assign cfg_base = {cfg_base_word, 2'b00};

endmodule
