diff -ruN a/rtl/host_interface.sv b/rtl/host_interface.sv
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -71,6 +71,8 @@
   output logic               clear_ovf_b,
   output logic               clear_unf_b,
   input  logic               results_ready,
+  input  logic               lock_lost,
+  input  logic        [6:0]  lock_lost_channel,
 
   output logic               res_req,
   output logic        [7:0]  res_addr,
@@ -215,6 +217,8 @@
     .clear_ovf_b           (clear_ovf_b),
     .clear_unf_b           (clear_unf_b),
     .results_ready         (results_ready),
+    .lock_lost             (lock_lost),
+    .lock_lost_channel     (lock_lost_channel),
     .res_req               (res_req),
     .res_addr              (res_addr),
     .res_done              (res_done),
diff -ruN a/rtl/id_decoder.sv b/rtl/id_decoder.sv
--- a/rtl/id_decoder.sv
+++ b/rtl/id_decoder.sv
@@ -10,6 +10,7 @@
   input  logic [11:0] decision_pilot,
   input  logic [11:0] decision_noise,
   input  logic        decision_locked,
+  input  logic        decision_lost,
 
   input  logic        visit_valid_a,
   input  logic [5:0]  visit_channel_a,
@@ -45,7 +46,9 @@
   output logic        res_done,
   output logic [31:0] res_rdata,
 
-  output logic        ready
+  output logic        ready,
+  output logic        lock_lost,
+  output logic [6:0]  lock_lost_channel
 );
 
   // crc-16, x^16 + x^15 + x^2 + 1, eight serial steps per byte folded into one xor network
@@ -248,6 +251,9 @@
     end
   end
 
+  assign lock_lost = decision_valid & decision_lost;
+  assign lock_lost_channel = {port, channel};
+
   assign res_done = read_phase[3] | refused;
   assign res_rdata = read_phase[3] ? read_data : 32'd0;
 
diff -ruN a/rtl/loop_unit.sv b/rtl/loop_unit.sv
--- a/rtl/loop_unit.sv
+++ b/rtl/loop_unit.sv
@@ -29,7 +29,8 @@
   output logic               decision_bit,
   output logic [11:0]        decision_pilot,
   output logic [11:0]        decision_noise,
-  output logic               decision_locked
+  output logic               decision_locked,
+  output logic               decision_lost
 );
 
   logic        dump_valid [2];
@@ -234,6 +235,7 @@
   logic signed [20:0] rate_error;
   logic signed [21:0] rate_total;
   logic [3:0]         ref_shift;
+  logic               lost;
   logic signed [18:0] ref_i_full;
   logic signed [18:0] ref_q_full;
 
@@ -272,6 +274,7 @@
       return_ref_i <= '0;
       return_ref_q <= '0;
       return_lock <= '0;
+      lost <= 1'b0;
     end else begin
       if (phase_total < 0) begin
         return_phase <= 16'd0;
@@ -292,6 +295,8 @@
       return_ref_i <= ref_i_full[5:0];
       return_ref_q <= ref_q_full[5:0];
 
