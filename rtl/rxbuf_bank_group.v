// Bank group of one antenna

module rxbuf_bank_group (
    input          core_clock,
    input          test_mode,
    input          reset_n,
    input          core_rst_n,
    input          cal_enable,
    input          wr_announce_valid,
    input  [1:0]   wr_announce_bank,
    input  [7:0]   wr_announce_row,
    input          wr_valid,
    input  [1:0]   wr_bank,
    input  [7:0]   wr_row,
    input  [255:0] wr_data,
    input          read_valid,
    input  [7:0]   read_row,
    input  [8:0]   read_prb,
    input  [1:0]   read_slot,
    input  [3:0]   read_symbol,
    input          read_last,
    output         rd_valid,
    output         rd_pair,
    output [255:0] rd_pair0_data,
    output [255:0] rd_pair1_data,
    output [1:0]   rd_slot,
    output [3:0]   rd_symbol,
    output [8:0]   rd_prb,
    output         rd_last
);

    wire         group_clock;
    wire [3:0]   sram_enable;
    wire [3:0]   sram_write;
    wire [7:0]   sram_address [0:3];
    wire [255:0] sram_read_data [0:3];
    wire [3:0]   read_issued;

    reg  [255:0] write_data_q;
    reg  [8:0]   stage_prb_q;
    reg  [1:0]   stage_slot_q;
    reg  [3:0]   stage_symbol_q;
    reg          stage_last_q;
    reg          meta_valid_q;
    reg  [8:0]   meta_prb_q;
    reg  [1:0]   meta_slot_q;
    reg  [3:0]   meta_symbol_q;
    reg          meta_last_q;
    reg  [3:0]   announced_bank_q;
    reg  [7:0]   announced_row_q;
    reg  [7:0]   west_select_q;
    reg  [7:0]   east_select_q;

    // Keep the clock while a write or read is anywhere in the group
    wire busy = wr_announce_valid | wr_valid | read_valid | (|sram_enable) | meta_valid_q;
    wire gate_enable = cal_enable | busy | ~reset_n;

    rxbuf_clock_gate u_gate (
        .clock       (core_clock),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clock (group_clock)
    );

    // Take each write's bank and row from its announcement a cycle ahead.
    // The lane drives wr_bank and wr_row late in the cycle, and the
    // interface makes them equal to the announcement.
    always @(posedge group_clock) begin
        if (!reset_n) begin
            announced_bank_q <= 4'd0;
            announced_row_q <= 8'd0;
        end else begin
            announced_bank_q[0] <= wr_announce_valid & (wr_announce_bank == 2'd0);
            announced_bank_q[1] <= wr_announce_valid & (wr_announce_bank == 2'd1);
            announced_bank_q[2] <= wr_announce_valid & (wr_announce_bank == 2'd2);
            announced_bank_q[3] <= wr_announce_valid & (wr_announce_bank == 2'd3);
            if (wr_announce_valid) begin
                announced_row_q <= wr_announce_row;
            end
        end
    end

    // Decode requests per bank
    wire [3:0] write_request = announced_bank_q;
    wire [3:0] read_request;

    assign read_request[0] = read_valid & (read_prb[1:0] == 2'd0);
    assign read_request[1] = read_valid & (read_prb[1:0] == 2'd1);
    assign read_request[2] = read_valid & (read_prb[1:0] == 2'd2);
    assign read_request[3] = read_valid & (read_prb[1:0] == 2'd3);

    // Arbiters
    rxbuf_bank_arbiter u_arbiter0 (
        .clock         (group_clock),
        .reset_n       (reset_n),
        .write_request (write_request[0]),
        .write_row     (announced_row_q),
        .read_request  (read_request[0]),
        .read_row      (read_row),
        .sram_enable   (sram_enable[0]),
        .sram_write    (sram_write[0]),
        .sram_address  (sram_address[0]),
        .read_issued   (read_issued[0])
    );

    rxbuf_bank_arbiter u_arbiter1 (
        .clock         (group_clock),
        .reset_n       (reset_n),
        .write_request (write_request[1]),
        .write_row     (announced_row_q),
        .read_request  (read_request[1]),
        .read_row      (read_row),
        .sram_enable   (sram_enable[1]),
        .sram_write    (sram_write[1]),
        .sram_address  (sram_address[1]),
        .read_issued   (read_issued[1])
    );

    rxbuf_bank_arbiter u_arbiter2 (
        .clock         (group_clock),
        .reset_n       (reset_n),
        .write_request (write_request[2]),
        .write_row     (announced_row_q),
        .read_request  (read_request[2]),
        .read_row      (read_row),
        .sram_enable   (sram_enable[2]),
        .sram_write    (sram_write[2]),
        .sram_address  (sram_address[2]),
        .read_issued   (read_issued[2])
    );

    rxbuf_bank_arbiter u_arbiter3 (
        .clock         (group_clock),
        .reset_n       (reset_n),
        .write_request (write_request[3]),
        .write_row     (announced_row_q),
        .read_request  (read_request[3]),
        .read_row      (read_row),
        .sram_enable   (sram_enable[3]),
        .sram_write    (sram_write[3]),
        .sram_address  (sram_address[3]),
        .read_issued   (read_issued[3])
    );

    // Hold write data for the bank being written
    always @(posedge group_clock) begin
        if (wr_valid) begin
            write_data_q <= wr_data;
        end
    end

    // Macros
    rxbuf_sram u_sram0 (
        .clock      (group_clock),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (write_data_q),
        .read_data  (sram_read_data[0])
    );

    rxbuf_sram u_sram1 (
        .clock      (group_clock),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (write_data_q),
        .read_data  (sram_read_data[1])
    );

    rxbuf_sram u_sram2 (
        .clock      (group_clock),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[2]),
        .write_data (write_data_q),
        .read_data  (sram_read_data[2])
    );

    rxbuf_sram u_sram3 (
        .clock      (group_clock),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[3]),
        .write_data (write_data_q),
        .read_data  (sram_read_data[3])
    );

    // Carry read tags beside the arbiter stage
    always @(posedge group_clock) begin
        if (!reset_n) begin
            stage_prb_q <= 9'd0;
            stage_slot_q <= 2'd0;
            stage_symbol_q <= 4'd0;
            stage_last_q <= 1'b0;
        end else if (read_valid) begin
            stage_prb_q <= read_prb;
            stage_slot_q <= read_slot;
            stage_symbol_q <= read_symbol;
            stage_last_q <= read_last;
        end
    end

    // Load meta as the macros sample the address
    always @(posedge group_clock) begin
        if (!reset_n) begin
            meta_valid_q <= 1'b0;
            meta_prb_q <= 9'd0;
            meta_slot_q <= 2'd0;
            meta_symbol_q <= 4'd0;
            meta_last_q <= 1'b0;
        end else begin
            meta_valid_q <= |read_issued;
            meta_prb_q <= stage_prb_q;
            meta_slot_q <= stage_slot_q;
            meta_symbol_q <= stage_symbol_q;
            meta_last_q <= stage_last_q;
        end
    end

    // Give each 32-bit slice of each pair mux its own copy of bank bit 0.
    // One register would drive 512 selects along both logic channels.
    always @(posedge group_clock) begin
        if (!reset_n) begin
            west_select_q <= 8'd0;
            east_select_q <= 8'd0;
        end else begin
            west_select_q <= {8{stage_prb_q[0]}};
            east_select_q <= {8{stage_prb_q[0]}};
        end
    end

    // Pair muxes on bank bit 0
    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : pair_mux
            assign rd_pair0_data[32*slice +: 32] = west_select_q[slice] ? sram_read_data[1][32*slice +: 32] : sram_read_data[0][32*slice +: 32];
            assign rd_pair1_data[32*slice +: 32] = east_select_q[slice] ? sram_read_data[3][32*slice +: 32] : sram_read_data[2][32*slice +: 32];
        end
    endgenerate

    assign rd_pair = meta_prb_q[1];

    // Clear the read valid from a synchronizer of its own, next to the lane.
    // The shared reset net reaches the east groups too late.
    wire read_reset_n;

    rxbuf_sync #(
        .WIDTH (1)
    ) u_read_reset_sync (
        .clock    (core_clock),
        .clear_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (read_reset_n)
    );

    assign rd_valid = meta_valid_q & read_reset_n;
    assign rd_slot = meta_slot_q;
    assign rd_symbol = meta_symbol_q;
    assign rd_prb = meta_prb_q;
    assign rd_last = meta_last_q;

    // Invariants
    property announced_write;
        @(posedge core_clock) disable iff (!reset_n)
        wr_announce_valid |=> wr_valid && (wr_bank == $past(wr_announce_bank)) && (wr_row == $past(wr_announce_row));
    endproperty

    property write_was_announced;
        @(posedge core_clock) disable iff (!reset_n)
        wr_valid |-> $past(wr_announce_valid);
    endproperty

    property enable_covers_work;
        @(posedge core_clock) disable iff (!reset_n)
        (wr_valid || read_valid || (|sram_enable) || meta_valid_q) |-> gate_enable;
    endproperty

    assert property (announced_write);
    assert property (write_was_announced);
    assert property (enable_covers_work);

endmodule
