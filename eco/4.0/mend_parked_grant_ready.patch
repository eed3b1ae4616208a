diff --git a/rtl/rxbuf_calendar.v b/rtl/rxbuf_calendar.v
index 511cf27..7017a0c 100644
--- a/rtl/rxbuf_calendar.v
+++ b/rtl/rxbuf_calendar.v
@@ -869,7 +869,11 @@ module rxbuf_calendar #(
     end
 
     // Outputs
-    assign accept_allowed = known_q & ~stream_busy & (wait_q == 2'd0) & ~(&entry_valid);
+    // No grant is taken while a stream runs or one is about to start: a
+    // playable parked grant holds it off through its two-cycle wait until its
+    // stream starts. A grant whose handshake meets the edge at which a parked
+    // grant becomes playable is still decoded ahead of it.
+    assign accept_allowed = known_q & ~stream_busy & (wait_q == 2'd0) & ~any_playable & ~(&entry_valid);
     assign grant_dropped = grant_valid & grant_bad;
     assign symbols_lost = lost_count_q;
     assign time_base_known = known_q;
