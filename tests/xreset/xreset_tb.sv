// Both resets from an unknown start: no control output may stay unknown
`timescale 1ns / 1ps

module xreset_tb;

    localparam real CORE_PERIOD_NS = 1.0;
    localparam real FABRIC_PERIOD_NS = 2.5;
    localparam real RESET_START_NS = 0.2;
    localparam real RESET_LENGTH_NS = 20.0;
    localparam int IDLE_CYCLES = 400;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'bx;
    logic fabric_rst_n = 1'bx;

    // Idle inputs in functional mode
    logic ingress_valid = 1'b0;
    logic [255:0] ingress_data = '0;
    logic ingress_last = 1'b0;
    logic egress_ready = 1'b1;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = 2'b00;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'b010;
    logic [2:0] ahb_hburst = '0;
    logic [3:0] ahb_hprot = '0;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hready = 1'b1;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [8:0] scan_in = '0;

    wire ingress_ready;
    wire egress_valid;
    wire [255:0] egress_data;
    wire [5:0] egress_feature;
    wire [1:0] egress_kind;
    wire egress_last;
    wire egress_error;
    wire egress_batch_last;
    wire ahb_hreadyout;
    wire [31:0] ahb_hrdata;
    wire ahb_hresp;
    wire irq;
    wire [8:0] scan_out;

    // The fabric clock starts a third of a core cycle late, so no edges meet
    always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
    initial begin
        #0.33;
        forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
    end

    camden_ba dut (.*);

    // Control outputs by name; egress ones other than egress_valid only mean
    // something while egress_valid is high
    localparam int CONTROLS = 10;
    localparam string NAMES [CONTROLS] = '{"ingress_ready", "egress_valid", "egress_last", "egress_error",
                                           "egress_batch_last", "egress_kind", "egress_feature",
                                           "ahb_hreadyout", "ahb_hresp", "irq"};
    localparam bit QUALIFIED [CONTROLS] = '{0, 0, 1, 1, 1, 1, 1, 0, 0, 0};
    localparam int WIDTH [CONTROLS] = '{1, 1, 1, 1, 1, 2, 6, 1, 1, 1};

    function automatic logic [5:0] control(int index);
        case (index)
            0: return 6'(ingress_ready);
            1: return 6'(egress_valid);
            2: return 6'(egress_last);
            3: return 6'(egress_error);
            4: return 6'(egress_batch_last);
            5: return 6'(egress_kind);
            6: return egress_feature;
            7: return 6'(ahb_hreadyout);
            8: return 6'(ahb_hresp);
            default: return 6'(irq);
        endcase
    endfunction

    real known_from [CONTROLS];
    int unknown_after_release [CONTROLS];
    int unknown_while_idle [CONTROLS];
    int wrong_in_core_reset = 0;
    int wrong_in_fabric_reset = 0;
    int failures = 0;
    bit released = 1'b0;

    initial begin
        foreach (known_from[index]) begin
            known_from[index] = -1.0;
            unknown_after_release[index] = 0;
            unknown_while_idle[index] = 0;
        end

        #(RESET_START_NS);
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #(RESET_LENGTH_NS);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        released = 1'b1;
        $display("resets held for %.1f ns, released at %.2f ns", RESET_LENGTH_NS, $realtime);
    end

    // Sample every output between core clock edges, in reset and after it
    initial begin
        @(negedge core_rst_n);
        repeat (IDLE_CYCLES + $rtoi(RESET_LENGTH_NS / CORE_PERIOD_NS)) begin
            @(negedge core_clk);
            #0.1;
            for (int index = 0; index < CONTROLS; index++) begin
                logic [5:0] value;
                value = control(index);
                if (!$isunknown(value)) begin
                    if (known_from[index] < 0) begin
                        known_from[index] = $realtime;
                    end
                end else begin
                    if (released) begin
                        if (unknown_after_release[index] == 0) begin
                            $display("%0s is %0s at %.2f ns, after the resets were released", NAMES[index],
                                     $sformatf("%b", value).substr(6 - WIDTH[index], 5), $realtime);
                        end
                        unknown_after_release[index]++;
                        if (QUALIFIED[index] && egress_valid === 1'b0) begin
                            unknown_while_idle[index]++;
                        end
                    end
                    known_from[index] = -1.0;
                end
            end

            // Values that the specification gives for the core and fabric resets
            if (!released && $realtime > RESET_START_NS + RESET_LENGTH_NS / 2) begin
                if (ingress_ready !== 1'b0 || egress_valid !== 1'b0) begin
                    if (wrong_in_core_reset == 0) begin
                        $display("ingress_ready %b, egress_valid %b in core reset at %.2f ns", ingress_ready,
                                 egress_valid, $realtime);
                    end
                    wrong_in_core_reset++;
                end
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                    if (wrong_in_fabric_reset == 0) begin
                        $display("ahb_hreadyout %b, ahb_hresp %b in fabric reset at %.2f ns", ahb_hreadyout,
                                 ahb_hresp, $realtime);
                    end
                    wrong_in_fabric_reset++;
                end
            end
        end

        if (wrong_in_core_reset != 0) begin
            $display("ingress_ready or egress_valid FAIL: not low in %0d samples in core reset", wrong_in_core_reset);
            failures++;
        end
        if (wrong_in_fabric_reset != 0) begin
            $display("ahb_hreadyout or ahb_hresp FAIL: not OKAY in %0d samples in fabric reset",
                     wrong_in_fabric_reset);
            failures++;
        end
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_after_release[index] != 0) begin
                failures++;
                if (unknown_while_idle[index] == unknown_after_release[index]) begin
                    $display("%0s FAIL: unknown in %0d samples after release, every one with egress_valid low",
                             NAMES[index], unknown_after_release[index]);
                end else begin
                    $display("%0s FAIL: unknown in %0d samples after release", NAMES[index],
                             unknown_after_release[index]);
                end
            end else begin
                $display("%0s ok: known from %.2f ns", NAMES[index], known_from[index]);
            end
        end
        $display("data outputs at the end: egress_data %0s, ahb_hrdata %0s",
                 $isunknown(egress_data) ? "unknown" : "known", $isunknown(ahb_hrdata) ? "unknown" : "known");

        if (failures != 0) begin
            $error("reset from unknown state: %0d failures", failures);
        end else begin
            $display("reset from unknown state: every control output known after release");
        end
        $finish;
    end

endmodule
