// Reference model of the egress stream, written from the interface specification

localparam int SLOTS = 8;
localparam int MAX_CANDIDATES = 20;

typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic         error;
    logic [255:0] data;
    logic [255:0] mask;
} expected_beat_t;

typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic         error;
    logic         unknown;
    logic [255:0] data;
} model_beat_t;

function automatic logic [31:0] feature_default(input int feature);
    int group;
    group = feature / 4;
    return {5'd0, 11'(64 * group + 64), 5'd0, 11'(64 * group)};
endfunction

// Sub-batches as accepted at ingress, entries of a feature in address order
logic [7:0]  raw_length [SLOTS][32][64];
logic [48:0] raw_entry [SLOTS][64][0:1023];
int          raw_count [SLOTS][64];
bit          raw_framing [SLOTS];
bit          raw_after_reset [SLOTS];
realtime     raw_first_time [SLOTS];
realtime     raw_last_time [SLOTS];

int          in_subbatch;
int          in_sample;
bit          in_started;
int          out_subbatch;

// Record parser state
int          parse_state;
logic [7:0]  parse_length [64];
int          parse_total;
int          parse_taken;
int          parse_feature;
int          parse_index;
bit          parse_error;
int          record_start [64];

// Registers as software sees them
logic [31:0] feature_reg [64];
logic [2:0]  irq_enable_reg;

// FEATURE writes since the last core reset, in order
int          cfg_log_feature [$];
logic [31:0] cfg_log_value [$];
realtime     cfg_log_start [$];
realtime     cfg_log_end [$];

// Expected beats per lane and candidate table (lane * MAX_CANDIDATES +
// candidate), then local feature. These are fixed arrays with head and tail
// counts rather than queues because our Verilator release (5.046) loses wide
// elements in queues inside unpacked arrays. A feature has at most 193 beats.
localparam int EXPECTED_DEPTH = 193;
logic [515:0] expected [4 * MAX_CANDIDATES][16][0:EXPECTED_DEPTH - 1];
int           expected_head [4 * MAX_CANDIDATES][16];
int           expected_tail [4 * MAX_CANDIDATES][16];
bit          candidate_alive [4][MAX_CANDIDATES];
int          candidate_count [4];
bit [15:0]   candidate_overflow [4][MAX_CANDIDATES];
bit          expected_built;
int          ambiguous_subbatches;

// Vectors from the reference model
logic [260:0] model_beats [SLOTS][64][0:EXPECTED_DEPTH - 1];
int           model_head [SLOTS][64];
int           model_tail [SLOTS][64];
bit          model_active;
int          model_subbatches;

// Status as the registers should show it once traffic has settled
bit          status_framing;
bit          status_delivered;
logic [63:0] overflow_definite;
logic [63:0] overflow_possible;
int          batch_count;

bit          trace_settings;
initial trace_settings = $test$plusargs("trace_settings");

// Run totals
int          delivered_total;
longint      beats_checked;
longint      beats_unknown_data;

initial begin
    delivered_total = 0;
    beats_checked = 0;
    beats_unknown_data = 0;
    ambiguous_subbatches = 0;
end

// Entries past the 1,024th of a feature can never be stored, so only their count is kept
function automatic void raw_push(input int slot, input int feature, input logic [48:0] entry);
    if (raw_count[slot][feature] < 1024) begin
        raw_entry[slot][feature][raw_count[slot][feature]] = entry;
    end
    raw_count[slot][feature]++;
endfunction

function automatic void expected_push(input int row, input int group, input logic [515:0] beat);
    if (expected_tail[row][group] >= EXPECTED_DEPTH) begin
        fail("scoreboard: more expected beats than a feature can have");
        return;
    end
    expected[row][group][expected_tail[row][group]] = beat;
    expected_tail[row][group]++;
endfunction

function automatic logic [515:0] expected_pop(input int row, input int group);
    expected_head[row][group]++;
    return expected[row][group][expected_head[row][group] - 1];
