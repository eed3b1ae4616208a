--- a/rtl/rxbuf_ring_node.v	2026-12-23 00:09:28.012456768 +0000
+++ b/rtl/rxbuf_ring_node.v	2026-12-23 00:09:28.400702885 +0000
@@ -50,13 +50,14 @@
     wire header_byte = ring_in_valid && byte_position == 2'd0;
     wire address_byte = ring_in_valid && byte_position == 2'd1;
     wire data_byte = ring_in_valid && byte_position == 2'd2;
-    wire take_frame = header_byte && ring_in_data[2:0] == 3'd0 && core_ready;
+    // A frame already done passes every node, whatever its hop count.
+    wire take_frame = header_byte && ring_in_data[5:0] == 6'd0 && !ring_in_data[7] && core_ready;
     wire take_write = data_byte && frame_owned && frame_write;
     wire take_read = address_byte && frame_owned && !frame_write;
     wire return_read = data_byte && frame_owned && !frame_write;
 
-    wire [2:0] next_hop = ring_in_data[2:0] - 3'd1;
-    wire [7:0] forwarded_header = {ring_in_data[7] | take_frame, ring_in_data[6:3], next_hop};
+    wire [5:0] next_hop = ring_in_data[5:0] - 6'd1;
+    wire [7:0] forwarded_header = {ring_in_data[7] | take_frame, ring_in_data[6], next_hop};
 
     // Ring transport
     reg        out_valid;
