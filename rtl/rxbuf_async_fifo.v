// Lane clock-crossing FIFO

module rxbuf_async_fifo #(
    parameter WIDTH = 40
) (
    input              write_clock,
    input              write_reset_n,
    input              write_valid,
    input  [WIDTH-1:0] write_data,

    input              read_clock,
    input              read_reset_n,
    output             read_ready,
    output             read_valid,
    output [WIDTH-1:0] read_data,
    output             read_overflow,
    input              read_pop
);

    function [4:0] binary_to_gray(input [4:0] binary);
        binary_to_gray = binary ^ {1'b0, binary[4:1]};
    endfunction

    function [4:0] gray_to_binary(input [4:0] gray);
        integer bit_index;
        begin
            gray_to_binary[4] = gray[4];
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // Reset unit
    // Either raw reset clears both sides at once. The read side is released
    // only after the write side has left reset, because the write pointer it
    // samples is cleared by write-clock edges alone.
    wire unit_clear_n = write_reset_n & read_reset_n;
    wire write_side_n;
    wire read_side_n;

    rxbuf_sync u_write_reset_sync (
        .clock    (write_clock),
        .clear_n  (unit_clear_n),
        .data_in  (1'b1),
        .data_out (write_side_n)
    );

    rxbuf_sync u_read_reset_sync (
        .clock    (read_clock),
        .clear_n  (unit_clear_n),
        .data_in  (write_side_n),
        .data_out (read_side_n)
    );

    // Pointers
    reg  [4:0]     write_binary;
    reg  [4:0]     write_gray;
    reg  [4:0]     read_binary;
    reg  [4:0]     read_gray;

    // Write side
    reg  [WIDTH:0] memory [0:15];
    reg            overflow_pending;
    wire [4:0]     read_gray_synced;

    wire full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
    wire write_accept = write_side_n && write_valid && !full;
    wire [4:0] write_binary_next = write_binary + 5'd1;

    always @(posedge write_clock) begin
        if (!write_side_n) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            overflow_pending <= 1'b0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= binary_to_gray(write_binary_next);
            overflow_pending <= 1'b0;
        end else if (write_valid) begin
            overflow_pending <= 1'b1;
        end
    end

    // Mark the next stored entry when one was dropped on a full FIFO
    always @(posedge write_clock) begin
        if (write_accept) begin
            memory[write_binary[3:0]] <= {overflow_pending, write_data};
        end
    end

    rxbuf_sync #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clock    (write_clock),
        .clear_n  (write_side_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // Read side
    wire [4:0] write_gray_synced;

    wire memory_empty = read_gray == write_gray_synced;
    wire [4:0] read_binary_next = read_binary + 5'd1;

    rxbuf_sync #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clock    (read_clock),
        .clear_n  (read_side_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    always @(posedge read_clock) begin
        if (!read_side_n) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray <= binary_to_gray(read_binary_next);
        end
    end

    // Read the oldest entry in place
    // The entry stays put until it is popped, because the write side counts it
    // as taken until the read pointer passes the synchronizer. Its word was
    // written before the write pointer that shows it, so it has settled too.
    wire [WIDTH:0] head_entry = memory[read_binary[3:0]];

    assign read_ready = read_side_n;
    assign read_valid = read_side_n && !memory_empty;
    assign read_data = head_entry[WIDTH-1:0];
    assign read_overflow = head_entry[WIDTH];

    // Occupancy checks
    wire [4:0] write_occupancy = write_binary - gray_to_binary(read_gray_synced);
    wire [4:0] read_occupancy = gray_to_binary(write_gray_synced) - read_binary;

    always @(posedge write_clock) begin
        if (write_side_n) begin
            assert (write_occupancy <= 5'd16);
        end
    end

    always @(posedge read_clock) begin
        if (read_side_n) begin
            assert (read_occupancy <= 5'd16);
            assert (!(read_pop && memory_empty));
        end
    end

endmodule
