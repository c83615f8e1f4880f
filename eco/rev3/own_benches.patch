Revision 3's own benches: ID 0x0C4D0103 in the four-state bench.
Applied after revision 1's and revision 2's patches, to a copy of its own.
diff -ruN a/tests/four_state_tb.sv b/tests/four_state_tb.sv
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -6,7 +6,7 @@
   localparam realtime SCLK_HALF = 40.0;
   localparam int SETTLE_CYCLES = 8;
   localparam int CHECK_CYCLES = 4096;
-  localparam logic [31:0] CHIP_ID = 32'h0C4D0102;
+  localparam logic [31:0] CHIP_ID = 32'h0C4D0103;
 
   logic        clk = 1'b0;
   logic        rst_n;
