// Read stream controller

module rxbuf_stream #(
    parameter EXPAND_RES_PER_CYCLE = 12
) (
    input        clock,
    input        reset_n,
    input        start,
    input  [7:0] start_row,
    input  [1:0] start_slot,
    input  [3:0] start_symbol,
    input  [8:0] start_prb,
    input  [8:0] start_count,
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
    reg [8:0] prb_q;
    reg [7:0] row_q;
    reg [8:0] remaining_q;
    reg [1:0] slot_q;
    reg [3:0] symbol_q;
    reg [8:0] first_prb_q;
    reg [8:0] count_q;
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

    // Both sources of the next read are prepared, because start settles late
    wire       load = start & ~active_q;
    wire       start_held = announced(announce_valid, announce_bank, start_prb[1:0]);
    wire       running_held = announced(announce_valid, announce_bank, prb_q[1:0]);
    wire       start_last = start_count == 9'd1;
    wire       running_last = remaining_q == 9'd1;

    // At six REs a cycle the lane expands a PRB in two cycles
    wire pace_ready = (EXPAND_RES_PER_CYCLE == 12) | ~command_valid_q;

    wire candidate_last = load ? start_last : running_last;
    wire issue = pace_ready & (load ? ~start_held : (active_q & ~running_held));

    // Go straight on to the grant's next symbol if it is complete
    assign follow_taken = issue & candidate_last & follow_valid;

    wire [8:0] follow_prb = load ? start_prb : first_prb_q;
    wire [8:0] follow_count = load ? start_count : count_q;

    reg [7:0] follow_row;

    always @(*) begin
        case (follow_ring_slot)
            2'd0: follow_row = {1'b0, follow_prb[8:2]};
            2'd1: follow_row = 8'd69 + {1'b0, follow_prb[8:2]};
            default: follow_row = 8'd138 + {1'b0, follow_prb[8:2]};
        endcase
    end

    // Stream state
    always @(posedge clock) begin
        if (!reset_n) begin
            active_q <= 1'b0;
            prb_q <= 9'd0;
            row_q <= 8'd0;
            remaining_q <= 9'd0;
            slot_q <= 2'd0;
            symbol_q <= 4'd0;
            first_prb_q <= 9'd0;
            count_q <= 9'd0;
        end else if (follow_taken) begin
            if (load) begin
                slot_q <= start_slot;
                first_prb_q <= start_prb;
                count_q <= start_count;
            end
            active_q <= 1'b1;
            prb_q <= follow_prb;
            row_q <= follow_row;
            remaining_q <= follow_count;
            symbol_q <= follow_symbol;
        end else if (load) begin
            slot_q <= start_slot;
            first_prb_q <= start_prb;
            count_q <= start_count;
            symbol_q <= start_symbol;
            if (!issue) begin
                active_q <= 1'b1;
                prb_q <= start_prb;
                row_q <= start_row;
                remaining_q <= start_count;
            end else if (!start_last) begin
                active_q <= 1'b1;
                prb_q <= start_prb + 9'd1;
                row_q <= start_row + {7'd0, start_prb[1:0] == 2'd3};
                remaining_q <= start_count - 9'd1;
            end
        end else if (issue) begin
            if (running_last) begin
                active_q <= 1'b0;
            end else begin
                prb_q <= prb_q + 9'd1;
                row_q <= row_q + {7'd0, prb_q[1:0] == 2'd3};
                remaining_q <= remaining_q - 9'd1;
            end
        end
    end

    // Command register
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
            if (issue) begin
                command_row_q <= load ? start_row : row_q;
                command_prb_q <= load ? start_prb : prb_q;
                command_slot_q <= load ? start_slot : slot_q;
                command_symbol_q <= load ? start_symbol : symbol_q;
                command_last_q <= candidate_last;
            end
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
        active_q |-> (remaining_q != 9'd0);
    endproperty

    assert property (start_when_idle);
    assert property (rows_in_ring);
    assert property (whole_range);

endmodule
