diff -ruN a/tb/rxbuf_lane_tb.sv b/tb/rxbuf_lane_tb.sv
--- a/tb/rxbuf_lane_tb.sv	2026-12-25 05:43:04.373901651 +0000
+++ b/tb/rxbuf_lane_tb.sv	2026-12-25 05:44:50.469091181 +0000
@@ -232,6 +232,7 @@
           "random":        test_random();
           "gate":          test_gate();
           "reset_after_write": test_reset_after_write();
+          "ring_reset_window": test_ring_reset_window();
           default:         fail($sformatf("unknown test %s", name));
         endcase
       end
diff -ruN a/tb/rxbuf_lane_tb_model.svh b/tb/rxbuf_lane_tb_model.svh
--- a/tb/rxbuf_lane_tb_model.svh	2026-12-25 05:43:04.373121668 +0000
+++ b/tb/rxbuf_lane_tb_model.svh	2026-12-25 05:48:57.205090634 +0000
@@ -698,6 +698,7 @@
   logic expected_ring_valid = 0;
   logic [7:0] expected_ring_data = 0;
   int byte_position = 0;
+  bit frame_lost = 0;
   bit frame_owned = 0;
   bit frame_write = 0;
   logic [7:0] frame_address = 0;
@@ -734,6 +735,10 @@
                  key[23:16], header_changes[key], key[7:0], key[15:8]);
   endfunction
 
+  // The synchronizer clears as soon as ring_rst_n falls, also between edges
+  always @(negedge ring_rst_n)
+    ring_reset_samples = 3'b000;
+
   always @(posedge ring_clk) begin
     bit ring_active;
     bit core_ready;
@@ -760,10 +765,28 @@
         ring_known = 1;
       expected_ring_valid = 0;
       expected_ring_data = 0;
-      byte_position = 0;
       frame_owned = 0;
       captured_read = 0;
+      // A frame that begins in the two cycles after the release is lost
+      // whole, with its bytes that come later
+      if (ring_rst_n && ring_in_valid) begin
+        if (byte_position == 0)
+          frame_lost = 1;
+        byte_position = byte_position == 2 ? 0 : byte_position + 1;
+        if (byte_position == 0)
+          frame_lost = 0;
+      end else begin
+        byte_position = 0;
+        frame_lost = 0;
+      end
+    end else if (frame_lost && ring_in_valid) begin
+      expected_ring_valid = 0;
+      expected_ring_data = ring_in_data;
+      byte_position = byte_position == 2 ? 0 : byte_position + 1;
+      if (byte_position == 0)
+        frame_lost = 0;
     end else begin
+      frame_lost = 0;
       expected_ring_valid = ring_in_valid;
       expected_ring_data = ring_in_data;
       if (ring_in_valid) begin
diff -ruN a/tb/rxbuf_lane_tb_tests.svh b/tb/rxbuf_lane_tb_tests.svh
--- a/tb/rxbuf_lane_tb_tests.svh	2026-12-25 05:43:04.373628950 +0000
+++ b/tb/rxbuf_lane_tb_tests.svh	2026-12-25 05:44:50.147636852 +0000
@@ -776,3 +776,98 @@
     idle_cycles(10);
     report("reads and enable");
   endtask
