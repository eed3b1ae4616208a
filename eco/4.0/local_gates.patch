diff -ruN a/rtl/rxbuf_async_fifo.v b/rtl/rxbuf_async_fifo.v
--- a/rtl/rxbuf_async_fifo.v	2026-12-24 16:25:34.024450714 +0000
+++ b/rtl/rxbuf_async_fifo.v	2026-12-24 16:29:17.372968534 +0000
@@ -3,6 +3,8 @@
 module rxbuf_async_fifo #(
     parameter WIDTH = 40
 ) (
+    input              test_mode,
+
     input              write_clock,
     input              write_reset_n,
     input              write_valid,
@@ -82,12 +84,39 @@
         end
     end
 
+    // Clock each entry only when it is written
     // Mark the next stored entry when one was dropped on a full FIFO
-    always @(posedge write_clock) begin
-        if (write_accept) begin
-            memory[write_binary[3:0]] <= {overflow_pending, write_data};
+    wire [15:0] entry_enable;
+    wire [15:0] entry_clock;
+
+    genvar entry;
+
+    generate
+        for (entry = 0; entry < 16; entry = entry + 1) begin : memory_entry
+            assign entry_enable[entry] = write_accept && write_binary[3:0] == entry;
+
+            always @(posedge entry_clock[entry]) begin
+                memory[entry] <= {overflow_pending, write_data};
+            end
         end
-    end
+    endgenerate
+
+    rxbuf_clock_gate u_lgate_entry0  (.clock (write_clock), .enable (entry_enable[0]),  .test_enable (test_mode), .gated_clock (entry_clock[0]));
+    rxbuf_clock_gate u_lgate_entry1  (.clock (write_clock), .enable (entry_enable[1]),  .test_enable (test_mode), .gated_clock (entry_clock[1]));
+    rxbuf_clock_gate u_lgate_entry2  (.clock (write_clock), .enable (entry_enable[2]),  .test_enable (test_mode), .gated_clock (entry_clock[2]));
+    rxbuf_clock_gate u_lgate_entry3  (.clock (write_clock), .enable (entry_enable[3]),  .test_enable (test_mode), .gated_clock (entry_clock[3]));
+    rxbuf_clock_gate u_lgate_entry4  (.clock (write_clock), .enable (entry_enable[4]),  .test_enable (test_mode), .gated_clock (entry_clock[4]));
+    rxbuf_clock_gate u_lgate_entry5  (.clock (write_clock), .enable (entry_enable[5]),  .test_enable (test_mode), .gated_clock (entry_clock[5]));
+    rxbuf_clock_gate u_lgate_entry6  (.clock (write_clock), .enable (entry_enable[6]),  .test_enable (test_mode), .gated_clock (entry_clock[6]));
+    rxbuf_clock_gate u_lgate_entry7  (.clock (write_clock), .enable (entry_enable[7]),  .test_enable (test_mode), .gated_clock (entry_clock[7]));
+    rxbuf_clock_gate u_lgate_entry8  (.clock (write_clock), .enable (entry_enable[8]),  .test_enable (test_mode), .gated_clock (entry_clock[8]));
+    rxbuf_clock_gate u_lgate_entry9  (.clock (write_clock), .enable (entry_enable[9]),  .test_enable (test_mode), .gated_clock (entry_clock[9]));
+    rxbuf_clock_gate u_lgate_entry10 (.clock (write_clock), .enable (entry_enable[10]), .test_enable (test_mode), .gated_clock (entry_clock[10]));
+    rxbuf_clock_gate u_lgate_entry11 (.clock (write_clock), .enable (entry_enable[11]), .test_enable (test_mode), .gated_clock (entry_clock[11]));
+    rxbuf_clock_gate u_lgate_entry12 (.clock (write_clock), .enable (entry_enable[12]), .test_enable (test_mode), .gated_clock (entry_clock[12]));
+    rxbuf_clock_gate u_lgate_entry13 (.clock (write_clock), .enable (entry_enable[13]), .test_enable (test_mode), .gated_clock (entry_clock[13]));
+    rxbuf_clock_gate u_lgate_entry14 (.clock (write_clock), .enable (entry_enable[14]), .test_enable (test_mode), .gated_clock (entry_clock[14]));
+    rxbuf_clock_gate u_lgate_entry15 (.clock (write_clock), .enable (entry_enable[15]), .test_enable (test_mode), .gated_clock (entry_clock[15]));
 
     rxbuf_sync #(
         .WIDTH (5)
diff -ruN a/rtl/rxbuf_bank_arbiter.v b/rtl/rxbuf_bank_arbiter.v
--- a/rtl/rxbuf_bank_arbiter.v	2026-12-24 16:25:34.024505887 +0000
+++ b/rtl/rxbuf_bank_arbiter.v	2026-12-24 16:29:23.131049897 +0000
@@ -10,7 +10,8 @@
     output       sram_enable,
     output       sram_write,
     output [7:0] sram_address,
-    output       read_issued
+    output       read_issued,
+    output       access
 );
 
     reg       enable_q;
