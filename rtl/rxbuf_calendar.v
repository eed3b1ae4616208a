// Slot calendar

module rxbuf_calendar #(
    parameter EXPAND_RES_PER_CYCLE = 12
) (
    input         clock,
    input         reset_n,

    input  [3:0]  evt_start_valid,
    input  [7:0]  evt_start_slot,
    input  [15:0] evt_start_symbol,
    input  [3:0]  evt_end_valid,
    input  [3:0]  evt_end_ok,
    input  [7:0]  evt_end_ring_slot,
    input  [3:0]  wr_announce_valid,
    input  [7:0]  wr_announce_bank,

    input         grant_valid,
    input  [1:0]  grant_slot,
    input  [1:0]  grant_slot_offset,
    input  [3:0]  grant_start_symbol,
    input  [3:0]  grant_length,
    input  [8:0]  grant_prb_start,
    input  [8:0]  grant_prb_count,
    output        accept_allowed,

    input  [55:0] capture_mask,
    input  [8:0]  prb_count_setting,
    output        grant_dropped,
    output [2:0]  symbols_lost,
    output        time_base_known,
    output [1:0]  time_base_slot,
    output [3:0]  time_base_symbol,

    output        cal_enable_west,
    output        cal_enable_east,
    output        cal_symbol_valid,
    output [1:0]  cal_symbol_slot,
    output [3:0]  cal_symbol_number,
    output        cal_capture,
    output [1:0]  cal_ring_slot,
    output        cal_next_capture_west,
    output        cal_next_capture_east,
    output [8:0]  cal_prb_count,

    output        command_valid,
    output [7:0]  command_row,
    output [8:0]  command_prb,
    output [1:0]  command_slot,
    output [3:0]  command_symbol,
    output        command_last
);

    localparam [1:0] RING_EMPTY = 2'd0;
    localparam [1:0] RING_CAPTURING = 2'd1;
    localparam [1:0] RING_COMPLETE = 2'd2;
    localparam [1:0] RING_INCOMPLETE = 2'd3;

    localparam [2:0] DISTANCE_ZERO = 3'b000;
    localparam [2:0] DISTANCE_ONE = 3'b001;
    localparam [2:0] DISTANCE_BACK = 3'b111;
    localparam [2:0] DISTANCE_GONE = 3'b110;

    // Slot distance less a slot step, held at -2 (all symbols gone)
    function [2:0] distance_minus(input [2:0] distance, input [1:0] step);
        reg [3:0] difference;
        begin
            difference = {distance[2], distance} - {2'b00, step};
            if (difference[3] && !(difference[2] && difference[1])) begin
                distance_minus = DISTANCE_GONE;
            end else begin
                distance_minus = difference[2:0];
            end
        end
    endfunction

    // Capture mask bit of a symbol
    function mask_bit(input [55:0] masks, input [1:0] slot, input [3:0] symbol);
        reg [15:0] word;
        begin
            case (slot)
                2'd0: word = {2'b00, masks[13:0]};
                2'd1: word = {2'b00, masks[27:14]};
                2'd2: word = {2'b00, masks[41:28]};
                default: word = {2'b00, masks[55:42]};
            endcase
            mask_bit = word[symbol];
        end
    endfunction

    // Time base
    reg        known_q;
    reg [1:0]  slot_q;
    reg [3:0]  symbol_q;
    reg [1:0]  previous_slot_q;
    reg        successor_wraps_q;
    reg [1:0]  successor_slot_q;
    reg [3:0]  successor_symbol_q;
    reg        captured_q;
    reg [1:0]  decision_ring_q;
    reg [8:0]  prb_count_q;
    reg [8:0]  previous_prb_count_q;
    reg        mark_valid_q;
    reg [1:0]  mark_slot_q;
    reg [3:0]  mark_symbol_q;

    // Ring table
    reg [1:0]  ring_state_q [0:2];
    reg [1:0]  ring_slot_q [0:2];
    reg [3:0]  ring_symbol_q [0:2];
    reg [3:0]  ring_done_q [0:2];
    reg        ring_late_q [0:2];
    reg [1:0]  ring_age_q [0:2];

    // Grant table
    reg [3:0]  entry_valid_kept_q;
    reg [3:0]  entry_valid_taken_q;
    reg [2:0]  entry_distance_q [0:3];
    reg [1:0]  entry_slot_q [0:3];
    reg [3:0]  entry_next_kept_q [0:3];
    reg [3:0]  entry_next_taken_q [0:3];
    reg [3:0]  entry_end_q [0:3];
    reg [8:0]  entry_prb_q [0:3];
    reg [8:0]  entry_last_q [0:3];
    reg [3:0]  entry_older_q [0:3];
    reg        follow_taken_q;

    // Grant table as it stands after the last edge
    wire [3:0] entry_valid = follow_taken_q ? entry_valid_taken_q : entry_valid_kept_q;
    wire [3:0] entry_next [0:3];

    assign entry_next[0] = follow_taken_q ? entry_next_taken_q[0] : entry_next_kept_q[0];
    assign entry_next[1] = follow_taken_q ? entry_next_taken_q[1] : entry_next_kept_q[1];
    assign entry_next[2] = follow_taken_q ? entry_next_taken_q[2] : entry_next_kept_q[2];
    assign entry_next[3] = follow_taken_q ? entry_next_taken_q[3] : entry_next_kept_q[3];

    // Stream bookkeeping and published decisions
    reg [1:0]  stream_entry_q;
    reg [1:0]  start_entry_q;
    reg [1:0]  start_ring_q;
    reg        start_playable_q;
    reg [1:0]  start_follow_ring_q;
    reg        start_follow_playable_q;
    reg [2:0]  ring_changed_q;
    reg [1:0]  wait_q;
    reg [2:0]  lost_count_q;
    reg        next_capture_west_q;
    reg        next_capture_east_q;
    reg        enable_west_q;
    reg        enable_east_q;

    wire       stream_busy;
    wire       follow_taken;

    // Take symbol starts from the lanes. A report of the latest symbol or of
    // the one before it (a lagging lane) leaves the time base where it is.
    wire       latest_known = known_q | mark_valid_q;
    wire [1:0] latest_slot = mark_valid_q ? mark_slot_q : slot_q;
    wire [3:0] latest_symbol = mark_valid_q ? mark_symbol_q : symbol_q;
    wire [1:0] previous_slot = (latest_symbol == 4'd0) ? latest_slot - 2'd1 : latest_slot;
    wire [3:0] previous_symbol = (latest_symbol == 4'd0) ? 4'd13 : latest_symbol - 4'd1;

    reg        report_moves;
    reg [1:0]  report_slot;
    reg [3:0]  report_symbol;

    always @(*) begin : select_report
        integer a;

        report_moves = 1'b0;
        report_slot = 2'd0;
        report_symbol = 4'd0;
        for (a = 3; a >= 0; a = a - 1) begin
            if (evt_start_valid[a]
                && !(latest_known && evt_start_slot[2*a +: 2] == latest_slot && evt_start_symbol[4*a +: 4] == latest_symbol)
                && !(latest_known && evt_start_slot[2*a +: 2] == previous_slot && evt_start_symbol[4*a +: 4] == previous_symbol)) begin
                report_moves = 1'b1;
                report_slot = evt_start_slot[2*a +: 2];
                report_symbol = evt_start_symbol[4*a +: 4];
            end
        end
    end

    // Decide on the staged symbol
    wire       decide = mark_valid_q;
    wire [1:0] slot_step = known_q ? mark_slot_q - slot_q : 2'd0;
    wire       capture_by_mask = mask_bit(capture_mask, mark_slot_q, mark_symbol_q);

    reg [2:0]  distance_after [0:3];
    reg        capture_by_grant;

    always @(*) begin : grant_cover
        integer i;

        capture_by_grant = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            distance_after[i] = decide ? distance_minus(entry_distance_q[i], slot_step) : entry_distance_q[i];
            if (entry_valid[i] && distance_after[i] == DISTANCE_ZERO
                && entry_next[i] <= mark_symbol_q && mark_symbol_q < entry_end_q[i]) begin
                capture_by_grant = 1'b1;
            end
        end
    end

    wire capture = decide & (capture_by_mask | capture_by_grant);

    // Symbol ends, a failure first
    reg [3:0]  ring_done_after [0:2];
    reg [2:0]  ring_failed;

    always @(*) begin : symbol_ends
        integer r;
        integer a;

        for (r = 0; r < 3; r = r + 1) begin
            ring_done_after[r] = ring_done_q[r];
            ring_failed[r] = 1'b0;
            for (a = 0; a < 4; a = a + 1) begin
                if (evt_end_valid[a] && evt_end_ring_slot[2*a +: 2] == r[1:0]) begin
                    if (evt_end_ok[a]) begin
                        ring_done_after[r][a] = 1'b1;
                    end else begin
                        ring_failed[r] = 1'b1;
                    end
                end
            end
        end
    end

    // Empty ring slots two or more slots back, then allocate an empty one
    // (lowest first) or the oldest capture
    reg [2:0]  ring_emptied;
    reg [2:0]  ring_free;
    reg [1:0]  allocate_slot;
    reg [1:0]  allocate_age;
    reg        allocate_found;

    always @(*) begin : allocation
        integer r;

        allocate_slot = 2'd0;
        allocate_found = 1'b0;
        for (r = 0; r < 3; r = r + 1) begin
            ring_emptied[r] = decide && known_q && ring_state_q[r] != RING_EMPTY && ((mark_slot_q - ring_slot_q[r]) >= 2'd2);
            ring_free[r] = ring_state_q[r] == RING_EMPTY || ring_emptied[r];
        end
        for (r = 2; r >= 0; r = r - 1) begin
            if (ring_free[r]) begin
                allocate_slot = r[1:0];
                allocate_found = 1'b1;
            end
        end
        if (!allocate_found) begin
            for (r = 0; r < 3; r = r + 1) begin
                if (ring_age_q[r] == 2'd2) begin
                    allocate_slot = r[1:0];
                end
            end
        end
        allocate_age = 2'd0;
        for (r = 0; r < 3; r = r + 1) begin
            if (allocate_slot == r[1:0]) begin
                allocate_age = ring_age_q[r];
            end
        end
    end

    // Classify each parked grant's next symbol. Only symbols at distance 0
    // or below are looked up, because a slot number three slots ahead is the
    // number of the slot one back, which the ring still holds.
    reg [3:0]  entry_future;
    reg [3:0]  entry_complete;
    reg [3:0]  entry_capturing;
    reg [1:0]  entry_ring [0:3];
    reg [3:0]  entry_playable;
    reg [3:0]  entry_lost;

    always @(*) begin : classify
        integer i;
        integer r;

        for (i = 0; i < 4; i = i + 1) begin
            entry_future[i] = (!entry_distance_q[i][2] && entry_distance_q[i] != DISTANCE_ZERO)
                              || (entry_distance_q[i] == DISTANCE_ZERO && entry_next[i] > symbol_q);
            entry_complete[i] = 1'b0;
            entry_capturing[i] = 1'b0;
            entry_ring[i] = 2'd0;
            for (r = 2; r >= 0; r = r - 1) begin
                if (!entry_future[i]
                    && (entry_distance_q[i] == DISTANCE_ZERO || entry_distance_q[i] == DISTANCE_BACK)
                    && ring_state_q[r] != RING_EMPTY
                    && ring_slot_q[r] == entry_slot_q[i]
                    && ring_symbol_q[r] == entry_next[i]) begin
                    entry_complete[i] = ring_state_q[r] == RING_COMPLETE;
                    entry_capturing[i] = ring_state_q[r] == RING_CAPTURING;
                    entry_ring[i] = r[1:0];
                end
            end
            entry_playable[i] = entry_valid[i] && entry_complete[i];
            entry_lost[i] = entry_valid[i] && !entry_complete[i] && !entry_capturing[i] && !entry_future[i];
        end
    end

    // Oldest playable grant
    reg [3:0]  entry_oldest;
    reg [1:0]  oldest_entry;

    always @(*) begin : oldest
        integer i;
        integer j;

        oldest_entry = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            entry_oldest[i] = entry_playable[i];
            for (j = 0; j < 4; j = j + 1) begin
                if (j != i && entry_playable[j] && entry_older_q[j][i]) begin
                    entry_oldest[i] = 1'b0;
                end
            end
        end
        for (i = 3; i >= 0; i = i - 1) begin
            if (entry_oldest[i]) begin
                oldest_entry = i[1:0];
            end
        end
    end

    // Check the held grant's fields against P as it stood at the handshake
    // edge. The range test is start + count + (511 - P) >= 512.
    wire [1:0]  grant_target = grant_slot + grant_slot_offset;
    wire [3:0]  grant_follow_symbol = grant_start_symbol + 4'd1;
    wire [4:0]  grant_symbol_end = {1'b0, grant_start_symbol} + {1'b0, grant_length};
    wire [10:0] grant_prb_excess = {2'b00, grant_prb_start} + {2'b00, grant_prb_count} + {2'b00, ~previous_prb_count_q};
    wire        grant_fields_bad = grant_length == 4'd0
                                   || grant_symbol_end > 5'd14
                                   || grant_prb_count == 9'd0
                                   || grant_prb_excess >= 11'd512;
    wire [3:0]  grant_end_symbol = grant_symbol_end[3:0];
    wire        grant_one_symbol = grant_length == 4'd1;
    wire        grant_two_symbols = grant_length == 4'd2;
    wire [8:0]  grant_last_prb = grant_prb_start + grant_prb_count - 9'd1;
    wire        grant_one_prb = grant_prb_count == 9'd1;

    // Decode the held grant. Tables formed from the calendar's own registers
    // give every outcome ahead, so that the grant's fields only select. Its
    // age counts from the slot before the handshake edge, and its distance
    // from the slot after it.
    reg [3:0]  age_dropped;
    reg [2:0]  distance_table [0:15];
    reg [15:0] distance_zero;
    reg [15:0] distance_back;
    reg [15:0] symbol_reached;

    always @(*) begin : grant_tables
        integer slot;
        integer offset;
        integer symbol;
        reg [1:0] age;
        reg [1:0] step;
        reg [3:0] full;
        reg [2:0] distance;

        step = slot_q - previous_slot_q;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            age = previous_slot_q - slot[1:0];
            age_dropped[slot] = age[1];
            for (offset = 0; offset < 4; offset = offset + 1) begin
                full = {2'b00, offset[1:0]} - {3'b000, age[0]} - {2'b00, step};
                distance = (full[3] && !(full[2] && full[1])) ? DISTANCE_GONE : full[2:0];
                distance_table[4*slot+offset] = distance;
                distance_zero[4*slot+offset] = distance == DISTANCE_ZERO;
                distance_back[4*slot+offset] = distance == DISTANCE_BACK;
            end
        end
        for (symbol = 0; symbol < 16; symbol = symbol + 1) begin
            symbol_reached[symbol] = symbol[3:0] <= symbol_q;
        end
    end

    wire [3:0] grant_index = {grant_slot, grant_slot_offset};
    wire       grant_bad = grant_fields_bad | age_dropped[grant_slot];
    wire [2:0] grant_distance = distance_table[grant_index];

    // Look up the first symbol, and the one after it, unless they lie ahead
    wire       grant_lookup = (distance_zero[grant_index] && symbol_reached[grant_start_symbol])
                              || distance_back[grant_index];
    wire       grant_follow_lookup = !grant_one_symbol
                                     && ((distance_zero[grant_index] && symbol_reached[grant_follow_symbol])
                                         || distance_back[grant_index]);

    wire       grant_taken = grant_valid & ~grant_bad;

    // Start at once if the first granted symbol is complete
    reg        grant_complete;
    reg [1:0]  grant_ring;

    always @(*) begin : first_lookup
        integer r;

        grant_complete = 1'b0;
        grant_ring = 2'd0;
        for (r = 2; r >= 0; r = r - 1) begin
            if (grant_lookup
                && ring_state_q[r] == RING_COMPLETE
                && ring_slot_q[r] == grant_target
                && ring_symbol_q[r] == grant_start_symbol) begin
                grant_complete = 1'b1;
                grant_ring = r[1:0];
            end
        end
    end

    wire direct_start = grant_taken & grant_complete & ~stream_busy;

    // Look up the symbol after each start as well, so that a one-PRB symbol
    // can be followed in the next cycle
    reg        direct_follow;
    reg [1:0]  direct_follow_ring;

    always @(*) begin : direct_follow_lookup
        integer r;

        direct_follow = 1'b0;
        direct_follow_ring = 2'd0;
        for (r = 2; r >= 0; r = r - 1) begin
            if (grant_follow_lookup
                && ring_state_q[r] == RING_COMPLETE
                && ring_slot_q[r] == grant_target
                && ring_symbol_q[r] == grant_follow_symbol) begin
                direct_follow = 1'b1;
                direct_follow_ring = r[1:0];
            end
        end
    end

    // Look up the symbol after each parked grant's next one, so that the
    // oldest grant only selects its result
    reg [3:0]  entry_follow;
    reg [1:0]  entry_follow_ring [0:3];

    always @(*) begin : entry_follow_lookup
        integer i;
        integer r;
        reg [3:0] symbol;
        reg       lookup;

        for (i = 0; i < 4; i = i + 1) begin
            symbol = entry_next[i] + 4'd1;
            lookup = symbol != entry_end_q[i]
                     && ((entry_distance_q[i] == DISTANCE_ZERO && symbol <= symbol_q)
                         || entry_distance_q[i] == DISTANCE_BACK);
            entry_follow[i] = 1'b0;
            entry_follow_ring[i] = 2'd0;
            for (r = 2; r >= 0; r = r - 1) begin
                if (lookup
                    && ring_state_q[r] == RING_COMPLETE
                    && ring_slot_q[r] == entry_slot_q[i]
                    && ring_symbol_q[r] == symbol) begin
                    entry_follow[i] = 1'b1;
                    entry_follow_ring[i] = r[1:0];
                end
            end
        end
    end

    wire       oldest_follow = entry_follow[oldest_entry];
    wire [1:0] oldest_follow_ring = entry_follow_ring[oldest_entry];

    // Free grant table entry
    reg [1:0]  free_entry;

    always @(*) begin : free_search
        integer i;

        free_entry = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!entry_valid[i]) begin
                free_entry = i[1:0];
            end
        end
    end

    // A parked grant that becomes playable starts two cycles later, so that
    // a grant taken meanwhile is decoded first and wins if it is complete.
    // The oldest is chosen a cycle ahead, and a reallocation or emptying of
    // its ring slot at that edge cancels the start.
    wire any_playable = |entry_playable;
    wire start_ring_changed = (start_ring_q == 2'd0) ? ring_changed_q[0] : (start_ring_q == 2'd1) ? ring_changed_q[1] : ring_changed_q[2];
    wire start_follow_changed = (start_follow_ring_q == 2'd0) ? ring_changed_q[0] : (start_follow_ring_q == 2'd1) ? ring_changed_q[1] : ring_changed_q[2];
    wire queued_start = (wait_q == 2'd2) & ~stream_busy & ~direct_start & start_playable_q & ~start_ring_changed;

    // First row of a grant in a ring slot
    function [7:0] ring_row(input [1:0] ring_slot, input [6:0] prb_row);
        begin
            case (ring_slot)
                2'd0: ring_row = {1'b0, prb_row};
                2'd1: ring_row = 8'd69 + {1'b0, prb_row};
                default: ring_row = 8'd138 + {1'b0, prb_row};
            endcase
        end
    endfunction

    // Form the held grant's row in all three ring slots while its lookup
    // runs, which keeps the adders off that path
    wire [7:0] direct_rows [0:2];

    assign direct_rows[0] = {1'b0, grant_prb_start[8:2]};
    assign direct_rows[1] = 8'd69 + {1'b0, grant_prb_start[8:2]};
    assign direct_rows[2] = 8'd138 + {1'b0, grant_prb_start[8:2]};

    wire [7:0] direct_row = (grant_ring == 2'd0) ? direct_rows[0] : (grant_ring == 2'd1) ? direct_rows[1] : direct_rows[2];
    wire [8:0] queued_prb = entry_prb_q[start_entry_q];
    wire [8:0] queued_last_prb = entry_last_q[start_entry_q];
    wire [3:0] queued_symbol = entry_next[start_entry_q];
    wire [7:0] queued_row = ring_row(start_ring_q, queued_prb[8:2]);

    wire       stream_start = direct_start | queued_start;
    wire [1:0] start_ring = direct_start ? grant_ring : start_ring_q;
    wire [7:0] start_row = direct_start ? direct_row : queued_row;
    wire [1:0] start_slot = direct_start ? grant_target : entry_slot_q[start_entry_q];
    wire [3:0] start_symbol = direct_start ? grant_start_symbol : queued_symbol;
    wire [8:0] start_prb = direct_start ? grant_prb_start : queued_prb;
    wire [8:0] start_last_prb = direct_start ? grant_last_prb : queued_last_prb;
    wire       start_one_prb = direct_start ? grant_one_prb : queued_last_prb == queued_prb;

    // Follower for the stream, of the symbol starting now or of the running one
    wire       start_follow = direct_start ? direct_follow : (start_follow_playable_q & ~start_follow_changed);
    wire [1:0] start_follow_ring = direct_start ? direct_follow_ring : start_follow_ring_q;
    wire [3:0] start_follow_symbol = direct_start ? grant_follow_symbol : queued_symbol + 4'd1;
    wire       follow_valid = stream_start ? start_follow : entry_playable[stream_entry_q];
    wire [1:0] follow_ring = stream_start ? start_follow_ring : entry_ring[stream_entry_q];
    wire [3:0] follow_symbol = stream_start ? start_follow_symbol : entry_next[stream_entry_q];

    rxbuf_stream #(
        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
    ) u_stream (
        .clock            (clock),
        .reset_n          (reset_n),
        .start            (stream_start),
        .start_ring_slot  (start_ring),
        .start_row        (start_row),
        .start_slot       (start_slot),
        .start_symbol     (start_symbol),
        .start_prb        (start_prb),
        .start_last_prb   (start_last_prb),
        .start_one_prb    (start_one_prb),
        .follow_valid     (follow_valid),
        .follow_ring_slot (follow_ring),
        .follow_symbol    (follow_symbol),
        .announce_valid   (wr_announce_valid),
        .announce_bank    (wr_announce_bank),
        .busy             (stream_busy),
        .follow_taken     (follow_taken),
        .command_valid    (command_valid),
        .command_row      (command_row),
        .command_prb      (command_prb),
        .command_slot     (command_slot),
        .command_symbol   (command_symbol),
        .command_last     (command_last)
    );

    // Time base and decision registers
    always @(posedge clock) begin
        if (!reset_n) begin
            known_q <= 1'b0;
            slot_q <= 2'd0;
            symbol_q <= 4'd0;
            previous_slot_q <= 2'd0;
            successor_wraps_q <= 1'b0;
            successor_slot_q <= 2'd0;
            successor_symbol_q <= 4'd1;
            captured_q <= 1'b0;
            decision_ring_q <= 2'd0;
            prb_count_q <= 9'd273;
            previous_prb_count_q <= 9'd273;
            mark_valid_q <= 1'b0;
            mark_slot_q <= 2'd0;
            mark_symbol_q <= 4'd0;
        end else begin
            previous_slot_q <= slot_q;
            previous_prb_count_q <= prb_count_q;
            mark_valid_q <= report_moves;
            if (report_moves) begin
                mark_slot_q <= report_slot;
                mark_symbol_q <= report_symbol;
            end

            if (decide) begin
                known_q <= 1'b1;
                slot_q <= mark_slot_q;
                symbol_q <= mark_symbol_q;
                successor_wraps_q <= mark_symbol_q >= 4'd13;
                successor_slot_q <= (mark_symbol_q >= 4'd13) ? mark_slot_q + 2'd1 : mark_slot_q;
                successor_symbol_q <= (mark_symbol_q >= 4'd13) ? 4'd0 : mark_symbol_q + 4'd1;
                captured_q <= capture;
                if (capture) begin
                    decision_ring_q <= allocate_slot;
                end
                if (prb_count_setting == 9'd0 || prb_count_setting > 9'd273) begin
                    prb_count_q <= 9'd273;
                end else begin
                    prb_count_q <= prb_count_setting;
                end
            end
        end
    end

    // Ring table update
    always @(posedge clock) begin : ring_update
        integer r;

        if (!reset_n) begin
            for (r = 0; r < 3; r = r + 1) begin
                ring_state_q[r] <= RING_EMPTY;
                ring_slot_q[r] <= 2'd0;
                ring_symbol_q[r] <= 4'd0;
                ring_done_q[r] <= 4'd0;
                ring_late_q[r] <= 1'b0;
                ring_age_q[r] <= r[1:0];
            end
        end else begin
            for (r = 0; r < 3; r = r + 1) begin
                if (capture && allocate_slot == r[1:0]) begin
                    ring_state_q[r] <= RING_CAPTURING;
                    ring_slot_q[r] <= mark_slot_q;
                    ring_symbol_q[r] <= mark_symbol_q;
                    ring_done_q[r] <= 4'd0;
                    ring_late_q[r] <= 1'b0;
                    ring_age_q[r] <= 2'd0;
                end else begin
                    if (capture && ring_age_q[r] < allocate_age) begin
                        ring_age_q[r] <= ring_age_q[r] + 2'd1;
                    end

                    // A symbol completed in the cycle that its after-next
                    // symbol starts is kept
                    if (ring_emptied[r]) begin
                        ring_state_q[r] <= RING_EMPTY;
                    end else if (ring_state_q[r] == RING_CAPTURING) begin
                        ring_done_q[r] <= ring_done_after[r];
                        if (ring_failed[r]) begin
                            ring_state_q[r] <= RING_INCOMPLETE;
                        end else if (ring_done_after[r] == 4'hf) begin
                            ring_state_q[r] <= RING_COMPLETE;
                        end else if (decide && ring_late_q[r]) begin
                            ring_state_q[r] <= RING_INCOMPLETE;
                        end else if (decide) begin
                            ring_late_q[r] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // Step each entry for both outcomes of the stream's follow
    reg  [3:0] next_kept [0:3];
    reg  [3:0] next_taken [0:3];
    reg  [3:0] valid_kept;
    reg  [3:0] valid_taken;

    always @(*) begin : table_steps
        integer i;
        reg       queued_here;
        reg       running_here;
        reg [3:0] next_base;
        reg [3:0] next_one;
        reg [3:0] next_two;
        reg [3:0] left;

        for (i = 0; i < 4; i = i + 1) begin
            queued_here = queued_start && start_entry_q == i[1:0];
            running_here = stream_busy && stream_entry_q == i[1:0];

            // Sums past a lost symbol
            next_base = entry_next[i] + {3'd0, entry_lost[i]};
            next_one = next_base + 4'd1;
            next_two = next_base + 4'd2;
            left = entry_end_q[i] - next_base;

            // Move past lost and started symbols, and free the entry after
            // its last one
            if (queued_here) begin
                next_kept[i] = next_one;
                valid_kept[i] = entry_valid[i] && left != 4'd1;
                next_taken[i] = next_two;
                valid_taken[i] = entry_valid[i] && left != 4'd2;
            end else begin
                next_kept[i] = next_base;
                valid_kept[i] = entry_valid[i] && !(entry_lost[i] && left == 4'd0);
                if (running_here) begin
                    next_taken[i] = next_one;
                    valid_taken[i] = entry_valid[i] && left != 4'd1;
                end else begin
                    next_taken[i] = next_base;
                    valid_taken[i] = valid_kept[i];
                end
            end
        end
    end

    // The new grant's next symbol and whether any is left, for both
    // outcomes of the follow
    wire [3:0] second_symbol = grant_follow_symbol + 4'd1;
    reg  [3:0] allocated_next_kept;
    reg        allocated_valid_kept;
    reg  [3:0] allocated_next_taken;
    reg        allocated_valid_taken;

    always @(*) begin
        if (direct_start) begin
            allocated_next_kept = grant_follow_symbol;
            allocated_valid_kept = !grant_one_symbol;
            allocated_next_taken = second_symbol;
            allocated_valid_taken = !grant_two_symbols;
        end else begin
            // A follow at this edge belongs to the stream that runs, never
            // to a grant that only enters the table, even when a queued
            // grant starts at the same edge.
            allocated_next_kept = grant_start_symbol;
            allocated_valid_kept = 1'b1;
            allocated_next_taken = grant_start_symbol;
            allocated_valid_taken = 1'b1;
        end
    end

    // Grant table update
    // The next symbol and the valid flag are kept for both outcomes of the
    // stream's follow and chosen after the edge. The follow waits on the
    // lanes' write announcements, which arrive last in the cycle.
    // Slot distance of a new grant after this edge's slot step
    wire [2:0] grant_distance_after = decide ? distance_minus(grant_distance, slot_step) : grant_distance;

    always @(posedge clock) begin : table_update
        integer i;

        if (!reset_n) begin
            follow_taken_q <= 1'b0;
            entry_valid_kept_q <= 4'd0;
            entry_valid_taken_q <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                entry_distance_q[i] <= DISTANCE_ZERO;
                entry_slot_q[i] <= 2'd0;
                entry_next_kept_q[i] <= 4'd0;
                entry_next_taken_q[i] <= 4'd0;
                entry_end_q[i] <= 4'd0;
                entry_prb_q[i] <= 9'd0;
                entry_last_q[i] <= 9'd0;
                entry_older_q[i] <= 4'd0;
            end
        end else begin
            follow_taken_q <= follow_taken;
            for (i = 0; i < 4; i = i + 1) begin
                if (grant_taken && free_entry == i[1:0]) begin
                    entry_valid_kept_q[i] <= allocated_valid_kept;
                    entry_valid_taken_q[i] <= allocated_valid_taken;
                    entry_distance_q[i] <= grant_distance_after;
                    entry_slot_q[i] <= grant_target;
                    entry_next_kept_q[i] <= allocated_next_kept;
                    entry_next_taken_q[i] <= allocated_next_taken;
                    entry_end_q[i] <= grant_end_symbol;
                    entry_prb_q[i] <= grant_prb_start;
                    entry_last_q[i] <= grant_last_prb;
                    entry_older_q[i] <= 4'd0;
                end else begin
                    entry_valid_kept_q[i] <= valid_kept[i];
                    entry_valid_taken_q[i] <= valid_taken[i];
                    entry_distance_q[i] <= distance_after[i];
                    entry_next_kept_q[i] <= next_kept[i];
                    entry_next_taken_q[i] <= next_taken[i];
                    if (grant_taken) begin
                        entry_older_q[i][free_entry] <= entry_valid[i];
                    end
                end
            end
        end
    end

    // Stream start wait
    always @(posedge clock) begin : start_wait
        integer r;

        if (!reset_n) begin
            stream_entry_q <= 2'd0;
            start_entry_q <= 2'd0;
            start_ring_q <= 2'd0;
            start_playable_q <= 1'b0;
            start_follow_ring_q <= 2'd0;
            start_follow_playable_q <= 1'b0;
            ring_changed_q <= 3'd0;
            wait_q <= 2'd0;
        end else begin
            if (direct_start) begin
                stream_entry_q <= free_entry;
            end else if (queued_start) begin
                stream_entry_q <= start_entry_q;
            end

            if (wait_q == 2'd1) begin
                start_entry_q <= oldest_entry;
                start_ring_q <= entry_ring[oldest_entry];
                start_playable_q <= entry_playable[oldest_entry];
                start_follow_ring_q <= oldest_follow_ring;
                start_follow_playable_q <= oldest_follow;
            end

            for (r = 0; r < 3; r = r + 1) begin
                ring_changed_q[r] <= (capture && allocate_slot == r[1:0]) || ring_emptied[r];
            end

            if (stream_busy || direct_start) begin
                wait_q <= 2'd0;
            end else if (wait_q == 2'd2) begin
                wait_q <= 2'd0;
            end else if (wait_q == 2'd1) begin
                wait_q <= 2'd2;
            end else if (any_playable) begin
                wait_q <= 2'd1;
            end
        end
    end

    // Count lost symbols a cycle later
    always @(posedge clock) begin
        if (!reset_n) begin
            lost_count_q <= 3'd0;
        end else begin
            lost_count_q <= {2'd0, entry_lost[0]} + {2'd0, entry_lost[1]} + {2'd0, entry_lost[2]} + {2'd0, entry_lost[3]};
        end
    end

    // Next symbol as the calendar now stands, for the skip requests. It is
    // kept in registers beside the time base, which shortens this path.
    wire [2:0] successor_distance = successor_wraps_q ? DISTANCE_ONE : DISTANCE_ZERO;

    reg        successor_granted;

    always @(*) begin : successor_cover
        integer i;

        successor_granted = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            if (entry_valid[i] && entry_distance_q[i] == successor_distance
                && entry_next[i] <= successor_symbol_q && successor_symbol_q < entry_end_q[i]) begin
                successor_granted = 1'b1;
            end
        end
    end

    // Skip decision and next capture. The same logic feeds a register for
    // each half of the strip, so that neither has to drive the whole length.
    wire captured_after = decide ? capture : captured_q;
    wire enable_next = captured_after | stream_busy | (wait_q != 2'd0) | grant_valid;
    wire next_capture = ~known_q | mask_bit(capture_mask, successor_slot_q, successor_symbol_q) | successor_granted;

    always @(posedge clock) begin
        if (!reset_n) begin
            next_capture_west_q <= 1'b1;
            next_capture_east_q <= 1'b1;
            enable_west_q <= 1'b0;
            enable_east_q <= 1'b0;
        end else begin
            next_capture_west_q <= next_capture;
            next_capture_east_q <= next_capture;
            enable_west_q <= enable_next;
            enable_east_q <= enable_next;
        end
    end

    // Outputs
    assign accept_allowed = known_q & ~stream_busy & (wait_q == 2'd0) & ~(&entry_valid);
    assign grant_dropped = grant_valid & grant_bad;
    assign symbols_lost = lost_count_q;
    assign time_base_known = known_q;
    assign time_base_slot = slot_q;
    assign time_base_symbol = symbol_q;

    assign cal_enable_west = enable_west_q;
    assign cal_enable_east = enable_east_q;
    assign cal_symbol_valid = known_q & reset_n;
    assign cal_symbol_slot = slot_q;
    assign cal_symbol_number = symbol_q;
    assign cal_capture = captured_q;
    assign cal_ring_slot = decision_ring_q;
    assign cal_next_capture_west = next_capture_west_q;
    assign cal_next_capture_east = next_capture_east_q;
    assign cal_prb_count = prb_count_q;

    // Invariants
    wire [2:0] ring_capturing;
    wire [2:0] ring_ended;

    assign ring_capturing[0] = ring_state_q[0] == RING_CAPTURING;
    assign ring_capturing[1] = ring_state_q[1] == RING_CAPTURING;
    assign ring_capturing[2] = ring_state_q[2] == RING_CAPTURING;
    assign ring_ended[0] = ring_state_q[0] == RING_CAPTURING || ring_state_q[0] == RING_INCOMPLETE;
    assign ring_ended[1] = ring_state_q[1] == RING_CAPTURING || ring_state_q[1] == RING_INCOMPLETE;
    assign ring_ended[2] = ring_state_q[2] == RING_CAPTURING || ring_state_q[2] == RING_INCOMPLETE;

    property allocation_spares_capture;
        @(posedge clock) disable iff (!reset_n)
        capture |-> !ring_capturing[allocate_slot];
    endproperty

    property end_names_capture;
        @(posedge clock) disable iff (!reset_n)
        (!evt_end_valid[0] || ring_ended[evt_end_ring_slot[1:0]])
        && (!evt_end_valid[1] || ring_ended[evt_end_ring_slot[3:2]])
        && (!evt_end_valid[2] || ring_ended[evt_end_ring_slot[5:4]])
        && (!evt_end_valid[3] || ring_ended[evt_end_ring_slot[7:6]]);
    endproperty

    property table_has_room;
        @(posedge clock) disable iff (!reset_n)
        grant_taken |-> !(&entry_valid);
    endproperty

    property reads_inside_enable;
        @(posedge clock) disable iff (!reset_n)
        command_valid |-> (enable_west_q && enable_east_q);
    endproperty

    assert property (allocation_spares_capture);
    assert property (end_names_capture);
    assert property (table_has_room);
    assert property (reads_inside_enable);

endmodule
