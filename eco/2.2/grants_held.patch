diff -ru a/rtl/rxbuf.v b/rtl/rxbuf.v
--- a/rtl/rxbuf.v	2026-12-23 21:21:13.184623239 +0000
+++ b/rtl/rxbuf.v	2026-12-23 21:21:13.483647980 +0000
@@ -163,6 +163,8 @@
     wire [3:0]    held_length;
     wire [8:0]    held_prb_start;
     wire [8:0]    held_prb_count;
+    wire          held_pending;
+    wire          table_held;
 
     rxbuf_grant_input u_grant_input (
         .clock              (core_clock),
@@ -183,7 +185,8 @@
         .held_start_symbol  (held_start_symbol),
         .held_length        (held_length),
         .held_prb_start     (held_prb_start),
-        .held_prb_count     (held_prb_count)
+        .held_prb_count     (held_prb_count),
+        .held_pending       (held_pending)
     );
 
     // Calendar
@@ -230,7 +233,8 @@
         .command_prb           (command_prb),
         .command_slot          (command_slot),
         .command_symbol        (command_symbol),
-        .command_last          (command_last)
+        .command_last          (command_last),
+        .table_held            (table_held)
     );
 
     // Top ring node and registers
@@ -268,6 +272,7 @@
         .time_base_known     (time_base_known),
         .time_base_slot      (time_base_slot),
         .time_base_symbol    (time_base_symbol),
+        .grants_held         (held_pending | table_held),
         .capture_mask        (capture_mask),
         .prb_count           (prb_count_setting)
     );
diff -ru a/rtl/rxbuf_calendar.v b/rtl/rxbuf_calendar.v
--- a/rtl/rxbuf_calendar.v	2026-12-23 21:21:13.184913171 +0000
+++ b/rtl/rxbuf_calendar.v	2026-12-23 21:21:13.478374765 +0000
@@ -48,7 +48,8 @@
     output [8:0]  command_prb,
     output [1:0]  command_slot,
     output [3:0]  command_symbol,
-    output        command_last
+    output        command_last,
+    output        table_held
 );
 
     localparam [1:0] RING_EMPTY = 2'd0;
@@ -872,6 +873,9 @@
     assign grant_dropped = grant_valid & grant_bad;
     assign symbols_lost = lost_count_q;
     assign time_base_known = known_q;
+    // A grant parked or playing in the grant table, or a stream running up to
+    // its last read command, for the grants_held status (release 2.2)
+    assign table_held = stream_busy | (|entry_valid);
     assign time_base_slot = slot_q;
     assign time_base_symbol = symbol_q;
 
diff -ru a/rtl/rxbuf_grant_input.v b/rtl/rxbuf_grant_input.v
--- a/rtl/rxbuf_grant_input.v	2026-12-23 21:21:13.185100332 +0000
+++ b/rtl/rxbuf_grant_input.v	2026-12-23 21:21:13.477680705 +0000
@@ -19,7 +19,8 @@
     output [3:0] held_start_symbol,
     output [3:0] held_length,
     output [8:0] held_prb_start,
-    output [8:0] held_prb_count
+    output [8:0] held_prb_count,
+    output       held_pending
 );
 
     reg       ready_q;
@@ -82,6 +83,9 @@
 
     assign grant_ready = ready_q & port_reset_n;
     assign held_valid = valid_q & reset_n;
+    // A grant taken at an earlier edge and not yet seen by the calendar, for
+    // the grants_held status (release 2.2)
+    assign held_pending = valid_q;
 
     assign held_slot = slot_q;
     assign held_slot_offset = slot_offset_q;
diff -ru a/rtl/rxbuf_top_registers.v b/rtl/rxbuf_top_registers.v
--- a/rtl/rxbuf_top_registers.v	2026-12-23 21:21:13.185420842 +0000
+++ b/rtl/rxbuf_top_registers.v	2026-12-23 21:21:13.478927490 +0000
@@ -12,6 +12,7 @@
     input         time_base_known,
     input  [1:0]  time_base_slot,
     input  [3:0]  time_base_symbol,
+    input         grants_held,
     output [55:0] capture_mask,
     output [8:0]  prb_count
 );
@@ -101,7 +102,7 @@
             8'h09: read_data = {7'd0, prb_count_high_q};
             8'h10: read_data = grants_dropped_q;
             8'h11: read_data = symbols_lost_q;
-            8'h12: read_data = {time_base_known, 1'b0, time_base_slot, time_base_symbol};
+            8'h12: read_data = {time_base_known, grants_held, time_base_slot, time_base_symbol};
             default: read_data = 8'h00;
         endcase
     end
