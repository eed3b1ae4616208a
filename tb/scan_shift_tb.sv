// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam realtime SCAN_PERIOD = 10.0ns;
  localparam int MIN_COMPARED = 64;

  // Ports
  logic            core_clk = 1'b0;
  logic            fe_clk = 1'b0;
  logic            ring_clk = 1'b0;
  logic            scan_clk = 1'b0;
  logic            core_rst_n = 1'b1;
  logic            fe_rst_n = 1'b1;
  logic            ring_rst_n = 1'b1;
  logic            test_mode = 1'b1;
  logic            scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  rxbuf dut (
    .core_clk           (core_clk),
    .fe_clk             (fe_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .fe_rst_n           (fe_rst_n),
    .ring_rst_n         (ring_rst_n),
    .fft_valid          (4'd0),
    .fft_i              (64'd0),
    .fft_q              (64'd0),
    .fft_sym_start      (4'd0),
    .fft_sym_num        (16'd0),
    .fft_slot_num       (8'd0),
    .fft_prb_start      (4'd0),
    .skip_request       (),
    .grant_valid        (1'b0),
    .grant_ready        (),
    .grant_slot         (2'd0),
    .grant_slot_offset  (2'd0),
    .grant_start_symbol (4'd0),
    .grant_length       (4'd0),
    .grant_prb_start    (9'd0),
    .grant_prb_count    (9'd0),
    .demod_valid        (),
    .demod_data         (),
    .demod_slot         (),
    .demod_symbol       (),
    .demod_prb          (),
    .demod_last         (),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'd0),
    .ring_out_valid     (),
    .ring_out_data      (),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Expected chains
  int chains;
  int shift_cycles;
  int flush_cycles;
  int traced_length [CHAINS];
  int traced_inverted [CHAINS];

  // Streams, one bit a cycle
  bit   stream_in [CHAINS][];
  logic stream_out [CHAINS][];

  function automatic int plusarg(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // Find the delay at which the output repeats the pattern
  function automatic void measure(int chain, output int delay, output int inverted);
    delay = -1;
    inverted = -1;
    for (int candidate = 0; candidate <= shift_cycles - MIN_COMPARED && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit match = 1'b1;
        for (int cycle = candidate; cycle < shift_cycles; cycle++) begin
          if (stream_out[chain][cycle] !== (stream_in[chain][cycle - candidate] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          delay = candidate;
          inverted = polarity;
        end
      end
    end
  endfunction

  // Check a stretch of the stream at a known delay
  function automatic bit stretch_matches(int chain, int delay, int inverted, int first, int last);
    if (delay < 0 || first + delay > last)
      return 1'b0;
    for (int cycle = first + delay; cycle < last; cycle++)
      if (stream_out[chain][cycle] !== (stream_in[chain][cycle - delay] ^ inverted[0]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity_name(int inverted);
    if (inverted < 0)
      return "unknown";
    return inverted ? "inverting" : "non-inverting";
  endfunction

  initial begin
    int total;
    int passed;
    int failed;
    int unsigned lfsr [CHAINS];

    chains = plusarg("chains", CHAINS);
    shift_cycles = plusarg("shift_cycles", 0);
    flush_cycles = plusarg("flush_cycles", 0);
    if (chains != CHAINS || shift_cycles < MIN_COMPARED || flush_cycles < 1)
      $fatal(1, "scan shift: plusargs chains, shift_cycles and flush_cycles are missing or wrong");
    foreach (traced_length[chain]) begin
      traced_length[chain] = plusarg($sformatf("length%0d", chain), -2);
      traced_inverted[chain] = plusarg($sformatf("inverted%0d", chain), 0);
      if (traced_length[chain] == -2)
        $fatal(1, "scan shift: no traced length for chain %0d", chain);
    end
    total = shift_cycles + 2 * flush_cycles;
    $display("scan shift: %0d chains, %0d pattern cycles, %0d cycles of each flush",
             chains, shift_cycles, flush_cycles);

    // Make the streams
    foreach (stream_in[chain]) begin
      stream_in[chain] = new[total];
      stream_out[chain] = new[total];
      lfsr[chain] = 32'hACE1_0001 + 32'h0101_0F3B * chain;
      for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < shift_cycles) begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          stream_in[chain][cycle] = lfsr[chain][0];
        end else begin
          stream_in[chain][cycle] = cycle < shift_cycles + flush_cycles;
        end
      end
    end

    // Shift every chain at once
    // Drive each bit in the low phase and sample a quarter period later,
    // so that a chain of length L shows input bit t at cycle t + L.
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_in[chain][cycle];
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        stream_out[chain][cycle] = scan_out[chain];
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      if (cycle == shift_cycles - 1)
        $display("scan shift: pattern done at cycle %0d", cycle + 1);
      else if (cycle == shift_cycles + flush_cycles - 1)
        $display("scan shift: flush of ones done at cycle %0d", cycle + 1);
      else if ((cycle + 1) % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle + 1, total);
    end
    $display("scan shift: flush of zeros done at cycle %0d", total);

    // Judge each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      bit shift_ok;
      bit ones_ok;
      bit zeros_ok;
      measure(chain, delay, inverted);
      shift_ok = delay >= 0 && delay == traced_length[chain] && inverted == traced_inverted[chain];
      ones_ok = stretch_matches(chain, delay, inverted, shift_cycles, shift_cycles + flush_cycles);
      zeros_ok = stretch_matches(chain, delay, inverted, shift_cycles + flush_cycles, total);
      $display("scan shift: chain %0d traced %0d %s measured %0d %s shift %s ones %s zeros %s",
               chain, traced_length[chain], polarity_name(traced_length[chain] < 0 ? -1 : traced_inverted[chain]),
               delay, polarity_name(inverted),
               shift_ok ? "pass" : "fail", ones_ok ? "pass" : "fail", zeros_ok ? "pass" : "fail");
      if (shift_ok && ones_ok && zeros_ok) begin
        passed++;
      end else begin
        failed++;
        $error("scan shift: chain %0d failed", chain);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ns;
    #((shift_cycles + 2 * flush_cycles + 10) * SCAN_PERIOD);
    $fatal(1, "scan shift: time-out");
  end

endmodule
