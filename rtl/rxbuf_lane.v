// Antenna lane partition

module rxbuf_lane #(
    parameter EXPAND_RES_PER_CYCLE = 12
) (
    input          core_clk,
    input          fe_clk,
    input          ring_clk,
    input          core_rst_n,
    input          fe_rst_n,
    input          ring_rst_n,
    input          test_mode,
    input          scan_en,
    input  [1:0]   scan_in,
    output [1:0]   scan_out,

    input          fft_valid,
    input  [15:0]  fft_i,
    input  [15:0]  fft_q,
    input          fft_sym_start,
    input  [3:0]   fft_sym_num,
    input  [1:0]   fft_slot_num,
    input          fft_prb_start,
    output         skip_request,

    output         demod_valid,
    output [383:0] demod_data,
    output [1:0]   demod_slot,
    output [3:0]   demod_symbol,
    output [8:0]   demod_prb,
    output         demod_last,

    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    input          cal_enable,
    input          cal_symbol_valid,
    input  [1:0]   cal_symbol_slot,
    input  [3:0]   cal_symbol_number,
    input          cal_capture,
    input  [1:0]   cal_ring_slot,
    input          cal_next_capture,
    input  [8:0]   cal_prb_count,

    output         evt_start_valid,
    output [1:0]   evt_start_slot,
    output [3:0]   evt_start_symbol,
    output         evt_end_valid,
    output         evt_end_ok,
    output [1:0]   evt_end_ring_slot,

    output         wr_announce_valid,
    output [1:0]   wr_announce_bank,
    output [7:0]   wr_announce_row,
    output         wr_valid,
    output [1:0]   wr_bank,
    output [7:0]   wr_row,
    output [255:0] wr_data,

    input          rd_valid,
    input          rd_pair,
    input  [255:0] rd_pair0_data,
    input  [255:0] rd_pair1_data,
    input  [1:0]   rd_slot,
    input  [3:0]   rd_symbol,
    input  [8:0]   rd_prb,
    input          rd_last
);

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;

    wire unused_scan = ^{scan_in, scan_en};

    // Reset synchronizers
    wire core_reset_n;
    wire fe_reset_n;
    wire ring_reset_n;

    rxbuf_sync u_core_reset_sync (
        .clock    (core_clk),
        .clear_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (core_reset_n)
    );

    rxbuf_sync u_fe_reset_sync (
        .clock    (fe_clk),
        .clear_n  (fe_rst_n),
        .data_in  (1'b1),
        .data_out (fe_reset_n)
    );

    rxbuf_sync u_ring_reset_sync (
        .clock    (ring_clk),
        .clear_n  (ring_rst_n),
        .data_in  (1'b1),
        .data_out (ring_reset_n)
    );

    // Lane clock gate
    // The gate is held open in reset so that the gated flops see their reset.
    wire mark_reader_busy;
    wire compressor_busy;
    wire expander_busy;
    wire gate_enable = cal_enable | mark_reader_busy | compressor_busy | expander_busy | ~core_reset_n;
    wire gated_clock;

    rxbuf_clock_gate u_clock_gate (
        .clock       (core_clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clock (gated_clock)
    );

    // FFT input registers
    wire        input_valid;
    wire [15:0] input_i;
    wire [15:0] input_q;
    wire        input_symbol_start;
    wire [3:0]  input_symbol_number;
    wire [1:0]  input_slot_number;
    wire        input_prb_start;

    rxbuf_lane_input u_input (
        .clock            (fe_clk),
        .reset_n          (fe_reset_n),
        .fft_valid        (fft_valid),
        .fft_i            (fft_i),
        .fft_q            (fft_q),
        .fft_sym_start    (fft_sym_start),
        .fft_sym_num      (fft_sym_num),
        .fft_slot_num     (fft_slot_num),
        .fft_prb_start    (fft_prb_start),
        .re_valid         (input_valid),
        .re_i             (input_i),
        .re_q             (input_q),
        .re_symbol_start  (input_symbol_start),
        .re_symbol_number (input_symbol_number),
        .re_slot_number   (input_slot_number),
        .re_prb_start     (input_prb_start)
    );

    // Clock-crossing FIFO
    wire [39:0] fifo_write_data = {input_slot_number, input_symbol_number, input_symbol_start, input_prb_start, input_i, input_q};
    wire [39:0] fifo_read_data;
    wire        fifo_ready;
    wire        fifo_valid;
    wire        fifo_overflow;
    wire        fifo_pop;

    rxbuf_async_fifo #(
        .WIDTH (40)
    ) u_fifo (
        .write_clock   (fe_clk),
        .write_reset_n (fe_rst_n),
        .write_valid   (input_valid),
        .write_data    (fifo_write_data),
        .read_clock    (core_clk),
        .read_reset_n  (core_rst_n),
        .read_ready    (fifo_ready),
        .read_valid    (fifo_valid),
        .read_data     (fifo_read_data),
        .read_overflow (fifo_overflow),
        .read_pop      (fifo_pop)
    );

    // Mark reader
    wire        re_valid;
    wire [3:0]  re_index;
    wire [15:0] re_i;
    wire [15:0] re_q;
    wire [8:0]  re_prb;
    wire [1:0]  re_slot;
    wire [3:0]  re_symbol;
    wire [1:0]  re_ring_slot;
    wire        re_symbol_last;
    wire        symbol_written;
    wire [1:0]  symbol_written_ring_slot;
    wire        prb_error;
    wire        symbol_complete;

    rxbuf_mark_reader u_mark_reader (
        .clock                    (core_clk),
        .gated_clock              (gated_clock),
        .reset_n                  (core_reset_n),
        .fifo_ready               (fifo_ready),
        .fifo_valid               (fifo_valid),
        .fifo_i                   (fifo_read_data[31:16]),
        .fifo_q                   (fifo_read_data[15:0]),
        .fifo_symbol_start        (fifo_read_data[33]),
        .fifo_prb_start           (fifo_read_data[32]),
        .fifo_symbol_number       (fifo_read_data[37:34]),
        .fifo_slot_number         (fifo_read_data[39:38]),
        .fifo_overflow            (fifo_overflow),
        .fifo_pop                 (fifo_pop),
        .cal_symbol_valid         (cal_symbol_valid),
        .cal_symbol_slot          (cal_symbol_slot),
        .cal_symbol_number        (cal_symbol_number),
        .cal_capture              (cal_capture),
        .cal_ring_slot            (cal_ring_slot),
        .cal_prb_count            (cal_prb_count),
        .evt_start_valid          (evt_start_valid),
        .evt_start_slot           (evt_start_slot),
        .evt_start_symbol         (evt_start_symbol),
        .evt_end_valid            (evt_end_valid),
        .evt_end_ok               (evt_end_ok),
        .evt_end_ring_slot        (evt_end_ring_slot),
        .re_valid                 (re_valid),
        .re_index                 (re_index),
        .re_i                     (re_i),
        .re_q                     (re_q),
        .re_prb                   (re_prb),
        .re_slot                  (re_slot),
        .re_symbol                (re_symbol),
        .re_ring_slot             (re_ring_slot),
        .re_symbol_last           (re_symbol_last),
        .symbol_written           (symbol_written),
        .symbol_written_ring_slot (symbol_written_ring_slot),
        .prb_error                (prb_error),
        .symbol_complete          (symbol_complete),
        .busy                     (mark_reader_busy)
    );

    // Compressor and write port
    rxbuf_compressor u_compressor (
        .clock                    (gated_clock),
        .reset_n                  (core_reset_n),
        .re_valid                 (re_valid),
        .re_index                 (re_index),
        .re_i                     (re_i),
        .re_q                     (re_q),
        .re_prb                   (re_prb),
        .re_slot                  (re_slot),
        .re_symbol                (re_symbol),
        .re_ring_slot             (re_ring_slot),
        .re_symbol_last           (re_symbol_last),
        .wr_announce_valid        (wr_announce_valid),
        .wr_announce_bank         (wr_announce_bank),
        .wr_announce_row          (wr_announce_row),
        .wr_valid                 (wr_valid),
        .wr_bank                  (wr_bank),
        .wr_row                   (wr_row),
        .wr_data                  (wr_data),
        .symbol_written           (symbol_written),
        .symbol_written_ring_slot (symbol_written_ring_slot),
        .busy                     (compressor_busy)
    );

    // Read-back expander
    rxbuf_expander #(
        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
    ) u_expander (
        .clock         (gated_clock),
        .reset_n       (core_reset_n),
        .rd_valid      (rd_valid),
        .rd_pair       (rd_pair),
        .rd_pair0_data (rd_pair0_data),
        .rd_pair1_data (rd_pair1_data),
        .rd_slot       (rd_slot),
        .rd_symbol     (rd_symbol),
        .rd_prb        (rd_prb),
        .rd_last       (rd_last),
        .demod_valid   (demod_valid),
        .demod_data    (demod_data),
        .demod_slot    (demod_slot),
        .demod_symbol  (demod_symbol),
        .demod_prb     (demod_prb),
        .demod_last    (demod_last),
        .busy          (expander_busy)
    );

    // Skip request
    rxbuf_skip_request u_skip_request (
        .clock        (fe_clk),
        .reset_n      (fe_reset_n),
        .next_capture (cal_next_capture),
        .skip_request (skip_request)
    );

    // Lane registers and ring node
    wire       register_write;
    wire [7:0] register_address;
    wire [7:0] register_read_data;
    wire       unused_register_read;
    wire [7:0] unused_register_write_data;

    rxbuf_lane_registers u_registers (
        .clock              (core_clk),
        .reset_n            (core_reset_n),
        .prb_error          (prb_error),
        .symbol_complete    (symbol_complete),
        .register_write     (register_write),
        .register_address   (register_address),
        .register_read_data (register_read_data)
    );

    rxbuf_ring_node u_ring_node (
        .ring_clock          (ring_clk),
        .ring_reset_n        (ring_reset_n),
        .core_clock          (core_clk),
        .core_reset_n        (core_reset_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .register_write      (register_write),
        .register_read       (unused_register_read),
        .register_address    (register_address),
        .register_write_data (unused_register_write_data),
        .register_read_data  (register_read_data)
    );

    // Gated region activity
    always @(posedge core_clk) begin
        if (core_reset_n) begin
            assert (!(re_valid && !gate_enable));
            assert (!(rd_valid && !gate_enable));
            assert (!(demod_valid && !gate_enable));
        end
    end

endmodule
