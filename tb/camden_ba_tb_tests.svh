// Runs of the testbench, selected with +test=NAME

// Vector cases from the reference model

string        case_root;
logic [32:0]  case_config [0:63];
logic [259:0] case_ingress [0:16383];
logic [267:0] case_egress [0:16383];

initial begin
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
end

function automatic bit case_file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
        return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
endfunction

// Loads config.hex, ingress.hex and egress.hex of a case, writes the
// configuration and queues the ingress beats. The core must have just left
// reset, because the model starts from reset.
task automatic start_case(input string name, output int subbatches);
    string       directory;
    int          ingress_beats;
    int          egress_beats;
    int          subbatch;
    model_beat_t beat;
    logic [5:0]  feature;

    subbatches = 0;
    directory = {case_root, "/", name};
    if (!case_file_exists({directory, "/config.hex"}) || !case_file_exists({directory, "/ingress.hex"})
        || !case_file_exists({directory, "/egress.hex"})) begin
        fail($sformatf("case %s: vector files missing in %s", name, directory));
        return;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
        case_config[i] = {1'b1, 32'd0};
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16384; i++) begin
        case_ingress[i] = '1;
        case_egress[i] = '1;
    end
    $readmemh({directory, "/config.hex"}, case_config);
    $readmemh({directory, "/ingress.hex"}, case_ingress);
    $readmemh({directory, "/egress.hex"}, case_egress);

    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
        if (case_config[i][32]) begin
            fail($sformatf("case %s: config.hex has %0d values, 64 expected", name, i));
            return;
        end
    end
    ingress_beats = 0;
    while (ingress_beats < 16384 && case_ingress[ingress_beats][259:257] == 3'b000) begin
        ingress_beats++;
    end
    egress_beats = 0;
    while (egress_beats < 16384 && case_egress[egress_beats][261:260] != 2'b11) begin
        egress_beats++;
    end
    if (ingress_beats == 0 || egress_beats == 0 || !case_egress[0][256]) begin
        fail($sformatf("case %s: %0d ingress and %0d egress beats read, or the first egress beat does not open a sub-batch",
                       name, ingress_beats, egress_beats));
        return;
    end

    /*verilator unroll_disable*/
    for (int s = 0; s < SLOTS; s++) begin
        /*verilator unroll_disable*/
        for (int f = 0; f < 64; f++) begin
            model_head[s][f] = 0;
            model_tail[s][f] = 0;
        end
    end
    subbatch = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < egress_beats; i++) begin
        if (case_egress[i][256]) begin
            subbatch++;
        end
        if (subbatch >= SLOTS) begin
            fail($sformatf("case %s: more than %0d sub-batches", name, SLOTS));
            return;
        end
        feature = case_egress[i][267:262];
        beat.kind = case_egress[i][261:260];
        beat.last = case_egress[i][259];
        beat.error = case_egress[i][258];
        beat.unknown = case_egress[i][257];
        beat.data = case_egress[i][255:0];
        if (model_tail[subbatch][feature] >= EXPECTED_DEPTH) begin
            fail($sformatf("case %s: feature %0d has too many beats in one sub-batch", name, feature));
            return;
        end
        model_beats[subbatch][feature][model_tail[subbatch][feature]] = beat;
        model_tail[subbatch][feature]++;
    end
    subbatches = subbatch + 1;
    model_subbatches = subbatches;
    $display("case %s: %0d ingress beats, %0d egress beats in %0d sub-batches", name, ingress_beats, egress_beats, subbatches);

    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        if (case_config[f][31:0] !== feature_reg[f]) begin
            feature_write(f, case_config[f][31:0]);
        end
    end
    model_active = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < ingress_beats; i++) begin
        generator.beats.push_back(case_ingress[i][256:0]);
    end
endtask

task automatic run_case(input string name, input int limit_cycles);
    int subbatches;
    int delivered_before;
    delivered_before = delivered_total;
    start_case(name, subbatches);
    if (subbatches == 0) begin
        return;
    end
    wait_idle(limit_cycles, {"case ", name});
    if (delivered_total - delivered_before != subbatches) begin
        fail($sformatf("case %s: %0d sub-batches delivered, the model has %0d", name, delivered_total - delivered_before, subbatches));
    end
    if (in_sample != 0 || parse_state != 0) begin
        fail($sformatf("case %s: the ingress vectors end inside a sub-batch", name));
    end
    model_active = 1'b0;
endtask

// Helpers

