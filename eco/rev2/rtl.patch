Revision 2: CONTROL.loss_alarm (bit 5) lets IRQ_STATUS.lock_lost drive the alarm pin, and ID reads 0x0C4D0102.
Applied after revision 1's patches, to a copy of its own.
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -106,7 +106,7 @@
 
   assign stop_pending = stop_pending_a | stop_pending_b;
 
-  localparam logic [31:0] CHIP_ID = 32'h0C4D_0101;
+  localparam logic [31:0] CHIP_ID = 32'h0C4D_0102;
 
   localparam logic [4:0] ADDR_ID = 5'h00;
   localparam logic [4:0] ADDR_STATUS = 5'h01;
@@ -199,7 +199,8 @@
 
   // registers
   logic        alarm_enable;
-  logic [4:0]  control;
+  logic        loss_alarm;
+  logic [5:0]  control;
   logic [3:0]  irq_status;
   logic [3:0]  irq_enable;
   logic        search_rejected;
@@ -210,6 +211,7 @@
   assign tone_loop_a = control[2];
   assign tone_loop_b = control[3];
   assign alarm_enable = control[4];
+  assign loss_alarm = control[5];
   assign fe_shift_a = fe_shift[3:0];
   assign fe_shift_b = fe_shift[7:4];
 
@@ -352,7 +354,7 @@
   // small settings, clocked on any register write
   always_ff @(posedge settings_clk or negedge rst_n) begin
     if (!rst_n) begin
-      control <= 5'b00011;
+      control <= 6'b000011;
       fe_shift <= 8'h88;
       irq_enable <= '0;
       stop_channel <= '0;
@@ -361,7 +363,7 @@
         irq_enable <= request_data[3:0];
       end
       if (index == ADDR_CONTROL) begin
-        control <= request_data[4:0];
+        control <= request_data[5:0];
       end
       if (index == ADDR_FE_SHIFT) begin
         fe_shift <= request_data[7:0];
@@ -461,7 +463,7 @@
       ADDR_STATUS: register_value = status;
       ADDR_IRQ_STATUS: register_value = {28'd0, irq_status};
       ADDR_IRQ_ENABLE: register_value = {28'd0, irq_enable};
-      ADDR_CONTROL: register_value = {27'd0, control};
+      ADDR_CONTROL: register_value = {26'd0, control};
       ADDR_TONE_WORD_A: register_value = tone_word_a;
       ADDR_TONE_WORD_B: register_value = tone_word_b;
       ADDR_FE_SHIFT: register_value = {24'd0, fe_shift};
@@ -632,7 +634,7 @@
       alarm <= 1'b0;
     end else begin
       irq <= |(irq_status & irq_enable);
-      alarm <= alarm_enable && (ovf_a || unf_a || ovf_b || unf_b);
+      alarm <= (alarm_enable && (ovf_a || unf_a || ovf_b || unf_b)) || (loss_alarm && irq_status[3]);
     end
   end
 
