// Bank arbiter

module rxbuf_bank_arbiter (
    input        clock,
    input        reset_n,
    input        write_request,
    input  [7:0] write_row,
    input        read_request,
    input  [7:0] read_row,
    output       sram_enable,
    output       sram_write,
    output [7:0] sram_address,
    output       read_issued
);

    reg       enable_q;
    reg       write_q;
    reg       read_q;
    reg [7:0] address_q;

    // Register the access, capture write first
    always @(posedge clock) begin
        if (!reset_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            address_q <= 8'd0;
        end else begin
            enable_q <= write_request | read_request;
            write_q <= write_request;
            read_q <= read_request & ~write_request;
            if (write_request) begin
                address_q <= write_row;
            end else if (read_request) begin
                address_q <= read_row;
            end
        end
    end

    assign sram_enable = enable_q & reset_n;
    assign sram_write = write_q;
    assign sram_address = address_q;
    assign read_issued = read_q;

    // The stream controller holds back every read of an announced bank
    property no_collision;
        @(posedge clock) disable iff (!reset_n)
        !(write_request && read_request);
    endproperty

    assert property (no_collision);

endmodule
