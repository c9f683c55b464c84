// One lane around its core reset: scatter_ready in reset and after release, and the first beats

`timescale 1ns/1ps

module lane_reset_tb;

    logic         core_clk;
    logic         core_rst_n;
    logic [7:0]   scan_out;
    logic         scatter_valid;
    logic         scatter_ready;
    logic         scatter_header0;
    logic         scatter_header1;
    logic         scatter_end;
    logic         drain_valid;
    logic         drain_ready;
    logic [255:0] drain_data;
    logic [3:0]   drain_feature;
    logic [1:0]   drain_kind;
    logic         drain_last;
    logic         drain_error;
    logic         drain_batch_last;
    logic [15:0]  status_overflow;

    ba_lane dut (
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
        .scatter_slot_valid   (4'd0),
        .scatter_slot_feature (16'd0),
        .scatter_slot_index   (32'd0),
        .scatter_data         (192'd0),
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

    int     errors;
    int     records_sent;
    int     drain_beats;
    int     subbatches_seen;
    int     expected_feature;
    logic   drain_at_reset;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: %s (%0t)", message, $realtime);
    endfunction

    // Inputs change and outputs are sampled on the falling edge, so a beat
    // that is valid and ready here is taken on the next rising edge. Every
    // record is empty, so header 1 carries its end.
    task automatic send_beat(input logic header0);
        @(negedge core_clk);
        scatter_valid = 1'b1;
        scatter_header0 = header0;
        scatter_header1 = !header0;
        scatter_end = !header0;
        while (scatter_ready !== 1'b1) begin
            @(negedge core_clk);
        end
    endtask

    task automatic send_records(input int count);
        for (int r = 0; r < count; r++) begin
            send_beat(1'b1);
            send_beat(1'b0);
            records_sent++;
        end
    endtask

    task automatic idle();
        @(negedge core_clk);
        scatter_valid = 1'b0;
        scatter_header0 = 1'b0;
        scatter_header1 = 1'b0;
        scatter_end = 1'b0;
    endtask

    // Release between clock edges. The two-flop synchroniser releases the
    // lane on the second rising edge after core_rst_n rises, so ready is
    // low at the samples before the first and the second edge, and a beat
    // can be taken on the third. Header 0 of sample 0 is offered from the
    // first cycle, and the caller sends the rest of that record.
    task automatic release_reset();
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        scatter_valid = 1'b1;
        scatter_header0 = 1'b1;
        scatter_header1 = 1'b0;
        scatter_end = 1'b0;
        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
            @(negedge core_clk);
            if (scatter_ready !== 1'b0) begin
                fail($sformatf("scatter_ready is %b before rising edge %0d after the release", scatter_ready, edge_number));
            end
            @(posedge core_clk);
        end
        @(negedge core_clk);
        if (scatter_ready !== 1'b1) begin
            fail($sformatf("scatter_ready is %b before the third rising edge after the release, with the lane empty", scatter_ready));
        end
        while (scatter_ready !== 1'b1) begin
            @(negedge core_clk);
        end
        send_beat(1'b0);
        records_sent++;
    endtask

    // Asserted between clock edges: ready and valid fall at once and stay low
    task automatic reset_pulse(input int cycles);
        @(posedge core_clk);
        #0.3;
        reset_now(cycles);
    endtask

    task automatic reset_now(input int cycles);
        drain_at_reset = drain_valid;
        core_rst_n = 1'b0;
        #0.1;
        if (scatter_ready !== 1'b0) begin
            fail("scatter_ready still high after core_rst_n fell");
        end
        if (drain_valid !== 1'b0) begin
            fail("drain_valid still high after core_rst_n fell");
        end
        for (int c = 0; c < cycles; c++) begin
            @(negedge core_clk);
            if (scatter_ready !== 1'b0) begin
                fail($sformatf("scatter_ready high in reset cycle %0d", c));
            end
            if (drain_valid !== 1'b0) begin
                fail($sformatf("drain_valid high in reset cycle %0d", c));
            end
        end
    endtask

    // A sub-batch of 32 empty records drains as 16 lengths beats of zero,
    // each its feature's last, in feature order
    always @(negedge core_clk) begin
        if (core_rst_n === 1'b1 && drain_valid === 1'b1 && drain_ready === 1'b1) begin
            if (drain_feature !== 4'(expected_feature) || drain_kind !== 2'd0 || drain_last !== 1'b1
                    || drain_error !== 1'b0 || drain_data !== '0
                    || drain_batch_last !== (expected_feature == 15)) begin
                fail($sformatf("drain beat feature %0d kind %0d last %b error %b batch_last %b data %h, expected feature %0d",
                               drain_feature, drain_kind, drain_last, drain_error, drain_batch_last, drain_data,
                               expected_feature));
            end
            drain_beats++;
            expected_feature = (expected_feature + 1) % 16;
            if (drain_batch_last === 1'b1) begin
                subbatches_seen++;
            end
        end
    end

    task automatic expect_subbatches(input int count, input string what);
        for (int c = 0; c < 2000 && subbatches_seen < count; c++) begin
            @(posedge core_clk);
        end
        repeat (50) @(posedge core_clk);
        if (subbatches_seen != count) begin
            fail($sformatf("%s: %0d sub-batches drained, %0d expected", what, subbatches_seen, count));
        end
    endtask

    initial begin
        #20000;
        fail("watchdog: run not finished after 20 us");
        $finish;
    end

    initial begin
        errors = 0;
        records_sent = 0;
        drain_beats = 0;
        subbatches_seen = 0;
        expected_feature = 0;
        drain_ready = 1'b1;
        scatter_valid = 1'b0;
        scatter_header0 = 1'b0;
        scatter_header1 = 1'b0;
        scatter_end = 1'b0;
        core_rst_n = 1'b0;
        repeat (25) @(posedge core_clk);

        // First release, then a sub-batch from the first cycle
        release_reset();
        send_records(31);
        idle();
        expect_subbatches(1, "after the first release");

        // Reset in the middle of a sub-batch: its records are lost, and the
        // sub-batch after the release starts again from sample 0
        send_records(20);
        idle();
        reset_pulse(20);
        release_reset();
        send_records(31);
        idle();
        expect_subbatches(2, "after a reset in mid-sub-batch");

        // Reset while the lane drains, which drops the rest of the drain
        send_records(32);
        idle();
        // Drop the reset while a drain beat is offered, between clock edges
        wait (drain_valid === 1'b1);
        #0.1;
        reset_now(20);
        if (drain_at_reset !== 1'b1) begin
            fail("drain_valid was not high when core_rst_n fell in the drain");
        end
        expected_feature = 0;
        release_reset();
        send_records(31);
        idle();
        expect_subbatches(3, "after a reset during a drain");

        $display("lane_reset_tb: %0d records sent, %0d drain beats, %0d sub-batches", records_sent, drain_beats, subbatches_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