+      lost <= !detect && lock_count[lane[1]] == 2'd3;
+
       if (!detect) begin
         return_lock <= 2'd0;
       end else if (lock_count[lane[1]] != 2'd3) begin
@@ -366,6 +371,7 @@
   logic signed [25:0] dot;
   logic               bit_value;
   logic               locked;
+  logic               lost_held;
   logic signed [25:0] tone_error;
   logic signed [25:0] tone_step;
   logic               tone_update;
@@ -377,20 +383,24 @@
     if (!rst_n) begin
       bit_value <= 1'b0;
       locked <= 1'b0;
+      lost_held <= 1'b0;
       tone_step <= '0;
       decision_port <= 1'b0;
       decision_bit <= 1'b0;
       decision_pilot <= '0;
       decision_locked <= 1'b0;
+      decision_lost <= 1'b0;
       tone_update <= 1'b0;
     end else begin
       bit_value <= dot < 0;
       locked <= return_lock == 2'd3;
+      lost_held <= lost;
       tone_step <= tone_error >>> k_tone_3;
       decision_port <= lane[3];
       decision_bit <= bit_value;
       decision_pilot <= pilot_power;
       decision_locked <= locked;
+      decision_lost <= lost_held;
       tone_update <= locked & tone_enable[3];
     end
   end
diff -ruN a/rtl/ocm_core.sv b/rtl/ocm_core.sv
--- a/rtl/ocm_core.sv
+++ b/rtl/ocm_core.sv
@@ -403,6 +403,7 @@
   logic [11:0] decision_pilot;
   logic [11:0] decision_noise;
   logic        decision_locked;
+  logic        decision_lost;
 
   loop_unit u_loop_unit (
     .clk             (clk),
@@ -431,7 +432,8 @@
     .decision_bit    (decision_bit),
     .decision_pilot  (decision_pilot),
     .decision_noise  (decision_noise),
-    .decision_locked (decision_locked)
+    .decision_locked (decision_locked),
+    .decision_lost   (decision_lost)
   );
 
   // id decoder and results memory
@@ -441,6 +443,8 @@
   logic [31:0] results_wdata;
   logic [31:0] results_rdata;
   logic        results_ready;
+  logic        lock_lost;
+  logic [6:0]  lock_lost_channel;
 
   id_decoder u_id_decoder (
     .clk                 (clk),
@@ -453,6 +457,7 @@
     .decision_pilot      (decision_pilot),
     .decision_noise      (decision_noise),
     .decision_locked     (decision_locked),
+    .decision_lost       (decision_lost),
     .visit_valid_a       (visit_valid_a),
     .visit_channel_a     (visit_channel_a),
     .visit_epoch_a       (visit_epoch_a),
@@ -483,7 +488,9 @@
     .res_addr            (res_addr),
     .res_done            (res_done),
     .res_rdata           (res_rdata),
-    .ready               (results_ready)
+    .ready               (results_ready),
+    .lock_lost           (lock_lost),
+    .lock_lost_channel   (lock_lost_channel)
   );
 
   sram_1p_256x32 u_results (
@@ -658,6 +665,8 @@
     .clear_ovf_b           (clear_ovf_b),
     .clear_unf_b           (clear_unf_b),
     .results_ready         (results_ready),
+    .lock_lost             (lock_lost),
+    .lock_lost_channel     (lock_lost_channel),
     .res_req               (res_req),
     .res_addr              (res_addr),
     .res_done              (res_done),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -71,6 +71,8 @@
   output logic               clear_ovf_b,
   output logic               clear_unf_b,
   input  logic               results_ready,
+  input  logic               lock_lost,
+  input  logic        [6:0]  lock_lost_channel,
 
   output logic               res_req,
   output logic        [7:0]  res_addr,
@@ -104,7 +106,7 @@
 
   assign stop_pending = stop_pending_a | stop_pending_b;
 
-  localparam logic [31:0] CHIP_ID = 32'h0C4D_0100;
+  localparam logic [31:0] CHIP_ID = 32'h0C4D_0101;
 
   localparam logic [4:0] ADDR_ID = 5'h00;
   localparam logic [4:0] ADDR_STATUS = 5'h01;
@@ -126,6 +128,7 @@
   localparam logic [4:0] ADDR_TONE_OFFSET = 5'h11;
   localparam logic [4:0] ADDR_SAMPLE_INDEX = 5'h12;
   localparam logic [4:0] ADDR_SNAP_INDEX = 5'h13;
+  localparam logic [4:0] ADDR_LOCK_LOST = 5'h14;
 
   typedef enum logic [1:0] {
     STATE_IDLE,
@@ -197,8 +200,8 @@
   // registers
   logic        alarm_enable;
   logic [4:0]  control;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic        search_rejected;
   logic [7:0]  fe_shift;
 
@@ -355,7 +358,7 @@
       stop_channel <= '0;
     end else begin
       if (index == ADDR_IRQ_ENABLE) begin
-        irq_enable <= request_data[2:0];
+        irq_enable <= request_data[3:0];
       end
       if (index == ADDR_CONTROL) begin
         control <= request_data[4:0];
@@ -399,10 +402,10 @@
   end
 
   // sticky events, an event in the clearing cycle stays set
-  logic [2:0] irq_clear;
+  logic [3:0] irq_clear;
   logic       rejected_clear;
 
-  assign irq_clear = (register_write && index == ADDR_IRQ_STATUS) ? request_data[2:0] : 3'b000;
+  assign irq_clear = (register_write && index == ADDR_IRQ_STATUS) ? request_data[3:0] : 4'b0000;
   assign rejected_clear = register_write && index == ADDR_STATUS && request_data[3];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -410,11 +413,39 @@
       irq_status <= '0;
       search_rejected <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {overrun_pulse, search_done_pulse, code_done_pulse};
+      irq_status <= (irq_status & ~irq_clear) | {lock_lost, overrun_pulse, search_done_pulse, code_done_pulse};
       search_rejected <= (search_rejected && !rejected_clear) || search_rejected_pulse;
     end
   end
 
+  // first lost channel and loss count since the last read; a loss in the read cycle starts the next count
+  logic       lock_lost_valid;
+  logic [7:0] lock_lost_count;
+  logic [6:0] lock_lost_first;
+  logic       lock_lost_read;
+
+  assign lock_lost_read = register_read && index == ADDR_LOCK_LOST;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost_valid <= 1'b0;
+      lock_lost_count <= '0;
+      lock_lost_first <= '0;
+    end else if (lock_lost_read) begin
+      lock_lost_valid <= lock_lost;
+      lock_lost_count <= {7'd0, lock_lost};
+      lock_lost_first <= lock_lost ? lock_lost_channel : 7'd0;
+    end else if (lock_lost) begin
+      lock_lost_valid <= 1'b1;
+      if (lock_lost_count != 8'd255) begin
+        lock_lost_count <= lock_lost_count + 8'd1;
+      end
+      if (!lock_lost_valid) begin
+        lock_lost_first <= lock_lost_channel;
+      end
+    end
+  end
+
   // register read mux
   logic        ready;
   logic [31:0] status;
@@ -428,8 +459,8 @@
     unique case (index)
       ADDR_ID: register_value = CHIP_ID;
       ADDR_STATUS: register_value = status;
-      ADDR_IRQ_STATUS: register_value = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE: register_value = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS: register_value = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE: register_value = {28'd0, irq_enable};
       ADDR_CONTROL: register_value = {27'd0, control};
       ADDR_TONE_WORD_A: register_value = tone_word_a;
       ADDR_TONE_WORD_B: register_value = tone_word_b;
@@ -445,6 +476,7 @@
       ADDR_TONE_OFFSET: register_value = {tone_offset_b, tone_offset_a};
       ADDR_SAMPLE_INDEX: register_value = {5'd0, sample_index_b, 5'd0, sample_index_a};
       ADDR_SNAP_INDEX: register_value = {15'd0, snap_port, 5'd0, snap_index};
+      ADDR_LOCK_LOST: register_value = {lock_lost_valid, 15'd0, lock_lost_count, 1'b0, lock_lost_first};
       default: register_value = '0;
     endcase
   end
