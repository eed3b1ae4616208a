diff --git a/rtl/rxbuf_ring_node.v b/rtl/rxbuf_ring_node.v
index 8eae00e..b61ddb8 100644
--- a/rtl/rxbuf_ring_node.v
+++ b/rtl/rxbuf_ring_node.v
@@ -43,7 +43,12 @@ module rxbuf_ring_node (
     );
 
     // Frame decode
+    // The byte count and the frame's live flag run in reset too, so that a
+    // frame whose header comes while the node is held in reset (the ring reset
+    // or the two cycles of its synchronizer) is known to the end and dropped
+    // whole: none of its bytes is carried out or forwarded.
     reg  [1:0] byte_position;
+    reg        frame_live;
     reg        frame_owned;
     reg        frame_write;
 
@@ -64,22 +69,27 @@ module rxbuf_ring_node (
     reg  [7:0] out_data;
     reg  [7:0] read_hold;
 
+    // Count bytes within a frame; an idle cycle ends a frame
     always @(posedge ring_clock) begin
-        if (!ring_reset_n) begin
+        if (!ring_in_valid || byte_position == 2'd2) begin
             byte_position <= 2'd0;
+        end else begin
+            byte_position <= byte_position + 2'd1;
+        end
+
+        if (header_byte) begin
+            frame_live <= ring_reset_n;
+        end
+    end
+
+    always @(posedge ring_clock) begin
+        if (!ring_reset_n) begin
             frame_owned <= 1'b0;
             frame_write <= 1'b0;
             out_valid <= 1'b0;
             out_data <= 8'd0;
         end else begin
-            out_valid <= ring_in_valid;
-
-            // Count bytes within a frame
-            if (!ring_in_valid || byte_position == 2'd2) begin
-                byte_position <= 2'd0;
-            end else begin
-                byte_position <= byte_position + 2'd1;
-            end
+            out_valid <= ring_in_valid && (header_byte || frame_live);
 
             if (header_byte) begin
                 frame_owned <= take_frame;
