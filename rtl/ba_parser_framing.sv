// Record framing. Each beat of the input register is classed as header 0,
// header 1, entry beat or discarded beat by ingress_last and the record's
// entry count, and loaded into the framing register. A header 0 with
// ingress_last stays one more cycle to send a header 1 beat with zero
// lengths. The first entry beat stays one cycle when header 1 is just ahead
// of it, since the upper sums are loaded as header 1 leaves the compare
// register.

module ba_parser_framing (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         advance,

    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic         beat_last,
    input  logic [255:0] beat_data,

    input  logic [13:0]  entry_total,
    output logic         header_load,

    output logic         framed_valid,
    output logic         framed_header0,
    output logic         framed_header1,
    output logic         framed_entry,
    output logic         framed_end,
    output logic         framed_error,
    output logic [11:0]  framed_beat,
    output logic [255:0] framed_data
);

    typedef enum logic [2:0] {
        HEADER0,
        HEADER1,
        PAD,
        ENTRIES,
        DISCARD
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [11:0] beat_count;
    logic [11:0] count_next;
    logic        header_nonzero;
    logic        beat_nonzero;
    logic        record_empty;
    logic        overrun;
    logic        hold_header;
    logic        wait_sums;
    logic        take;
    logic        emit;
    logic        emit_header0;
    logic        emit_header1;
    logic        emit_entry;
    logic        emit_end;
    logic        emit_error;
    logic        clear_data;
    logic        framed_clk;

    assign hold_header  = (state == HEADER0) && beat_last;
    assign wait_sums    = (state == ENTRIES) && (beat_count == 12'd0) && framed_valid && framed_header1;
    assign take         = advance && beat_valid && !wait_sums;
    assign beat_nonzero = |beat_data;
    assign record_empty = !header_nonzero && !beat_nonzero;

    // The entry total is loaded once the first entry beat has left
    assign overrun = (beat_count != 12'd0) && ({beat_count, 2'b00} >= entry_total);

    // Header 0 with ingress_last stays for the padding beat
    assign beat_ready  = advance && !hold_header && !wait_sums;
    assign header_load = take && (state == HEADER0 || state == HEADER1);

    // Beat class and next state
    always_comb begin
        state_next   = state;
        count_next   = beat_count;
        emit         = 1'b0;
        emit_header0 = 1'b0;
        emit_header1 = 1'b0;
        emit_entry   = 1'b0;
        emit_end     = 1'b0;
        emit_error   = 1'b0;
        clear_data   = 1'b0;
        case (state)
            HEADER0: begin
                emit         = 1'b1;
                emit_header0 = 1'b1;
                state_next   = beat_last ? PAD : HEADER1;
            end
            PAD: begin
                emit         = 1'b1;
                emit_header1 = 1'b1;
                emit_end     = 1'b1;
                emit_error   = 1'b1;
                clear_data   = 1'b1;
                state_next   = HEADER0;
            end
            HEADER1: begin
                emit         = 1'b1;
                emit_header1 = 1'b1;
                emit_end     = beat_last;
                emit_error   = beat_last && !record_empty;
                count_next   = 12'd0;
                if (beat_last) begin
                    state_next = HEADER0;
                end else if (record_empty) begin
                    state_next = DISCARD;
                end else begin
                    state_next = ENTRIES;
                end
            end
            ENTRIES: begin
                if (overrun) begin
                    emit       = beat_last;
                    emit_end   = 1'b1;
                    emit_error = 1'b1;
                    state_next = beat_last ? HEADER0 : DISCARD;
                end else begin
                    emit       = 1'b1;
                    emit_entry = 1'b1;
                    emit_end   = beat_last;
                    count_next = beat_count + 12'd1;
                    if (beat_last) begin
                        state_next = HEADER0;
                    end
                end
            end
            DISCARD: begin
                emit       = beat_last;
                emit_end   = 1'b1;
                emit_error = 1'b1;
                if (beat_last) begin
                    state_next = HEADER0;
                end
            end
            default: begin
                state_next = HEADER0;
            end
        endcase
    end

    // Framing state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= HEADER0;
            beat_count     <= 12'd0;
            header_nonzero <= 1'b0;
        end else if (take) begin
            state      <= state_next;
            beat_count <= count_next;
            if (state == HEADER0) begin
                header_nonzero <= beat_nonzero;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framed_valid <= 1'b0;
        end else if (advance) begin
            framed_valid <= take && emit;
        end
    end

    // Framing register
    ba_clock_gate u_framed_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (framed_clk)
    );

    always_ff @(posedge framed_clk) begin
        framed_header0 <= emit_header0;
        framed_header1 <= emit_header1;
        framed_entry   <= emit_entry;
        framed_end     <= emit_end;
        framed_error   <= emit_error;
        framed_beat    <= beat_count;
        framed_data    <= clear_data ? 256'd0 : beat_data;
    end

endmodule
