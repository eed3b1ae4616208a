// RXBUF reference model

package rxbuf_model;

  localparam int ANTENNAS = 4;
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int RING_SLOTS = 3;
  localparam int ROWS_PER_RING_SLOT = 69;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int MAX_PRBS = 273;
  localparam int RES_PER_PRB = 12;
  localparam int GRANT_ENTRIES = 4;

  localparam int MASK_LOW_RESET = 'hFF;
  localparam int MASK_HIGH_RESET = 'h3F;
  localparam int PRB_COUNT_RESET = 273;

  // Top and lane register addresses
  localparam int REG_MASK_LOW = 'h00;
  localparam int REG_MASK_HIGH = 'h04;
  localparam int REG_PRB_COUNT_LOW = 'h08;
  localparam int REG_PRB_COUNT_HIGH = 'h09;
  localparam int REG_GRANTS_DROPPED = 'h10;
  localparam int REG_SYMBOLS_LOST = 'h11;
  localparam int REG_TIME_BASE = 'h12;
  localparam int REG_PRB_ERRORS = 'h00;
  localparam int REG_SYMBOLS_COMPLETE = 1;

  // Core cycles after which the block must have acted on an input event.
  // The bench only sees when it presents an RE, and the crossing, the
  // compressor and the calendar follow later by an amount the port
  // description leaves open.
  localparam longint START_MARGIN = 40;
  localparam longint COMPLETE_MARGIN = 80;

  typedef logic [255:0] word_t;
  typedef logic [383:0] slice_t;
  typedef logic [1535:0] beat_t;

  // Compression

  function automatic int round_convergent(int value, int exponent);
    int bias;
    if (exponent == 0)
      return value;
    bias = (1 << (exponent - 1)) - 1 + ((value >>> exponent) & 1);
    return (value + bias) >>> exponent;
  endfunction

  function automatic bit fits_mantissa(int value);
    return value >= -256 && value <= 255;
  endfunction

  function automatic int saturate_mantissa(int value);
    if (value > 255)
      return 255;
    if (value < -256)
      return -256;
    return value;
  endfunction

  function automatic int prb_exponent(int re_i[RES_PER_PRB], int re_q[RES_PER_PRB]);
    for (int exponent = 0; exponent < 8; exponent++) begin
      bit fits = 1;
      for (int r = 0; r < RES_PER_PRB; r++) begin
        if (!fits_mantissa(round_convergent(re_i[r], exponent)))
          fits = 0;
        if (!fits_mantissa(round_convergent(re_q[r], exponent)))
          fits = 0;
      end
      if (fits)
        return exponent;
    end
    return 7;
  endfunction

  function automatic int mantissa(int value, int exponent);
    return saturate_mantissa(round_convergent(value, exponent));
  endfunction

  function automatic word_t compress_prb(int re_i[RES_PER_PRB], int re_q[RES_PER_PRB],
                                         int slot, int symbol, int prb);
    word_t word;
    int exponent;
    int value;
    exponent = prb_exponent(re_i, re_q);
    word = '0;
    word[234:233] = 2'(slot);
    word[232:229] = 4'(symbol);
    word[228:220] = 9'(prb);
    word[219:216] = 4'(exponent);
    for (int r = 0; r < RES_PER_PRB; r++) begin
      value = mantissa(re_i[r], exponent);
      word[18*r+9 +: 9] = 9'(value);
      value = mantissa(re_q[r], exponent);
      word[18*r +: 9] = 9'(value);
    end
    return word;
  endfunction

  function automatic int expand_value(logic [8:0] stored, int exponent);
    int value;
    value = int'(signed'(stored));
    return value * (1 << exponent);
  endfunction

  function automatic slice_t expand_word(word_t word);
    slice_t slice;
    int exponent;
    int value;
    exponent = int'(word[219:216]);
    for (int r = 0; r < RES_PER_PRB; r++) begin
      value = expand_value(word[18*r+9 +: 9], exponent);
      slice[32*r+16 +: 16] = 16'(value);
      value = expand_value(word[18*r +: 9], exponent);
      slice[32*r +: 16] = 16'(value);
    end
    return slice;
  endfunction

  // Memory map

  function automatic int word_bank(int prb);
    return prb % BANKS;
  endfunction

  function automatic int word_row(int ring_slot, int prb);
    return ROWS_PER_RING_SLOT * ring_slot + prb / BANKS;
  endfunction

  function automatic int effective_prb_count(int value);
    if (value >= 1 && value <= MAX_PRBS)
      return value;
    return MAX_PRBS;
  endfunction

  function automatic int next_slot_symbol(int slot, int symbol, output int next_symbol);
    if (symbol == SYMBOLS_PER_SLOT - 1) begin
      next_symbol = 0;
      return (slot + 1) % 4;
    end
    next_symbol = symbol + 1;
    return slot;
  endfunction

  typedef enum int {RING_EMPTY, RING_CAPTURING, RING_COMPLETE, RING_INCOMPLETE} ring_state_t;

  typedef struct {
    ring_state_t state;
    int slot;
    int symbol;
    int capture_id;
    int prb_count;
    longint symbol_index;
    bit [ANTENNAS-1:0] lane_done;
    longint complete_cycle;
  } ring_entry_t;

  typedef enum int {PLAY_WAIT, PLAY_READY, PLAY_STREAMING, PLAY_DONE, PLAY_LOST} play_state_t;

  // What becomes of one granted symbol, as judged at the handshake
  typedef enum int {OUTCOME_PLAY, OUTCOME_PARK, OUTCOME_LOST, OUTCOME_UNSPECIFIED} outcome_t;

  typedef struct {
    bit has_time_base;
    int current_slot;
    int current_symbol;
    longint current_position;
    int current_capture_id;
    int prb_count;
    ring_entry_t ring[RING_SLOTS];
  } calendar_view_t;

  typedef struct {
    bit waiting;
    bit in_symbol;
    bit capture;
    bit failed;
    bit complete;
    int slot;
    int symbol;
    int ring_slot;
    int capture_id;
    int prb_limit;
    int prb;
    int re_count;
    int re_i[RES_PER_PRB];
    int re_q[RES_PER_PRB];
  } lane_state_t;

  class rxbuf_grant;
    int id;
    int grant_slot;
    int slot_offset;
    int start_symbol;
    int length;
    int prb_start;
    int prb_count;
    int target_slot;
    longint target_slot_position;
    longint take_cycle;
    bit latency_rule;
    bit started;
    longint first_beat_cycle;
    int symbol_count;
    int symbol[SYMBOLS_PER_SLOT];
    play_state_t state[SYMBOLS_PER_SLOT];
    int capture_id[SYMBOLS_PER_SLOT];
    int ring_slot[SYMBOLS_PER_SLOT];
    bit complete_at_take[SYMBOLS_PER_SLOT];
    // Cycle by which the block must know that the symbol can be played
    longint ready_cycle[SYMBOLS_PER_SLOT];

    function longint position(int index);
      return target_slot_position * SYMBOLS_PER_SLOT + symbol[index];
    endfunction

    function int next_index();
      for (int index = 0; index < symbol_count; index++)
        if (state[index] != PLAY_DONE && state[index] != PLAY_LOST)
          return index;
      return -1;
    endfunction

    function string describe();
      return $sformatf("grant %0d (slot %0d offset %0d symbols %0d+%0d PRBs %0d+%0d)",
                       id, grant_slot, slot_offset, start_symbol, length, prb_start, prb_count);
    endfunction
  endclass

  // One symbol being played at the read port
  class rxbuf_stream;
    rxbuf_grant grant;
    int index;
    int slot;
    int symbol;
    int next_prb;
    int last_prb;
    longint first_cycle;
    word_t words[ANTENNAS][MAX_PRBS];

    function beat_t expected_data(int prb);
      beat_t data;
      for (int lane = 0; lane < ANTENNAS; lane++)
        data[384*lane +: 384] = expand_word(words[lane][prb]);
      return data;
    endfunction
  endclass

  class rxbuf_reference;
    // Configuration
    int mask_low[4];
    int mask_high[4];
    int prb_count_low;
    int prb_count_high;

    // Counters
    int grants_dropped;
    int symbols_lost;
    int prb_errors[ANTENNAS];
    int symbols_complete[ANTENNAS];

    // Calendar
    bit has_time_base;
    int current_slot;
    int current_symbol;
    longint slot_position;
    int current_capture_id;
    int current_prb_count;
    longint symbol_index;
    longint last_move_cycle;
    calendar_view_t before_move;

    // Ring
    ring_entry_t ring[RING_SLOTS];
    int next_capture_id;
    word_t memory[ANTENNAS][BANKS][ROWS];
    word_t snapshot[RING_SLOTS][ANTENNAS][MAX_PRBS];

    // Lanes
    lane_state_t lane[ANTENNAS];

    // Grant table, oldest first
    rxbuf_grant grants[$];
    int next_grant_id;
    rxbuf_grant last_streamed;

    longint now;
    int errors;
    int notes;
    bit verbose;

    function new();
      verbose = 0;
      errors = 0;
      notes = 0;
      now = 0;
      next_grant_id = 0;
      next_capture_id = 0;
      core_reset();
      foreach (lane[index])
        lane[index].in_symbol = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR [cycle %0d] %s", now, text);
    endfunction

    function void note(string text);
      notes++;
      $display("NOTE  [cycle %0d] %s", now, text);
    endfunction

    function void trace(string text);
      if (verbose)
        $display("model [cycle %0d] %s", now, text);
    endfunction

    // Registers

    function int prb_count();
      return effective_prb_count(prb_count_low + 256 * (prb_count_high & 1));
    endfunction

    function bit mask_bit(int slot, int symbol);
      if (symbol < 8)
        return mask_low[slot][symbol];
      return mask_high[slot][symbol - 8];
    endfunction

    function void register_write(int hop, int address, int data);
      if (hop == 0) begin
        if (address >= REG_MASK_LOW && address < REG_MASK_LOW + 4)
          mask_low[address - REG_MASK_LOW] = data & 'hFF;
        else if (address >= REG_MASK_HIGH && address < REG_MASK_HIGH + 4)
          mask_high[address - REG_MASK_HIGH] = data & 'h3F;
        else if (address == REG_PRB_COUNT_LOW)
          prb_count_low = data & 'hFF;
        else if (address == REG_PRB_COUNT_HIGH)
          prb_count_high = data & 1;
        else if (address == REG_GRANTS_DROPPED)
          grants_dropped = 0;
        else if (address == REG_SYMBOLS_LOST)
          symbols_lost = 0;
      end else if (hop >= 1 && hop <= ANTENNAS) begin
        if (address == REG_PRB_ERRORS)
          prb_errors[hop - 1] = 0;
        else if (address == REG_SYMBOLS_COMPLETE)
          symbols_complete[hop - 1] = 0;
      end
    endfunction

    function int register_value(int hop, int address);
      if (hop == 0) begin
        if (address >= REG_MASK_LOW && address < REG_MASK_LOW + 4)
          return mask_low[address - REG_MASK_LOW];
        if (address >= REG_MASK_HIGH && address < REG_MASK_HIGH + 4)
          return mask_high[address - REG_MASK_HIGH];
        if (address == REG_PRB_COUNT_LOW)
          return prb_count_low;
        if (address == REG_PRB_COUNT_HIGH)
          return prb_count_high;
        if (address == REG_GRANTS_DROPPED)
          return grants_dropped;
        if (address == REG_SYMBOLS_LOST)
          return symbols_lost;
        if (address == REG_TIME_BASE)
          return has_time_base ? ('h80 | (current_slot << 4) | current_symbol) : 0;
        return 0;
      end
      if (hop >= 1 && hop <= ANTENNAS) begin
        if (address == REG_PRB_ERRORS)
          return prb_errors[hop - 1];
        if (address == REG_SYMBOLS_COMPLETE)
          return symbols_complete[hop - 1];
      end
      return 0;
    endfunction

    function void count_lost(string why);
      if (symbols_lost < 255)
        symbols_lost++;
      trace($sformatf("symbol lost: %s", why));
    endfunction

    function void count_prb_error(int antenna, string why);
      if (prb_errors[antenna] < 255)
        prb_errors[antenna]++;
      trace($sformatf("lane %0d PRB error: %s", antenna, why));
    endfunction

    // Resets

    function void core_reset();
      for (int slot = 0; slot < 4; slot++) begin
        mask_low[slot] = MASK_LOW_RESET;
        mask_high[slot] = MASK_HIGH_RESET;
      end
      prb_count_low = PRB_COUNT_RESET & 'hFF;
      prb_count_high = PRB_COUNT_RESET >> 8;
      grants_dropped = 0;
      symbols_lost = 0;
      has_time_base = 0;
      current_slot = 0;
      current_symbol = 0;
      slot_position = 0;
      current_capture_id = -1;
      current_prb_count = PRB_COUNT_RESET;
      symbol_index = 0;
      last_move_cycle = -1000000;
      before_move.has_time_base = 0;
      foreach (ring[index]) begin
        ring[index].state = RING_EMPTY;
        ring[index].capture_id = -1;
        ring[index].lane_done = '0;
      end
      grants.delete();
      last_streamed = null;
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        prb_errors[antenna] = 0;
        symbols_complete[antenna] = 0;
        lane[antenna].waiting = 1;
        lane[antenna].capture = 0;
      end
      trace("core reset");
    endfunction

    function void fe_reset();
      for (int antenna = 0; antenna < ANTENNAS; antenna++)
        fail_lane_on_reset(antenna);
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        lane[antenna].waiting = 1;
        lane[antenna].capture = 0;
      end
      trace("fe reset");
    endfunction

    // A reset of the lane FIFO fails the symbol in capture on every antenna,
    // even one whose own part is already written.
    function void fail_lane_on_reset(int antenna);
      int index;
      if (lane[antenna].waiting || !lane[antenna].capture)
        return;
      index = lane[antenna].ring_slot;
      if (ring[index].capture_id == lane[antenna].capture_id && ring[index].state == RING_CAPTURING)
        mark_incomplete(index, "FIFO reset");
    endfunction

    // Ring table

    function void mark_incomplete(int index, string why);
      ring[index].state = RING_INCOMPLETE;
      trace($sformatf("ring slot %0d (slot %0d symbol %0d) incomplete: %s",
                      index, ring[index].slot, ring[index].symbol, why));
      lose_capture(ring[index].capture_id, why);
    endfunction

    // Drop every granted symbol that waits on a capture that will never be
    // played. A stream already reading it runs to its end.
    function void lose_capture(int capture_id, string why);
      foreach (grants[g]) begin
        rxbuf_grant grant = grants[g];
        for (int index = 0; index < grant.symbol_count; index++)
          if (grant.capture_id[index] == capture_id &&
              (grant.state[index] == PLAY_WAIT || grant.state[index] == PLAY_READY)) begin
            grant.state[index] = PLAY_LOST;
            count_lost($sformatf("%s symbol %0d: %s", grant.describe(), grant.symbol[index], why));
          end
      end
      retire_grants();
    endfunction

    function void retire_grants();
      for (int g = grants.size() - 1; g >= 0; g--)
        if (grants[g].next_index() < 0)
          grants.delete(g);
    endfunction

    function int choose_ring_slot();
      int oldest;
      foreach (ring[index])
        if (ring[index].state == RING_EMPTY)
          return index;
      oldest = 0;
      foreach (ring[index])
        if (ring[index].capture_id < ring[oldest].capture_id)
          oldest = index;
      return oldest;
    endfunction

    function int find_ring(int slot, int symbol);
      foreach (ring[index])
        if (ring[index].state != RING_EMPTY && ring[index].slot == slot && ring[index].symbol == symbol)
          return index;
      return -1;
    endfunction

    // Calendar

    function bit is_previous(int slot, int symbol);
      if (current_symbol > 0)
        return slot == current_slot && symbol == current_symbol - 1;
      return slot == (current_slot + 3) % 4 && symbol == SYMBOLS_PER_SLOT - 1;
    endfunction

    function longint current_position();
      return slot_position * SYMBOLS_PER_SLOT + current_symbol;
    endfunction

    function bit parked_covers(longint position);
      foreach (grants[g])
        for (int index = 0; index < grants[g].symbol_count; index++)
          if (grants[g].state[index] == PLAY_WAIT && grants[g].capture_id[index] < 0 &&
              grants[g].position(index) == position)
            return 1;
      return 0;
    endfunction

    function void save_view();
      before_move.has_time_base = has_time_base;
      before_move.current_slot = current_slot;
      before_move.current_symbol = current_symbol;
      before_move.current_position = current_position();
      before_move.current_capture_id = current_capture_id;
      before_move.prb_count = prb_count();
      before_move.ring = ring;
    endfunction

    function void calendar_mark(int slot, int symbol);
      if (has_time_base) begin
        if (slot == current_slot && symbol == current_symbol)
          return;
        if (is_previous(slot, symbol))
          return;
      end
      move(slot, symbol);
    endfunction

    function void move(int slot, int symbol);
      longint position;
      bit capture;
      int index;

      save_view();
      last_move_cycle = now;

      // Advance the slot count
      if (has_time_base && slot != current_slot)
        slot_position += (slot - current_slot + 4) % 4;
      if (has_time_base && slot != current_slot)
        foreach (ring[entry])
          if (ring[entry].state != RING_EMPTY && ((slot - ring[entry].slot + 4) % 4) >= 2) begin
            trace($sformatf("ring slot %0d (slot %0d symbol %0d) emptied", entry,
                            ring[entry].slot, ring[entry].symbol));
            lose_capture(ring[entry].capture_id, "ring slot emptied");
            ring[entry].state = RING_EMPTY;
          end
      has_time_base = 1;
      current_slot = slot;
      current_symbol = symbol;
      symbol_index++;
      position = current_position();

      // Captures overtaken by the symbol after next
      foreach (ring[entry])
        if (ring[entry].state == RING_CAPTURING && ring[entry].symbol_index <= symbol_index - 2)
          mark_incomplete(entry, "not complete when the symbol after next began");

      // Parked symbols passed over without a capture
      foreach (grants[g]) begin
        rxbuf_grant grant = grants[g];
        for (int k = 0; k < grant.symbol_count; k++)
          if (grant.state[k] == PLAY_WAIT && grant.capture_id[k] < 0 && grant.position(k) < position) begin
            grant.state[k] = PLAY_LOST;
            count_lost($sformatf("%s symbol %0d passed over", grant.describe(), grant.symbol[k]));
          end
      end
      retire_grants();

      // Decide
      capture = mask_bit(slot, symbol) || parked_covers(position);
      current_prb_count = prb_count();
      if (!capture) begin
        current_capture_id = -1;
        trace($sformatf("symbol %0d.%0d skipped", slot, symbol));
        return;
      end
      index = choose_ring_slot();
      if (ring[index].state != RING_EMPTY)
        lose_capture(ring[index].capture_id, "ring slot overwritten");
      ring[index].state = RING_CAPTURING;
      ring[index].slot = slot;
      ring[index].symbol = symbol;
      ring[index].capture_id = next_capture_id++;
      ring[index].prb_count = current_prb_count;
      ring[index].symbol_index = symbol_index;
      ring[index].lane_done = '0;
      current_capture_id = ring[index].capture_id;
      foreach (grants[g]) begin
        rxbuf_grant grant = grants[g];
        for (int k = 0; k < grant.symbol_count; k++)
          if (grant.state[k] == PLAY_WAIT && grant.capture_id[k] < 0 && grant.position(k) == position) begin
            grant.capture_id[k] = ring[index].capture_id;
            grant.ring_slot[k] = index;
          end
      end
      trace($sformatf("symbol %0d.%0d captured into ring slot %0d with P %0d",
                      slot, symbol, index, current_prb_count));
    endfunction

    function bit next_capture();
      int next_slot;
      int next_symbol;
      next_slot = next_slot_symbol(current_slot, current_symbol, next_symbol);
      return mask_bit(next_slot, next_symbol) || parked_covers(current_position() + 1);
    endfunction

    // Lanes

    function int ring_index_of(int capture_id);
      foreach (ring[index])
        if (ring[index].capture_id == capture_id && ring[index].state != RING_EMPTY)
          return index;
      return -1;
    endfunction

    function void lane_fail(int antenna, string why);
      int index;
      lane[antenna].failed = 1;
      index = ring_index_of(lane[antenna].capture_id);
      if (index >= 0 && ring[index].state == RING_CAPTURING)
        mark_incomplete(index, $sformatf("lane %0d: %s", antenna, why));
    endfunction

    function void lane_complete(int antenna);
      int index;
      lane[antenna].complete = 1;
      symbols_complete[antenna] = (symbols_complete[antenna] + 1) % 256;
      index = ring_index_of(lane[antenna].capture_id);
      if (index < 0)
        return;
      ring[index].lane_done[antenna] = 1;
      if (ring[index].state != RING_CAPTURING || ring[index].lane_done != '1)
        return;
      ring[index].state = RING_COMPLETE;
      ring[index].complete_cycle = now;
      for (int a = 0; a < ANTENNAS; a++)
        for (int prb = 0; prb < ring[index].prb_count; prb++)
          snapshot[index][a][prb] = memory[a][word_bank(prb)][word_row(index, prb)];
      foreach (grants[g]) begin
        rxbuf_grant grant = grants[g];
        for (int k = 0; k < grant.symbol_count; k++)
          if (grant.state[k] == PLAY_WAIT && grant.capture_id[k] == ring[index].capture_id) begin
            grant.state[k] = PLAY_READY;
            grant.ready_cycle[k] = now + COMPLETE_MARGIN;
          end
      end
      trace($sformatf("symbol %0d.%0d complete in ring slot %0d", ring[index].slot,
                      ring[index].symbol, index));
    endfunction

    function void lane_write(int antenna);
      lane_state_t state;
      word_t word;
      state = lane[antenna];
      word = compress_prb(state.re_i, state.re_q, state.slot, state.symbol, state.prb);
      memory[antenna][word_bank(state.prb)][word_row(state.ring_slot, state.prb)] = word;
      if (state.prb == state.prb_limit - 1)
        lane_complete(antenna);
    endfunction

    // Close the lane's symbol when the next symbol start arrives
    function void lane_close(int antenna);
      if (!lane[antenna].in_symbol || lane[antenna].waiting || !lane[antenna].capture || lane[antenna].failed)
        return;
      if (lane[antenna].re_count < RES_PER_PRB && lane[antenna].prb < lane[antenna].prb_limit)
        count_prb_error(antenna, "short PRB at the symbol end");
      if (!lane[antenna].complete)
        lane_fail(antenna, "the next symbol started first");
    endfunction

    // One RE as the lane samples it
    function void lane_re(int antenna, bit sym_start, bit prb_start, int slot, int symbol,
                          int value_i, int value_q);
      lane_close_on_start(antenna, sym_start);
      if (sym_start) begin
        lane_open(antenna, slot, symbol);
        store_re(antenna, value_i, value_q);
        return;
      end
      if (lane[antenna].waiting || !lane[antenna].in_symbol || !lane[antenna].capture || lane[antenna].failed)
        return;
      if (prb_start) begin
        if (lane[antenna].re_count < RES_PER_PRB) begin
          if (lane[antenna].prb < lane[antenna].prb_limit) begin
            count_prb_error(antenna, "PRB start before the twelfth RE");
            if (!lane[antenna].complete) begin
              lane_fail(antenna, "short PRB");
              return;
            end
          end
        end
        lane[antenna].prb++;
        lane[antenna].re_count = 0;
        if (lane[antenna].prb >= lane[antenna].prb_limit)
          count_prb_error(antenna, $sformatf("PRB %0d at or above P", lane[antenna].prb));
        store_re(antenna, value_i, value_q);
        return;
      end
      // A PRB with several REs past the twelfth counts once
      if (lane[antenna].re_count >= RES_PER_PRB) begin
        if (lane[antenna].re_count == RES_PER_PRB && lane[antenna].prb < lane[antenna].prb_limit)
          count_prb_error(antenna, "RE past the twelfth");
        lane[antenna].re_count++;
        return;
      end
      store_re(antenna, value_i, value_q);
    endfunction

    function void lane_close_on_start(int antenna, bit sym_start);
      if (sym_start)
        lane_close(antenna);
    endfunction

    function void lane_open(int antenna, int slot, int symbol);
      calendar_mark(slot, symbol);
      lane[antenna].waiting = 0;
      lane[antenna].in_symbol = 1;
      lane[antenna].slot = slot;
      lane[antenna].symbol = symbol;
      lane[antenna].failed = 0;
      lane[antenna].complete = 0;
      lane[antenna].prb = 0;
      lane[antenna].re_count = 0;
      // A lane that reports a symbol the calendar has already left gets no decision
      lane[antenna].capture = slot == current_slot && symbol == current_symbol && current_capture_id >= 0;
      lane[antenna].capture_id = current_capture_id;
      lane[antenna].ring_slot = ring_index_of(current_capture_id);
      lane[antenna].prb_limit = current_prb_count;
    endfunction

    function void store_re(int antenna, int value_i, int value_q);
      int count;
      if (!lane[antenna].capture || lane[antenna].failed)
        return;
      count = lane[antenna].re_count;
      lane[antenna].re_i[count] = value_i;
      lane[antenna].re_q[count] = value_q;
      lane[antenna].re_count = count + 1;
      if (count + 1 == RES_PER_PRB && lane[antenna].prb < lane[antenna].prb_limit)
        lane_write(antenna);
    endfunction

    // Grants

    // Judge a grant against one view of the calendar. Returns 0 when the
    // grant is dropped.
    function bit judge(calendar_view_t view, int grant_slot, int slot_offset, int start_symbol,
                       int length, int prb_start, int prb_count_granted,
                       output outcome_t outcome[SYMBOLS_PER_SLOT]);
      int age;
      int distance;
      int target_slot;
      longint target_position;
      longint position;
      int index;
      foreach (outcome[k])
        outcome[k] = OUTCOME_LOST;
      if (!view.has_time_base)
        return 0;
      age = (view.current_slot - grant_slot + 4) % 4;
      if (age >= 2 || length == 0 || start_symbol + length > SYMBOLS_PER_SLOT ||
          prb_count_granted == 0 || prb_start + prb_count_granted > view.prb_count)
        return 0;
      distance = slot_offset - age;
      target_slot = (grant_slot + slot_offset) % 4;
      target_position = (view.current_position - view.current_symbol) / SYMBOLS_PER_SLOT + distance;
      for (int k = 0; k < length; k++) begin
        position = target_position * SYMBOLS_PER_SLOT + start_symbol + k;
        if (position > view.current_position) begin
          outcome[k] = OUTCOME_PARK;
          continue;
        end
        index = -1;
        foreach (view.ring[entry])
          if (view.ring[entry].state != RING_EMPTY && view.ring[entry].slot == target_slot &&
              view.ring[entry].symbol == start_symbol + k)
            index = entry;
        if (position == view.current_position && view.current_capture_id < 0)
          outcome[k] = OUTCOME_UNSPECIFIED;
        else if (index < 0)
          outcome[k] = OUTCOME_LOST;
        else if (view.ring[index].state == RING_COMPLETE)
          outcome[k] = OUTCOME_PLAY;
        else if (view.ring[index].state == RING_CAPTURING)
          outcome[k] = OUTCOME_PARK;
        else
          outcome[k] = OUTCOME_LOST;
      end
      return 1;
    endfunction

    function calendar_view_t view();
      calendar_view_t present;
      present.has_time_base = has_time_base;
      present.current_slot = current_slot;
      present.current_symbol = current_symbol;
      present.current_position = current_position();
      present.current_capture_id = current_capture_id;
      present.prb_count = prb_count();
      present.ring = ring;
      return present;
    endfunction

    // Take a grant handshaken at edge `now`. Returns null for a dropped grant.
    function rxbuf_grant take_grant(int grant_slot, int slot_offset, int start_symbol, int length,
                                    int prb_start, int prb_count_granted);
      rxbuf_grant grant;
      outcome_t outcome[SYMBOLS_PER_SLOT];
      outcome_t earlier[SYMBOLS_PER_SLOT];
      bit accepted;
      bit accepted_earlier;
      int index;
      int age;

      accepted = judge(view(), grant_slot, slot_offset, start_symbol, length, prb_start,
                       prb_count_granted, outcome);

      // A handshake soon after a move may still meet the previous symbol
      if (now - last_move_cycle < START_MARGIN && before_move.has_time_base) begin
        accepted_earlier = judge(before_move, grant_slot, slot_offset, start_symbol, length,
                                 prb_start, prb_count_granted, earlier);
        if (accepted != accepted_earlier)
          fail("bench: grant taken too close to a symbol start, acceptance depends on the cycle");
        else if (accepted)
          for (int k = 0; k < length; k++)
            if ((outcome[k] == OUTCOME_LOST) != (earlier[k] == OUTCOME_LOST) ||
                outcome[k] == OUTCOME_UNSPECIFIED || earlier[k] == OUTCOME_UNSPECIFIED)
              fail("bench: grant taken too close to a symbol start, its outcome depends on the cycle");
      end

      if (!accepted) begin
        if (grants_dropped < 255)
          grants_dropped++;
        trace($sformatf("grant dropped: slot %0d offset %0d symbols %0d+%0d PRBs %0d+%0d",
                        grant_slot, slot_offset, start_symbol, length, prb_start, prb_count_granted));
        return null;
      end

      grant = new();
      grant.id = next_grant_id++;
      grant.grant_slot = grant_slot;
      grant.slot_offset = slot_offset;
      grant.start_symbol = start_symbol;
      grant.length = length;
      grant.prb_start = prb_start;
      grant.prb_count = prb_count_granted;
      grant.target_slot = (grant_slot + slot_offset) % 4;
      age = (current_slot - grant_slot + 4) % 4;
      grant.target_slot_position = slot_position + slot_offset - age;
      grant.take_cycle = now;
      grant.symbol_count = length;
      grant.started = 0;
      for (int k = 0; k < length; k++) begin
        grant.symbol[k] = start_symbol + k;
        grant.capture_id[k] = -1;
        grant.ring_slot[k] = -1;
        grant.complete_at_take[k] = 0;
        index = find_ring(grant.target_slot, start_symbol + k);
        case (outcome[k])
          OUTCOME_PLAY: begin
            grant.state[k] = PLAY_READY;
            grant.capture_id[k] = ring[index].capture_id;
            grant.ring_slot[k] = index;
            grant.ready_cycle[k] = now;
            grant.complete_at_take[k] = 1;
          end
          OUTCOME_PARK: begin
            grant.state[k] = PLAY_WAIT;
            if (grant.position(k) <= current_position()) begin
              grant.capture_id[k] = ring[index].capture_id;
              grant.ring_slot[k] = index;
            end
          end
          OUTCOME_UNSPECIFIED: begin
            grant.state[k] = PLAY_LOST;
            note($sformatf("grant %0d names the current symbol %0d, which is not being captured; the specification does not say its outcome",
                           grant.id, start_symbol + k));
            count_lost("current symbol skipped");
          end
          default: begin
            grant.state[k] = PLAY_LOST;
            count_lost($sformatf("grant %0d symbol %0d not in the ring", grant.id, start_symbol + k));
          end
        endcase
      end
      grant.latency_rule = grant.complete_at_take[0] &&
                           now - ring[grant.ring_slot[0]].complete_cycle >= COMPLETE_MARGIN;
      trace($sformatf("%s taken", grant.describe()));
      if (grant.next_index() >= 0)
        grants.push_back(grant);
      return grant;
    endfunction

    function int table_size();
      return grants.size();
    endfunction

    // Entries that the block must still hold. A grant with nothing parked
    // may have issued all its reads while its beats are still on their way.
    function int held_entries();
      int count = 0;
      foreach (grants[g])
        for (int k = 0; k < grants[g].symbol_count; k++)
          if (grants[g].state[k] == PLAY_WAIT) begin
            count++;
            break;
          end
      return count;
    endfunction

    function bit any_ready();
      foreach (grants[g]) begin
        int index = grants[g].next_index();
        if (index >= 0 && grants[g].state[index] == PLAY_READY)
          return 1;
      end
      return 0;
    endfunction

    function bit any_waiting();
      foreach (grants[g])
        for (int k = 0; k < grants[g].symbol_count; k++)
          if (grants[g].state[k] == PLAY_WAIT || grants[g].state[k] == PLAY_READY ||
              grants[g].state[k] == PLAY_STREAMING)
            return 1;
      return 0;
    endfunction

    // Check the first beat of a symbol at the read port and open its stream
    function rxbuf_stream start_stream(int slot, int symbol, int prb);
      rxbuf_stream stream;
      rxbuf_grant chosen;
      int chosen_index;
      int chosen_position;
      int index;

      chosen = null;
      chosen_position = -1;
      foreach (grants[g]) begin
        index = grants[g].next_index();
        if (chosen == null && index >= 0 && grants[g].state[index] == PLAY_READY &&
            grants[g].target_slot == slot && grants[g].symbol[index] == symbol &&
            grants[g].prb_start == prb) begin
          chosen = grants[g];
          chosen_index = index;
          chosen_position = g;
        end
      end
      if (chosen == null) begin
        fail($sformatf("unexpected beat: slot %0d symbol %0d PRB %0d starts no granted, playable symbol",
                       slot, symbol, prb));
        describe_table();
        return null;
      end

      // Oldest first, unless the chosen grant goes on with its own complete symbols
      if (!(chosen == last_streamed && chosen.complete_at_take[chosen_index]))
        for (int g = 0; g < chosen_position; g++) begin
          index = grants[g].next_index();
          if (index >= 0 && grants[g].state[index] == PLAY_READY &&
              grants[g].ready_cycle[index] + 16 < now)
            fail($sformatf("order: %s symbol %0d played before the older %s symbol %0d, ready since cycle %0d",
                           chosen.describe(), symbol, grants[g].describe(), grants[g].symbol[index],
                           grants[g].ready_cycle[index]));
        end

      chosen.state[chosen_index] = PLAY_STREAMING;
      if (!chosen.started) begin
        chosen.started = 1;
        chosen.first_beat_cycle = now;
      end
      last_streamed = chosen;
      stream = new();
      stream.grant = chosen;
      stream.index = chosen_index;
      stream.slot = slot;
      stream.symbol = symbol;
      stream.next_prb = chosen.prb_start;
      stream.last_prb = chosen.prb_start + chosen.prb_count - 1;
      stream.first_cycle = now;
      for (int a = 0; a < ANTENNAS; a++)
        for (int p = chosen.prb_start; p <= stream.last_prb; p++)
          stream.words[a][p] = snapshot[chosen.ring_slot[chosen_index]][a][p];
      trace($sformatf("%s plays slot %0d symbol %0d", chosen.describe(), slot, symbol));
      return stream;
    endfunction

    function void finish_stream(rxbuf_stream stream);
      stream.grant.state[stream.index] = PLAY_DONE;
      retire_grants();
    endfunction

    function void describe_table();
      foreach (grants[g]) begin
        string text;
        text = grants[g].describe();
        for (int k = 0; k < grants[g].symbol_count; k++)
          text = {text, $sformatf(" [%0d:%s]", grants[g].symbol[k], grants[g].state[k].name())};
        $display("      table: %s", text);
      end
    endfunction
  endclass

endpackage
