// Self-checking top-level testbench of camden_ba

`timescale 1ns/1ps

module camden_ba_tb;

    // Clocks
    real core_period;
    real fabric_period;
    logic core_clk;
    logic fabric_clk;

    initial begin
        core_period = 1.0;
        fabric_period = 2.5;
        void'($value$plusargs("period_ns=%f", core_period));
    end

    initial begin
        core_clk = 1'b0;
        #(0.1);
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    // The fabric clock starts 0.37 ns late so that its edges never meet the
    // core clock's and both phase relations of the 2.5:1 ratio occur.
    initial begin
        fabric_clk = 1'b0;
        #(0.47);
        forever begin
            #(fabric_period / 2.0);
            fabric_clk = ~fabric_clk;
        end
    end

    // Ports
    logic         core_rst_n;
    logic         fabric_rst_n;
    logic         ingress_valid;
    logic         ingress_ready;
    logic [255:0] ingress_data;
    logic         ingress_last;
    logic         egress_valid;
    logic         egress_ready;
    logic [255:0] egress_data;
    logic [5:0]   egress_feature;
    logic [1:0]   egress_kind;
    logic         egress_last;
    logic         egress_error;
    logic         egress_batch_last;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [2:0]   ahb_hburst;
    logic [3:0]   ahb_hprot;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    // Only one slave sits on this bus
    assign ahb_hready = ahb_hreadyout;

    camden_ba dut (
        .core_clk          (core_clk),
        .fabric_clk        (fabric_clk),
        .core_rst_n        (core_rst_n),
        .fabric_rst_n      (fabric_rst_n),
        .ingress_valid     (ingress_valid),
        .ingress_ready     (ingress_ready),
        .ingress_data      (ingress_data),
        .ingress_last      (ingress_last),
        .egress_valid      (egress_valid),
        .egress_ready      (egress_ready),
        .egress_data       (egress_data),
        .egress_feature    (egress_feature),
        .egress_kind       (egress_kind),
        .egress_last       (egress_last),
        .egress_error      (egress_error),
        .egress_batch_last (egress_batch_last),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hburst        (ahb_hburst),
        .ahb_hprot         (ahb_hprot),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .irq               (irq),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    initial begin
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
    end

    // Run bookkeeping
    string           test_name;
    int              errors;
    int unsigned     seed;
    longint unsigned core_cycle;
    longint unsigned fabric_cycle;
    int              max_errors = 10;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: %s (core cycle %0d, fabric cycle %0d, %0t)", message, core_cycle, fabric_cycle, $realtime);
        if (errors >= max_errors) begin
            $display("BENCH FAIL: too many errors, stopping");
            $finish;
        end
    endfunction

    function automatic int unsigned xorshift(ref int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    int unsigned rng_main;
    int unsigned rng_ingress;
    int unsigned rng_egress;

    function automatic int unsigned rand32();
        return xorshift(rng_main);
    endfunction

    function automatic int rand_range(input int low, input int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

    // Loops carry unroll_disable because Verilator would otherwise unroll
    // the scoreboard and the generator, and the model would take minutes to build
    `include "camden_ba_tb_scoreboard.svh"
    `include "camden_ba_tb_stream.svh"
    `include "camden_ba_tb_ahb.svh"
    `include "camden_ba_tb_resets.svh"
    `include "camden_ba_tb_tests.svh"

    // Watchdog
    real watchdog_us;

    initial begin
        watchdog_us = 400.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
        $finish;
    end

    // Test selection
    initial begin
        errors = 0;
        core_cycle = 0;
        fabric_cycle = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", max_errors));
        rng_main = seed * 32'h9E3779B1 + 32'h1234567;
        rng_ingress = seed * 32'h85EBCA6B + 32'h2545F491;
        rng_egress = seed * 32'hC2B2AE35 + 32'h68E31DA4;
        if (rng_main == 0) rng_main = 1;
        if (rng_ingress == 0) rng_ingress = 1;
        if (rng_egress == 0) rng_egress = 1;
        generator = new(seed * 32'h27D4EB2F + 32'h165667B1);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("camden_ba_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

        case (test_name)
            "workload":     test_workload();
            "random":       test_random();
            "overflow":     test_overflow();
            "config":       test_config();
            "framing":      test_framing();
            "directed":     test_directed();
            "stall_idle":   test_stall_idle();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "reset_min":    test_reset_min();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        finish_run();
    end

endmodule
