// Ingress driver, egress monitor and record generator

// Record generation. The generator is a class so that the simulator keeps
// its methods as calls instead of expanding them at every call site.

class record_generator;
    int unsigned state;
    int          zero_pct;
    int          small_max;
    int          big_pct;
    int          big_max;
    bit          garbage;
    logic [63:0] feature_mask;
    logic [256:0] beats [$];

    function new(input int unsigned seed);
        state = (seed == 0) ? 32'h1 : seed;
        zero_pct = 60;
        small_max = 3;
        big_pct = 3;
        big_max = 20;
        garbage = 1'b0;
        feature_mask = '1;
    endfunction

    function int unsigned next();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function int range(input int low, input int high);
        return low + int'(next() % (high - low + 1));
    endfunction

    function void random_lengths(output logic [7:0] lengths [64]);
        /*verilator unroll_disable*/
        for (int f = 0; f < 64; f++) begin
            lengths[f] = 8'd0;
            if (feature_mask[f] && range(0, 99) >= zero_pct) begin
                if (range(0, 99) < big_pct) begin
                    lengths[f] = 8'(range(small_max + 1, big_max));
                end else begin
                    lengths[f] = 8'(range(1, small_max));
                end
            end
        end
    endfunction

    // A record with ingress_last moved to beat cut_beat (header 0 is beat 0),
    // or with extra_beats further beats after the last entry beat
    function void record(input logic [7:0] lengths [64], input int cut_beat, input int extra_beats);
        int           total;
        int           count;
        int           entry;
        logic [255:0] data;
        logic         last;
        total = 0;
        /*verilator unroll_disable*/
        for (int f = 0; f < 64; f++) begin
            total += int'(lengths[f]);
        end
        count = 2 + (total + 3) / 4;
        /*verilator unroll_disable*/
        for (int i = 0; i < count; i++) begin
            if (i < 2) begin
                /*verilator unroll_disable*/
                for (int j = 0; j < 32; j++) begin
                    data[8 * j +: 8] = lengths[32 * i + j];
                end
            end else begin
                /*verilator unroll_disable*/
                for (int s = 0; s < 4; s++) begin
                    entry = 4 * (i - 2) + s;
                    if (entry < total) begin
                        data[64 * s +: 64] = {garbage ? 16'(next()) : 16'd0, 16'(next()), next()};
                    end else begin
                        data[64 * s +: 64] = garbage ? {next(), next()} : 64'd0;
                    end
                end
            end
            last = (i == cut_beat) || (i == count - 1 && extra_beats == 0 && cut_beat < 0);
            beats.push_back({last, data});
            if (i == cut_beat) begin
                return;
            end
        end
        /*verilator unroll_disable*/
        for (int e = 0; e < extra_beats; e++) begin
            /*verilator unroll_disable*/
            for (int w = 0; w < 8; w++) begin
                data[32 * w +: 32] = next();
            end
            beats.push_back({e == extra_beats - 1, data});
        end
    endfunction

    // Random lengths with the features in forced set to forced_length
    function void forced_record(input logic [63:0] forced, input logic [7:0] forced_length [64],
                                input int cut_beat, input int extra_beats);
        logic [7:0] lengths [64];
        random_lengths(lengths);
        /*verilator unroll_disable*/
        for (int f = 0; f < 64; f++) begin
            if (forced[f]) begin
                lengths[f] = forced_length[f];
            end
        end
        record(lengths, cut_beat, extra_beats);
    endfunction

    function void uniform_lengths(output logic [7:0] lengths [64], input int low, input int high);
        /*verilator unroll_disable*/
        for (int f = 0; f < 64; f++) begin
            lengths[f] = 8'(range(low, high));
        end
    endfunction

    function void random_record();
        logic [7:0] lengths [64];
        random_lengths(lengths);
        record(lengths, -1, 0);
    endfunction

    function void subbatch();
        /*verilator unroll_disable*/
        for (int r = 0; r < 32; r++) begin
            random_record();
        end
    endfunction

    function void empty_records(input int count);
        logic [7:0] lengths [64];
        /*verilator unroll_disable*/
        for (int f = 0; f < 64; f++) begin
            lengths[f] = 8'd0;
        end
        /*verilator unroll_disable*/
        for (int r = 0; r < count; r++) begin
            record(lengths, -1, 0);
        end
    endfunction
endclass

record_generator generator;


initial begin
    ingress_valid = 1'b0;
    ingress_last = 1'b0;
    ingress_data = '0;
    egress_ready = 1'b0;
end

int           ingress_gap_pct;
bit           ingress_flush;
longint       ingress_accepted;
longint       egress_taken;
int           egress_ready_pct;
longint       last_progress_cycle;
int           core_edges_in_reset;
int           core_edges_since_release;
bit           core_reset_acted;

// Throughput window
longint       window_first_cycle;
longint       window_last_cycle;
longint       window_first_count;
longint       window_last_count;
int           window_subbatch;

initial begin
    ingress_gap_pct = 0;
    ingress_flush = 1'b0;
    ingress_accepted = 0;
    egress_taken = 0;
    egress_ready_pct = 100;
    last_progress_cycle = 0;
    core_edges_in_reset = 0;
    core_edges_since_release = 0;
    core_reset_acted = 1'b0;
    window_first_cycle = -1;
    window_last_cycle = -1;
    window_first_count = 0;
    window_last_count = 0;
    window_subbatch = 2;
end

// The bench drives and samples the ports on the falling edge of core_clk,
// half a cycle away from the rising edge on which the design acts, so that
// no check depends on the order of processes at that edge. A beat that is
// valid and ready here is transferred on the next rising edge. The tests
// never move a reset in the half period before a rising edge.
bit           ingress_advance;
bit           trace_egress;
logic [266:0] egress_held_payload;
bit           egress_held;

initial begin
    ingress_advance = 1'b0;
    egress_held = 1'b0;
    egress_held_payload = '0;
    trace_egress = $test$plusargs("trace_egress");
end

always @(negedge core_clk) begin : ingress_driver
    int subbatch;

    // A beat transferred on the last rising edge makes way for the next
    if (ingress_flush) begin
        generator.beats.delete();
        ingress_valid = 1'b0;
        ingress_flush = 1'b0;
    end else if (ingress_valid !== 1'b1 || ingress_advance) begin
        if (ingress_advance && generator.beats.size() > 0) begin
            void'(generator.beats.pop_front());
        end
        if (generator.beats.size() > 0 && !(ingress_gap_pct > 0 && xorshift(rng_ingress) % 100 < ingress_gap_pct)) begin
            ingress_valid = 1'b1;
            ingress_last = generator.beats[0][256];
            ingress_data = generator.beats[0][255:0];
        end else begin
            ingress_valid = 1'b0;
        end
    end
    ingress_advance = 1'b0;

    if (core_rst_n !== 1'b1) begin
        core_edges_since_release = 0;
        core_edges_in_reset++;
        if (core_edges_in_reset >= 2) begin
            core_reset_acted = 1'b1;
        end
        if (core_reset_acted && ingress_ready !== 1'b0) begin
            fail("ingress_ready is not low during core reset");
        end
        if (core_reset_acted && egress_valid !== 1'b0) begin
            fail("egress_valid is not low during core reset");
        end
    end else begin
        core_edges_in_reset = 0;
        if (core_reset_acted && core_edges_since_release < 2 && ingress_ready !== 1'b0) begin
            fail($sformatf("ingress_ready high at core_clk edge %0d after core_rst_n rose at %0t, held low from %0t (a transfer may complete at the third edge at the earliest)",
                           core_edges_since_release + 1, core_rise_time, core_fall_time));
        end
        if (core_reset_acted && ingress_ready !== 1'b0 && ingress_ready !== 1'b1) begin
            fail("ingress_ready is unknown after reset");
        end
        core_edges_since_release++;
    end

    if (ingress_valid === 1'b1 && ingress_ready === 1'b1) begin
        ingress_advance = 1'b1;
        if (core_rst_n !== 1'b1) begin
            fail("ingress transfer completed while core_rst_n is low");
        end else begin
            subbatch = in_subbatch;
            sb_ingress(ingress_last, ingress_data);
            ingress_accepted++;
            last_progress_cycle = core_cycle;
            if (subbatch >= window_subbatch && window_first_cycle < 0) begin
                window_first_cycle = core_cycle;
                window_first_count = ingress_accepted - 1;
            end
            window_last_cycle = core_cycle;
            window_last_count = ingress_accepted;
        end
    end
end

always @(negedge core_clk) begin : egress_monitor
    logic [266:0] payload;
    egress_ready = (egress_ready_pct >= 100) || (int'(xorshift(rng_egress) % 100) < egress_ready_pct);
    payload = {egress_data, egress_feature, egress_kind, egress_last, egress_error, egress_batch_last};
    if (core_rst_n === 1'b1 && core_reset_acted) begin
        if (egress_valid !== 1'b0 && egress_valid !== 1'b1) begin
            fail("egress_valid is unknown after reset");
        end
        if (egress_held && (egress_valid !== 1'b1 || payload[10:0] !== egress_held_payload[10:0]
                            || payload[266:11] !== egress_held_payload[266:11])) begin
            fail("egress beat withdrawn or changed before it was taken");
        end
        if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
            if (trace_egress) begin
                $display("egress %0d: feature %0d kind %0d last %b error %b batch_last %b data %h", core_cycle,
                         payload[10:5], payload[4:3], payload[2], payload[1], payload[0], payload[266:11]);
            end
            if ($isunknown(payload[10:0])) begin
                fail("egress beat has unknown control bits");
            end else begin
                sb_egress(payload[10:5], payload[4:3], payload[2], payload[1], payload[0], payload[266:11]);
            end
            egress_taken++;
            last_progress_cycle = core_cycle;
        end
        egress_held = (egress_valid === 1'b1 && egress_ready !== 1'b1);
        egress_held_payload = payload;
    end else begin
        egress_held = 1'b0;
    end
end

// Stall watchdog
int stall_limit;
initial stall_limit = 20000;

always @(posedge core_clk) begin
    if (generator.beats.size() == 0 && out_subbatch >= in_subbatch) begin
        last_progress_cycle = core_cycle;
    end
    if (core_rst_n === 1'b1 && core_cycle - last_progress_cycle > longint'(stall_limit)) begin
        fail($sformatf("no ingress or egress transfer for %0d cycles with %0d beats waiting and %0d sub-batches undelivered",
                       stall_limit, generator.beats.size(), in_subbatch - out_subbatch));
        last_progress_cycle = core_cycle;
    end
end


task automatic flush_ingress();
    ingress_flush = 1'b1;
    wait (ingress_flush == 1'b0);
endtask

task automatic wait_core(input int cycles);
    /*verilator unroll_disable*/
    repeat (cycles) @(posedge core_clk);
endtask

// Waits until every beat is accepted and every complete sub-batch delivered
task automatic wait_idle(input int limit_cycles, input string what);
    longint start;
    start = core_cycle;
    while (generator.beats.size() > 0 || ingress_valid === 1'b1 || out_subbatch < in_subbatch) begin
        @(posedge core_clk);
        if (core_cycle - start > longint'(limit_cycles)) begin
            fail($sformatf("%s: traffic not finished after %0d cycles (%0d beats waiting, %0d sub-batches undelivered)",
                           what, limit_cycles, generator.beats.size(), in_subbatch - out_subbatch));
            return;
        end
    end
    wait_core(20);
endtask

task automatic wait_egress_started(input int subbatch, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (!(out_subbatch > subbatch || (out_subbatch == subbatch && expected_built))) begin
        @(posedge core_clk);
        if (core_cycle - start > longint'(limit_cycles)) begin
            fail($sformatf("sub-batch %0d did not start to leave within %0d cycles", subbatch, limit_cycles));
            return;
        end
    end
endtask
