// RXBUF top-level testbench

package rxbuf_tb_support;

  import rxbuf_model::*;

  `include "rxbuf_tb_corners.svh"

  typedef struct {
    bit valid;
    bit sym_start;
    bit prb_start;
    int symbol;
    int slot;
    int value_i;
    int value_q;
    int tag;
    int prb;
    int re;
    bit last;
  } fe_entry_t;

  typedef struct {
    int slot;
    int symbol;
    int prbs;
    bit full;
    int short_prb[ANTENNAS];
    bit omit_start[ANTENNAS];
    int extra_re[ANTENNAS];
    int extra_res[ANTENNAS];
    int lag[ANTENNAS];
    int sparse;
    int gap;
    int pattern;
    int expect_capture;
  } symbol_plan_t;

  // RE schedule of the four antennas, one entry per fe_clk cycle
  class rxbuf_fe_source;
    fe_entry_t queue[ANTENNAS][$];
    fe_entry_t presented[ANTENNAS];
    int next_tag = 0;
    int timeline_slot = 0;
    int timeline_symbol = 0;
    int prbs = MAX_PRBS;
    int symbol_expect[int];
    int symbol_slot[int];
    int symbol_number[int];
    int symbol_last_count[int];
    int unsigned random_state = 32'h2545F491;

    // Repeatable random numbers, independent of the simulator's generator
    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_next() % (high - low + 1));
    endfunction

    function void seed(int value);
      random_state = random_state ^ (32'(value) * 32'h9E3779B9);
      if (random_state == 0)
        random_state = 1;
    endfunction

    function fe_entry_t idle_entry(fe_entry_t previous);
      fe_entry_t entry;
      entry = previous;
      entry.valid = 0;
      entry.sym_start = 0;
      entry.prb_start = 0;
      entry.last = 0;
      entry.tag = -1;
      entry.value_i = int'(random_next() & 'hFFFF) - 32768;
      entry.value_q = int'(random_next() & 'hFFFF) - 32768;
      return entry;
    endfunction

    function symbol_plan_t plan_symbol(bit full);
      symbol_plan_t plan;
      plan.slot = timeline_slot;
      plan.symbol = timeline_symbol;
      plan.prbs = prbs;
      plan.full = full;
      for (int a = 0; a < ANTENNAS; a++) begin
        plan.short_prb[a] = -1;
        plan.omit_start[a] = 0;
        plan.extra_re[a] = -1;
        plan.extra_res[a] = 1;
        plan.lag[a] = 0;
      end
      plan.sparse = 0;
      plan.gap = full ? 24 : 16;
      plan.pattern = 0;
      plan.expect_capture = full ? 1 : 2;
      return plan;
    endfunction

    function int random_value(int scale);
      int bound;
      if (scale >= 9)
        return (random_next() & 1) ? 32767 : -32768;
      bound = (scale >= 8) ? 32768 : (256 << scale);
      return random_range(-bound, bound - 1);
    endfunction

    // Queue one symbol on every antenna and advance the timeline
    function int queue_symbol(symbol_plan_t plan);
      int tag;
      int total;
      int idle_before[$];
      fe_entry_t staged[ANTENNAS][$];
      fe_entry_t entry;
      int longest;
      int scale;
      int corner;
      int last_index;

      tag = next_tag++;
      total = plan.full ? plan.prbs * RES_PER_PRB : 1;
      for (int n = 0; n < total; n++)
        idle_before.push_back((plan.sparse > 0 && n > 0 && random_range(0, 99) < plan.sparse) ?
                              random_range(1, 3) : 0);

      for (int a = 0; a < ANTENNAS; a++) begin
        entry = idle_entry(presented[a]);
        entry.slot = plan.slot;
        entry.symbol = plan.symbol;
        repeat (plan.lag[a])
          staged[a].push_back(entry);
        last_index = -1;
        scale = 0;
        for (int n = 0; n < total; n++) begin
          int prb = n / RES_PER_PRB;
          int re = n % RES_PER_PRB;
          repeat (idle_before[n])
            staged[a].push_back(idle_entry(entry));
          if (re == 0)
            scale = random_range(0, 9);
          if (plan.short_prb[a] == prb && re == RES_PER_PRB - 1) begin
            staged[a].push_back(idle_entry(entry));
            continue;
          end
          entry.valid = 1;
          entry.sym_start = (n == 0) && !plan.omit_start[a];
          entry.prb_start = (re == 0);
          entry.tag = tag;
          entry.prb = prb;
          entry.re = re;
          entry.last = 0;
          if (plan.pattern == 1) begin
            corner = (prb + 3 * a) % CORNER_PRBS;
            entry.value_i = corner_input[corner][2 * re];
            entry.value_q = corner_input[corner][2 * re + 1];
          end else begin
            entry.value_i = random_value(scale == 9 && random_range(0, 3) != 0 ? 8 : scale);
            entry.value_q = random_value(scale == 9 && random_range(0, 3) != 0 ? 8 : scale);
          end
          staged[a].push_back(entry);
          last_index = staged[a].size() - 1;
          if (plan.extra_re[a] == prb && re == RES_PER_PRB - 1) begin
            entry.prb_start = 0;
            entry.sym_start = 0;
            for (int extra = 0; extra < plan.extra_res[a]; extra++) begin
              entry.re = RES_PER_PRB + extra;
              entry.value_i = random_value(scale);
              entry.value_q = random_value(scale);
              staged[a].push_back(entry);
            end
            last_index = staged[a].size() - 1;
          end
        end
        if (last_index >= 0) begin
          entry = staged[a][last_index];
          entry.last = 1;
          staged[a][last_index] = entry;
        end
      end

      // Pad the antennas to one length so that the next symbol starts aligned
      longest = 0;
      for (int a = 0; a < ANTENNAS; a++)
        if (staged[a].size() > longest)
          longest = staged[a].size();
      for (int a = 0; a < ANTENNAS; a++) begin
        entry = idle_entry(staged[a].size() > 0 ? staged[a][0] : presented[a]);
        while (staged[a].size() < longest + plan.gap)
          staged[a].push_back(idle_entry(entry));
        for (int n = 0; n < staged[a].size(); n++)
          queue[a].push_back(staged[a][n]);
      end

      symbol_expect[tag] = plan.expect_capture;
      symbol_slot[tag] = plan.slot;
      symbol_number[tag] = plan.symbol;
      symbol_last_count[tag] = 0;
      timeline_symbol = plan.symbol + 1;
      timeline_slot = plan.slot;
      if (timeline_symbol == SYMBOLS_PER_SLOT) begin
        timeline_symbol = 0;
        timeline_slot = (plan.slot + 1) % 4;
      end
      return tag;
    endfunction

    function int queue_full(int count = -1);
      symbol_plan_t plan;
      plan = plan_symbol(1);
      if (count > 0)
        plan.prbs = count;
      return queue_symbol(plan);
    endfunction

    function int queue_skipped(int gap = 16);
      symbol_plan_t plan;
      plan = plan_symbol(0);
      plan.gap = gap;
      return queue_symbol(plan);
    endfunction

    function void queue_idle(int cycles);
      fe_entry_t entry;
      for (int a = 0; a < ANTENNAS; a++) begin
        entry = idle_entry(queue[a].size() > 0 ? queue[a][$] : presented[a]);
        repeat (cycles)
          queue[a].push_back(idle_entry(entry));
      end
    endfunction

    function void flush();
      for (int a = 0; a < ANTENNAS; a++)
        queue[a].delete();
    endfunction

    // Start the timeline again at slot 0, symbol 0, with the run's seed
    function void restart(int value);
      flush();
      timeline_slot = 0;
      timeline_symbol = 0;
      prbs = MAX_PRBS;
      random_state = 32'h2545F491;
      seed(value);
    endfunction

    // A queue that runs dry is taken as ending in a symbol start
    function int fe_cycles_to_next_start();
      for (int n = 0; n < queue[0].size(); n++)
        if (queue[0][n].sym_start)
          return n;
      return queue[0].size();
    endfunction

    function bit idle();
      for (int a = 0; a < ANTENNAS; a++)
        if (queue[a].size() > 0)
          return 0;
      return 1;
    endfunction

    // Next entry of each antenna at a falling edge of fe_clk
    function void advance();
      for (int a = 0; a < ANTENNAS; a++) begin
        if (queue[a].size() > 0)
          presented[a] = queue[a].pop_front();
        else
          presented[a] = idle_entry(presented[a]);
      end
    endfunction
  endclass

endpackage

module rxbuf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxbuf_model::*;
  import rxbuf_tb_support::*;

  localparam real FE_PERIOD = 4.0691;
  localparam real RING_PERIOD = 10.0;
  localparam int LATENCY_LIMIT = 8;
  localparam int DRAIN_LIMIT = 280;

  // Clocks and resets
  real core_period = 0.9412;
  logic core_clk = 0;
  logic fe_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic fe_rst_n = 1;
  logic ring_rst_n = 1;

  // FFT
  logic [3:0] fft_valid = '0;
  logic [63:0] fft_i = '0;
  logic [63:0] fft_q = '0;
  logic [3:0] fft_sym_start = '0;
  logic [15:0] fft_sym_num = '0;
  logic [7:0] fft_slot_num = '0;
  logic [3:0] fft_prb_start = '0;
  wire [3:0] skip_request;

  // Grant port
  logic grant_valid = 0;
  wire grant_ready;
  logic [1:0] grant_slot = '0;
  logic [1:0] grant_slot_offset = '0;
  logic [3:0] grant_start_symbol = '0;
  logic [3:0] grant_length = '0;
  logic [8:0] grant_prb_start = '0;
  logic [8:0] grant_prb_count = '0;

  // Read port
  wire demod_valid;
  wire [1535:0] demod_data;
  wire [1:0] demod_slot;
  wire [3:0] demod_symbol;
  wire [8:0] demod_prb;
  wire demod_last;

  // Register ring
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  // Scan, held off
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  rxbuf dut (
    .core_clk(core_clk),
    .fe_clk(fe_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .fe_rst_n(fe_rst_n),
    .ring_rst_n(ring_rst_n),
    .fft_valid(fft_valid),
    .fft_i(fft_i),
    .fft_q(fft_q),
    .fft_sym_start(fft_sym_start),
    .fft_sym_num(fft_sym_num),
    .fft_slot_num(fft_slot_num),
    .fft_prb_start(fft_prb_start),
    .skip_request(skip_request),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_slot(grant_slot),
    .grant_slot_offset(grant_slot_offset),
    .grant_start_symbol(grant_start_symbol),
    .grant_length(grant_length),
    .grant_prb_start(grant_prb_start),
    .grant_prb_count(grant_prb_count),
    .demod_valid(demod_valid),
    .demod_data(demod_data),
    .demod_slot(demod_slot),
    .demod_symbol(demod_symbol),
    .demod_prb(demod_prb),
    .demod_last(demod_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rxbuf_reference model = new();

  string test_name = "workload";
  bit verbose = 0;
  int seed = 1;
  int bench_errors = 0;
  bit finished = 0;
  bit last_part = 1;
  realtime part_start = 0;
  bit checks_on = 0;
  longint core_cycle = 0;

  // Reporting

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR [cycle %0d, %0.3f us] %s", core_cycle, $realtime / 1000.0, text);
  endfunction

  function automatic void progress(string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  // Clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.2;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.1;
    #(0.6 + 0.37 * (seed % 7));
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  // A test may stretch the low phase of ring_clk to place the ring frames
  // against the other clocks. The next rising edge comes half a period after
  // ring_hold falls.
  bit ring_hold = 0;

  initial begin
    #0.1;
    #(1.2 + 0.61 * (seed % 11));
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk && ring_hold)
        wait (!ring_hold);
    end
  end

  // FFT driver

  rxbuf_fe_source source = new();

  longint symbol_start_cycle[int];
  longint symbol_end_cycle[int];
  longint prb_end_history[longint];
  int fifo_writes[ANTENNAS];
  bit mark_since_core_reset = 0;
  longint last_reset_release = 0;

  function automatic int random_range(int low, int high);
    return source.random_range(low, high);
  endfunction

  function automatic int unsigned random_next();
    return source.random_next();
  endfunction

  function automatic symbol_plan_t plan_symbol(bit full);
    return source.plan_symbol(full);
  endfunction

  function automatic int queue_symbol(symbol_plan_t plan);
    return source.queue_symbol(plan);
  endfunction

  function automatic int queue_full(int prbs = -1);
    return source.queue_full(prbs);
  endfunction

  function automatic int queue_skipped(int gap = 16);
    return source.queue_skipped(gap);
  endfunction

  function automatic void queue_idle(int cycles);
    source.queue_idle(cycles);
  endfunction

  function automatic void flush_fe_source();
    source.flush();
  endfunction

  function automatic bit fe_idle();
    return source.idle();
  endfunction

  // Present at the falling edge, so that the rising edge samples a settled value
  always @(negedge fe_clk) begin
    source.advance();
    for (int a = 0; a < ANTENNAS; a++) begin
      fft_valid[a] = source.presented[a].valid;
      fft_sym_start[a] = source.presented[a].sym_start;
      fft_prb_start[a] = source.presented[a].prb_start;
      fft_sym_num[4*a +: 4] = 4'(source.presented[a].symbol);
      fft_slot_num[2*a +: 2] = 2'(source.presented[a].slot);
      fft_i[16*a +: 16] = 16'(source.presented[a].value_i);
      fft_q[16*a +: 16] = 16'(source.presented[a].value_q);
    end
  end

  // Follow every RE that the lanes sample
  // The lane input registers stay in reset for the two fe_clk edges that the
  // release of fe_rst_n takes through the reset synchronizer, so REs sampled
  // there are not passed to the model.
  int fe_edges_since_release = 0;

  always @(posedge fe_clk) begin
    model.now = core_cycle;
    if (!fe_rst_n)
      fe_edges_since_release = 0;
    else if (fe_edges_since_release < 3)
      fe_edges_since_release++;
    for (int a = 0; a < ANTENNAS; a++)
      if (source.presented[a].valid && fe_rst_n && core_rst_n && fe_edges_since_release > 2)
        accept_re(a, source.presented[a]);
  end

  function automatic longint prb_key(int tag, int prb, int antenna);
    return (longint'(tag) * 1024 + prb) * ANTENNAS + antenna;
  endfunction

  function automatic void accept_re(int antenna, fe_entry_t entry);
    bit first;
    fifo_writes[antenna]++;
    first = entry.sym_start && !symbol_start_cycle.exists(entry.tag);
    model.lane_re(antenna, entry.sym_start, entry.prb_start, entry.slot, entry.symbol,
                  entry.value_i, entry.value_q);
    if (entry.sym_start)
      mark_since_core_reset = 1;
    if (first) begin
      symbol_start_cycle[entry.tag] = core_cycle;
      if (source.symbol_expect[entry.tag] == 1 && model.current_capture_id < 0)
        error($sformatf("bench: symbol %0d.%0d planned as captured, but the calendar skips it",
                        entry.slot, entry.symbol));
      if (source.symbol_expect[entry.tag] == 2 && model.current_capture_id >= 0)
        error($sformatf("bench: symbol %0d.%0d planned as skipped, but the calendar captures it",
                        entry.slot, entry.symbol));
    end
    if (entry.re == RES_PER_PRB - 1)
      prb_end_history[prb_key(entry.tag, entry.prb, antenna)] = core_cycle;
    if (entry.last && source.symbol_last_count.exists(entry.tag)) begin
      source.symbol_last_count[entry.tag]++;
      if (source.symbol_last_count[entry.tag] == ANTENNAS)
        symbol_end_cycle[entry.tag] = core_cycle;
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_fe(int cycles);
    repeat (cycles)
      @(posedge fe_clk);
  endtask

  task automatic wait_started(int tag, int extra = 0);
    while (!symbol_start_cycle.exists(tag))
      @(posedge core_clk);
    while (core_cycle < symbol_start_cycle[tag] + extra)
      @(posedge core_clk);
  endtask

  task automatic wait_presented(int tag, int extra = 0);
    while (!symbol_end_cycle.exists(tag))
      @(posedge core_clk);
    while (core_cycle < symbol_end_cycle[tag] + extra)
      @(posedge core_clk);
  endtask

  // Wait until the symbol is complete in the block for certain
  task automatic wait_complete(int tag);
    wait_presented(tag, int'(COMPLETE_MARGIN));
  endtask

  task automatic wait_fe_drained();
    while (!fe_idle())
      @(posedge fe_clk);
    wait_fe(2);
  endtask

  // Grant driver

  typedef struct {
    int grant_slot;
    int slot_offset;
    int start_symbol;
    int length;
    int prb_start;
    int prb_count;
    int tag;
  } grant_request_t;

  grant_request_t grant_queue[$];
  int next_grant_tag = 0;
  rxbuf_grant taken_grant[int];
  longint take_cycle[int];
  longint last_take_cycle = -100;
  int grants_taken = 0;

  function automatic int offer_grant(int slot, int offset, int start, int length, int prb_start,
                                     int prb_count);
    grant_request_t request;
    request.grant_slot = slot;
    request.slot_offset = offset;
    request.start_symbol = start;
    request.length = length;
    request.prb_start = prb_start;
    request.prb_count = prb_count;
    request.tag = next_grant_tag++;
    grant_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic wait_taken(int tag, int limit = 200000);
    int cycles = 0;
    while (!take_cycle.exists(tag)) begin
      @(posedge core_clk);
      if (++cycles == limit) begin
        error($sformatf("grant %0d not taken within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (grant_queue.size() > 0) begin
      grant_valid = 1;
      grant_slot = 2'(grant_queue[0].grant_slot);
      grant_slot_offset = 2'(grant_queue[0].slot_offset);
      grant_start_symbol = 4'(grant_queue[0].start_symbol);
      grant_length = 4'(grant_queue[0].length);
      grant_prb_start = 9'(grant_queue[0].prb_start);
      grant_prb_count = 9'(grant_queue[0].prb_count);
    end else begin
      grant_valid = 0;
      grant_slot = 2'(random_next());
      grant_start_symbol = 4'(random_next());
      grant_prb_count = 9'(random_next());
    end
  end

  // Read port scoreboard

  rxbuf_stream stream = null;
  bit rogue_stream = 0;
  bit stream_with_capture = 0;
  int latency_max = -1;
  int latency_count = 0;
  int drain_max = -1;
  int beats_seen = 0;
  int symbols_played = 0;
  rxbuf_grant latency_watch[$];
  int corner_slot = -1;
  int corner_symbol = -1;
  longint last_stream_end = -100;

  function automatic void take_grant_now();
    grant_request_t request;
    rxbuf_grant grant;
    request = grant_queue.pop_front();
    if (core_cycle - last_take_cycle <= 2)
      error("grant taken within two cycles of the previous one");
    last_take_cycle = core_cycle;
    grants_taken++;
    grant = model.take_grant(request.grant_slot, request.slot_offset, request.start_symbol,
                             request.length, request.prb_start, request.prb_count);
    if (verbose)
      $display("[cycle %0d] grant %0d taken: slot %0d offset %0d symbols %0d+%0d PRBs %0d+%0d%s", core_cycle,
               request.tag, request.grant_slot, request.slot_offset, request.start_symbol, request.length,
               request.prb_start, request.prb_count, grant == null ? ", dropped" : "");
    take_cycle[request.tag] = core_cycle;
    if (grant != null) begin
      taken_grant[request.tag] = grant;
      if (grant.latency_rule)
        latency_watch.push_back(grant);
    end
  endfunction

  function automatic void check_corner_beat();
    int corner;
    int expected;
    int seen;
    for (int a = 0; a < ANTENNAS; a++) begin
      corner = (int'(demod_prb) + 3 * a) % CORNER_PRBS;
      for (int k = 0; k < 24; k++) begin
        expected = corner_mantissa[corner][k] * (1 << corner_exponent[corner]);
        seen = int'(signed'(demod_data[384*a + 32*(k/2) + ((k % 2 == 0) ? 16 : 0) +: 16]));
        if (seen != expected)
          error($sformatf("corner PRB %0d antenna %0d value %0d (input %0d): read back %0d, worked value %0d",
                          corner, a, k, corner_input[corner][k], seen, expected));
      end
    end
  endfunction

  function automatic void report_data_mismatch(beat_t expected);
    int shown = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int r = 0; r < RES_PER_PRB; r++)
        if (demod_data[384*a + 32*r +: 32] !== expected[384*a + 32*r +: 32] && shown < 4) begin
          shown++;
          $display("      antenna %0d RE %0d: expected I %0d Q %0d, seen I %0d Q %0d", a, r,
                   signed'(expected[384*a + 32*r + 16 +: 16]), signed'(expected[384*a + 32*r +: 16]),
                   signed'(demod_data[384*a + 32*r + 16 +: 16]), signed'(demod_data[384*a + 32*r +: 16]));
        end
  endfunction

  // Among parked grants the oldest plays first, also when both became
  // playable at the same completion. Only a grant whose symbol was complete
  // when it was taken, or one going straight on into its next symbol, may
  // pass an older one.
  function automatic void check_order(rxbuf_grant previous);
    rxbuf_grant chosen;
    rxbuf_grant older;
    int index;
    longint chosen_complete;
    chosen = stream.grant;
    if (chosen.complete_at_take[stream.index])
      return;
    if (chosen == previous && core_cycle - last_stream_end <= 3)
      return;
    chosen_complete = model.ring[chosen.ring_slot[stream.index]].complete_cycle;
    foreach (model.grants[g]) begin
      older = model.grants[g];
      if (older == chosen)
        break;
      index = older.next_index();
      if (index >= 0 && older.state[index] == PLAY_READY &&
          model.ring[older.ring_slot[index]].complete_cycle <= chosen_complete)
        error($sformatf("order: %s symbol %0d played before the older %s symbol %0d, complete no later",
                        chosen.describe(), stream.symbol, older.describe(), older.symbol[index]));
    end
  endfunction

  function automatic void check_beat();
    beat_t expected;
    int latency;
    int drain;
    rxbuf_grant previous_grant;

    beats_seen++;
    if ($isunknown({demod_slot, demod_symbol, demod_prb, demod_last}))
      error("demod_slot, demod_symbol, demod_prb or demod_last unknown with demod_valid high");
    if (rogue_stream) begin
      if (demod_last)
        rogue_stream = 0;
      return;
    end

    if (stream == null) begin
      previous_grant = model.last_streamed;
      stream = model.start_stream(int'(demod_slot), int'(demod_symbol), int'(demod_prb));
      if (stream == null) begin
        bench_errors++;
        rogue_stream = !demod_last;
        return;
      end
      check_order(previous_grant);
      stream_with_capture = !fe_idle();
      if (stream.grant.first_beat_cycle == core_cycle && stream.grant.latency_rule) begin
        latency = int'(core_cycle - 1 - stream.grant.take_cycle);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          error($sformatf("%s: first PRB left at edge %0d after the handshake, limit %0d",
                          stream.grant.describe(), latency, LATENCY_LIMIT));
      end
    end

    if (int'(demod_prb) != stream.next_prb)
      error($sformatf("slot %0d symbol %0d: PRB %0d where PRB %0d was due", stream.slot,
                      stream.symbol, demod_prb, stream.next_prb));
    if (int'(demod_slot) != stream.slot || int'(demod_symbol) != stream.symbol)
      error($sformatf("beat of slot %0d symbol %0d inside the stream of slot %0d symbol %0d",
                      demod_slot, demod_symbol, stream.slot, stream.symbol));
    if (int'(demod_prb) >= stream.grant.prb_start && int'(demod_prb) <= stream.last_prb) begin
      expected = stream.expected_data(int'(demod_prb));
      if (demod_data !== expected) begin
        error($sformatf("data of slot %0d symbol %0d PRB %0d differs from the model", stream.slot,
                        stream.symbol, demod_prb));
        report_data_mismatch(expected);
      end
      if (int'(demod_slot) == corner_slot && int'(demod_symbol) == corner_symbol)
        check_corner_beat();
    end
    if (demod_last != (int'(demod_prb) == stream.last_prb))
      error($sformatf("slot %0d symbol %0d PRB %0d: demod_last %0d, last granted PRB is %0d",
                      stream.slot, stream.symbol, demod_prb, demod_last, stream.last_prb));
    stream.next_prb = int'(demod_prb) + 1;

    if (demod_last || int'(demod_prb) >= stream.last_prb) begin
      drain = int'(core_cycle - stream.first_cycle) + 1;
      if (stream.grant.prb_count == MAX_PRBS && stream_with_capture) begin
        if (drain > drain_max)
          drain_max = drain;
        if (drain > DRAIN_LIMIT)
          error($sformatf("slot %0d symbol %0d drained in %0d cycles while the next symbol was captured, limit %0d",
                          stream.slot, stream.symbol, drain, DRAIN_LIMIT));
      end
      symbols_played++;
      last_stream_end = core_cycle;
      model.finish_stream(stream);
      stream = null;
    end
  endfunction

  // Checks at every rising edge of core_clk
  always @(posedge core_clk) begin
    bit port_idle;
    core_cycle++;
    model.now = core_cycle;
    if (checks_on && !finished) begin
      if ($isunknown({grant_ready, demod_valid}))
        error("grant_ready or demod_valid unknown");

      if (grant_ready && core_rst_n && !mark_since_core_reset)
        error("grant_ready high before the first symbol start after reset");
      port_idle = (stream == null);
      if (grant_ready && port_idle && model.held_entries() >= GRANT_ENTRIES) begin
        error("grant_ready high with four grants in the table");
        model.describe_table();
      end

      if (grant_valid && grant_ready) begin
        if (!core_rst_n)
          error("grant handshake while core_rst_n is asserted");
        else if (!mark_since_core_reset)
          error("grant handshake before the first symbol start after reset");
        take_grant_now();
      end else if (grant_ready && core_cycle - last_take_cycle <= 2) begin
        error("grant_ready high within two cycles after a handshake");
      end


      if (demod_valid) begin
        if (!core_rst_n)
          error("demod_valid beat while core_rst_n is asserted");
        else
          check_beat();
      end

      foreach (latency_watch[g])
        if (!latency_watch[g].started && core_cycle - latency_watch[g].take_cycle > LATENCY_LIMIT + 1) begin
          error($sformatf("%s: no PRB by edge %0d after the handshake", latency_watch[g].describe(),
                          LATENCY_LIMIT + 1));
          latency_watch[g].started = 1;
        end
      for (int g = latency_watch.size() - 1; g >= 0; g--)
        if (latency_watch[g].started)
          latency_watch.delete(g);
    end
  end

  // Read port between beats
  // Outside a beat the demod outputs keep the PRB played last. From a core
  // reset to the first beat the header and demod_last read 0 and the data is
  // not defined.
  logic [15:0] held_header = '0;
  logic [1535:0] held_data;
  bit held_data_known = 0;

  always @(posedge core_clk) begin
    logic [15:0] header;
    header = {demod_slot, demod_symbol, demod_prb, demod_last};
    if (!core_rst_n) begin
      held_header = '0;
      held_data_known = 0;
    end else if (demod_valid === 1'b1) begin
      held_header = header;
      held_data = demod_data;
      held_data_known = 1;
    end else if (checks_on && !finished) begin
      if (header !== held_header)
        error($sformatf("between beats demod slot %0d symbol %0d PRB %0d last %b, the last beat was slot %0d symbol %0d PRB %0d last %b",
                        demod_slot, demod_symbol, demod_prb, demod_last, held_header[15:14], held_header[13:10],
                        held_header[9:1], held_header[0]));
      if (held_data_known && demod_data !== held_data)
        error("demod_data changed between beats");
    end
  end

  // Valids fall at once when their reset is asserted
  always @(negedge core_rst_n) begin
    if (checks_on) begin
      #0.001;
      if (grant_ready !== 1'b0 || demod_valid !== 1'b0)
        error("grant_ready or demod_valid still high after core_rst_n was asserted");
    end
  end

  always @(negedge ring_rst_n) begin
    if (checks_on) begin
      #0.001;
      if (ring_out_valid !== 1'b0)
        error("ring_out_valid still high after ring_rst_n was asserted");
    end
  end

  // Skip requests against the calendar

  bit skip_checks_on = 0;
  int skip_checks = 0;
  longint last_config_cycle = 0;

  always @(posedge fe_clk) begin
    longint quiet_since;
    bit expected;
    if (checks_on && fe_rst_n && core_rst_n) begin
      if ($isunknown(skip_request) && core_cycle - last_reset_release > 64)
        error("skip_request unknown");
      quiet_since = model.last_move_cycle;
      if (last_take_cycle > quiet_since)
        quiet_since = last_take_cycle;
      if (last_reset_release > quiet_since)
        quiet_since = last_reset_release;
      if (skip_checks_on && model.has_time_base && last_config_cycle < model.last_move_cycle &&
          core_cycle - quiet_since > 120) begin
        expected = !model.next_capture();
        skip_checks++;
        if (skip_request !== {ANTENNAS{expected}})
          error($sformatf("skip_request %b in symbol %0d.%0d, the next symbol is %s", skip_request,
                          model.current_slot, model.current_symbol,
                          expected ? "not captured" : "captured"));
      end
    end
  end

  // Register ring

  typedef struct {
    bit valid;
    logic [7:0] data;
  } ring_byte_t;

  ring_byte_t ring_send[$];
  logic [7:0] ring_frame[$];
  logic [7:0] ring_received[$];
  int ring_fragments = 0;
  bit capture_known[5];

  always @(negedge ring_clk) begin
    ring_byte_t next;
    if (ring_send.size() > 0) begin
      next = ring_send.pop_front();
      ring_in_valid = next.valid;
      ring_in_data = next.data;
    end else begin
      ring_in_valid = 0;
      ring_in_data = 8'(random_next());
    end
  end

  always @(posedge ring_clk) begin
    if (checks_on && ring_rst_n && $isunknown(ring_out_valid))
      error("ring_out_valid unknown");
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      ring_frame.push_back(ring_out_data);
      if (ring_frame.size() == 3) begin
        foreach (ring_frame[n])
          ring_received.push_back(ring_frame[n]);
        ring_frame.delete();
      end
    end else if (ring_frame.size() > 0) begin
      ring_fragments++;
      ring_frame.delete();
    end
  end

  // Register accesses run in one process, fed by a queue, so that every
  // access shares one copy of the ring protocol.
  typedef struct {
    int hop;
    bit write;
    int address;
    int data;
    bit check;
    int expected;
    bit from_model;
    string name;
  } register_request_t;

  register_request_t register_requests[$];
  int register_requested = 0;
  int register_completed = 0;

  task automatic ring_access(input int hop, input bit write, input int address, input int data,
                             output bit done, output int returned);
    int header;
    int cycles;
    ring_received.delete();
    header = (int'(write) << 6) | (hop & 7);
    ring_send.push_back('{1'b1, 8'(header)});
    ring_send.push_back('{1'b1, 8'(address)});
    ring_send.push_back('{1'b1, 8'(data)});
    cycles = 0;
    while (ring_received.size() < 3 && cycles <= 40) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_received.size() < 3) begin
      error($sformatf("ring frame to hop %0d address 0x%02x did not return", hop, address));
      done = 0;
      returned = 0;
      return;
    end
    done = ring_received[0][7];
    returned = int'(ring_received[2]);
    if (ring_received[0][6] != write || ring_received[0][5:3] != 3'b000 ||
        int'(ring_received[0][2:0]) != (hop + 3) % 8 || int'(ring_received[1]) != address)
      error($sformatf("ring frame returned as %02x %02x, sent %02x %02x", ring_received[0],
                      ring_received[1], header, address));
    ring_received.delete();
    @(negedge ring_clk);
  endtask

  task automatic serve_write(register_request_t request);
    bit done;
    int returned;
    last_config_cycle = core_cycle;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(request.hop, 1, request.address, request.data, done, returned);
      if (done) begin
        model.register_write(request.hop, request.address, request.data);
        last_config_cycle = core_cycle;
        return;
      end
      // A node whose core side is still leaving reset passes the frame on
      if (core_cycle - last_reset_release > 200)
        break;
      wait_core(20);
    end
    error($sformatf("ring write to hop %0d address 0x%02x returned without done", request.hop,
                    request.address));
  endtask

  // A read returns what the previous read of the node captured, so each read
  // is followed by one of an unlisted address, which captures 0.
  task automatic serve_read(register_request_t request);
    bit done;
    int returned;
    int expected;
    ring_access(request.hop, 0, request.address, 0, done, returned);
    if (!done)
      error($sformatf("ring read of hop %0d address 0x%02x returned without done", request.hop,
                      request.address));
    if (capture_known[request.hop] && returned != 0)
      error($sformatf("hop %0d: read after a read of an unlisted address returned 0x%02x, not 0",
                      request.hop, returned));
    expected = request.from_model ? model.register_value(request.hop, request.address) : request.expected;
    ring_access(request.hop, 0, 'hFF, 0, done, returned);
    capture_known[request.hop] = 1;
    if (request.check && returned != expected)
      error($sformatf("%s (hop %0d address 0x%02x) reads 0x%02x, expected 0x%02x", request.name,
                      request.hop, request.address, returned, expected));
  endtask

  initial begin
    register_request_t request;
    forever begin
      wait (register_requests.size() > 0);
      request = register_requests[0];
      if (request.write)
        serve_write(request);
      else
        serve_read(request);
      void'(register_requests.pop_front());
      register_completed++;
    end
  end

  function automatic void request_register(int hop, bit write, int address, int data, bit check,
                                           int expected, bit from_model, string name);
    register_request_t request;
    request.hop = hop;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check;
    request.expected = expected;
    request.from_model = from_model;
    request.name = name;
    register_requests.push_back(request);
    register_requested++;
  endfunction

  task automatic wait_registers();
    while (register_completed < register_requested)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(int hop, int address, int data);
    request_register(hop, 1, address, data, 0, 0, 0, "");
    wait_registers();
  endtask

  task automatic check_register(int hop, int address, int expected, string name);
    request_register(hop, 0, address, 0, 1, expected, 0, name);
    wait_registers();
  endtask

  task automatic check_configuration(string where);
    progress($sformatf("checking configuration %s", where));
    for (int slot = 0; slot < 4; slot++) begin
      request_register(0, 0, REG_MASK_LOW + slot, 0, 1, 0, 1, $sformatf("capture_mask_low[%0d]", slot));
      request_register(0, 0, REG_MASK_HIGH + slot, 0, 1, 0, 1, $sformatf("capture_mask_high[%0d]", slot));
    end
    request_register(0, 0, REG_PRB_COUNT_LOW, 0, 1, 0, 1, "prb_count_low");
    request_register(0, 0, REG_PRB_COUNT_HIGH, 0, 1, 0, 1, "prb_count_high");
    wait_registers();
  endtask

  task automatic check_counters(string where);
    progress($sformatf("checking counters %s", where));
    request_register(0, 0, REG_GRANTS_DROPPED, 0, 1, 0, 1, "grants_dropped");
    request_register(0, 0, REG_SYMBOLS_LOST, 0, 1, 0, 1, "symbols_lost");
    for (int a = 0; a < ANTENNAS; a++) begin
      request_register(a + 1, 0, REG_PRB_ERRORS, 0, 1, 0, 1, $sformatf("lane %0d prb_errors", a));
      request_register(a + 1, 0, REG_SYMBOLS_COMPLETE, 0, 1, 0, 1,
                       $sformatf("lane %0d symbols_complete", a));
    end
    wait_registers();
  endtask

  task automatic clear_counters();
    request_register(0, 1, REG_GRANTS_DROPPED, 0, 0, 0, 0, "");
    request_register(0, 1, REG_SYMBOLS_LOST, 0, 0, 0, 0, "");
    for (int a = 0; a < ANTENNAS; a++) begin
      request_register(a + 1, 1, REG_PRB_ERRORS, 0, 0, 0, 0, "");
      request_register(a + 1, 1, REG_SYMBOLS_COMPLETE, 0, 0, 0, 0, "");
    end
    wait_registers();
  endtask

  task automatic set_prb_count(int prbs);
    request_register(0, 1, REG_PRB_COUNT_LOW, prbs & 'hFF, 0, 0, 0, "");
    request_register(0, 1, REG_PRB_COUNT_HIGH, prbs >> 8, 0, 0, 0, "");
    wait_registers();
    source.prbs = effective_prb_count(prbs);
  endtask

  function automatic void request_mask(int slot, int mask);
    request_register(0, 1, REG_MASK_LOW + slot, mask & 'hFF, 0, 0, 0, "");
    request_register(0, 1, REG_MASK_HIGH + slot, (mask >> 8) & 'h3F, 0, 0, 0, "");
  endfunction

  task automatic set_mask(int slot, int mask);
    request_mask(slot, mask);
    wait_registers();
  endtask

  task automatic set_all_masks(int mask);
    for (int slot = 0; slot < 4; slot++)
      request_mask(slot, mask);
    wait_registers();
  endtask

  // Resets

  function automatic void forget_captures();
    for (int hop = 0; hop <= ANTENNAS; hop++)
      capture_known[hop] = 0;
  endfunction

  // A ring reset clears the value every node captured for its next read
  function automatic void clear_captures();
    for (int hop = 0; hop <= ANTENNAS; hop++)
      capture_known[hop] = 1;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 0;
    model.core_reset();
    stream = null;
    rogue_stream = 0;
    latency_watch.delete();
    mark_since_core_reset = 0;
    forget_captures();
    for (int a = 0; a < ANTENNAS; a++)
      fifo_writes[a] = 0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    last_reset_release = core_cycle;
  endtask

  task automatic assert_fe_reset();
    fe_rst_n = 0;
    model.fe_reset();
    for (int a = 0; a < ANTENNAS; a++)
      fifo_writes[a] = 0;
  endtask

  task automatic release_fe_reset();
    if (skip_request !== '0)
      error($sformatf("skip_request %b during fe_rst_n", skip_request));
    fe_rst_n = 1;
    last_reset_release = core_cycle;
  endtask

  // Clear what an earlier part of the run left in the bench and the model
  function automatic void restart_bench();
    rxbuf_reference previous;
    checks_on = 0;
    skip_checks_on = 0;
    previous = model;
    model = new();
    model.errors = previous.errors;
    model.notes = previous.notes;
    model.verbose = verbose;
    model.now = core_cycle;
    source.restart(seed);
    grant_queue.delete();
    stream = null;
    rogue_stream = 0;
    latency_watch.delete();
    last_take_cycle = -100;
    last_config_cycle = 0;
    corner_slot = -1;
    corner_symbol = -1;
    mark_since_core_reset = 0;
    forget_captures();
    for (int a = 0; a < ANTENNAS; a++)
      fifo_writes[a] = 0;
  endfunction

  // Give every reset a falling edge ahead of the first clock edge, so that a
  // block that starts from a random state takes its reset at once.
  task automatic start_block();
    part_start = $realtime;
    progress("reset");
    #0.05;
    core_rst_n = 0;
    fe_rst_n = 0;
    ring_rst_n = 0;
    #100;
    fe_rst_n = 1;
    #7;
    core_rst_n = 1;
    #9;
    ring_rst_n = 1;
    last_reset_release = core_cycle;
    wait_core(40);
    checks_on = 1;
    skip_checks_on = 1;
  endtask

  // Wait until nothing is in flight at the read port
  task automatic wait_quiet(int limit = 400000);
    int cycles = 0;
    int idle = 0;
    while (idle < 24) begin
      @(posedge core_clk);
      if (grant_queue.size() == 0 && stream == null && !model.any_ready() && !demod_valid)
        idle++;
      else
        idle = 0;
      if (++cycles == limit) begin
        error("read port never went quiet");
        model.describe_table();
        return;
      end
    end
  endtask

  task automatic wait_played(int limit = 400000);
    int cycles = 0;
    while (model.any_waiting() || stream != null || grant_queue.size() > 0) begin
      @(posedge core_clk);
      if (++cycles == limit) begin
        error("granted symbols were never played");
        model.describe_table();
        return;
      end
    end
    wait_core(2);
  endtask

  task automatic wait_all_played();
    wait_played();
    wait_quiet();
  endtask

  task automatic finish_run();
    wait_quiet();
    if (model.any_waiting()) begin
      error("granted symbols still waiting at the end of the run");
      model.describe_table();
    end
    if (!last_part) begin
      progress($sformatf("part done, %0d grants taken and %0d symbols played so far", grants_taken,
                         symbols_played));
      return;
    end
    finished = 1;
    progress($sformatf("%0d grants taken, %0d symbols played, %0d beats, %0d skip request checks",
                       grants_taken, symbols_played, beats_seen, skip_checks));
    if (latency_count > 0)
      $display("FIGURE grant_latency_cycles %0d", latency_max);
    if (test_name == "workload") begin
      if (drain_max < 0)
        error("no 273-PRB symbol was played while the next one was captured");
      else
        $display("FIGURE drain_cycles %0d", drain_max);
    end
    if (model.errors + bench_errors == 0 && latency_count == 0)
      error("no grant of a complete symbol was measured");
    if (model.errors + bench_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors + bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  real watchdog_us = 2000.0;

  `include "rxbuf_tb_tests.svh"

  // Watchdog over each part of the run
  initial begin
    #1;
    while ($realtime - part_start < watchdog_us * 1000.0)
      #100;
    if (!finished) begin
      error($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
      model.describe_table();
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    source.seed(seed);
    run_test();
  end

endmodule
