Revision 3: a SCORE read sampled in the cycle of its slot's result write no longer clears the new result, and ID reads 0x0C4D0103.
Applied after revision 1's and revision 2's patches, to a copy of its own.
diff -ruN a/rtl/peak_detector.sv b/rtl/peak_detector.sv
--- a/rtl/peak_detector.sv
+++ b/rtl/peak_detector.sv
@@ -175,6 +175,19 @@
   assign slot1_valid = result1_pos[31];
   assign search_finishing = best_done & best_search_last;
 
+  // The register file samples a SCORE read in one cycle and sends its clear in the next. In the cycle after a
+  // write of slot s, code_done_pulse is high and result_slot already names the other slot; a clear in that cycle
+  // belongs to a read sampled in the write's cycle, which returned the old score, so the write wins over it.
+  logic slot0_written;
+  logic slot1_written;
+  logic slot0_clear;
+  logic slot1_clear;
+
+  assign slot0_written = code_done_pulse & result_slot;
+  assign slot1_written = code_done_pulse & ~result_slot;
+  assign slot0_clear = result0_read & ~slot0_written;
+  assign slot1_clear = result1_read & ~slot1_written;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       code_done_pulse <= 1'b0;
@@ -216,14 +229,14 @@
       if (write0) begin
         result0_pos <= {1'b1, 10'd0, result_seed, epoch_index};
         result0_score <= best_score;
-      end else if (result0_read) begin
+      end else if (slot0_clear) begin
         result0_pos[31] <= 1'b0;
       end
 
       if (write1) begin
         result1_pos <= {1'b1, 10'd0, result_seed, epoch_index};
         result1_score <= best_score;
-      end else if (result1_read) begin
+      end else if (slot1_clear) begin
         result1_pos[31] <= 1'b0;
       end
     end
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -106,7 +106,7 @@
 
   assign stop_pending = stop_pending_a | stop_pending_b;
 
-  localparam logic [31:0] CHIP_ID = 32'h0C4D_0102;
+  localparam logic [31:0] CHIP_ID = 32'h0C4D_0103;
 
   localparam logic [4:0] ADDR_ID = 5'h00;
   localparam logic [4:0] ADDR_STATUS = 5'h01;