@@ -41,6 +42,7 @@
     assign sram_write = write_q;
     assign sram_address = address_q;
     assign read_issued = read_q;
+    assign access = enable_q;
 
     // The stream controller holds back every read of an announced bank
     property no_collision;
diff -ruN a/rtl/rxbuf_bank_group.v b/rtl/rxbuf_bank_group.v
--- a/rtl/rxbuf_bank_group.v	2026-12-24 16:25:34.024556111 +0000
+++ b/rtl/rxbuf_bank_group.v	2026-12-24 16:29:23.131494419 +0000
@@ -35,6 +35,8 @@
     wire [7:0]   sram_address [0:3];
     wire [255:0] sram_read_data [0:3];
     wire [3:0]   read_issued;
+    wire [3:0]   sram_access;
+    wire [3:0]   sram_clock;
 
     reg  [255:0] write_data_q;
     reg  [8:0]   stage_prb_q;
@@ -100,7 +102,8 @@
         .sram_enable   (sram_enable[0]),
         .sram_write    (sram_write[0]),
         .sram_address  (sram_address[0]),
-        .read_issued   (read_issued[0])
+        .read_issued   (read_issued[0]),
+        .access        (sram_access[0])
     );
 
     rxbuf_bank_arbiter u_arbiter1 (
@@ -113,7 +116,8 @@
         .sram_enable   (sram_enable[1]),
         .sram_write    (sram_write[1]),
         .sram_address  (sram_address[1]),
-        .read_issued   (read_issued[1])
+        .read_issued   (read_issued[1]),
+        .access        (sram_access[1])
     );
 
     rxbuf_bank_arbiter u_arbiter2 (
@@ -126,7 +130,8 @@
         .sram_enable   (sram_enable[2]),
         .sram_write    (sram_write[2]),
         .sram_address  (sram_address[2]),
-        .read_issued   (read_issued[2])
+        .read_issued   (read_issued[2]),
+        .access        (sram_access[2])
     );
 
     rxbuf_bank_arbiter u_arbiter3 (
@@ -139,19 +144,59 @@
         .sram_enable   (sram_enable[3]),
         .sram_write    (sram_write[3]),
         .sram_address  (sram_address[3]),
-        .read_issued   (read_issued[3])
+        .read_issued   (read_issued[3]),
+        .access        (sram_access[3])
     );
 
     // Hold write data for the bank being written
-    always @(posedge group_clock) begin
-        if (wr_valid) begin
-            write_data_q <= wr_data;
-        end
+    wire write_data_clock;
+
+    rxbuf_clock_gate u_lgate_write_data (
+        .clock       (group_clock),
+        .enable      (wr_valid),
+        .test_enable (test_mode),
+        .gated_clock (write_data_clock)
+    );
+
+    always @(posedge write_data_clock) begin
+        write_data_q <= wr_data;
     end
 
