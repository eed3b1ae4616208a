// Lane reference model and scoreboard

  localparam int MAX_PRB_COUNT = 273;
  localparam int WAIT_LIMIT = 17;

  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT = 1;
  localparam int STATE_CAPTURE = 2;
  localparam int STATE_SKIP = 3;

  // Compressed word reference
  function automatic int round_even(int value, int exponent);
    int quotient;
    int remainder;
    int half;
    if (exponent == 0)
      return value;
    quotient = value >>> exponent;
    remainder = value - quotient * (1 << exponent);
    half = 1 << (exponent - 1);
    if (remainder > half || (remainder == half && (quotient & 1) != 0))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int word_exponent(int values[24]);
    for (int exponent = 0; exponent <= 7; exponent++) begin
      bit fits = 1;
      for (int n = 0; n < 24; n++) begin
        int rounded = round_even(values[n], exponent);
        if (rounded < -256 || rounded > 255)
          fits = 0;
      end
      if (fits)
        return exponent;
    end
    return 8;
  endfunction

  function automatic logic [255:0] compress(int slot, int symbol, int prb, int values_i[12], int values_q[12]);
    logic [255:0] word;
    int values[24];
    int exponent;
    bit saturate;
    for (int r = 0; r < 12; r++) begin
      values[2 * r] = values_i[r];
      values[2 * r + 1] = values_q[r];
    end
    exponent = word_exponent(values);
    saturate = exponent == 8;
    if (saturate)
      exponent = 7;
    word = '0;
    word[234:233] = slot[1:0];
    word[232:229] = symbol[3:0];
    word[228:220] = prb[8:0];
    word[219:216] = exponent[3:0];
    for (int r = 0; r < 12; r++) begin
      int mantissa_i = round_even(values_i[r], exponent);
      int mantissa_q = round_even(values_q[r], exponent);
      if (saturate) begin
        mantissa_i = mantissa_i > 255 ? 255 : (mantissa_i < -256 ? -256 : mantissa_i);
        mantissa_q = mantissa_q > 255 ? 255 : (mantissa_q < -256 ? -256 : mantissa_q);
      end
      word[18 * r + 9 +: 9] = mantissa_i[8:0];
      word[18 * r +: 9] = mantissa_q[8:0];
    end
    return word;
  endfunction

  function automatic logic [383:0] expand(logic [255:0] word);
    logic [383:0] data;
    int exponent = int'(word[218:216]);
    for (int r = 0; r < 12; r++) begin
      int mantissa_i = int'($signed(word[18 * r + 9 +: 9]));
      int mantissa_q = int'($signed(word[18 * r +: 9]));
      int value_i = mantissa_i * (1 << exponent);
      int value_q = mantissa_q * (1 << exponent);
      data[32 * r + 16 +: 16] = value_i[15:0];
      data[32 * r +: 16] = value_q[15:0];
    end
    return data;
  endfunction

  // Check the reference against the worked values of the word format
  task automatic check_reference();
    int values_i[12];
    int values_q[12];
    logic [255:0] word;
    logic [383:0] data;
    int expected_in[5] = '{3, 5, -3, -1, 7};
    int expected_out[5] = '{2, 2, -2, 0, 4};
    int expected_back[5] = '{4, 4, -4, 0, 8};
    for (int r = 0; r < 12; r++) begin
      values_i[r] = r < 5 ? expected_in[r] : 0;
      values_q[r] = 0;
    end
    values_q[11] = 400;
    word = compress(0, 0, 0, values_i, values_q);
    data = expand(word);
    if (word[219:216] != 4'd1)
      fail("reference: worked values do not give exponent 1");
    for (int r = 0; r < 5; r++) begin
      if (int'($signed(word[18 * r + 9 +: 9])) != expected_out[r] ||
          int'($signed(data[32 * r + 16 +: 16])) != expected_back[r])
        fail($sformatf("reference: worked value %0d", expected_in[r]));
    end
    values_q[11] = 32767;
    word = compress(0, 0, 0, values_i, values_q);
    data = expand(word);
    if (word[219:216] != 4'd7 || word[18 * 11 +: 9] != 9'd255 || data[32 * 11 +: 16] != 16'd32640)
      fail("reference: 32767 does not saturate to 255 and read back 32640");
  endtask

  // FIFO entries as the core side sees them
  typedef struct {
    bit         start;
    bit         prb_start;
    logic [1:0] slot;
    logic [3:0] symbol;
    int         value_i;
    int         value_q;
    realtime    write_time;
    int         arrival;
  } entry_t;

  typedef struct {
    logic [1:0]   bank;
    logic [7:0]   row;
    logic [255:0] data;
  } write_t;

  typedef struct {
    logic [1:0]   slot;
    logic [3:0]   symbol;
    logic [8:0]   prb;
    logic         last;
    logic [383:0] data;
  } read_t;

  typedef struct {
    int         due;
    logic [1:0] ring_slot;
  } completion_t;

  typedef struct {
    bit         write;
    realtime    ring_time;
    int         k;
    logic [7:0] address;
    logic [7:0] data;
  } access_t;

  // Core side state
  int core_edge = 0;
  realtime core_edge_time[int];
  logic [2:0] core_reset_samples = 3'b000;
  logic [2:0] fe_reset_samples_core = 3'b000;
  logic [2:0] read_samples = 3'b000;
  bit core_known = 0;
  bit core_reset_seen = 0;
  bit loose = 0;

  entry_t fifo[$];
  entry_t input_register;
  bit input_register_valid = 0;

  int state = STATE_IDLE;
  int start_edge = 0;
  logic [1:0] symbol_slot = 0;
  logic [3:0] symbol_number = 0;
  int capture_ring_slot = 0;
  int capture_prb_count = 0;
  int prb = 0;
  int re_count = 0;
  bit prb_in_range = 0;
  bit extra_counted = 0;
  bit finished = 0;
  int values_i[12];
  int values_q[12];

  bit         decision_valid = 0;
  logic [1:0] decision_slot = 0;
  logic [3:0] decision_symbol = 0;
  bit         decision_capture = 0;
  logic [1:0] decision_ring_slot = 0;
  logic [8:0] decision_prb_count = 0;

  // Scheduled outputs, by the edge that samples them
  logic [5:0] start_at[int];
  logic [1:0] failure_at[int];
  completion_t completions[$];
  write_t bank_row_at[int];
  write_t announce_at[int];
  write_t write_at[int];
  read_t demod_at[int];
  int error_at[int];
  int last_write_edge = 0;

  // Values held between pulses
  logic [1:0]   held_start_slot = 0;
  logic [3:0]   held_start_symbol = 0;
  logic         held_end_ok = 0;
  logic [1:0]   held_end_ring_slot = 0;
  logic [1:0]   held_bank = 0;
  logic [7:0]   held_row = 0;
  bit           written_since_reset = 0;
  read_t        held_demod;
  bit           demod_data_known = 0;

  // Lane registers
  int prb_errors = 0;
  int symbols_complete = 0;
  access_t crossings[$];
  logic [7:0] captured_read = 0;
  int clear_collisions = 0;
  int last_write_k = -1;
  int last_write_effect = -1;

  // Observations for the tests
  int starts_seen = 0;
  int ends_seen = 0;
  int ends_failed = 0;
  int writes_seen = 0;
  int reads_seen = 0;
  int last_start_edge = 0;
  int last_start_arrival = -1;
  int end_order_cases = 0;
  int window_match_edge = -1;
  bit gate_expected = 0;
  int design_writes = 0;
  int design_ends = 0;
  int design_failed_ends = 0;
  logic [255:0] design_words[$];

  function automatic bit core_active();
    return core_reset_samples == 3'b111;
  endfunction

  function automatic int legal_prb_count(logic [8:0] count);
    return (count >= 1 && count <= MAX_PRB_COUNT) ? int'(count) : MAX_PRB_COUNT;
  endfunction

  function automatic int register_value(logic [7:0] address);
    if (address == 8'h00)
      return prb_errors;
    if (address == 8'h01)
      return symbols_complete;
    return 0;
  endfunction

  // Drop everything in progress on a core reset
  task automatic reset_core_model();
    fifo.delete();
    input_register_valid = 0;
    state = STATE_IDLE;
    prb_in_range = 0;
    finished = 0;
    re_count = 0;
    decision_valid = 0;
    start_at.delete();
    failure_at.delete();
    completions.delete();
    bank_row_at.delete();
    announce_at.delete();
    write_at.delete();
    demod_at.delete();
    error_at.delete();
    last_write_edge = 0;
    held_start_slot = 0;
    held_start_symbol = 0;
    held_end_ok = 0;
    held_end_ring_slot = 0;
    held_bank = 0;
    held_row = 0;
    written_since_reset = 0;
    held_demod.slot = 0;
    held_demod.symbol = 0;
    held_demod.prb = 0;
    held_demod.last = 0;
    demod_data_known = 0;
    prb_errors = 0;
    symbols_complete = 0;
  endtask

  task automatic fail_symbol(int edge_index);
    failure_at[edge_index + 1] = 2'(capture_ring_slot);
    state = STATE_IDLE;
  endtask

  task automatic count_error(int edge_index);
    if (loose)
      return;
    if (error_at.exists(edge_index))
      error_at[edge_index] = error_at[edge_index] + 1;
    else
      error_at[edge_index] = 1;
  endtask

  // A PRB whose twelfth RE reached the head at edge h
  task automatic schedule_write(int h);
    write_t write;
    write.bank = 2'(prb % 4);
    write.row = 8'(69 * capture_ring_slot + prb / 4);
    write.data = compress(int'(symbol_slot), int'(symbol_number), prb, values_i, values_q);
    bank_row_at[h + 14] = write;
    announce_at[h + 15] = write;
    write_at[h + 16] = write;
    last_write_edge = h + 16;
    if (prb == capture_prb_count - 1) begin
      completion_t done;
      done.due = h + 18;
      done.ring_slot = 2'(capture_ring_slot);
      completions.push_back(done);
      finished = 1;
    end
  endtask

  // Act on the FIFO head at edge e
  task automatic step_head(int e);
    entry_t head;
    if (fifo.size() == 0 || fifo[0].arrival < 0 || fifo[0].arrival > e)
      return;
    head = fifo[0];

    if (head.start && state != STATE_WAIT) begin
      if (state == STATE_CAPTURE && !finished) begin
        if (re_count != 12)
          count_error(e + 1);
        fail_symbol(e);
      end
      start_at[e + 1] = {head.slot, head.symbol};
      state = STATE_WAIT;
      start_edge = e + 1;
      symbol_slot = head.slot;
      symbol_number = head.symbol;
      last_start_arrival = e;
      return;
    end

    case (state)
      STATE_WAIT: begin
        if (decision_valid && decision_slot == symbol_slot && decision_symbol == symbol_number) begin
          void'(fifo.pop_front());
          window_match_edge = e;
          if (decision_capture) begin
            state = STATE_CAPTURE;
            capture_ring_slot = int'(decision_ring_slot);
            capture_prb_count = legal_prb_count(decision_prb_count);
            prb = 0;
            re_count = 1;
            prb_in_range = 1;
            extra_counted = 0;
            finished = 0;
            values_i[0] = head.value_i;
            values_q[0] = head.value_q;
          end else begin
            state = STATE_SKIP;
          end
        end else if (e == start_edge + WAIT_LIMIT) begin
          void'(fifo.pop_front());
          window_match_edge = -2;
          state = STATE_SKIP;
        end
      end

      STATE_CAPTURE: begin
        void'(fifo.pop_front());
        if (head.prb_start) begin
          if (prb_in_range && re_count != 12) begin
            count_error(e + 1);
            fail_symbol(e);
          end else begin
            prb_in_range = prb_in_range && prb + 1 < capture_prb_count;
            prb = prb + 1;
            re_count = 1;
            extra_counted = 0;
            if (prb_in_range) begin
              values_i[0] = head.value_i;
              values_q[0] = head.value_q;
            end else begin
              count_error(e + 1);
            end
          end
        end else if (re_count == 12) begin
          if (prb_in_range && !extra_counted)
            count_error(e + 1);
          extra_counted = 1;
        end else begin
          if (prb_in_range) begin
            values_i[re_count] = head.value_i;
            values_q[re_count] = head.value_q;
          end
          re_count = re_count + 1;
          if (prb_in_range && re_count == 12)
            schedule_write(e);
        end
      end

      default: void'(fifo.pop_front());
    endcase
  endtask

  // Core clock: expectations, checks and the model step
  always @(posedge core_clk) begin
    int e;
    bit start_valid;
    bit end_valid;
    bit end_ok;
    bit announce_valid;
    bit write_valid;
    bit demod_pulse;
    bit in_reset;
    bit active;
    int clear_address;
    write_t write;

    core_edge++;
    e = core_edge;
    core_edge_time[e] = $realtime;
    core_reset_samples = {core_reset_samples[1:0], core_rst_n};
    fe_reset_samples_core = {fe_reset_samples_core[1:0], fe_rst_n};
    read_samples = {read_samples[1:0], rd_valid};
    in_reset = !core_rst_n;
    active = core_active();

    // Gate span for the gate check
    gate_expected = !active || test_mode || cal_enable || read_samples != 3'b000 ||
                    (state == STATE_WAIT && decision_valid && decision_capture) ||
                    (state == STATE_CAPTURE && !finished) || e <= last_write_edge;

    // Find k of the FIFO writes
    foreach (fifo[n]) begin
      if (fifo[n].arrival < 0 && fifo[n].write_time < $realtime)
        fifo[n].arrival = e + 2;
    end

    // Expected outputs sampled at this edge
    start_valid = start_at.exists(e);
    if (start_valid) begin
      {held_start_slot, held_start_symbol} = start_at[e];
      start_at.delete(e);
    end
    end_valid = 0;
    end_ok = 0;
    if (failure_at.exists(e)) begin
      end_valid = 1;
      held_end_ok = 0;
      held_end_ring_slot = failure_at[e];
      failure_at.delete(e);
      if (completions.size() > 0 && completions[0].due <= e)
        end_order_cases++;
    end else if (completions.size() > 0 && completions[0].due <= e) begin
      end_valid = 1;
      end_ok = 1;
      held_end_ok = 1;
      held_end_ring_slot = completions[0].ring_slot;
      void'(completions.pop_front());
    end
    // The word header, like bank and row, moves to the next PRB ahead of its write
    if (bank_row_at.exists(e)) begin
      written_since_reset = 1;
      held_bank = bank_row_at[e].bank;
      held_row = bank_row_at[e].row;
      bank_row_at.delete(e);
    end
    announce_valid = announce_at.exists(e);
    if (announce_valid)
      announce_at.delete(e);
    write_valid = write_at.exists(e);
    if (write_valid) begin
      write = write_at[e];
      write_at.delete(e);
    end
    demod_pulse = demod_at.exists(e);
    if (demod_pulse) begin
      held_demod = demod_at[e];
      demod_at.delete(e);
      demod_data_known = 1;
    end
    if (in_reset) begin
      start_valid = 0;
      end_valid = 0;
      announce_valid = 0;
      write_valid = 0;
      demod_pulse = 0;
    end

    // Compare
    if (core_known && !loose) begin
      checks++;
      if (evt_start_valid !== start_valid)
        fail($sformatf("edge %0d: evt_start_valid %b, expected %b", e, evt_start_valid, start_valid));
      if ({evt_start_slot, evt_start_symbol} !== {held_start_slot, held_start_symbol})
        fail($sformatf("edge %0d: evt_start slot %0d symbol %0d, expected %0d %0d", e,
                       evt_start_slot, evt_start_symbol, held_start_slot, held_start_symbol));
      if (evt_end_valid !== end_valid)
        fail($sformatf("edge %0d: evt_end_valid %b, expected %b", e, evt_end_valid, end_valid));
      if ({evt_end_ok, evt_end_ring_slot} !== {held_end_ok, held_end_ring_slot})
        fail($sformatf("edge %0d: evt_end ok %b ring slot %0d, expected %b %0d", e,
                       evt_end_ok, evt_end_ring_slot, held_end_ok, held_end_ring_slot));
      if (wr_announce_valid !== announce_valid)
        fail($sformatf("edge %0d: wr_announce_valid %b, expected %b", e, wr_announce_valid, announce_valid));
      if (wr_valid !== write_valid)
        fail($sformatf("edge %0d: wr_valid %b, expected %b", e, wr_valid, write_valid));
      if ({wr_announce_bank, wr_announce_row, wr_bank, wr_row} !== {held_bank, held_row, held_bank, held_row})
        fail($sformatf("edge %0d: write bank/row announce %0d/%0d write %0d/%0d, expected %0d/%0d", e,
                       wr_announce_bank, wr_announce_row, wr_bank, wr_row, held_bank, held_row));
      if (write_valid && wr_data !== write.data)
        fail($sformatf("edge %0d: wr_data %h, expected %h", e, wr_data, write.data));
      if (!written_since_reset && wr_data[255:216] !== 40'd0)
        fail($sformatf("edge %0d: wr_data header %h after reset, expected 0", e, wr_data[255:216]));
      if (demod_valid !== demod_pulse)
        fail($sformatf("edge %0d: demod_valid %b, expected %b", e, demod_valid, demod_pulse));
      if ({demod_slot, demod_symbol, demod_prb, demod_last} !==
          {held_demod.slot, held_demod.symbol, held_demod.prb, held_demod.last})
        fail($sformatf("edge %0d: demod tags %0d %0d %0d %b, expected %0d %0d %0d %b", e,
                       demod_slot, demod_symbol, demod_prb, demod_last,
                       held_demod.slot, held_demod.symbol, held_demod.prb, held_demod.last));
      if (demod_data_known && demod_data !== held_demod.data)
        fail($sformatf("edge %0d: demod_data %h, expected %h", e, demod_data, held_demod.data));
    end
    if (core_known && wr_valid === 1'b1) begin
      design_writes++;
      design_words.push_back(wr_data);
    end
    if (core_known && evt_end_valid === 1'b1) begin
      design_ends++;
      if (evt_end_ok !== 1'b1)
        design_failed_ends++;
    end
    if (start_valid) begin
      starts_seen++;
      last_start_edge = e;
    end
    if (end_valid) begin
      ends_seen++;
      if (!end_ok)
        ends_failed++;
    end
    if (write_valid)
      writes_seen++;

    // Register accesses crossing from the ring
    clear_address = -1;
    for (int n = 0; n < crossings.size(); n++) begin
      if (crossings[n].k < 0 && crossings[n].ring_time < $realtime) begin
        crossings[n].k = e;
        if (crossings[n].write)
          last_write_k = e;
      end
    end
    for (int n = crossings.size() - 1; n >= 0; n--) begin
      if (crossings[n].k < 0)
        continue;
      if (!ring_rst_n && e <= crossings[n].k + 2) begin
        crossings.delete(n);
      end else if (e == crossings[n].k + 3) begin
        if (active && crossings[n].write) begin
          clear_address = int'(crossings[n].address);
          last_write_effect = e;
        end else if (active) begin
          captured_read = 8'(register_value(crossings[n].address));
        end
        crossings.delete(n);
      end
    end

    // Counters: a clear first, then the events of the same edge
    if (active) begin
      if (clear_address == 0) begin
        if (error_at.exists(e))
          clear_collisions++;
        prb_errors = 0;
      end
      if (clear_address == 1) begin
        if (end_valid && end_ok)
          clear_collisions++;
        symbols_complete = 0;
      end
      if (error_at.exists(e)) begin
        prb_errors = prb_errors + error_at[e];
        if (prb_errors > 255)
          prb_errors = 255;
      end
      if (end_valid && end_ok)
        symbols_complete = (symbols_complete + 1) % 256;
    end
    if (error_at.exists(e))
      error_at.delete(e);

    // Model step
    if (!active) begin
      reset_core_model();
      if (in_reset && core_reset_seen)
        core_known = 1;
      if (in_reset)
        core_reset_seen = 1;
    end else begin
      if (!fe_rst_n) begin
        // A FIFO reset fails the open symbol and loses a waiting start
        if (state == STATE_CAPTURE && !finished)
          fail_symbol(e);
        state = STATE_IDLE;
        fifo.delete();
      end else begin
        step_head(e);
      end

      if (rd_valid) begin
        read_t read;
        logic [255:0] word;
        word = rd_pair ? rd_pair1_data : rd_pair0_data;
        read.slot = rd_slot;
        read.symbol = rd_symbol;
        read.prb = rd_prb;
        read.last = rd_last;
        read.data = expand(word);
        demod_at[e + 2] = read;
        reads_seen++;
      end

      if (cal_symbol_valid) begin
        decision_valid = 1;
        decision_slot = cal_symbol_slot;
        decision_symbol = cal_symbol_number;
        decision_capture = cal_capture;
        decision_ring_slot = cal_ring_slot;
        decision_prb_count = cal_prb_count;
      end else begin
        decision_valid = 0;
      end
    end
  end

  // Outputs that fall as soon as their reset is asserted
  always @(negedge core_rst_n) begin
    #0.05;
    if (core_known && {evt_start_valid, evt_end_valid, wr_announce_valid, wr_valid, demod_valid} !== 5'b0)
      fail("core valids did not fall at once with core_rst_n");
  end

  always @(negedge ring_rst_n) begin
    #0.05;
    if (ring_known && ring_out_valid !== 1'b0)
      fail("ring_out_valid did not fall at once with ring_rst_n");
  end

  // fe side: input register, FIFO writes and the skip request
  logic [2:0] fe_reset_samples = 3'b000;
  logic [1:0] next_capture_samples = 2'b00;
  logic [1:0] fe_ok_history = 2'b00;
  logic expected_skip = 0;
  bit skip_known = 0;
  int skip_checks = 0;

  always @(posedge fe_clk) begin
    bit fe_ok;
    fe_reset_samples = {fe_reset_samples[1:0], fe_rst_n};
    fe_ok = fe_reset_samples == 3'b111;

    if (skip_known) begin
      skip_checks++;
      if (skip_request !== expected_skip)
        fail($sformatf("skip_request %b, expected %b", skip_request, expected_skip));
    end
    if (!fe_rst_n)
      skip_known = 1;
    expected_skip = fe_ok && fe_ok_history[1] ? !next_capture_samples[1] : 1'b0;
    fe_ok_history = {fe_ok_history[0], fe_ok};
    next_capture_samples = {next_capture_samples[0], cal_next_capture};

    // The input register is written to the FIFO one edge after it samples
    if (!fe_rst_n || !core_rst_n) begin
      input_register_valid = 0;
      fifo.delete();
    end else begin
      if (input_register_valid) begin
        input_register.write_time = $realtime;
        input_register.arrival = -1;
        fifo.push_back(input_register);
      end
      input_register_valid = fft_valid;
      input_register.start = fft_sym_start;
      input_register.prb_start = fft_prb_start || fft_sym_start;
      input_register.slot = fft_slot_num;
      input_register.symbol = fft_sym_num;
      input_register.value_i = int'($signed(fft_i));
      input_register.value_q = int'($signed(fft_q));
    end
  end

  // Ring node
  logic [2:0] ring_reset_samples = 3'b000;
  logic [2:0] core_reset_samples_ring = 3'b000;
  bit ring_known = 0;
  int ring_checks = 0;
  logic expected_ring_valid = 0;
  logic [7:0] expected_ring_data = 0;
  int byte_position = 0;
  bit frame_owned = 0;
  bit frame_write = 0;
  logic [7:0] frame_address = 0;
  logic [7:0] frame_return = 0;
  bit last_byte_was_return = 0;
  logic [7:0] last_return = 0;
  int returns_seen = 0;

  always @(posedge ring_clk) begin
    bit ring_active;
    bit core_ready;
    ring_reset_samples = {ring_reset_samples[1:0], ring_rst_n};
    core_reset_samples_ring = {core_reset_samples_ring[1:0], core_rst_n};
    ring_active = ring_reset_samples == 3'b111;
    core_ready = core_reset_samples_ring == 3'b111;

    if (ring_known) begin
      ring_checks++;
      if (ring_out_valid !== (expected_ring_valid && ring_rst_n))
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_ring_valid && ring_rst_n));
      if (ring_out_data !== expected_ring_data)
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expected_ring_data));
      if (last_byte_was_return) begin
        last_return = ring_out_data;
        returns_seen++;
      end
    end
    last_byte_was_return = 0;

    if (!ring_active) begin
      if (!ring_rst_n)
        ring_known = 1;
      expected_ring_valid = 0;
      expected_ring_data = 0;
      byte_position = 0;
      frame_owned = 0;
      captured_read = 0;
    end else begin
      expected_ring_valid = ring_in_valid;
      expected_ring_data = ring_in_data;
      if (ring_in_valid) begin
        case (byte_position)
          0: begin
            frame_owned = ring_in_data[2:0] == 3'd0 && core_ready;
            frame_write = ring_in_data[6];
            expected_ring_data = {ring_in_data[7] | frame_owned, ring_in_data[6:3], ring_in_data[2:0] - 3'd1};
          end
          1: begin
            if (frame_owned) begin
              access_t access;
              frame_address = ring_in_data;
              frame_return = captured_read;
              if (!frame_write) begin
                access.write = 0;
                access.ring_time = $realtime;
                access.k = -1;
                access.address = ring_in_data;
                access.data = 0;
                crossings.push_back(access);
              end
            end
          end
          default: begin
            if (frame_owned && frame_write) begin
              access_t access;
              access.write = 1;
              access.ring_time = $realtime;
              access.k = -1;
              access.address = frame_address;
              access.data = ring_in_data;
              crossings.push_back(access);
            end else if (frame_owned) begin
              expected_ring_data = frame_return;
              last_byte_was_return = 1;
            end
          end
        endcase
        byte_position = byte_position == 2 ? 0 : byte_position + 1;
      end else begin
        byte_position = 0;
      end
    end
  end
