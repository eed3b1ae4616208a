// Lane testbench drivers

  typedef struct {
    bit          valid;
    bit          start;
    bit          prb_start;
    logic [1:0]  slot;
    logic [3:0]  symbol;
    logic [15:0] value_i;
    logic [15:0] value_q;
  } beat_t;

  typedef struct {
    bit         valid;
    logic [7:0] data;
  } ring_beat_t;

  beat_t fe_queue[$];
  beat_t fe_sent[$];
  ring_beat_t ring_queue[$];
  bit random_enable = 1;
  bit random_next_capture = 1;
  bit random_read_inputs = 1;
  int ring_last_read_edge = -100;
  int ring_edge = 0;

  // fe inputs change 1 ns after each fe edge
  initial forever begin
    beat_t beat;
    @(posedge fe_clk);
    #1.0;
    if (fe_queue.size() > 0) begin
      beat = fe_queue.pop_front();
      if (beat.valid)
        fe_sent.push_back(beat);
    end else begin
      beat.valid = 0;
      beat.start = 0;
      beat.prb_start = 0;
      beat.slot = 2'(random_next());
      beat.symbol = 4'(random_next());
      beat.value_i = 16'(random_next());
      beat.value_q = 16'(random_next());
    end
    fft_valid = beat.valid;
    fft_sym_start = beat.start;
    fft_prb_start = beat.prb_start;
    fft_slot_num = beat.slot;
    fft_sym_num = beat.symbol;
    fft_i = beat.value_i;
    fft_q = beat.value_q;
  end

  // Ring inputs change 2 ns after each ring edge
  initial forever begin
    ring_beat_t beat;
    @(posedge ring_clk);
    ring_edge++;
    #2.0;
    if (ring_queue.size() > 0) begin
      beat = ring_queue.pop_front();
    end else begin
      beat.valid = 0;
      beat.data = 8'(random_next());
    end
    ring_in_valid = beat.valid;
    ring_in_data = beat.data;
  end

  // Core inputs change 0.1 ns after each core edge
  task automatic core_step();
    @(posedge core_clk);
    #0.1;
    if (random_enable)
      cal_enable = random_range(0, 3) == 0;
    if (random_next_capture && random_range(0, 15) == 0)
      cal_next_capture = ~cal_next_capture;
    if (random_read_inputs && !rd_valid) begin
      rd_pair = random_next();
      rd_pair0_data = {8{random_next()}};
      rd_pair1_data = {8{random_next()}};
      rd_slot = random_next();
      rd_symbol = random_next();
      rd_prb = random_next();
      rd_last = random_next();
    end
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles)
      core_step();
  endtask

  task automatic wait_fe_idle();
    int guard = 0;
    while (fe_queue.size() > 0 && guard < 200000) begin
      core_step();
      guard++;
    end
    idle_cycles(40);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0)
      core_step();
    idle_cycles(30);
  endtask

  // Publish a decision, first sampled at the next edge
  task automatic publish(int slot, int symbol, bit capture, int ring_slot, int prb_count);
    cal_symbol_valid = 1;
    cal_symbol_slot = 2'(slot);
    cal_symbol_number = 4'(symbol);
    cal_capture = capture;
    cal_ring_slot = 2'(ring_slot);
    cal_prb_count = 9'(prb_count);
  endtask

  // Resets
  // Assert with a falling edge, so the synchronizers clear from any start
  task automatic reset_all();
    #0.3;
    core_rst_n = 0;
    fe_rst_n = 0;
    ring_rst_n = 0;
    cal_symbol_valid = 0;
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
    fe_rst_n = 1;
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);
    idle_cycles(4);
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 0;
    cal_symbol_valid = 0;
    repeat (cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
    // Stay off the FIFO and the ring node until both sides have left reset
    repeat (6) @(posedge ring_clk);
    idle_cycles(4);
  endtask

  task automatic pulse_fe_reset(int cycles);
    @(posedge core_clk);
    #0.2;
    fe_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #0.2;
    fe_rst_n = 1;
    repeat (8) @(posedge fe_clk);
    idle_cycles(4);
  endtask

  // RE values of one PRB, from small to saturating
  function automatic int value_at_scale(int scale);
    int bound;
    case (scale)
      0: return random_range(-256, 255);
      9: return random_range(0, 1) ? 32767 : -32768;
      10: begin
        // Values at the edge of an exponent
        int exponent = random_range(0, 7);
        int edges[4];
        edges[0] = 256 * (1 << exponent) - (1 << exponent) / 2 - 1;
        edges[1] = 256 * (1 << exponent) - (1 << exponent) / 2;
        edges[2] = -256 * (1 << exponent) - (1 << exponent) / 2;
        edges[3] = -256 * (1 << exponent) - (1 << exponent) / 2 - 1;
        bound = edges[random_range(0, 3)];
        return bound > 32767 ? 32767 : (bound < -32768 ? -32768 : bound);
      end
      default: begin
        bound = 256 << scale;
        if (bound > 32768)
          bound = 32768;
        return random_range(-bound, bound - 1);
      end
    endcase
  endfunction

  // Queue one symbol on the FFT port
  // short_prb ends that PRB after short_length REs, long_prb gives it
  // extra_res more, and prbs may run past P to send out-of-range PRBs.
  int short_prb = -1;
  int short_length = 6;
  int long_prb = -1;
  int extra_res = 1;
  int sparse = 0;

  task automatic queue_symbol(int slot, int symbol, int prbs, int gap_after);
    beat_t beat;
    for (int p = 0; p < prbs; p++) begin
      int scale = random_range(0, 10);
      int length = p == short_prb ? short_length : (p == long_prb ? 12 + extra_res : 12);
      for (int r = 0; r < length; r++) begin
        if (sparse > 0 && random_range(0, 99) < sparse) begin
          beat.valid = 0;
          beat.start = 0;
          beat.prb_start = 0;
          fe_queue.push_back(beat);
        end
        beat.valid = 1;
        beat.start = p == 0 && r == 0;
        beat.prb_start = r == 0 && (p > 0 || random_range(0, 1) == 1);
        beat.slot = 2'(slot);
        beat.symbol = 4'(symbol);
        beat.value_i = 16'(value_at_scale(scale));
        beat.value_q = 16'(value_at_scale(scale));
        if (!beat.start) begin
          beat.slot = 2'(random_next());
          beat.symbol = 4'(random_next());
        end
        fe_queue.push_back(beat);
      end
    end
    queue_idle(gap_after);
  endtask

  task automatic queue_idle(int cycles);
    beat_t beat;
    beat.valid = 0;
    beat.start = 0;
    beat.prb_start = 0;
    beat.slot = 0;
    beat.symbol = 0;
    beat.value_i = 0;
    beat.value_q = 0;
    repeat (cycles)
      fe_queue.push_back(beat);
  endtask

  // Out-of-range PRBs of one RE each
  task automatic queue_prb_starts(int count);
    beat_t beat;
    beat.valid = 1;
    beat.start = 0;
    beat.prb_start = 1;
    beat.slot = 0;
    beat.symbol = 0;
    repeat (count) begin
      beat.value_i = 16'(random_next());
      beat.value_q = 16'(random_next());
      fe_queue.push_back(beat);
    end
  endtask

  // Ring frames
  task automatic queue_frame(bit write, int hop, logic [7:0] address, logic [7:0] data);
    ring_beat_t beat;
    beat.valid = 1;
    beat.data = {1'b0, write, 3'b000, 3'(hop)};
    ring_queue.push_back(beat);
    beat.data = address;
    ring_queue.push_back(beat);
    beat.data = data;
    ring_queue.push_back(beat);
  endtask

  task automatic queue_ring_idle(int cycles);
    ring_beat_t beat;
    beat.valid = 0;
    repeat (cycles) begin
      beat.data = 8'(random_next());
      ring_queue.push_back(beat);
    end
  endtask

  // Read a lane register: the second read returns what the first captured
  task automatic read_register(logic [7:0] address, output int value);
    queue_frame(0, 0, address, 8'(random_next()));
    queue_ring_idle(9);
    queue_frame(0, 0, address, 8'(random_next()));
    queue_ring_idle(9);
    wait_ring_idle();
    value = int'(last_return);
  endtask

  task automatic write_register(logic [7:0] address, logic [7:0] data);
    queue_frame(1, 0, address, data);
    queue_ring_idle(3);
  endtask

  task automatic expect_register(logic [7:0] address, int expected, string what);
    int value;
    read_register(address, value);
    $display("lane bench: %s reads %0d (expected %0d)", what, value, expected);
    if (value != expected)
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // Wait until the model has seen a start sampled on evt_start_valid
  task automatic wait_start(output int t);
    int seen = starts_seen;
    int guard = 0;
    while (starts_seen == seen && guard < 100000) begin
      core_step();
      guard++;
    end
    t = last_start_edge;
  endtask

  // Read command on the rd_* inputs for one cycle
  task automatic drive_read(logic [255:0] word, bit pair, int slot, int symbol, int prb, bit last);
    rd_valid = 1;
    rd_pair = pair;
    if (pair) begin
      rd_pair1_data = word;
      rd_pair0_data = {8{random_next()}};
    end else begin
      rd_pair0_data = word;
      rd_pair1_data = {8{random_next()}};
    end
    rd_slot = 2'(slot);
    rd_symbol = 4'(symbol);
    rd_prb = 9'(prb);
    rd_last = last;
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int n = 0; n < 8; n++)
      word[32 * n +: 32] = random_next();
    return word;
  endfunction
