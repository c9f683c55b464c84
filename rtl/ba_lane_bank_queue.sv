// Write queue of one bank. Up to four entries are pushed a cycle, each at
// its rank among the beat's entries for this bank, and the head is written
// to the bank macro every cycle the queue is not empty.

module ba_lane_bank_queue #(
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic [3:0]       push_valid,
    input  logic [3:0][1:0]  push_rank,
    input  logic [3:0][7:0]  push_word,
    input  logic [3:0][47:0] push_data,
    output logic [3:0]       free_places,

    output logic             head_valid,
    output logic [7:0]       head_word,
    output logic [47:0]      head_data,
    output logic             empty
);

    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [COUNT_BITS-1:0]   fill_count;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [2:0]              push_count;
    logic [DEPTH-1:0]        entry_load;
    logic [DEPTH-1:0][55:0]  entry;

    assign head_valid  = fill_count != '0;
    assign empty       = !head_valid;
    assign head_word   = entry[read_pointer][55:48];
    assign head_data   = entry[read_pointer][47:0];

    // The entry popped this cycle counts as free
    assign free_places = 4'(DEPTH) - 4'(fill_count) + {3'b000, head_valid};

    always_comb begin
        push_count = '0;
        for (int s = 0; s < 4; s++) begin
            push_count = push_count + {2'b00, push_valid[s]};
        end
    end

    // Pointers and fill count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_count    <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            fill_count <= COUNT_BITS'(fill_count + COUNT_BITS'(push_count) - COUNT_BITS'(head_valid));
            write_pointer <= advance(write_pointer, push_count);
            read_pointer  <= advance(read_pointer, {2'b00, head_valid});
        end
    end

    // Entry storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic [POINTER_BITS-1:0] offset;
        logic [3:0]              select;
        logic [55:0]             load_value;
        logic [55:0]             value;
        logic                    entry_clk;

        // Distance of this entry from the write pointer, from flops only
        assign offset = distance(POINTER_BITS'(e), write_pointer);

        always_comb begin
            load_value = '0;
            for (int s = 0; s < 4; s++) begin
                select[s] = push_valid[s] && (32'(push_rank[s]) == 32'(offset));
                load_value = load_value | ({56{select[s]}} & {push_word[s], push_data[s]});
            end
        end

        assign entry_load[e] = |select;

        ba_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load[e]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= load_value;
        end

        assign entry[e] = value;
    end

    function automatic logic [POINTER_BITS-1:0] advance(
        input logic [POINTER_BITS-1:0] pointer,
        input logic [2:0]              step
    );
        logic [4:0] sum;
        sum = 5'(pointer) + 5'(step);
        if (sum >= 5'(DEPTH)) begin
            sum = sum - 5'(DEPTH);
        end
        return POINTER_BITS'(sum);
    endfunction

    function automatic logic [POINTER_BITS-1:0] distance(
        input logic [POINTER_BITS-1:0] position,
        input logic [POINTER_BITS-1:0] pointer
    );
        logic [4:0] difference;
        difference = 5'(position) + 5'(DEPTH) - 5'(pointer);
        if (difference >= 5'(DEPTH)) begin
            difference = difference - 5'(DEPTH);
        end
        return POINTER_BITS'(difference);
    endfunction

endmodule
