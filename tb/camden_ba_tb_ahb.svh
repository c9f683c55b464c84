// AHB-Lite master, register model and fabric-side monitor

localparam logic [11:0] ADDR_ID          = 12'h000;
localparam logic [11:0] ADDR_BRIDGE      = 12'h004;
localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h020;
localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h024;
localparam logic [11:0] ADDR_BATCH_COUNT = 12'h028;
localparam logic [11:0] ADDR_OVERFLOW_LO = 12'h030;
localparam logic [11:0] ADDR_OVERFLOW_HI = 12'h034;
localparam logic [11:0] ADDR_FEATURE     = 12'h100;
localparam logic [31:0] ID_VALUE         = 32'h0BA7_0001;

initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
end

// Slave outputs as they stand before each rising edge, as for the core ports
logic        hreadyout_seen;
logic        hresp_seen;
logic [31:0] hrdata_seen;
logic        irq_seen;

initial begin
    hreadyout_seen = 1'b1;
    hresp_seen = 1'b0;
    hrdata_seen = '0;
    irq_seen = 1'b0;
end

always @(negedge fabric_clk) begin
    hreadyout_seen = ahb_hreadyout;
    hresp_seen = ahb_hresp;
    hrdata_seen = ahb_hrdata;
    irq_seen = irq;
end

// hburst and hprot are ignored by the slave, so they take random values
int unsigned rng_ahb;

initial rng_ahb = 32'h3C6E_F372;

bit      ahb_busy;
int      fabric_edges_in_reset;
int      fabric_edges_since_release;
bit      fabric_reset_acted;
realtime core_fall_time;
realtime core_rise_time;
realtime fabric_fall_time;
realtime fabric_rise_time;
int      ahb_accesses;
int      ahb_errors_seen;

initial begin
    ahb_busy = 1'b0;
    fabric_edges_in_reset = 0;
    fabric_edges_since_release = 0;
    fabric_reset_acted = 1'b0;
    core_fall_time = 0;
    core_rise_time = -1;
    fabric_fall_time = 0;
    fabric_rise_time = -1;
    ahb_accesses = 0;
    ahb_errors_seen = 0;
end

function automatic bit is_core_address(input logic [11:0] addr);
    return (addr >= 12'h020 && addr <= 12'h037) || (addr >= 12'h100 && addr <= 12'h1FF);
endfunction

