// Scan shift through every chain of a placed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD_NS = 10.0;

    function automatic int longest();
        int result = 0;
        foreach (LENGTH[chain]) begin
            if (LENGTH[chain] > result) begin
                result = LENGTH[chain];
            end
        end
        return result;
    endfunction

    // A walking one with growing gaps, then an alternating run, each longer
    // than the longest chain. The gaps never repeat, so a latency that is off
    // by any number of cycles shows up as a mismatch.
    localparam int SEGMENT = longest() + 32;
    localparam int CYCLES = 2 * SEGMENT;

    function automatic logic pattern(int chain, int cycle);
        int position;
        int step;
        if (cycle < SEGMENT) begin
            position = chain;
            step = 1;
            while (position < cycle) begin
                position += step;
                step++;
            end
            return position == cycle;
        end
        return logic'((cycle + chain) % 2);
    endfunction

    logic core_clock = 1'b0;
    logic fabric_clock = 1'b0;
    wire core_clk = core_clock;
    wire fabric_clk = fabric_clock;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;
    wire [CHAINS-1:0] scan_out;

    // The fabric clock runs a quarter period behind, so a chain that passes
    // between the clocks without a lock-up latch loses a bit and fails
    always #(PERIOD_NS / 2) core_clock = ~core_clock;
    initial begin
        #(PERIOD_NS / 4);
        forever #(PERIOD_NS / 2) fabric_clock = ~fabric_clock;
    end

    `include "dut.svh"

    int mismatches [CHAINS];
    int first_known [CHAINS];
    int failures = 0;

    // scan_in changes and scan_out is sampled on the falling clock edge,
    // half a period away from every capture. scan_in starts unknown, so the
    // first known bit at scan_out marks the chain's length.
    initial begin
        foreach (first_known[chain]) begin
            first_known[chain] = -1;
            mismatches[chain] = 0;
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    first_known[chain] = cycle;
                end
                if (cycle >= LENGTH[chain]) begin
                    expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 5) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            string verdict;
            verdict = "ok";
            if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0) begin
                verdict = "FAIL";
                failures++;
            end
            $display("chain %0d: length %0d, inverted %0d, first known output at shift %0d, %0d mismatches of %0d: %s",
                     chain, LENGTH[chain], INVERT[chain], first_known[chain], mismatches[chain],
                     CYCLES - LENGTH[chain], verdict);
        end

        if (failures != 0) begin
            $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("scan shift: all %0d chains passed", CHAINS);
        end
        $finish;
    end

endmodule
