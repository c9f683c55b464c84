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

// Partition ports around a core reset
// The parser and each lane release their own reset, which the top's ports
// cannot show, so their ports are read through the hierarchy.
logic [4:0] partition_ready;
logic [4:0] partition_valid;

assign partition_ready = {dut.u_lane3.scatter_ready, dut.u_lane2.scatter_ready, dut.u_lane1.scatter_ready,
                          dut.u_lane0.scatter_ready, dut.u_parser.ingress_ready};
assign partition_valid = {dut.u_lane3.drain_valid, dut.u_lane2.drain_valid, dut.u_lane1.drain_valid,
                          dut.u_lane0.drain_valid, dut.u_parser.tag_valid};

function automatic string partition_name(input int index);
    return (index == 0) ? "u_parser" : $sformatf("u_lane%0d", index - 1);
endfunction

// Sampled on the falling edge with the edge count of the ingress checks.
// Ready and valid stay low in reset and until the second rising edge after
// the release, and every ready output rises just after that edge because
// every partition is empty then.
function automatic void check_partition_ports();
    if (!core_reset_acted) begin
        return;
    end
    for (int index = 0; index < 5; index++) begin
        if (core_rst_n !== 1'b1) begin
            if (partition_ready[index] !== 1'b0 || partition_valid[index] !== 1'b0) begin
                fail($sformatf("%s: ready %b, valid %b while core_rst_n is low (fell at %0t)",
                               partition_name(index), partition_ready[index], partition_valid[index], core_fall_time));
            end
        end else if (core_edges_since_release < 2) begin
            if (partition_ready[index] !== 1'b0 || partition_valid[index] !== 1'b0) begin
                fail($sformatf("%s: ready %b, valid %b before core_clk edge %0d after core_rst_n rose at %0t, so it left reset early",
                               partition_name(index), partition_ready[index], partition_valid[index],
                               core_edges_since_release + 1, core_rise_time));
            end
        end else if (core_edges_since_release == 2 && partition_ready[index] !== 1'b1) begin
            fail($sformatf("%s: ready %b after the second core_clk edge after core_rst_n rose at %0t, with the partition empty",
                           partition_name(index), partition_ready[index], core_rise_time));
        end else if ($isunknown({partition_ready[index], partition_valid[index]})) begin
            fail($sformatf("%s: ready %b, valid %b after reset", partition_name(index), partition_ready[index],
                           partition_valid[index]));
        end
    end
endfunction
