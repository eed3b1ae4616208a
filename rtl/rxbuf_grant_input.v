// Grant input register

module rxbuf_grant_input (
    input        clock,
    input        reset_n,
    input        core_rst_n,
    input        accept_allowed,
    input        grant_valid,
    output       grant_ready,
    input  [1:0] grant_slot,
    input  [1:0] grant_slot_offset,
    input  [3:0] grant_start_symbol,
    input  [3:0] grant_length,
    input  [8:0] grant_prb_start,
    input  [8:0] grant_prb_count,
    output       held_valid,
    output [1:0] held_slot,
    output [1:0] held_slot_offset,
    output [3:0] held_start_symbol,
    output [3:0] held_length,
    output [8:0] held_prb_start,
    output [8:0] held_prb_count
);

    reg       ready_q;
    reg       valid_q;
    reg [1:0] slot_q;
    reg [1:0] slot_offset_q;
    reg [3:0] start_symbol_q;
    reg [3:0] length_q;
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

    // Hold the raw fields. They load in every cycle, because the calendar
    // reads them only with the held valid. All checks run in the calendar
    // beside its ring lookup, which leaves the whole cycle to the wire from
    // the port.
    always @(posedge clock) begin
        if (!reset_n) begin
            slot_q <= 2'd0;
            slot_offset_q <= 2'd0;
            start_symbol_q <= 4'd0;
            length_q <= 4'd0;
            prb_start_q <= 9'd0;
            prb_count_q <= 9'd0;
        end else begin
            slot_q <= grant_slot;
            slot_offset_q <= grant_slot_offset;
            start_symbol_q <= grant_start_symbol;
            length_q <= grant_length;
            prb_start_q <= grant_prb_start;
            prb_count_q <= grant_prb_count;
        end
    end

    // Clear ready from a synchronizer of its own. The shared reset net has
    // the fanout of the whole top and would arrive too late for the port.
    wire port_reset_n;

    rxbuf_sync #(
        .WIDTH (1)
    ) u_port_reset_sync (
        .clock    (clock),
        .clear_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (port_reset_n)
    );

    assign grant_ready = ready_q & port_reset_n;
    assign held_valid = valid_q & reset_n;

    assign held_slot = slot_q;
    assign held_slot_offset = slot_offset_q;
    assign held_start_symbol = start_symbol_q;
    assign held_length = length_q;
    assign held_prb_start = prb_start_q;
    assign held_prb_count = prb_count_q;

endmodule