+    // Clock each macro on its accesses only
+    // The gates take the registered access without the reset term of ce_in,
+    // because the reset net reaches the east groups late. A reset in the cycle
+    // after a grant can then give a macro one edge with ce_in low.
+    rxbuf_clock_gate u_lgate_sram0 (
+        .clock       (group_clock),
+        .enable      (sram_access[0]),
+        .test_enable (test_mode),
+        .gated_clock (sram_clock[0])
+    );
+
+    rxbuf_clock_gate u_lgate_sram1 (
+        .clock       (group_clock),
+        .enable      (sram_access[1]),
+        .test_enable (test_mode),
+        .gated_clock (sram_clock[1])
+    );
+
+    rxbuf_clock_gate u_lgate_sram2 (
+        .clock       (group_clock),
+        .enable      (sram_access[2]),
+        .test_enable (test_mode),
+        .gated_clock (sram_clock[2])
+    );
+
+    rxbuf_clock_gate u_lgate_sram3 (
+        .clock       (group_clock),
+        .enable      (sram_access[3]),
+        .test_enable (test_mode),
+        .gated_clock (sram_clock[3])
+    );
+
     // Macros
     rxbuf_sram u_sram0 (
-        .clock      (group_clock),
+        .clock      (sram_clock[0]),
         .enable     (sram_enable[0]),
         .write      (sram_write[0]),
         .address    (sram_address[0]),
@@ -160,7 +205,7 @@
     );
 
     rxbuf_sram u_sram1 (
-        .clock      (group_clock),
+        .clock      (sram_clock[1]),
         .enable     (sram_enable[1]),
         .write      (sram_write[1]),
         .address    (sram_address[1]),
@@ -169,7 +214,7 @@
     );
 
     rxbuf_sram u_sram2 (
-        .clock      (group_clock),
+        .clock      (sram_clock[2]),
         .enable     (sram_enable[2]),
         .write      (sram_write[2]),
         .address    (sram_address[2]),
@@ -178,7 +223,7 @@
     );
 
     rxbuf_sram u_sram3 (
-        .clock      (group_clock),
+        .clock      (sram_clock[3]),
         .enable     (sram_enable[3]),
         .write      (sram_write[3]),
         .address    (sram_address[3]),
@@ -187,13 +232,22 @@
     );
 
     // Carry read tags beside the arbiter stage
-    always @(posedge group_clock) begin
+    wire read_tag_clock;
+
+    rxbuf_clock_gate u_lgate_read_tag (
+        .clock       (group_clock),
+        .enable      (read_valid | ~reset_n),
+        .test_enable (test_mode),
+        .gated_clock (read_tag_clock)
+    );
+
+    always @(posedge read_tag_clock) begin
         if (!reset_n) begin
             stage_prb_q <= 9'd0;
             stage_slot_q <= 2'd0;
             stage_symbol_q <= 4'd0;
             stage_last_q <= 1'b0;
-        end else if (read_valid) begin
+        end else begin
             stage_prb_q <= read_prb;
             stage_slot_q <= read_slot;
             stage_symbol_q <= read_symbol;
