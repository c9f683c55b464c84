// Cycles from an entry beat accepted at ingress to its entries written into a bank macro

`timescale 1ns/1ps

module latency_tb #(
    parameter int LIMIT = 11
);
    localparam int RECORDS = 96;

    logic         core_clk;
    logic         fabric_clk;
    logic         core_rst_n;
    logic         fabric_rst_n;
    logic         ingress_valid;
    logic         ingress_ready;
    logic [255:0] ingress_data;
    logic         ingress_last;
    logic         egress_valid;
    logic [255:0] egress_data;
    logic [5:0]   egress_feature;
    logic [1:0]   egress_kind;
    logic         egress_last;
    logic         egress_error;
    logic         egress_batch_last;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;
    logic [8:0]   scan_out;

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
        .egress_ready      (1'b1),
        .egress_data       (egress_data),
        .egress_feature    (egress_feature),
        .egress_kind       (egress_kind),
        .egress_last       (egress_last),
        .egress_error      (egress_error),
        .egress_batch_last (egress_batch_last),
        .ahb_hsel          (1'b0),
        .ahb_haddr         (12'd0),
        .ahb_htrans        (2'b00),
        .ahb_hwrite        (1'b0),
        .ahb_hsize         (3'd2),
        .ahb_hburst        (3'd0),
        .ahb_hprot         (4'd0),
        .ahb_hwdata        (32'd0),
        .ahb_hready        (ahb_hreadyout),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .irq               (irq),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (9'd0),
        .scan_out          (scan_out)
    );

    initial begin
        core_clk = 1'b0;
        #0.1;
        forever #0.5 core_clk = ~core_clk;
    end

    initial begin
        fabric_clk = 1'b0;
        #0.47;
        forever #1.25 fabric_clk = ~fabric_clk;
    end

    int     accepted_at [longint];
    int     entries_sent;
    int     entries_seen;
    int     worst;
    int     errors;
    int unsigned state;

    // Index of the rising edge that follows a falling edge at the current time
    function automatic int next_edge();
        return $rtoi($realtime + 0.5);
    endfunction

    // Bank writes, seen through the SRAM wrappers of every lane and buffer.
    // Ports and pins are sampled on the falling edge before the rising edge
    // that acts on them, which keeps the count apart from process order.
    function automatic void note_write(input logic [63:0] word);
        longint id;
        int     latency;
        id = longint'(word[31:0]);
        if (accepted_at.exists(id)) begin
            latency = next_edge() - accepted_at[id];
            if (latency > worst) begin
                worst = latency;
            end
            if (latency > LIMIT) begin
                errors++;
                $display("FAIL: entry %h written %0d cycles after its beat was accepted (limit %0d)", word[31:0], latency, LIMIT);
            end
            accepted_at.delete(id);
            entries_seen++;
        end
    endfunction

`define BANK_PROBE(LANE, BUFFER, BANK) \
    always @(negedge core_clk) begin \
        if (dut.u_lane``LANE``.u_bank_b``BUFFER``_``BANK``.chip_enable === 1'b1 \
            && dut.u_lane``LANE``.u_bank_b``BUFFER``_``BANK``.write_enable === 1'b1) begin \
            note_write(dut.u_lane``LANE``.u_bank_b``BUFFER``_``BANK``.write_data); \
        end \
    end

    `BANK_PROBE(0, 0, 0)
    `BANK_PROBE(0, 0, 1)
    `BANK_PROBE(0, 0, 2)
    `BANK_PROBE(0, 0, 3)
    `BANK_PROBE(0, 1, 0)
    `BANK_PROBE(0, 1, 1)
    `BANK_PROBE(0, 1, 2)
    `BANK_PROBE(0, 1, 3)
    `BANK_PROBE(1, 0, 0)
    `BANK_PROBE(1, 0, 1)
    `BANK_PROBE(1, 0, 2)
    `BANK_PROBE(1, 0, 3)
    `BANK_PROBE(1, 1, 0)
    `BANK_PROBE(1, 1, 1)
    `BANK_PROBE(1, 1, 2)
    `BANK_PROBE(1, 1, 3)
    `BANK_PROBE(2, 0, 0)
    `BANK_PROBE(2, 0, 1)
    `BANK_PROBE(2, 0, 2)
    `BANK_PROBE(2, 0, 3)
    `BANK_PROBE(2, 1, 0)
    `BANK_PROBE(2, 1, 1)
    `BANK_PROBE(2, 1, 2)
    `BANK_PROBE(2, 1, 3)
    `BANK_PROBE(3, 0, 0)
    `BANK_PROBE(3, 0, 1)
    `BANK_PROBE(3, 0, 2)
    `BANK_PROBE(3, 0, 3)
    `BANK_PROBE(3, 1, 0)
    `BANK_PROBE(3, 1, 1)
    `BANK_PROBE(3, 1, 2)
    `BANK_PROBE(3, 1, 3)

    function automatic int unsigned next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Inputs change on the falling edge, half a cycle away from the rising
    // edge on which the design captures them
    task automatic send(input logic [255:0] data, input logic last, input bit entry, input int slots);
        @(negedge core_clk);
        ingress_valid = 1'b1;
        ingress_data = data;
        ingress_last = last;
        while (ingress_ready !== 1'b1) begin
            @(negedge core_clk);
        end
        if (entry) begin
            for (int s = 0; s < slots; s++) begin
                accepted_at[longint'(data[64 * s +: 32])] = next_edge();
            end
        end
    endtask

    // One record of one to four entries in one to four features, then idle
    // cycles, so that no entry waits behind another
    task automatic send_record(input int index);
        logic [7:0]   lengths [64];
        logic [255:0] header;
        logic [255:0] entries;
        int           count;
        int           feature;
        count = 1 + int'(next_random() % 4);
        for (int f = 0; f < 64; f++) begin
            lengths[f] = 8'd0;
        end
        for (int e = 0; e < count; e++) begin
            feature = int'(next_random() % 64);
            lengths[feature] = lengths[feature] + 8'd1;
        end
        for (int h = 0; h < 2; h++) begin
            for (int j = 0; j < 32; j++) begin
                header[8 * j +: 8] = lengths[32 * h + j];
            end
            send(header, 1'b0, 1'b0, 0);
        end
        entries = '0;
        for (int s = 0; s < count; s++) begin
            entries[64 * s +: 64] = {16'd0, 16'(next_random()), 32'hC000_0000 | (index << 8) | s};
        end
        send(entries, 1'b1, 1'b1, count);
        @(negedge core_clk);
        ingress_valid = 1'b0;
        entries_sent += count;
        repeat (40) @(posedge core_clk);
    endtask

    initial begin
        entries_sent = 0;
        entries_seen = 0;
        worst = 0;
        errors = 0;
        state = 32'h1234_5677;
        ingress_valid = 1'b0;
        ingress_data = '0;
        ingress_last = 1'b0;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #40;
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);

        for (int r = 0; r < RECORDS; r++) begin
            send_record(r);
        end
        repeat (40) @(posedge core_clk);

        $display("latency_tb: %0d entries sent, %0d seen written, worst latency %0d cycles (limit %0d)",
                 entries_sent, entries_seen, worst, LIMIT);
        if (entries_seen != entries_sent) begin
            errors++;
            $display("FAIL: %0d entries never reached a bank macro", entries_sent - entries_seen);
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
