// Lane testbench

`timescale 1ns/1ps

module rxbuf_lane_tb;

  // Clocks
  // Half periods are odd whole picoseconds and the clocks start apart, so core
  // edges fall on odd picoseconds and fe and ring edges on even ones. No core
  // edge ever meets an fe or ring edge, which keeps every crossing exact.
  int core_half_ps = 471;
  int fe_half_ps = 2035;
  int ring_half_ps = 5000;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ps = int'(period_ns * 500.0);
      if (core_half_ps % 2 == 0)
        core_half_ps = core_half_ps + 1;
    end
  end

  initial forever begin
    #(core_half_ps * 0.001);
    core_clk = ~core_clk;
  end

  initial begin
    #0.001;
    forever begin
      #(fe_half_ps * 0.001);
      fe_clk = ~fe_clk;
    end
  end

  initial begin
    #0.002;
    forever begin
      #(ring_half_ps * 0.001);
      ring_clk = ~ring_clk;
    end
  end

  // Design inputs
  logic         core_rst_n = 1'b1;
  logic         fe_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic         fft_valid = 1'b0;
  logic [15:0]  fft_i = 16'd0;
  logic [15:0]  fft_q = 16'd0;
  logic         fft_sym_start = 1'b0;
  logic [3:0]   fft_sym_num = 4'd0;
  logic [1:0]   fft_slot_num = 2'd0;
  logic         fft_prb_start = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         cal_enable = 1'b0;
  logic         cal_symbol_valid = 1'b0;
  logic [1:0]   cal_symbol_slot = 2'd0;
  logic [3:0]   cal_symbol_number = 4'd0;
  logic         cal_capture = 1'b0;
  logic [1:0]   cal_ring_slot = 2'd0;
  logic         cal_next_capture = 1'b0;
  logic [8:0]   cal_prb_count = 9'd0;
  logic         rd_valid = 1'b0;
  logic         rd_pair = 1'b0;
  logic [255:0] rd_pair0_data = 256'd0;
  logic [255:0] rd_pair1_data = 256'd0;
  logic [1:0]   rd_slot = 2'd0;
  logic [3:0]   rd_symbol = 4'd0;
  logic [8:0]   rd_prb = 9'd0;
  logic         rd_last = 1'b0;

  // Design outputs
  wire [1:0]   scan_out;
  wire         skip_request;
  wire         demod_valid;
  wire [383:0] demod_data;
  wire [1:0]   demod_slot;
  wire [3:0]   demod_symbol;
  wire [8:0]   demod_prb;
  wire         demod_last;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         evt_start_valid;
  wire [1:0]   evt_start_slot;
  wire [3:0]   evt_start_symbol;
  wire         evt_end_valid;
  wire         evt_end_ok;
  wire [1:0]   evt_end_ring_slot;
  wire         wr_announce_valid;
  wire [1:0]   wr_announce_bank;
  wire [7:0]   wr_announce_row;
  wire         wr_valid;
  wire [1:0]   wr_bank;
  wire [7:0]   wr_row;
  wire [255:0] wr_data;

  rxbuf_lane dut (
    .core_clk          (core_clk),
    .fe_clk            (fe_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .fe_rst_n          (fe_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fft_valid         (fft_valid),
    .fft_i             (fft_i),
    .fft_q             (fft_q),
    .fft_sym_start     (fft_sym_start),
    .fft_sym_num       (fft_sym_num),
    .fft_slot_num      (fft_slot_num),
    .fft_prb_start     (fft_prb_start),
    .skip_request      (skip_request),
    .demod_valid       (demod_valid),
    .demod_data        (demod_data),
    .demod_slot        (demod_slot),
    .demod_symbol      (demod_symbol),
    .demod_prb         (demod_prb),
    .demod_last        (demod_last),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cal_enable        (cal_enable),
    .cal_symbol_valid  (cal_symbol_valid),
    .cal_symbol_slot   (cal_symbol_slot),
    .cal_symbol_number (cal_symbol_number),
    .cal_capture       (cal_capture),
    .cal_ring_slot     (cal_ring_slot),
    .cal_next_capture  (cal_next_capture),
    .cal_prb_count     (cal_prb_count),
    .evt_start_valid   (evt_start_valid),
    .evt_start_slot    (evt_start_slot),
    .evt_start_symbol  (evt_start_symbol),
    .evt_end_valid     (evt_end_valid),
    .evt_end_ok        (evt_end_ok),
    .evt_end_ring_slot (evt_end_ring_slot),
    .wr_announce_valid (wr_announce_valid),
    .wr_announce_bank  (wr_announce_bank),
    .wr_announce_row   (wr_announce_row),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .rd_valid          (rd_valid),
    .rd_pair           (rd_pair),
    .rd_pair0_data     (rd_pair0_data),
    .rd_pair1_data     (rd_pair1_data),
    .rd_slot           (rd_slot),
    .rd_symbol         (rd_symbol),
    .rd_prb            (rd_prb),
    .rd_last           (rd_last)
  );

  // Error reporting
  int errors = 0;
  int checks = 0;
  string test_name = "capture";

  function void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%0t MISMATCH %s", $realtime, message);
  endfunction

  // Repeatable random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1F2E3D4C;

  function int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  `include "rxbuf_lane_tb_model.svh"
  `include "rxbuf_lane_tb_drivers.svh"
  `include "rxbuf_lane_tb_tests.svh"

  // Run the selected tests
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
    void'($value$plusargs("test=%s", test_name));
    $display("lane bench: test %s, core half period %0d ps", test_name, core_half_ps);
    check_reference();
    reset_all();

    // Run each test named in +test, separated by commas
    begin
      string remaining;
      int cut;
      remaining = {test_name, ","};
      while (remaining.len() > 1) begin
        string name;
        cut = 0;
        while (remaining[cut] != ",")
          cut++;
        name = remaining.substr(0, cut - 1);
        remaining = remaining.substr(cut + 1, remaining.len() - 1);
        $display("lane bench: running %s", name);
        case (name)
          "capture":       test_capture();
          "decisions":     test_decisions();
          "prb_errors":    test_prb_errors();
          "counter_clear": test_counter_clear();
          "ring":          test_ring();
          "readback":      test_readback();
          "core_reset":    test_core_reset();
          "fe_reset":      test_fe_reset();
          "ring_reset":    test_ring_reset();
          "overflow":      test_overflow();
          "end_order":     test_end_order();
          "random":        test_random();
          "gate":          test_gate();
          default:         fail($sformatf("unknown test %s", name));
        endcase
      end
    end

    idle_cycles(200);
    $display("lane bench: %0d checks, %0d mismatches, %0d ring checks, %0d skip checks",
             checks, errors, ring_checks, skip_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000.0);
    $display("BENCH FAIL watchdog: test %s did not end within 400 us", test_name);
    $finish;
  end

endmodule
