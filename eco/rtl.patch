--- a/rtl/are.v
+++ b/rtl/are.v
@@ -70,6 +70,7 @@
     wire [31:0] cfg_rate_gain;
     wire [15:0] cfg_drift_thresh;
     wire [4:0]  cfg_int_shift;
+    wire [5:0]  cfg_bright_exp;
 
     // Sequencer controls
     wire       busy;
@@ -216,6 +217,7 @@
         .cfg_rate_gain    (cfg_rate_gain),
         .cfg_drift_thresh (cfg_drift_thresh),
         .cfg_int_shift    (cfg_int_shift),
+        .cfg_bright_exp   (cfg_bright_exp),
         .busy             (busy),
         .result_valid     (result_valid),
         .result_rate      (result_rate),
@@ -357,6 +359,7 @@
         .corr_done       (corr_done),
         .line_start      (line_start),
         .xs_current      (xs_current),
+        .bright_exp      (cfg_bright_exp),
         .int_valid       (int_valid),
         .int_data        (int_data),
         .f_rd_en         (f_rd_en),
--- a/rtl/are_corr.v
+++ b/rtl/are_corr.v
@@ -17,6 +17,7 @@
     output reg         corr_done,
     input  wire        line_start,
     input  wire        xs_current,
+    input  wire [5:0]  bright_exp,
 
     input  wire        int_valid,
     input  wire [59:0] int_data,
@@ -335,8 +336,15 @@
     reg  [31:0] write_data;
 
     (* keep *) wire acc_write;
+    wire       line_bright;
+    reg        line_excluded;
 
-    assign acc_write = acc_write_request & acc_line_keep;
+    // Bright-target rule: exponent 0 turns it off
+    // The test is registered, since the exponent's decode and the compare take most of a cycle at the slow
+    // corner. LS is final long before the correlate of its line starts and holds until the next line starts,
+    // and the exponent changes only while idle, so the register always holds the current line's result.
+    assign line_bright = (bright_exp != 6'd0) & ({40'd0, line_sum} > (64'd1 << bright_exp));
+    assign acc_write = acc_write_request & acc_line_keep & ~line_excluded;
 
     wire        clear_next;
     wire [32:0] total;
@@ -349,11 +357,13 @@
             clear_write <= 1'b0;
             acc_write_request <= 1'b0;
             acc_line_keep <= 1'b0;
+            line_excluded <= 1'b0;
             write_addr <= 7'd0;
             corr_done <= 1'b0;
         end else begin
             clear_write <= clear_next;
             acc_write_request <= term_valid;
+            line_excluded <= line_bright;
 
             // Abort stops the writes still in the pipeline, and the last write ends the correlate
             acc_line_keep <= ~abort & (corr_start | (acc_line_keep & ~(acc_write_request & (write_addr == 7'd127))));
--- a/rtl/are_regs.v
+++ b/rtl/are_regs.v
@@ -25,6 +25,7 @@
     output reg  [31:0] cfg_rate_gain,
     output reg  [15:0] cfg_drift_thresh,
     output reg  [4:0]  cfg_int_shift,
+    output reg  [5:0]  cfg_bright_exp,
 
     input  wire        busy,
     input  wire        result_valid,
@@ -133,7 +134,8 @@
 
     always @(*) begin
         case (request_word)
-            WORD_CTRL:           register_data = {21'd0, cfg_max_iter[2:0] - 3'd1, 6'd0, irq_enable, 1'b0};
+            WORD_CTRL:           register_data = {10'd0, cfg_bright_exp, 5'd0, cfg_max_iter[2:0] - 3'd1, 6'd0,
+                                                  irq_enable, 1'b0};
             WORD_LINES:          register_data = {25'd0, cfg_lines};
             WORD_RATE_INIT:      register_data = cfg_rate_init;
             WORD_RATE_GAIN:      register_data = cfg_rate_gain;
@@ -239,14 +241,16 @@
             cfg_rate_gain    <= 32'd0;
             cfg_drift_thresh <= 16'h0020;
             cfg_int_shift    <= 5'd16;
+            cfg_bright_exp   <= 6'd0;
         end else begin
             cfg_start <= 1'b0;
             if (register_write) begin
                 case (request_word)
                     WORD_CTRL: begin
-                        cfg_start    <= request_data[0];
-                        irq_enable   <= request_data[1];
-                        cfg_max_iter <= {1'b0, request_data[10:8]} + 4'd1;
+                        cfg_start      <= request_data[0];
+                        irq_enable     <= request_data[1];
+                        cfg_max_iter   <= {1'b0, request_data[10:8]} + 4'd1;
+                        cfg_bright_exp <= request_data[21:16];
                     end
                     WORD_LINES: begin
                         cfg_lines <= request_data[6:0];
