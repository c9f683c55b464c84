// Address stage of the lane. Each entry takes the origin of its feature for
// this record plus its index k, is dropped at the room left below the limit,
// and is held in the address register with its bank and word. The held
// entries go to the bank queues slot by slot as places are free, so a beat
// of four same-bank entries also passes at the smallest queue depth.

module ba_lane_address (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    input  logic              take_entry,
    input  logic [3:0]        slot_valid,
    input  logic [15:0]       slot_feature,
    input  logic [31:0]       slot_index,
    input  logic [191:0]      slot_data,
    input  logic [15:0][9:0]  origin,
    input  logic [15:0][8:0]  room,

    output logic              can_accept,
    output logic              idle,
    output logic [15:0]       overflow_event,
    output logic [15:0]       status_overflow,

    input  logic [3:0][3:0]   free_places,
    output logic [3:0][3:0]   push_valid,
    output logic [3:0][1:0]   push_rank,
    output logic [3:0][7:0]   push_word,
    output logic [3:0][47:0]  push_data
);

    logic [3:0]       keep;
    logic [3:0]       drop;
    logic [3:0][1:0]  new_bank;
    logic [3:0][7:0]  new_word;
    logic [3:0]       held_valid;
    logic [3:0][1:0]  held_bank;
    logic [3:0]       fits;
    logic [3:0]       issue;
    logic             held_clk;

    // Address, bank and drop
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [3:0] feature;
        logic [7:0] index;
        logic [9:0] address;

        assign feature = slot_feature[4*s+3:4*s];
        assign index   = slot_index[8*s+7:8*s];
        assign address = origin[feature] + {2'b00, index};
        assign drop[s] = slot_valid[s] && ({1'b0, index} >= room[feature]);
        assign keep[s] = slot_valid[s] && !drop[s];
        assign new_bank[s] = address[1:0] + feature[1:0];
        assign new_word[s] = address[9:2];
    end

    always_comb begin
        overflow_event = '0;
        for (int s = 0; s < 4; s++) begin
            if (take_entry && drop[s]) begin
                overflow_event[slot_feature[4*s+:4]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_overflow <= '0;
        end else begin
            status_overflow <= overflow_event;
        end
    end

    // Address register
    ba_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (take_entry),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_bank <= new_bank;
        push_word <= new_word;
        push_data <= slot_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= '0;
        end else if (take_entry) begin
            held_valid <= keep;
        end else begin
            held_valid <= held_valid & ~issue;
        end
    end

    // Issue by rank within the bank
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [1:0] rank;
            rank = '0;
            for (int t = 0; t < s; t++) begin
                if (held_valid[t] && held_bank[t] == held_bank[s]) begin
                    rank = rank + 2'd1;
                end
            end
            push_rank[s] = rank;
            fits[s] = {2'b00, rank} < free_places[held_bank[s]];
            issue[s] = held_valid[s] && fits[s];
        end
    end

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            for (int s = 0; s < 4; s++) begin
                push_valid[n][s] = issue[s] && held_bank[s] == 2'(n);
            end
        end
    end

    assign idle       = !(|held_valid);
    assign can_accept = &(~held_valid | issue);

endmodule