+
+  // Ring frames against the release of ring_rst_n
+  int window_edge = 0;
+  bit window_log_on = 0;
+  int window_out_edges[$];
+  logic [7:0] window_out_bytes[$];
+
+  always @(posedge ring_clk) begin
+    window_edge++;
+    if (window_log_on && ring_out_valid !== 1'b0) begin
+      window_out_edges.push_back(window_edge);
+      window_out_bytes.push_back(ring_out_data);
+    end
+  end
+
+  // Release ring_rst_n between ring edges R and R+1, with a clear of
+  // symbols_complete sampled first at edge R+`first` and a clear of
+  // prb_errors right behind it. A frame that begins at R+1 or R+2 is lost
+  // whole, and one that begins at R+3 is carried out.
+  task automatic ring_window_trial(int first);
+    int errors_before;
+    int complete_before;
+    int release_edge;
+    int start_edge;
+    bit first_lost;
+    logic [7:0] expected[$];
+    int expected_edges[$];
+    string returned;
+    bit match;
+
+    // Count errors and symbols, so that both clears show
+    capture_symbol(2, 1, 1, 0, 1, 0);
+    queue_prb_starts(3);
+    queue_idle(30);
+    wait_fe_idle();
+    wait_ring_idle();
+    errors_before = prb_errors;
+    complete_before = symbols_complete;
+    if (errors_before == 0 || complete_before == 0)
+      fail("bench: a lane counter is 0, so its clear would not show");
+
+    // The first byte queued now is driven 2 ns after this edge. ring_rst_n
+    // pulses from 5.5 ns to 8.5 ns after it, so the next edge is R+1.
+    @(posedge ring_clk);
+    #0.5;
+    release_edge = window_edge;
+    window_out_edges.delete();
+    window_out_bytes.delete();
+    window_log_on = 1;
+    queue_ring_idle(first - 1);
+    queue_frame(1, 0, 8'h01, 8'h00);
+    queue_frame(1, 0, 8'h00, 8'h00);
+    #5.0;
+    ring_rst_n = 0;
+    #3.0;
+    ring_rst_n = 1;
+    wait_ring_idle();
+    repeat (4)
+      @(posedge ring_clk);
+    window_log_on = 0;
+
+    // Expected on ring_out: each frame carried out, one cycle after the node
+    first_lost = first <= 2;
+    start_edge = release_edge + first;
+    for (int frame = first_lost ? 1 : 0; frame < 2; frame++) begin
+      expected.push_back(8'hFF);
+      expected.push_back(frame == 0 ? 8'h01 : 8'h00);
+      expected.push_back(8'h00);
+      for (int n = 0; n < 3; n++)
+        expected_edges.push_back(start_edge + 3 * frame + n + 1);
+    end
+    returned = "";
+    foreach (window_out_bytes[n])
+      returned = {returned, $sformatf(" %02x at R+%0d", window_out_bytes[n], window_out_edges[n] - release_edge)};
+    $display("lane bench: ring reset window, clears of symbols_complete and prb_errors sent from edge R+%0d, ring_out:%s",
+             first, returned == "" ? " nothing" : returned);
+    match = window_out_bytes.size() == expected.size();
+    foreach (expected[n])
+      if (match)
+        match = window_out_edges[n] == expected_edges[n] && window_out_bytes[n] === expected[n];
+    if (!match)
+      fail($sformatf("ring reset window, frames from edge R+%0d: ring_out carried%s, expected %0d bytes from R+%0d",
+                     first, returned == "" ? " nothing" : returned, expected.size(), expected_edges[0] - release_edge));
+
+    expect_register(8'h01, first_lost ? complete_before : 0,
+                    $sformatf("symbols_complete after a clear from edge R+%0d", first));
+    expect_register(8'h00, 0, $sformatf("prb_errors after a clear from edge R+%0d", first + 3));
+  endtask
+
+  task automatic test_ring_reset_window();
+    ring_window_trial(2);
+    ring_window_trial(1);
+    ring_window_trial(3);
+    report("ring reset window");
+  endtask
diff -ruN a/tb/rxbuf_tb.sv b/tb/rxbuf_tb.sv
--- a/tb/rxbuf_tb.sv	2026-12-25 05:43:04.373953278 +0000
+++ b/tb/rxbuf_tb.sv	2026-12-25 05:43:20.301140527 +0000
@@ -309,6 +309,13 @@
   localparam int LATENCY_LIMIT = 8;
   localparam int DRAIN_LIMIT = 280;
 
+  // Expander width of the top, 12 unless a build sets it
+`ifdef RXBUF_EXPAND_RES_PER_CYCLE
+  localparam int EXPAND_RES_PER_CYCLE = `RXBUF_EXPAND_RES_PER_CYCLE;
+`else
+  localparam int EXPAND_RES_PER_CYCLE = 12;
+`endif
+
   // Clocks and resets
   real core_period = 0.9412;
   logic core_clk = 0;
@@ -359,7 +366,11 @@
   logic [9:0] scan_in = '0;
   wire [9:0] scan_out;
 
+`ifdef RXBUF_EXPAND_RES_PER_CYCLE
+  rxbuf #(.EXPAND_RES_PER_CYCLE(EXPAND_RES_PER_CYCLE)) dut (
+`else
   rxbuf dut (
+`endif
     .core_clk(core_clk),
     .fe_clk(fe_clk),
     .ring_clk(ring_clk),
@@ -712,6 +723,7 @@
   int corner_slot = -1;
   int corner_symbol = -1;
   longint last_stream_end = -100;
+  longint stream_end_edges[$];
 
   function automatic void take_grant_now();
     grant_request_t request;
@@ -858,6 +870,7 @@
       end
       symbols_played++;
       last_stream_end = core_cycle;
+      stream_end_edges.push_back(core_cycle);
       model.finish_stream(stream);
       stream = null;
     end
@@ -928,13 +941,25 @@
   logic [1535:0] held_data;
   bit held_data_known = 0;
 
+  // With 6 REs per cycle, REs 0 to 5 of each antenna are written one cycle
+  // ahead of the beat, so they may change in the cycle before it alone
+  localparam logic [1535:0] EARLY_RES = {ANTENNAS{{192{1'b0}}, {192{1'b1}}}};
+  logic [1535:0] early_data;
+  bit early_pending = 0;
+
   always @(posedge core_clk) begin
     logic [15:0] header;
+    logic [1535:0] steady;
     header = {demod_slot, demod_symbol, demod_prb, demod_last};
+    steady = EXPAND_RES_PER_CYCLE == 6 ? ~EARLY_RES : '1;
     if (!core_rst_n) begin
       held_header = '0;
       held_data_known = 0;
+      early_pending = 0;
     end else if (demod_valid === 1'b1) begin
+      if (early_pending && (demod_data & EARLY_RES) !== (early_data & EARLY_RES))
+        error("REs 0 to 5 of demod_data changed again at the beat after their early write");
+      early_pending = 0;
       held_header = header;
       held_data = demod_data;
       held_data_known = 1;
@@ -943,9 +968,16 @@
         error($sformatf("between beats demod slot %0d symbol %0d PRB %0d last %b, the last beat was slot %0d symbol %0d PRB %0d last %b",
                         demod_slot, demod_symbol, demod_prb, demod_last, held_header[15:14], held_header[13:10],
                         held_header[9:1], held_header[0]));
-      if (held_data_known && demod_data !== held_data)
+      if (held_data_known && (demod_data & steady) !== (held_data & steady))
         error("demod_data changed between beats");
-    end
+      if (held_data_known && EXPAND_RES_PER_CYCLE == 6 && (demod_data & EARLY_RES) !== (held_data & EARLY_RES)) begin
+        if (early_pending)
+          error("REs 0 to 5 of demod_data changed two cycles or more ahead of a beat");
+        early_pending = 1;
+        early_data = demod_data;
+      end
+    end else
+      early_pending = 0;
   end
 
   // Valids fall at once when their reset is asserted
diff -ruN a/tb/rxbuf_tb_tests.svh b/tb/rxbuf_tb_tests.svh
--- a/tb/rxbuf_tb_tests.svh	2026-12-25 05:43:04.373750217 +0000
+++ b/tb/rxbuf_tb_tests.svh	2026-12-25 05:46:33.825072855 +0000
@@ -2205,6 +2205,362 @@
     finish_run();
   endtask
 
+  // Ring frames against the release of ring_rst_n
+  // The log keeps every byte sampled on ring_in and every byte that leaves
+  // ring_out, with the ring edge that samples it.
+  longint ring_edge = 0;
+  bit ring_log_on = 0;
+  longint ring_in_edges[$];
+  logic [7:0] ring_in_bytes[$];
+  longint ring_out_edges[$];
+  logic [7:0] ring_out_bytes[$];
+
+  always @(posedge ring_clk) begin
+    ring_edge++;
+    if (ring_log_on && ring_rst_n) begin
+      if (ring_in_valid === 1'b1) begin
+        ring_in_edges.push_back(ring_edge);
+        ring_in_bytes.push_back(ring_in_data);
+      end
+      if (ring_out_valid !== 1'b0) begin
+        ring_out_edges.push_back(ring_edge);
+        ring_out_bytes.push_back(ring_out_data);
+      end
+    end
+  end
+
+  function automatic string frame_text(logic [7:0] frame[3]);
+    return $sformatf("%02x %02x %02x", frame[0], frame[1], frame[2]);
+  endfunction
+
+  // Release ring_rst_n between ring edges R and R+1, and send `lost` with its
+  // first byte at edge R+`first` and the write frame `next` right behind it.
+  // The first frame must vanish whole, and `next` must be carried out and
+  // come back six ring cycles after it was sent, as the only frame.
+  task automatic ring_window_trial(int first, logic [7:0] lost[3], logic [7:0] next[3], string name);
+    longint release_edge;
+    longint header_edge;
+    logic [7:0] expected[3];
+    int node;
+    string returned;
+    bit match;
+
+    wait_registers();
+    repeat (4)
+      @(negedge ring_clk);
+    last_config_cycle = core_cycle;
+
+    // Pulse ring_rst_n inside one ring cycle
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 0;
+    ring_send.delete();
+    ring_frame.delete();
+    clear_captures();
+    #2.5;
+    ring_rst_n = 1;
+    release_edge = ring_edge;
+    ring_in_edges.delete();
+    ring_in_bytes.delete();
+    ring_out_edges.delete();
+    ring_out_bytes.delete();
+    ring_log_on = 1;
+
+    // Queue the frames for the falling edge before R+first
+    if (first == 2) begin
+      @(negedge ring_clk);
+      #0.5;
+    end
+    foreach (lost[n])
+      ring_send.push_back('{1'b1, lost[n]});
+    foreach (next[n])
+      ring_send.push_back('{1'b1, next[n]});
+    repeat (24)
+      @(negedge ring_clk);
+    ring_log_on = 0;
+    ring_received.delete();
+    ring_frame.delete();
+
+    header_edge = release_edge + first + 3;
+    if (ring_in_edges.size() != 6 || ring_in_edges[0] != release_edge + first || ring_in_edges[5] != header_edge + 2)
+      error($sformatf("bench: %s: the frames were not sampled at ring edges R+%0d to R+%0d", name, first, first + 5));
+
+    // Expected on ring_out: the carried-out write alone
+    expected[0] = ring_return(next[0], NODES_PER_BLOCK, 0, node);
+    expected[1] = next[1];
+    expected[2] = next[2];
+    returned = "";
+    foreach (ring_out_bytes[n])
+      returned = {returned, $sformatf(" %02x at R+%0d", ring_out_bytes[n], ring_out_edges[n] - release_edge)};
+    progress($sformatf("%s: frame %s sent at ring edges R+%0d to R+%0d, %s at R+%0d to R+%0d; ring_out:%s", name,
+                       frame_text(lost), first, first + 2, frame_text(next), first + 3, first + 5,
+                       returned == "" ? " nothing" : returned));
+    match = ring_out_bytes.size() == 3;
+    for (int n = 0; n < 3 && match; n++)
+      match = ring_out_edges[n] == header_edge + 6 + n && ring_out_bytes[n] === expected[n];
+    if (!match)
+      error($sformatf("%s: ring_out carried%s, expected %s at R+%0d to R+%0d alone", name,
+                      returned == "" ? " nothing" : returned, frame_text(expected), first + 9, first + 11));
+
+    model.register_write(int'(next[0][5:0]), next[1], next[2]);
+    last_config_cycle = core_cycle;
+  endtask
+
+  task automatic test_ring_reset_window();
+    logic [7:0] lost[3];
+    logic [7:0] next[3];
+    int tag;
+
+    watchdog_us = 200;
+    start_block();
+    set_prb_count(2);
+    progress("two-PRB symbols with a third PRB mark, so that every lane counts");
+    void'(queue_full(3));
+    void'(queue_full(3));
+    wait_fe_drained();
+    wait_core(100);
+    check_counters("before the ring resets");
+
+    // Top node: a read of 0x40 in the window, then a write of capture_mask_low[1]
+    lost = '{8'h00, 8'h40, 8'h00};
+    next = '{8'h40, 8'(REG_MASK_LOW + 1), 8'h10};
+    ring_window_trial(2, lost, next, "top node, first byte at R+2");
+    check_register(0, REG_MASK_LOW, model.register_value(0, REG_MASK_LOW), "capture_mask_low[0]");
+    check_register(0, REG_MASK_LOW + 1, 'h10, "capture_mask_low[1]");
+
+    next[2] = 8'h24;
+    ring_window_trial(1, lost, next, "top node, first byte at R+1");
+    check_register(0, REG_MASK_LOW, model.register_value(0, REG_MASK_LOW), "capture_mask_low[0]");
+    check_register(0, REG_MASK_LOW + 1, 'h24, "capture_mask_low[1]");
+
+    // Lane nodes: a clear of symbols_complete in the window, then a clear of
+    // prb_errors, both of which must hold counts before
+    for (int hop = 1; hop <= 2; hop++) begin
+      if (model.register_value(hop, REG_SYMBOLS_COMPLETE) == 0 || model.register_value(hop, REG_PRB_ERRORS) == 0)
+        error($sformatf("bench: lane %0d counters are 0, so a clear would not show", hop - 1));
+      lost = '{8'(8'h40 | hop), 8'(REG_SYMBOLS_COMPLETE), 8'h00};
+      next = '{8'(8'h40 | hop), 8'(REG_PRB_ERRORS), 8'h00};
+      ring_window_trial(3 - hop, lost, next, $sformatf("lane %0d node, first byte at R+%0d", hop - 1, 3 - hop));
+      check_register(hop, REG_SYMBOLS_COMPLETE, model.register_value(hop, REG_SYMBOLS_COMPLETE),
+                     $sformatf("lane %0d symbols_complete", hop - 1));
+      check_register(hop, REG_PRB_ERRORS, 0, $sformatf("lane %0d prb_errors", hop - 1));
+    end
+    check_configuration("after the ring resets");
+    check_counters("after the ring resets");
+
+    progress("a grant of a complete symbol for the latency figure");
+    tag = queue_full();
+    play_when_complete(tag, 0, 2);
+    wait_fe_drained();
+    wait_all_played();
+    finish_run();
+  endtask
+
+  // Parked grant against grant_ready
+  // Grant A parks on symbol 4 (X). From X's start on, grants of the complete
+  // symbols 1 and 2 are offered as fast as the block takes them. Once X is
+  // complete, A must be played after the stream that runs then, or after a
+  // grant taken in the two cycles before its stream, and no grant may be
+  // taken from that stream's last read command to A's start. Capture writes
+  // of X set the pace of the offered streams, so each trial offers another
+  // PRB range to meet X's completion at another point of a stream.
+  //
+  // A trial with no offers measures when A plays alone. A is playable two
+  // cycles before its stream would start alone, and PLAYABLE_MARGIN allows
+  // for the crossings, which may move it by a cycle or two.
+  localparam int PLAYABLE_MARGIN = 4;
+
+  // Last beat of the stream whose first beat is at `first_beat`
+  function automatic longint stream_end_after(longint first_beat);
+    foreach (stream_end_edges[n])
+      if (stream_end_edges[n] >= first_beat)
+        return stream_end_edges[n];
+    return -1;
+  endfunction
+
+  task automatic parked_ready_trial(int trial, int prb_start, int prb_count, inout int play_delay);
+    int tags[$];
+    int slot;
+    int parked;
+    int grant;
+    int running;
+    int offered[$];
+    int taken_after_running;
+    int passed;
+    int first_passing;
+    longint limit;
+    longint alone_start;
+    longint playable_by;
+    longint first_beat;
+    longint running_end;
+    symbol_plan_t plan;
+
+    slot = source.timeline_slot;
+    tags.push_back(queue_skipped());
+    tags.push_back(queue_full());
+    tags.push_back(queue_full());
+    tags.push_back(queue_skipped(150));
+    wait_started(tags[3], 60);
+    parked = offer_grant(slot, 0, 4, 1, 1, 2);
+    wait_taken(parked);
+    if (!taken_grant.exists(parked) || taken_grant[parked].state[0] != PLAY_WAIT)
+      error($sformatf("bench: the grant of slot %0d symbol 4 is not parked", slot));
+    plan = plan_symbol(1);
+    plan.expect_capture = 1;
+    plan.gap = 200;
+    tags.push_back(queue_symbol(plan));
+    for (int symbol = 5; symbol < SYMBOLS_PER_SLOT; symbol++)
+      tags.push_back(queue_skipped());
+
+    // Offer grants of symbols 1 and 2 until A starts
+    if (trial > 0) begin
+      wait_started(tags[4], int'(START_MARGIN) + trial);
+      limit = 1000000000;
+      while (!(taken_grant.exists(parked) && taken_grant[parked].started) && core_cycle < limit) begin
+        grant = offer_grant(slot, 0, 1 + offered.size() % 2, 1, prb_start, prb_count);
+        offered.push_back(grant);
+        wait_taken(grant, 4000);
+        if (symbol_end_cycle.exists(tags[4]))
+          limit = symbol_end_cycle[tags[4]] + play_delay + 300;
+      end
+    end
+    wait_played(4000);
+    wait_fe_drained();
+    wait_all_played();
+
+    if (!taken_grant.exists(parked) || !taken_grant[parked].started || taken_grant[parked].state[0] != PLAY_DONE) begin
+      error($sformatf("slot %0d: grant A of symbol 4 was not played", slot));
+      return;
+    end
+    first_beat = taken_grant[parked].first_beat_cycle;
+    if (trial == 0) begin
+      play_delay = int'(first_beat - symbol_end_cycle[tags[4]]);
+      progress($sformatf("slot %0d: alone, grant A plays %0d cycles after the last RE of symbol 4", slot, play_delay));
+      return;
+    end
+    alone_start = symbol_end_cycle[tags[4]] + play_delay - LAST_COMMAND_LEAD;
+    playable_by = alone_start + PLAYABLE_MARGIN;
+
+    // The stream that runs when A becomes playable, or starts in its wait
+    running = -1;
+    foreach (offered[n]) begin
+      grant = offered[n];
+      if (take_cycle.exists(grant) && take_cycle[grant] <= playable_by &&
+          take_cycle[grant] < first_beat - LAST_COMMAND_LEAD &&
+          (running < 0 || take_cycle[grant] > take_cycle[running]))
+        running = grant;
+    end
+    if (running < 0 || !taken_grant.exists(running) || !taken_grant[running].started) begin
+      error($sformatf("bench: slot %0d: no offered grant was played when A became playable", slot));
+      return;
+    end
+    running_end = stream_end_after(taken_grant[running].first_beat_cycle) - LAST_COMMAND_LEAD;
+
+    taken_after_running = 0;
+    passed = 0;
+    first_passing = -1;
+    foreach (offered[n]) begin
+      grant = offered[n];
+      if (!take_cycle.exists(grant))
+        continue;
+      if (take_cycle[grant] > running_end && take_cycle[grant] <= first_beat - LAST_COMMAND_LEAD)
+        taken_after_running++;
+      if (take_cycle[grant] > playable_by && taken_grant.exists(grant) && taken_grant[grant].started &&
+          taken_grant[grant].first_beat_cycle < first_beat) begin
+        passed++;
+        if (first_passing < 0)
+          first_passing = grant;
+      end
+    end
+    progress($sformatf("slot %0d: %0d grants of PRBs %0d to %0d offered; last RE of symbol 4 at edge %0d, A's stream alone would start at edge %0d",
+                       slot, offered.size(), prb_start, prb_start + prb_count - 1, symbol_end_cycle[tags[4]],
+                       alone_start));
+    progress($sformatf("slot %0d: the stream running then was taken at edge %0d and issued its last read at edge %0d; A's stream started at edge %0d with %0d grants taken in between",
+                       slot, take_cycle[running], running_end, first_beat - LAST_COMMAND_LEAD, taken_after_running));
+    if (taken_after_running > 0)
+      error($sformatf("slot %0d: %0d grants taken after the running stream's last read command (edge %0d) and before A's stream started (edge %0d)",
+                      slot, taken_after_running, running_end, first_beat - LAST_COMMAND_LEAD));
+    if (passed > 0)
+      error($sformatf("slot %0d: %0d grants taken after A was playable (by edge %0d) were played ahead of A, the first taken at edge %0d",
+                      slot, passed, playable_by, take_cycle[first_passing]));
+    if (model.symbols_lost != 0)
+      error($sformatf("slot %0d: %0d granted symbols lost", slot, model.symbols_lost));
+  endtask
+
+  task automatic test_parked_grant_ready();
+    int play_delay = 0;
+
+    watchdog_us = 300;
+    start_block();
+    set_prb_count(4);
+    set_all_masks('h0006);
+    progress("four-PRB symbols, the masks capture symbols 1 and 2 of every slot");
+    parked_ready_trial(0, 0, 4, play_delay);
+    parked_ready_trial(1, 0, 4, play_delay);
+    parked_ready_trial(2, 1, 3, play_delay);
+    parked_ready_trial(3, 0, 2, play_delay);
+    parked_ready_trial(4, 2, 2, play_delay);
+    parked_ready_trial(5, 3, 1, play_delay);
+    parked_ready_trial(6, 0, 4, play_delay);
+    check_register(0, REG_SYMBOLS_LOST, 0, "symbols_lost");
+    check_counters("after the parked grants");
+    finish_run();
+  endtask
+
+  // Grant latency against the expander width of the top
+  // With the front end idle, a grant of a complete symbol taken at edge 0
+  // gives demod_valid first at edge 6, or at edge 7 with 6 REs per cycle, and
+  // one PRB every cycle, or every other cycle with 6.
+  task automatic test_expand_latency();
+    int tags[$];
+    int grant;
+    int latency;
+    int expected_latency;
+    int spacing;
+    longint last_beat;
+    int requests[5][3] = '{'{0, 0, 8}, '{1, 3, 4}, '{0, 7, 1}, '{1, 0, 8}, '{0, 2, 5}};
+
+    watchdog_us = 200;
+    start_block();
+    set_prb_count(8);
+    expected_latency = EXPAND_RES_PER_CYCLE == 6 ? 7 : 6;
+    spacing = EXPAND_RES_PER_CYCLE == 6 ? 2 : 1;
+    progress($sformatf("top built with %0d REs per cycle: first beat expected at edge %0d, a PRB every %0d cycles",
+                       EXPAND_RES_PER_CYCLE, expected_latency, spacing));
+    tags.push_back(queue_full());
+    tags.push_back(queue_full());
+    wait_fe_drained();
+    wait_complete(tags[1]);
+
+    foreach (requests[n]) begin
+      grant = offer_grant(source.symbol_slot[tags[requests[n][0]]], 0, source.symbol_number[tags[requests[n][0]]], 1,
+                          requests[n][1], requests[n][2]);
+      wait_taken(grant);
+      wait_all_played();
+      if (!taken_grant.exists(grant) || !taken_grant[grant].started) begin
+        error($sformatf("grant of PRBs %0d to %0d was not played", requests[n][1], requests[n][1] + requests[n][2] - 1));
+        continue;
+      end
+      latency = int'(taken_grant[grant].first_beat_cycle - take_cycle[grant]);
+      last_beat = -1;
+      foreach (stream_end_edges[e])
+        if (stream_end_edges[e] >= taken_grant[grant].first_beat_cycle && last_beat < 0)
+          last_beat = stream_end_edges[e];
+      progress($sformatf("grant of symbol %0d PRBs %0d to %0d taken at edge 0: demod_valid first at edge %0d, last at edge %0d",
+                         source.symbol_number[tags[requests[n][0]]], requests[n][1], requests[n][1] + requests[n][2] - 1,
+                         latency, last_beat - take_cycle[grant]));
+      if (latency != expected_latency)
+        error($sformatf("grant taken at edge 0: demod_valid first sampled high at edge %0d, expected %0d with %0d REs per cycle",
+                        latency, expected_latency, EXPAND_RES_PER_CYCLE));
+      if (last_beat - taken_grant[grant].first_beat_cycle != (requests[n][2] - 1) * spacing)
+        error($sformatf("%0d PRBs took %0d cycles from the first beat to the last, expected %0d with %0d REs per cycle",
+                        requests[n][2], last_beat - taken_grant[grant].first_beat_cycle, (requests[n][2] - 1) * spacing,
+                        EXPAND_RES_PER_CYCLE));
+    end
+    check_counters("after the latency grants");
+    finish_run();
+  endtask
+
   // A run may hold several tests separated by commas, each from a fresh reset
   task automatic run_test();
     string parts[$];
@@ -2246,6 +2602,9 @@
       "grants_held": test_grants_held();
       "prb_count_change": test_prb_count_change();
       "reset_after_last": test_reset_after_last();
+      "ring_reset_window": test_ring_reset_window();
+      "parked_grant_ready": test_parked_grant_ready();
+      "expand_latency": test_expand_latency();
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_run();
