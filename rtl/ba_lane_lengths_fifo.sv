// Lengths FIFO. Each header beat leaves eight lengths of one sample here,
// and each is written into its feature's word of the lengths macro as one
// masked byte, so a FIFO entry takes eight cycles to drain.

module ba_lane_lengths_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        push,
    input  logic        push_buffer,
    input  logic [4:0]  push_sample,
    input  logic        push_half,
    input  logic [63:0] push_lengths,
    output logic        full,
    output logic        empty,

    output logic        write_valid,
    output logic        write_buffer,
    output logic [5:0]  write_addr,
    output logic [63:0] write_data,
    output logic [63:0] write_mask
);

    localparam int DEPTH = 4;

    logic [2:0]           fill_count;
    logic [1:0]           write_pointer;
    logic [1:0]           read_pointer;
    logic [2:0]           byte_index;
    logic                 pop;
    logic [DEPTH-1:0][70:0] entry;
    logic [70:0]          head;
    logic [4:0]           head_sample;
    logic                 head_half;
    logic [63:0]          head_lengths;
    logic [7:0]           length;

    assign full  = fill_count == 3'(DEPTH);
    assign empty = fill_count == '0;

    // Storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [70:0] value;

        ba_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 2'(e)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= {push_buffer, push_sample, push_half, push_lengths};
        end

        assign entry[e] = value;
    end

    // Pointers
    assign pop = write_valid && byte_index == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_count    <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            byte_index    <= '0;
        end else begin
            fill_count    <= fill_count + {2'b00, push} - {2'b00, pop};
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer  <= read_pointer + {1'b0, pop};
            if (write_valid) begin
                byte_index <= byte_index + 3'd1;
            end
        end
    end

    // Masked byte write, word 4g + sample/8 of feature g = 8 half + byte
    assign head         = entry[read_pointer];
    assign write_buffer = head[70];
    assign head_sample  = head[69:65];
    assign head_half    = head[64];
    assign head_lengths = head[63:0];
    assign length       = head_lengths[8*byte_index+:8];

    assign write_valid = !empty;
    assign write_addr  = {head_half, byte_index, head_sample[4:3]};
    assign write_data  = {8{length}};
    assign write_mask  = 64'hFF << {head_sample[2:0], 3'b000};

endmodule
