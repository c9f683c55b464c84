// Fabric half of the register bridge. A core-side access starts only with the
// request low and the synchronised acknowledge low: then we load the address,
// data and direction and raise the request. The access is done when the
// acknowledge is seen, and fails while the core is seen in reset, which also
// drops a request in flight.

module ba_bridge_fabric (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Access from the AHB slave, held until done or fail
    input  logic        access,
    input  logic [9:0]  access_address,
    input  logic        access_write,
    input  logic [31:0] access_data,
    output logic        done,
    output logic        fail,
    output logic        core_in_reset,

    // Core side, asynchronous
    input  logic        core_rst_n,
    output logic        request,
    output logic [9:0]  request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        acknowledge
);

    // Synchronisers
    logic acknowledge_sync;
    logic core_up;

    ba_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .async_in ({acknowledge, core_rst_n}),
        .sync_out ({acknowledge_sync, core_up})
    );

    // Core reset as seen here, set while our own reset is asserted
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= !core_up;
        end
    end

    // Handshake
    logic start;

    assign start = access && !request && !acknowledge_sync && !core_in_reset;
    assign done  = access && request && acknowledge_sync && !core_in_reset;
    assign fail  = access && core_in_reset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            if (start) begin
                request <= 1'b1;
            end else if (done || core_in_reset) begin
                request <= 1'b0;
            end
        end
    end

    // Held access, deliberately without reset so that a fabric reset during a
    // request cannot change what the core may still capture
    logic request_clk;

    ba_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_address <= access_address;
        request_write   <= access_write;
        request_data    <= access_data;
    end

    // Held access is stable while the request is high
    held_while_request: assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(request) |-> $stable({request_address, request_write, request_data})
    );

endmodule
