// One lane fed with the four-entries-in-one-bank record, at a chosen write queue depth

`timescale 1ns/1ps

module lane_r2_tb #(
    parameter int DEPTH = 2
);

    localparam int SUBBATCHES = 3;

    logic         core_clk;
    logic         core_rst_n;
    logic [7:0]   scan_out;
    logic         scatter_valid;
    logic         scatter_ready;
    logic         scatter_header0;
    logic         scatter_header1;
    logic         scatter_end;
    logic [3:0]   scatter_slot_valid;
    logic [15:0]  scatter_slot_feature;
    logic [31:0]  scatter_slot_index;
    logic [191:0] scatter_data;
    logic         drain_valid;
    logic         drain_ready;
    logic [255:0] drain_data;
    logic [3:0]   drain_feature;
    logic [1:0]   drain_kind;
    logic         drain_last;
    logic         drain_error;
    logic         drain_batch_last;
    logic [15:0]  status_overflow;

    ba_lane #(
        .WRITE_QUEUE_DEPTH (DEPTH)
    ) dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (8'd0),
        .scan_out             (scan_out),
        .scatter_valid        (scatter_valid),
        .scatter_ready        (scatter_ready),
        .scatter_header0      (scatter_header0),
        .scatter_header1      (scatter_header1),
        .scatter_end          (scatter_end),
        .scatter_error        (1'b0),
        .scatter_slot_valid   (scatter_slot_valid),
        .scatter_slot_feature (scatter_slot_feature),
        .scatter_slot_index   (scatter_slot_index),
        .scatter_data         (scatter_data),
        .drain_valid          (drain_valid),
        .drain_ready          (drain_ready),
        .drain_data           (drain_data),
        .drain_feature        (drain_feature),
        .drain_kind           (drain_kind),
        .drain_last           (drain_last),
        .drain_error          (drain_error),
        .drain_batch_last     (drain_batch_last),
        .cfg_valid            (1'b0),
        .cfg_feature          (4'd0),
        .cfg_base             (11'd0),
        .cfg_limit            (11'd0),
        .cfg_weighted         (1'b0),
        .status_overflow      (status_overflow)
    );

    initial begin
        core_clk = 1'b0;
        forever #0.5 core_clk = ~core_clk;
    end

    int      errors;
    longint  cycle;
    longint  last_progress;
    int      beats_seen;
    int      subbatches_seen;

    // Expected IDs: sample s of local feature g (0 to 3) carries ID {sub-batch, s, g}
    function automatic logic [31:0] entry_id(input int subbatch, input int sample, input int group);
        return 32'hA000_0000 | (subbatch << 16) | (sample << 8) | group;
    endfunction

    // Inputs change on the falling edge, half a cycle away from the rising
    // edge on which the lane's input registers, some of them on gated
    // clocks, capture them
    task automatic send(input logic header0, input logic header1, input logic last, input logic [3:0] slots,
                        input logic [191:0] data);
        @(negedge core_clk);
        scatter_valid = 1'b1;
        scatter_header0 = header0;
        scatter_header1 = header1;
        scatter_end = last;
        scatter_slot_valid = slots;
        scatter_slot_feature = {4'd3, 4'd2, 4'd1, 4'd0};
        scatter_slot_index = '0;
        scatter_data = data;
        while (scatter_ready !== 1'b1) begin
            @(negedge core_clk);
        end
    endtask

    // Drain check, per local feature in order of its beats
    int expected_beat [16];
    int current_subbatch;

    // The drain port is sampled on the falling edge, so the check does not
    // depend on the order of processes at the rising edge
    always @(negedge core_clk) begin
        cycle = cycle + 1;
        if (core_rst_n && drain_valid === 1'b1 && drain_ready === 1'b1) begin
            int g;
            int beat;
            logic [255:0] want;
            logic last_wanted;
            g = int'(drain_feature);
            beat = expected_beat[g];
            want = '0;
            if (beat == 0) begin
                for (int s = 0; s < 32; s++) begin
                    want[8 * s +: 8] = (g < 4) ? 8'd1 : 8'd0;
                end
                last_wanted = (g >= 4);
                if (drain_kind !== 2'd0) begin
                    errors++;
                    $display("FAIL: sub-batch %0d local feature %0d: first beat has kind %0d", current_subbatch, g, drain_kind);
                end
            end else begin
                for (int i = 0; i < 8; i++) begin
                    want[32 * i +: 32] = entry_id(current_subbatch, 8 * (beat - 1) + i, g);
                end
                last_wanted = (beat == 4);
                if (g >= 4 || beat > 4 || drain_kind !== 2'd1) begin
                    errors++;
                    $display("FAIL: sub-batch %0d local feature %0d: unexpected beat %0d of kind %0d", current_subbatch, g, beat, drain_kind);
                end
            end
            if (drain_data !== want || drain_last !== last_wanted || drain_error !== 1'b0) begin
                errors++;
                $display("FAIL: sub-batch %0d local feature %0d beat %0d: data %h last %b error %b, expected %h last %b",
                         current_subbatch, g, beat, drain_data, drain_last, drain_error, want, last_wanted);
            end
            expected_beat[g]++;
            beats_seen++;
            last_progress = cycle;
            if (drain_batch_last === 1'b1) begin
                for (int f = 0; f < 16; f++) begin
                    if (expected_beat[f] != ((f < 4) ? 5 : 1)) begin
                        errors++;
                        $display("FAIL: sub-batch %0d local feature %0d sent %0d beats by drain_batch_last", current_subbatch, f, expected_beat[f]);
                    end
                    expected_beat[f] = 0;
                end
                current_subbatch++;
                subbatches_seen++;
            end
        end
        if (core_rst_n && scatter_valid === 1'b1 && scatter_ready === 1'b1) begin
            last_progress = cycle;
        end
        if (cycle - last_progress > 5000) begin
            $display("FAIL: no scatter or drain transfer for 5000 cycles (write queue depth %0d)", DEPTH);
            $display("FAIL");
            $finish;
        end
    end

    initial begin
        logic [191:0] data;
        errors = 0;
        cycle = 0;
        last_progress = 0;
        beats_seen = 0;
        subbatches_seen = 0;
        current_subbatch = 0;
        for (int f = 0; f < 16; f++) begin
            expected_beat[f] = 0;
        end
        drain_ready = 1'b1;
        scatter_valid = 1'b0;
        scatter_header0 = 1'b0;
        scatter_header1 = 1'b0;
        scatter_end = 1'b0;
        scatter_slot_valid = '0;
        scatter_slot_feature = '0;
        scatter_slot_index = '0;
        scatter_data = '0;
        core_rst_n = 1'b0;
        repeat (25) @(posedge core_clk);
        #0.3 core_rst_n = 1'b1;
        repeat (5) @(posedge core_clk);

        // Local features 0 to 3 at length 1: with the reset bases 0, 64, 128
        // and 192 the four entries of each record collide in one bank
        for (int b = 0; b < SUBBATCHES; b++) begin
            for (int s = 0; s < 32; s++) begin
                send(1'b1, 1'b0, 1'b0, 4'd0, {128'd0, 64'h0000_0000_0101_0101});
                send(1'b0, 1'b1, 1'b0, 4'd0, '0);
                for (int g = 0; g < 4; g++) begin
                    data[48 * g +: 48] = {16'(g + 1), entry_id(b, s, g)};
                end
                send(1'b0, 1'b0, 1'b1, 4'hF, data);
            end
        end
        @(negedge core_clk);
        scatter_valid = 1'b0;

        while (subbatches_seen < SUBBATCHES) begin
            @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);
        if (errors == 0 && beats_seen == SUBBATCHES * (16 + 16)) begin
            $display("lane_r2_tb: depth %0d, %0d sub-batches, %0d drain beats checked", DEPTH, subbatches_seen, beats_seen);
            $display("PASS");
        end else begin
            $display("lane_r2_tb: depth %0d, %0d errors, %0d drain beats", DEPTH, errors, beats_seen);
            $display("FAIL");
        end
        $finish;
    end

endmodule
