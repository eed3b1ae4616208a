diff -ruN a/sim/fakeram7_256x256.v b/sim/fakeram7_256x256.v
--- a/sim/fakeram7_256x256.v	2026-12-24 16:30:37.616328964 +0000
+++ b/sim/fakeram7_256x256.v	2026-12-24 17:04:55.011223835 +0000
@@ -1,5 +1,28 @@
 // SRAM macro behavioural model
 
+// Clock edges and accesses of every macro, for the testbench
+package fakeram7_activity;
+
+  bit counting;
+  string names[$];
+  longint edges[$];
+  longint accesses[$];
+
+  // The bench sets it through this function, because Verilator 5.046 drops
+  // a plain assignment to it from a bench that reads it nowhere else.
+  function automatic void set_counting(bit on);
+    counting = on;
+  endfunction
+
+  function automatic int enrol(string name);
+    names.push_back(name);
+    edges.push_back(0);
+    accesses.push_back(0);
+    return names.size() - 1;
+  endfunction
+
+endpackage
+
 module fakeram7_256x256 (
   rd_out,
   addr_in,
@@ -24,6 +47,20 @@
   reg [BITS-1:0] memory [0:WORD_DEPTH-1];
   integer row;
 
+  // Count edges at the clock pin, and the accesses among them, while the
+  // testbench asks for it
+  int activity_index;
+
+  initial activity_index = fakeram7_activity::enrol($sformatf("%m"));
+
+  always @(posedge clk) begin
+    if (fakeram7_activity::counting) begin
+      fakeram7_activity::edges[activity_index]++;
+      if (ce_in)
+        fakeram7_activity::accesses[activity_index]++;
+    end
+  end
+
   // A write replaces the whole word and leaves rd_out as it was
   always @(posedge clk) begin
     if (ce_in) begin
diff -ruN a/tb/rxbuf_lane_tb.sv b/tb/rxbuf_lane_tb.sv
--- a/tb/rxbuf_lane_tb.sv	2026-12-24 16:30:37.616045533 +0000
+++ b/tb/rxbuf_lane_tb.sv	2026-12-24 16:32:46.953074614 +0000
@@ -231,6 +231,7 @@
           "end_order":     test_end_order();
           "random":        test_random();
           "gate":          test_gate();
+          "reset_after_write": test_reset_after_write();
           default:         fail($sformatf("unknown test %s", name));
         endcase
       end
diff -ruN a/tb/rxbuf_lane_tb_tests.svh b/tb/rxbuf_lane_tb_tests.svh
--- a/tb/rxbuf_lane_tb_tests.svh	2026-12-24 16:30:37.615620808 +0000
+++ b/tb/rxbuf_lane_tb_tests.svh	2026-12-24 16:32:46.952831238 +0000
@@ -463,6 +463,57 @@
     report("after core reset");
   endtask
 
+  // Core reset after a PRB write (release 4.0)
+  // The write tag keeps the bank and row of the last write between writes. A
+  // core reset must clear it at its first core edge, although no PRB is
+  // rounded then.
+  function automatic void check_write_tag_cleared(string when);
+    checks++;
+    if ({wr_announce_bank, wr_announce_row, wr_bank, wr_row} !== '0)
+      fail($sformatf("%s: write tag announce %0d/%0d write %0d/%0d, all 0 expected after a core reset", when,
+                     wr_announce_bank, wr_announce_row, wr_bank, wr_row));
+  endfunction
+
+  task automatic test_reset_after_write();
+    int writes;
+    for (int trial = 0; trial < 2; trial++) begin
+      // Two PRBs in ring slot 2, so the last write goes to bank 1, row 138
+      writes = design_writes;
+      capture_symbol(trial, 5 + trial, 2, 2, 2, 30);
+      while (design_writes < writes + 2)
+        core_step();
+      idle_cycles(3 + 2 * trial);
+      if (wr_bank !== 2'd1 || wr_row !== 8'd138 || wr_announce_bank !== 2'd1 || wr_announce_row !== 8'd138)
+        fail($sformatf("bench: write tag %0d/%0d before the reset, bank 1 row 138 expected", wr_bank, wr_row));
+
+      // Check the tag at every core edge of the reset and after it
+      @(posedge core_clk);
+      #0.2;
+      core_rst_n = 0;
+      cal_symbol_valid = 0;
+      for (int edge_index = 1; edge_index <= 6; edge_index++) begin
+        @(posedge core_clk);
+        #0.1;
+        check_write_tag_cleared($sformatf("edge %0d of the core reset", edge_index));
+      end
+      #0.1;
+      core_rst_n = 1;
+      for (int edge_index = 1; edge_index <= 24; edge_index++) begin
+        core_step();
+        check_write_tag_cleared($sformatf("edge %0d after the core reset", edge_index));
+      end
+      repeat (6) @(posedge ring_clk);
+      idle_cycles(4);
+      report($sformatf("core reset %0d cycles after a write", 3 + 2 * trial));
+    end
+
+    // The lane captures as before
+    capture_symbol(3, 9, 4, 1, 4, 30);
+    wait_fe_idle();
+    expect_register(8'h01, 1, "symbols_complete after the resets");
+    report("capture after the resets");
+  endtask
+
   task automatic test_fe_reset();
     int t;
     // Reset in an open symbol
diff -ruN a/tb/rxbuf_local_gate_tb.sv b/tb/rxbuf_local_gate_tb.sv
--- a/tb/rxbuf_local_gate_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/rxbuf_local_gate_tb.sv	2026-12-24 17:50:11.480583097 +0000
@@ -0,0 +1,221 @@
+// Local clock gate check
+
+`timescale 1ns/1ps
+
+// Edges of one local gate against its group's load cycles
+// Each edge of the group's clock is judged once the bench has reset the block
+// and while test_mode is low. A load cycle is an edge at which the load
+// condition held just before it. An edge of the gated clock counts at the
+// clock edge it falls on, and one that falls on none counts at the next.
+module rxbuf_gate_count #(
+  parameter string GROUP = "",
+  parameter int NUMBER = 0,
+  parameter string GATE = "",
+  parameter int INDEX = -1
+) (
+  input active,
+  input clock,
+  input gated_clock,
+  input load
+);
+
+  import rxbuf_tb_support::*;
+
+  int count_index;
+  longint gated_edges = 0;
+  longint gated_edges_seen = 0;
+
+  initial begin
+    if (INDEX < 0)
+      count_index = enrol_gate($sformatf("%s%0d.%s", GROUP, NUMBER, GATE));
+    else
+      count_index = enrol_gate($sformatf("%s%0d.%s%0d", GROUP, NUMBER, GATE, INDEX));
+  end
+
+  always @(posedge gated_clock)
+    gated_edges++;
+
+  // Judge the edge once it has passed every gate above this one
+  always @(posedge clock) begin
+    bit counted;
+    bit loading;
+    counted = active;
+    loading = load === 1'b1;
+    #0.01;
+    if (counted) begin
+      if (loading)
+        gate_counts[count_index].loads++;
+      gate_counts[count_index].edges += gated_edges - gated_edges_seen;
+    end
+    gated_edges_seen = gated_edges;
+  end
+
+endmodule
+
+// Local gates of one lane
+module rxbuf_lane_gate_counts #(
+  parameter int LANE = 0
+) (
+  input        active,
+  input        core_clock,
+  input        fe_clock,
+  input        rd_valid,
+  input        read_valid,
+  input        expander_reset_n,
+  input        re_valid,
+  input  [3:0] re_index,
+  input        round_active,
+  input  [3:0] round_index,
+  input        select_valid,
+  input        sum_valid,
+  input        compressor_reset_n,
+  input        write_accept,
+  input  [3:0] write_pointer,
+  input        read_gated,
+  input        data_gated,
+  input        header_gated,
+  input [11:0] raw_gated,
+  input        round_gated,
+  input        select_gated,
+  input        sum_gated,
+  input        mantissas_gated,
+  input        write_gated,
+  input [15:0] entry_gated
+);
+
+  wire prb_complete = re_valid && re_index == 4'd11;
+  wire round_done = round_active && round_index == 4'd11;
+
+  // Expander
+  rxbuf_gate_count #("u_lane", LANE, "u_expander.u_lgate_read") u_read (
+    active, core_clock, read_gated, rd_valid);
+  rxbuf_gate_count #("u_lane", LANE, "u_expander.u_lgate_data") u_data (
+    active, core_clock, data_gated, read_valid);
+  rxbuf_gate_count #("u_lane", LANE, "u_expander.u_lgate_header") u_header (
+    active, core_clock, header_gated, read_valid || !expander_reset_n);
+
+  // Compressor
+  for (genvar k = 0; k < 12; k++) begin : raw
+    rxbuf_gate_count #("u_lane", LANE, "u_compressor.u_lgate_raw", k) u_raw (
+      active, core_clock, raw_gated[k], re_valid && re_index == k);
+  end
+
+  rxbuf_gate_count #("u_lane", LANE, "u_compressor.u_lgate_round") u_round (
+    active, core_clock, round_gated, prb_complete || !compressor_reset_n);
+  rxbuf_gate_count #("u_lane", LANE, "u_compressor.u_lgate_select") u_select (
+    active, core_clock, select_gated, round_active);
+  rxbuf_gate_count #("u_lane", LANE, "u_compressor.u_lgate_sum") u_sum (
+    active, core_clock, sum_gated, select_valid);
+  rxbuf_gate_count #("u_lane", LANE, "u_compressor.u_lgate_mantissas") u_mantissas (
+    active, core_clock, mantissas_gated, sum_valid);
+  rxbuf_gate_count #("u_lane", LANE, "u_compressor.u_lgate_write") u_write (
+    active, core_clock, write_gated, round_done || !compressor_reset_n);
+
+  // FIFO entries on fe_clk
+  for (genvar k = 0; k < 16; k++) begin : entry
+    rxbuf_gate_count #("u_lane", LANE, "u_fifo.u_lgate_entry", k) u_entry (
+      active, fe_clock, entry_gated[k], write_accept && write_pointer == k);
+  end
+
+endmodule
+
+// Local gates of one bank group
+module rxbuf_bank_gate_counts #(
+  parameter int GROUP = 0
+) (
+  input       active,
+  input       core_clock,
+  input       wr_valid,
+  input       read_valid,
+  input       reset_n,
+  input [3:0] access_enable,
+  input       write_data_gated,
+  input       read_tag_gated,
+  input [3:0] sram_gated
+);
+
+  rxbuf_gate_count #("u_bank_group", GROUP, "u_lgate_write_data") u_write_data (
+    active, core_clock, write_data_gated, wr_valid);
+  rxbuf_gate_count #("u_bank_group", GROUP, "u_lgate_read_tag") u_read_tag (
+    active, core_clock, read_tag_gated, read_valid || !reset_n);
+
+  for (genvar k = 0; k < 4; k++) begin : sram
+    rxbuf_gate_count #("u_bank_group", GROUP, "u_lgate_sram", k) u_sram (
+      active, core_clock, sram_gated[k], access_enable[k]);
+  end
+
+endmodule
+
+// The top bench, with the edges of every local gate counted
+// The sign-off bench runs on netlists too and may not look inside the block,
+// so these counts stand in a bench of their own around it. The bench compares
+// them at the end of each part, as "local gate edges".
+module rxbuf_local_gate_tb;
+
+  rxbuf_tb bench ();
+
+  wire active = bench.checks_on && !bench.test_mode;
+
+  `define LANE_GATE_COUNTS(A) \
+    rxbuf_lane_gate_counts #(A) u_lane``A``_counts ( \
+      .active             (active), \
+      .core_clock         (bench.dut.u_lane``A``.core_clk), \
+      .fe_clock           (bench.dut.u_lane``A``.fe_clk), \
+      .rd_valid           (bench.dut.u_lane``A``.u_expander.rd_valid), \
+      .read_valid         (bench.dut.u_lane``A``.u_expander.read_valid), \
+      .expander_reset_n   (bench.dut.u_lane``A``.u_expander.reset_n), \
+      .re_valid           (bench.dut.u_lane``A``.u_compressor.re_valid), \
+      .re_index           (bench.dut.u_lane``A``.u_compressor.re_index), \
+      .round_active       (bench.dut.u_lane``A``.u_compressor.round_active), \
+      .round_index        (bench.dut.u_lane``A``.u_compressor.round_index), \
+      .select_valid       (bench.dut.u_lane``A``.u_compressor.select_valid), \
+      .sum_valid          (bench.dut.u_lane``A``.u_compressor.sum_valid), \
+      .compressor_reset_n (bench.dut.u_lane``A``.u_compressor.reset_n), \
+      .write_accept       (bench.dut.u_lane``A``.u_fifo.write_accept), \
+      .write_pointer      (bench.dut.u_lane``A``.u_fifo.write_binary[3:0]), \
+      .read_gated         (bench.dut.u_lane``A``.u_expander.u_lgate_read.gated_clock), \
+      .data_gated         (bench.dut.u_lane``A``.u_expander.u_lgate_data.gated_clock), \
+      .header_gated       (bench.dut.u_lane``A``.u_expander.u_lgate_header.gated_clock), \
+      .raw_gated          ({`RAW_GATED(A, 11), `RAW_GATED(A, 10), `RAW_GATED(A, 9), `RAW_GATED(A, 8), \
+                            `RAW_GATED(A, 7), `RAW_GATED(A, 6), `RAW_GATED(A, 5), `RAW_GATED(A, 4), \
+                            `RAW_GATED(A, 3), `RAW_GATED(A, 2), `RAW_GATED(A, 1), `RAW_GATED(A, 0)}), \
+      .round_gated        (bench.dut.u_lane``A``.u_compressor.u_lgate_round.gated_clock), \
+      .select_gated       (bench.dut.u_lane``A``.u_compressor.u_lgate_select.gated_clock), \
+      .sum_gated          (bench.dut.u_lane``A``.u_compressor.u_lgate_sum.gated_clock), \
+      .mantissas_gated    (bench.dut.u_lane``A``.u_compressor.u_lgate_mantissas.gated_clock), \
+      .write_gated        (bench.dut.u_lane``A``.u_compressor.u_lgate_write.gated_clock), \
+      .entry_gated        ({`ENTRY_GATED(A, 15), `ENTRY_GATED(A, 14), `ENTRY_GATED(A, 13), `ENTRY_GATED(A, 12), \
+                            `ENTRY_GATED(A, 11), `ENTRY_GATED(A, 10), `ENTRY_GATED(A, 9), `ENTRY_GATED(A, 8), \
+                            `ENTRY_GATED(A, 7), `ENTRY_GATED(A, 6), `ENTRY_GATED(A, 5), `ENTRY_GATED(A, 4), \
+                            `ENTRY_GATED(A, 3), `ENTRY_GATED(A, 2), `ENTRY_GATED(A, 1), `ENTRY_GATED(A, 0)}) \
+    );
+
+  `define RAW_GATED(A, K) bench.dut.u_lane``A``.u_compressor.u_lgate_raw``K``.gated_clock
+  `define ENTRY_GATED(A, K) bench.dut.u_lane``A``.u_fifo.u_lgate_entry``K``.gated_clock
+
+  `define BANK_GATE_COUNTS(G) \
+    rxbuf_bank_gate_counts #(G) u_bank_group``G``_counts ( \
+      .active           (active), \
+      .core_clock       (bench.dut.u_bank_group``G``.core_clock), \
+      .wr_valid         (bench.dut.u_bank_group``G``.wr_valid), \
+      .read_valid       (bench.dut.u_bank_group``G``.read_valid), \
+      .reset_n          (bench.dut.u_bank_group``G``.reset_n), \
+      .access_enable    ({bench.dut.u_bank_group``G``.u_arbiter3.enable_q, bench.dut.u_bank_group``G``.u_arbiter2.enable_q, \
+                          bench.dut.u_bank_group``G``.u_arbiter1.enable_q, bench.dut.u_bank_group``G``.u_arbiter0.enable_q}), \
+      .write_data_gated (bench.dut.u_bank_group``G``.u_lgate_write_data.gated_clock), \
+      .read_tag_gated   (bench.dut.u_bank_group``G``.u_lgate_read_tag.gated_clock), \
+      .sram_gated       ({bench.dut.u_bank_group``G``.u_lgate_sram3.gated_clock, bench.dut.u_bank_group``G``.u_lgate_sram2.gated_clock, \
+                          bench.dut.u_bank_group``G``.u_lgate_sram1.gated_clock, bench.dut.u_bank_group``G``.u_lgate_sram0.gated_clock}) \
+    );
+
+  `LANE_GATE_COUNTS(0)
+  `LANE_GATE_COUNTS(1)
+  `LANE_GATE_COUNTS(2)
+  `LANE_GATE_COUNTS(3)
+
+  `BANK_GATE_COUNTS(0)
+  `BANK_GATE_COUNTS(1)
+  `BANK_GATE_COUNTS(2)
+  `BANK_GATE_COUNTS(3)
+
+endmodule
diff -ruN a/tb/rxbuf_tb.sv b/tb/rxbuf_tb.sv
--- a/tb/rxbuf_tb.sv	2026-12-24 16:30:37.616111958 +0000
+++ b/tb/rxbuf_tb.sv	2026-12-24 17:04:30.632025890 +0000
@@ -36,6 +36,27 @@
     int expect_capture;
   } symbol_plan_t;
 
+  // Local clock gates (release 4.0)
+  // A wrapper of the bench that can see inside the block enrols each gate
+  // and counts its edges and its group's load cycles. The bench compares
+  // them at the end of each part.
+  typedef struct {
+    string name;
+    longint edges;
+    longint loads;
+  } gate_count_t;
+
+  gate_count_t gate_counts[$];
+
+  function automatic int enrol_gate(string name);
+    gate_count_t count;
+    count.name = name;
+    count.edges = 0;
+    count.loads = 0;
+    gate_counts.push_back(count);
+    return gate_counts.size() - 1;
+  endfunction
+
   // RE schedule of the four antennas, one entry per fe_clk cycle
   class rxbuf_fe_source;
     fe_entry_t queue[ANTENNAS][$];
@@ -402,6 +423,49 @@
     $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, text);
   endfunction
 
+  // SRAM clock edges (release 4.0)
+  // In functional mode and out of core reset every edge at a macro's clock
+  // pin must be an access. The macro model counts both while counting is set.
+  localparam int MACROS = ANTENNAS * BANKS;
+
+  always_comb fakeram7_activity::set_counting(!test_mode && core_rst_n);
+
+  function automatic void check_sram_edges();
+    longint edges = 0;
+    longint accesses = 0;
+    if (fakeram7_activity::names.size() != MACROS)
+      error($sformatf("SRAM edges: %0d macros counted, the block has %0d", fakeram7_activity::names.size(), MACROS));
+    foreach (fakeram7_activity::names[m]) begin
+      edges += fakeram7_activity::edges[m];
+      accesses += fakeram7_activity::accesses[m];
+      if (fakeram7_activity::edges[m] != fakeram7_activity::accesses[m])
+        error($sformatf("SRAM edges: %s took %0d clock edges for %0d accesses", fakeram7_activity::names[m],
+                        fakeram7_activity::edges[m], fakeram7_activity::accesses[m]));
+    end
+    progress($sformatf("SRAM edges: %0d macros, %0d clock edges, %0d accesses", fakeram7_activity::names.size(),
+                       edges, accesses));
+    if (last_part && accesses == 0)
+      error("SRAM edges: no access was counted in the run");
+  endfunction
+
+  // Compare the edges of every enrolled local gate with its load cycles
+  function automatic void check_gate_edges();
+    longint edges = 0;
+    longint loads = 0;
+    if (gate_counts.size() == 0)
+      return;
+    foreach (gate_counts[g]) begin
+      edges += gate_counts[g].edges;
+      loads += gate_counts[g].loads;
+      if (gate_counts[g].edges != gate_counts[g].loads)
+        error($sformatf("local gate edges: %s passed %0d edges in %0d load cycles", gate_counts[g].name,
+                        gate_counts[g].edges, gate_counts[g].loads));
+    end
+    progress($sformatf("local gate edges: %0d gates, %0d edges, %0d load cycles", gate_counts.size(), edges, loads));
+    if (last_part && loads == 0)
+      error("local gate edges: no load cycle was counted in the run");
+  endfunction
+
   // Clock generators
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
@@ -1410,6 +1474,8 @@
       error("granted symbols still waiting at the end of the run");
       model.describe_table();
     end
+    check_sram_edges();
+    check_gate_edges();
     if (!last_part) begin
       progress($sformatf("part done, %0d grants taken and %0d symbols played so far", grants_taken,
                          symbols_played));
diff -ruN a/tb/rxbuf_tb_tests.svh b/tb/rxbuf_tb_tests.svh
--- a/tb/rxbuf_tb_tests.svh	2026-12-24 16:30:37.615701199 +0000
+++ b/tb/rxbuf_tb_tests.svh	2026-12-24 17:43:15.832336821 +0000
@@ -2111,6 +2111,100 @@
     finish_run();
   endtask
 
+  // Core reset after the last PRB of a played symbol (release 4.0)
+  // The last beat leaves demod_last at 1 with the symbol's tags. A core reset
+  // must clear them at its first core edge, although no read loads them then.
+  function automatic void check_tags_cleared(string when);
+    if ({demod_slot, demod_symbol, demod_prb, demod_last} !== '0)
+      error($sformatf("%s: demod slot %0d symbol %0d PRB %0d last %b, all 0 expected after a core reset", when,
+                      demod_slot, demod_symbol, demod_prb, demod_last));
+  endfunction
+
+  task automatic watch_cleared_tags(int edges);
+    @(posedge core_clk);
+    for (int n = 0; n < edges; n++) begin
+      #0.05;
+      check_tags_cleared($sformatf("edge %0d of the core reset", n + 1));
+      @(posedge core_clk);
+    end
+  endtask
+
+  // Reset `delay` edges after the edge that samples the last beat, `phase`
+  // ns into the cycle, for `width` ns
+  task automatic reset_after_last_beat(int grant, int delay, real phase, real width);
+    wait_taken(grant);
+    do
+      @(posedge core_clk);
+    while (!(demod_valid === 1'b1 && demod_last === 1'b1));
+    repeat (delay)
+      @(posedge core_clk);
+    #(phase);
+    if (demod_last !== 1'b1 || demod_slot === '0 || demod_symbol === '0 || demod_prb === '0)
+      error($sformatf("bench: the tags read slot %0d symbol %0d PRB %0d last %b before the reset, not all set",
+                      demod_slot, demod_symbol, demod_prb, demod_last));
+    progress($sformatf("core_rst_n asserted in cycle %0d after the last beat, %0.2f ns after its edge, for %0.2f ns",
+                       delay, phase, width));
+    assert_core_reset();
+    fork
+      begin
+        #(width);
+        release_core_reset();
+      end
+      watch_cleared_tags(int'(width / core_period) + 24);
+    join
+    first_ready_cycle = -1;
+  endtask
+
+  task automatic test_reset_after_last();
+    int tags[$];
+    int grant;
+
+    watchdog_us = 300;
+    start_block();
+    set_prb_count(8);
+    progress("symbols of slot 0 skipped, so that every tag of the last beat is set");
+    request_mask(0, 0);
+    for (int slot = 1; slot < 4; slot++)
+      request_mask(slot, 'h3FFF);
+    wait_registers();
+    for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++)
+      void'(queue_skipped(24));
+    for (int symbol = 0; symbol < 3; symbol++)
+      tags.push_back(queue_full());
+
+    progress("slot 1 symbol 1, PRBs 3 to 7, then a core reset one edge after its last beat");
+    wait_complete(tags[1]);
+    grant = offer_grant(1, 0, 1, 1, 3, 5);
+    reset_after_last_beat(grant, 1, 0.2, 3.0);
+    wait_core(30);
+    set_prb_count(8);
+    wait_fe_drained();
+
+    progress("two symbols after the reset, the second reset in the cycle of the last beat");
+    tags.delete();
+    for (int symbol = 0; symbol < 3; symbol++)
+      tags.push_back(queue_full());
+    play_when_complete(tags[0], 0, 8);
+    wait_complete(tags[1]);
+    grant = offer_grant(source.symbol_slot[tags[1]], 0, source.symbol_number[tags[1]], 1, 1, 6);
+    reset_after_last_beat(grant, 0, 0.3, 1.5);
+    wait_core(30);
+    set_prb_count(8);
+    wait_fe_drained();
+
+    progress("the block captures and plays a symbol after the reset");
+    tags.delete();
+    for (int symbol = 0; symbol < 2; symbol++)
+      tags.push_back(queue_full());
+    play_when_complete(tags[1], 0, 8);
+    wait_fe_drained();
+    wait_all_played();
+    if (symbols_played < 3)
+      error($sformatf("bench: %0d symbols played, 3 expected", symbols_played));
+    check_counters("after the resets");
+    finish_run();
+  endtask
+
   // A run may hold several tests separated by commas, each from a fresh reset
   task automatic run_test();
     string parts[$];
@@ -2151,6 +2245,7 @@
       "hops": test_hops();
       "grants_held": test_grants_held();
       "prb_count_change": test_prb_count_change();
+      "reset_after_last": test_reset_after_last();
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_run();
