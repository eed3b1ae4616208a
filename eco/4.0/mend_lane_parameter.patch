diff --git a/rtl/rxbuf.v b/rtl/rxbuf.v
index 85f9f81..4ce49a7 100644
--- a/rtl/rxbuf.v
+++ b/rtl/rxbuf.v
@@ -278,7 +278,9 @@ module rxbuf #(
     );
 
     // Lanes
-    rxbuf_lane u_lane0 (
+    rxbuf_lane #(
+        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
+    ) u_lane0 (
         .core_clk          (core_clock),
         .fe_clk            (fe_clock),
         .ring_clk          (ring_clock),
@@ -338,7 +340,9 @@ module rxbuf #(
         .rd_last           (rd_last[0])
     );
 
-    rxbuf_lane u_lane1 (
+    rxbuf_lane #(
+        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
+    ) u_lane1 (
         .core_clk          (core_clock),
         .fe_clk            (fe_clock),
         .ring_clk          (ring_clock),
@@ -398,7 +402,9 @@ module rxbuf #(
         .rd_last           (rd_last[1])
     );
 
-    rxbuf_lane u_lane2 (
+    rxbuf_lane #(
+        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
+    ) u_lane2 (
         .core_clk          (core_clock),
         .fe_clk            (fe_clock),
         .ring_clk          (ring_clock),
@@ -458,7 +464,9 @@ module rxbuf #(
         .rd_last           (rd_last[2])
     );
 
-    rxbuf_lane u_lane3 (
+    rxbuf_lane #(
+        .EXPAND_RES_PER_CYCLE (EXPAND_RES_PER_CYCLE)
+    ) u_lane3 (
         .core_clk          (core_clock),
         .fe_clk            (fe_clock),
         .ring_clk          (ring_clock),
