// Lane partition: 16 local features, double-buffered entry and lengths
// storage, and the drain of the full buffer. Buffer b bank n is the macro
// u_bank_b<b>_<n>, and buffer b's lengths are in u_lengths_b<b>.

module ba_lane #(
    parameter int WRITE_QUEUE_DEPTH = 8
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         scatter_valid,
    output logic         scatter_ready,
    input  logic         scatter_header0,
    input  logic         scatter_header1,
    input  logic         scatter_end,
    input  logic         scatter_error,
    input  logic [3:0]   scatter_slot_valid,
    input  logic [15:0]  scatter_slot_feature,
    input  logic [31:0]  scatter_slot_index,
    input  logic [191:0] scatter_data,

    output logic         drain_valid,
    input  logic         drain_ready,
    output logic [255:0] drain_data,
    output logic [3:0]   drain_feature,
    output logic [1:0]   drain_kind,
    output logic         drain_last,
    output logic         drain_error,
    output logic         drain_batch_last,

    input  logic         cfg_valid,
    input  logic [3:0]   cfg_feature,
    input  logic [10:0]  cfg_base,
    input  logic [10:0]  cfg_limit,
    input  logic         cfg_weighted,

    output logic [15:0]  status_overflow
);

    logic                  rst_n;

    logic                  take_header0;
    logic                  take_header1;
    logic                  take_entry;
    logic                  take_end;
    logic                  beat_error;
    logic [3:0]            slot_valid;
    logic [15:0]           slot_feature;
    logic [31:0]           slot_index;
    logic [191:0]          slot_data;
    logic [4:0]            sample;
    logic                  fill_buffer;
    logic                  fill_start;
    logic                  swap;
    logic                  flushed;

    logic [15:0][9:0]      origin;
    logic [15:0][8:0]      room;
    logic                  table_idle;
    logic [15:0][8:0]      drain_base;
    logic [15:0][10:0]     drain_limit;
    logic [15:0]           drain_weighted;
    logic [15:0][10:0]     drain_count;
    logic [15:0]           drain_overflow;
    logic                  drain_framing;

    logic                  address_ready;
    logic                  address_idle;
    logic [15:0]           overflow_event;
    logic [3:0][3:0]       free_places;
    logic [3:0][3:0]       push_valid;
    logic [3:0][1:0]       push_rank;
    logic [3:0][7:0]       push_word;
    logic [3:0][47:0]      push_data;

    logic [3:0]            queue_valid;
    logic [3:0][7:0]       queue_word;
    logic [3:0][47:0]      queue_data;
    logic [3:0]            queue_empty;

    logic                  lengths_full;
    logic                  lengths_empty;
    logic                  lengths_write;
    logic                  lengths_buffer;
    logic [5:0]            lengths_write_addr;
    logic [63:0]           lengths_write_data;
    logic [63:0]           lengths_write_mask;

    logic                  drain_idle;
    logic                  bank_read;
    logic [7:0]            bank_word;
    logic [1:0][3:0][63:0] bank_read_data;
    logic                  lengths_read;
    logic [5:0]            lengths_read_addr;
    logic [1:0][63:0]      lengths_read_data;

    // Reset and scan
    ba_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // Chains are stitched in the layout
    assign scan_out = '0;

    // Input stage
    ba_lane_input u_input (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .test_enable          (scan_en),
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
        .address_ready        (address_ready),
        .lengths_full         (lengths_full),
        .flushed              (flushed),
        .take_header0         (take_header0),
        .take_header1         (take_header1),
        .take_entry           (take_entry),
        .take_end             (take_end),
        .beat_error           (beat_error),
        .slot_valid           (slot_valid),
        .slot_feature         (slot_feature),
        .slot_index           (slot_index),
        .slot_data            (slot_data),
        .sample               (sample),
        .fill_buffer          (fill_buffer),
        .fill_start           (fill_start),
        .swap                 (swap)
    );

    assign flushed = address_idle && (&queue_empty) && lengths_empty && table_idle && drain_idle;

    // Feature settings and counts
    ba_lane_feature_table u_feature_table (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_feature    (cfg_feature),
        .cfg_base       (cfg_base),
        .cfg_limit      (cfg_limit),
        .cfg_weighted   (cfg_weighted),
        .swap           (swap),
        .fill_start     (fill_start),
        .take_header0   (take_header0),
        .take_header1   (take_header1),
        .take_end       (take_end),
        .beat_error     (beat_error),
        .header_lengths (slot_data[63:0]),
        .overflow_event (overflow_event),
        .origin         (origin),
        .room           (room),
        .idle           (table_idle),
        .drain_base     (drain_base),
        .drain_limit    (drain_limit),
        .drain_weighted (drain_weighted),
        .drain_count    (drain_count),
        .drain_overflow (drain_overflow),
        .drain_framing  (drain_framing)
    );

    // Address stage
    ba_lane_address u_address (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .take_entry      (take_entry),
        .slot_valid      (slot_valid),
        .slot_feature    (slot_feature),
        .slot_index      (slot_index),
        .slot_data       (slot_data),
        .origin          (origin),
        .room            (room),
        .can_accept      (address_ready),
        .idle            (address_idle),
        .overflow_event  (overflow_event),
        .status_overflow (status_overflow),
        .free_places     (free_places),
        .push_valid      (push_valid),
        .push_rank       (push_rank),
        .push_word       (push_word),
        .push_data       (push_data)
    );

    // Bank queues and entry buffers
    for (genvar n = 0; n < 4; n++) begin : g_bank
        ba_lane_bank_queue #(
            .DEPTH (WRITE_QUEUE_DEPTH)
        ) u_queue (
            .clk         (core_clk),
            .rst_n       (rst_n),
            .test_enable (scan_en),
            .push_valid  (push_valid[n]),
            .push_rank   (push_rank),
            .push_word   (push_word),
            .push_data   (push_data),
            .free_places (free_places[n]),
            .head_valid  (queue_valid[n]),
            .head_word   (queue_word[n]),
            .head_data   (queue_data[n]),
            .empty       (queue_empty[n])
        );
    end

    ba_sram_256x64 u_bank_b0_0 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? bank_read : queue_valid[0]),
        .write_enable (!fill_buffer && queue_valid[0]),
        .addr         (fill_buffer ? bank_word : queue_word[0]),
        .write_data   ({16'h0000, queue_data[0]}),
        .read_data    (bank_read_data[0][0])
    );

    ba_sram_256x64 u_bank_b0_1 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? bank_read : queue_valid[1]),
        .write_enable (!fill_buffer && queue_valid[1]),
        .addr         (fill_buffer ? bank_word : queue_word[1]),
        .write_data   ({16'h0000, queue_data[1]}),
        .read_data    (bank_read_data[0][1])
    );

    ba_sram_256x64 u_bank_b0_2 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? bank_read : queue_valid[2]),
        .write_enable (!fill_buffer && queue_valid[2]),
        .addr         (fill_buffer ? bank_word : queue_word[2]),
        .write_data   ({16'h0000, queue_data[2]}),
        .read_data    (bank_read_data[0][2])
    );

    ba_sram_256x64 u_bank_b0_3 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? bank_read : queue_valid[3]),
        .write_enable (!fill_buffer && queue_valid[3]),
        .addr         (fill_buffer ? bank_word : queue_word[3]),
        .write_data   ({16'h0000, queue_data[3]}),
        .read_data    (bank_read_data[0][3])
    );

    ba_sram_256x64 u_bank_b1_0 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? queue_valid[0] : bank_read),
        .write_enable (fill_buffer && queue_valid[0]),
        .addr         (fill_buffer ? queue_word[0] : bank_word),
        .write_data   ({16'h0000, queue_data[0]}),
        .read_data    (bank_read_data[1][0])
    );

    ba_sram_256x64 u_bank_b1_1 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? queue_valid[1] : bank_read),
        .write_enable (fill_buffer && queue_valid[1]),
        .addr         (fill_buffer ? queue_word[1] : bank_word),
        .write_data   ({16'h0000, queue_data[1]}),
        .read_data    (bank_read_data[1][1])
    );

    ba_sram_256x64 u_bank_b1_2 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? queue_valid[2] : bank_read),
        .write_enable (fill_buffer && queue_valid[2]),
        .addr         (fill_buffer ? queue_word[2] : bank_word),
        .write_data   ({16'h0000, queue_data[2]}),
        .read_data    (bank_read_data[1][2])
    );

    ba_sram_256x64 u_bank_b1_3 (
        .clk          (core_clk),
        .chip_enable  (fill_buffer ? queue_valid[3] : bank_read),
        .write_enable (fill_buffer && queue_valid[3]),
        .addr         (fill_buffer ? queue_word[3] : bank_word),
        .write_data   ({16'h0000, queue_data[3]}),
        .read_data    (bank_read_data[1][3])
    );

    // Lengths FIFO and lengths buffers
    ba_lane_lengths_fifo u_lengths_fifo (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (scan_en),
        .push         (take_header0 || take_header1),
        .push_buffer  (fill_buffer),
        .push_sample  (sample),
        .push_half    (take_header1),
        .push_lengths (slot_data[63:0]),
        .full         (lengths_full),
        .empty        (lengths_empty),
        .write_valid  (lengths_write),
        .write_buffer (lengths_buffer),
        .write_addr   (lengths_write_addr),
        .write_data   (lengths_write_data),
        .write_mask   (lengths_write_mask)
    );

    ba_regfile_64x64 u_lengths_b0 (
        .clk          (core_clk),
        .read_enable  (lengths_read && fill_buffer),
        .read_addr    (lengths_read_addr),
        .read_data    (lengths_read_data[0]),
        .write_enable (lengths_write && !lengths_buffer),
        .write_addr   (lengths_write_addr),
        .write_data   (lengths_write_data),
        .write_mask   (lengths_write_mask)
    );

    ba_regfile_64x64 u_lengths_b1 (
        .clk          (core_clk),
        .read_enable  (lengths_read && !fill_buffer),
        .read_addr    (lengths_read_addr),
        .read_data    (lengths_read_data[1]),
        .write_enable (lengths_write && lengths_buffer),
        .write_addr   (lengths_write_addr),
        .write_data   (lengths_write_data),
        .write_mask   (lengths_write_mask)
    );

    // Drain of the other buffer
    ba_lane_drain u_drain (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .start             (swap),
        .buffer            (!fill_buffer),
        .feature_base      (drain_base),
        .feature_limit     (drain_limit),
        .feature_weighted  (drain_weighted),
        .feature_count     (drain_count),
        .feature_overflow  (drain_overflow),
        .framing           (drain_framing),
        .idle              (drain_idle),
        .bank_read         (bank_read),
        .bank_word         (bank_word),
        .bank_read_data    (bank_read_data),
        .lengths_read      (lengths_read),
        .lengths_addr      (lengths_read_addr),
        .lengths_read_data (lengths_read_data),
        .drain_valid       (drain_valid),
        .drain_ready       (drain_ready),
        .drain_data        (drain_data),
        .drain_feature     (drain_feature),
        .drain_kind        (drain_kind),
        .drain_last        (drain_last),
        .drain_error       (drain_error),
        .drain_batch_last  (drain_batch_last)
    );

endmodule
