// Grant input register

module rxbuf_grant_input (
    input        clock,
    input        reset_n,
    input        accept_allowed,
    input  [1:0] current_slot,
    input  [1:0] next_slot,
    input  [3:0] next_symbol,
    input  [8:0] prb_count,
    input        grant_valid,
    output       grant_ready,
    input  [1:0] grant_slot,
    input  [1:0] grant_slot_offset,
    input  [3:0] grant_start_symbol,
    input  [3:0] grant_length,
    input  [8:0] grant_prb_start,
    input  [8:0] grant_prb_count,
    output       held_valid,
    output       held_bad,
    output [1:0] held_target,
    output [2:0] held_distance,
    output       held_lookup,
    output [3:0] held_start_symbol,
    output [3:0] held_end_symbol,
    output [3:0] held_follow_symbol,
    output       held_follow_lookup,
    output [8:0] held_prb_start,
    output [8:0] held_prb_count
);

    reg       ready_q;
    reg       valid_q;
    reg       bad_q;
    reg [1:0] target_q;
    reg [2:0] distance_q;
    reg       lookup_q;
    reg [3:0] start_symbol_q;
    reg [3:0] end_symbol_q;
    reg [3:0] follow_symbol_q;
    reg       follow_lookup_q;
    reg [8:0] prb_start_q;
    reg [8:0] prb_count_q;

    wire handshake = grant_valid & grant_ready;

    // Keep ready low through the handshake and decode cycles, so that the
    // calendar state behind the next ready already holds this grant
    always @(posedge clock) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            ready_q <= accept_allowed & ~handshake & ~valid_q;
            valid_q <= handshake;
        end
    end

    // Check the grant against the slot of its handshake edge
    wire [1:0] age = current_slot - grant_slot;
    wire [4:0] symbol_end = {1'b0, grant_start_symbol} + {1'b0, grant_length};
    wire [9:0] prb_end = {1'b0, grant_prb_start} + {1'b0, grant_prb_count};
    wire       bad = age[1]
                     || grant_length == 4'd0
                     || symbol_end > 5'd14
                     || grant_prb_count == 9'd0
                     || prb_end > {1'b0, prb_count};

    // Give the target as a slot distance from the time base that the decode
    // cycle will see, held at -2 once the ring can no longer hold it
    wire [1:0] slot_step = next_slot - current_slot;
    wire [3:0] distance_full = {2'b00, grant_slot_offset} - {3'b000, age[0]} - {2'b00, slot_step};
    wire       distance_gone = distance_full[3] && !(distance_full[2] && distance_full[1]);
    wire [2:0] distance = distance_gone ? 3'b110 : distance_full[2:0];

    // The first symbol, and the one after it, may be looked up in the ring
    // unless they lie ahead
    wire [3:0] follow_symbol = grant_start_symbol + 4'd1;
    wire       lookup = (distance == 3'b000 && grant_start_symbol <= next_symbol) || distance == 3'b111;
    wire       follow_lookup = grant_length != 4'd1 && ((distance == 3'b000 && follow_symbol <= next_symbol) || distance == 3'b111);

    always @(posedge clock) begin
        if (!reset_n) begin
            bad_q <= 1'b0;
            target_q <= 2'd0;
            distance_q <= 3'd0;
            lookup_q <= 1'b0;
            start_symbol_q <= 4'd0;
            end_symbol_q <= 4'd0;
            follow_symbol_q <= 4'd0;
            follow_lookup_q <= 1'b0;
            prb_start_q <= 9'd0;
            prb_count_q <= 9'd0;
        end else if (handshake) begin
            bad_q <= bad;
            target_q <= grant_slot + grant_slot_offset;
            distance_q <= distance;
            lookup_q <= lookup;
            start_symbol_q <= grant_start_symbol;
            end_symbol_q <= symbol_end[3:0];
            follow_symbol_q <= follow_symbol;
            follow_lookup_q <= follow_lookup;
            prb_start_q <= grant_prb_start;
            prb_count_q <= grant_prb_count;
        end
    end

    // The synchronized reset clears ready and valid before the next edge
    assign grant_ready = ready_q & reset_n;
    assign held_valid = valid_q & reset_n;

    assign held_bad = bad_q;
    assign held_target = target_q;
    assign held_distance = distance_q;
    assign held_lookup = lookup_q;
    assign held_start_symbol = start_symbol_q;
    assign held_end_symbol = end_symbol_q;
    assign held_follow_symbol = follow_symbol_q;
    assign held_follow_lookup = follow_lookup_q;
    assign held_prb_start = prb_start_q;
    assign held_prb_count = prb_count_q;

endmodule
