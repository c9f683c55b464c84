// AHB-Lite slave on fabric_clk. Every response is decided from the address
// phase and driven from registers: fabric-side and unmapped addresses answer
// at once, bad sizes and alignments get the two-cycle ERROR, and core-side
// addresses hold hreadyout low while the bridge carries the access. The
// interrupt level from the core is synchronised and registered here.

module ba_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // AHB-Lite
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    // Bridge, fabric half
    output logic        access,
    output logic [9:0]  access_address,
    output logic        access_write,
    output logic [31:0] access_data,
    input  logic        done,
    input  logic        fail,
    input  logic        core_in_reset,
    input  logic [31:0] response_data,

    // Interrupt
    input  logic        irq_level,
    output logic        irq
);

    localparam logic [31:0] ID_VALUE = 32'h0BA7_0001;

    // Address phase decode
    logic       transfer;
    logic       malformed;
    logic       core_side;
    logic [9:0] word;

    assign word      = haddr[11:2];
    assign transfer  = hready && hsel && htrans[1];
    assign malformed = (hsize != 3'd2) || (haddr[1:0] != 2'b00);
    assign core_side = (word == 10'h008) ||
                       (word == 10'h009) ||
                       (word == 10'h00A) ||
                       (word == 10'h00C) ||
                       (word == 10'h00D) ||
                       (word[9:6] == 4'd1);

    // Fabric-side read value
    logic [31:0] fabric_value;

    always_comb begin
        case (word)
            10'h000: fabric_value = ID_VALUE;
            10'h001: fabric_value = {31'd0, core_in_reset};
            default: fabric_value = 32'd0;
        endcase
    end

    // Data phase state
    logic error_first;
    logic core_wait;
    logic ready_reg;
    logic error_reg;
    logic quick_read;
    logic core_start;

    assign quick_read = transfer && !malformed && !core_side && !hwrite;
    assign core_start = transfer && !malformed && core_side;
    assign access     = core_wait;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_first <= 1'b0;
            core_wait   <= 1'b0;
            ready_reg   <= 1'b1;
            error_reg   <= 1'b0;
        end else if (error_first) begin
            error_first <= 1'b0;
            ready_reg   <= 1'b1;
            error_reg   <= 1'b1;
        end else if (core_wait) begin
            if (fail) begin
                core_wait   <= 1'b0;
                error_first <= 1'b1;
                ready_reg   <= 1'b0;
                error_reg   <= 1'b1;
            end else if (done) begin
                core_wait   <= 1'b0;
                ready_reg   <= 1'b1;
                error_reg   <= 1'b0;
            end
        end else if (transfer && malformed) begin
            error_first <= 1'b1;
            ready_reg   <= 1'b0;
            error_reg   <= 1'b1;
        end else if (core_start) begin
            core_wait   <= 1'b1;
            ready_reg   <= 1'b0;
            error_reg   <= 1'b0;
        end else begin
            ready_reg   <= 1'b1;
            error_reg   <= 1'b0;
        end
    end

    // Reset takes effect on the outputs at once, not at the next edge
    assign hreadyout = ready_reg || !rst_n;
    assign hresp     = error_reg && rst_n;

    // Core access held for the bridge, write data comes in the data phase
    logic address_clk;

    ba_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (core_start),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        access_address <= word;
        access_write   <= hwrite;
    end

    assign access_data = hwdata;

    // Read data
    logic read_done;
    logic read_load;
    logic read_clk;

    assign read_done = done && !access_write;
    assign read_load = quick_read || read_done;

    ba_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        hrdata <= read_done ? response_data : fabric_value;
    end

    // Interrupt
    logic irq_sync;

    ba_sync #(
        .WIDTH (1)
    ) u_irq_sync (
        .clk      (clk),
        .async_in (irq_level),
        .sync_out (irq_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;
        end
    end

endmodule
