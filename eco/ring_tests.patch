--- a/model/rxbuf_model.sv
+++ b/model/rxbuf_model.sv
@@ -144,6 +144,46 @@
     return slot;
   endfunction
 
+  // Register ring headers
+  // Byte 0 holds done in bit 7, write in bit 6 and the hop count in bits 5..0.
+  localparam int NODES_PER_BLOCK = ANTENNAS + 1;
+
+  function automatic bit ring_carries(logic [7:0] header, bit core_ready);
+    return core_ready && !header[7] && header[5:0] == 6'd0;
+  endfunction
+
+  function automatic logic [7:0] ring_forward(logic [7:0] header, bit core_ready);
+    return {header[7] | ring_carries(header, core_ready), header[6], 6'(header[5:0] - 6'd1)};
+  endfunction
+
+  // Pass a header through a chain of nodes. Bit n of held marks node n as in
+  // core reset. node gives the node that carried out the frame, or -1.
+  function automatic logic [7:0] ring_return(logic [7:0] header, int nodes, longint unsigned held,
+                                             output int node);
+    node = -1;
+    for (int n = 0; n < nodes; n++) begin
+      if (ring_carries(header, !held[n]))
+        node = n;
+      header = ring_forward(header, !held[n]);
+    end
+    return header;
+  endfunction
+
+  // Release 1.0 rule, kept to compare against: a three-bit hop count in bits
+  // 2..0, and every node that receives hop count 0 carries out the frame.
+  // node gives the first node that carried it out, or -1.
+  function automatic logic [7:0] ring_return_1_0(logic [7:0] header, int nodes, output int node);
+    bit carries;
+    node = -1;
+    for (int n = 0; n < nodes; n++) begin
+      carries = header[2:0] == 3'd0;
+      if (carries && node < 0)
+        node = n;
+      header = {header[7] | carries, header[6:3], 3'(header[2:0] - 3'd1)};
+    end
+    return header;
+  endfunction
+
   typedef enum int {RING_EMPTY, RING_CAPTURING, RING_COMPLETE, RING_INCOMPLETE} ring_state_t;
 
   typedef struct {
--- /dev/null
+++ b/tb/rxbuf_chain_tb.sv
@@ -0,0 +1,640 @@
+// Two RXBUF instances on one register ring segment
+
+module rxbuf_chain_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import rxbuf_model::*;
+  import rxbuf_tb_support::*;
+
+  localparam int BLOCKS = 2;
+  localparam int NODES = BLOCKS * NODES_PER_BLOCK;
+  localparam real FE_PERIOD = 4.0691;
+  localparam real RING_PERIOD = 10.0;
+
+  // Clocks and resets
+  // Both instances share every clock and the ring reset, as on one segment.
+  // Core and fe resets are each instance's own.
+  real core_period = 0.9412;
+  logic core_clk = 0;
+  logic fe_clk = 0;
+  logic ring_clk = 0;
+  logic ring_rst_n = 1;
+  logic [BLOCKS-1:0] core_rst_n = '1;
+  logic [BLOCKS-1:0] fe_rst_n = '1;
+
+  // FFT, the same REs into both instances
+  logic [3:0] fft_valid = '0;
+  logic [63:0] fft_i = '0;
+  logic [63:0] fft_q = '0;
+  logic [3:0] fft_sym_start = '0;
+  logic [15:0] fft_sym_num = '0;
+  logic [7:0] fft_slot_num = '0;
+  logic [3:0] fft_prb_start = '0;
+
+  // Register ring: the bench drives link 0, instance b drives link b+1
+  logic ring_in_valid = 0;
+  logic [7:0] ring_in_data = '0;
+  wire link_valid[BLOCKS+1];
+  wire [7:0] link_data[BLOCKS+1];
+  wire ring_out_valid = link_valid[BLOCKS];
+  wire [7:0] ring_out_data = link_data[BLOCKS];
+
+  assign link_valid[0] = ring_in_valid;
+  assign link_data[0] = ring_in_data;
+
+  for (genvar b = 0; b < BLOCKS; b++) begin : block
+    wire [3:0] skip_request;
+    wire grant_ready;
+    wire demod_valid;
+    wire [1535:0] demod_data;
+    wire [1:0] demod_slot;
+    wire [3:0] demod_symbol;
+    wire [8:0] demod_prb;
+    wire demod_last;
+    wire [9:0] scan_out;
+
+    rxbuf dut (
+      .core_clk(core_clk),
+      .fe_clk(fe_clk),
+      .ring_clk(ring_clk),
+      .scan_clk(1'b0),
+      .core_rst_n(core_rst_n[b]),
+      .fe_rst_n(fe_rst_n[b]),
+      .ring_rst_n(ring_rst_n),
+      .fft_valid(fft_valid),
+      .fft_i(fft_i),
+      .fft_q(fft_q),
+      .fft_sym_start(fft_sym_start),
+      .fft_sym_num(fft_sym_num),
+      .fft_slot_num(fft_slot_num),
+      .fft_prb_start(fft_prb_start),
+      .skip_request(skip_request),
+      .grant_valid(1'b0),
+      .grant_ready(grant_ready),
+      .grant_slot(2'd0),
+      .grant_slot_offset(2'd0),
+      .grant_start_symbol(4'd0),
+      .grant_length(4'd0),
+      .grant_prb_start(9'd0),
+      .grant_prb_count(9'd0),
+      .demod_valid(demod_valid),
+      .demod_data(demod_data),
+      .demod_slot(demod_slot),
+      .demod_symbol(demod_symbol),
+      .demod_prb(demod_prb),
+      .demod_last(demod_last),
+      .ring_in_valid(link_valid[b]),
+      .ring_in_data(link_data[b]),
+      .ring_out_valid(link_valid[b+1]),
+      .ring_out_data(link_data[b+1]),
+      .test_mode(1'b0),
+      .scan_en(1'b0),
+      .scan_in(10'd0),
+      .scan_out(scan_out)
+    );
+  end
+
+  string test_name = "reach,passing,resets";
+  int seed = 1;
+  int bench_errors = 0;
+  bit checks_on = 0;
+
+  // Reporting
+
+  function automatic void error(string text);
+    bench_errors++;
+    if (bench_errors <= 40)
+      $display("ERROR [%0.3f us] %s", $realtime / 1000.0, text);
+  endfunction
+
+  function automatic void progress(string text);
+    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, text);
+  endfunction
+
+  // Clock generators
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period));
+    #0.2;
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    #0.1;
+    #(0.6 + 0.37 * (seed % 7));
+    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
+  end
+
+  initial begin
+    #0.1;
+    #(1.2 + 0.61 * (seed % 11));
+    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
+  end
+
+  // FFT driver
+
+  rxbuf_fe_source source = new();
+
+  always @(negedge fe_clk) begin
+    source.advance();
+    for (int a = 0; a < ANTENNAS; a++) begin
+      fft_valid[a] = source.presented[a].valid;
+      fft_sym_start[a] = source.presented[a].sym_start;
+      fft_prb_start[a] = source.presented[a].prb_start;
+      fft_sym_num[4*a +: 4] = 4'(source.presented[a].symbol);
+      fft_slot_num[2*a +: 2] = 2'(source.presented[a].slot);
+      fft_i[16*a +: 16] = 16'(source.presented[a].value_i);
+      fft_q[16*a +: 16] = 16'(source.presented[a].value_q);
+    end
+  end
+
+  task automatic wait_core(int cycles);
+    repeat (cycles)
+      @(posedge core_clk);
+  endtask
+
+  task automatic wait_ring(int cycles);
+    repeat (cycles)
+      @(negedge ring_clk);
+  endtask
+
+  // Ring driver and receiver
+
+  typedef struct {
+    bit valid;
+    logic [7:0] data;
+  } ring_byte_t;
+
+  typedef struct {
+    logic [7:0] header;
+    logic [7:0] address;
+    logic [7:0] data;
+  } frame_t;
+
+  ring_byte_t ring_send[$];
+  logic [7:0] ring_frame[$];
+  logic [7:0] ring_received[$];
+  int ring_fragments = 0;
+
+  always @(negedge ring_clk) begin
+    ring_byte_t next;
+    if (ring_send.size() > 0) begin
+      next = ring_send.pop_front();
+      ring_in_valid = next.valid;
+      ring_in_data = next.data;
+    end else begin
+      ring_in_valid = 0;
+      ring_in_data = 8'(source.random_next());
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    if (checks_on && ring_rst_n && $isunknown({link_valid[1], ring_out_valid}))
+      error("ring_out_valid unknown");
+    if (ring_rst_n && ring_out_valid === 1'b1) begin
+      ring_frame.push_back(ring_out_data);
+      if (ring_frame.size() == 3) begin
+        foreach (ring_frame[n])
+          ring_received.push_back(ring_frame[n]);
+        ring_frame.delete();
+      end
+    end else if (ring_frame.size() > 0) begin
+      ring_fragments++;
+      ring_frame.delete();
+    end
+  end
+
+  always @(negedge ring_rst_n) begin
+    if (checks_on) begin
+      #0.001;
+      if (link_valid[1] !== 1'b0 || ring_out_valid !== 1'b0)
+        error("ring_out_valid of an instance still high after ring_rst_n was asserted");
+    end
+  end
+
+  function automatic void push_frame(frame_t frame);
+    ring_send.push_back('{1'b1, frame.header});
+    ring_send.push_back('{1'b1, frame.address});
+    ring_send.push_back('{1'b1, frame.data});
+  endfunction
+
+  // Expected register state
+  // Addresses 0 and 1 are capture_mask_low[0] and [1] at a top node, and
+  // prb_errors and symbols_complete at a lane node. Lane counters are not
+  // modelled: the setup reads them once, and after that no RE arrives.
+  int value[NODES][2];
+  int capture[NODES];
+  int writes_done[NODES];
+  int reads_done[NODES];
+  longint unsigned held = 0;
+
+  function automatic bit is_top(int node);
+    return node % NODES_PER_BLOCK == 0;
+  endfunction
+
+  function automatic frame_t frame_for(int node, bit write, int address, int data);
+    frame_t frame;
+    frame.header = {1'b0, write, 6'(node)};
+    frame.address = 8'(address);
+    frame.data = 8'(data);
+    return frame;
+  endfunction
+
+  function automatic int register_value(int node, int address);
+    return address < 2 ? value[node][address] : 0;
+  endfunction
+
+  function automatic void carry_out(int node, frame_t frame);
+    if (frame.header[6]) begin
+      writes_done[node]++;
+      if (frame.address < 2)
+        value[node][frame.address] = is_top(node) ? int'(frame.data) : 0;
+    end else begin
+      reads_done[node]++;
+      capture[node] = register_value(node, frame.address);
+    end
+  endfunction
+
+  function automatic void core_reset_values(int block_number);
+    for (int node = block_number * NODES_PER_BLOCK; node < (block_number + 1) * NODES_PER_BLOCK; node++)
+      for (int address = 0; address < 2; address++)
+        value[node][address] = is_top(node) ? 'hFF : 0;
+  endfunction
+
+  // Send frames back to back and check each one that returns. A read returns
+  // the value its node captured at the previous read, and a write returns its
+  // data byte unchanged. learn takes the values read from lane counters.
+  task automatic transact(frame_t frames[$], bit learn = 0);
+    frame_t back;
+    logic [7:0] expected;
+    int node;
+    int cycles;
+    int last_read[NODES];
+
+    foreach (last_read[n])
+      last_read[n] = -100;
+    foreach (frames[n]) begin
+      node = frames[n].header[5:0];
+      if (!frames[n].header[7] && !frames[n].header[6] && node < NODES) begin
+        if (3 * n - last_read[node] < 8)
+          error($sformatf("bench: reads of node %0d only %0d ring cycles apart", node, 3 * n - last_read[node]));
+        last_read[node] = 3 * n;
+      end
+    end
+
+    ring_received.delete();
+    foreach (frames[n])
+      push_frame(frames[n]);
+    cycles = 0;
+    while (ring_received.size() < 3 * frames.size() && cycles < 3 * frames.size() + 40) begin
+      @(negedge ring_clk);
+      cycles++;
+    end
+    if (ring_received.size() != 3 * frames.size())
+      error($sformatf("%0d of %0d frames came back", ring_received.size() / 3, frames.size()));
+
+    foreach (frames[n]) begin
+      if (3 * n + 2 >= ring_received.size())
+        break;
+      back.header = ring_received[3 * n];
+      back.address = ring_received[3 * n + 1];
+      back.data = ring_received[3 * n + 2];
+      expected = ring_return(frames[n].header, NODES, held, node);
+      if (back.header !== expected || back.address !== frames[n].address)
+        error($sformatf("frame %02x %02x %02x came back as %02x %02x %02x, header %02x expected",
+                        frames[n].header, frames[n].address, frames[n].data, back.header, back.address,
+                        back.data, expected));
+      if (node >= 0 && !frames[n].header[6]) begin
+        if (learn && !is_top(node) && reads_done[node] > 0)
+          value[node][frames[n - NODES].address] = int'(back.data);
+        else if (back.data !== 8'(capture[node]))
+          error($sformatf("read of node %0d address %02x returned %02x, expected %02x", node,
+                          frames[n].address, back.data, 8'(capture[node])));
+      end else if (back.data !== frames[n].data) begin
+        error($sformatf("frame %02x %02x %02x came back with data %02x", frames[n].header,
+                        frames[n].address, frames[n].data, back.data));
+      end
+      if (node >= 0)
+        carry_out(node, frames[n]);
+    end
+    ring_received.delete();
+  endtask
+
+  // Read back addresses 0 and 1 at every node. The first read returns the
+  // value captured before, and the last leaves address 0 captured.
+  task automatic read_back(string where, bit learn = 0);
+    frame_t frames[$];
+    progress($sformatf("reading back every node %s", where));
+    foreach (capture[node])
+      frames.push_back(frame_for(node, 0, 0, 'hA5));
+    foreach (capture[node])
+      frames.push_back(frame_for(node, 0, 1, 'hA5));
+    foreach (capture[node])
+      frames.push_back(frame_for(node, 0, 0, 'hA5));
+    transact(frames, learn);
+  endtask
+
+  // Reset both instances, then let every lane count. Instance A skips symbol
+  // 0 of slot 0, so the counters of A and B differ.
+  task automatic start_chain();
+    frame_t frames[$];
+    int first;
+
+    checks_on = 0;
+    held = 0;
+    source.restart(seed);
+    progress("reset of both instances");
+    #0.05;
+    core_rst_n = '0;
+    fe_rst_n = '0;
+    ring_rst_n = 0;
+    #100;
+    fe_rst_n = '1;
+    #7;
+    core_rst_n = '1;
+    #9;
+    ring_rst_n = 1;
+    wait_core(40);
+    checks_on = 1;
+    foreach (capture[node]) begin
+      core_reset_values(node / NODES_PER_BLOCK);
+      capture[node] = 0;
+      writes_done[node] = 0;
+      reads_done[node] = 0;
+    end
+
+    progress("two-PRB symbols with a third PRB mark");
+    for (int block_number = 0; block_number < BLOCKS; block_number++) begin
+      frames.push_back(frame_for(block_number * NODES_PER_BLOCK, 1, REG_PRB_COUNT_LOW, 2));
+      frames.push_back(frame_for(block_number * NODES_PER_BLOCK, 1, REG_PRB_COUNT_HIGH, 0));
+    end
+    frames.push_back(frame_for(0, 1, REG_MASK_LOW, 'hFE));
+    transact(frames);
+    source.prbs = 2;
+    for (int n = 0; n < 3; n++)
+      void'(source.queue_full(3));
+    while (!source.idle())
+      @(posedge fe_clk);
+    wait_core(200);
+
+    read_back("after the symbols", 1);
+    for (int address = 0; address < 2; address++)
+      for (int node = 0; node < NODES; node++) begin
+        first = (node / NODES_PER_BLOCK) * NODES_PER_BLOCK + 1;
+        if (!is_top(node) && value[node][address] != value[first][address])
+          error($sformatf("lanes of one instance count differently at address %0d: node %0d %0d, node %0d %0d",
+                          address, first, value[first][address], node, value[node][address]));
+      end
+    progress($sformatf("lane counters: instance A %0d and %0d, instance B %0d and %0d", value[1][0],
+                       value[1][1], value[NODES_PER_BLOCK + 1][0], value[NODES_PER_BLOCK + 1][1]));
+    if (value[1][0] == 0 || value[1][1] == 0 || value[NODES_PER_BLOCK + 1][1] == 0 ||
+        value[1][1] == value[NODES_PER_BLOCK + 1][1])
+      error("bench: a lane counter is 0, or both instances count alike, so a misplaced access may not show");
+  endtask
+
+  // Every node written and read back
+  task automatic test_reach();
+    int node_1_0;
+    int node;
+    int writes_before[NODES];
+    int reads_before[NODES];
+    frame_t frames[$];
+
+    start_chain();
+    writes_before = writes_done;
+    reads_before = reads_done;
+    for (int target = 0; target < NODES; target++) begin
+      frames.delete();
+      frames.push_back(frame_for(target, 1, 1, 'h30 + target));
+      void'(ring_return(frames[0].header, NODES, 0, node));
+      if (node != target)
+        error($sformatf("bench: hop count %0d is carried out at node %0d", target, node));
+      if (target < NODES_PER_BLOCK) begin
+        void'(ring_return_1_0(frames[0].header, NODES_PER_BLOCK, node_1_0));
+        if (node_1_0 != target)
+          error($sformatf("bench: hop count %0d went to node %0d under release 1.0", target, node_1_0));
+      end
+      progress($sformatf("write to node %0d (instance %s, %s)", target, target < NODES_PER_BLOCK ? "A" : "B",
+                         is_top(target) ? "top" : $sformatf("lane %0d", target % NODES_PER_BLOCK - 1)));
+      transact(frames);
+      read_back($sformatf("after the write to node %0d", target));
+    end
+
+    // Each write and each read of the test was carried out at one node
+    for (int target = 0; target < NODES; target++)
+      if (writes_done[target] - writes_before[target] != 1 || reads_done[target] - reads_before[target] != 3 * NODES)
+        error($sformatf("node %0d carried out %0d writes and %0d reads, expected 1 and %0d", target,
+                        writes_done[target] - writes_before[target], reads_done[target] - reads_before[target],
+                        3 * NODES));
+    progress($sformatf("every node carried out 1 write and %0d reads, as read back", 3 * NODES));
+  endtask
+
+  // Frames that no node carries out pass every node with only their hop
+  // count changed. Writes address a register that holds a nonzero value at
+  // every node, and the data byte is 0, unlike every captured read value.
+  task automatic test_passing();
+    frame_t frames[$];
+    frame_t frame;
+    int node;
+    int node_1_0;
+    int accesses[NODES];
+
+    start_chain();
+    progress("frames with done set, or done clear and hop counts 10 to 63");
+    for (int header = 0; header < 256; header++) begin
+      frame.header = 8'(header);
+      if (!frame.header[7] && frame.header[5:0] < NODES)
+        continue;
+      frame.address = frame.header[6] ? 8'h00 : 8'h01;
+      frame.data = 8'h00;
+      frames.push_back(frame);
+    end
+    foreach (capture[node])
+      if (capture[node] == 0)
+        error($sformatf("bench: node %0d captured 0, so a read carried out would not show", node));
+    foreach (accesses[node])
+      accesses[node] = writes_done[node] + reads_done[node];
+    transact(frames);
+    foreach (accesses[node])
+      if (writes_done[node] + reads_done[node] != accesses[node])
+        error($sformatf("node %0d carried out a frame that should pass", node));
+    progress($sformatf("%0d frames passed every node", frames.size()));
+    read_back("after the frames that pass");
+
+    // Done clear and hop counts 0 to 4, as release 1.0 sent them
+    progress("frames with done clear and hop counts 0 to 4 reach the node that release 1.0 chose");
+    for (int hop = 0; hop < NODES_PER_BLOCK; hop++) begin
+      frames.delete();
+      frames.push_back(frame_for(hop, 1, 0, 'h60 + hop));
+      void'(ring_return(frames[0].header, NODES, 0, node));
+      void'(ring_return_1_0(frames[0].header, NODES_PER_BLOCK, node_1_0));
+      if (node != node_1_0)
+        error($sformatf("bench: header %02x goes to node %0d, under release 1.0 to node %0d",
+                        frames[0].header, node, node_1_0));
+      transact(frames);
+      read_back($sformatf("after a write with hop count %0d", hop));
+    end
+  endtask
+
+  // Ring reset of the whole segment while a write for lane 1 of instance B
+  // is on the link between the instances. ring_rst_n is asserted 20 ps
+  // before the edge at which B would take the write's data byte.
+  task automatic segment_reset();
+    frame_t frames[$];
+    frame_t target;
+    logic [7:0] header_on_link;
+    int node;
+    int fragments;
+
+    target = frame_for(NODES_PER_BLOCK + 2, 1, 0, 0);
+    header_on_link = ring_return(target.header, NODES_PER_BLOCK, 0, node);
+    frames.push_back(frame_for(3, 1, 0, 0));
+    frames.push_back(frame_for(1, 0, 1, 0));
+    frames.push_back(frame_for(NODES_PER_BLOCK, 1, 0, 'h5C));
+    frames.push_back(frame_for(NODES_PER_BLOCK + 3, 0, 1, 0));
+    frames.push_back(target);
+    for (int n = 0; n < 4; n++)
+      frames.push_back(frame_for(n, 0, 0, 0));
+    progress("ring reset of the segment while a write for instance B lane 1 crosses the link");
+    foreach (frames[n])
+      push_frame(frames[n]);
+
+    // B takes the header at the edge after the negedge that shows it
+    @(negedge ring_clk);
+    while (!(link_valid[1] === 1'b1 && link_data[1] === header_on_link))
+      @(negedge ring_clk);
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    #(RING_PERIOD - 0.02);
+    ring_rst_n = 0;
+    ring_send.delete();
+    ring_frame.delete();
+    ring_received.delete();
+
+    // The frames carried out well before the reset are kept
+    carry_out(3, frames[0]);
+    carry_out(1, frames[1]);
+    carry_out(NODES_PER_BLOCK, frames[2]);
+    foreach (capture[node])
+      capture[node] = 0;
+
+    #25.0;
+    @(posedge ring_clk);
+    #0.5;
+    ring_rst_n = 1;
+
+    // A frame in the first ring cycle after release is lost. Should its tail
+    // be taken as a frame, it reads an unlisted address at the top node of A
+    // or passes with done set, which leaves every node as the reset left it.
+    progress("a write frame for instance B lane 0 in the first ring cycle after release");
+    fragments = ring_fragments;
+    push_frame(frame_for(NODES_PER_BLOCK + 1, 1, 0, 'hA5));
+    wait_ring(40);
+    if (ring_received.size() >= 3 && ring_received[0][7])
+      error("a frame sent in the first ring cycle after ring_rst_n rose was carried out");
+    if (ring_fragments != fragments || ring_received.size() > 0)
+      $display("NOTE  %0d bytes and %0d fragments came back after the lost frame", ring_received.size(),
+               ring_fragments - fragments);
+    ring_received.delete();
+    read_back("after the ring reset");
+  endtask
+
+  // Core reset of instance A while frames for instance B pass through it
+  task automatic core_reset_passing();
+    frame_t frames[$];
+    int node;
+    int sent;
+
+    progress("core reset of instance A while frames for instance B pass through it");
+    for (int n = 0; n < 40; n++) begin
+      node = NODES_PER_BLOCK + n % NODES_PER_BLOCK;
+      if (n % 4 == 3)
+        frames.push_back(frame_for(node, 1, n % 2, 'h40 + n));
+      else
+        frames.push_back(frame_for(node, 0, n % 2, 0));
+    end
+    fork
+      transact(frames);
+      begin
+        wait_ring(30);
+        progress("core_rst_n of instance A asserted");
+        core_rst_n[0] = 0;
+        held = (1 << NODES_PER_BLOCK) - 1;
+        core_reset_values(0);
+        wait_ring(30);
+        core_rst_n[0] = 1;
+        progress("core_rst_n of instance A released");
+      end
+    join
+    held = 0;
+    wait_ring(10);
+    read_back("after the core reset of instance A");
+
+    // With A held in reset its frames pass every node with done clear
+    for (int block_number = 0; block_number < BLOCKS; block_number++) begin
+      progress($sformatf("frames for both instances while instance %s is held in core reset",
+                         block_number == 0 ? "A" : "B"));
+      core_rst_n[block_number] = 0;
+      held = ((1 << NODES_PER_BLOCK) - 1) << (block_number * NODES_PER_BLOCK);
+      core_reset_values(block_number);
+      wait_ring(4);
+      frames.delete();
+      for (int n = 0; n < NODES; n++)
+        frames.push_back(frame_for(n, n % 2, n % 3 == 0, 'h11 * n));
+      transact(frames);
+      core_rst_n[block_number] = 1;
+      held = 0;
+      wait_ring(10);
+      read_back($sformatf("after the core reset of instance %s", block_number == 0 ? "A" : "B"));
+    end
+  endtask
+
+  task automatic test_resets();
+    start_chain();
+    segment_reset();
+    core_reset_passing();
+  endtask
+
+  task automatic run_test();
+    string parts[$];
+    int first = 0;
+    for (int n = 0; n <= test_name.len(); n++)
+      if (n == test_name.len() || test_name[n] == ",") begin
+        parts.push_back(test_name.substr(first, n - 1));
+        first = n + 1;
+      end
+    foreach (parts[n]) begin
+      test_name = parts[n];
+      case (test_name)
+        "reach": test_reach();
+        "passing": test_passing();
+        "resets": test_resets();
+        default: error($sformatf("unknown test %s", test_name));
+      endcase
+    end
+    if (bench_errors == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("%0d errors", bench_errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endtask
+
+  // Watchdog
+  initial begin
+    #500us;
+    error("watchdog: the run did not end within 500 us");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    source.seed(seed);
+    run_test();
+  end
+
+endmodule
--- a/tb/rxbuf_lane_tb.sv
+++ b/tb/rxbuf_lane_tb.sv
@@ -222,6 +222,7 @@
           "prb_errors":    test_prb_errors();
           "counter_clear": test_counter_clear();
           "ring":          test_ring();
+          "hops":          test_hops();
           "readback":      test_readback();
           "core_reset":    test_core_reset();
           "fe_reset":      test_fe_reset();
@@ -236,6 +237,7 @@
     end
 
     idle_cycles(200);
+    report_header_changes();
     $display("lane bench: %0d checks, %0d mismatches, %0d ring checks, %0d skip checks",
              checks, errors, ring_checks, skip_checks);
     if (errors == 0)
--- a/tb/rxbuf_lane_tb_model.svh
+++ b/tb/rxbuf_lane_tb_model.svh
@@ -706,6 +706,34 @@
   logic [7:0] last_return = 0;
   int returns_seen = 0;
 
+  // Forwarded headers whose value differs from what release 1.0 expected
+  int header_changes[logic [23:0]];
+  int headers_seen = 0;
+
+  function automatic void note_header(logic [7:0] header, logic [7:0] expected, bit core_ready);
+    logic [7:0] old_expected;
+    old_expected = {header[7] | (header[2:0] == 3'd0 && core_ready), header[6:3], header[2:0] - 3'd1};
+    headers_seen++;
+    if (old_expected != expected) begin
+      if (!header_changes.exists({header, old_expected, expected}))
+        header_changes[{header, old_expected, expected}] = 0;
+      header_changes[{header, old_expected, expected}]++;
+    end
+  endfunction
+
+  function automatic void report_header_changes();
+    int shown = 0;
+    int frames = 0;
+    foreach (header_changes[key])
+      frames += header_changes[key];
+    $display("lane bench: %0d headers forwarded, %0d of them differ from release 1.0 in %0d kinds",
+             headers_seen, frames, header_changes.num());
+    foreach (header_changes[key])
+      if (shown++ < 8)
+        $display("lane bench: header %02x sent %0d times leaves as %02x, release 1.0 expected %02x",
+                 key[23:16], header_changes[key], key[7:0], key[15:8]);
+  endfunction
+
   always @(posedge ring_clk) begin
     bit ring_active;
     bit core_ready;
@@ -741,9 +769,10 @@
       if (ring_in_valid) begin
         case (byte_position)
           0: begin
-            frame_owned = ring_in_data[2:0] == 3'd0 && core_ready;
+            frame_owned = ring_in_data[5:0] == 6'd0 && !ring_in_data[7] && core_ready;
             frame_write = ring_in_data[6];
-            expected_ring_data = {ring_in_data[7] | frame_owned, ring_in_data[6:3], ring_in_data[2:0] - 3'd1};
+            expected_ring_data = {ring_in_data[7] | frame_owned, ring_in_data[6], ring_in_data[5:0] - 6'd1};
+            note_header(ring_in_data, expected_ring_data, core_ready);
           end
           1: begin
             if (frame_owned) begin
--- a/tb/rxbuf_lane_tb_tests.svh
+++ b/tb/rxbuf_lane_tb_tests.svh
@@ -311,6 +311,52 @@
     $display("lane bench: %0d read returns checked", returns_seen);
   endtask
 
+  // Every header value that the node must not carry out: done set, or a hop
+  // count other than 0. Each leaves with its hop count less one and the rest
+  // of the frame unchanged.
+  task automatic test_hops();
+    int passed = 0;
+    int count;
+    ring_beat_t beat;
+
+    // Leave a count behind, and capture it for the next read
+    capture_symbol(1, 6, 2, 0, 2, 30);
+    wait_fe_idle();
+    count = symbols_complete;
+    if (count == 0)
+      fail("bench: symbols_complete is 0, so a clear would not show");
+    queue_frame(0, 0, 8'h01, 8'h00);
+    queue_ring_idle(10);
+    wait_ring_idle();
+    if (captured_read == 0)
+      fail("bench: the captured read value is 0, so a read carried out would not show");
+
+    // The data byte never equals the captured count, and every write
+    // addresses the counter
+    beat.valid = 1;
+    for (int header = 0; header < 256; header++) begin
+      if (header[7] == 0 && header[5:0] == 0)
+        continue;
+      beat.data = 8'(header);
+      ring_queue.push_back(beat);
+      beat.data = header[6] ? 8'h01 : 8'(header[3]);
+      ring_queue.push_back(beat);
+      beat.data = 8'h80 | 8'(random_next());
+      ring_queue.push_back(beat);
+      if (random_range(0, 3) == 0)
+        queue_ring_idle(1);
+      passed++;
+    end
+    wait_ring_idle();
+    $display("lane bench: %0d frames with done set or a hop count other than 0 sent through the node", passed);
+    expect_register(8'h01, count, "symbols_complete after frames that pass");
+
+    // A frame as release 1.0 sent it, with done clear and hop count 0
+    write_register(8'h01, 8'h00);
+    expect_register(8'h01, 0, "symbols_complete after a write with hop count 0");
+    report("header sweep");
+  endtask
+
   task automatic test_readback();
     logic [255:0] word;
     random_enable = 0;
--- a/tb/rxbuf_tb.sv
+++ b/tb/rxbuf_tb.sv
@@ -978,10 +978,36 @@
   int register_requested = 0;
   int register_completed = 0;
 
+  // Returned headers whose value differs from what release 1.0 expected
+  int header_changes[logic [7:0]];
+
+  function automatic void note_header(logic [7:0] header, logic [7:0] expected);
+    int node;
+    if (ring_return_1_0(header, NODES_PER_BLOCK, node) != expected) begin
+      if (!header_changes.exists(header))
+        header_changes[header] = 0;
+      header_changes[header]++;
+    end
+  endfunction
+
+  function automatic void report_header_changes();
+    int node;
+    int shown = 0;
+    foreach (header_changes[header])
+      if (shown++ < 12)
+        progress($sformatf("header %02x sent %0d times returns %02x, release 1.0 expected %02x", header,
+                           header_changes[header], ring_return(header, NODES_PER_BLOCK, 0, node),
+                           ring_return_1_0(header, NODES_PER_BLOCK, node)));
+    if (shown > 12)
+      progress($sformatf("%0d more headers return otherwise than release 1.0 expected", shown - 12));
+  endfunction
+
   task automatic ring_access(input int hop, input bit write, input int address, input int data,
                              output bit done, output int returned);
     int header;
     int cycles;
+    int node;
+    logic [7:0] expected;
     ring_received.delete();
     header = (int'(write) << 6) | (hop & 7);
     ring_send.push_back('{1'b1, 8'(header)});
@@ -1000,10 +1026,11 @@
     end
     done = ring_received[0][7];
     returned = int'(ring_received[2]);
-    if (ring_received[0][6] != write || ring_received[0][5:3] != 3'b000 ||
-        int'(ring_received[0][2:0]) != (hop + 3) % 8 || int'(ring_received[1]) != address)
-      error($sformatf("ring frame returned as %02x %02x, sent %02x %02x", ring_received[0],
-                      ring_received[1], header, address));
+    expected = ring_return(8'(header), NODES_PER_BLOCK, 0, node);
+    note_header(8'(header), expected);
+    if (ring_received[0][6:0] != expected[6:0] || int'(ring_received[1]) != address)
+      error($sformatf("ring frame returned as %02x %02x, sent %02x %02x, header %02x expected",
+                      ring_received[0], ring_received[1], header, address, expected));
     ring_received.delete();
     @(negedge ring_clk);
   endtask
@@ -1300,6 +1327,7 @@
     end
     if (model.errors + bench_errors == 0 && latency_count == 0)
       error("no grant of a complete symbol was measured");
+    report_header_changes();
     if (model.errors + bench_errors == 0)
       $display("BENCH PASS");
     else begin
--- a/tb/rxbuf_tb_tests.svh
+++ b/tb/rxbuf_tb_tests.svh
@@ -1544,6 +1544,93 @@
     finish_run();
   endtask
 
+  // Ring headers through the five nodes
+  // Frames with done set, or with done clear and a hop count of 5 or more,
+  // pass every node with only their hop count changed. Frames with done clear
+  // and hop counts 0 to 4 reach the node that release 1.0 chose.
+  task automatic test_hops();
+    logic [7:0] header;
+    logic [7:0] expected;
+    logic [7:0] sent[$];
+    int node;
+    int old_node;
+    int cycles;
+    int tag;
+
+    watchdog_us = 400;
+    start_block();
+    set_prb_count(2);
+    set_mask(1, 'h2A5A);
+    progress("two-PRB symbols with a third PRB mark, so that every lane counts");
+    void'(queue_full(3));
+    void'(queue_full(3));
+    wait_fe_drained();
+    wait_core(100);
+    check_counters("before the header sweep");
+    capture_at_every_node();
+
+    // Address 1 holds a nonzero value at every node (capture_mask_low[1] at
+    // the top, symbols_complete at a lane), and the data byte is 0, unlike
+    // every captured read value
+    progress("frames with done set, or done clear and hop counts 5 to 63");
+    ring_received.delete();
+    for (int value = 0; value < 256; value++) begin
+      header = 8'(value);
+      if (!header[7] && header[5:0] < NODES_PER_BLOCK)
+        continue;
+      ring_send.push_back('{1'b1, header});
+      ring_send.push_back('{1'b1, 8'h01});
+      ring_send.push_back('{1'b1, 8'h00});
+      sent.push_back(header);
+    end
+    cycles = 0;
+    while (ring_received.size() < 3 * sent.size() && cycles < 4 * 3 * sent.size()) begin
+      @(negedge ring_clk);
+      cycles++;
+    end
+    if (ring_received.size() != 3 * sent.size())
+      error($sformatf("%0d of %0d frames came back", ring_received.size() / 3, sent.size()));
+    foreach (sent[n]) begin
+      if (3 * n + 2 >= ring_received.size())
+        break;
+      expected = ring_return(sent[n], NODES_PER_BLOCK, 0, node);
+      note_header(sent[n], expected);
+      if (node >= 0)
+        error($sformatf("bench: header %02x is carried out at node %0d", sent[n], node));
+      if (ring_received[3 * n] != expected || ring_received[3 * n + 2] != 8'h00)
+        error($sformatf("frame %02x came back as %02x %02x %02x, expected %02x with data 00", sent[n],
+                        ring_received[3 * n], ring_received[3 * n + 1], ring_received[3 * n + 2], expected));
+    end
+    progress($sformatf("%0d frames passed", sent.size()));
+    ring_received.delete();
+    check_capture_kept();
+    check_configuration("after the frames that pass");
+    check_counters("after the frames that pass");
+
+    // The model checks that only the addressed node changes
+    progress("frames with done clear and hop counts 0 to 4, at the node release 1.0 chose");
+    for (int hop = 0; hop < NODES_PER_BLOCK; hop++) begin
+      void'(ring_return(8'(8'h40 | hop), NODES_PER_BLOCK, 0, node));
+      void'(ring_return_1_0(8'(8'h40 | hop), NODES_PER_BLOCK, old_node));
+      if (node != hop || old_node != hop)
+        error($sformatf("bench: hop count %0d is carried out at node %0d, under release 1.0 at node %0d",
+                        hop, node, old_node));
+      if (hop == 0)
+        ring_write(0, REG_MASK_LOW + 1, 'hC3);
+      else
+        ring_write(hop, REG_SYMBOLS_COMPLETE, 0);
+      check_configuration($sformatf("after a write with hop count %0d", hop));
+      check_counters($sformatf("after a write with hop count %0d", hop));
+    end
+
+    progress("a grant of a complete symbol for the latency figure");
+    tag = queue_full();
+    play_when_complete(tag, 0, 2);
+    wait_fe_drained();
+    wait_all_played();
+    finish_run();
+  endtask
+
   // A run may hold several tests separated by commas, each from a fresh reset
   task automatic run_test();
     string parts[$];
@@ -1581,6 +1668,7 @@
       "random": test_random();
       "parked_follow": test_parked_follow();
       "counter_clear": test_counter_clear();
+      "hops": test_hops();
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_run();