endfunction

function automatic logic [260:0] model_pop(input int subbatch, input int feature);
    model_head[subbatch][feature]++;
    return model_beats[subbatch][feature][model_head[subbatch][feature] - 1];
endfunction

function automatic void sb_clear_slot(input int subbatch);
    int slot;
    slot = subbatch % SLOTS;
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        raw_count[slot][f] = 0;
    end
    raw_framing[slot] = 1'b0;
    raw_after_reset[slot] = (subbatch == 0);
    raw_first_time[slot] = 0;
    raw_last_time[slot] = 0;
endfunction

function automatic void sb_core_reset();
    in_subbatch = 0;
    in_sample = 0;
    in_started = 1'b0;
    out_subbatch = 0;
    parse_state = 0;
    parse_error = 1'b0;
    sb_clear_slot(0);
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        feature_reg[f] = feature_default(f);
    end
    irq_enable_reg = 3'd0;
    cfg_log_feature.delete();
    cfg_log_value.delete();
    cfg_log_start.delete();
    cfg_log_end.delete();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < MAX_CANDIDATES; c++) begin
            /*verilator unroll_disable*/
            for (int g = 0; g < 16; g++) begin
                expected_head[lane * MAX_CANDIDATES + c][g] = 0;
                expected_tail[lane * MAX_CANDIDATES + c][g] = 0;
            end
            candidate_alive[lane][c] = 1'b0;
        end
        candidate_count[lane] = 0;
    end
    expected_built = 1'b0;
    model_active = 1'b0;
    status_framing = 1'b0;
    status_delivered = 1'b0;
    overflow_definite = '0;
    overflow_possible = '0;
    batch_count = 0;
endfunction

// Ingress side