int min_subbatches;
initial min_subbatches = 1;

task automatic light_traffic();
    generator.zero_pct = 88;
    generator.small_max = 2;
    generator.big_pct = 0;
    generator.big_max = 2;
    generator.feature_mask = '1;
    generator.garbage = 1'b0;
endtask

task automatic normal_traffic();
    generator.zero_pct = 55;
    generator.small_max = 3;
    generator.big_pct = 3;
    generator.big_max = 24;
    generator.feature_mask = '1;
    generator.garbage = 1'b0;
endtask

// Settings that stay inside the feature's default slot, so ranges never overlap
function automatic logic [31:0] random_disjoint_setting(input int feature);
    int low;
    int base;
    int limit;
    low = 64 * (feature / 4);
    base = low + 4 * rand_range(0, 8);
    limit = base + rand_range(0, low + 64 - base);
    return feature_value(base, limit, rand_range(0, 1) == 1);
endfunction

// Settings that put each lane's local features in a random order of the
// 64-entry slots, so that every base bit of every local feature gets used
task automatic permuted_configuration();
    int slot_of [16];
    int pick;
    int swap;
    int low;
    int base;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int g = 0; g < 16; g++) begin
            slot_of[g] = g;
        end
        /*verilator unroll_disable*/
        for (int g = 15; g > 0; g--) begin
            pick = rand_range(0, g);
            swap = slot_of[g];
            slot_of[g] = slot_of[pick];
            slot_of[pick] = swap;
        end
        /*verilator unroll_disable*/
        for (int g = 0; g < 16; g++) begin
            low = 64 * slot_of[g];
            base = low + 4 * rand_range(0, 8);
            feature_write(4 * g + lane, feature_value(base, base + rand_range(0, low + 64 - base), rand_range(0, 1) == 1));
        end
    end
endtask

task automatic random_configuration(input int percent);
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        if (rand_range(0, 99) < percent) begin
            feature_write(f, random_disjoint_setting(f));
        end
    end
endtask

task automatic expect_irq(input logic level, input string what);
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
        @(posedge fabric_clk);
        if (irq_seen === level) begin
            return;
        end
    end
    fail($sformatf("%s: irq is not %b twelve fabric_clk cycles later", what, level));
endtask

task automatic finish_run();
    if (delivered_total < min_subbatches) begin
        fail($sformatf("%0d sub-batches delivered, at least %0d expected", delivered_total, min_subbatches));
    end
    $display("summary: %0d sub-batches delivered, %0d egress beats checked (%0d with masked entries), %0d ingress beats, %0d AHB accesses (%0d ERROR), %0d lane sub-batches with open settings",
             delivered_total, beats_checked, beats_unknown_data, ingress_accepted, ahb_accesses, ahb_errors_seen, ambiguous_subbatches);
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
endtask

// workload: the model's workload at full rate, and the sustained throughput

task automatic test_workload();
    real percent;
    initial_reset();
    egress_ready_pct = 100;
    ingress_gap_pct = 0;
    window_subbatch = 2;
    min_subbatches = 4;
    run_case("workload", 60000);
    check_status("workload");
    if (window_first_cycle < 0 || window_last_cycle <= window_first_cycle) begin
        fail("workload: fewer than three sub-batches, no steady window");
    end else begin
        percent = 100.0 * real'(window_last_count - window_first_count) / real'(window_last_cycle - window_first_cycle + 1);
        $display("throughput: %0d beats in %0d cycles from sub-batch %0d on", window_last_count - window_first_count,
                 window_last_cycle - window_first_cycle + 1, window_subbatch);
        $display("FIGURE throughput_pct %0d", $rtoi(percent));
    end
    $display("FIGURE cycles %0d", core_cycle);
endtask

// random: jagged traffic, random settings, gaps and egress back-pressure

task automatic test_random();
    initial_reset();
    normal_traffic();
    generator.garbage = 1'b1;
    min_subbatches = 3;
    permuted_configuration();
    egress_ready_pct = rand_range(50, 95);
    ingress_gap_pct = rand_range(0, 25);
    $display("random: egress ready %0d%%, ingress gaps %0d%%", egress_ready_pct, ingress_gap_pct);
    background_reads = 1'b1;
    fork
        background_reader();
    join_none
    /*verilator unroll_disable*/
    repeat (3) generator.subbatch();
    wait_idle(60000, "random");
    background_reads = 1'b0;
    wait_fabric(60);
    check_status("random");
