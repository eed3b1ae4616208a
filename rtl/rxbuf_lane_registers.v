// Lane status registers

module rxbuf_lane_registers (
    input            clock,
    input            reset_n,
    input            prb_error,
    input            symbol_complete,
    input            register_write,
    input      [7:0] register_address,
    output reg [7:0] register_read_data
);

    localparam [7:0] ADDRESS_PRB_ERRORS = 8'h00;
    localparam [7:0] ADDRESS_SYMBOLS_COMPLETE = 8'h01;

    reg [7:0] prb_errors;
    reg [7:0] symbols_complete;

    wire clear_prb_errors = register_write && register_address == ADDRESS_PRB_ERRORS;
    wire clear_symbols_complete = register_write && register_address == ADDRESS_SYMBOLS_COMPLETE;

    // Count, and clear on any write
    // An event in the cycle of the clear is counted after it.
    always @(posedge clock) begin
        if (!reset_n) begin
            prb_errors <= 8'd0;
            symbols_complete <= 8'd0;
        end else begin
            if (clear_prb_errors) begin
                prb_errors <= {7'd0, prb_error};
            end else if (prb_error && prb_errors != 8'hff) begin
                prb_errors <= prb_errors + 8'd1;
            end

            if (clear_symbols_complete) begin
                symbols_complete <= {7'd0, symbol_complete};
            end else if (symbol_complete) begin
                symbols_complete <= symbols_complete + 8'd1;
            end
        end
    end

    always @* begin
        case (register_address)
            ADDRESS_PRB_ERRORS: register_read_data = prb_errors;
            ADDRESS_SYMBOLS_COMPLETE: register_read_data = symbols_complete;
            default: register_read_data = 8'd0;
        endcase
    end

endmodule
