// Parser partition. Each ingress beat passes the input register, the framing,
// compare and select registers and the output register, so its tag beat
// leaves four cycles after the beat was taken. The first entry beat of a
// record may wait one cycle in the input register for the upper prefix sums.
// The offset unit keeps one set of sums, which changes only as a header leaves
// the compare register, after the previous record's last beat has read it.

module ba_parser (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         ingress_valid,
    output logic         ingress_ready,
    input  logic [255:0] ingress_data,
    input  logic         ingress_last,

    output logic         tag_valid,
    input  logic         tag_ready,
    output logic         tag_header0,
    output logic         tag_header1,
    output logic         tag_end,
    output logic         tag_error,
    output logic [3:0]   tag_slot_valid,
    output logic [23:0]  tag_slot_feature,
    output logic [31:0]  tag_slot_index,
    output logic [255:0] tag_data
);

    localparam int TAG_WIDTH = 320;

    logic                 rst_n;
    logic                 unused_scan;

    logic                 input_ready;
    logic                 beat_valid;
    logic                 beat_ready;
    logic                 beat_last;
    logic [255:0]         beat_data;

    logic                 advance;
    logic                 header_load;
    logic [63:0][13:0]    sums;

    logic                 framed_valid;
    logic                 framed_header0;
    logic                 framed_header1;
    logic                 framed_entry;
    logic                 framed_end;
    logic                 framed_error;
    logic [11:0]          framed_beat;
    logic [255:0]         framed_data;

    logic                 compare_valid;
    logic                 compare_header0;
    logic                 compare_header1;

    logic                 result_valid;
    logic                 result_header0;
    logic                 result_header1;
    logic                 result_end;
    logic                 result_error;
    logic [3:0]           result_slot_valid;
    logic [23:0]          result_slot_feature;
    logic [31:0]          result_slot_index;
    logic [255:0]         result_data;

    logic                 output_valid;
    logic [TAG_WIDTH-1:0] output_data;

    // Scan chains are stitched in the layout
    assign scan_out    = 8'd0;
    assign unused_scan = ^scan_in;

    ba_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // Input register
    ba_skid #(
        .WIDTH (257)
    ) u_ingress (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (ingress_valid),
        .in_ready    (input_ready),
        .in_data     ({ingress_last, ingress_data}),
        .out_valid   (beat_valid),
        .out_ready   (beat_ready),
        .out_data    ({beat_last, beat_data})
    );

    assign ingress_ready = input_ready && rst_n;

    ba_parser_framing u_framing (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .advance        (advance),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_last      (beat_last),
        .beat_data      (beat_data),
        .entry_total    (sums[63]),
        .header_load    (header_load),
        .framed_valid   (framed_valid),
        .framed_header0 (framed_header0),
        .framed_header1 (framed_header1),
        .framed_entry   (framed_entry),
        .framed_end     (framed_end),
        .framed_error   (framed_error),
        .framed_beat    (framed_beat),
        .framed_data    (framed_data)
    );

    ba_parser_offsets u_offsets (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .header_load (header_load),
        .header_data (beat_data),
        .middle_load (advance && framed_valid && (framed_header0 || framed_header1)),
        .lower_load  (advance && compare_valid && compare_header0),
        .upper_load  (advance && compare_valid && compare_header1),
        .sums        (sums)
    );

    ba_parser_tagger u_tagger (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .advance          (advance),
        .sums             (sums),
        .framed_valid     (framed_valid),
        .framed_header0   (framed_header0),
        .framed_header1   (framed_header1),
        .framed_entry     (framed_entry),
        .framed_end       (framed_end),
        .framed_error     (framed_error),
        .framed_beat      (framed_beat),
        .framed_data      (framed_data),
        .compare_valid    (compare_valid),
        .compare_header0  (compare_header0),
        .compare_header1  (compare_header1),
        .tag_valid        (result_valid),
        .tag_header0      (result_header0),
        .tag_header1      (result_header1),
        .tag_end          (result_end),
        .tag_error        (result_error),
        .tag_slot_valid   (result_slot_valid),
        .tag_slot_feature (result_slot_feature),
        .tag_slot_index   (result_slot_index),
        .tag_data         (result_data)
    );

    // Output register, which moves the whole pipeline while it has room
    ba_skid #(
        .WIDTH        (TAG_WIDTH),
        .READY_AT_PIN (1'b1)
    ) u_tag (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (result_valid),
        .in_ready    (advance),
        .in_data     ({result_header0, result_header1, result_end, result_error, result_slot_valid,
                       result_slot_feature, result_slot_index, result_data}),
        .out_valid (output_valid),
        .out_ready (tag_ready),
        .out_data  (output_data)
    );

    assign tag_valid = output_valid && rst_n;
    assign {tag_header0, tag_header1, tag_end, tag_error, tag_slot_valid,
            tag_slot_feature, tag_slot_index, tag_data} = output_data;

endmodule
