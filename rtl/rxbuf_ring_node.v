// Register ring node

module rxbuf_ring_node (
    input        ring_clock,
    input        ring_reset_n,
    input        core_clock,
    input        core_reset_n,

    input        ring_in_valid,
    input  [7:0] ring_in_data,
    output       ring_out_valid,
    output [7:0] ring_out_data,

    output       register_write,
    output       register_read,
    output [7:0] register_address,
    output [7:0] register_write_data,
    input  [7:0] register_read_data
);

    // Core reset as seen on the ring side
    wire core_ready;

    rxbuf_sync u_core_ready_sync (
        .clock    (ring_clock),
        .clear_n  (core_reset_n),
        .data_in  (1'b1),
        .data_out (core_ready)
    );

    // The handshake flops of both sides are one reset unit. The core side is
    // released only after the ring side has seen the core release, so a toggle
    // left over from before the reset can never look like a new request.
    wire ring_crossing_n = ring_reset_n & core_ready;
    wire crossing_clear_n = core_reset_n & ring_reset_n;
    wire core_crossing_n;

    rxbuf_sync u_crossing_reset_sync (
        .clock    (core_clock),
        .clear_n  (crossing_clear_n),
        .data_in  (core_ready),
        .data_out (core_crossing_n)
    );

    // Frame decode
    reg  [1:0] byte_position;
    reg        frame_owned;
    reg        frame_write;

    wire header_byte = ring_in_valid && byte_position == 2'd0;
    wire address_byte = ring_in_valid && byte_position == 2'd1;
    wire data_byte = ring_in_valid && byte_position == 2'd2;
    wire take_frame = header_byte && ring_in_data[2:0] == 3'd0 && core_ready;
    wire take_write = data_byte && frame_owned && frame_write;
    wire take_read = address_byte && frame_owned && !frame_write;
    wire return_read = data_byte && frame_owned && !frame_write;

    wire [2:0] next_hop = ring_in_data[2:0] - 3'd1;
    wire [7:0] forwarded_header = {ring_in_data[7] | take_frame, ring_in_data[6:3], next_hop};

    // Ring transport
    reg        out_valid;
    reg  [7:0] out_data;
    reg  [7:0] read_hold;

    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            byte_position <= 2'd0;
            frame_owned <= 1'b0;
            frame_write <= 1'b0;
            out_valid <= 1'b0;
            out_data <= 8'd0;
        end else begin
            out_valid <= ring_in_valid;

            // Count bytes within a frame
            if (!ring_in_valid || byte_position == 2'd2) begin
                byte_position <= 2'd0;
            end else begin
                byte_position <= byte_position + 2'd1;
            end

            if (header_byte) begin
                frame_owned <= take_frame;
                frame_write <= ring_in_data[6];
            end

            // Rewrite header and read data
            if (header_byte) begin
                out_data <= forwarded_header;
            end else if (return_read) begin
                out_data <= read_hold;
            end else begin
                out_data <= ring_in_data;
            end
        end
    end

    assign ring_out_valid = out_valid & ring_reset_n;
    assign ring_out_data = out_data;

    // Requests toward the core side
    reg        write_request;
    reg        read_request;
    reg  [7:0] access_address;
    reg  [7:0] access_data;
    reg        acknowledge_seen;
    wire       acknowledge_synced;
    reg        acknowledge_toggle;
    reg  [7:0] read_holding;

    always @(posedge ring_clock) begin
        if (!ring_crossing_n) begin
            write_request <= 1'b0;
            read_request <= 1'b0;
            access_address <= 8'd0;
            access_data <= 8'd0;
            acknowledge_seen <= 1'b0;
        end else begin
            if (address_byte && frame_owned) begin
                access_address <= ring_in_data;
            end

            if (take_read) begin
                read_request <= ~read_request;
            end

            if (take_write) begin
                access_data <= ring_in_data;
                write_request <= ~write_request;
            end

            acknowledge_seen <= acknowledge_synced;
        end
    end

    // Load the read result when the core side acknowledges
    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            read_hold <= 8'd0;
        end else if (ring_crossing_n && acknowledge_synced != acknowledge_seen) begin
            read_hold <= read_holding;
        end
    end

    // The crossing reset lasts two ring edges past the clearing of the core
    // toggle, so the ring reset alone is enough to clear this synchronizer.
    rxbuf_sync u_acknowledge_sync (
        .clock    (ring_clock),
        .clear_n  (ring_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    // Core side
    wire write_synced;
    wire read_synced;

    rxbuf_sync u_write_request_sync (
        .clock    (core_clock),
        .clear_n  (core_crossing_n),
        .data_in  (write_request),
        .data_out (write_synced)
    );

    rxbuf_sync u_read_request_sync (
        .clock    (core_clock),
        .clear_n  (core_crossing_n),
        .data_in  (read_request),
        .data_out (read_synced)
    );

    reg        write_seen;
    reg        read_seen;
    reg        write_pulse;
    reg        read_pulse;
    reg  [7:0] core_address;
    reg  [7:0] core_write_data;

    wire new_write = write_synced != write_seen;
    wire new_read = read_synced != read_seen;

    always @(posedge core_clock) begin
        if (!core_crossing_n) begin
            write_seen <= 1'b0;
            read_seen <= 1'b0;
            write_pulse <= 1'b0;
            read_pulse <= 1'b0;
            core_address <= 8'd0;
            core_write_data <= 8'd0;
            read_holding <= 8'd0;
            acknowledge_toggle <= 1'b0;
        end else begin
            write_pulse <= new_write;
            read_pulse <= new_read && !new_write;

            // Take address and data from the held ring registers
            if (new_write) begin
                write_seen <= write_synced;
                core_address <= access_address;
                core_write_data <= access_data;
            end else if (new_read) begin
                read_seen <= read_synced;
                core_address <= access_address;
            end

            // Capture the addressed register and acknowledge
            if (read_pulse) begin
                read_holding <= register_read_data;
                acknowledge_toggle <= ~acknowledge_toggle;
            end
        end
    end

    assign register_write = write_pulse;
    assign register_read = read_pulse;
    assign register_address = core_address;
    assign register_write_data = core_write_data;

endmodule