diff -ruN a/rtl/rxbuf_compressor.v b/rtl/rxbuf_compressor.v
--- a/rtl/rxbuf_compressor.v	2026-12-24 16:25:34.024761746 +0000
+++ b/rtl/rxbuf_compressor.v	2026-12-24 16:29:09.713008380 +0000
@@ -3,6 +3,7 @@
 module rxbuf_compressor (
     input          clock,
     input          reset_n,
+    input          test_mode,
 
     input          re_valid,
     input  [3:0]   re_index,
@@ -91,15 +92,34 @@
     wire [2:0] prb_exponent = re_index == 4'd0 ? re_exponent : larger(running_exponent, re_exponent);
     wire       prb_complete = re_valid && re_index == 4'd11;
 
-    integer store_index;
+    // Clock each RE's buffer entry only when that RE arrives
+    wire [11:0] raw_enable;
+    wire [11:0] raw_clock;
+
+    genvar raw_index;
+
+    generate
+        for (raw_index = 0; raw_index < 12; raw_index = raw_index + 1) begin : raw_entry
+            assign raw_enable[raw_index] = re_valid && re_index == raw_index;
 
-    always @(posedge clock) begin
-        for (store_index = 0; store_index < 12; store_index = store_index + 1) begin
-            if (re_valid && re_index == store_index[3:0]) begin
-                raw_res[store_index] <= {re_i, re_q};
+            always @(posedge raw_clock[raw_index]) begin
+                raw_res[raw_index] <= {re_i, re_q};
             end
         end
-    end
+    endgenerate
+
+    rxbuf_clock_gate u_lgate_raw0  (.clock (clock), .enable (raw_enable[0]),  .test_enable (test_mode), .gated_clock (raw_clock[0]));
+    rxbuf_clock_gate u_lgate_raw1  (.clock (clock), .enable (raw_enable[1]),  .test_enable (test_mode), .gated_clock (raw_clock[1]));
+    rxbuf_clock_gate u_lgate_raw2  (.clock (clock), .enable (raw_enable[2]),  .test_enable (test_mode), .gated_clock (raw_clock[2]));
+    rxbuf_clock_gate u_lgate_raw3  (.clock (clock), .enable (raw_enable[3]),  .test_enable (test_mode), .gated_clock (raw_clock[3]));
+    rxbuf_clock_gate u_lgate_raw4  (.clock (clock), .enable (raw_enable[4]),  .test_enable (test_mode), .gated_clock (raw_clock[4]));
+    rxbuf_clock_gate u_lgate_raw5  (.clock (clock), .enable (raw_enable[5]),  .test_enable (test_mode), .gated_clock (raw_clock[5]));
+    rxbuf_clock_gate u_lgate_raw6  (.clock (clock), .enable (raw_enable[6]),  .test_enable (test_mode), .gated_clock (raw_clock[6]));
+    rxbuf_clock_gate u_lgate_raw7  (.clock (clock), .enable (raw_enable[7]),  .test_enable (test_mode), .gated_clock (raw_clock[7]));
+    rxbuf_clock_gate u_lgate_raw8  (.clock (clock), .enable (raw_enable[8]),  .test_enable (test_mode), .gated_clock (raw_clock[8]));
+    rxbuf_clock_gate u_lgate_raw9  (.clock (clock), .enable (raw_enable[9]),  .test_enable (test_mode), .gated_clock (raw_clock[9]));
+    rxbuf_clock_gate u_lgate_raw10 (.clock (clock), .enable (raw_enable[10]), .test_enable (test_mode), .gated_clock (raw_clock[10]));
+    rxbuf_clock_gate u_lgate_raw11 (.clock (clock), .enable (raw_enable[11]), .test_enable (test_mode), .gated_clock (raw_clock[11]));
 
     always @(posedge clock) begin
         if (!reset_n) begin
@@ -143,6 +163,29 @@
         if (!reset_n) begin
             round_active <= 1'b0;
             round_index <= 4'd0;
+        end else if (prb_complete) begin
+            round_active <= 1'b1;
+            round_index <= 4'd0;
+        end else if (round_active) begin
+            round_index <= round_index + 4'd1;
+            if (round_done) begin
+                round_active <= 1'b0;
+            end
+        end
+    end
+
+    // Take the PRB's tag as it completes, or clear it in reset
+    wire round_tag_clock;
+
+    rxbuf_clock_gate u_lgate_round (
+        .clock       (clock),
+        .enable      (prb_complete | ~reset_n),
+        .test_enable (test_mode),
+        .gated_clock (round_tag_clock)
+    );
+
+    always @(posedge round_tag_clock) begin
+        if (!reset_n) begin
             round_exponent <= 3'd0;
             round_prb <= 9'd0;
             round_slot <= 2'd0;
@@ -151,9 +194,7 @@
             round_row <= 8'd0;
             round_ring_slot <= 2'd0;
             round_symbol_last <= 1'b0;
-        end else if (prb_complete) begin
-            round_active <= 1'b1;
-            round_index <= 4'd0;
+        end else begin
             round_exponent <= prb_exponent;
             round_prb <= re_prb;
             round_slot <= re_slot;
@@ -162,11 +203,6 @@
             round_row <= prb_row;
             round_ring_slot <= re_ring_slot;
             round_symbol_last <= re_symbol_last;
-        end else if (round_active) begin
-            round_index <= round_index + 4'd1;
-            if (round_done) begin
-                round_active <= 1'b0;
-            end
         end
     end
 
@@ -212,12 +248,19 @@
     wire [6:0] round_constant_i = rounding_constant(indexed_re[31:16], round_exponent);
     wire [6:0] round_constant_q = rounding_constant(indexed_re[15:0], round_exponent);
 
-    always @(posedge clock) begin
-        if (round_active) begin
-            select_re <= indexed_re;
-            select_round_i <= round_constant_i;
-            select_round_q <= round_constant_q;
-        end
+    wire select_clock;
+
+    rxbuf_clock_gate u_lgate_select (
+        .clock       (clock),
+        .enable      (round_active),
+        .test_enable (test_mode),
+        .gated_clock (select_clock)
+    );
+
+    always @(posedge select_clock) begin
+        select_re <= indexed_re;
+        select_round_i <= round_constant_i;
+        select_round_q <= round_constant_q;
     end
 
     // Add the rounding constant
@@ -239,11 +282,18 @@
         end
     end
 
-    always @(posedge clock) begin
-        if (select_valid) begin
-            sum_i <= {select_re[31], select_re[31:16]} + {10'd0, select_round_i};
-            sum_q <= {select_re[15], select_re[15:0]} + {10'd0, select_round_q};
-        end
+    wire sum_clock;
+
+    rxbuf_clock_gate u_lgate_sum (
+        .clock       (clock),
+        .enable      (select_valid),
+        .test_enable (test_mode),
+        .gated_clock (sum_clock)
+    );
+
+    always @(posedge sum_clock) begin
+        sum_i <= {select_re[31], select_re[31:16]} + {10'd0, select_round_i};
+        sum_q <= {select_re[15], select_re[15:0]} + {10'd0, select_round_q};
     end
 
     // Shift, saturate and collect the mantissas
@@ -252,10 +302,17 @@
     wire [8:0] mantissa_i = shift_and_saturate(sum_i, sum_exponent);
     wire [8:0] mantissa_q = shift_and_saturate(sum_q, sum_exponent);
 
-    always @(posedge clock) begin
-        if (sum_valid) begin
-            mantissas <= {mantissa_i, mantissa_q, mantissas[215:18]};
-        end
+    wire mantissa_clock;
+
+    rxbuf_clock_gate u_lgate_mantissas (
+        .clock       (clock),
+        .enable      (sum_valid),
+        .test_enable (test_mode),
+        .gated_clock (mantissa_clock)
+    );
+
+    always @(posedge mantissa_clock) begin
+        mantissas <= {mantissa_i, mantissa_q, mantissas[215:18]};
     end
 
     // Write port
@@ -276,6 +333,25 @@
             announce_pulse <= 1'b0;
             write_pulse <= 1'b0;
             written_pulse <= 1'b0;
+        end else begin
+            announce_pulse <= select_valid && select_last;
+            write_pulse <= sum_last;
+            written_pulse <= sum_last && write_symbol_last;
+        end
+    end
+
+    // Move the tag on when its last RE is selected, or clear it in reset
+    wire write_tag_clock;
+
+    rxbuf_clock_gate u_lgate_write (
+        .clock       (clock),
+        .enable      (round_done | ~reset_n),
+        .test_enable (test_mode),
+        .gated_clock (write_tag_clock)
+    );
+
+    always @(posedge write_tag_clock) begin
+        if (!reset_n) begin
             write_exponent <= 3'd0;
             write_prb <= 9'd0;
             write_slot <= 2'd0;
@@ -285,21 +361,14 @@
             write_ring_slot <= 2'd0;
             write_symbol_last <= 1'b0;
         end else begin
-            announce_pulse <= select_valid && select_last;
-            write_pulse <= sum_last;
-            written_pulse <= sum_last && write_symbol_last;
-
-            // Move the tag on when its last RE is selected
-            if (round_done) begin
-                write_exponent <= round_exponent;
-                write_prb <= round_prb;
-                write_slot <= round_slot;
-                write_symbol <= round_symbol;
-                write_bank <= round_bank;
-                write_row <= round_row;
-                write_ring_slot <= round_ring_slot;
-                write_symbol_last <= round_symbol_last;
-            end
+            write_exponent <= round_exponent;
+            write_prb <= round_prb;
+            write_slot <= round_slot;
+            write_symbol <= round_symbol;
+            write_bank <= round_bank;
+            write_row <= round_row;
+            write_ring_slot <= round_ring_slot;
+            write_symbol_last <= round_symbol_last;
         end
     end
 
diff -ruN a/rtl/rxbuf_expander.v b/rtl/rxbuf_expander.v
--- a/rtl/rxbuf_expander.v	2026-12-24 16:25:34.024818282 +0000
+++ b/rtl/rxbuf_expander.v	2026-12-24 16:28:57.218785482 +0000
@@ -5,6 +5,7 @@
 ) (
     input              clock,
     input              reset_n,
+    input              test_mode,
 
     input              rd_valid,
     input              rd_pair,
@@ -60,14 +61,22 @@
         end
     end
 
-    always @(posedge clock) begin
-        if (rd_valid) begin
-            read_word <= selected_word[218:0];
-            read_slot <= rd_slot;
-            read_symbol <= rd_symbol;
-            read_prb <= rd_prb;
-            read_last <= rd_last;
-        end
+    // Clock the input register on a read only
+    wire read_clock;
+
+    rxbuf_clock_gate u_lgate_read (
+        .clock       (clock),
+        .enable      (rd_valid),
+        .test_enable (test_mode),
+        .gated_clock (read_clock)
+    );
+
+    always @(posedge read_clock) begin
+        read_word <= selected_word[218:0];
+        read_slot <= rd_slot;
+        read_symbol <= rd_symbol;
+        read_prb <= rd_prb;
+        read_last <= rd_last;
     end
 
     // The header fields come from the calendar with the read, and bit 219 of the
@@ -79,6 +88,27 @@
     reg  demod_pulse;
     wire expander_busy;
 
+    // Gate the output registers on their loads
+    // The header gate is also open in reset, so that its flops clear.
+    wire data_enable;
+    wire header_enable;
+    wire data_clock;
+    wire header_clock;
+
+    rxbuf_clock_gate u_lgate_data (
+        .clock       (clock),
+        .enable      (data_enable),
+        .test_enable (test_mode),
+        .gated_clock (data_clock)
+    );
+
+    rxbuf_clock_gate u_lgate_header (
+        .clock       (clock),
+        .enable      (header_enable),
+        .test_enable (test_mode),
+        .gated_clock (header_clock)
+    );
+
     generate
         if (EXPAND_RES_PER_CYCLE == 12) begin : full_rate
             // Expand all twelve REs in one cycle
@@ -90,21 +120,22 @@
                 end
             end
 
-            always @(posedge clock) begin
-                if (read_valid) begin
-                    demod_data[191:0] <= expand_six(read_word[HALF_WIDTH-1:0], read_exponent);
-                    demod_data[383:192] <= expand_six(read_word[2*HALF_WIDTH-1:HALF_WIDTH], read_exponent);
-                end
+            assign data_enable = read_valid;
+            assign header_enable = read_valid | ~reset_n;
+
+            always @(posedge data_clock) begin
+                demod_data[191:0] <= expand_six(read_word[HALF_WIDTH-1:0], read_exponent);
+                demod_data[383:192] <= expand_six(read_word[2*HALF_WIDTH-1:HALF_WIDTH], read_exponent);
             end
 
             // Clear the header and framing on reset, so no control output is unknown
-            always @(posedge clock) begin
+            always @(posedge header_clock) begin
                 if (!reset_n) begin
                     demod_slot <= 2'd0;
                     demod_symbol <= 4'd0;
                     demod_prb <= 9'd0;
                     demod_last <= 1'b0;
-                end else if (read_valid) begin
+                end else begin
                     demod_slot <= read_slot;
                     demod_symbol <= read_symbol;
                     demod_prb <= read_prb;
@@ -130,7 +161,11 @@
                 end
             end
 
-            always @(posedge clock) begin
+            // Open the data gate for either half, and keep each half's own load
+            assign data_enable = read_valid | second_half;
+            assign header_enable = second_half | ~reset_n;
+
+            always @(posedge data_clock) begin
                 if (read_valid) begin
                     demod_data[191:0] <= half_expanded;
                 end
@@ -140,13 +175,13 @@
             end
 
             // Clear the header and framing on reset, so no control output is unknown
-            always @(posedge clock) begin
+            always @(posedge header_clock) begin
                 if (!reset_n) begin
                     demod_slot <= 2'd0;
                     demod_symbol <= 4'd0;
                     demod_prb <= 9'd0;
                     demod_last <= 1'b0;
-                end else if (second_half) begin
+                end else begin
                     demod_slot <= read_slot;
                     demod_symbol <= read_symbol;
                     demod_prb <= read_prb;
diff -ruN a/rtl/rxbuf_lane.v b/rtl/rxbuf_lane.v
--- a/rtl/rxbuf_lane.v	2026-12-24 16:25:34.024930522 +0000
+++ b/rtl/rxbuf_lane.v	2026-12-24 16:29:17.373196541 +0000
@@ -154,6 +154,7 @@
     rxbuf_async_fifo #(
         .WIDTH (40)
     ) u_fifo (
+        .test_mode     (test_mode),
         .write_clock   (fe_clk),
         .write_reset_n (fe_rst_n),
         .write_valid   (input_valid),
@@ -228,6 +229,7 @@
     rxbuf_compressor u_compressor (
         .clock                    (gated_clock),
         .reset_n                  (core_reset_n),
+        .test_mode                (test_mode),
         .re_valid                 (re_valid),
         .re_index                 (re_index),
         .re_i                     (re_i),
@@ -255,6 +257,7 @@
     ) u_expander (
         .clock         (gated_clock),
         .reset_n       (core_reset_n),
+        .test_mode     (test_mode),
         .rd_valid      (rd_valid),
         .rd_pair       (rd_pair),
         .rd_pair0_data (rd_pair0_data),
