// Scatter crossbar from the parser's tag port to the four lanes. Every tag
// beat is offered to all four lane skid stages at once and is taken only when
// all four have room, so each lane sees every header and every record end.
// A lane gets the valid bits of the slots whose feature it owns (feature mod 4
// equals the lane number), and in header beats its eight lengths.

module ba_hub_scatter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    // Tag port from the parser
    input  logic              tag_valid,
    output logic              tag_ready,
    input  logic              tag_header0,
    input  logic              tag_header1,
    input  logic              tag_end,
    input  logic              tag_error,
    input  logic [3:0]        tag_slot_valid,
    input  logic [23:0]       tag_slot_feature,
    input  logic [31:0]       tag_slot_index,
    input  logic [255:0]      tag_data,

    // Scatter ports, lane l in element l
    output logic [3:0]        scatter_valid,
    input  logic [3:0]        scatter_ready,
    output logic [3:0]        scatter_header0,
    output logic [3:0]        scatter_header1,
    output logic [3:0]        scatter_end,
    output logic [3:0]        scatter_error,
    output logic [3:0][3:0]   scatter_slot_valid,
    output logic [3:0][15:0]  scatter_slot_feature,
    output logic [3:0][31:0]  scatter_slot_index,
    output logic [3:0][191:0] scatter_data,

    // Framing error seen on a record end
    output logic              framing_event
);

    localparam int LANE_WIDTH = 4 + 4 + 16 + 32 + 192;

    logic [3:0] stage_ready;
    logic       all_ready;
    logic       tag_fire;

    // Shared handshake
    assign all_ready = &stage_ready;
    assign tag_ready = all_ready && rst_n;
    assign tag_fire  = tag_valid && tag_ready;

    // Slot fields shared by all lanes
    logic [3:0][3:0] local_feature;
    logic [191:0]    entry_data;
    logic            header;

    assign header = tag_header0 || tag_header1;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            local_feature[s]       = tag_slot_feature[6*s+2 +: 4];
            entry_data[48*s +: 48] = tag_data[64*s +: 48];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [3:0]            slot_valid;
        logic [63:0]           lengths;
        logic [LANE_WIDTH-1:0] stage_in;
        logic [LANE_WIDTH-1:0] stage_out;

        // Slots owned by this lane
        always_comb begin
            for (int s = 0; s < 4; s++) begin
                slot_valid[s] = tag_slot_valid[s] && (tag_slot_feature[6*s +: 2] == 2'(lane));
            end
        end

        // Byte 4j+lane of a header beat is local feature 8h+j
        always_comb begin
            for (int j = 0; j < 8; j++) begin
                lengths[8*j +: 8] = tag_data[32*j + 8*lane +: 8];
            end
        end

        // The lengths replace only the low 64 bits, the lane ignores the rest
        assign stage_in = {tag_header0,
                           tag_header1,
                           tag_end,
                           tag_error,
                           slot_valid,
                           local_feature,
                           tag_slot_index,
                           entry_data[191:64],
                           header ? lengths : entry_data[63:0]};

        ba_skid #(
            .WIDTH (LANE_WIDTH)
        ) u_stage (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .in_valid    (tag_valid && all_ready),
            .in_ready    (stage_ready[lane]),
            .in_data     (stage_in),
            .out_valid   (scatter_valid[lane]),
            .out_ready   (scatter_ready[lane]),
            .out_data    (stage_out)
        );

        assign scatter_header0[lane]      = stage_out[LANE_WIDTH-1];
        assign scatter_header1[lane]      = stage_out[LANE_WIDTH-2];
        assign scatter_end[lane]          = stage_out[LANE_WIDTH-3];
        assign scatter_error[lane]        = stage_out[LANE_WIDTH-4];
        assign scatter_slot_valid[lane]   = stage_out[LANE_WIDTH-5 -: 4];
        assign scatter_slot_feature[lane] = stage_out[LANE_WIDTH-9 -: 16];
        assign scatter_slot_index[lane]   = stage_out[LANE_WIDTH-25 -: 32];
        assign scatter_data[lane]         = stage_out[191:0];
    end

    // Framing error event
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framing_event <= 1'b0;
        end else begin
            framing_event <= tag_fire && tag_end && tag_error;
        end
    end

endmodule
