// RXBUF bench runs

  longint first_ready_cycle = -1;

  always @(posedge core_clk)
    if (checks_on && core_rst_n && grant_ready === 1'b1 && first_ready_cycle < 0)
      first_ready_cycle = core_cycle;

  task automatic play_when_complete(int tag, int prb_start, int prb_count);
    int grant;
    wait_complete(tag);
    grant = offer_grant(source.symbol_slot[tag], 0, source.symbol_number[tag], 1, prb_start, prb_count);
    wait_taken(grant);
  endtask

  // Sustained capture with full-symbol grants
  task automatic test_workload();
    int tags[$];
    int grant;
    symbol_plan_t plan;
    int symbols = 7;

    watchdog_us = 400;
    start_block();
    progress("273-PRB symbols on four antennas, each played while the next is captured");
    for (int n = 0; n < symbols; n++) begin
      plan = plan_symbol(1);
      plan.gap = 16;
      tags.push_back(queue_symbol(plan));
    end

    for (int n = 0; n < symbols; n++) begin
      if (n == 2)
        continue;
      wait_complete(tags[n]);
      wait_core(random_range(0, 40));
      if (n == 3)
        grant = offer_grant(0, 0, 2, 2, 0, MAX_PRBS);
      else
        grant = offer_grant(0, 0, n, 1, 0, MAX_PRBS);
      wait_taken(grant);
      progress($sformatf("grant taken for symbol %0d%s", n == 3 ? 2 : n, n == 3 ? " and 3" : ""));
    end

    wait_all_played();
    check_counters("after the workload");
    finish_run();
  endtask

  // Grants at the edges of the checks, and PRB marks beyond P
  task automatic test_grant_edges();
    int x1;
    int x3;
    int skipped;
    int grant;
    symbol_plan_t plan;

    watchdog_us = 300;
    start_block();
    progress("prb_count 511 acts as 273");
    set_prb_count(511);
    for (int slot = 0; slot < 4; slot++)
      request_mask(slot, slot == 0 ? 'h000F : 0);
    wait_registers();

    // Ring slots 0 and 2 get captures that fail, 1 and then 0 get full ones
    progress("capturing symbols 0 to 3 of slot 0 with P = 273, symbol 3 with 277 PRB marks");
    void'(queue_full(1));
    x1 = queue_full();
    void'(queue_full(1));
    plan = plan_symbol(1);
    plan.prbs = MAX_PRBS + 4;
    x3 = queue_symbol(plan);
    skipped = queue_skipped(400);
    for (int symbol = 5; symbol < SYMBOLS_PER_SLOT; symbol++)
      void'(queue_skipped(200));

    wait_complete(x3);
    wait_started(skipped, 60);
    progress("grants at the edges of the PRB range");
    grant = offer_grant(0, 0, 3, 1, 0, 273);
    grant = offer_grant(0, 0, 3, 1, 272, 1);
    grant = offer_grant(0, 0, 1, 1, 0, 4);
    grant = offer_grant(0, 0, 1, 1, 0, 273);
    grant = offer_grant(0, 0, 3, 1, 1, 272);

    progress("grants that must be dropped");
    grant = offer_grant(0, 0, 1, 1, 0, 0);
    grant = offer_grant(0, 0, 1, 1, 270, 10);
    grant = offer_grant(0, 0, 1, 0, 0, 4);
    grant = offer_grant(0, 0, 12, 3, 0, 4);
    grant = offer_grant(2, 0, 1, 1, 0, 4);
    grant = offer_grant(1, 2, 1, 1, 0, 4);
    grant = offer_grant(0, 0, 1, 1, 300, 1);

    progress("a grant of symbols 11 to 13 of the previous slot, accepted and lost");
    grant = offer_grant(3, 0, 11, 3, 0, 4);
    wait_taken(grant);

    wait_all_played();
    wait_fe_drained();
    check_counters("after the edge grants");
    if (model.grants_dropped != 7 || model.symbols_lost != 3)
      error($sformatf("bench: expected 7 dropped grants and 3 lost symbols, the model has %0d and %0d",
                      model.grants_dropped, model.symbols_lost));

    progress("writes to other addresses keep every counter, and a counter clears only on its own");
    ring_write(0, 'h20, 'h5A);
    ring_write(0, REG_MASK_LOW + 1, 0);
    for (int a = 0; a < ANTENNAS; a++)
      ring_write(a + 1, 'h05, 'h33);
    check_counters("after writes to other addresses");
    ring_write(0, REG_SYMBOLS_LOST, 'hFF);
    ring_write(1, REG_PRB_ERRORS, 'h00);
    check_counters("after clearing symbols_lost and lane 0 prb_errors");
    if (model.grants_dropped != 7 || model.symbols_lost != 0)
      error("bench: the clear of symbols_lost reached other counters in the model");

    progress("grants_dropped and symbols_lost saturate at 255");
    for (int n = 0; n < 260; n++)
      grant = offer_grant(0, 0, 1, 0, 0, 4);
    for (int n = 0; n < 20; n++)
      grant = offer_grant((model.current_slot + 3) % 4, 0, 0, SYMBOLS_PER_SLOT, 0, 4);
    wait_taken(grant);
    wait_all_played();
    check_counters("after saturating the counters");
    if (model.grants_dropped != 255 || model.symbols_lost != 255)
      error("bench: the counters did not reach saturation in the model");
    finish_run();
  endtask

  // Grants across the slot boundary and slot numbers modulo 4
  task automatic test_cross_slot();
    int tags[$];
    int first;
    int symbol_zero;
    int delay;
    int grant;
    int prb_start;
    int attempts;
    int slot;
    longint handshake;
    symbol_plan_t plan;

    watchdog_us = 400;
    start_block();
    set_prb_count(8);
    set_all_masks('h3000);

    // Calibrate where the calendar takes a symbol start
    first = queue_skipped(60);
    wait_started(first);
    while (first_ready_cycle < 0)
      @(posedge core_clk);
    delay = int'(first_ready_cycle - symbol_start_cycle[first]);
    progress($sformatf("grant_ready rose %0d cycles after the first symbol start was sampled", delay));
    for (int symbol = 1; symbol < SYMBOLS_PER_SLOT; symbol++) begin
      if (symbol >= 12) begin
        plan = plan_symbol(1);
        plan.gap = 40;
        void'(queue_symbol(plan));
      end else
        void'(queue_skipped());
    end

    // Sweep the handshake across the boundary from symbol 13 to symbol 0
    attempts = 13;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      slot = source.timeline_slot;
      symbol_zero = queue_skipped();
      for (int symbol = 1; symbol < SYMBOLS_PER_SLOT; symbol++) begin
        if (symbol >= 12) begin
          plan = plan_symbol(1);
          plan.gap = 40;
          void'(queue_symbol(plan));
        end else
          void'(queue_skipped());
      end
      wait_started(symbol_zero, delay + attempt - 6 - 1);
      prb_start = random_range(0, 4);
      grant = offer_grant((slot + 3) % 4, 0, 12, 2, prb_start, random_range(1, 8 - prb_start));
      wait_taken(grant);
      handshake = take_cycle[grant] - symbol_start_cycle[symbol_zero];
      progress($sformatf("grant for symbols 12 and 13 of slot %0d taken %0d cycles after symbol 0 of slot %0d was sampled",
                         (slot + 3) % 4, handshake, slot));
      wait_all_played();
    end

    // Slot 2 holds symbols 11 to 13, slot 3 is skipped
    wait_fe_drained();
    progress("slot 2 captures symbols 11 to 13, slot 3 is not captured");
    for (int n = 0; n < 4; n++)
      set_mask(n, n == 2 ? 'h3800 : 0);
    while (source.timeline_slot != 2)
      void'(queue_skipped());
    for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
      tags.push_back(symbol >= 11 ? queue_full() : queue_skipped());
    for (int symbol = 0; symbol < 4; symbol++)
      tags.push_back(queue_skipped(symbol == 1 || symbol == 3 ? 500 : 16));

    wait_started(tags[15], 60);
    progress("late grant from slot 2 with offset 0, taken in slot 3");
    grant = offer_grant(2, 0, 11, 3, 0, 8);
    wait_taken(grant);
    wait_all_played();
    set_mask(2, 0);

    wait_started(tags[17], 60);
    progress("grant from slot 3 with offset 3 names slot 2 again and must wait for it");
    grant = offer_grant(3, 3, 11, 3, 0, 8);
    wait_taken(grant);
    wait_fe_drained();
    for (int symbol = 4; symbol < SYMBOLS_PER_SLOT; symbol++)
      void'(queue_skipped());
    while (source.timeline_slot != 2)
      void'(queue_skipped());
    for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++) begin
      if (symbol >= 11) begin
        plan = plan_symbol(1);
        plan.expect_capture = 1;
        void'(queue_symbol(plan));
      end else
        void'(queue_skipped());
    end
    void'(queue_skipped());
    wait_fe_drained();
    wait_all_played();
    check_counters("after the cross-slot grants");
    finish_run();
  endtask

  // Back-to-back grants, a grant in a skipped symbol, a full table and a race
  task automatic test_back_to_back();
    int tags[$];
    int grant;
    int parked[$];
    int waiting;
    int calibration;
    int play_delay;
    int tag;
    int first_taken;
    symbol_plan_t plan;

    watchdog_us = 400;
    start_block();
    set_prb_count(12);
    set_mask(0, 'h3FEF);

    progress("two grants on consecutive cycles");
    for (int symbol = 0; symbol < 3; symbol++)
      tags.push_back(queue_full());
    queue_idle(120);
    wait_complete(tags[2]);
    grant = offer_grant(0, 0, 0, 3, 0, 12);
    grant = offer_grant(0, 0, 1, 1, 2, 4);
    wait_all_played();

    progress("grant of a complete symbol while the lanes are gated");
    tags.push_back(queue_full());
    tags.push_back(queue_skipped(300));
    wait_started(tags[4], 80);
    grant = offer_grant(0, 0, 3, 1, 0, 12);
    grant = offer_grant(0, 0, 2, 1, 5, 7);
    wait_taken(grant);
    wait_quiet();

    progress("four parked grants fill the table");
    for (int symbol = 6; symbol < 10; symbol++)
      parked.push_back(offer_grant(0, 0, symbol, 1, 0, 12));
    foreach (parked[n])
      wait_taken(parked[n]);
    waiting = offer_grant(0, 0, 5, 1, 0, 12);
    wait_core(100);
    if (take_cycle.exists(waiting))
      error("a fifth grant was taken while four grants were parked");
    for (int symbol = 5; symbol < 10; symbol++) begin
      plan = plan_symbol(1);
      plan.gap = symbol == 6 ? 80 : 24;
      tags.push_back(queue_symbol(plan));
    end
    wait_taken(waiting);
    wait_all_played();

    // Calibrate when a parked grant plays after its last RE
    progress("race of a new grant with a parked grant that becomes playable");
    tag = queue_full();
    wait_started(tag, 60);
    calibration = offer_grant(source.symbol_slot[tag], 0, source.symbol_number[tag], 1, 0, 12);
    wait_taken(calibration);
    wait_all_played();
    play_delay = int'(taken_grant[calibration].first_beat_cycle - symbol_end_cycle[tag]);
    progress($sformatf("a parked grant plays %0d cycles after the last RE", play_delay));

    first_taken = 0;
    for (int attempt = 0; attempt < 11; attempt++) begin
      int previous_slot = source.timeline_slot;
      int previous_symbol = source.timeline_symbol - 1;
      int current;
      int late;
      if (source.timeline_symbol == 0) begin
        previous_slot = (source.timeline_slot + 3) % 4;
        previous_symbol = SYMBOLS_PER_SLOT - 1;
      end
      plan = plan_symbol(1);
      plan.gap = 40;
      tag = queue_symbol(plan);
      wait_started(tag, 60);
      current = offer_grant(source.symbol_slot[tag], 0, source.symbol_number[tag], 1, 0, 12);
      wait_taken(current);
      wait_presented(tag, play_delay - 12 + attempt);
      late = offer_grant(previous_slot, 0, previous_symbol, 1, 3, 6);
      wait_taken(late);
      wait_all_played();
      if (taken_grant.exists(late) && taken_grant[late].first_beat_cycle < taken_grant[current].first_beat_cycle)
        first_taken++;
    end
    progress($sformatf("the new grant went first in %0d of 11 attempts", first_taken));

    wait_fe_drained();
    set_all_masks(0);
    while (source.timeline_symbol != 0)
      void'(queue_skipped());
    wait_fe_drained();
    table_entries();
    for (int entry = 1; entry < GRANT_ENTRIES; entry++)
      older_in_higher_entry(entry);

    check_counters("after the back-to-back grants");
    finish_run();
  endtask

  // A three-symbol one-PRB grant of complete symbols starts at once and goes
  // straight on into its next symbols. It is taken with 0 to 3 parked grants
  // ahead of it, so that it lands in each entry of the table.
  task automatic table_entries();
    int tags[$];
    int slot;
    int grant;
    int parked[$];
    symbol_plan_t plan;

    set_all_masks('h0007);
    for (int ahead = 0; ahead < GRANT_ENTRIES; ahead++) begin
      slot = source.timeline_slot;
      progress($sformatf("slot %0d: one-PRB grant of three complete symbols behind %0d parked grants",
                         slot, ahead));
      tags.delete();
      for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++) begin
        if (symbol < 3) begin
          tags.push_back(queue_full());
        end else if (symbol == 3) begin
          tags.push_back(queue_skipped(400));
        end else if (symbol < 4 + ahead) begin
          plan = plan_symbol(1);
          plan.expect_capture = 1;
          tags.push_back(queue_symbol(plan));
        end else
          tags.push_back(queue_skipped());
      end
      wait_started(tags[3], 60);
      parked.delete();
      for (int n = 0; n < ahead; n++)
        parked.push_back(offer_grant(slot, 0, 4 + n, 1, 0, 12));
      foreach (parked[n])
        wait_taken(parked[n]);
      grant = offer_grant(slot, 0, 0, 3, 5, 1);
      wait_taken(grant);
      wait_fe_drained();
      wait_all_played();
    end
    set_all_masks(0);
  endtask

  // Two grants parked on one symbol, the older in table entry `entry` and
  // the younger in entry 0, which grants played in between have left free
  task automatic older_in_higher_entry(int entry);
    int tags[$];
    int slot;
    int fillers[$];
    int older;
    int younger;
    int cycles;
    symbol_plan_t plan;

    slot = source.timeline_slot;
    progress($sformatf("slot %0d: two grants parked on symbol 3, the older in entry %0d, the younger in entry 0",
                       slot, entry));
    tags.push_back(queue_skipped(400));
    plan = plan_symbol(1);
    plan.expect_capture = 1;
    tags.push_back(queue_symbol(plan));
    tags.push_back(queue_skipped(400));
    tags.push_back(queue_symbol(plan_symbol(1)));
    for (int symbol = 4; symbol < SYMBOLS_PER_SLOT; symbol++)
      tags.push_back(queue_skipped());

    // Grants of symbol 1 fill the entries below the older grant of symbol 3
    wait_started(tags[0], 60);
    fillers.delete();
    for (int n = 0; n < entry; n++)
      fillers.push_back(offer_grant(slot, 0, 1, 1, n, 12 - n));
    older = offer_grant(slot, 0, 3, 1, 0, 6);
    wait_taken(older);

    // Once they are played, the younger grant takes entry 0
    wait_started(tags[2], 60);
    cycles = 0;
    foreach (fillers[n])
      while (taken_grant.exists(fillers[n]) && taken_grant[fillers[n]].next_index() >= 0 && cycles < 4000) begin
        @(posedge core_clk);
        cycles++;
      end
    if (cycles >= 4000)
      error("the grants of symbol 1 were not played");
    younger = offer_grant(slot, 0, 3, 1, 2, 8);
    wait_taken(younger);
    wait_fe_drained();
    wait_all_played();
    if (taken_grant.exists(older) && taken_grant.exists(younger) &&
        taken_grant[younger].first_beat_cycle < taken_grant[older].first_beat_cycle)
      error($sformatf("the younger of two grants parked on one symbol was played first, the older in entry %0d",
                      entry));
  endtask

  // Reads held back by capture writes
  task automatic test_write_collision();
    int tag;
    int grant;
    int attempt;
    int offset;
    int reference;
    int previous;
    int prb;
    symbol_plan_t plan;
    string phase_name[3] = '{"aligned antennas", "antenna 2 six fe cycles late",
                             "antennas 0 and 1 one fe cycle late"};

    watchdog_us = 400;
    start_block();
    set_prb_count(24);
    previous = queue_full();
    attempt = 0;
    for (int phase = 0; phase < 3; phase++) begin
      progress(phase_name[phase]);
      reference = phase == 1 ? 2 : 0;
      for (int repeat_symbol = 0; repeat_symbol < 4; repeat_symbol++) begin
        plan = plan_symbol(1);
        if (phase == 1)
          plan.lag[2] = 6;
        if (phase == 2) begin
          plan.lag[0] = 1;
          plan.lag[1] = 1;
        end
        plan.gap = 40;
        tag = queue_symbol(plan);
        wait_started(tag, 60);
        // Even PRBs in every other symbol, odd ones in the rest, so that a
        // stream starts against a write to each of the four banks
        for (prb = repeat_symbol % 2; prb < source.prbs - 1; prb += 2) begin
          while (!prb_end_history.exists(prb_key(tag, prb, reference)))
            @(posedge core_clk);
          offset = (attempt * 19) % 52;
          attempt++;
          while (core_cycle < prb_end_history[prb_key(tag, prb, reference)] + offset)
            @(posedge core_clk);
          grant = offer_grant(source.symbol_slot[previous], 0, source.symbol_number[previous], 1,
                              (prb % 4) + 4 * random_range(0, 3), 8);
          wait_taken(grant);
          wait_played();
        end
        previous = tag;
      end
    end
    progress($sformatf("%0d grants placed against capture writes", attempt));
    wait_fe_drained();
    check_counters("after the write collisions");
    finish_run();
  endtask

  // Skipped symbols, skip requests and the skip-request rule
  task automatic test_skips();
    int tag;
    int tags[$];
    int grant;
    int mask;
    symbol_plan_t plan;

    watchdog_us = 400;
    start_block();
    for (int slot = 0; slot < 4; slot++)
      set_mask(slot, slot == 0 ? 'h0002 : 'h3FFF);

    progress("273-PRB symbol granted ahead, followed directly by skipped symbols");
    tag = queue_skipped(200);
    wait_started(tag, 60);
    grant = offer_grant(0, 0, 1, 1, 0, MAX_PRBS);
    wait_taken(grant);
    plan = plan_symbol(1);
    plan.gap = 2;
    void'(queue_symbol(plan));
    for (int symbol = 2; symbol < 8; symbol++)
      void'(queue_skipped(10));
    wait_all_played();
    wait_fe_drained();

    set_prb_count(16);
    set_mask(1, 0);
    set_mask(2, 'h000E);
    set_mask(3, 'h3FFF);
    skip_checks_on = 1;
    progress("unscheduled slot, then a slot whose symbol 0 only a parked grant captures");
    while (source.timeline_slot != 1)
      void'(queue_skipped(40));
    for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
      tags.push_back(queue_skipped(symbol == 5 ? 300 : 40));
    wait_started(tags[5], 60);
    grant = offer_grant(1, 1, 0, 1, 0, 16);
    wait_taken(grant);
    tags.delete();
    for (int symbol = 0; symbol < 4; symbol++) begin
      plan = plan_symbol(1);
      plan.expect_capture = 1;
      tags.push_back(queue_symbol(plan));
    end
    tags.push_back(queue_skipped(40));
    tags.push_back(queue_skipped(300));
    wait_complete(tags[1]);
    grant = offer_grant(2, 0, 1, 1, 3, 9);
    wait_taken(grant);

    progress("a late grant turns the next symbol into a captured one");
    wait_started(tags[5], 60);
    grant = offer_grant(2, 0, 6, 1, 0, 16);
    wait_taken(grant);
    wait_fe_drained();
    plan = plan_symbol(1);
    void'(queue_symbol(plan));
    tag = queue_skipped(300);
    wait_started(tag, 60);
    progress("the front end leaves out a symbol that a late grant made captured");
    grant = offer_grant(2, 0, 8, 1, 0, 16);
    wait_taken(grant);
    wait_fe_drained();
    plan = plan_symbol(0);
    plan.expect_capture = 1;
    void'(queue_symbol(plan));
    while (source.timeline_slot != 3)
      void'(queue_skipped(40));
    wait_all_played();
    wait_fe_drained();

    progress("random capture masks for slots 3 and 0");
    mask = random_range(1, 'h3FFF);
    set_mask(3, mask);
    set_mask(0, random_range(1, 'h3FFF));
    for (int n = 0; n < 2 * SYMBOLS_PER_SLOT; n++) begin
      bit captured = model.mask_bit(source.timeline_slot, source.timeline_symbol);
      tag = captured ? queue_full() : queue_skipped(60);
      if (captured && random_range(0, 2) == 0)
        play_when_complete(tag, random_range(0, 7), random_range(1, 8));
    end
    wait_fe_drained();
    wait_all_played();
    if (skip_checks < 20)
      error($sformatf("only %0d skip request checks were made", skip_checks));
    check_counters("after the skipped symbols");
    finish_run();
  endtask

  // Core reset alone in mid-traffic
  task automatic reset_core_at(real phase, real width);
    @(posedge core_clk);
    #(phase);
    progress($sformatf("core_rst_n asserted %0.2f ns after a rising edge for %0.2f ns", phase, width));
    assert_core_reset();
    #(width);
    release_core_reset();
    first_ready_cycle = -1;
  endtask

  task automatic check_reset_values();
    check_register(0, REG_PRB_COUNT_LOW, 'h11, "prb_count_low after core reset");
    check_register(0, REG_PRB_COUNT_HIGH, 'h01, "prb_count_high after core reset");
    check_register(0, REG_MASK_LOW + 2, 'hFF, "capture_mask_low[2] after core reset");
    check_register(0, REG_MASK_HIGH + 1, 'h3F, "capture_mask_high[1] after core reset");
    check_register(0, REG_TIME_BASE, 0, "time_base after core reset");
    check_counters("after core reset");
  endtask

  // Leave a nonzero value captured for the next read at every node
  int node_capture[ANTENNAS + 1];

  task automatic capture_at_every_node();
    bit done;
    int returned;
    int address;
    for (int hop = 0; hop <= ANTENNAS; hop++) begin
      address = hop == 0 ? REG_PRB_COUNT_LOW : REG_SYMBOLS_COMPLETE;
      ring_access(hop, 0, address, 0, done, returned);
      node_capture[hop] = model.register_value(hop, address);
      if (!done)
        error($sformatf("ring read of hop %0d address 0x%02x returned without done", hop, address));
      if (node_capture[hop] == 0)
        error($sformatf("bench: hop %0d address 0x%02x reads 0, so its capture tells nothing", hop, address));
    end
  endtask

  // A core reset leaves the value each node captured
  task automatic check_capture_kept();
    bit done;
    int returned;
    for (int hop = 0; hop <= ANTENNAS; hop++) begin
      ring_access(hop, 0, 'hFF, 0, done, returned);
      if (!done)
        error($sformatf("ring read of hop %0d returned without done after the core reset", hop));
      else if (returned != node_capture[hop])
        error($sformatf("hop %0d: the first read after a core reset returned 0x%02x, not the 0x%02x captured before it",
                        hop, returned, node_capture[hop]));
      capture_known[hop] = 1;
    end
  endtask

  task automatic test_core_reset();
    int tags[$];
    int tag;
    int grant;
    int held;

    watchdog_us = 400;
    start_block();
    set_prb_count(8);

    progress("core reset during a stream, with a grant waiting");
    for (int symbol = 0; symbol < 5; symbol++)
      tags.push_back(queue_full());
    wait_complete(tags[3]);
    wait_started(tags[4], 60);
    grant = offer_grant(0, 0, 2, 2, 0, 8);
    held = offer_grant(0, 0, 5, 1, 0, 8);
    wait_taken(grant);
    wait_core(12);
    if (stream == null)
      error("bench: no stream running when the reset was meant to hit it");
    if (source.queue[0].size() < 8)
      error("bench: symbol 4 ended before the reset");
    reset_core_at(0.2, 5.0);
    wait_core(30);
    check_reset_values();
    set_prb_count(8);
    wait_fe_drained();
    if (take_cycle.exists(held))
      error("a grant was taken before the first symbol start after the core reset");
    tags.delete();
    tags.push_back(queue_full());
    tags.push_back(queue_full());
    wait_taken(held);
    wait_started(tags[0], 60);
    progress("a grant of a symbol captured before the reset");
    grant = offer_grant(0, 0, 3, 1, 0, 8);
    wait_taken(grant);
    play_when_complete(tags[1], 2, 5);
    wait_all_played();
    check_counters("after the first core reset");

    progress("core reset with parked grants and a capture under way");
    tags.delete();
    tags.push_back(queue_full());
    wait_started(tags[0], 60);
    grant = offer_grant(0, 0, 8, 1, 0, 8);
    grant = offer_grant(0, 0, 9, 2, 0, 8);
    wait_taken(grant);
    tags.push_back(queue_full());
    wait_started(tags[1], 100);
    @(posedge core_clk);
    held = offer_grant(0, 0, 3, 0, 0, 8);
    #(0.8);
    progress("core_rst_n asserted 0.80 ns after a rising edge for 1.50 ns, a dropped grant offered");
    assert_core_reset();
    #(1.5);
    release_core_reset();
    first_ready_cycle = -1;
    wait_core(30);
    check_reset_values();
    set_prb_count(8);
    wait_fe_drained();
    tags.delete();
    tags.push_back(queue_full());
    tags.push_back(queue_full());
    wait_taken(held);
    wait_complete(tags[1]);
    grant = offer_grant(0, 0, 9, 2, 0, 8);
    wait_taken(grant);
    wait_all_played();
    check_counters("after the second core reset");

    progress("core reset while a grant is offered and grant_ready is high, each node holding a captured read value");
    capture_at_every_node();
    wait_core(20);
    if (grant_ready !== 1'b1)
      error("grant_ready low while the block is idle");
    @(posedge core_clk);
    held = offer_grant(0, 0, 10, 1, 0, 8);
    #(0.6);
    assert_core_reset();
    progress("core_rst_n asserted with grant_valid and grant_ready high");
    #(2.0);
    release_core_reset();
    wait_core(30);
    check_capture_kept();
    check_reset_values();
    set_prb_count(8);
    tags.delete();
    tags.push_back(queue_full());
    tags.push_back(queue_full());
    tags.push_back(queue_full());
    wait_taken(held);
    play_when_complete(tags[2], 0, 8);
    wait_complete(tags[2]);
    grant = offer_grant(0, 0, 11, 2, 1, 7);
    wait_taken(grant);
    wait_all_played();
    check_counters("after the third core reset");
    finish_run();
  endtask

  // Front-end reset alone, and a short core reset
  task automatic reset_fe_at_pointer(int tag, int pointer);
    // Look just after the rising edge, once the sampled RE has been counted
    do begin
      @(posedge fe_clk);
      #(0.1);
    end while (!(source.presented[0].tag == tag && source.presented[0].valid && fifo_writes[0] % 32 == pointer &&
                 source.presented[0].re >= 2 && source.presented[0].re <= 9 && source.presented[0].prb >= 1));
    #(0.4);
    progress($sformatf("fe_rst_n asserted in PRB %0d after %0d FIFO writes", source.presented[0].prb,
                       fifo_writes[0]));
    assert_fe_reset();
    wait_fe(3);
    #(0.3);
  endtask

  task automatic test_fe_reset();
    int tags[$];
    int tag;
    int grant;
    int held;
    int pointers[3] = '{21, 31, 10};
    symbol_plan_t plan;

    watchdog_us = 400;
    start_block();
    set_prb_count(8);
    set_mask(0, 'h3FDF);
    // A mark in the first cycles after release may or may not reach the
    // calendar, so skip requests are not compared in this run.
    skip_checks_on = 0;

    for (int phase = 0; phase < 3; phase++) begin
      progress($sformatf("fe reset at FIFO pointer %0d", pointers[phase]));
      tags.delete();
      tags.push_back(queue_full());
      wait_started(tags[0], 60);
      grant = offer_grant(source.timeline_slot, 0, source.timeline_symbol, 1, 0, 8);
      wait_taken(grant);
      tags.push_back(queue_full());
      reset_fe_at_pointer(tags[1], pointers[phase]);
      if (phase == 1) begin
        // Start a symbol that the mask skips at the second fe_clk edge after
        // release, where the reset synchronizer still holds the lane inputs.
        // No lane may report it, so the calendar stays on the failed symbol.
        flush_fe_source();
        @(posedge fe_clk);
        #(0.3);
        release_fe_reset();
        if (model.mask_bit(source.timeline_slot, source.timeline_symbol))
          error("bench: the symbol after the reset is not one that the mask skips");
        queue_idle(1);
        void'(queue_skipped(300));
        wait_fe(3);
        wait_core(int'(START_MARGIN));
        progress("symbol start at the second fe_clk edge after release");
        request_register(0, 0, REG_TIME_BASE, 0, 1, 0, 1, "time_base after a symbol start inside the fe reset release");
        wait_registers();
      end else begin
        if (source.queue[0].size() == 0 || source.queue[0][0].sym_start)
          error("bench: no RE of the failed symbol follows the reset");
        release_fe_reset();
      end
      wait_fe_drained();
      plan = plan_symbol(1);
      tag = queue_symbol(plan);
      play_when_complete(tag, 0, 8);
      wait_all_played();
      check_counters($sformatf("after the fe reset at pointer %0d", pointers[phase]));
    end

    progress("three-cycle core reset in mid-PRB");
    tags.delete();
    tags.push_back(queue_full());
    wait_started(tags[0], 60);
    grant = offer_grant(source.timeline_slot, 0, source.timeline_symbol, 1, 0, 8);
    wait_taken(grant);
    tags.push_back(queue_full());
    while (!(source.presented[0].tag == tags[1] && source.presented[0].prb == 2 && source.presented[0].re == 5))
      @(posedge fe_clk);
    @(posedge core_clk);
    #(0.3);
    assert_core_reset();
    wait_core(3);
    #(0.1);
    release_core_reset();
    first_ready_cycle = -1;
    held = offer_grant(source.timeline_slot, 0, source.timeline_symbol, 1, 0, 8);
    if (source.queue[0].size() == 0 || source.queue[0][0].sym_start)
      error("bench: no RE of the interrupted symbol follows the core reset");
    wait_core(30);
    set_prb_count(8);
    wait_fe_drained();
    tag = queue_full();
    wait_taken(held);
    tag = queue_full();
    play_when_complete(tag, 1, 7);
    wait_all_played();
    check_counters("after the short core reset");
    finish_run();
  endtask

  // Ring reset alone, and register accesses while the lanes are gated
  // Ring reset against a write still crossing to the core side
  // Let k be the first core edge after the ring edge that samples the data
  // byte. A ring reset asserted before edge k+2 cancels the write, and one
  // asserted later keeps it. `edges` counts core edges from k to the reset.
  task automatic ring_reset_against_write(int hop, int address, int data, int edges, string name);
    realtime sampled;
    bit kept;
    int expected;

    wait_registers();
    kept = edges >= 2;
    last_config_cycle = core_cycle;

    // Send the frame and find the edge that samples its data byte at the node
    @(posedge ring_clk);
    ring_send.push_back('{1'b1, 8'(8'h40 | hop)});
    ring_send.push_back('{1'b1, 8'(address)});
    ring_send.push_back('{1'b1, 8'(data)});
    repeat (3 + hop)
      @(posedge ring_clk);
    sampled = $realtime;
    @(posedge core_clk);
    if ($realtime == sampled)
      @(posedge core_clk);
    repeat (edges)
      @(posedge core_clk);
    #0.3;
    progress($sformatf("ring_rst_n asserted %0.2f ns after the data byte of a write to %s, between edges k+%0d and k+%0d",
                       $realtime - sampled, name, edges, edges + 1));
    ring_rst_n = 0;
    ring_send.delete();
    ring_frame.delete();
    clear_captures();
    #20.0;
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1;
    repeat (4)
      @(negedge ring_clk);
    ring_received.delete();
    last_config_cycle = core_cycle;

    if (kept)
      model.register_write(hop, address, data);
    expected = model.register_value(hop, address);
    check_register(hop, address, expected, $sformatf("%s after a write %0s by the ring reset", name,
                                                     kept ? "kept" : "cancelled"));
  endtask

  task automatic test_ring_reset();
    int tags[$];
    int tag;
    int grant;
    int value;
    bit done;
    int returned;
    int fragments;

    watchdog_us = 400;
    start_block();
    set_prb_count(8);
    set_mask(3, 'h1234);

    for (int symbol = 0; symbol < 3; symbol++)
      tags.push_back(queue_full());
    play_when_complete(tags[1], 0, 8);
    play_when_complete(tags[2], 4, 4);
    wait_all_played();

    progress("ring_rst_n in the middle of a write frame");
    ring_send.push_back('{1'b1, 8'h40});
    ring_send.push_back('{1'b1, 8'(REG_MASK_LOW + 2)});
    ring_send.push_back('{1'b1, 8'h55});
    @(negedge ring_clk);
    @(negedge ring_clk);
    #(2.0);
    ring_rst_n = 0;
    ring_send.delete();
    ring_frame.delete();
    clear_captures();
    #(25.0);
    @(posedge ring_clk);
    #(0.5);
    ring_rst_n = 1;

    // The spec loses a frame that starts in the first two cycles after release
    progress("a write frame in the first ring cycle after release");
    fragments = ring_fragments;
    ring_received.delete();
    ring_send.push_back('{1'b1, 8'h40});
    ring_send.push_back('{1'b1, 8'(REG_MASK_LOW + 3)});
    ring_send.push_back('{1'b1, 8'h5A});
    repeat (20)
      @(negedge ring_clk);
    if (ring_received.size() >= 3 && ring_received[0][7])
      error("a frame sent in the first ring cycle after ring_rst_n rose was carried out");
    if (ring_fragments != fragments || ring_received.size() > 0)
      $display("NOTE  %0d bytes and %0d fragments came back after the lost frame", ring_received.size(),
               ring_fragments - fragments);
    ring_received.delete();

    progress("registers keep their values");
    check_register(0, REG_MASK_LOW + 2, 'hFF, "capture_mask_low[2]");
    check_register(0, REG_MASK_LOW + 3, 'h34, "capture_mask_low[3]");
    check_register(0, REG_MASK_HIGH + 3, 'h12, "capture_mask_high[3]");
    check_register(0, REG_PRB_COUNT_LOW, 8, "prb_count_low");
    check_register(0, REG_PRB_COUNT_HIGH, 0, "prb_count_high");
    check_counters("after the ring reset");

    progress("ring reset while a symbol is captured and another is played");
    tag = queue_full();
    wait_started(tag, 60);
    grant = offer_grant(0, 0, 2, 1, 0, 8);
    ring_send.push_back('{1'b1, 8'h00});
    ring_send.push_back('{1'b1, 8'(REG_MASK_LOW)});
    ring_send.push_back('{1'b1, 8'h00});
    @(negedge ring_clk);
    #(3.0);
    ring_rst_n = 0;
    ring_send.delete();
    ring_frame.delete();
    clear_captures();
    #(12.0);
    ring_rst_n = 1;
    repeat (4)
      @(negedge ring_clk);
    ring_received.delete();
    play_when_complete(tag, 0, 8);
    wait_all_played();

    progress("ring reset while a frame leaves the ring");
    ring_send.push_back('{1'b1, 8'h01});
    ring_send.push_back('{1'b1, 8'(REG_SYMBOLS_COMPLETE)});
    ring_send.push_back('{1'b1, 8'h00});
    while (ring_out_valid !== 1'b1)
      @(posedge ring_clk);
    #(1.5);
    ring_rst_n = 0;
    ring_frame.delete();
    clear_captures();
    #(20.0);
    ring_rst_n = 1;
    repeat (4)
      @(negedge ring_clk);
    ring_received.delete();
    check_register(0, REG_PRB_COUNT_LOW, 8, "prb_count_low");

    // A node whose handshake toggles are odd at the reset must not replay
    // its last access or carry its last read value across the reset
    progress("ring reset after an odd number of writes and reads at every node");
    for (int hop = 0; hop <= ANTENNAS; hop++) begin
      ring_write(hop, hop == 0 ? 'h20 : 'h05, 'hC3);
      ring_access(hop, 0, hop == 0 ? REG_MASK_LOW + 3 : REG_SYMBOLS_COMPLETE, 0, done, returned);
      capture_known[hop] = 0;
    end
    wait_core(40);
    ring_rst_n = 0;
    clear_captures();
    #(25.0);
    ring_rst_n = 1;
    repeat (4)
      @(negedge ring_clk);
    check_configuration("after the ring reset");
    check_counters("after the ring reset");

    progress("ring reset against a write crossing to the core side, at every node");
    ring_reset_against_write(0, REG_MASK_HIGH + 3, 'h2D, 1, "capture_mask_high[3]");
    ring_reset_against_write(0, REG_MASK_HIGH + 3, 'h21, 2, "capture_mask_high[3]");
    ring_reset_against_write(0, REG_MASK_HIGH + 3, 'h0C, 30, "capture_mask_high[3]");
    for (int a = 0; a < ANTENNAS; a++) begin
      if (model.register_value(a + 1, REG_SYMBOLS_COMPLETE) == 0)
        error($sformatf("bench: lane %0d symbols_complete is 0, so its clear tells nothing", a));
      ring_reset_against_write(a + 1, REG_SYMBOLS_COMPLETE, 'h00, 1, $sformatf("lane %0d symbols_complete", a));
      ring_reset_against_write(a + 1, REG_SYMBOLS_COMPLETE, 'h00, 2, $sformatf("lane %0d symbols_complete", a));
    end
    check_configuration("after the ring resets against writes");
    check_counters("after the ring resets against writes");

    progress("register accesses while every lane is gated");
    set_all_masks(0);
    tags.delete();
    for (int n = 0; n < 6; n++)
      tags.push_back(queue_skipped(n == 1 ? 3000 : 40));
    wait_started(tags[1], 60);
    check_counters("during a skipped symbol");
    clear_counters();
    check_counters("after clearing, during a skipped symbol");
    ring_write(0, 'h20, 'hAA);
    check_register(0, 'h20, 0, "unlisted top address 0x20");
    for (int a = 0; a < ANTENNAS; a++) begin
      ring_write(a + 1, 'h05, 'hAA);
      check_register(a + 1, 'h05, 0, $sformatf("unlisted lane %0d address 0x05", a));
    end
    request_register(0, 0, REG_TIME_BASE, 0, 1, 0, 1, "time_base");
    wait_registers();
    wait_fe_drained();
    finish_run();
  endtask

  // Lanes out of step
  task automatic test_lanes_out_of_step();
    int tags[$];
    int tag;
    int grant;
    symbol_plan_t plan;

    watchdog_us = 300;
    start_block();
    set_prb_count(8);

    progress("antenna 1 delivers a short PRB in a granted symbol");
    tags.push_back(queue_full());
    wait_started(tags[0], 60);
    grant = offer_grant(0, 0, 1, 1, 0, 8);
    wait_taken(grant);
    plan = plan_symbol(1);
    plan.short_prb[1] = 3;
    tags.push_back(queue_symbol(plan));
    tags.push_back(queue_full());
    play_when_complete(tags[2], 0, 8);

    progress("antenna 2 leaves out the symbol start of a granted symbol");
    grant = offer_grant(0, 0, 3, 1, 0, 8);
    wait_taken(grant);
    plan = plan_symbol(1);
    plan.omit_start[2] = 1;
    tags.push_back(queue_symbol(plan));
    tags.push_back(queue_full());
    wait_started(tags[4], 60);
    grant = offer_grant(0, 0, 3, 1, 0, 8);
    wait_taken(grant);
    tags.push_back(queue_full());

    progress("antenna 0 sends a thirteenth RE in PRB 2 of a granted symbol, antenna 3 three more REs in PRB 5");
    plan = plan_symbol(1);
    plan.extra_re[0] = 2;
    plan.extra_re[3] = 5;
    plan.extra_res[3] = 3;
    tags.push_back(queue_symbol(plan));
    play_when_complete(tags[6], 0, 8);

    progress("antenna 3 ten fe cycles late, then all antennas at different lags");
    plan = plan_symbol(1);
    plan.lag[3] = 10;
    tags.push_back(queue_symbol(plan));
    plan = plan_symbol(1);
    plan.lag[0] = 3;
    plan.lag[2] = 7;
    plan.lag[3] = 1;
    plan.sparse = 20;
    tags.push_back(queue_symbol(plan));
    play_when_complete(tags[7], 0, 8);
    play_when_complete(tags[8], 2, 6);
    wait_fe_drained();
    wait_all_played();
    check_counters("after the lanes out of step");

    progress("256 PRB marks beyond P saturate prb_errors");
    tag = queue_full(source.prbs + 256);
    play_when_complete(tag, 0, 8);
    wait_fe_drained();
    wait_all_played();
    check_counters("after saturating prb_errors");

    progress("antennas 0 and 3 report a symbol that the calendar has already left");
    set_all_masks(0);
    lagging_start(0);
    lagging_start(3);
    wait_fe_drained();
    wait_all_played();
    check_counters("after the lagging symbol starts");
    finish_run();
  endtask

  // Hold back one antenna's start of a skipped symbol until the others have
  // started the next one. Its lane then reports a symbol that the calendar
  // never decides again, waits for the decision in vain and discards it. The
  // granted symbol after that must still be captured on every antenna.
  task automatic lagging_start(int antenna);
    int previous;
    int current;
    int tag;
    int grant;
    int first = -1;
    int second = -1;
    fe_entry_t previous_start;
    fe_entry_t current_start;

    previous = queue_skipped(16);
    current = queue_skipped(80);
    foreach (source.queue[antenna][n])
      if (source.queue[antenna][n].sym_start) begin
        if (source.queue[antenna][n].tag == previous)
          first = n;
        if (source.queue[antenna][n].tag == current)
          second = n;
      end
    if (first < 0 || second < 0) begin
      error("bench: the symbol starts to move were not found");
      return;
    end

    // Start the previous symbol 8 fe cycles after the others start the next
    previous_start = source.queue[antenna][first];
    current_start = source.queue[antenna][second];
    source.queue[antenna][first] = source.idle_entry(previous_start);
    source.queue[antenna][second] = source.idle_entry(current_start);
    source.queue[antenna][second + 8] = previous_start;
    source.queue[antenna][second + 24] = current_start;

    tag = queue_full();
    wait_started(current, 60);
    grant = offer_grant(source.symbol_slot[tag], 0, source.symbol_number[tag], 1, 0, 8);
    wait_taken(grant);
    wait_complete(tag);
    wait_played(4000);
  endtask

  // Compression corner values through the whole path
  task automatic test_compression();
    int tags[$];
    int grant;
    int re_i[RES_PER_PRB];
    int re_q[RES_PER_PRB];
    word_t word;
    symbol_plan_t plan;

    watchdog_us = 300;
    for (int corner = 0; corner < CORNER_PRBS; corner++) begin
      for (int r = 0; r < RES_PER_PRB; r++) begin
        re_i[r] = corner_input[corner][2 * r];
        re_q[r] = corner_input[corner][2 * r + 1];
      end
      word = compress_prb(re_i, re_q, 0, 0, corner);
      if (int'(word[219:216]) != corner_exponent[corner])
        error($sformatf("model: corner PRB %0d gets exponent %0d, worked value %0d", corner,
                        word[219:216], corner_exponent[corner]));
    end

    start_block();
    set_prb_count(CORNER_PRBS);
    progress("worked corner values on every antenna");
    plan = plan_symbol(1);
    plan.pattern = 1;
    corner_slot = plan.slot;
    corner_symbol = plan.symbol;
    tags.push_back(queue_symbol(plan));
    tags.push_back(queue_full());
    wait_complete(tags[1]);
    grant = offer_grant(0, 0, 0, 2, 0, CORNER_PRBS);
    wait_taken(grant);
    wait_all_played();
    wait_fe_drained();

    progress("random values over every exponent, with gaps between REs");
    set_prb_count(24);
    for (int n = 0; n < 4; n++) begin
      plan = plan_symbol(1);
      plan.sparse = 30;
      tags.push_back(queue_symbol(plan));
    end
    play_when_complete(tags[3], 0, 24);
    play_when_complete(tags[4], 5, 19);
    play_when_complete(tags[5], 0, 1);
    wait_complete(tags[5]);
    grant = offer_grant(0, 0, 4, 2, 20, 4);
    wait_taken(grant);
    wait_all_played();
    wait_fe_drained();

    progress("one PRB a symbol");
    set_prb_count(1);
    tags.push_back(queue_full());
    play_when_complete(tags[6], 0, 1);
    wait_all_played();
    check_counters("after the compression corners");
    finish_run();
  endtask

  // Random traffic against the model
  function automatic bit grant_window();
    int next_start;
    next_start = source.fe_cycles_to_next_start();
    return model.has_time_base && core_cycle - model.last_move_cycle > START_MARGIN &&
           next_start > 30 && model.current_symbol != 0 &&
           model.current_symbol != SYMBOLS_PER_SLOT - 1 && stream == null && !model.any_ready() &&
           grant_queue.size() == 0 && model.table_size() < GRANT_ENTRIES && !demod_valid;
  endfunction

  function automatic void random_grant();
    int kind;
    int slot;
    int start;
    int length;
    int prb_start;
    int prb_count;
    int offset;
    kind = random_range(0, 9);
    slot = model.current_slot;
    offset = 0;
    prb_start = random_range(0, source.prbs - 1);
    prb_count = random_range(1, source.prbs - prb_start);
    length = random_range(1, 2);
    if (kind <= 3) begin
      // symbols already in the ring, or just gone from it
      start = model.current_symbol - random_range(1, 3);
      if (start < 0)
        start = 0;
      if (start + length > model.current_symbol)
        length = 1;
    end else if (kind <= 6) begin
      // symbols ahead, in this slot or the next
      offset = random_range(0, 1);
      start = offset == 0 ? model.current_symbol + 2 : random_range(0, 5);
      length = random_range(1, 3);
      if (start + length > SYMBOLS_PER_SLOT)
        length = SYMBOLS_PER_SLOT - start;
      if (length < 1) begin
        start = model.current_symbol - 1;
        length = 1;
      end
    end else if (kind == 7) begin
      // a PDCCH of the previous slot
      slot = (model.current_slot + 3) % 4;
      start = random_range(10, 13);
      length = SYMBOLS_PER_SLOT - start;
    end else begin
      // fields that must be dropped
      start = model.current_symbol - 1;
      case (random_range(0, 4))
        0: prb_count = 0;
        1: prb_count = source.prbs - prb_start + random_range(1, 20);
        2: length = 0;
        3: begin
          start = random_range(12, 15);
          length = random_range(3, 5);
        end
        default: slot = (model.current_slot + 2 + random_range(0, 1)) % 4;
      endcase
    end
    void'(offer_grant(slot, offset, start, length, prb_start, prb_count));
  endfunction

  task automatic test_random();
    symbol_plan_t plan;
    int tag;
    int slots;
    bit captured;
    longint position;

    watchdog_us = 600;
    start_block();
    set_prb_count(4 * random_range(2, 6));
    for (int slot = 0; slot < 4; slot++)
      request_mask(slot, random_range(0, 3) == 0 ? 0 : random_range(0, 'h3FFF));
    wait_registers();
    progress($sformatf("P = %0d, masks %04x %04x %04x %04x", source.prbs, model.mask_low[0] | model.mask_high[0] << 8,
                       model.mask_low[1] | model.mask_high[1] << 8, model.mask_low[2] | model.mask_high[2] << 8,
                       model.mask_low[3] | model.mask_high[3] << 8));

    // The first mark gives the time base
    plan = plan_symbol(0);
    plan.expect_capture = 0;
    plan.gap = 60;
    tag = queue_symbol(plan);
    wait_started(tag, 1);
    slots = 3;
    for (int n = 1; n < slots * SYMBOLS_PER_SLOT; n++) begin
      position = model.current_position() + 1;
      captured = model.mask_bit(source.timeline_slot, source.timeline_symbol) || model.parked_covers(position);
      plan = plan_symbol(captured);
      plan.expect_capture = 0;
      if (captured) begin
        plan.sparse = random_range(0, 3) == 0 ? random_range(5, 40) : 0;
        for (int a = 0; a < ANTENNAS; a++)
          if (random_range(0, 7) == 0)
            plan.lag[a] = random_range(1, 8);
        if (random_range(0, 11) == 0)
          plan.short_prb[random_range(0, ANTENNAS - 1)] = random_range(0, source.prbs - 1);
        if (random_range(0, 11) == 0)
          plan.prbs = source.prbs + random_range(1, 2);
        if (random_range(0, 15) == 0)
          plan.full = 0;
        plan.gap = random_range(10, 60);
      end else
        plan.gap = random_range(30, 200);
      tag = queue_symbol(plan);
      wait_started(tag, 1);
      while (!source.idle()) begin
        @(posedge core_clk);
        if (random_range(0, 99) == 0 && grant_window())
          random_grant();
      end
    end

    // Run on until every parked grant has met its symbols
    for (int n = 0; n < 2 * SYMBOLS_PER_SLOT && model.any_waiting(); n++) begin
      position = model.current_position() + 1;
      captured = model.mask_bit(source.timeline_slot, source.timeline_symbol) || model.parked_covers(position);
      plan = plan_symbol(captured);
      plan.expect_capture = 0;
      tag = queue_symbol(plan);
      wait_started(tag, 1);
      wait_fe_drained();
    end
    wait_fe_drained();
    wait_all_played();
    check_counters("after random traffic");
    finish_run();
  endtask

  // A parked grant becomes playable with two complete one-PRB symbols, so its
  // stream goes straight on from the first into the second. A grant of
  // symbols not captured yet is taken during the two-cycle wait before that
  // stream. It must stay parked, its symbols must be captured, and each must
  // be played in full.
  task automatic test_parked_follow();
    int tags[$];
    int parked;
    int late;
    int length;
    int delay;
    int slot;
    int symbol;
    symbol_plan_t plan;

    watchdog_us = 300;
    start_block();
    set_prb_count(1);
    set_all_masks('h0306);
    progress("one-PRB symbols, the masks capture symbols 1, 2, 8 and 9 of every slot");

    for (int attempt = 0; attempt < 8; attempt++) begin
      slot = source.timeline_slot;
      symbol = source.timeline_symbol;
      length = 1 + attempt % 2;
      delay = attempt / 2;

      // Symbol x is skipped, x+1 and x+2 are complete, x+4 on are granted ahead
      tags.delete();
      tags.push_back(queue_skipped());
      tags.push_back(queue_full());
      tags.push_back(queue_full());
      tags.push_back(queue_skipped(400));
      for (int k = 0; k < 2; k++) begin
        if (k < length) begin
          plan = plan_symbol(1);
          plan.expect_capture = 1;
          tags.push_back(queue_symbol(plan));
        end else
          tags.push_back(queue_skipped());
      end
      tags.push_back(queue_skipped());

      // The parked grant loses symbol x, then plays x+1 and follows into x+2
      wait_started(tags[3], 60);
      parked = offer_grant(slot, 0, symbol, 3, 0, 1);
      wait_taken(parked);
      while (core_cycle < take_cycle[parked] + delay)
        @(posedge core_clk);
      late = offer_grant(slot, 0, symbol + 4, length, 0, 1);
      wait_taken(late);
      progress($sformatf("slot %0d: grant of symbols %0d to %0d, then %0d cycles later a grant of symbols %0d to %0d",
                         slot, symbol, symbol + 2, take_cycle[late] - take_cycle[parked], symbol + 4,
                         symbol + 3 + length));
      wait_fe_drained();
      wait_played(2000);
      if (taken_grant.exists(late) && taken_grant[late].next_index() >= 0) begin
        error($sformatf("%s was not played in full", taken_grant[late].describe()));
        progress($sformatf("FAILED: %s, parked on symbol %0d when taken, was not played in full",
                           taken_grant[late].describe(), symbol + 4));
      end
    end

    progress("a grant of a complete symbol for the latency figure");
    tags.delete();
    tags.push_back(queue_skipped());
    tags.push_back(queue_full());
    play_when_complete(tags[1], 0, 1);
    wait_fe_drained();
    wait_all_played();
    check_counters("after the parked follows");
    finish_run();
  endtask

  // Counter event against its clear
  // A write frame to lane `writer` and a read frame to lane `writer` - 2 are
  // sent back to back, so the write's data byte and the read's address byte
  // reach their nodes at one ring_clk edge. The read then samples its counter
  // at the core edge where the clear acts. Every lane takes the same REs in the
  // same cycles, so both counters see the event in one cycle. The read value
  // counts an event before the clear and the cleared counter one at or after
  // it, and together they must count it exactly once.
  int clear_before = 0;
  int clear_after = 0;

  task automatic clear_against_event(int writer, int address, real offset);
    int reader;
    int tag;
    int before_value;
    int read_value;
    int after_value;
    int counted_before;
    int cycles;
    bit done;
    string name;
    symbol_plan_t plan;

    reader = writer - 2;
    name = address == REG_PRB_ERRORS ? "prb_errors" : "symbols_complete";
    before_value = model.register_value(reader + 1, address);

    // Hold the ring clock low and stage both frames
    ring_hold = 1;
    @(negedge ring_clk);
    #1;
    ring_send.push_back('{1'b1, 8'(8'h40 | (writer + 1))});
    ring_send.push_back('{1'b1, 8'(address)});
    ring_send.push_back('{1'b1, 8'h00});
    ring_send.push_back('{1'b1, 8'(reader + 1)});
    ring_send.push_back('{1'b1, 8'(address)});
    ring_send.push_back('{1'b1, 8'h00});
    ring_received.delete();

    // Queue a symbol whose PRB 1 completes it and whose PRB 2 is an error
    queue_idle(4);
    plan = plan_symbol(1);
    plan.prbs = source.prbs + 1;
    plan.gap = 40;
    tag = queue_symbol(plan);

    // Release the ring clock at the offset from the sampled symbol start
    do
      @(posedge fe_clk);
    while (!(source.presented[0].tag == tag && source.presented[0].sym_start));
    #(offset);
    ring_hold = 0;

    cycles = 0;
    while (ring_received.size() < 6 && cycles < 40) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_received.size() < 6 || !ring_received[0][7] || !ring_received[3][7]) begin
      error($sformatf("clear of lane %0d %s or read of lane %0d did not return done", writer, name, reader));
      ring_received.delete();
      return;
    end
    ring_received.delete();
    wait_fe_drained();
    wait_core(100);

    // Fetch the value the read captured, then the cleared counter
    ring_access(reader + 1, 0, 'hFF, 0, done, read_value);
    ring_access(writer + 1, 0, address, 0, done, after_value);
    ring_access(writer + 1, 0, 'hFF, 0, done, after_value);
    capture_known[reader + 1] = 1;
    capture_known[writer + 1] = 1;

    counted_before = read_value - before_value;
    if (counted_before == 1)
      clear_before++;
    else if (counted_before == 0)
      clear_after++;
    if (verbose)
      $display("  offset %0.2f ns: lane %0d %s read %0d (was %0d), lane %0d after clear %0d", offset, reader,
               name, read_value, before_value, writer, after_value);
    if (counted_before != 0 && counted_before != 1)
      error($sformatf("lane %0d %s read 0x%02x, one event after 0x%02x", reader, name, read_value, before_value));
    else if (after_value != 1 - counted_before)
      error($sformatf("clear of lane %0d %s, ring released %0.1f ns after the symbol start: lane %0d read %0d at the clear (was %0d), so the event came %0s it, and lane %0d reads %0d after the clear",
                      writer, name, offset, reader, read_value, before_value, counted_before ? "before" : "at or after",
                      writer, after_value));

    // The cleared counter holds the event only if it came at or after the clear
    if (address == REG_PRB_ERRORS)
      model.prb_errors[writer] = 1 - counted_before;
    else
      model.symbols_complete[writer] = 1 - counted_before;
  endtask

  task automatic test_counter_clear();
    int tag;
    real first;

    watchdog_us = 600;
    start_block();
    set_prb_count(2);
    progress("two-PRB symbols with a third PRB mark, every symbol captured");
    void'(queue_full());
    wait_fe_drained();
    wait_core(100);

    // Sweep the clear over the event in steps of a fifth of a core cycle. The
    // centres are where the event passes the clear at the top of the sweep's
    // range, measured from the released ring clock to the sampled symbol start.
    for (int counter = 0; counter < 2; counter++) begin
      clear_before = 0;
      clear_after = 0;
      first = counter == 0 ? 44.0 : 32.0;
      for (int step = 0; step < 42; step++)
        clear_against_event(2 + step % 2, counter == 0 ? REG_SYMBOLS_COMPLETE : REG_PRB_ERRORS,
                            first + 0.2 * step - 10.0 * (step % 2));
      progress($sformatf("%s: event before the clear in %0d trials, after it in %0d",
                         counter == 0 ? "symbols_complete" : "prb_errors", clear_before, clear_after));
      if (clear_before == 0 || clear_after == 0)
        error("bench: the sweep did not carry the clear across the event");
    end

    check_counters("after the clears against events");
    progress("a grant of a complete symbol for the latency figure");
    tag = queue_full();
    play_when_complete(tag, 0, 2);
    wait_fe_drained();
    wait_all_played();
    finish_run();
  endtask

  // A run may hold several tests separated by commas, each from a fresh reset
  task automatic run_test();
    string parts[$];
    int first = 0;
    progress($sformatf("seed %0d", seed));
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        parts.push_back(test_name.substr(first, n - 1));
        first = n + 1;
      end
    foreach (parts[n]) begin
      test_name = parts[n];
      last_part = n == parts.size() - 1;
      if (n > 0) begin
        restart_bench();
        first_ready_cycle = -1;
      end
      run_one_test();
    end
  endtask

  task automatic run_one_test();
    case (test_name)
      "workload": test_workload();
      "grant_edges": test_grant_edges();
      "cross_slot": test_cross_slot();
      "back_to_back": test_back_to_back();
      "write_collision": test_write_collision();
      "skips": test_skips();
      "core_reset": test_core_reset();
      "fe_reset": test_fe_reset();
      "ring_reset": test_ring_reset();
      "lanes_out_of_step": test_lanes_out_of_step();
      "compression": test_compression();
      "random": test_random();
      "parked_follow": test_parked_follow();
      "counter_clear": test_counter_clear();
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  endtask
