diff -ru a/model/rxbuf_model.sv b/model/rxbuf_model.sv
--- a/model/rxbuf_model.sv	2026-12-24 02:57:45.237893817 +0000
+++ b/model/rxbuf_model.sv	2026-12-24 02:57:45.241031002 +0000
@@ -34,6 +34,52 @@
   localparam longint START_MARGIN = 40;
   localparam longint COMPLETE_MARGIN = 80;
 
+  // grants_held, bit 6 of time_base (release 2.2)
+  // A read samples the register at core edge k+3 and captures the state just
+  // before that edge. The bit is 1 for a grant taken at an earlier edge that
+  // has not ended: in the grant input register at the one edge after its
+  // handshake, then, if it was accepted, in the grant table or in its stream
+  // up to and including the edge of the stream's last read command.
+  //
+  // The last read command of a stream is LAST_COMMAND_LEAD edges before the
+  // edge that samples its demod_last high. A grant taken at edge 0 whose first
+  // symbol is complete reaches the calendar from the input register at edge
+  // 1, where its stream starts and issues its first read, and that PRB leaves
+  // the output register at edge 5 ("Grants", latency): four edges from a
+  // read command to the output register, and one
+  // more to the edge that samples demod_valid and demod_last. No capture
+  // write holds a read back once it is issued, so the lead is that of every
+  // read command.
+  localparam longint LAST_COMMAND_LEAD = 5;
+  // A grant whose last symbols are lost ends when the calendar acts on the
+  // event, which it does within START_MARGIN of the model.
+  localparam longint LOSS_WINDOW = START_MARGIN + 4;
+  // Symbols lost after the last played symbol of a grant keep its entry one
+  // edge each, from the edge at which the calendar hands that symbol to the
+  // stream. The model sees only the symbol's first read command: the hand-over
+  // is that edge when the stream starts on the symbol, one earlier when it
+  // goes on to it from the grant's previous symbol, and earlier again by each
+  // read that a capture write holds back, up to one for each lane.
+  localparam longint HELD_READS_MAX = 4;
+
+  typedef enum int {HOLD_OPEN, HOLD_DROPPED, HOLD_NOTHING_LEFT, HOLD_STREAM, HOLD_LOSS, HOLD_RESET} hold_end_t;
+
+  // One handshake, dropped or accepted, and how its grant ended
+  typedef struct {
+    longint taken;
+    hold_end_t ending;
+    longint end_cycle;
+    longint open_until;
+  } hold_record_t;
+
+  // One value of time_base bits 7 and 5..0 from a core edge on, and the
+  // edges after it in which the block may still show the previous value
+  typedef struct {
+    longint cycle;
+    int value;
+    longint window;
+  } time_base_step_t;
+
   typedef logic [255:0] word_t;
   typedef logic [383:0] slice_t;
   typedef logic [1535:0] beat_t;
@@ -231,6 +277,8 @@
 
   class rxbuf_grant;
     int id;
+    int hold;
+    longint last_loss;
     int grant_slot;
     int slot_offset;
     int start_symbol;
@@ -326,6 +374,11 @@
     int next_grant_id;
     rxbuf_grant last_streamed;
 
+    // grants_held and time base history (release 2.2)
+    hold_record_t holds[$];
+    rxbuf_grant finishing;
+    time_base_step_t time_base_steps[$];
+
     longint now;
     int errors;
     int notes;
@@ -458,6 +511,19 @@
       end
       grants.delete();
       last_streamed = null;
+      // A core reset clears the input register, the table and the stream
+      foreach (holds[n])
+        if (holds[n].ending == HOLD_OPEN) begin
+          holds[n].ending = HOLD_RESET;
+          holds[n].end_cycle = now;
+        end else if (holds[n].ending != HOLD_LOSS) begin
+          if (holds[n].end_cycle > now)
+            holds[n].end_cycle = now;
+          if (holds[n].open_until > now)
+            holds[n].open_until = now;
+        end
+      finishing = null;
+      note_time_base(0);
       for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
         prb_errors[antenna] = 0;
         symbols_complete[antenna] = 0;
@@ -507,6 +573,7 @@
               (grant.state[index] == PLAY_WAIT || grant.state[index] == PLAY_READY)) begin
             grant.state[index] = PLAY_LOST;
             count_lost($sformatf("%s symbol %0d: %s", grant.describe(), grant.symbol[index], why));
+            grant.last_loss = now;
           end
       end
       retire_grants();
@@ -514,8 +581,13 @@
 
     function void retire_grants();
       for (int g = grants.size() - 1; g >= 0; g--)
-        if (grants[g].next_index() < 0)
+        if (grants[g].next_index() < 0) begin
+          // A grant ends with its stream's last read command, or when the
+          // calendar loses its last symbols
+          holds[grants[g].hold].ending = grants[g] == finishing ? HOLD_STREAM : HOLD_LOSS;
+          holds[grants[g].hold].end_cycle = now;
           grants.delete(g);
+        end
     endfunction
 
     function int choose_ring_slot();
@@ -602,6 +674,7 @@
       current_symbol = symbol;
       symbol_index++;
       position = current_position();
+      note_time_base(START_MARGIN);
 
       // Captures overtaken by the symbol after next
       foreach (ring[entry])