function automatic void sb_end_record();
    int slot;
    slot = in_subbatch % SLOTS;
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++) begin
        while (raw_count[slot][f] < record_start[f] + int'(parse_length[f])) begin
            raw_push(slot, f, 49'd0);
        end
        raw_length[slot][in_sample][f] = parse_length[f];
    end
    if (parse_error) begin
        raw_framing[slot] = 1'b1;
        status_framing = 1'b1;
    end
    parse_state = 0;
    parse_error = 1'b0;
    raw_last_time[slot] = $realtime;
    in_sample++;
    if (in_sample == 32) begin
        in_sample = 0;
        in_subbatch++;
        in_started = 1'b0;
        if (in_subbatch - out_subbatch >= SLOTS - 1) begin
            fail("scoreboard: ingress is too far ahead of egress");
        end
        sb_clear_slot(in_subbatch);
    end
endfunction

function automatic void sb_ingress(input logic last, input logic [255:0] data);
    int slot;
    slot = in_subbatch % SLOTS;
    if (!in_started) begin
        in_started = 1'b1;
        raw_first_time[slot] = $realtime;
    end
    case (parse_state)
        0: begin
            /*verilator unroll_disable*/
            for (int f = 0; f < 64; f++) begin
                parse_length[f] = (f < 32) ? data[8 * f +: 8] : 8'd0;
                record_start[f] = raw_count[slot][f];
            end
            if (last) begin
                parse_error = 1'b1;
                sb_end_record();
            end else begin
                parse_state = 1;
            end
        end
        1: begin
            parse_total = 0;
            /*verilator unroll_disable*/
            for (int f = 32; f < 64; f++) begin
                parse_length[f] = data[8 * (f - 32) +: 8];
            end
            /*verilator unroll_disable*/
            for (int f = 0; f < 64; f++) begin
                parse_total += int'(parse_length[f]);
            end
            parse_taken = 0;
            parse_feature = 0;
            parse_index = 0;
            if (last) begin
                if (parse_total > 0) begin
                    parse_error = 1'b1;
                end
                sb_end_record();
            end else if (parse_total == 0) begin
                parse_error = 1'b1;
                parse_state = 3;
            end else begin
                parse_state = 2;
            end
        end
        2: begin
            /*verilator unroll_disable*/
            for (int s = 0; s < 4; s++) begin
                if (parse_taken < parse_total) begin
                    while (parse_index >= int'(parse_length[parse_feature])) begin
                        parse_feature++;
                        parse_index = 0;
                    end
                    raw_push(slot, parse_feature, {1'b1, data[64 * s + 32 +: 16], data[64 * s +: 32]});
                    parse_index++;
                    parse_taken++;
                end
            end
            if (last) begin
                if (parse_taken < parse_total) begin
                    parse_error = 1'b1;
                end
                sb_end_record();
            end else if (parse_taken == parse_total) begin
                parse_error = 1'b1;
                parse_state = 3;
            end
        end
        default: begin
            if (last) begin
                sb_end_record();
            end
        end
    endcase
endfunction

// Expected beats of one lane under one table of settings

function automatic void sb_build_candidate(input int slot, input int lane, input logic [31:0] settings [16]);
    int             c;
    int             base [16];
    int             stored [16];
    bit             weighted [16];
    logic [15:0]    word_users [256];
    expected_beat_t beat;
    int             total;
    int             capacity;
    int             position;
    int             beats;
    int             f;
    logic [48:0]    entry;
    bit             known;
    logic [255:0]   data;
    logic [255:0]   mask;
    logic [15:0]    overflow_bits;

    c = candidate_count[lane];
    if (trace_settings) begin
        for (int g = 0; g < 16; g++) begin
            $display("sub-batch slot %0d lane %0d candidate %0d: feature %0d settings %h, %0d entries", slot, lane, c,
                     4 * g + lane, settings[g], raw_count[slot][4 * g + lane]);
        end
    end
    if (c >= MAX_CANDIDATES) begin
        fail("scoreboard: too many candidate settings for one lane");
        return;
    end
    candidate_count[lane]++;
    candidate_alive[lane][c] = 1'b1;
    overflow_bits = '0;

    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++) begin
        word_users[w] = '0;
    end
    /*verilator unroll_disable*/
    for (int g = 0; g < 16; g++) begin
        f = 4 * g + lane;
        base[g] = int'(settings[g][10:2]) * 4;
        weighted[g] = settings[g][31];
        capacity = int'(settings[g][26:16]);
        if (capacity > 1024) begin
            capacity = 1024;
        end
        capacity -= base[g];
        if (capacity < 0) begin
            capacity = 0;
        end
        total = raw_count[slot][f];
        stored[g] = (total < capacity) ? total : capacity;
        overflow_bits[g] = (stored[g] < total);
        /*verilator unroll_disable*/
        for (int p = 0; p < stored[g]; p++) begin
            word_users[(base[g] + p) / 4][g] = 1'b1;
        end
    end

    /*verilator unroll_disable*/
    candidate_overflow[lane][c] = overflow_bits;

    for (int g = 0; g < 16; g++) begin
        f = 4 * g + lane;
        expected_head[lane * MAX_CANDIDATES + c][g] = 0;
                expected_tail[lane * MAX_CANDIDATES + c][g] = 0;

        // Fields are filled in whole words, not slice by slice, to keep
        // every simulator's handling of wide structures out of the question
        data = '0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 32; s++) begin
            data[8 * s +: 8] = raw_length[slot][s][f];
        end
        beat.kind = 2'd0;
        beat.last = (stored[g] == 0);
        beat.error = overflow_bits[g] || raw_framing[slot];
        beat.data = data;
        beat.mask = '1;
        expected_push(lane * MAX_CANDIDATES + c, g, beat);

        beats = (stored[g] + 7) / 8;
        /*verilator unroll_disable*/
        for (int j = 0; j < beats; j++) begin
            data = '0;
            mask = '1;
            /*verilator unroll_disable*/
            for (int i = 0; i < 8; i++) begin
                position = 8 * j + i;
                if (position < stored[g]) begin
                    entry = raw_entry[slot][f][position];
                    known = entry[48] && (word_users[(base[g] + position) / 4] == (16'd1 << g));
                    data[32 * i +: 32] = entry[31:0];
                    if (!known) begin
                        mask[32 * i +: 32] = '0;
                    end
                end
            end
            beat.kind = 2'd1;
            beat.last = (j == beats - 1) && !weighted[g];
            beat.error = overflow_bits[g] || raw_framing[slot];
            beat.data = data;
            beat.mask = mask;
            expected_push(lane * MAX_CANDIDATES + c, g, beat);
        end

        if (weighted[g]) begin
            beats = (stored[g] + 15) / 16;
            /*verilator unroll_disable*/
            for (int j = 0; j < beats; j++) begin
                data = '0;
                mask = '1;
                /*verilator unroll_disable*/
                for (int i = 0; i < 16; i++) begin
                    position = 16 * j + i;
                    if (position < stored[g]) begin
                        entry = raw_entry[slot][f][position];
                        known = entry[48] && (word_users[(base[g] + position) / 4] == (16'd1 << g));
                        data[16 * i +: 16] = entry[47:32];
                        if (!known) begin
                            mask[16 * i +: 16] = '0;
                        end
                    end
                end
                beat.kind = 2'd2;
                beat.last = (j == beats - 1);
                beat.error = overflow_bits[g] || raw_framing[slot];
                beat.data = data;
                beat.mask = mask;
                expected_push(lane * MAX_CANDIDATES + c, g, beat);
            end
        end
    end
endfunction

// A lane copies its settings when it takes header 0 of sample 0, which the
// ports do not show. For the first sub-batch after a core reset every write
// that completed before that header was accepted counts. Later, the moment
// lies between the last accepted beat of the previous sub-batch and the first
// egress beat of this one. A write that completed before that window counts,
// and each one inside it adds a candidate table, in the order of the writes.
function automatic void sb_build(input int subbatch);
    int          slot;
    realtime     window_start;
    realtime     now;
    logic [31:0] settings [16];
    int          ambiguous [$];
    int          f;

    slot = subbatch % SLOTS;
    now = $realtime;
    if (raw_after_reset[slot]) begin
        window_start = raw_first_time[slot];
    end else begin
        window_start = raw_last_time[(subbatch - 1) % SLOTS];
    end

    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int g = 0; g < 16; g++) begin
            settings[g] = feature_default(4 * g + lane);
        end
        ambiguous.delete();
        /*verilator unroll_disable*/
        for (int i = 0; i < cfg_log_feature.size(); i++) begin
            f = cfg_log_feature[i];
            if (f % 4 == lane) begin
                if (cfg_log_end[i] < window_start) begin
                    settings[f / 4] = cfg_log_value[i];
                end else if (cfg_log_start[i] <= now) begin
                    ambiguous.push_back(i);
                end
            end
        end
        candidate_count[lane] = 0;
        sb_build_candidate(slot, lane, settings);
        /*verilator unroll_disable*/
        foreach (ambiguous[a]) begin
            settings[cfg_log_feature[ambiguous[a]] / 4] = cfg_log_value[ambiguous[a]];
            sb_build_candidate(slot, lane, settings);
        end
        if (ambiguous.size() > 0) begin
            ambiguous_subbatches++;
        end
    end
endfunction

function automatic bit lane_may_be_done(input int lane);
    bit alive_seen;
    bit empty;
    alive_seen = 1'b0;
    /*verilator unroll_disable*/
    for (int c = 0; c < candidate_count[lane]; c++) begin
        if (candidate_alive[lane][c]) begin
            alive_seen = 1'b1;
            empty = 1'b1;
            /*verilator unroll_disable*/
            for (int g = 0; g < 16; g++) begin
                if ((expected_tail[lane * MAX_CANDIDATES + c][g] - expected_head[lane * MAX_CANDIDATES + c][g]) != 0) begin
                    empty = 1'b0;
                end
            end
            if (empty) begin
                return 1'b1;
            end
        end
    end
    return !alive_seen;
endfunction

function automatic bit lane_may_be_open(input int lane);
    /*verilator unroll_disable*/
    for (int c = 0; c < candidate_count[lane]; c++) begin
        if (candidate_alive[lane][c]) begin
            /*verilator unroll_disable*/
            for (int g = 0; g < 16; g++) begin
                if ((expected_tail[lane * MAX_CANDIDATES + c][g] - expected_head[lane * MAX_CANDIDATES + c][g]) != 0) begin
                    return 1'b1;
                end
            end
        end
    end
    return 1'b0;
endfunction

function automatic string kind_name(input logic [1:0] kind);
    case (kind)
        2'd0: return "lengths";
        2'd1: return "IDs";
        2'd2: return "weights";
        default: return "kind 3";
    endcase
endfunction

function automatic string first_difference(input logic [255:0] got, input logic [255:0] want, input logic [255:0] mask);
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++) begin
        if (((got[32 * w +: 32] ^ want[32 * w +: 32]) & mask[32 * w +: 32]) !== 32'd0) begin
            return $sformatf("word %0d is %h, expected %h", w, got[32 * w +: 32], want[32 * w +: 32]);
        end
    end
    return "no difference";
endfunction

// Egress side

function automatic void sb_egress(input logic [5:0] feature, input logic [1:0] kind, input logic last,
                                  input logic error, input logic batch_last, input logic [255:0] data);
    int             lane;
    int             g;
    bit             matched;
    string          problem;
    string          where;
    expected_beat_t want;
    model_beat_t    model;
    bit             done_all;

    if (!expected_built) begin
        if (out_subbatch >= in_subbatch) begin
            fail($sformatf("egress beat (feature %0d, %s) before the 32nd record of sub-batch %0d was accepted",
                           feature, kind_name(kind), out_subbatch));
            return;
        end
        sb_build(out_subbatch);
        expected_built = 1'b1;
    end

    lane = int'(feature) % 4;
    g = int'(feature) / 4;
    where = $sformatf("sub-batch %0d feature %0d", out_subbatch, feature);
    matched = 1'b0;
    problem = "";
    /*verilator unroll_disable*/
    for (int c = 0; c < candidate_count[lane]; c++) begin
        if (candidate_alive[lane][c]) begin
            if ((expected_tail[lane * MAX_CANDIDATES + c][g] - expected_head[lane * MAX_CANDIDATES + c][g]) == 0) begin
                if (problem == "") begin
                    problem = $sformatf("%s: %s beat after the feature's last beat", where, kind_name(kind));
                end
                candidate_alive[lane][c] = 1'b0;
            end else begin
                want = expected_pop(lane * MAX_CANDIDATES + c, g);
                if (kind !== want.kind) begin
                    if (problem == "") problem = $sformatf("%s: %s beat where %s was due (order within a feature is lengths, IDs, weights)",
                                                           where, kind_name(kind), kind_name(want.kind));
                    candidate_alive[lane][c] = 1'b0;
                end else if (last !== want.last) begin
                    if (problem == "") problem = $sformatf("%s: %s beat has egress_last %b, expected %b", where, kind_name(kind), last, want.last);
                    candidate_alive[lane][c] = 1'b0;
                end else if (error !== want.error) begin
                    if (problem == "") problem = $sformatf("%s: %s beat has egress_error %b, expected %b", where, kind_name(kind), error, want.error);
                    candidate_alive[lane][c] = 1'b0;
                end else if (((data ^ want.data) & want.mask) !== '0) begin
                    if (problem == "") problem = $sformatf("%s: %s beat data differs, %s", where, kind_name(kind),
                                                           first_difference(data, want.data, want.mask));
                    candidate_alive[lane][c] = 1'b0;
                end else begin
                    matched = 1'b1;
                    if (want.mask !== '1) begin
                        beats_unknown_data++;
                    end
                end
            end
        end
    end
    if (!matched) begin
        fail(problem == "" ? $sformatf("%s: no expectation left for this lane", where) : problem);
    end
    beats_checked++;

    if (model_active && out_subbatch < model_subbatches) begin
        if ((model_tail[out_subbatch][feature] - model_head[out_subbatch][feature]) == 0) begin
            fail($sformatf("model check, %s: the model has no further beat of this feature", where));
        end else begin
            model = model_pop(out_subbatch, feature);
            if (kind !== model.kind || last !== model.last || error !== model.error) begin
                fail($sformatf("model check, %s: beat is %s last %b error %b, the model has %s last %b error %b",
                               where, kind_name(kind), last, error, kind_name(model.kind), model.last, model.error));
            end else if (!model.unknown && data !== model.data) begin
                fail($sformatf("model check, %s: %s data differs, %s", where, kind_name(kind), first_difference(data, model.data, '1)));
            end
        end
    end

    if (batch_last === 1'b1) begin
        /*verilator unroll_disable*/
        for (int l = 0; l < 4; l++) begin
            if (!lane_may_be_done(l)) begin
                fail($sformatf("egress_batch_last on a beat of sub-batch %0d while lane %0d still owes beats", out_subbatch, l));
            end
            /*verilator unroll_disable*/
            for (int c = 0; c < candidate_count[l]; c++) begin
                if (candidate_alive[l][c]) begin
                    /*verilator unroll_disable*/
                    for (int gg = 0; gg < 16; gg++) begin
                        if ((expected_tail[l * MAX_CANDIDATES + c][gg] - expected_head[l * MAX_CANDIDATES + c][gg]) != 0) begin
                            candidate_alive[l][c] = 1'b0;
                        end
                    end
                end
            end
        end
        if (model_active && out_subbatch < model_subbatches) begin
            /*verilator unroll_disable*/
            for (int f = 0; f < 64; f++) begin
                if ((model_tail[out_subbatch][f] - model_head[out_subbatch][f]) != 0) begin
                    fail($sformatf("model check, sub-batch %0d: feature %0d has %0d more beats in the model",
                                   out_subbatch, f, (model_tail[out_subbatch][f] - model_head[out_subbatch][f])));
                end
            end
        end
        sb_finish_subbatch();
    end else begin
        done_all = 1'b1;
        /*verilator unroll_disable*/
        for (int l = 0; l < 4; l++) begin
            if (lane_may_be_open(l)) begin
                done_all = 1'b0;
            end
        end
        if (done_all) begin
            fail($sformatf("last beat of sub-batch %0d came without egress_batch_last", out_subbatch));
        end
    end
endfunction

function automatic void sb_finish_subbatch();
    logic [15:0] all_candidates;
    logic [15:0] any_candidate;
    bit          seen;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
        all_candidates = '1;
        any_candidate = '0;
        seen = 1'b0;
        /*verilator unroll_disable*/
        for (int c = 0; c < candidate_count[lane]; c++) begin
            if (candidate_alive[lane][c]) begin
                seen = 1'b1;
                all_candidates &= candidate_overflow[lane][c];
                any_candidate |= candidate_overflow[lane][c];
            end
        end
        if (!seen) begin
            all_candidates = '0;
            any_candidate = '1;
        end
        /*verilator unroll_disable*/
        for (int g = 0; g < 16; g++) begin
            overflow_definite[4 * g + lane] |= all_candidates[g];
            overflow_possible[4 * g + lane] |= any_candidate[g];
        end
    end
    status_delivered = 1'b1;
    batch_count++;
    delivered_total++;
    out_subbatch++;
    expected_built = 1'b0;
endfunction

// Settings as the next sub-batch filled from now on will see them
function automatic void sb_log_feature_write(input int feature, input logic [31:0] value, input realtime start_time);
    feature_reg[feature] = value & 32'h87FF_07FC;
    cfg_log_feature.push_back(feature);
    cfg_log_value.push_back(value & 32'h87FF_07FC);
    cfg_log_start.push_back(start_time);
    cfg_log_end.push_back($realtime);
endfunction