endtask

// overflow: entries dropped at limits, at the buffer end, with limit below base, and in very long records

task automatic test_overflow();
    logic [63:0] forced;
    logic [7:0]  forced_length [64];
    logic [7:0]  lengths [64];
    initial_reset();
    min_subbatches = 3;
    run_case("overflow", 40000);
    check_status("overflow case");
    clear_status();

    core_reset_cycle();
    feature_write(0, feature_value(0, 10, 0));
    feature_write(5, feature_value(100, 80, 1));
    feature_write(63, feature_value(1000, 1100, 1));
    feature_write(10, feature_value(128, 2047, 0));
    feature_write(20, feature_value(320, 320, 0));
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    light_traffic();
    forced = '0;
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd0;
    forced[0] = 1'b1;
    forced[5] = 1'b1;
    forced[63] = 1'b1;
    forced[10] = 1'b1;
    forced[14] = 1'b1;
    forced[20] = 1'b1;
    /*verilator unroll_disable*/
    repeat (3) begin
        /*verilator unroll_disable*/
        for (int r = 0; r < 32; r++) begin
            forced_length[0] = 8'd3;
            forced_length[5] = 8'd2;
            forced_length[63] = 8'd2;
            forced_length[10] = (r % 2 == 0) ? 8'd3 : 8'd2;
            forced_length[20] = 8'd1;
            generator.forced_record(forced, forced_length, -1, 0);
        end
    end
    egress_ready_pct = 90;
    wait_idle(30000, "overflow");
    expect_irq(1'b1, "overflow with IRQ_ENABLE bit 1");
    check_status("overflow");
    if (overflow_definite[0] !== 1'b1 || overflow_definite[5] !== 1'b1 || overflow_definite[63] !== 1'b1 || overflow_definite[20] !== 1'b1) begin
        fail("overflow: features 0, 5, 20 and 63 should all have overflowed");
    end
    clear_status();
    check_status("overflow after clearing");
    expect_irq(1'b0, "overflow cleared");

    // Every feature at 255 makes a record of 16,320 entries, whose prefix
    // sums pass 8,192 and whose sums over eight features pass 512
    core_reset_cycle();
    generator.uniform_lengths(lengths, 255, 255);
    generator.record(lengths, -1, 0);
    generator.uniform_lengths(lengths, 0, 255);
    generator.record(lengths, -1, 0);

    // Feature 5 at 255 in four more samples takes its count past the buffer's 1,024 entries
    forced = '0;
    forced[5] = 1'b1;
    forced_length[5] = 8'd255;
    /*verilator unroll_disable*/
    repeat (4) generator.forced_record(forced, forced_length, -1, 0);
    /*verilator unroll_disable*/
    repeat (26) generator.random_record();

    // The 16,320-entry record again, with 64 beats after its count ran out
    generator.uniform_lengths(lengths, 255, 255);
    generator.record(lengths, -1, 64);
    /*verilator unroll_disable*/
    repeat (31) generator.random_record();

    // Records of 512 entries and more, one cut short on entry beat 140 and one with extra beats
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++) begin
        case (r)
            0: begin
                generator.uniform_lengths(lengths, 10, 10);
                generator.record(lengths, -1, 0);
            end
            4: begin
                generator.uniform_lengths(lengths, 10, 12);
                generator.record(lengths, 142, 0);
            end
            9: begin
                generator.uniform_lengths(lengths, 9, 9);
                generator.record(lengths, -1, 1);
            end
            default: generator.random_record();
        endcase
    end
    wait_idle(60000, "long records");
    check_status("long records");
endtask

// config: register map, the base rule, rewrites during fill and drain

task automatic expect_error_access(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          clean;
    realtime     start_time;
    ahb_access(write, addr, 32'hFFFF_FFFF, size, 1'b0, data, error, aborted, clean, start_time);
    if (!error) begin
        fail($sformatf("%s: access to %h with size %0d ended OKAY, ERROR expected", what, addr, size));
    end
endtask

bit background_writes;

initial background_writes = 1'b0;

task automatic background_writer();
    int feature;
    while (background_writes) begin
        feature = rand_range(0, 63);
        feature_write(feature, random_disjoint_setting(feature));
        wait_fabric(rand_range(40, 200));
    end
endtask

function automatic void push_config_subbatch();
    logic [63:0] forced;
    logic [7:0]  forced_length [64];
    forced = '0;
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd0;
    forced[0] = 1'b1;
    forced[4] = 1'b1;
    forced[9] = 1'b1;
    forced[32] = 1'b1;
    forced[60] = 1'b1;
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++) begin
        forced_length[0] = (r < 18) ? 8'd2 : 8'd1;
        forced_length[4] = (r < 18) ? 8'd2 : 8'd1;
        forced_length[9] = 8'd1;
        forced_length[32] = 8'd1;
        forced_length[60] = 8'd1;
        generator.forced_record(forced, forced_length, -1, 0);
    end
endfunction

task automatic test_config();
    logic [31:0] value;
    int          drained;
    logic [63:0] forced;
    logic [7:0]  forced_length [64];
    initial_reset();
    min_subbatches = 12;
    light_traffic();
    egress_ready_pct = 100;

    // Register map
    reg_check_value(ADDR_ID, ID_VALUE, "ID");
    reg_check_value(ADDR_BRIDGE, 32'd0, "BRIDGE with the core running");
    reg_check_value(12'h008, 32'd0, "unmapped address");
    reg_check_value(12'h02C, 32'd0, "unmapped address");
    reg_check_value(12'h200, 32'd0, "unmapped address");
    reg_check_value(12'hFFC, 32'd0, "unmapped address");
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_check_value(12'h040, 32'd0, "unmapped address after a write");
    check_all_features("FEATURE after reset");
    reg_check_value(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    reg_check_value(ADDR_BATCH_COUNT, 32'd0, "BATCH_COUNT after reset");
    expect_error_access(1'b1, ADDR_FEATURE + 12'h5, 3'd2, "misaligned write");
    expect_error_access(1'b0, ADDR_FEATURE + 12'h6, 3'd2, "misaligned read");
    expect_error_access(1'b1, ADDR_FEATURE + 12'h4, 3'd1, "halfword write");
    expect_error_access(1'b1, ADDR_FEATURE + 12'h4, 3'd0, "byte write");
    expect_error_access(1'b0, ADDR_FEATURE + 12'h4, 3'd3, "doubleword read");
    expect_error_access(1'b1, ADDR_IRQ_ENABLE, 3'd1, "halfword write");
    reg_check(ADDR_FEATURE + 12'h4);
    reg_check(ADDR_IRQ_ENABLE);
    feature_write(3, 32'hFFFF_FFFF);
    reg_check_value(ADDR_FEATURE + 12'hC, 32'h87FF_07FC, "FEATURE with every bit written");
    feature_write(3, feature_default(3));
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_check(ADDR_IRQ_ENABLE);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Base bits 1:0 read 0: base 50 becomes 48 and overlaps feature 0's last word
    feature_write(0, feature_value(0, 50, 0));
    feature_write(4, feature_value(50, 100, 0));
    reg_check_value(ADDR_FEATURE + 12'h10, feature_value(48, 100, 0), "FEATURE[4] with base 50");
    feature_write(9, feature_default(9) | 32'h8000_0000);
    generator.empty_records(32);
    push_config_subbatch();
    wait_idle(20000, "config, overlapping ranges");

    // Disjoint by the rule: both features keep all 50 entries without error
    feature_write(4, feature_value(52, 104, 0));
    reg_check_value(ADDR_FEATURE + 12'h10, feature_value(52, 104, 0), "FEATURE[4] with base 52");
    push_config_subbatch();
    push_config_subbatch();
    wait_idle(30000, "config, disjoint ranges");
    if (beats_unknown_data == 0) begin
        fail("config: the overlapping ranges masked no entry");
    end

    // Feature 60 moves onto feature 32's range and feature 9 stops being
    // weighted while sub-batch D drains. D keeps both old settings, E may
    // take either, and F, whose last record waits for the writes, the new.
    drained = out_subbatch;
    push_config_subbatch();
    /*verilator unroll_disable*/
    for (int r = 0; r < 31; r++) begin
        generator.random_record();
    end
    wait_egress_started(drained, 20000);
    feature_write(60, feature_value(512, 576, 0));
    feature_write(9, feature_default(9));
    if (out_subbatch != drained) begin
        fail("config: sub-batch D finished draining before the writes completed, the case was not exercised");
    end
    generator.random_record();
    push_config_subbatch();
    wait_idle(30000, "config, rewrites during a drain");
    feature_write(60, feature_default(60));
    push_config_subbatch();
    push_config_subbatch();
    wait_idle(30000, "config, restored");

    // Lane 2's local features 8 and 12 swap ranges, which sets bit 8 of
    // feature 34's base. Written after a core reset, they apply to the first sub-batch.
    core_reset_cycle();
    feature_write(34, feature_value(768, 832, 1));
    feature_write(50, feature_value(512, 576, 0));
    forced = '0;
    forced[34] = 1'b1;
    forced[50] = 1'b1;
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd2;
    /*verilator unroll_disable*/
    repeat (32) generator.forced_record(forced, forced_length, -1, 0);
    wait_idle(20000, "config, swapped ranges in lane 2");
    feature_write(34, feature_default(34));
    feature_write(50, feature_default(50));

    // Random rewrites while traffic flows
    normal_traffic();
    egress_ready_pct = 85;
    background_writes = 1'b1;
    fork
        background_writer();
    join_none
    /*verilator unroll_disable*/
    repeat (3) generator.subbatch();
    wait_idle(60000, "config, random rewrites");
    background_writes = 1'b0;
    wait_fabric(250);
    check_all_features("config, after rewrites");
    check_status("config");
endtask

// framing: records shorter and longer than their headers

task automatic test_framing();
    logic [63:0] forced;
    logic [7:0]  forced_length [64];
    int          length;
    initial_reset();
    min_subbatches = 5;
    run_case("framing", 40000);
    check_status("framing case");
    clear_status();

    core_reset_cycle();
    light_traffic();
    egress_ready_pct = 80;
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd0;

    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++) begin
        forced = '0;
        /*verilator unroll_disable*/
        foreach (forced_length[f]) forced_length[f] = 8'd0;
        case (r)
            3: begin
                // 100 entries, ingress_last on entry beat 10
                forced = 64'h0010_0080;
                forced_length[7] = 8'd60;
                forced_length[20] = 8'd40;
                generator.forced_record(forced, forced_length, 12, 0);
            end
            7: begin
                forced[1] = 1'b1;
                forced_length[1] = 8'd3;
                generator.forced_record(forced, forced_length, 0, 0);
            end
            9: begin
                forced[40] = 1'b1;
                forced_length[40] = 8'd5;
                generator.forced_record(forced, forced_length, 1, 0);
            end
            12: begin
                generator.forced_record(forced, forced_length, -1, 3);
            end
            13: begin
                generator.forced_record(forced, forced_length, -1, 1);
            end
            15: begin
                forced = '1;
                generator.forced_record(forced, forced_length, -1, 2);
            end
            31: begin
                forced = '1;
                forced_length[0] = 8'd8;
                generator.forced_record(forced, forced_length, 2, 0);
            end
            default: generator.random_record();
        endcase
    end
    generator.subbatch();

    // The 32nd record cut short on its first entry beat
    /*verilator unroll_disable*/
    for (int r = 0; r < 31; r++) begin
        generator.random_record();
    end
    forced = '1;
    forced_length[0] = 8'd8;
    generator.forced_record(forced, forced_length, 2, 0);
    generator.subbatch();
    wait_idle(30000, "framing");
    check_status("framing");
    clear_status();
    check_status("framing after clearing");

    // Every feature ends the sub-batch at exactly its limit, and the last
    // records run out of entries one or three beats before ingress_last, so
    // an entry stored after the count ran out would be dropped and show in
    // OVERFLOW, or overwrite a stored one
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++) begin
        generator.uniform_lengths(forced_length, 2, 2);
        generator.record(forced_length, -1, (r == 31) ? 1 : 0);
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++) begin
        length = (r == 0) ? 4 : (r == 31) ? 0 : 2;
        generator.uniform_lengths(forced_length, length, length);
        generator.record(forced_length, -1, (r == 30) ? 1 : (r == 31) ? 3 : 0);
    end
    wait_idle(30000, "framing, features filled to their limits");
    check_status("framing, features filled to their limits");
endtask

// directed: bank collisions, short last records, interleaved egress, irq

task automatic test_directed();
    logic [63:0] forced;
    logic [7:0]  forced_length [64];
    initial_reset();
    min_subbatches = 8;
    run_case("r2_bank", 20000);
    check_status("r2_bank case");
    core_reset_cycle();
    run_case("r5_short_tail", 20000);
    check_status("r5_short_tail case");
    core_reset_cycle();

    // Features 0, 4, 8 and 12 at length 1 put four lane-0 entries in one bank
    forced = '1;
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd0;
    forced_length[0] = 8'd1;
    forced_length[4] = 8'd1;
    forced_length[8] = 8'd1;
    forced_length[12] = 8'd1;
    /*verilator unroll_disable*/
    repeat (64) generator.forced_record(forced, forced_length, -1, 0);
    wait_idle(20000, "bank collisions");

    // A long record 29 and short records 30 and 31, then empty records
    light_traffic();
    /*verilator unroll_disable*/
    for (int r = 0; r < 29; r++) begin
        generator.random_record();
    end
    forced = '1;
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        forced_length[f] = 8'd7;
    end
    generator.forced_record(forced, forced_length, -1, 0);
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd0;
    forced_length[1] = 8'd4;
    forced_length[2] = 8'd4;
    generator.forced_record(forced, forced_length, -1, 0);
    forced_length[1] = 8'd0;
    forced_length[2] = 8'd0;
    forced_length[3] = 8'd8;
    generator.forced_record(forced, forced_length, -1, 0);
    generator.empty_records(32);
    generator.subbatch();
    wait_idle(20000, "short last records");

    // Four weighted features of one lane each, 64 entries
    core_reset_cycle();
    /*verilator unroll_disable*/
    for (int f = 0; f < 4; f++) begin
        feature_write(f, feature_default(f) | 32'h8000_0000);
    end
    /*verilator unroll_disable*/
    foreach (forced_length[f]) forced_length[f] = 8'd0;
    /*verilator unroll_disable*/
    for (int f = 0; f < 4; f++) begin
        forced_length[f] = 8'd2;
    end
    /*verilator unroll_disable*/
    generator.empty_records(32);
    /*verilator unroll_disable*/
    repeat (32) generator.forced_record(forced, forced_length, -1, 0);
    wait_idle(20000, "weighted features");
    check_status("directed");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "sub-batch delivered with IRQ_ENABLE bit 2");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    status_delivered = 1'b0;
    expect_irq(1'b0, "delivered bit cleared");
    reg_check_value(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    generator.subbatch();
    wait_idle(20000, "irq sub-batch");
    expect_irq(1'b1, "second sub-batch delivered");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "IRQ_ENABLE cleared");
    check_status("directed, irq");
endtask

// stall_idle: record ends held at the lanes while ingress falls idle

// Sends the queued beats, then leaves ingress idle for gap cycles. Returns
// whether the last beat was held back at ingress, which shows that the
// lanes were stalled and the pipeline in front of them full. The gap must
// outlast that backlog, about 12 beats at eight cycles each.
task automatic send_then_idle(input int gap, output bit held);
    held = 1'b0;
    while (generator.beats.size() > 0) begin
        @(posedge core_clk);
        #(0.25 * core_period);
        if (generator.beats.size() == 1 && ingress_valid === 1'b1 && ingress_ready !== 1'b1) begin
            held = 1'b1;
        end
    end
    wait_core(gap);
endtask

// A group is a few records and then a run of empty records, whose header 1
// carries the record end. The empty records fill the lanes' lengths FIFOs,
// so the last header 1 waits at every lane's input with nothing behind it.
// Taking it twice would count one record too many in a lane, and every later
// sub-batch would be cut one record early in that lane only.
task automatic stall_idle_subbatch(input int gap, inout int held_groups);
    bit held;
    /*verilator unroll_disable*/
    for (int group = 0; group < 4; group++) begin
        /*verilator unroll_disable*/
        repeat (2) generator.random_record();
        generator.empty_records(6);
        send_then_idle(gap, held);
        if (held) begin
            held_groups++;
        end
    end
endtask

task automatic test_stall_idle();
    int held_groups;
    initial_reset();
    min_subbatches = 8;
    light_traffic();
    held_groups = 0;

    // Egress at full rate
    egress_ready_pct = 100;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
        stall_idle_subbatch(150 + 20 * b, held_groups);
    end

    // Long egress back-pressure, so lanes also wait for their swap with
    // the next sub-batch queued behind them
    egress_ready_pct = 10;
    /*verilator unroll_disable*/
    for (int b = 0; b < 2; b++) begin
        stall_idle_subbatch(200, held_groups);
    end
    egress_ready_pct = 100;

    // Records with entries close every sub-batch, so that a lane that
    // counted an extra record would send samples out of place
    normal_traffic();
    /*verilator unroll_disable*/
    repeat (2) generator.subbatch();
    wait_idle(40000, "stall_idle");
    check_status("stall_idle");
    $display("stall_idle: %0d of 24 groups held back at ingress on their last beat", held_groups);
    if (held_groups < 12) begin
        fail($sformatf("stall_idle: only %0d groups were held back at ingress, the lanes were not stalled on the record end", held_groups));
    end
endtask

// core_reset: core reset alone, mid-traffic and in each cycle of a register write

task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    bit          clean;
    realtime     start_time;
    int          feature;
    initial_reset();
    min_subbatches = 6;
    normal_traffic();
    egress_ready_pct = 80;

    // Mid-traffic, with the next sub-batch and an AHB write waiting at release
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
        random_configuration(30);
        generator.subbatch();
        generator.subbatch();
        wait_core(rand_range(300, 2500));
        core_off_edge();
        core_reset_pulse(min_reset_ns * (1.0 + 0.5 * i), 1'b1);
        @(posedge fabric_clk);
        ahb_access(1'b1, ADDR_IRQ_ENABLE, 32'h3, 3'd2, 1'b1, data, error, aborted, clean, start_time);
        if (!error) begin
            irq_enable_reg = 3'h3;
        end
        wait_bridge_ready();
        reg_check(ADDR_IRQ_ENABLE);
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
        check_all_features("FEATURE after a core reset");
        wait_idle(30000, "traffic after a core reset");
    end
    check_status("core reset, mid-traffic");

    // A core reset in each core cycle of a FEATURE write
    light_traffic();
    /*verilator unroll_disable*/
    for (int d = 0; d < 28; d++) begin
        feature = (5 * d + 1) % 64;
        value = feature_value(64 * (feature / 4) + 4, 64 * (feature / 4) + 40, 1'b1);
        generator.subbatch();
        fork
            ahb_access(1'b1, ADDR_FEATURE + 12'(4 * feature), value, 3'd2, 1'b0, data, error, aborted, clean, start_time);
            begin
                wait (ahb_htrans == 2'b10);
                /*verilator unroll_disable*/
                repeat (d + 1) @(posedge core_clk);
                #(0.3 * core_period);
                core_reset_pulse(min_reset_ns, 1'b1);
            end
        join
        wait_bridge_ready();
        reg_read(ADDR_FEATURE + 12'(4 * feature), data);
        if (data !== feature_default(feature)) begin
            fail($sformatf("core reset %0d cycles into a write of FEATURE[%0d] (response %s): it reads %h afterwards, reset value %h",
                           d, feature, error ? "ERROR" : "OKAY", data, feature_default(feature)));
        end
    end
    wait_idle(30000, "traffic after the write sweep");

    // Accesses while the core is held in reset
    core_off_edge();
    core_reset_assert();
    flush_ingress();
    generator.subbatch();
    wait_fabric(6);
    expect_error_access(1'b1, ADDR_FEATURE + 12'h14, 3'd2, "FEATURE write during core reset");
    expect_error_access(1'b0, ADDR_IRQ_STATUS, 3'd2, "IRQ_STATUS read during core reset");
    reg_check_value(ADDR_ID, ID_VALUE, "ID during core reset");
    reg_check_value(ADDR_BRIDGE, 32'h1, "BRIDGE during core reset");
    core_off_edge();
    core_reset_release();
    wait_bridge_ready();
    check_all_features("FEATURE after writes during core reset");
    generator.subbatch();
    wait_idle(30000, "traffic after a long core reset");
    check_status("core reset");
endtask

// fabric_reset: fabric reset alone, mid-traffic and in each cycle of a register write

realtime core_edge_time;

always @(posedge core_clk) core_edge_time = $realtime;

// Waits for a falling fabric_clk edge in the first half of a core_clk cycle
// (late = 0) or in the second half (late = 1)
task automatic fabric_phase(input bit late);
    do begin
        @(negedge fabric_clk);
    end while (($realtime - core_edge_time >= 0.5 * core_period) != late);
endtask

task automatic test_fabric_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    bit          aborted;
    bit          clean;
    realtime     start_time;
    int          feature;
    int          other;
    int          d;
    initial_reset();
    min_subbatches = 4;
    normal_traffic();
    egress_ready_pct = 85;

    // Mid-traffic: the core carries on untouched
    random_configuration(40);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    /*verilator unroll_disable*/
    repeat (3) generator.subbatch();
    background_reads = 1'b1;
    fork
        background_reader();
    join_none
    wait_egress_started(0, 20000);
    background_reads = 1'b0;
    @(posedge fabric_clk);
    #(0.4);
    fabric_reset_pulse(min_reset_ns);
    reg_check_value(ADDR_ID, ID_VALUE, "ID read at the third fabric_clk edge after a fabric reset");
    wait_idle(60000, "traffic across a fabric reset");
    reg_check(ADDR_IRQ_ENABLE);
    expect_irq(1'b1, "delivered bit after a fabric reset");
    check_all_features("FEATURE after a fabric reset");
    check_status("fabric reset, mid-traffic");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    status_delivered = 1'b0;
    expect_irq(1'b0, "delivered bit cleared");

    // Fabric reset in each core cycle of a FEATURE write, after a write to
    // another feature has left its address and data in the bridge. Each
    // cycle is tried with the access started in both phases of fabric_clk
    // against core_clk. In one of them the request rises early in a core
    // cycle, so a reset in that cycle reaches the core's synchronisers on the
    // same edge as the request.
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 68; trial++) begin
        d = trial / 2;
        // A sub-batch halfway keeps the writes whose timing against the
        // fill is open within what the scoreboard can follow
        if (trial == 34) begin
            generator.subbatch();
            wait_idle(30000, "traffic halfway through the write sweep");
        end
        feature = (7 * trial + 3) % 64;
        other = (feature + 17) % 64;
        feature_write(other, random_disjoint_setting(other));
        previous = feature_reg[feature];
        value = random_disjoint_setting(feature) ^ 32'h8000_0000;
        value = value & 32'h87FF_07FC;
        if (value == previous) begin
            value = value ^ 32'h8000_0000;
        end
        fabric_phase(trial % 2 == 1);
        fork
            ahb_access(1'b1, ADDR_FEATURE + 12'(4 * feature), value, 3'd2, 1'b0, data, error, aborted, clean, start_time);
            begin
                wait (ahb_htrans == 2'b10);
                /*verilator unroll_disable*/
                repeat (d + 1) @(posedge core_clk);
                #(0.3 * core_period);
                fabric_reset_pulse(min_reset_ns);
            end
        join
        if (!aborted && error) begin
            fail($sformatf("FEATURE[%0d] write before a fabric reset ended with ERROR", feature));
        end
        reg_read(ADDR_FEATURE + 12'(4 * feature), data);
        if (data === value) begin
            sb_log_feature_write(feature, value, start_time);
        end else if (data !== previous || !aborted) begin
            fail($sformatf("fabric reset %0d core cycles into a write of %h to FEATURE[%0d] (trial %0d, %s): it reads %h, expected %h%s",
                           d, value, feature, trial, aborted ? "cut off" : "completed", data, value, aborted ? $sformatf(" or %h", previous) : ""));
        end
        check_all_features($sformatf("other registers after fabric reset trial %0d", trial));
        reg_check(ADDR_IRQ_ENABLE);
    end

    generator.subbatch();
    wait_idle(30000, "traffic after the write sweep");
    check_status("fabric reset");
endtask

// reset_min: both resets at their minimum length, alone and together, from a random state

task automatic test_reset_min();
    real phase;
    initial_reset();
    min_subbatches = 6;
    normal_traffic();
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
        random_configuration(40);
        egress_ready_pct = rand_range(60, 100);
        ingress_gap_pct = rand_range(0, 20);
        generator.subbatch();
        generator.subbatch();
        background_reads = 1'b1;
        fork
            background_reader();
        join_none
        wait_core(rand_range(200, 2500));
        @(posedge core_clk);
        case (rand_range(0, 2))
            0: phase = 0.15;
            1: phase = 0.3;
            default: phase = 0.45;
        endcase
        #(phase * core_period);
        $display("reset_min round %0d at %0t: %s", round, $realtime,
                 round == 0 ? "core reset" : round == 1 ? "fabric reset" : "both resets");
        case (round)
            0: core_reset_pulse(min_reset_ns, 1'b1);
            1: fabric_reset_pulse(min_reset_ns);
            default: begin
                fork
                    core_reset_pulse(min_reset_ns, 1'b1);
                    fabric_reset_pulse(min_reset_ns);
                join
            end
        endcase
        background_reads = 1'b0;
        wait_bridge_ready();
        check_all_features("FEATURE after minimum-length reset");
        wait_idle(40000, "traffic after minimum-length reset");
        ingress_gap_pct = 0;
        egress_ready_pct = 100;
        generator.subbatch();
        wait_idle(20000, "full traffic after minimum-length reset");
    end
    check_status("reset_min");
endtask