@@ -615,6 +688,7 @@
           if (grant.state[k] == PLAY_WAIT && grant.capture_id[k] < 0 && grant.position(k) < position) begin
             grant.state[k] = PLAY_LOST;
             count_lost($sformatf("%s symbol %0d passed over", grant.describe(), grant.symbol[k]));
+            grant.last_loss = now;
           end
       end
       retire_grants();
@@ -867,6 +941,7 @@
 
       accepted = judge(view(), grant_slot, slot_offset, start_symbol, length, prb_start,
                        prb_count_granted, outcome);
+      holds.push_back('{now, accepted ? HOLD_OPEN : HOLD_DROPPED, now, now});
 
       // A handshake soon after a move may still meet the previous symbol
       if (now - last_move_cycle < START_MARGIN && before_move.has_time_base) begin
@@ -891,6 +966,7 @@
 
       grant = new();
       grant.id = next_grant_id++;
+      grant.hold = holds.size() - 1;
       grant.grant_slot = grant_slot;
       grant.slot_offset = slot_offset;
       grant.start_symbol = start_symbol;
@@ -903,6 +979,7 @@
       grant.take_cycle = now;
       grant.symbol_count = length;
       grant.started = 0;
+      grant.last_loss = -1;
       for (int k = 0; k < length; k++) begin
         grant.symbol[k] = start_symbol + k;
         grant.capture_id[k] = -1;
@@ -941,6 +1018,13 @@
       trace($sformatf("%s taken", grant.describe()));
       if (grant.next_index() >= 0)
         grants.push_back(grant);
+      else begin
+        // Nothing left to play: the table takes the grant at edge h+1 and
+        // passes one lost symbol an edge, so it is dropped at edge h+1+L
+        holds[grant.hold].ending = HOLD_NOTHING_LEFT;
+        holds[grant.hold].end_cycle = now + 1 + length;
+        holds[grant.hold].open_until = now + 1 + length;
+      end
       return grant;
     endfunction
 
@@ -1039,8 +1123,122 @@
     endfunction
 
     function void finish_stream(rxbuf_stream stream);
-      stream.grant.state[stream.index] = PLAY_DONE;
+      rxbuf_grant grant;
+      grant = stream.grant;
+      grant.state[stream.index] = PLAY_DONE;
+      finishing = grant;
       retire_grants();
+      finishing = null;
+      if (grant.next_index() < 0)
+        end_with_stream(grant, stream);
+    endfunction
+
+    // A grant ends with its last played symbol's last read command, or later
+    // while its entry still holds symbols lost after that one
+    function void end_with_stream(rxbuf_grant grant, rxbuf_stream stream);
+      longint last_command;
+      longint first_command;
+      longint earliest;
+      int trailing;
+      last_command = now - LAST_COMMAND_LEAD;
+      first_command = stream.first_cycle - LAST_COMMAND_LEAD;
+      trailing = grant.symbol_count - 1 - stream.index;
+      holds[grant.hold].end_cycle = last_command;
+      holds[grant.hold].open_until = last_command;
+      if (trailing == 0)
+        return;
+      earliest = first_command - 1 - HELD_READS_MAX;
+      if (earliest < grant.take_cycle + 1)
+        earliest = grant.take_cycle + 1;
+      if (earliest + trailing > last_command)
+        holds[grant.hold].end_cycle = earliest + trailing;
+      if (first_command + trailing > holds[grant.hold].end_cycle)
+        holds[grant.hold].open_until = first_command + trailing;
+      if (grant.last_loss >= 0 && grant.last_loss + LOSS_WINDOW > holds[grant.hold].open_until)
+        holds[grant.hold].open_until = grant.last_loss + LOSS_WINDOW;
+    endfunction
+
+    // time_base (release 2.2)
+
+    function void note_time_base(longint window);
+      int value;
+      value = has_time_base ? ('h80 | (current_slot << 4) | current_symbol) : 0;
+      time_base_steps.push_back('{now, value, window});
+    endfunction
+
+    // Bits 7 and 5..0 of time_base as a read that samples it at core edge
+    // `at_edge` may capture them: `value`, or `other` where it is not -1. The
+    // calendar follows a symbol start that the model takes from the sampled
+    // RE within START_MARGIN cycles, and not before the next edge.
+    function void time_base_at(longint at_edge, output int value, output int other);
+      value = 0;
+      other = -1;
+      foreach (time_base_steps[n])
+        if (at_edge > time_base_steps[n].cycle + time_base_steps[n].window) begin
+          value = time_base_steps[n].value;
+          other = -1;
+        end else if (at_edge > time_base_steps[n].cycle + 1)
+          other = time_base_steps[n].value;
+    endfunction
+
+    // What one handshake contributes to grants_held at a read that samples
+    // at core edge `at_edge`: 0, 1, or 2 where either value may be seen
+    function int hold_at(hold_record_t record, longint at_edge);
+      if (at_edge <= record.taken)
+        return 0;
+      // The grant input register, accepted or dropped
+      if (at_edge == record.taken + 1)
+        return 1;
+      case (record.ending)
+        HOLD_DROPPED:
+          return 0;
+        HOLD_NOTHING_LEFT:
+          return at_edge <= record.end_cycle ? 1 : 0;
+        HOLD_STREAM: begin
+          if (at_edge <= record.end_cycle)
+            return 1;
+          return at_edge <= record.open_until ? 2 : 0;
+        end
+        HOLD_LOSS: begin
+          if (at_edge <= record.end_cycle + 1)
+            return 1;
+          return at_edge <= record.end_cycle + LOSS_WINDOW ? 2 : 0;
+        end
+        HOLD_RESET:
+          // No read samples the register while the core is in reset
+          return at_edge <= record.end_cycle ? 1 : 0;
+        default:
+          // Not ended by now: certain up to the lead of a last read command
+          return at_edge <= now - LAST_COMMAND_LEAD ? 1 : 2;
+      endcase
+    endfunction
+
+    function int grants_held_at(longint at_edge);
+      int result = 0;
+      int one;
+      foreach (holds[n]) begin
+        one = hold_at(holds[n], at_edge);
+        if (one == 1)
+          return 1;
+        if (one == 2)
+          result = 2;
+      end
+      return result;
+    endfunction
+
+    // Check a value of time_base captured at core edge `at_edge`
+    function bit time_base_matches(longint at_edge, int value, output string expected);
+      int base;
+      int other;
+      int held;
+      bit base_ok;
+      time_base_at(at_edge, base, other);
+      held = grants_held_at(at_edge);
+      base_ok = (value & 'hBF) == base || (other >= 0 && (value & 'hBF) == other);
+      expected = $sformatf("bits 7, 5..0 %02x%s, bit 6 (grants_held) %s", base,
+                           other >= 0 ? $sformatf(" or %02x", other) : "",
+                           held == 2 ? "0 or 1" : $sformatf("%0d", held));
+      return base_ok && (held == 2 || ((value >> 6) & 1) == held);
     endfunction
 
     function void describe_table();
diff -ru a/tb/rxbuf_tb.sv b/tb/rxbuf_tb.sv
--- a/tb/rxbuf_tb.sv	2026-12-24 02:57:45.244350297 +0000
+++ b/tb/rxbuf_tb.sv	2026-12-24 02:57:45.247231202 +0000
@@ -804,6 +804,16 @@
     bit port_idle;
     core_cycle++;
     model.now = core_cycle;
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+    // k is the first core edge after the ring edge that sampled a top read's
+    // address byte, and the read samples its register at edge k+3
+    if (top_address_pending && $realtime > top_address_time) begin
+      top_sample_edge = core_cycle + 3;
+      top_address_pending = 0;
+    end
+    if (demod_valid === 1'b1 && demod_last === 1'b1)
+      last_demod_last_edge = core_cycle;
     if (checks_on && !finished) begin
       if ($isunknown({grant_ready, demod_valid}))
         error("grant_ready or demod_valid unknown");
@@ -927,6 +937,82 @@
     logic [7:0] data;
   } ring_byte_t;
 
+  // Where the top node samples time_base (release 2.2)
+  // The top node is the first on the ring and takes ring_in directly. The
+  // monitor follows the frames on ring_in and notes the ring edge that samples
+  // the address byte of each read with hop count 0 and done clear.
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 0;
+  longint last_demod_last_edge = -1;
+  int top_byte = 0;
+  bit top_frame_read = 0;
+  int top_reads_seen = 0;
+  realtime top_address_time = 0;
+  bit top_address_pending = 0;
+  longint top_sample_edge = -1;
+  // Core edge at which the value the top node holds for its next read was
+  // sampled from time_base, or -1 when it holds another value
+  longint top_capture_edge = -1;
+  string top_capture_name = "";
+  string top_read_name = "";
+  bit top_capture_checked = 0;
+  bit show_time_base_checks = 0;
+  int time_base_checks = 0;
+
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n || ring_in_valid !== 1'b1)
+      top_byte = 0;
+    else begin
+      if (top_byte == 0)
+        top_frame_read = ring_in_data[7:6] == 2'b00 && ring_in_data[5:0] == 6'd0;
+      else if (top_byte == 1 && top_frame_read) begin
+        top_address_time = $realtime;
+        top_address_pending = 1;
+        top_reads_seen++;
+      end
+      top_byte = top_byte == 2 ? 0 : top_byte + 1;
+    end
+  end
+
+  // Core edge n at or after the current one
+  function automatic realtime core_edge_at(longint n);
+    return core_edge_time + real'(n - core_cycle) * core_edge_period;
+  endfunction
+
+  // Check a value of time_base that the top node captured at core edge `at_edge`
+  function automatic void check_time_base(longint at_edge, int value, string name);
+    string expected;
+    time_base_checks++;
+    if (!model.time_base_matches(at_edge, value, expected))
+      error($sformatf("%s: time_base sampled at core edge %0d reads 0x%02x, the model gives %s", name, at_edge,
+                      value, expected));
+    else if (show_time_base_checks || verbose)
+      progress($sformatf("%s: time_base sampled at core edge %0d reads 0x%02x (grants_held %0d), model: %s",
+                         name, at_edge, value, (value >> 6) & 1, expected));
+  endfunction
+
+  // A read of the top node returned: check the value it returns if the node
+  // had captured time_base, and note what it captured now
+  function automatic void note_top_read(int address, bit done, int returned, int seen_before);
+    top_capture_checked = 0;
+    if (!done)
+      return;
+    if (top_capture_edge >= 0) begin
+      check_time_base(top_capture_edge, returned, top_capture_name);
+      top_capture_checked = 1;
+    end
+    top_capture_edge = -1;
+    if (address == REG_TIME_BASE) begin
+      if (top_reads_seen != seen_before + 1 || top_address_pending)
+        error("bench: a read of time_base could not be tied to the core edge that sampled it");
+      else begin
+        top_capture_edge = top_sample_edge;
+        top_capture_name = top_read_name == "" ? "time_base" : top_read_name;
+      end
+    end
+    top_read_name = "";
+  endfunction
+
   ring_byte_t ring_send[$];
   logic [7:0] ring_frame[$];
   logic [7:0] ring_received[$];
@@ -1008,6 +1094,8 @@
     int cycles;
     int node;
     logic [7:0] expected;
+    int seen_before;
+    seen_before = top_reads_seen;
     ring_received.delete();
     header = (int'(write) << 6) | (hop & 7);
     ring_send.push_back('{1'b1, 8'(header)});
@@ -1031,6 +1119,8 @@
     if (ring_received[0][6:0] != expected[6:0] || int'(ring_received[1]) != address)
       error($sformatf("ring frame returned as %02x %02x, sent %02x %02x, header %02x expected",
                       ring_received[0], ring_received[1], header, address, expected));
+    if (hop == 0 && !write)
+      note_top_read(address, done, returned, seen_before);
     ring_received.delete();
     @(negedge ring_clk);
   endtask
@@ -1061,6 +1151,10 @@
     bit done;
     int returned;
     int expected;
+    bit time_base;
+    time_base = request.hop == 0 && request.address == REG_TIME_BASE;
+    if (time_base)
+      top_read_name = request.name;
     ring_access(request.hop, 0, request.address, 0, done, returned);
     if (!done)
       error($sformatf("ring read of hop %0d address 0x%02x returned without done", request.hop,
@@ -1071,7 +1165,12 @@
     expected = request.from_model ? model.register_value(request.hop, request.address) : request.expected;
     ring_access(request.hop, 0, 'hFF, 0, done, returned);
     capture_known[request.hop] = 1;
-    if (request.check && returned != expected)
+    // The model gives time_base at the core edge that sampled it, bit 6
+    // included, which ring_access has checked
+    if (time_base && request.from_model) begin
+      if (!top_capture_checked)
+        error($sformatf("bench: %s was not checked at its sampling edge", request.name));
+    end else if (request.check && returned != expected)
       error($sformatf("%s (hop %0d address 0x%02x) reads 0x%02x, expected 0x%02x", request.name,
                       request.hop, request.address, returned, expected));
   endtask
@@ -1181,12 +1280,14 @@
   function automatic void forget_captures();
     for (int hop = 0; hop <= ANTENNAS; hop++)
       capture_known[hop] = 0;
+    top_capture_edge = -1;
   endfunction
 
   // A ring reset clears the value every node captured for its next read
   function automatic void clear_captures();
     for (int hop = 0; hop <= ANTENNAS; hop++)
       capture_known[hop] = 1;
+    top_capture_edge = -1;
   endfunction
 
   task automatic assert_core_reset();
diff -ru a/tb/rxbuf_tb_tests.svh b/tb/rxbuf_tb_tests.svh
--- a/tb/rxbuf_tb_tests.svh	2026-12-24 02:57:45.251602178 +0000
+++ b/tb/rxbuf_tb_tests.svh	2026-12-24 02:57:45.255269195 +0000
@@ -1631,6 +1631,486 @@
     finish_run();
   endtask
 
+  // grants_held, bit 6 of time_base (release 2.2)
+
+  // A read of a top register as software makes it. It returns the value that
+  // the previous read of the top node captured, which ring_access checks
+  // against the model at its sampling edge when that was time_base.
+  task automatic top_read(int address, string name, output int returned);
+    bit done;
+    wait_registers();
+    top_read_name = name;
+    ring_access(0, 0, address, 0, done, returned);
+    if (!done)
+      error($sformatf("%s: read of top address 0x%02x returned without done", name, address));
+    capture_known[0] = 0;
+  endtask
+
+  // Read time_base and fetch the value captured; check bit 6 against
+  // `expected` as well as against the model (expected -1: the model alone)
+  task automatic read_grants_held(string name, int expected);
+    int returned;
+    int value;
+    top_read(REG_TIME_BASE, name, returned);
+    top_read('hFF, "", value);
+    capture_known[0] = 1;
+    if (expected >= 0 && ((value >> 6) & 1) != expected)
+      error($sformatf("%s: grants_held reads %0d, expected %0d", name, (value >> 6) & 1, expected));
+    else
+      progress($sformatf("%s: time_base 0x%02x, grants_held %0d", name, value, (value >> 6) & 1));
+  endtask
+
+  // Read time_base so that the top node samples it at a chosen core edge, and
+  // offer `grant` (when `offer` is set) so that its handshake falls on edge
+  // sample + `handshake`.
+  // The ring clock is held low while the frame is staged, and released so that
+  // the ring edge that samples the address byte comes half a core cycle after
+  // core edge sample-4. The first core edge after it, k in "Register ring", is
+  // then sample-3, and the read samples time_base at edge k+3 = sample. The
+  // address byte is sampled at the third rising ring edge after the release,
+  // which comes 2.5 ring periods after it. The bench checks afterwards that
+  // the monitor on ring_in found that edge, and that the handshake fell where
+  // it was planned. The value captured is fetched by a second read.
+  task automatic aligned_time_base_read(string name, bit offer, grant_request_t grant, int handshake,
+                                        output longint sample, output int tag, output int value);
+    bit done;
+    int returned;
+    int seen_before;
+    int cycles;
+    int lead;
+    longint c0;
+    longint handshake_edge;
+    realtime release_time;
+
+    wait_registers();
+    lead = 40;
+    if (offer && 2 - handshake > lead)
+      lead = 2 - handshake;
+    ring_hold = 1;
+    @(negedge ring_clk);
+    #1;
+    seen_before = top_reads_seen;
+    ring_received.delete();
+    ring_send.push_back('{1'b1, 8'h00});
+    ring_send.push_back('{1'b1, 8'(REG_TIME_BASE)});
+    ring_send.push_back('{1'b1, 8'h00});
+    @(posedge core_clk);
+    #0.01;
+    c0 = core_cycle;
+    sample = c0 + lead;
+    handshake_edge = sample + handshake;
+    release_time = core_edge_at(sample - 4) + core_edge_period / 2.0 - 2.5 * RING_PERIOD;
+    tag = -1;
+    fork
+      begin
+        #(release_time - $realtime);
+        ring_hold = 0;
+      end
+      begin
+        if (offer) begin
+          // Offered after edge h-1, presented at the falling edge, taken at h
+          while (core_cycle < handshake_edge - 1) begin
+            @(posedge core_clk);
+            #0.01;
+          end
+          if (grant_ready !== 1'b1)
+            error($sformatf("bench: grant_ready low in the cycle before the planned handshake at edge %0d",
+                            handshake_edge));
+          tag = offer_grant(grant.grant_slot, grant.slot_offset, grant.start_symbol, grant.length,
+                            grant.prb_start, grant.prb_count);
+        end
+      end
+    join
+
+    cycles = 0;
+    while (ring_received.size() < 3 && cycles <= 40) begin
+      @(negedge ring_clk);
+      cycles++;
+    end
+    if (ring_received.size() < 3) begin
+      error($sformatf("%s: the read frame did not return", name));
+      value = 0;
+      return;
+    end
+    done = ring_received[0][7];
+    returned = int'(ring_received[2]);
+    top_read_name = name;
+    note_top_read(REG_TIME_BASE, done, returned, seen_before);
+    ring_received.delete();
+    @(negedge ring_clk);
+    if (!done)
+      error($sformatf("%s: the read returned without done", name));
+    if (top_capture_edge != sample)
+      error($sformatf("bench: %s was planned to sample at core edge %0d, the ring and clock timing give edge %0d",
+                      name, sample, top_capture_edge));
+    if (offer) begin
+      wait_taken(tag, 2000);
+      if (take_cycle.exists(tag) && take_cycle[tag] != handshake_edge)
+        error($sformatf("bench: %s: the handshake fell at edge %0d, planned at %0d", name, take_cycle[tag],
+                        handshake_edge));
+    end
+    ring_access(0, 0, 'hFF, 0, done, value);
+    capture_known[0] = 1;
+  endtask
+
+  // One aligned read against one handshake; `expected` is bit 6 as the page
+  // gives it for this case
+  task automatic handshake_trial(string what, grant_request_t grant, int handshake, int expected,
+                                 output longint sample, output int tag);
+    int value;
+    string name;
+    name = $sformatf("%s, handshake at sampling edge %0d", what, handshake);
+    aligned_time_base_read(name, 1, grant, handshake, sample, tag, value);
+    if (((value >> 6) & 1) != expected)
+      error($sformatf("%s: the read sampled at edge %0d with the handshake at edge %0d gives grants_held %0d, expected %0d",
+                      name, sample, sample + handshake, (value >> 6) & 1, expected));
+    else
+      progress($sformatf("%s: sampled at edge %0d, handshake at edge %0d, grants_held %0d as expected", name,
+                         sample, sample + handshake, (value >> 6) & 1));
+    wait_all_played();
+  endtask
+
+  task automatic wait_grant_played(int tag);
+    int cycles = 0;
+    while (!(taken_grant.exists(tag) && taken_grant[tag].next_index() < 0) && cycles < 40000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (cycles >= 40000)
+      error($sformatf("grant %0d was not played", tag));
+    while (stream != null || demod_valid === 1'b1)
+      @(posedge core_clk);
+    wait_core(8);
+  endtask
+
+  // The calendar rests in the last queued symbol. Queue skipped symbols until
+  // `symbols` more fit in the slot, and let the calendar settle.
+  task automatic make_room(int symbols);
+    while (source.timeline_symbol + symbols > SYMBOLS_PER_SLOT)
+      void'(queue_skipped(40));
+    wait_fe_drained();
+    wait_core(int'(START_MARGIN));
+  endtask
+
+  // A grant from the current slot for symbols from `ahead` after the next one to queue
+  function automatic int offer_ahead(int ahead, int length, int prb_start, int prb_count);
+    return offer_grant(model.current_slot, (source.timeline_slot - model.current_slot + 4) % 4,
+                       source.timeline_symbol + ahead, length, prb_start, prb_count);
+  endfunction
+
+  function automatic void queue_granted();
+    symbol_plan_t plan;
+    plan = plan_symbol(1);
+    plan.expect_capture = 1;
+    void'(queue_symbol(plan));
+  endfunction
+
+  task automatic test_grants_held();
+    int tags[$];
+    int parked[$];
+    int tag;
+    int grant;
+    int first;
+    longint sample;
+    longint samples[5];
+    int demod_tags[5];
+    int stream_edges[5];
+    grant_request_t request;
+    string name;
+    int nothing_left_lengths[2] = '{1, 14};
+    int length;
+
+    watchdog_us = 400;
+    start_block();
+    show_time_base_checks = 1;
+    read_grants_held("no time base, no grant", 0);
+
+    progress("40-PRB symbols 0 and 1 of slot 0 captured, the front end then rests in symbol 2");
+    set_prb_count(40);
+    set_all_masks(0);
+    set_mask(0, 'h0003);
+    tags.push_back(queue_full());
+    tags.push_back(queue_full());
+    tags.push_back(queue_skipped(40));
+    wait_complete(tags[1]);
+    wait_fe_drained();
+    wait_core(int'(START_MARGIN));
+    read_grants_held("time base known, no grant", 0);
+
+    // The grant input register holds a grant for the one edge after its
+    // handshake, taken or dropped: only a handshake one edge before the
+    // sampling edge shows. A taken grant of 8 PRBs of a complete symbol goes
+    // on in its stream up to its eighth read command.
+    progress("handshakes of a dropped grant around the sampling edge");
+    request = '{0, 0, 0, 0, 0, 4, 0};
+    handshake_trial("dropped grant (length 0)", request, -2, 0, sample, tag);
+    handshake_trial("dropped grant (length 0)", request, -1, 1, sample, tag);
+    handshake_trial("dropped grant (length 0)", request, 0, 0, sample, tag);
+    handshake_trial("dropped grant (length 0)", request, 1, 0, sample, tag);
+    progress("handshakes of a taken grant (8 PRBs of complete symbol 0) around the sampling edge");
+    request = '{0, 0, 0, 1, 3, 8, 0};
+    handshake_trial("taken grant", request, -2, 1, sample, tag);
+    handshake_trial("taken grant", request, -1, 1, sample, tag);
+    handshake_trial("taken grant", request, 0, 0, sample, tag);
+    handshake_trial("taken grant", request, 1, 0, sample, tag);
+
+    // A grant of the previous slot, none of whose symbols is in the ring, is
+    // taken with nothing left to play. The table passes one lost symbol an
+    // edge, so a grant of L symbols handshaken at edge h is dropped at edge
+    // h+1+L and shows up to that sampling edge.
+    foreach (nothing_left_lengths[n]) begin
+      length = nothing_left_lengths[n];
+      progress($sformatf("handshakes of a taken grant of length %0d with nothing left to play", length));
+      request = '{(model.current_slot + 3) % 4, 0, 0, length, 0, 4, 0};
+      name = $sformatf("nothing left to play, length %0d", length);
+      handshake_trial(name, request, -(length + 1), 1, sample, tag);
+      handshake_trial(name, request, -(length + 2), 0, sample, tag);
+    end
+
+    // A one-symbol grant of a complete symbol starts its stream at once and
+    // takes no table entry: only the stream holds the bit. Its 40 reads are
+    // issued at edges e+1 to e+40, and demod_last is sampled at edge e+45.
+    progress("a 40-PRB stream of complete symbol 1: in the middle, at its last read command and at demod_last");
+    request = '{0, 0, 1, 1, 0, 40, 0};
+    handshake_trial("stream playing, read 20 edges after the handshake", request, -20, 1, samples[0], demod_tags[0]);
+    handshake_trial("stream at its 39th read command", request, -39, 1, samples[1], demod_tags[1]);
+    handshake_trial("stream at its last read command", request, -40, 1, samples[2], demod_tags[2]);
+    handshake_trial("stream one edge after its last read command", request, -41, 0, samples[3], demod_tags[3]);
+    handshake_trial("stream at demod_last", request, -45, 0, samples[4], demod_tags[4]);
+    foreach (demod_tags[n])
+      if (taken_grant.exists(demod_tags[n]))
+        stream_edges[n] = int'(taken_grant[demod_tags[n]].first_beat_cycle - take_cycle[demod_tags[n]]);
+    progress($sformatf("the first PRB of each stream was sampled at edge e+%0d", stream_edges[4]));
+    if (taken_grant.exists(demod_tags[4]) && taken_grant[demod_tags[4]].first_beat_cycle + 39 != samples[4])
+      error($sformatf("bench: the read meant for demod_last sampled at edge %0d, demod_last came at edge %0d",
+                      samples[4], taken_grant[demod_tags[4]].first_beat_cycle + 39));
+    if (taken_grant.exists(demod_tags[2]) &&
+        taken_grant[demod_tags[2]].first_beat_cycle + 39 - LAST_COMMAND_LEAD != samples[2])
+      error($sformatf("bench: the read meant for the last read command sampled at edge %0d, %0d edges before demod_last",
+                      samples[2], taken_grant[demod_tags[2]].first_beat_cycle + 39 - samples[2]));
+
+    // A lost symbol after the last played one keeps the grant's entry for one
+    // more edge: a one-PRB grant of complete symbol 1 and skipped symbol 2
+    // handshaken at edge h starts its stream at edge h+1 and leaves the table
+    // at edge h+2
+    progress("a one-PRB grant of complete symbol 1 and skipped symbol 2");
+    void'(queue_skipped(40));
+    wait_fe_drained();
+    wait_core(int'(START_MARGIN));
+    request = '{model.current_slot, 0, 1, 2, 0, 1, 0};
+    handshake_trial("played symbol, then a lost one", request, -2, 1, sample, tag);
+    handshake_trial("played symbol, then a lost one", request, -3, 0, sample, tag);
+
+    // Grants parked in each entry of the table: the table fills from entry 0,
+    // and parked grants play in the order of their symbols, so the last one
+    // left sits alone in the highest entry
+    set_prb_count(8);
+    for (int entries = 4; entries >= 1; entries--) begin
+      make_room(entries + 1);
+      progress($sformatf("%0d grants parked on symbols %0d to %0d of slot %0d", entries, source.timeline_symbol + 1,
+                         source.timeline_symbol + entries, source.timeline_slot));
+      parked.delete();
+      for (int n = 0; n < entries; n++) begin
+        grant = offer_ahead(1 + n, 1, n, 4);
+        wait_taken(grant);
+        parked.push_back(grant);
+      end
+      read_grants_held($sformatf("%0d grants parked, table entries 0 to %0d held", entries, entries - 1), 1);
+      if (entries == 1)
+        break;
+      void'(queue_skipped(40));
+      for (int n = 0; n < entries; n++) begin
+        queue_granted();
+        wait_grant_played(parked[n]);
+        if (n + 2 < entries)
+          name = $sformatf("%0d of %0d parked grants played, table entries %0d to %0d held", n + 1, entries, n + 1,
+                           entries - 1);
+        else if (n + 1 < entries)
+          name = $sformatf("%0d of %0d parked grants played, table entry %0d alone held", n + 1, entries, n + 1);
+        else
+          name = $sformatf("all %0d parked grants played", entries);
+        read_grants_held(name, n + 1 < entries);
+      end
+    end
+
+    // A core reset clears the parked grant
+    progress("core reset with a grant parked in entry 0");
+    reset_core_at(0.3, 3.0);
+    wait_core(80);
+    read_grants_held("after a core reset, no time base", 0);
+    set_all_masks(0);
+    set_prb_count(8);
+    wait_fe_drained();
+    tag = queue_skipped(40);
+    wait_fe_drained();
+    wait_core(int'(START_MARGIN));
+    read_grants_held("time base known again after the core reset, the parked grant gone", 0);
+    progress("a dropped grant after the reset, read long after it");
+    grant = offer_ahead(0, 0, 0, 4);
+    wait_taken(grant);
+    wait_core(4);
+    read_grants_held("after a dropped grant", 0);
+    progress("a grant of a complete symbol after the reset");
+    make_room(1);
+    grant = offer_ahead(0, 1, 0, 8);
+    wait_taken(grant);
+    queue_granted();
+    wait_grant_played(grant);
+    read_grants_held("after the grant was played", 0);
+    wait_fe_drained();
+    wait_all_played();
+    progress($sformatf("%0d values of time_base checked against the model", time_base_checks));
+    check_counters("after grants_held");
+    finish_run();
+  endtask
+
+  // Change prb_count by the procedure of "Top registers (hop count 0)"
+  task automatic change_prb_count(int prbs);
+    int grant;
+    int returned;
+    int reference;
+    int reads;
+    int held_reads;
+    int old_prbs;
+
+    old_prbs = source.prbs;
+    progress($sformatf("prb_count %0d to %0d by the procedure", old_prbs, prbs));
+    // A grant parked on the symbol after next is still held when the source
+    // goes idle
+    make_room(3);
+    grant = offer_ahead(1, 1, 0, old_prbs);
+    wait_taken(grant);
+
+    // 1. Hold the grant source idle: the bench offers no grant from here on
+    progress("1. the grant source is idle, a grant is still parked");
+    void'(queue_skipped(150));
+    queue_granted();
+
+    // 2. Read time_base until a value captured after the source went idle
+    // shows bit 6 at 0; the first read returns an older value
+    reads = 0;
+    held_reads = 0;
+    forever begin
+      top_read(REG_TIME_BASE, "procedure step 2", returned);
+      reads++;
+      if (reads == 1)
+        continue;
+      if (((returned >> 6) & 1) == 0)
+        break;
+      held_reads++;
+      if (reads > 400) begin
+        error("procedure step 2: grants_held never read 0");
+        break;
+      end
+    end
+    progress($sformatf("2. grants_held read 1 in %0d values and 0 in the next, after %0d reads", held_reads, reads));
+    if (held_reads == 0)
+      error("bench: the parked grant had ended before the first value captured after the source went idle");
+    if (taken_grant.exists(grant) && taken_grant[grant].next_index() >= 0)
+      error("procedure step 2: grants_held read 0 while the parked grant was not yet played");
+
+    // 3. Write prb_count_low and prb_count_high. The front end is idle around
+    // the writes: the model takes a write when its frame returns.
+    wait_fe_drained();
+    wait_core(int'(START_MARGIN));
+    // This read captures the symbol current at the writes
+    top_read(REG_TIME_BASE, "procedure step 3, before the writes", returned);
+    ring_write(0, REG_PRB_COUNT_LOW, prbs & 'hFF);
+    ring_write(0, REG_PRB_COUNT_HIGH, prbs >> 8);
+    progress($sformatf("3. prb_count_low 0x%02x and prb_count_high %0d written", prbs & 'hFF, prbs >> 8));
+    source.prbs = effective_prb_count(prbs);
+    if (model.current_prb_count != old_prbs)
+      error("bench: a symbol start came between the writes and the model");
+
+    // 4. Read time_base until a value captured after the writes shows another
+    // symbol or slot than the one current at the writes
+    queue_idle(random_range(20, 150));
+    void'(queue_skipped(60));
+    top_read(REG_TIME_BASE, "procedure step 4, value captured before the writes", reference);
+    reads = 0;
+    forever begin
+      top_read(REG_TIME_BASE, "procedure step 4", returned);
+      reads++;
+      if ((returned & 'h3F) != (reference & 'h3F))
+        break;
+      if (reads > 400) begin
+        error("procedure step 4: time_base never moved on");
+        break;
+      end
+    end
+    progress($sformatf("4. time_base moved from slot %0d symbol %0d to slot %0d symbol %0d after %0d reads; grants resume",
+                       (reference >> 4) & 3, reference & 'hF, (returned >> 4) & 3, returned & 'hF, reads));
+    if (model.current_prb_count != source.prbs)
+      error($sformatf("procedure: grants resume with P = %0d in force, not the new %0d", model.current_prb_count,
+                      source.prbs));
+    wait_fe_drained();
+  endtask
+
+  // A grant of the next `length` symbols, captured for it and played. A grant
+  // beyond P is dropped and its symbols are not captured.
+  task automatic grant_next(int length, int prb_start, int prb_count);
+    int grant;
+    bit fits;
+    fits = prb_start + prb_count <= source.prbs;
+    make_room(length);
+    grant = offer_ahead(0, length, prb_start, prb_count);
+    wait_taken(grant);
+    if (fits)
+      progress($sformatf("grant of %0d symbol(s), PRBs %0d to %0d, with P = %0d: taken", length, prb_start,
+                         prb_start + prb_count - 1, source.prbs));
+    else
+      progress($sformatf("grant of %0d symbol(s), PRBs %0d to %0d, with P = %0d: dropped", length, prb_start,
+                         prb_start + prb_count - 1, source.prbs));
+    if (taken_grant.exists(grant) != fits)
+      error($sformatf("bench: the model judged a grant of PRBs %0d to %0d with P = %0d otherwise", prb_start,
+                      prb_start + prb_count - 1, source.prbs));
+    for (int n = 0; n < length; n++)
+      if (fits)
+        queue_granted();
+      else
+        void'(queue_skipped(40));
+    wait_fe_drained();
+    wait_all_played();
+  endtask
+
+  task automatic test_prb_count_change();
+    int tag;
+
+    watchdog_us = 600;
+    start_block();
+    set_prb_count(12);
+    set_all_masks(0);
+    tag = queue_skipped(40);
+    wait_fe_drained();
+
+    progress("P = 12: grants before the change");
+    grant_next(2, 0, 12);
+    grant_next(1, 5, 7);
+
+    change_prb_count(260);
+    progress("P = 260: grants after the change, beyond the old P, and one beyond the new P");
+    grant_next(1, 250, 10);
+    grant_next(2, 0, 260);
+    grant_next(1, 255, 6);
+
+    change_prb_count(6);
+    progress("P = 6: grants after the change, one beyond the new P");
+    grant_next(1, 4, 4);
+    grant_next(2, 0, 6);
+    grant_next(1, 5, 1);
+
+    progress("a grant of a complete symbol for the latency figure");
+    set_all_masks('h3FFF);
+    tag = queue_full();
+    play_when_complete(tag, 0, source.prbs);
+    wait_fe_drained();
+    wait_all_played();
+
+    progress($sformatf("%0d values of time_base checked against the model", time_base_checks));
+    check_counters("after the prb_count changes");
+    finish_run();
+  endtask
+
   // A run may hold several tests separated by commas, each from a fresh reset
   task automatic run_test();
     string parts[$];
@@ -1669,6 +2149,8 @@
       "parked_follow": test_parked_follow();
       "counter_clear": test_counter_clear();
       "hops": test_hops();
+      "grants_held": test_grants_held();
+      "prb_count_change": test_prb_count_change();
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_run();
