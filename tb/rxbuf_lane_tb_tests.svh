// Lane testbench tests

  // Publish a capture decision, queue the symbol and wait for its start
  task automatic capture_symbol(int slot, int symbol, int count_input, int ring_slot, int prbs, int gap);
    int t;
    publish(slot, symbol, 1, ring_slot, count_input);
    queue_symbol(slot, symbol, prbs, gap);
    wait_start(t);
  endtask

  task automatic report(string what);
    $display("lane bench: %s done at %0t, %0d starts, %0d ends (%0d failed), %0d writes, %0d mismatches",
             what, $realtime, starts_seen, ends_seen, ends_failed, writes_seen, errors);
  endtask

  // Wait for the model to find k of the next symbol start, and return h
  task automatic wait_start_arrival(output int h);
    int guard = 0;
    h = -1;
    while (h < 0 && guard < 10000) begin
      foreach (fifo[n])
        if (fifo[n].start && fifo[n].arrival >= 0 && h < 0)
          h = fifo[n].arrival;
      if (h < 0)
        core_step();
      guard++;
    end
  endtask

  task automatic test_capture();
    capture_symbol(1, 3, 1, 0, 1, 20);
    capture_symbol(2, 4, 2, 1, 2, 20);
    capture_symbol(3, 5, 5, 2, 5, 20);
    wait_fe_idle();
    report("short symbols");

    sparse = 30;
    capture_symbol(0, 13, 7, 1, 7, 20);
    capture_symbol(0, 0, 4, 0, 4, 20);
    sparse = 0;
    wait_fe_idle();
    report("sparse symbols");

    // A count of 0 acts as 273, and so does one above 273
    capture_symbol(1, 7, 0, 2, 273, 30);
    wait_fe_idle();
    report("full symbol");
    capture_symbol(2, 8, 300, 0, 6, 4);
    capture_symbol(2, 9, 2, 1, 2, 30);
    wait_fe_idle();
    report("count above 273");
    expect_register(8'h01, 7, "symbols_complete");
    expect_register(8'h00, 0, "prb_errors");
  endtask

  task automatic test_decisions();
    int t;
    int h;

    // No decision at all: discarded at t+17
    queue_symbol(0, 1, 2, 30);
    wait_fe_idle();
    report("no decision");

    // Skip decision
    publish(0, 2, 0, 1, 2);
    queue_symbol(0, 2, 2, 30);
    wait_fe_idle();
    report("skip decision");

    // Slot or symbol alone matching is no match
    publish(1, 3, 1, 1, 2);
    queue_symbol(2, 3, 2, 30);
    wait_fe_idle();
    queue_symbol(1, 4, 2, 30);
    wait_fe_idle();
    report("partial matches");

    // First sampled at t+16: captured at t+17
    publish(3, 0, 1, 0, 2);
    queue_symbol(3, 1, 2, 40);
    wait_start(t);
    idle_cycles(15);
    publish(3, 1, 1, 2, 2);
    wait_fe_idle();
    if (window_match_edge != t + 17)
      fail($sformatf("decision sampled at t+16 matched at %0d, expected t+17 = %0d", window_match_edge, t + 17));
    report("decision at t+16");

    // First sampled at t+17: too late, discarded
    publish(3, 0, 1, 0, 2);
    queue_symbol(3, 2, 2, 40);
    wait_start(t);
    idle_cycles(16);
    publish(3, 2, 1, 2, 2);
    wait_fe_idle();
    report("decision at t+17");

    // Sampled at t-1 only, replaced at t: still captured at t
    publish(2, 0, 1, 0, 2);
    queue_symbol(2, 5, 2, 40);
    wait_start_arrival(h);
    while (core_edge < h - 1)
      core_step();
    publish(2, 5, 1, 1, 2);
    core_step();
    publish(2, 6, 0, 0, 1);
    wait_fe_idle();
    report("decision at t-1 only");

    // Sampled at t-2 only, replaced at t-1: no match
    publish(2, 0, 1, 0, 2);
    queue_symbol(2, 7, 2, 40);
    wait_start_arrival(h);
    while (core_edge < h - 2)
      core_step();
    publish(2, 7, 1, 1, 2);
    core_step();
    publish(2, 6, 0, 0, 1);
    wait_fe_idle();
    report("decision at t-2 only");

    // A used decision stays: the same numbers match again
    capture_symbol(1, 9, 2, 2, 2, 30);
    wait_fe_idle();
    queue_symbol(1, 9, 2, 30);
    wait_fe_idle();
    queue_symbol(1, 9, 2, 30);
    wait_fe_idle();
    queue_symbol(1, 10, 2, 30);
    wait_fe_idle();
    report("used decision");

    // Later decisions do not change a capture in progress
    capture_symbol(0, 11, 3, 1, 3, 30);
    idle_cycles(3);
    publish(3, 12, 0, 2, 1);
    wait_fe_idle();
    report("decision change in capture");
    expect_register(8'h01, 6, "symbols_complete");
  endtask

  task automatic test_prb_errors();
    // REs before the first symbol start are not counted
    queue_prb_starts(5);
    queue_idle(20);
    wait_fe_idle();

    // A long PRB counts once and the symbol completes
    long_prb = 1;
    extra_res = 3;
    capture_symbol(0, 1, 4, 0, 4, 30);
    wait_fe_idle();
    long_prb = 3;
    extra_res = 2;
    capture_symbol(0, 2, 4, 1, 4, 30);
    wait_fe_idle();
    long_prb = -1;
    report("long PRBs");

    // PRBs past P count once each
    capture_symbol(0, 3, 4, 2, 7, 30);
    wait_fe_idle();
    report("PRBs past P");

    // A short PRB counts and fails the symbol
    short_prb = 2;
    short_length = 6;
    capture_symbol(0, 4, 4, 0, 4, 30);
    wait_fe_idle();
    report("short PRB");

    // A start before PRB P-1 is complete fails the symbol
    short_prb = 1;
    short_length = 5;
    capture_symbol(1, 5, 4, 1, 2, 0);
    short_prb = -1;
    capture_symbol(1, 6, 4, 2, 2, 0);
    capture_symbol(1, 7, 2, 0, 2, 30);
    wait_fe_idle();
    report("early starts");

    // Errors in a skipped symbol are not counted
    short_prb = 0;
    short_length = 3;
    publish(2, 0, 0, 0, 4);
    queue_symbol(2, 0, 4, 30);
    wait_fe_idle();
    short_prb = -1;
    report("skipped symbol");
    expect_register(8'h00, 7, "prb_errors");
    expect_register(8'h01, 4, "symbols_complete");

    // prb_errors saturates at 255
    capture_symbol(3, 1, 1, 1, 1, 0);
    queue_prb_starts(300);
    queue_idle(30);
    wait_fe_idle();
    expect_register(8'h00, 255, "saturated prb_errors");
    write_register(8'h00, 8'h5A);
    wait_ring_idle();
    expect_register(8'h00, 0, "cleared prb_errors");

    // symbols_complete wraps at 256, with one decision for all symbols
    capture_symbol(3, 2, 1, 2, 1, 0);
    repeat (256)
      queue_symbol(3, 2, 1, 0);
    queue_idle(30);
    wait_fe_idle();
    expect_register(8'h01, (5 + 257) % 256, "wrapped symbols_complete");
    report("counters");
  endtask

  // Clear a counter in the edge of a PRB error, at the specified instants
  task automatic test_counter_clear();
    int trial = 0;
    int collisions_before;
    capture_symbol(1, 1, 1, 0, 1, 0);
    while (clear_collisions < 3 && trial < 40) begin
      collisions_before = clear_collisions;
      queue_symbol(1, 1, 1, 0);
      queue_prb_starts(24);
      queue_idle(30);
      idle_cycles(40 + random_range(0, 30));
      write_register(8'h00, 8'hFF);
      wait_fe_idle();
      wait_ring_idle();
      if (clear_collisions != collisions_before) begin
        int value;
        int expected = prb_errors;
        read_register(8'h00, value);
        $display("lane bench: trial %0d, clear took effect at edge %0d with a PRB error in the same edge: prb_errors reads %0d, expected %0d",
                 trial, last_write_effect, value, expected);
        if (value != expected)
          fail($sformatf("counter event in the clear's edge: prb_errors reads %0d, expected %0d", value, expected));
      end
      write_register(8'h00, 8'h00);
      wait_ring_idle();
      trial++;
    end
    $display("lane bench: %0d trials, %0d with the error in the clear's edge", trial, clear_collisions);
    if (clear_collisions == 0)
      fail("no trial placed a PRB error in the edge of the clear");
  endtask

  // Ring traffic of every kind through the lane's node
  task automatic test_ring();
    int last_read = -100;
    int position = 0;
    long_prb = 0;
    extra_res = 2;
    publish(0, 5, 1, 0, 3);
    for (int n = 0; n < 6; n++)
      queue_symbol(0, 5, 3, 0);
    long_prb = -1;

    for (int frame = 0; frame < 160; frame++) begin
      int kind = random_range(0, 9);
      int hop = random_range(0, 3) == 0 ? random_range(1, 7) : 0;
      bit write = random_range(0, 2) == 0;
      logic [7:0] address = random_range(0, 3) == 0 ? 8'(random_next()) : 8'(random_range(0, 1));
      ring_beat_t beat;
      beat.valid = 1;
      // A read of this node must come 8 ring cycles after the last one
      if (hop == 0 && !write && position - last_read < 9) begin
        queue_ring_idle(9 - (position - last_read));
        position = position + 9 - (position - last_read);
      end
      beat.data = {1'(random_next()), write, 3'(random_next()), 3'(hop)};
      ring_queue.push_back(beat);
      position++;
      if (kind == 0) begin
        // Frame cut short after its header
        queue_ring_idle(1);
        position++;
        continue;
      end
      beat.data = address;
      ring_queue.push_back(beat);
      position++;
      if (hop == 0 && !write)
        last_read = position - 1;
      if (kind == 1) begin
        queue_ring_idle(1);
        position++;
        continue;
      end
      beat.data = 8'(random_next());
      ring_queue.push_back(beat);
      position++;
      if (random_range(0, 2) == 0) begin
        int gap = random_range(1, 3);
        queue_ring_idle(gap);
        position += gap;
      end
    end
    wait_ring_idle();
    wait_fe_idle();
    report("ring traffic");

    // A read right after a write to the same node sees the written value
    write_register(8'h01, 8'h00);
    queue_frame(0, 0, 8'h01, 8'h00);
    queue_ring_idle(10);
    queue_frame(0, 0, 8'h01, 8'h00);
    queue_ring_idle(10);
    wait_ring_idle();
    if (last_return != 8'h00)
      fail($sformatf("read after write returns %0d, expected 0", last_return));
    expect_register(8'h05, 0, "unlisted address");
    $display("lane bench: %0d read returns checked", returns_seen);
  endtask

  task automatic test_readback();
    logic [255:0] word;
    random_enable = 0;
    cal_enable = 0;
    idle_cycles(10);

    // Single reads with the gate closed
    for (int n = 0; n < 20; n++) begin
      drive_read(random_word(), random_range(0, 1), random_range(0, 3), random_range(0, 13),
                 random_range(0, 511), random_range(0, 1));
      core_step();
      rd_valid = 0;
      idle_cycles(random_range(0, 6));
    end
    report("single reads");

    // Back-to-back bursts
    for (int burst = 0; burst < 12; burst++) begin
      int length = random_range(2, 12);
      for (int n = 0; n < length; n++) begin
        word = random_word();
        if (random_range(0, 3) == 0) begin
          // Extreme mantissas at exponent 7
          word[218:216] = 3'd7;
          for (int r = 0; r < 24; r++)
            word[9 * r +: 9] = random_range(0, 1) ? 9'h100 : 9'h0FF;
        end
        drive_read(word, random_range(0, 1), random_range(0, 3), random_range(0, 13),
                   n, n == length - 1);
        core_step();
      end
      rd_valid = 0;
      idle_cycles(random_range(1, 5));
    end
    report("read bursts");

    // Reads beside a capture
    random_enable = 1;
    capture_symbol(2, 3, 3, 1, 3, 30);
    for (int n = 0; n < 150; n++) begin
      if (random_range(0, 2) == 0) begin
        drive_read(random_word(), random_range(0, 1), 2, 3, n, 0);
      end else begin
        rd_valid = 0;
      end
      core_step();
    end
    rd_valid = 0;
    wait_fe_idle();
    report("reads beside a capture");
  endtask

  task automatic test_core_reset();
    int value;
    // Leave counters and a captured read value behind
    long_prb = 0;
    capture_symbol(1, 2, 2, 1, 2, 30);
    long_prb = -1;
    wait_fe_idle();
    expect_register(8'h01, 1, "symbols_complete");
    queue_frame(0, 0, 8'h00, 8'h00);
    queue_ring_idle(10);
    wait_ring_idle();

    // Reset in the middle of a capture, while a PRB is being rounded, and a read burst
    capture_symbol(1, 3, 4, 2, 4, 30);
    idle_cycles(60);
    while (bank_row_at.size() == 0)
      core_step();
    idle_cycles(1);
    for (int n = 0; n < 3; n++) begin
      drive_read(random_word(), 0, 1, 3, n, 0);
      core_step();
    end
    fe_queue.delete();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 0;
    cal_symbol_valid = 0;
    rd_valid = 0;
    // Frames for this node pass untouched while its core side is in reset
    queue_frame(0, 0, 8'h00, 8'h00);
    queue_frame(1, 0, 8'h01, 8'h00);
    repeat (8) @(posedge ring_clk);
    #0.2;
    core_rst_n = 1;
    repeat (6) @(posedge ring_clk);
    idle_cycles(20);
    report("core reset");

    // The captured read value survives, the counters do not
    queue_frame(0, 0, 8'h01, 8'h00);
    queue_ring_idle(10);
    wait_ring_idle();
    $display("lane bench: first read after core reset returns %0d", last_return);
    expect_register(8'h00, 0, "prb_errors after core reset");
    expect_register(8'h01, 0, "symbols_complete after core reset");

    // The held decision is gone: a start with the old numbers is discarded
    queue_symbol(1, 3, 2, 30);
    wait_fe_idle();
    capture_symbol(1, 4, 2, 0, 2, 30);
    wait_fe_idle();
    report("after core reset");
  endtask

  task automatic test_fe_reset();
    int t;
    // Reset in an open symbol
    capture_symbol(0, 1, 4, 0, 4, 30);
    idle_cycles(100);
    fe_queue.delete();
    pulse_fe_reset(12);
    idle_cycles(40);
    report("fe reset in a capture");

    // Reset while a start waits for its decision
    publish(0, 0, 1, 0, 2);
    queue_symbol(0, 2, 2, 30);
    wait_start(t);
    idle_cycles(5);
    fe_queue.delete();
    pulse_fe_reset(6);
    idle_cycles(40);
    report("fe reset in a wait");

    // Reset in a skipped symbol, then capture again
    publish(0, 3, 0, 0, 2);
    queue_symbol(0, 3, 4, 30);
    idle_cycles(80);
    fe_queue.delete();
    pulse_fe_reset(30);
    capture_symbol(0, 4, 2, 1, 2, 30);
    wait_fe_idle();
    expect_register(8'h00, 0, "prb_errors");
    expect_register(8'h01, 1, "symbols_complete");
    report("after fe reset");
  endtask

  // Ring reset against a write still crossing to the core side
  task automatic ring_reset_trial(int offset, bit kept);
    int value;
    int count_before;
    // Count a few errors to have something to clear
    capture_symbol(2, 1, 1, 0, 1, 0);
    queue_prb_starts(3 + random_range(0, 3));
    queue_idle(30);
    wait_fe_idle();
    count_before = prb_errors;
    last_write_k = -1;
    write_register(8'h00, 8'h00);
    while (last_write_k < 0)
      core_step();
    while (core_edge < last_write_k + offset) begin
      @(posedge core_clk);
      #0.05;
    end
    #0.15;
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1;
    ring_queue.delete();
    repeat (5) @(posedge ring_clk);
    idle_cycles(2);
    read_register(8'h00, value);
    $display("lane bench: ring reset after edge k+%0d: prb_errors %0d before, reads %0d (write %s)",
             offset, count_before, value, kept ? "kept" : "cancelled");
    if (value != (kept ? 0 : count_before))
      fail($sformatf("ring reset after edge k+%0d: prb_errors reads %0d, expected %0d", offset, value, kept ? 0 : count_before));
  endtask

  task automatic test_ring_reset();
    int value;
    // Reset in the middle of traffic
    capture_symbol(2, 0, 2, 0, 2, 30);
    wait_fe_idle();
    queue_frame(0, 0, 8'h01, 8'h00);
    queue_ring_idle(10);
    wait_ring_idle();
    for (int n = 0; n < 6; n++)
      queue_frame(random_range(0, 1), random_range(1, 7), 8'(random_next()), 8'(random_next()));
    repeat (5) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 0;
    ring_queue.delete();
    repeat (3) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    queue_frame(0, 0, 8'h01, 8'h00);
    queue_ring_idle(10);
    wait_ring_idle();
    if (last_return != 0)
      fail($sformatf("first read after ring reset returns %0d, expected 0", last_return));
    expect_register(8'h01, 1, "symbols_complete after ring reset");
    report("ring reset");

    ring_reset_trial(0, 0);
    ring_reset_trial(1, 0);
    ring_reset_trial(2, 1);
    ring_reset_trial(3, 1);
    report("ring reset against a write");
  endtask

  // A slow core clock lets the FIFO fill
  task automatic test_overflow();
    int writes_before;
    int ends_before;
    int failed_before;
    int saved_half = core_half_ps;
    int values_i[12];
    int values_q[12];
    capture_symbol(3, 3, 3, 1, 3, 30);
    wait_fe_idle();
    expect_register(8'h00, 0, "prb_errors");

    publish(3, 4, 1, 2, 3);
    idle_cycles(4);
    loose = 1;
    writes_before = design_writes;
    ends_before = design_ends;
    failed_before = design_failed_ends;
    design_words.delete();
    fe_sent.delete();
    @(posedge core_clk);
    core_half_ps = 9999;
    queue_symbol(3, 4, 3, 0);
    while (fe_queue.size() > 0)
      @(posedge core_clk);
    repeat (60) @(posedge core_clk);
    core_half_ps = saved_half;
    idle_cycles(100);
    $display("lane bench: overflow gave %0d writes and %0d ends (%0d failed)", design_writes - writes_before,
             design_ends - ends_before, design_failed_ends - failed_before);
    if (design_ends - ends_before != 1 || design_failed_ends - failed_before != 1)
      fail("overflow: expected exactly one failed end");
    if (design_writes - writes_before >= 3)
      fail("overflow: the symbol wrote all its PRBs");

    // Every word written before the failure is its PRB's compressed word
    foreach (design_words[n]) begin
      int p = int'(design_words[n][228:220]);
      if (p != n || fe_sent.size() < 12 * (p + 1)) begin
        fail($sformatf("overflow: write %0d carries PRB %0d", n, p));
        continue;
      end
      for (int r = 0; r < 12; r++) begin
        values_i[r] = int'($signed(fe_sent[12 * p + r].value_i));
        values_q[r] = int'($signed(fe_sent[12 * p + r].value_q));
      end
      if (design_words[n] !== compress(3, 4, p, values_i, values_q))
        fail($sformatf("overflow: PRB %0d word %h", p, design_words[n]));
    end
    expect_register(8'h00, 0, "prb_errors after overflow");
    pulse_core_reset(3);
    loose = 0;
    capture_symbol(3, 5, 2, 0, 2, 30);
    wait_fe_idle();
    report("after overflow");
  endtask

  // A failure and a completion due in one cycle
  task automatic test_end_order();
    int trial = 0;
    capture_symbol(2, 2, 1, 1, 1, 0);
    while (end_order_cases < 3 && trial < 40) begin
      int gap = trial % 4;
      int length = 1 + (trial / 4) % 4;
      queue_symbol(2, 2, 1, gap);
      short_prb = 0;
      short_length = length;
      queue_symbol(2, 2, 2, 0);
      short_prb = -1;
      queue_idle(20);
      wait_fe_idle();
      trial++;
    end
    $display("lane bench: %0d trials, %0d with a failure and a completion in one cycle", trial, end_order_cases);
    if (end_order_cases == 0)
      fail("no trial placed a failure and a completion in one cycle");
  endtask

  task automatic test_random();
    for (int n = 0; n < 40; n++) begin
      int slot = random_range(0, 3);
      int symbol = random_range(0, 13);
      int count = random_range(1, 5);
      int kind = random_range(0, 5);
      int t;
      short_prb = random_range(0, 5) == 0 ? random_range(0, count - 1) : -1;
      short_length = random_range(1, 11);
      long_prb = random_range(0, 4) == 0 ? random_range(0, count) : -1;
      extra_res = random_range(1, 4);
      sparse = random_range(0, 1) * 20;
      if (kind <= 2)
        publish(slot, symbol, kind != 2, random_range(0, 2), count);
      queue_symbol(slot, symbol, count + random_range(0, 1), random_range(12, 20));
      if (kind == 3) begin
        wait_start(t);
        idle_cycles(random_range(0, 18));
        publish(slot, symbol, 1, random_range(0, 2), count);
      end
      if (random_range(0, 2) == 0)
        queue_frame(random_range(0, 1), random_range(0, 4), 8'(random_range(0, 2)), 8'(random_next()));
      while (fe_queue.size() > 0) begin
        if (random_range(0, 4) == 0)
          drive_read(random_word(), random_range(0, 1), random_range(0, 3), random_range(0, 13),
                     random_range(0, 272), random_range(0, 1));
        else
          rd_valid = 0;
        core_step();
      end
      rd_valid = 0;
      wait_ring_idle();
    end
    short_prb = -1;
    long_prb = -1;
    sparse = 0;
    wait_fe_idle();
    report("random symbols");
  endtask

  // Skipped symbols, reads and captures with cal_enable low, for the gate check
  task automatic test_gate();
    int t;
    random_enable = 0;
    cal_enable = 0;
    random_read_inputs = 0;
    // Skipped symbol with no capture decision held
    publish(0, 0, 0, 0, 2);
    queue_symbol(0, 1, 2, 20);
    wait_start(t);
    idle_cycles(6);
    publish(0, 1, 0, 0, 2);
    wait_fe_idle();
    report("skip without a capture decision");

    // Capture, then a skipped symbol that starts while the capture decision is held
    capture_symbol(0, 2, 2, 1, 2, 0);
    queue_symbol(0, 3, 2, 30);
    wait_start(t);
    idle_cycles(20);
    publish(0, 3, 0, 0, 2);
    wait_fe_idle();
    report("skip after a capture");

    // Held capture decision and no match: open until t+17
    capture_symbol(0, 4, 1, 2, 1, 30);
    wait_fe_idle();
    queue_symbol(0, 5, 1, 30);
    wait_fe_idle();
    report("skip at t+17");

    // Reads alone, then a pulse of cal_enable
    for (int n = 0; n < 6; n++) begin
      drive_read(random_word(), n % 2, 0, 5, n, 0);
      core_step();
      rd_valid = 0;
      idle_cycles(n);
    end
    idle_cycles(10);
    cal_enable = 1;
    core_step();
    cal_enable = 0;
    idle_cycles(10);
    report("reads and enable");
  endtask
