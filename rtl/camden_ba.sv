// Camden-BA multi-hot input batch assembler. The parser tags every entry of
// the ingress records with its feature, the hub scatters each tagged beat to
// the four lanes and merges their drain streams onto the egress pins, and an
// AHB-Lite slave on fabric_clk reaches the core-side registers through a
// four-phase bridge.

module camden_ba (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,

    // Ingress
    input  logic         ingress_valid,
    output logic         ingress_ready,
    input  logic [255:0] ingress_data,
    input  logic         ingress_last,

    // Egress
    output logic         egress_valid,
    input  logic         egress_ready,
    output logic [255:0] egress_data,
    output logic [5:0]   egress_feature,
    output logic [1:0]   egress_kind,
    output logic         egress_last,
    output logic         egress_error,
    output logic         egress_batch_last,

    // AHB-Lite
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         irq,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Reset synchronisers
    logic core_reset_n;
    logic fabric_reset_n;

    ba_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    ba_reset_sync u_fabric_reset (
        .clk       (fabric_clk),
        .rst_in_n  (fabric_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_reset_n)
    );

    // Parser
    logic         tag_valid;
    logic         tag_ready;
    logic         tag_header0;
    logic         tag_header1;
    logic         tag_end;
    logic         tag_error;
    logic [3:0]   tag_slot_valid;
    logic [23:0]  tag_slot_feature;
    logic [31:0]  tag_slot_index;
    logic [255:0] tag_data;
    logic [7:0]   parser_scan_out;

    ba_parser u_parser (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:0]),
        .scan_out         (parser_scan_out),
        .ingress_valid    (ingress_valid),
        .ingress_ready    (ingress_ready),
        .ingress_data     (ingress_data),
        .ingress_last     (ingress_last),
        .tag_valid        (tag_valid),
        .tag_ready        (tag_ready),
        .tag_header0      (tag_header0),
        .tag_header1      (tag_header1),
        .tag_end          (tag_end),
        .tag_error        (tag_error),
        .tag_slot_valid   (tag_slot_valid),
        .tag_slot_feature (tag_slot_feature),
        .tag_slot_index   (tag_slot_index),
        .tag_data         (tag_data)
    );

    // Scatter to the lanes
    logic [3:0]          scatter_valid;
    logic [3:0]          scatter_ready;
    logic [3:0]          scatter_header0;
    logic [3:0]          scatter_header1;
    logic [3:0]          scatter_end;
    logic [3:0]          scatter_error;
    logic [3:0][3:0]     scatter_slot_valid;
    logic [3:0][15:0]    scatter_slot_feature;
    logic [3:0][31:0]    scatter_slot_index;
    logic [3:0][191:0]   scatter_data;
    logic                framing_event;

    ba_hub_scatter u_scatter (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .test_enable          (scan_en),
        .tag_valid            (tag_valid),
        .tag_ready            (tag_ready),
        .tag_header0          (tag_header0),
        .tag_header1          (tag_header1),
        .tag_end              (tag_end),
        .tag_error            (tag_error),
        .tag_slot_valid       (tag_slot_valid),
        .tag_slot_feature     (tag_slot_feature),
        .tag_slot_index       (tag_slot_index),
        .tag_data             (tag_data),
        .scatter_valid        (scatter_valid),
        .scatter_ready        (scatter_ready),
        .scatter_header0      (scatter_header0),
        .scatter_header1      (scatter_header1),
        .scatter_end          (scatter_end),
        .scatter_error        (scatter_error),
        .scatter_slot_valid   (scatter_slot_valid),
        .scatter_slot_feature (scatter_slot_feature),
        .scatter_slot_index   (scatter_slot_index),
        .scatter_data         (scatter_data),
        .framing_event        (framing_event)
    );

    // Lanes
    logic [3:0]          drain_valid;
    logic [3:0]          drain_ready;
    logic [3:0][255:0]   drain_data;
    logic [3:0][3:0]     drain_feature;
    logic [3:0][1:0]     drain_kind;
    logic [3:0]          drain_last;
    logic [3:0]          drain_error;
    logic [3:0]          drain_batch_last;
    logic [3:0]          cfg_valid;
    logic [3:0]          cfg_feature;
    logic [10:0]         cfg_base;
    logic [10:0]         cfg_limit;
    logic                cfg_weighted;
    logic [3:0][15:0]    status_overflow;
    logic [7:0]          lane0_scan_out;
    logic [7:0]          lane1_scan_out;
    logic [7:0]          lane2_scan_out;
    logic [7:0]          lane3_scan_out;

    ba_lane u_lane0 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (parser_scan_out),
        .scan_out             (lane0_scan_out),
        .scatter_valid        (scatter_valid[0]),
        .scatter_ready        (scatter_ready[0]),
        .scatter_header0      (scatter_header0[0]),
        .scatter_header1      (scatter_header1[0]),
        .scatter_end          (scatter_end[0]),
        .scatter_error        (scatter_error[0]),
        .scatter_slot_valid   (scatter_slot_valid[0]),
        .scatter_slot_feature (scatter_slot_feature[0]),
        .scatter_slot_index   (scatter_slot_index[0]),
        .scatter_data         (scatter_data[0]),
        .drain_valid          (drain_valid[0]),
        .drain_ready          (drain_ready[0]),
        .drain_data           (drain_data[0]),
        .drain_feature        (drain_feature[0]),
        .drain_kind           (drain_kind[0]),
        .drain_last           (drain_last[0]),
        .drain_error          (drain_error[0]),
        .drain_batch_last     (drain_batch_last[0]),
        .cfg_valid            (cfg_valid[0]),
        .cfg_feature          (cfg_feature),
        .cfg_base             (cfg_base),
        .cfg_limit            (cfg_limit),
        .cfg_weighted         (cfg_weighted),
        .status_overflow      (status_overflow[0])
    );

    ba_lane u_lane1 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (lane0_scan_out),
        .scan_out             (lane1_scan_out),
        .scatter_valid        (scatter_valid[1]),
        .scatter_ready        (scatter_ready[1]),
        .scatter_header0      (scatter_header0[1]),
        .scatter_header1      (scatter_header1[1]),
        .scatter_end          (scatter_end[1]),
        .scatter_error        (scatter_error[1]),
        .scatter_slot_valid   (scatter_slot_valid[1]),
        .scatter_slot_feature (scatter_slot_feature[1]),
        .scatter_slot_index   (scatter_slot_index[1]),
        .scatter_data         (scatter_data[1]),
        .drain_valid          (drain_valid[1]),
        .drain_ready          (drain_ready[1]),
        .drain_data           (drain_data[1]),
        .drain_feature        (drain_feature[1]),
        .drain_kind           (drain_kind[1]),
        .drain_last           (drain_last[1]),
        .drain_error          (drain_error[1]),
        .drain_batch_last     (drain_batch_last[1]),
        .cfg_valid            (cfg_valid[1]),
        .cfg_feature          (cfg_feature),
        .cfg_base             (cfg_base),
        .cfg_limit            (cfg_limit),
        .cfg_weighted         (cfg_weighted),
        .status_overflow      (status_overflow[1])
    );

    ba_lane u_lane2 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (lane1_scan_out),
        .scan_out             (lane2_scan_out),
        .scatter_valid        (scatter_valid[2]),
        .scatter_ready        (scatter_ready[2]),
        .scatter_header0      (scatter_header0[2]),
        .scatter_header1      (scatter_header1[2]),
        .scatter_end          (scatter_end[2]),
        .scatter_error        (scatter_error[2]),
        .scatter_slot_valid   (scatter_slot_valid[2]),
        .scatter_slot_feature (scatter_slot_feature[2]),
        .scatter_slot_index   (scatter_slot_index[2]),
        .scatter_data         (scatter_data[2]),
        .drain_valid          (drain_valid[2]),
        .drain_ready          (drain_ready[2]),
        .drain_data           (drain_data[2]),
        .drain_feature        (drain_feature[2]),
        .drain_kind           (drain_kind[2]),
        .drain_last           (drain_last[2]),
        .drain_error          (drain_error[2]),
        .drain_batch_last     (drain_batch_last[2]),
        .cfg_valid            (cfg_valid[2]),
        .cfg_feature          (cfg_feature),
        .cfg_base             (cfg_base),
        .cfg_limit            (cfg_limit),
        .cfg_weighted         (cfg_weighted),
        .status_overflow      (status_overflow[2])
    );

    ba_lane u_lane3 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (lane2_scan_out),
        .scan_out             (lane3_scan_out),
        .scatter_valid        (scatter_valid[3]),
        .scatter_ready        (scatter_ready[3]),
        .scatter_header0      (scatter_header0[3]),
        .scatter_header1      (scatter_header1[3]),
        .scatter_end          (scatter_end[3]),
        .scatter_error        (scatter_error[3]),
        .scatter_slot_valid   (scatter_slot_valid[3]),
        .scatter_slot_feature (scatter_slot_feature[3]),
        .scatter_slot_index   (scatter_slot_index[3]),
        .scatter_data         (scatter_data[3]),
        .drain_valid          (drain_valid[3]),
        .drain_ready          (drain_ready[3]),
        .drain_data           (drain_data[3]),
        .drain_feature        (drain_feature[3]),
        .drain_kind           (drain_kind[3]),
        .drain_last           (drain_last[3]),
        .drain_error          (drain_error[3]),
        .drain_batch_last     (drain_batch_last[3]),
        .cfg_valid            (cfg_valid[3]),
        .cfg_feature          (cfg_feature),
        .cfg_base             (cfg_base),
        .cfg_limit            (cfg_limit),
        .cfg_weighted         (cfg_weighted),
        .status_overflow      (status_overflow[3])
    );

    // Egress merge
    logic delivered_event;

    ba_hub_merge u_merge (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_enable       (scan_en),
        .drain_valid       (drain_valid),
        .drain_ready       (drain_ready),
        .drain_data        (drain_data),
        .drain_feature     (drain_feature),
        .drain_kind        (drain_kind),
        .drain_last        (drain_last),
        .drain_error       (drain_error),
        .drain_batch_last  (drain_batch_last),
        .egress_valid      (egress_valid),
        .egress_ready      (egress_ready),
        .egress_data       (egress_data),
        .egress_feature    (egress_feature),
        .egress_kind       (egress_kind),
        .egress_last       (egress_last),
        .egress_error      (egress_error),
        .egress_batch_last (egress_batch_last),
        .delivered_event   (delivered_event)
    );

    // AHB-Lite slave
    logic        access;
    logic [9:0]  access_address;
    logic        access_write;
    logic [31:0] access_data;
    logic        access_done;
    logic        access_fail;
    logic        core_in_reset;
    logic [31:0] response_data;
    logic        irq_level;

    ba_ahb_slave u_ahb (
        .clk            (fabric_clk),
        .rst_n          (fabric_reset_n),
        .test_enable    (scan_en),
        .hsel           (ahb_hsel),
        .haddr          (ahb_haddr),
        .htrans         (ahb_htrans),
        .hwrite         (ahb_hwrite),
        .hsize          (ahb_hsize),
        .hwdata         (ahb_hwdata),
        .hready         (ahb_hready),
        .hreadyout      (ahb_hreadyout),
        .hrdata         (ahb_hrdata),
        .hresp          (ahb_hresp),
        .access         (access),
        .access_address (access_address),
        .access_write   (access_write),
        .access_data    (access_data),
        .done           (access_done),
        .fail           (access_fail),
        .core_in_reset  (core_in_reset),
        .response_data  (response_data),
        .irq_level      (irq_level),
        .irq            (irq)
    );

    // Register bridge
    logic        request;
    logic [9:0]  request_address;
    logic        request_write;
    logic [31:0] request_data;
    logic        acknowledge;

    ba_bridge_fabric u_bridge_fabric (
        .clk             (fabric_clk),
        .rst_n           (fabric_reset_n),
        .test_enable     (scan_en),
        .access          (access),
        .access_address  (access_address),
        .access_write    (access_write),
        .access_data     (access_data),
        .done            (access_done),
        .fail            (access_fail),
        .core_in_reset   (core_in_reset),
        .core_rst_n      (core_rst_n),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .acknowledge     (acknowledge)
    );

    logic        perform;
    logic [9:0]  word_address;
    logic        write;
    logic [31:0] write_data;
    logic [31:0] read_data;

    ba_bridge_core u_bridge_core (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_enable     (scan_en),
        .fabric_rst_n    (fabric_rst_n),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .perform         (perform),
        .word_address    (word_address),
        .write           (write),
        .write_data      (write_data),
        .read_data       (read_data)
    );

    // Core registers
    ba_core_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_enable     (scan_en),
        .perform         (perform),
        .word_address    (word_address),
        .write           (write),
        .write_data      (write_data),
        .read_data       (read_data),
        .framing_event   (framing_event),
        .delivered_event (delivered_event),
        .lane_overflow   (status_overflow),
        .irq_level       (irq_level),
        .cfg_valid       (cfg_valid),
        .cfg_feature     (cfg_feature),
        .cfg_base        (cfg_base),
        .cfg_limit       (cfg_limit),
        .cfg_weighted    (cfg_weighted)
    );

    // Scan chains are stitched in the layout, so chain 8 reads 0 in the RTL
    assign scan_out = {1'b0, lane3_scan_out};

endmodule
