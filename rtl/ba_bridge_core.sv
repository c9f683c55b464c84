// Core half of the register bridge. Once the synchronised request is high,
// we capture the fabric's held address, data and direction, perform the
// access in the next cycle with the read data registered, then raise the
// acknowledge level until the request falls. Nothing is captured and the
// acknowledge stays low while the fabric is seen in reset.

module ba_bridge_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Fabric side, asynchronous
    input  logic        fabric_rst_n,
    input  logic        request,
    input  logic [9:0]  request_address,
    input  logic        request_write,
    input  logic [31:0] request_data,
    output logic        acknowledge,
    output logic [31:0] response_data,

    // Register block
    output logic        perform,
    output logic [9:0]  word_address,
    output logic        write,
    output logic [31:0] write_data,
    input  logic [31:0] read_data
);

    // Synchronisers
    logic request_sync;
    logic fabric_up;

    ba_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .async_in ({request, fabric_rst_n}),
        .sync_out ({request_sync, fabric_up})
    );

    // Handshake
    logic taken;
    logic capture;

    assign capture = request_sync && fabric_up && !taken;

    // A request still high when our reset ends counts as taken, so it can
    // never be performed after the fabric has answered it with ERROR
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken       <= 1'b1;
            perform     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_sync) begin
                taken <= 1'b0;
            end else if (capture) begin
                taken <= 1'b1;
            end

            perform <= capture;

            if (!request_sync || !fabric_up) begin
                acknowledge <= 1'b0;
            end else if (perform) begin
                acknowledge <= 1'b1;
            end
        end
    end

    // Captured access, qualified by the synchronised request
    logic capture_clk;

    ba_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        word_address <= request_address;
        write        <= request_write;
        write_data   <= request_data;
    end

    // Read data, held while acknowledge is high
    logic response_load;
    logic response_clk;

    assign response_load = perform && !write;

    ba_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data <= read_data;
    end

    // Acknowledge rises only on a request
    ack_needs_request: assert property (
        @(posedge clk) disable iff (!rst_n)
        $rose(acknowledge) |-> $past(request_sync)
    );

endmodule
