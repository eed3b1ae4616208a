// Top register file

module rxbuf_top_registers (
    input         clock,
    input         reset_n,
    input         register_write,
    input  [7:0]  register_address,
    input  [7:0]  register_write_data,
    output [7:0]  register_read_data,
    input         grant_dropped,
    input  [2:0]  symbols_lost,
    input         time_base_known,
    input  [1:0]  time_base_slot,
    input  [3:0]  time_base_symbol,
    output [55:0] capture_mask,
    output [8:0]  prb_count
);

    reg [7:0] mask_low_q [0:3];
    reg [5:0] mask_high_q [0:3];
    reg [7:0] prb_count_low_q;
    reg       prb_count_high_q;
    reg [7:0] grants_dropped_q;
    reg [7:0] symbols_lost_q;

    wire write_dropped = register_write & (register_address == 8'h10);
    wire write_lost = register_write & (register_address == 8'h11);

    // Write configuration
    always @(posedge clock) begin
        if (!reset_n) begin
            mask_low_q[0] <= 8'hff;
            mask_low_q[1] <= 8'hff;
            mask_low_q[2] <= 8'hff;
            mask_low_q[3] <= 8'hff;
            mask_high_q[0] <= 6'h3f;
            mask_high_q[1] <= 6'h3f;
            mask_high_q[2] <= 6'h3f;
            mask_high_q[3] <= 6'h3f;
            prb_count_low_q <= 8'h11;
            prb_count_high_q <= 1'b1;
        end else if (register_write) begin
            case (register_address)
                8'h00: mask_low_q[0] <= register_write_data;
                8'h01: mask_low_q[1] <= register_write_data;
                8'h02: mask_low_q[2] <= register_write_data;
                8'h03: mask_low_q[3] <= register_write_data;
                8'h04: mask_high_q[0] <= register_write_data[5:0];
                8'h05: mask_high_q[1] <= register_write_data[5:0];
                8'h06: mask_high_q[2] <= register_write_data[5:0];
                8'h07: mask_high_q[3] <= register_write_data[5:0];
                8'h08: prb_count_low_q <= register_write_data;
                8'h09: prb_count_high_q <= register_write_data[0];
                default: ;
            endcase
        end
    end

    // Count events, saturating at 255
    wire [8:0] dropped_sum = {1'b0, grants_dropped_q} + {8'd0, grant_dropped};
    wire [8:0] lost_sum = {1'b0, symbols_lost_q} + {6'd0, symbols_lost};

    // A write clears a counter, and an event of the same cycle counts after the
    // clear so that none is lost
    always @(posedge clock) begin
        if (!reset_n) begin
            grants_dropped_q <= 8'd0;
            symbols_lost_q <= 8'd0;
        end else begin
            if (write_dropped) begin
                grants_dropped_q <= {7'd0, grant_dropped};
            end else if (dropped_sum[8]) begin
                grants_dropped_q <= 8'hff;
            end else begin
                grants_dropped_q <= dropped_sum[7:0];
            end
            if (write_lost) begin
                symbols_lost_q <= {5'd0, symbols_lost};
            end else if (lost_sum[8]) begin
                symbols_lost_q <= 8'hff;
            end else begin
                symbols_lost_q <= lost_sum[7:0];
            end
        end
    end

    // Read multiplexer
    reg [7:0] read_data;

    always @(*) begin
        case (register_address)
            8'h00: read_data = mask_low_q[0];
            8'h01: read_data = mask_low_q[1];
            8'h02: read_data = mask_low_q[2];
            8'h03: read_data = mask_low_q[3];
            8'h04: read_data = {2'b00, mask_high_q[0]};
            8'h05: read_data = {2'b00, mask_high_q[1]};
            8'h06: read_data = {2'b00, mask_high_q[2]};
            8'h07: read_data = {2'b00, mask_high_q[3]};
            8'h08: read_data = prb_count_low_q;
            8'h09: read_data = {7'd0, prb_count_high_q};
            8'h10: read_data = grants_dropped_q;
            8'h11: read_data = symbols_lost_q;
            8'h12: read_data = {time_base_known, 1'b0, time_base_slot, time_base_symbol};
            default: read_data = 8'h00;
        endcase
    end

    assign register_read_data = read_data;

    assign capture_mask = {mask_high_q[3], mask_low_q[3],
                           mask_high_q[2], mask_low_q[2],
                           mask_high_q[1], mask_low_q[1],
                           mask_high_q[0], mask_low_q[0]};
    assign prb_count = {prb_count_high_q, prb_count_low_q};

endmodule