// Fabric reset behaviour of the slave and irq
always @(posedge fabric_clk) begin : fabric_monitor
    if (fabric_rst_n !== 1'b1) begin
        fabric_edges_since_release = 0;
        fabric_edges_in_reset++;
        if (fabric_edges_in_reset >= 2) begin
            fabric_reset_acted = 1'b1;
            if (hreadyout_seen !== 1'b1 || hresp_seen !== 1'b0) begin
                fail("AHB slave does not give hreadyout high and OKAY during fabric reset");
            end
            if (irq_seen !== 1'b0) begin
                fail("irq is not low during fabric reset");
            end
        end
    end else begin
        fabric_edges_in_reset = 0;
        if (fabric_reset_acted) begin
            if (fabric_edges_since_release < 2 && (hreadyout_seen !== 1'b1 || hresp_seen !== 1'b0)) begin
                fail($sformatf("AHB slave busy at fabric_clk edge %0d after fabric_rst_n rose", fabric_edges_since_release + 1));
            end
            if ($isunknown({hreadyout_seen, hresp_seen, irq_seen})) begin
                fail("hreadyout, hresp or irq unknown after fabric reset");
            end
        end
        fabric_edges_since_release++;
    end
end

// One single transfer. A core-side access that met a core reset must end with
// ERROR once the fabric had time to see that reset, which we take as four
// fabric_clk cycles (the synchroniser and the slave's response register).
// clean is cleared when any core reset came near the access, because the
// registers' values are then open.
task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          input bit immediate, output logic [31:0] rdata, output bit error, output bit aborted,
                          output bit clean, output realtime start_time);
    bit      waited;
    bit      wait_error;
    realtime end_time;
    realtime reset_end;
    bit      overlap;
    bit      must_error;

    while (ahb_busy) begin
        @(negedge fabric_clk);
    end
    ahb_busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    clean = 1'b1;
    waited = 1'b0;
    wait_error = 1'b0;

    // Signals change on the falling edge of fabric_clk, and the values read
    // there hold until the rising edge that the slave acts on. The first
    // transfer after a fabric reset is sampled on the third rising edge.
    @(negedge fabric_clk);
    if (!immediate) begin
        @(negedge fabric_clk);
    end
    while (fabric_rst_n !== 1'b1 || $realtime - fabric_rise_time <= 1.5 * fabric_period) begin
        @(negedge fabric_clk);
    end

    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'(xorshift(rng_ahb));
    ahb_hprot = 4'(xorshift(rng_ahb));
    start_time = $realtime + 0.5 * fabric_period;
    if (ahb_hreadyout !== 1'b1) begin
        fail($sformatf("hreadyout low while the bus was idle (address %h)", addr));
    end

    @(negedge fabric_clk);
    if (fabric_rst_n !== 1'b1) begin
        aborted = 1'b1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    while (!aborted) begin
        if (fabric_rst_n !== 1'b1) begin
            aborted = 1'b1;
        end else if (ahb_hreadyout === 1'b1) begin
            break;
        end else if (ahb_hreadyout !== 1'b0) begin
            fail($sformatf("hreadyout unknown during a transfer to %h", addr));
            break;
        end else begin
            waited = 1'b1;
            wait_error = (ahb_hresp === 1'b1);
        end
        @(negedge fabric_clk);
    end

    if (!aborted) begin
        end_time = $realtime;
        error = (ahb_hresp === 1'b1);
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
            fail($sformatf("hresp unknown at the end of a transfer to %h", addr));
        end
        if (error && !(waited && wait_error)) begin
            fail($sformatf("ERROR response to %h without the first cycle of hreadyout low and hresp high", addr));
        end
        if (!write) begin
            rdata = ahb_hrdata;
        end
        if (error) begin
            ahb_errors_seen++;
        end

        if (is_core_address(addr) && size == 3'd2 && addr[1:0] == 2'b00) begin
            reset_end = (core_rst_n !== 1'b1 || core_rise_time < core_fall_time) ? 1.0e18 : core_rise_time;
            overlap = core_fall_time <= end_time && reset_end + 3.0 * fabric_period >= start_time;
            must_error = core_fall_time + 4.0 * fabric_period <= end_time && reset_end >= start_time;
            if (must_error && !error) begin
                fail($sformatf("access to %h met a core reset (fell at %0t) and still ended OKAY", addr, core_fall_time));
            end
            clean = !overlap;
        end
    end

    // The rising edge that ends the transfer passes before the next one starts
    @(posedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_accesses++;
    ahb_busy = 1'b0;
endtask

// Value that a read of addr must return, where it is fixed
function automatic bit expected_read(input logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
    mask = '1;
    value = '0;
    if (addr == ADDR_ID) begin
        value = ID_VALUE;
        return 1'b1;
    end
    if (addr >= ADDR_FEATURE && addr <= 12'h1FC) begin
        value = feature_reg[(addr - ADDR_FEATURE) / 4];
        return 1'b1;
    end
    if (addr == ADDR_IRQ_ENABLE) begin
        value = {29'd0, irq_enable_reg};
        mask = 32'h0000_0007;
        return 1'b1;
    end
    if (addr == ADDR_BRIDGE || (addr >= 12'h020 && addr <= 12'h034 && addr != 12'h02C)) begin
        return 1'b0;
    end
    return 1'b1;
endfunction

task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit      error;
    bit      aborted;
    bit      clean;
    realtime start_time;
    ahb_access(1'b0, addr, '0, 3'd2, 1'b0, data, error, aborted, clean, start_time);
    if (aborted) begin
        fail($sformatf("read of %h cut off by a fabric reset that the test did not expect", addr));
    end else if (error) begin
        fail($sformatf("read of %h ended with ERROR", addr));
    end
endtask

task automatic reg_check(input logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    reg_read(addr, data);
    if (expected_read(addr, want, mask) && ((data ^ want) & mask) !== 32'd0) begin
        fail($sformatf("register %h reads %h, expected %h", addr, data, want));
    end
endtask

task automatic reg_check_value(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
    end
endtask

// A write that must succeed; the register model follows it
task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    bit          clean;
    realtime     start_time;
    ahb_access(1'b1, addr, data, 3'd2, 1'b0, unused, error, aborted, clean, start_time);
    if (aborted || error) begin
        fail($sformatf("write of %h to %h ended with %s", data, addr, aborted ? "a fabric reset" : "ERROR"));
        return;
    end
    note_write(addr, data, start_time);
endtask

function automatic void note_write(input logic [11:0] addr, input logic [31:0] data, input realtime start_time);
    if (addr >= ADDR_FEATURE && addr <= 12'h1FC) begin
        sb_log_feature_write((addr - ADDR_FEATURE) / 4, data, start_time);
    end else if (addr == ADDR_IRQ_ENABLE) begin
        irq_enable_reg = data[2:0];
    end else if (addr == ADDR_IRQ_STATUS) begin
        if (data[0]) status_framing = 1'b0;
        if (data[1]) begin
            overflow_definite = '0;
            overflow_possible = overflow_possible;
        end
        if (data[2]) status_delivered = 1'b0;
    end else if (addr == ADDR_OVERFLOW_LO) begin
        overflow_definite[31:0] &= ~data;
        overflow_possible[31:0] &= ~data;
    end else if (addr == ADDR_OVERFLOW_HI) begin
        overflow_definite[63:32] &= ~data;
        overflow_possible[63:32] &= ~data;
    end
endfunction

function automatic logic [31:0] feature_value(input int base, input int limit, input bit weighted);
    return {weighted, 4'd0, 11'(limit), 5'd0, 11'(base)};
endfunction

task automatic feature_write(input int feature, input logic [31:0] value);
    reg_write(ADDR_FEATURE + 12'(4 * feature), value);
endtask

task automatic check_all_features(input string what);
    logic [31:0] data;
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        reg_read(ADDR_FEATURE + 12'(4 * f), data);
        if (data !== feature_reg[f]) begin
            fail($sformatf("%s: FEATURE[%0d] reads %h, expected %h", what, f, data, feature_reg[f]));
        end
    end
endtask

// Status registers, read once traffic has settled. The overflow bit of
// IRQ_STATUS follows the OVERFLOW registers, which the model tracks as the
// features that must and that may have dropped an entry.
task automatic check_status(input string what);
    logic [31:0] data;
    logic [63:0] overflow;
    reg_read(ADDR_OVERFLOW_LO, data);
    overflow[31:0] = data;
    reg_read(ADDR_OVERFLOW_HI, data);
    overflow[63:32] = data;
    if ((overflow & overflow_definite) !== overflow_definite || (overflow & ~overflow_possible) !== 64'd0) begin
        fail($sformatf("%s: OVERFLOW is %h, expected at least %h and at most %h", what, overflow, overflow_definite, overflow_possible));
    end
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[0] !== status_framing || data[2] !== status_delivered || data[1] !== (overflow != 64'd0)) begin
        fail($sformatf("%s: IRQ_STATUS reads %h, expected framing %b, overflow %b, delivered %b",
                       what, data, status_framing, overflow != 64'd0, status_delivered));
    end
    if (data[31:3] !== 29'd0) begin
        fail($sformatf("%s: IRQ_STATUS reserved bits read %h", what, data));
    end
    reg_read(ADDR_BATCH_COUNT, data);
    if (data[15:0] !== 16'(batch_count)) begin
        fail($sformatf("%s: BATCH_COUNT reads %0d, expected %0d", what, data[15:0], batch_count));
    end
    overflow_definite = overflow;
    overflow_possible = overflow;
endtask

task automatic clear_status();
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    reg_write(ADDR_OVERFLOW_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERFLOW_HI, 32'hFFFF_FFFF);
    overflow_definite = '0;
    overflow_possible = '0;
endtask

task automatic wait_fabric(input int cycles);
    /*verilator unroll_disable*/
    repeat (cycles) @(posedge fabric_clk);
endtask

// Waits until the fabric no longer sees the core in reset
task automatic wait_bridge_ready();
    logic [31:0] data;
    /*verilator unroll_disable*/
    for (int i = 0; i < 50; i++) begin
        reg_read(ADDR_BRIDGE, data);
        if (data[0] === 1'b0) begin
            return;
        end
    end
    fail("BRIDGE still shows the core in reset long after core_rst_n rose");
endtask

// Background reads of FEATURE, checked against the model when no reset met them
bit background_reads;
int background_read_count;

initial begin
    background_reads = 1'b0;
    background_read_count = 0;
end

task automatic background_reader();
    logic [31:0] data;
    logic [11:0] addr;
    bit          error;
    bit          aborted;
    bit          clean;
    realtime     start_time;
    int          feature;
    while (background_reads) begin
        feature = rand_range(0, 63);
        addr = (rand_range(0, 7) == 0) ? ADDR_ID : ADDR_FEATURE + 12'(4 * feature);
        ahb_access(1'b0, addr, '0, 3'd2, 1'b0, data, error, aborted, clean, start_time);
        if (!aborted && !error && clean && core_rst_n === 1'b1) begin
            if (addr == ADDR_ID && data !== ID_VALUE) begin
                fail($sformatf("ID reads %h", data));
            end else if (addr != ADDR_ID && data !== feature_reg[feature]) begin
                fail($sformatf("FEATURE[%0d] reads %h during traffic, expected %h", feature, data, feature_reg[feature]));
            end
        end
        if (error && addr == ADDR_ID) begin
            fail("ID read ended with ERROR");
        end
        background_read_count++;
        wait_fabric(rand_range(0, 20));
    end
endtask
