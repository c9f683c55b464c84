// Egress merge of the four lane drain streams. Each lane's stream enters a
// skid stage, and a round robin takes one beat a cycle from the lanes that
// still have beats of the current sub-batch into the output stage at the
// egress pins. A lane whose batch-last beat has passed waits until all four
// have passed theirs, so two sub-batches never mix, and the fourth one's
// batch-last beat is the egress batch-last beat.

module ba_hub_merge (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    // Drain ports, lane l in element l
    input  logic [3:0]        drain_valid,
    output logic [3:0]        drain_ready,
    input  logic [3:0][255:0] drain_data,
    input  logic [3:0][3:0]   drain_feature,
    input  logic [3:0][1:0]   drain_kind,
    input  logic [3:0]        drain_last,
    input  logic [3:0]        drain_error,
    input  logic [3:0]        drain_batch_last,

    // Egress port
    output logic              egress_valid,
    input  logic              egress_ready,
    output logic [255:0]      egress_data,
    output logic [5:0]        egress_feature,
    output logic [1:0]        egress_kind,
    output logic              egress_last,
    output logic              egress_error,
    output logic              egress_batch_last,

    // Sub-batch delivered
    output logic              delivered_event
);

    localparam int LANE_WIDTH = 256 + 4 + 2 + 1 + 1 + 1;
    localparam int OUT_WIDTH  = 256 + 6 + 2 + 1 + 1 + 1;

    // Lane input stages
    logic [3:0]                 lane_valid;
    logic [3:0]                 lane_take;
    logic [3:0]                 lane_in_ready;
    logic [3:0][LANE_WIDTH-1:0] lane_beat;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        ba_skid #(
            .WIDTH (LANE_WIDTH)
        ) u_stage (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .in_valid    (drain_valid[lane]),
            .in_ready    (lane_in_ready[lane]),
            .in_data     ({drain_batch_last[lane],
                           drain_error[lane],
                           drain_last[lane],
                           drain_kind[lane],
                           drain_feature[lane],
                           drain_data[lane]}),
            .out_valid   (lane_valid[lane]),
            .out_ready   (lane_take[lane]),
            .out_data    (lane_beat[lane])
        );
    end

    assign drain_ready = lane_in_ready & {4{rst_n}};

    // Round robin over lanes still in the current sub-batch
    logic [3:0] batch_done;
    logic [1:0] next_lane;
    logic [3:0] eligible;
    logic [3:0] grant;
    logic       any_eligible;
    logic       out_in_ready;

    assign eligible     = lane_valid & ~batch_done;
    assign any_eligible = |eligible;

    always_comb begin
        logic [1:0] candidate;
        grant = 4'b0000;
        for (int i = 3; i >= 0; i--) begin
            candidate = next_lane + 2'(i);
            if (eligible[candidate]) begin
                grant = 4'b0001 << candidate;
            end
        end
    end

    assign lane_take = grant & {4{out_in_ready}};

    // Selected beat
    logic [LANE_WIDTH-1:0] chosen;
    logic [1:0]            chosen_lane;
    logic                  chosen_batch_last;
    logic                  others_done;

    always_comb begin
        chosen      = '0;
        chosen_lane = 2'd0;
        others_done = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (grant[lane]) begin
                chosen      = chosen | lane_beat[lane];
                chosen_lane = chosen_lane | 2'(lane);
                others_done = others_done | (&(batch_done | (4'b0001 << lane)));
            end
        end
    end

    assign chosen_batch_last = chosen[LANE_WIDTH-1];

    // Batch boundary and pointer
    logic [3:0] batch_last_taken;

    assign batch_last_taken = lane_take & {4{chosen_batch_last}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            batch_done <= 4'b0000;
            next_lane  <= 2'd0;
        end else begin
            if (|batch_last_taken) begin
                if (others_done) begin
                    batch_done <= 4'b0000;
                end else begin
                    batch_done <= batch_done | batch_last_taken;
                end
            end
            if (|lane_take) begin
                next_lane <= chosen_lane + 2'd1;
            end
        end
    end

    // Output stage at the egress pins
    logic                 out_valid;
    logic [OUT_WIDTH-1:0] out_beat;

    ba_skid #(
        .WIDTH        (OUT_WIDTH),
        .READY_AT_PIN (1'b1)
    ) u_egress (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (any_eligible),
        .in_ready    (out_in_ready),
        .in_data     ({chosen_batch_last && others_done,
                       chosen[LANE_WIDTH-2:256],
                       chosen_lane,
                       chosen[255:0]}),
        .out_valid   (out_valid),
        .out_ready   (egress_ready),
        .out_data    (out_beat)
    );

    // The flags, kind and feature read 0 without a beat, because the payload
    // registers have no reset and these must never be unknown after reset
    assign egress_valid      = out_valid && rst_n;
    assign egress_batch_last = out_beat[OUT_WIDTH-1] && out_valid;
    assign egress_error      = out_beat[OUT_WIDTH-2] && out_valid;
    assign egress_last       = out_beat[OUT_WIDTH-3] && out_valid;
    assign egress_kind       = out_beat[OUT_WIDTH-4 -: 2] & {2{out_valid}};
    assign egress_feature    = out_beat[OUT_WIDTH-6 -: 6] & {6{out_valid}};
    assign egress_data       = out_beat[255:0];

    // Sub-batch delivered event
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delivered_event <= 1'b0;
        end else begin
            delivered_event <= egress_valid && egress_ready && egress_batch_last;
        end
    end

endmodule
