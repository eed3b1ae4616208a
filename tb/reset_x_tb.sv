// Reset from unknown state testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.9412ns;
  localparam realtime FE_PERIOD = 4.0691ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RESET_HOLD = 6 * RING_PERIOD + 1.3ns;
  localparam int RUN_CORE_CYCLES = 500;

  // Ports
  logic            core_clk = 1'b0;
  logic            fe_clk = 1'b0;
  logic            ring_clk = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            fe_rst_n = 1'b0;
  logic            ring_rst_n = 1'b0;

  wire  [3:0]      skip_request;
  wire             grant_ready;
  wire             demod_valid;
  wire  [1535:0]   demod_data;
  wire  [1:0]      demod_slot;
  wire  [3:0]      demod_symbol;
  wire  [8:0]      demod_prb;
  wire             demod_last;
  wire             ring_out_valid;
  wire  [7:0]      ring_out_data;
  wire  [9:0]      scan_out;

  rxbuf dut (
    .core_clk           (core_clk),
    .fe_clk             (fe_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (1'b0),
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
    .skip_request       (skip_request),
    .grant_valid        (1'b0),
    .grant_ready        (grant_ready),
    .grant_slot         (2'd0),
    .grant_slot_offset  (2'd0),
    .grant_start_symbol (4'd0),
    .grant_length       (4'd0),
    .grant_prb_start    (9'd0),
    .grant_prb_count    (9'd0),
    .demod_valid        (demod_valid),
    .demod_data         (demod_data),
    .demod_slot         (demod_slot),
    .demod_symbol       (demod_symbol),
    .demod_prb          (demod_prb),
    .demod_last         (demod_last),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (10'd0),
    .scan_out           (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FE_PERIOD / 2) fe_clk = ~fe_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Control outputs, sampled in the middle of their own clock's cycle
  // demod_data carries a PRB only while demod_valid is high, and scan_out
  // carries chain data only with test_mode high, so both are counted and
  // reported but not judged.
  typedef enum int {CORE, FE, RING} domain_t;
  localparam int CONTROLS = 9;
  string   control_name [CONTROLS] = '{"grant_ready", "demod_valid", "demod_last", "demod_slot",
                                       "demod_symbol", "demod_prb", "skip_request",
                                       "ring_out_valid", "ring_out_data"};
  domain_t control_domain [CONTROLS] = '{CORE, CORE, CORE, CORE, CORE, CORE, FE, RING, RING};
  int      samples [CONTROLS];
  int      unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  bit      released = 1'b0;

  function automatic logic [15:0] control_value(int index);
    case (index)
      0: return 16'(grant_ready);
      1: return 16'(demod_valid);
      2: return 16'(demod_last);
      3: return 16'(demod_slot);
      4: return 16'(demod_symbol);
      5: return 16'(demod_prb);
      6: return 16'(skip_request);
      7: return 16'(ring_out_valid);
      default: return 16'(ring_out_data);
    endcase
  endfunction

  function automatic void sample(domain_t domain);
    if (!released)
      return;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_domain[index] != domain)
        continue;
      samples[index]++;
      if ($isunknown(control_value(index))) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("reset x: %s is %b at %0.3f ns", control_name[index], control_value(index), $realtime);
        end
        unknown_samples[index]++;
      end
    end
  endfunction

  always @(negedge core_clk) sample(CORE);
  always @(negedge fe_clk) sample(FE);
  always @(negedge ring_clk) sample(RING);

  initial begin
    int passed;
    int failed;

    // Hold every reset from the start
    $display("reset x: resets held for %0.1f ns from an unknown state", RESET_HOLD);
    #(RESET_HOLD);

    // Check the outputs that reset clears at once
    passed = 0;
    failed = 0;
    if (grant_ready !== 1'b0 || demod_valid !== 1'b0 || ring_out_valid !== 1'b0 || skip_request !== 4'd0) begin
      $error("reset x: in reset grant_ready %b demod_valid %b ring_out_valid %b skip_request %b, all low expected",
             grant_ready, demod_valid, ring_out_valid, skip_request);
      failed++;
    end else begin
      $display("reset x: in reset grant_ready, demod_valid, ring_out_valid and skip_request are low");
      passed++;
    end

    // Release and run
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("reset x: resets released at %0.3f ns", $realtime);
    for (int cycle = 1; cycle <= RUN_CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 0)
        $display("reset x: %0d core cycles after release", cycle);
    end
    #(RING_PERIOD);

    // Report each control output
    for (int index = 0; index < CONTROLS; index++) begin
      if (samples[index] == 0 || unknown_samples[index] != 0) begin
        $error("reset x: %s unknown in %0d of %0d samples, first at %0.3f ns", control_name[index],
               unknown_samples[index], samples[index], first_unknown[index]);
        failed++;
      end else begin
        $display("reset x: %s known in all %0d samples, now %0h", control_name[index], samples[index],
                 control_value(index));
        passed++;
      end
    end

    // Report the data outputs
    $display("reset x: demod_data has %0d unknown bits of 1536, scan_out %0d of 10",
             $countbits(demod_data, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
    $display("reset_x: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RESET_HOLD + RUN_CORE_CYCLES * CORE_PERIOD + 10 * RING_PERIOD);
    $fatal(1, "reset x: time-out");
  end

endmodule
