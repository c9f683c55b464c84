// Reset sequencing

real min_reset_ns;

initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
end

// Each reset must last 20 core_clk and 8 fabric_clk cycles
function automatic real minimum_reset_ns();
    return (20.0 * core_period > 8.0 * fabric_period) ? 20.0 * core_period : 8.0 * fabric_period;
endfunction

// Moves to a point between clock edges so that reset edges never meet a clock edge
task automatic core_off_edge();
    @(posedge core_clk);
    #(0.3 * core_period);
endtask

task automatic initial_reset();
    min_reset_ns = minimum_reset_ns();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    sb_core_reset();
    #(40.0);
    core_off_edge();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    #(1.0);
    fabric_rst_n = 1'b1;
    fabric_rise_time = $realtime;
    wait_bridge_ready();
endtask

// Everything in flight in the core is lost, and the registers return to
// their reset values, so the model starts again.
task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    sb_core_reset();
endtask

task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
endtask

// A core reset of the given length. The next sub-batch is pushed while the
// reset is held, so that it is offered in the first cycle after release.
task automatic core_reset_pulse(input real length_ns, input bit refill);
    realtime start;
    start = $realtime;
    core_reset_assert();
    flush_ingress();
    if (refill) begin
        generator.subbatch();
    end
    #(length_ns - ($realtime - start));
    core_reset_release();
endtask

task automatic fabric_reset_pulse(input real length_ns);
    fabric_rst_n = 1'b0;
    fabric_fall_time = $realtime;
    #(length_ns);
    fabric_rst_n = 1'b1;
    fabric_rise_time = $realtime;
endtask

// Core reset, then wait until the fabric can reach the core registers again
task automatic core_reset_cycle();
    core_off_edge();
    core_reset_pulse(min_reset_ns, 1'b0);
    wait_bridge_ready();
endtask
