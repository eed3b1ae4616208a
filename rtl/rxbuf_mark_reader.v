// FIFO mark reader

module rxbuf_mark_reader (
    input             clock,
    input             gated_clock,
    input             reset_n,

    input             fifo_ready,
    input             fifo_valid,
    input      [15:0] fifo_i,
    input      [15:0] fifo_q,
    input             fifo_symbol_start,
    input             fifo_prb_start,
    input      [3:0]  fifo_symbol_number,
    input      [1:0]  fifo_slot_number,
    input             fifo_overflow,
    output reg        fifo_pop,

    input             cal_symbol_valid,
    input      [1:0]  cal_symbol_slot,
    input      [3:0]  cal_symbol_number,
    input             cal_capture,
    input      [1:0]  cal_ring_slot,
    input      [8:0]  cal_prb_count,

    output            evt_start_valid,
    output     [1:0]  evt_start_slot,
    output     [3:0]  evt_start_symbol,
    output            evt_end_valid,
    output reg        evt_end_ok,
    output reg [1:0]  evt_end_ring_slot,

    output reg        re_valid,
    output reg [3:0]  re_index,
    output reg [15:0] re_i,
    output reg [15:0] re_q,
    output reg [8:0]  re_prb,
    output     [1:0]  re_slot,
    output     [3:0]  re_symbol,
    output reg [1:0]  re_ring_slot,
    output reg        re_symbol_last,

    input             symbol_written,
    input      [1:0]  symbol_written_ring_slot,

    output reg        prb_error,
    output reg        symbol_complete,
    output            busy
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_CAPTURE = 2'd2;
    localparam [1:0] STATE_SKIP = 2'd3;

    // Decisions pass the decision register first, so a decision sampled in the
    // 16 cycles after the calendar sees the start is matched by count 17.
    localparam [4:0] DECISION_WAIT_LIMIT = 5'd17;
    localparam [8:0] MAX_PRB_COUNT = 9'd273;

    // Symbol state
    reg [1:0] state;
    reg [4:0] wait_count;
    reg [1:0] symbol_slot;
    reg [3:0] symbol_number;
    reg [1:0] ring_slot;
    reg [8:0] prb_count;
    reg [8:0] last_prb;
    reg [8:0] prb_number;
    reg [3:0] re_count;
    reg       prb_in_range;
    reg       extra_counted;
    reg       symbol_finished;

    // Latest decision of the calendar
    reg       decision_valid;
    reg [1:0] decision_slot;
    reg [3:0] decision_symbol;
    reg       decision_capture;
    reg [1:0] decision_ring_slot;
    reg [8:0] decision_prb_count;

    // Event registers
    reg       start_pulse;
    reg       end_pulse;
    reg       written_pending;
    reg [1:0] written_ring_slot;

    // Match the symbol at the head against the latest decision
    wire decision_match = decision_valid && decision_slot == fifo_slot_number && decision_symbol == fifo_symbol_number;

    wire symbol_open = state == STATE_CAPTURE && !symbol_finished;

    // Last PRB number of the symbol. It follows the decision by one cycle, which
    // is early enough because it is first compared at the twelfth RE of the symbol.
    wire count_legal = prb_count != 9'd0 && prb_count <= MAX_PRB_COUNT;

    // Next state
    reg [1:0] state_next;
    reg [4:0] wait_count_next;
    reg [1:0] ring_slot_next;
    reg [8:0] prb_count_next;
    reg [8:0] prb_number_next;
    reg [3:0] re_count_next;
    reg       prb_in_range_next;
    reg       extra_counted_next;
    reg       symbol_finished_next;
    reg       start_now;
    reg       decision_used;
    reg       fail_now;
    reg       error_now;
    reg       hand_now;
    reg [3:0] hand_index;
    reg       hand_last;

    always @* begin
        state_next = state;
        wait_count_next = wait_count;
        ring_slot_next = ring_slot;
        prb_count_next = prb_count;
        prb_number_next = prb_number;
        re_count_next = re_count;
        prb_in_range_next = prb_in_range;
        extra_counted_next = extra_counted;
        symbol_finished_next = symbol_finished;
        fifo_pop = 1'b0;
        start_now = 1'b0;
        decision_used = 1'b0;
        fail_now = 1'b0;
        error_now = 1'b0;
        hand_now = 1'b0;
        hand_index = re_count;
        hand_last = 1'b0;

        if (!fifo_ready) begin
            // A FIFO reset fails the open symbol
            fail_now = symbol_open;
            state_next = STATE_IDLE;
        end else if (fifo_valid) begin
            if (fifo_symbol_start && state != STATE_WAIT) begin
                // Hold the start at the head until the decision
                start_now = 1'b1;
                state_next = STATE_WAIT;
                wait_count_next = 5'd0;
                fail_now = symbol_open;
                error_now = symbol_open && re_count != 4'd12;
            end else begin
                case (state)
                    STATE_WAIT: begin
                        if (decision_match) begin
                            fifo_pop = 1'b1;
                            decision_used = 1'b1;
                            if (decision_capture) begin
                                state_next = STATE_CAPTURE;
                                ring_slot_next = decision_ring_slot;
                                prb_count_next = decision_prb_count;
                                prb_number_next = 9'd0;
                                re_count_next = 4'd1;
                                prb_in_range_next = 1'b1;
                                extra_counted_next = 1'b0;
                                symbol_finished_next = 1'b0;
                                hand_now = 1'b1;
                                hand_index = 4'd0;
                            end else begin
                                state_next = STATE_SKIP;
                            end
                        end else if (wait_count == DECISION_WAIT_LIMIT) begin
                            fifo_pop = 1'b1;
                            state_next = STATE_SKIP;
                        end else begin
                            wait_count_next = wait_count + 5'd1;
                        end
                    end

                    STATE_CAPTURE: begin
                        fifo_pop = 1'b1;
                        if (fifo_overflow && !symbol_finished) begin
                            // REs were lost on a full FIFO
                            fail_now = 1'b1;
                            state_next = STATE_IDLE;
                        end else if (fifo_prb_start) begin
                            if (prb_in_range && re_count != 4'd12) begin
                                // Short PRB
                                error_now = 1'b1;
                                fail_now = 1'b1;
                                state_next = STATE_IDLE;
                            end else begin
                                prb_number_next = prb_number + 9'd1;
                                re_count_next = 4'd1;
                                extra_counted_next = 1'b0;
                                prb_in_range_next = prb_in_range && prb_number != last_prb;
                                hand_now = prb_in_range_next;
                                hand_index = 4'd0;
                                error_now = !prb_in_range_next;
                            end
                        end else if (re_count == 4'd12) begin
                            // Count the first RE past the twelfth of an in-range PRB
                            error_now = prb_in_range && !extra_counted;
                            extra_counted_next = 1'b1;
                        end else begin
                            re_count_next = re_count + 4'd1;
                            hand_now = prb_in_range;
                            if (prb_in_range && re_count == 4'd11 && prb_number == last_prb) begin
                                hand_last = 1'b1;
                                symbol_finished_next = 1'b1;
                            end
                        end
                    end

                    default: begin
                        fifo_pop = 1'b1;
                    end
                endcase
            end
        end
    end

    // State registers
    always @(posedge clock) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            wait_count <= 5'd0;
            symbol_slot <= 2'd0;
            symbol_number <= 4'd0;
            ring_slot <= 2'd0;
            prb_count <= 9'd0;
            last_prb <= 9'd0;
            prb_number <= 9'd0;
            re_count <= 4'd0;
            prb_in_range <= 1'b0;
            extra_counted <= 1'b0;
            symbol_finished <= 1'b0;
        end else begin
            state <= state_next;
            wait_count <= wait_count_next;
            ring_slot <= ring_slot_next;
            prb_count <= prb_count_next;
            last_prb <= count_legal ? prb_count - 9'd1 : MAX_PRB_COUNT - 9'd1;
            prb_number <= prb_number_next;
            re_count <= re_count_next;
            prb_in_range <= prb_in_range_next;
            extra_counted <= extra_counted_next;
            symbol_finished <= symbol_finished_next;
            if (start_now) begin
                symbol_slot <= fifo_slot_number;
                symbol_number <= fifo_symbol_number;
            end
        end
    end

    // Register every decision, also for a start that arrives after it. The
    // calendar's next decision replaces a used one, because cal_symbol_valid
    // falls only with the core reset.
    always @(posedge clock) begin
        if (!reset_n) begin
            decision_valid <= 1'b0;
            decision_slot <= 2'd0;
            decision_symbol <= 4'd0;
            decision_capture <= 1'b0;
            decision_ring_slot <= 2'd0;
            decision_prb_count <= 9'd0;
        end else if (cal_symbol_valid) begin
            decision_valid <= 1'b1;
            decision_slot <= cal_symbol_slot;
            decision_symbol <= cal_symbol_number;
            decision_capture <= cal_capture;
            decision_ring_slot <= cal_ring_slot;
            decision_prb_count <= cal_prb_count;
        end
    end

    // Hand REs to the compressor
    // These registers run on the lane's gated clock, whose enable the busy term
    // raises from registered state a cycle before every load.
    always @(posedge gated_clock) begin
        if (!reset_n) begin
            re_valid <= 1'b0;
            re_index <= 4'd0;
            re_prb <= 9'd0;
            re_ring_slot <= 2'd0;
            re_symbol_last <= 1'b0;
        end else begin
            re_valid <= hand_now;
            if (hand_now) begin
                re_index <= hand_index;
                re_prb <= prb_number_next;
                re_ring_slot <= ring_slot_next;
                re_symbol_last <= hand_last;
            end
        end
    end

    always @(posedge gated_clock) begin
        if (hand_now) begin
            re_i <= fifo_i;
            re_q <= fifo_q;
        end
    end

    assign re_slot = symbol_slot;
    assign re_symbol = symbol_number;

    // Events and counter pulses
    wire emit_written = written_pending && !fail_now;

    always @(posedge clock) begin
        if (!reset_n) begin
            start_pulse <= 1'b0;
            end_pulse <= 1'b0;
            evt_end_ok <= 1'b0;
            evt_end_ring_slot <= 2'd0;
            written_pending <= 1'b0;
            written_ring_slot <= 2'd0;
            prb_error <= 1'b0;
            symbol_complete <= 1'b0;
        end else begin
            start_pulse <= start_now;
            end_pulse <= fail_now || written_pending;
            prb_error <= error_now;
            symbol_complete <= emit_written;

            // A failure takes the event slot and a completion waits a cycle
            if (fail_now) begin
                evt_end_ok <= 1'b0;
                evt_end_ring_slot <= ring_slot;
            end else if (written_pending) begin
                evt_end_ok <= 1'b1;
                evt_end_ring_slot <= written_ring_slot;
            end

            if (emit_written) begin
                written_pending <= 1'b0;
            end
            if (symbol_written) begin
                written_pending <= 1'b1;
                written_ring_slot <= symbol_written_ring_slot;
            end
        end
    end

    assign evt_start_valid = start_pulse & reset_n;
    assign evt_start_slot = symbol_slot;
    assign evt_start_symbol = symbol_number;
    assign evt_end_valid = end_pulse & reset_n;

    // Keep the lane clock running for the hand-over
    // A capture decision held for the symbol at the head can start the hand-over
    // in any cycle, and the gate passes only the edge after its enable rises.
    wire capture_pending = state == STATE_WAIT && decision_valid && decision_capture;

    assign busy = capture_pending || symbol_open || re_valid;

    // Invariants
    always @(posedge clock) begin
        if (reset_n) begin
            assert (wait_count <= DECISION_WAIT_LIMIT);
            assert (!(hand_now && !fifo_pop));
            assert (!(hand_now && !busy));
            assert (!(symbol_written && written_pending));
        end
    end

    // Track captures awaiting their end
    // These registers feed only the assertions below, so synthesis drops them.
    // A failure ends the newest capture and a completion the oldest.
    reg       older_valid;
    reg [1:0] older_ring_slot;
    reg       older_next_started;
    reg       newer_valid;
    reg [1:0] newer_ring_slot;
    reg       newer_next_started;

    wire capture_begin = decision_used && decision_capture;
    wire end_newer = evt_end_valid && !evt_end_ok && newer_valid;
    wire end_older = evt_end_valid && !end_newer;
    wire [1:0] ended_ring_slot = end_newer ? newer_ring_slot : older_ring_slot;

    // Close the gap left by an end
    wire       kept_older_valid = end_older ? newer_valid : older_valid;
    wire [1:0] kept_older_ring_slot = end_older ? newer_ring_slot : older_ring_slot;
    wire       kept_older_next_started = end_older ? newer_next_started : older_next_started;
    wire       kept_newer_valid = newer_valid && !evt_end_valid;

    always @(posedge clock) begin
        if (!reset_n) begin
            older_valid <= 1'b0;
            older_ring_slot <= 2'd0;
            older_next_started <= 1'b0;
            newer_valid <= 1'b0;
            newer_ring_slot <= 2'd0;
            newer_next_started <= 1'b0;
        end else begin
            older_valid <= kept_older_valid || capture_begin;
            older_ring_slot <= kept_older_valid ? kept_older_ring_slot : decision_ring_slot;
            older_next_started <= kept_older_valid && (kept_older_next_started || evt_start_valid);
            newer_valid <= kept_newer_valid || (kept_older_valid && capture_begin);
            newer_ring_slot <= kept_newer_valid ? newer_ring_slot : decision_ring_slot;
            newer_next_started <= kept_newer_valid && (newer_next_started || evt_start_valid);
        end
    end

    // Check the end of every capture
    // An end in the cycle of the second start after a capture is in time,
    // because the calendar takes the end first.
    always @(posedge clock) begin
        if (reset_n) begin
            assert (!(evt_end_valid && !older_valid));
            assert (!(evt_end_valid && evt_end_ring_slot != ended_ring_slot));
            assert (!(evt_start_valid && kept_older_valid && kept_older_next_started));
            assert (!(evt_start_valid && kept_newer_valid && newer_next_started));
            assert (!(capture_begin && kept_newer_valid));
        end
    end

endmodule
