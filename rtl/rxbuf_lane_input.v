// Lane FFT input registers

module rxbuf_lane_input (
    input             clock,
    input             reset_n,

    input             fft_valid,
    input      [15:0] fft_i,
    input      [15:0] fft_q,
    input             fft_sym_start,
    input      [3:0]  fft_sym_num,
    input      [1:0]  fft_slot_num,
    input             fft_prb_start,

    output reg        re_valid,
    output reg [15:0] re_i,
    output reg [15:0] re_q,
    output reg        re_symbol_start,
    output reg [3:0]  re_symbol_number,
    output reg [1:0]  re_slot_number,
    output reg        re_prb_start
);

    always @(posedge clock) begin
        if (!reset_n) begin
            re_valid <= 1'b0;
            re_i <= 16'd0;
            re_q <= 16'd0;
            re_symbol_start <= 1'b0;
            re_symbol_number <= 4'd0;
            re_slot_number <= 2'd0;
            re_prb_start <= 1'b0;
        end else begin
            re_valid <= fft_valid;
            re_i <= fft_i;
            re_q <= fft_q;
            re_symbol_start <= fft_sym_start;
            re_symbol_number <= fft_sym_num;
            re_slot_number <= fft_slot_num;
            re_prb_start <= fft_prb_start;
        end
    end

endmodule
