// Read stream controller

module rxbuf_stream #(
    parameter EXPAND_RES_PER_CYCLE = 12
) (
    input        clock,
    input        reset_n,
    input        start,
    input  [1:0] start_ring_slot,
    input  [7:0] start_row,
    input  [1:0] start_slot,
    input  [3:0] start_symbol,
    input  [8:0] start_prb,
    input  [8:0] start_last_prb,
    input        start_one_prb,
    input        follow_valid,
    input  [1:0] follow_ring_slot,
    input  [3:0] follow_symbol,
    input  [3:0] announce_valid,
    input  [7:0] announce_bank,
    output       busy,
    output       follow_taken,
    output       command_valid,
    output [7:0] command_row,
    output [8:0] command_prb,
    output [1:0] command_slot,
    output [3:0] command_symbol,
    output       command_last
);

    reg       active_q;
    reg [8:0] issued_prb_q;
    reg [1:0] issued_ring_slot_q;
    reg [3:0] issued_symbol_q;
    reg [8:0] held_prb_q;
    reg [1:0] held_ring_slot_q;
    reg [3:0] held_symbol_q;
    reg [1:0] slot_q;
    reg [8:0] first_prb_q;
    reg [8:0] last_prb_q;
    reg       command_valid_q;
    reg [7:0] command_row_q;
    reg [8:0] command_prb_q;
    reg [1:0] command_slot_q;
    reg [3:0] command_symbol_q;
    reg       command_last_q;

    // Hold a read whose bank any lane writes next, in every group at once
    function announced(input [3:0] valid, input [7:0] bank, input [1:0] prb_bank);
        begin
            announced = (valid[0] && bank[1:0] == prb_bank)
                        || (valid[1] && bank[3:2] == prb_bank)
                        || (valid[2] && bank[5:4] == prb_bank)
                        || (valid[3] && bank[7:6] == prb_bank);
        end
    endfunction

    // Row of a PRB in one ring slot
    function [7:0] ring_row(input [1:0] ring_slot, input [6:0] prb_row);
        begin
            case (ring_slot)
                2'd0: ring_row = {1'b0, prb_row};
                2'd1: ring_row = 8'd69 + {1'b0, prb_row};
                default: ring_row = 8'd138 + {1'b0, prb_row};
            endcase
        end
    endfunction

    // Take the running read from the outcome of the last issue. The issue
    // waits on the write announcements, which arrive last in the cycle, so
    // the stream registers both outcomes and picks one after the edge.
    wire [8:0] running_prb = command_valid_q ? issued_prb_q : held_prb_q;
    wire [1:0] running_ring_slot = command_valid_q ? issued_ring_slot_q : held_ring_slot_q;
    wire [3:0] running_symbol = command_valid_q ? issued_symbol_q : held_symbol_q;

    // Hold each bank once, then pick the read's bank
    wire [3:0] bank_held;

    assign bank_held[0] = announced(announce_valid, announce_bank, 2'd0);
    assign bank_held[1] = announced(announce_valid, announce_bank, 2'd1);
    assign bank_held[2] = announced(announce_valid, announce_bank, 2'd2);
    assign bank_held[3] = announced(announce_valid, announce_bank, 2'd3);

    // Both sources of the next read are prepared, because start settles late
    wire       load = start & ~active_q;
    wire       start_held = bank_held[start_prb[1:0]];
    wire       running_held = bank_held[running_prb[1:0]];
    wire       start_last = start_one_prb;
    wire       running_last = running_prb == last_prb_q;
    wire [7:0] running_row = ring_row(running_ring_slot, running_prb[8:2]);

    // At six REs a cycle the lane expands a PRB in two cycles
    wire pace_ready = (EXPAND_RES_PER_CYCLE == 12) | ~command_valid_q;

    wire candidate_last = load ? start_last : running_last;
    wire issue = pace_ready & (load ? ~start_held : (active_q & ~running_held));

    // Go straight on to the grant's next symbol if it is complete
    wire last_follows = candidate_last & follow_valid;

    assign follow_taken = issue & last_follows;

    wire [8:0] follow_prb = load ? start_prb : first_prb_q;

    // Form the next state for an issued and for a held read
    reg       issued_active;
    reg [8:0] issued_prb;
    reg [1:0] issued_ring_slot;
    reg [3:0] issued_symbol;
    reg       held_active;
    reg [8:0] held_prb;
    reg [1:0] held_ring_slot;
    reg [3:0] held_symbol;

    always @(*) begin
        issued_active = active_q;
        issued_prb = running_prb;
        issued_ring_slot = running_ring_slot;
        issued_symbol = running_symbol;
        if (last_follows) begin
            issued_active = 1'b1;
            issued_prb = follow_prb;
            issued_ring_slot = follow_ring_slot;
            issued_symbol = follow_symbol;
        end else if (load) begin
            issued_symbol = start_symbol;
            if (!start_last) begin
                issued_active = 1'b1;
                issued_prb = start_prb + 9'd1;
                issued_ring_slot = start_ring_slot;
            end
        end else if (running_last) begin
            issued_active = 1'b0;
        end else begin
            issued_prb = running_prb + 9'd1;
        end
    end

    always @(*) begin
        if (load) begin
            held_active = 1'b1;
            held_prb = start_prb;
            held_ring_slot = start_ring_slot;
            held_symbol = start_symbol;
        end else begin
            held_active = active_q;
            held_prb = running_prb;
            held_ring_slot = running_ring_slot;
            held_symbol = running_symbol;
        end
    end

    // Stream state
    always @(posedge clock) begin
        if (!reset_n) begin
            active_q <= 1'b0;
            issued_prb_q <= 9'd0;
            issued_ring_slot_q <= 2'd0;
            issued_symbol_q <= 4'd0;
            held_prb_q <= 9'd0;
            held_ring_slot_q <= 2'd0;
            held_symbol_q <= 4'd0;
            slot_q <= 2'd0;
            first_prb_q <= 9'd0;
            last_prb_q <= 9'd0;
        end else begin
            if (load) begin
                slot_q <= start_slot;
                first_prb_q <= start_prb;
                last_prb_q <= start_last_prb;
            end
            active_q <= issue ? issued_active : held_active;
            issued_prb_q <= issued_prb;
            issued_ring_slot_q <= issued_ring_slot;
            issued_symbol_q <= issued_symbol;
            held_prb_q <= held_prb;
            held_ring_slot_q <= held_ring_slot;
            held_symbol_q <= held_symbol;
        end
    end

    // Command register
    // The fields load in every cycle, because the bank groups read them
    // only with command_valid. This keeps the late issue off 25 enables.
    always @(posedge clock) begin
        if (!reset_n) begin
            command_valid_q <= 1'b0;
            command_row_q <= 8'd0;
            command_prb_q <= 9'd0;
            command_slot_q <= 2'd0;
            command_symbol_q <= 4'd0;
            command_last_q <= 1'b0;
        end else begin
            command_valid_q <= issue;
            command_row_q <= load ? start_row : running_row;
            command_prb_q <= load ? start_prb : running_prb;
            command_slot_q <= load ? start_slot : slot_q;
            command_symbol_q <= load ? start_symbol : running_symbol;
            command_last_q <= candidate_last;
        end
    end

    assign busy = active_q;
    assign command_valid = command_valid_q & reset_n;
    assign command_row = command_row_q;
    assign command_prb = command_prb_q;
    assign command_slot = command_slot_q;
    assign command_symbol = command_symbol_q;
    assign command_last = command_last_q;

    // Invariants
    property start_when_idle;
        @(posedge clock) disable iff (!reset_n)
        start |-> !active_q;
    endproperty

    property rows_in_ring;
        @(posedge clock) disable iff (!reset_n)
        command_valid_q |-> (command_row_q < 8'd207);
    endproperty

    property whole_range;
        @(posedge clock) disable iff (!reset_n)
        active_q |-> (running_prb <= last_prb_q);
    endproperty

    assert property (start_when_idle);
    assert property (rows_in_ring);
    assert property (whole_range);

endmodule
