// Skip request to the front end

module rxbuf_skip_request (
    input      clock,
    input      reset_n,
    input      next_capture,
    output reg skip_request
);

    // Synchronize the skip level itself, so the cleared synchronizer reads as
    // no skip while it refills after reset.
    wire skip_wanted = ~next_capture;
    wire skip_synced;

    rxbuf_sync u_sync (
        .clock    (clock),
        .clear_n  (reset_n),
        .data_in  (skip_wanted),
        .data_out (skip_synced)
    );

    always @(posedge clock) begin
        if (!reset_n) begin
            skip_request <= 1'b0;
        end else begin
            skip_request <= skip_synced;
        end
    end

endmodule
