Revision 2's bench: ID 0x0C4D0102, CONTROL bit 5, and the loss_alarm test in the buffer run, with its case.
Applied after revision 1's patches, to a copy of its own.
diff -ruN a/tb/ocm_tb.sv b/tb/ocm_tb.sv
--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -31,12 +31,12 @@
   localparam int WINDOW_SNAPSHOT_A = 'h4000;
   localparam int WINDOW_SNAPSHOT_B = 'h4400;
 
-  localparam logic [31:0] CHIP_ID = 32'h0C4D0101;
+  localparam logic [31:0] CHIP_ID = 32'h0C4D0102;
   localparam logic [31:0] LOST_FLAG = 32'h8;
   localparam int HALF_CHIPS = 2046;
   localparam int SEARCH_CYCLES = NUM_PASSES * 512;
 
-  localparam string CASES = "build/eco/src/tests/cases/";
+  localparam string CASES = "build/rev2/src/tests/cases/";
 
   // pins
   logic        clk;
@@ -349,8 +349,11 @@
     reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE fields");
     reg_write(REG_IRQ_ENABLE, 32'h0);
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(REG_CONTROL, 32'h1F, "CONTROL fields");
+    reg_expect(REG_CONTROL, 32'h3F, "CONTROL fields");
+    reg_write(REG_CONTROL, 32'h23);
+    reg_expect(REG_CONTROL, 32'h23, "CONTROL with loss_alarm and lane_run");
     reg_write(REG_CONTROL, 32'h13);
+    reg_expect(REG_CONTROL, 32'h13, "CONTROL with loss_alarm cleared");
     reg_write(REG_TONE_WORD_A, 32'hA5A5_5A5A);
     reg_write(REG_TONE_WORD_B, 32'h5A5A_A5A5);
     reg_expect(REG_TONE_WORD_A, 32'hA5A5_5A5A, "TONE_WORD_A");
@@ -1991,6 +1994,315 @@
     end
   endtask
 
+  // loss_alarm (revision 2): the alarm pin against the model around losses, placed writes and resets
+
+  localparam int ALARM_CALIBRATE = 0;
+  localparam int ALARM_EVENT_WORDS = 15;
+  localparam int ALARM_WINDOW = 64;
+  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
+  localparam logic [31:0] UNF_A = 32'h20;
+
+  realtime alarm_times [$];
+  logic    alarm_levels [$];
+
+  always @(alarm) begin
+    alarm_times.push_back($realtime);
+    alarm_levels.push_back(alarm);
+  end
+
+  // the levels after the clock edge of core cycle `core`
+  function automatic logic alarm_in(longint core);
+    logic level;
+    level = 1'bx;
+    foreach (alarm_times[index])
+      if (alarm_times[index] <= edge_time(core) + period / 2.0)
+        level = alarm_levels[index];
+    return level;
+  endfunction
+
+  function automatic logic irq_in(longint core);
+    logic level;
+    level = 1'bx;
+    foreach (irq_times[index])
+      if (irq_times[index] <= edge_time(core) + period / 2.0)
+        level = irq_levels[index];
+    return level;
+  endfunction
+
+  function automatic longint alarm_change_after(realtime since, logic level);
+    foreach (alarm_times[index])
+      if (alarm_times[index] > since && alarm_levels[index] === level)
+        return core_cycle(alarm_times[index]);
+    return -1;
+  endfunction
+
+  function automatic int alarm_changes(realtime since);
+    int count;
+    count = 0;
+    foreach (alarm_times[index])
+      if (alarm_times[index] > since)
+        count++;
+    return count;
+  endfunction
+
+  // a write whose 48th SCLK edge comes half a period after the clock edge of core cycle `core`
+  task automatic write_placed(longint core, int address, logic [31:0] data, string what);
+    realtime last;
+    last = edge_time(core) + period / 2.0;
+    wait_until(last - EDGE_48, what);
+    reg_write(address, data);
+    if (u_spi.last_rise < last - 0.01 || u_spi.last_rise > last + 0.01)
+      fail($sformatf("%s: 48th edge %0.2f ns from its place", what, u_spi.last_rise - last));
+  endtask
+
+  // both pins after every edge of the window around the loss, against the model's levels
+  task automatic check_window(longint loss, int entry, int window_start, string what);
+    logic [63:0] alarm_model;
+    logic [63:0] irq_model;
+    logic [63:0] alarm_seen;
+    logic [63:0] irq_seen;
+    longint      first;
+
+    alarm_model = {expect_words[entry + 12], expect_words[entry + 11]};
+    irq_model = {expect_words[entry + 14], expect_words[entry + 13]};
+    first = loss + window_start;
+    if ($realtime < edge_time(first + ALARM_WINDOW) + 1.0)
+      #(edge_time(first + ALARM_WINDOW) + 1.0 - $realtime);
+    for (int index = 0; index < ALARM_WINDOW; index++) begin
+      alarm_seen[index] = alarm_in(first + index);
+      irq_seen[index] = irq_in(first + index);
+    end
+    if (alarm_seen !== alarm_model || irq_seen !== irq_model)
+      fail($sformatf("%s: alarm %016x and irq %016x from cycle %0d of the loss, the model gives %016x and %016x",
+                     what, alarm_seen, irq_seen, window_start, alarm_model, irq_model));
+  endtask
+
+  // With lock_lost set and loss_alarm 0, CONTROL writes that set, clear and set loss_alarm give the cycles
+  // from a write's 48th SCLK edge to the edge at which CONTROL takes it, then a W1C of lock_lost gives
+  // those of IRQ_STATUS. Both stay fixed while the edge keeps its phase to the core clock.
+  task automatic calibrate_writes(output int control_delay, output int clear_delay);
+    longint  target;
+    longint  rise;
+    longint  fall;
+
+    target = core_cycle($realtime) + 300;
+    write_placed(target, REG_CONTROL, 32'h33, "loss_alarm set with lock_lost set");
+    wait_cycles(16);
+    rise = alarm_change_after(edge_time(target), 1'b1);
+    control_delay = rise - 1 - target;
+    $display("loss_alarm: CONTROL takes a write %0d cycles after the edge ahead of its 48th SCLK edge", control_delay);
+    if (rise < 0) begin
+      fail("alarm did not rise after the CONTROL write that set loss_alarm");
+      control_delay = 0;
+    end else if (control_delay < 0 || control_delay > 8) begin
+      fail($sformatf("alarm rose %0d cycles after the CONTROL write that set loss_alarm", rise - target));
+      control_delay = 0;
+    end
+
+    target = core_cycle($realtime) + 300;
+    write_placed(target, REG_CONTROL, 32'h13, "loss_alarm cleared");
+    wait_cycles(16);
+    if (alarm_change_after(edge_time(target), 1'b0) != target + control_delay + 1 || alarm_changes(edge_time(target)) != 1)
+      fail("alarm did not fall one cycle after CONTROL took the write that cleared loss_alarm");
+    target = core_cycle($realtime) + 300;
+    write_placed(target, REG_CONTROL, 32'h33, "loss_alarm set again");
+    wait_cycles(16);
+    if (alarm_change_after(edge_time(target), 1'b1) != target + control_delay + 1 || alarm_changes(edge_time(target)) != 1)
+      fail("alarm did not rise one cycle after CONTROL took the write that set loss_alarm again");
+    if (irq !== 1'b1)
+      fail("irq low after CONTROL writes with lock_lost set");
+
+    target = core_cycle($realtime) + 300;
+    write_placed(target, REG_IRQ_STATUS, LOST_FLAG, "W1C of lock_lost");
+    wait_cycles(16);
+    fall = irq_fall_after(edge_time(target));
+    clear_delay = fall - 1 - target;
+    $display("loss_alarm: IRQ_STATUS takes a write %0d cycles after the edge ahead of its 48th SCLK edge", clear_delay);
+    if (fall < 0) begin
+      fail("irq did not fall after the W1C of lock_lost");
+      clear_delay = 0;
+    end else if (clear_delay < 0 || clear_delay > 8) begin
+      fail($sformatf("irq fell %0d cycles after the W1C of lock_lost", fall - target));
+      clear_delay = 0;
+    end
+    if (alarm_change_after(edge_time(target), 1'b0) != fall || alarm_changes(edge_time(target)) != 1)
+      fail("alarm did not fall with irq after the W1C of lock_lost");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the W1C of lock_lost");
+  endtask
+
+  // unf_a from eight missing data clock pulses of port A while alarm_enable is 0; loss_alarm alone leaves
+  // alarm low, and alarm_enable raises it one cycle after CONTROL takes the write
+  task automatic alarm_buffer_source(int control_delay);
+    longint  target;
+    realtime since;
+
+    since = $realtime;
+    reg_write(REG_CONTROL, 32'h03);
+    u_adc_a.skip_pulses = 8;
+    wait_cycles(1600);
+    reg_expect(REG_STATUS, 32'h1 | UNF_A, "unf_a after missing data clock pulses");
+    reg_write(REG_CONTROL, 32'h23);
+    wait_cycles(16);
+    if (alarm_changes(since) != 0 || alarm !== 1'b0)
+      fail("alarm rose from unf_a with alarm_enable 0");
+    target = core_cycle($realtime) + 300;
+    write_placed(target, REG_CONTROL, 32'h33, "alarm_enable with unf_a set");
+    wait_cycles(16);
+    if (alarm_change_after(edge_time(target), 1'b1) != target + control_delay + 1 || alarm_changes(edge_time(target)) != 1)
+      fail("alarm did not rise one cycle after CONTROL took alarm_enable with unf_a set");
+  endtask
+
+  // rst_n falls half a period after the edge 1024 cycles after alarm rose, and clears alarm at once
+  task automatic alarm_reset(longint rise, string what);
+    realtime fell;
+
+    wait_until(edge_time(rise + 1024) + period / 2.0, what);
+    if (alarm !== 1'b1 || u_adc_a.skip_pulses != 0)
+      fail({what, ": alarm low, or data clock pulses still to skip, before the reset"});
+    fell = $realtime;
+    rst_n = 1'b0;
+    #(1.0);
+    if (alarm !== 1'b0)
+      fail({what, ": alarm high 1 ns after rst_n fell"});
+    #(99.0);
+    rst_n = 1'b1;
+    u_spi.cs_high_since = $realtime;
+
+    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS in the first transaction after reset"});
+    reg_expect(REG_CONTROL, 32'h3, {what, ": CONTROL"});
+    reg_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
+    reg_expect(REG_LOCK_LOST, 32'h0, {what, ": LOCK_LOST"});
+    reg_expect(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
+    wait_ready();
+    reg_expect(REG_STATUS, 32'h1, {what, ": STATUS with no buffer flag"});
+
+    // both enables set again, with no source
+    reg_write(REG_CONTROL, 32'h33);
+    reg_write(REG_IRQ_ENABLE, LOST_FLAG);
+    wait_cycles(512);
+    if (alarm_change_after(fell, 1'b1) >= 0)
+      fail({what, ": alarm rose after the reset with no source set"});
+  endtask
+
+  task automatic test_loss_alarm();
+    longint      first_frame;
+    longint      loss;
+    longint      rise;
+    logic [31:0] control;
+    logic [31:0] irq_enable;
+    logic [31:0] buffer;
+    int          events;
+    int          window_start;
+    int          entry;
+    int          kind;
+    int          visit;
+    int          channel;
+    int          offset;
+    int          latency;
+    int          control_delay;
+    int          clear_delay;
+    realtime     since;
+
+    $readmemh({CASES, "loss_alarm.hex"}, expect_words);
+    events = expect_words[0];
+    window_start = int'(expect_words[2]);
+    if (expect_words[1] != ALARM_EVENT_WORDS || expect_words[3] != ALARM_WINDOW) begin
+      fail("loss_alarm.hex has another layout: run model/gen_cases.py --revision 2");
+      return;
+    end
+    latency = 0;
+    control_delay = 0;
+    clear_delay = 0;
+
+    u_adc_a.source = 0;
+    u_adc_b.source = 0;
+    start_chip();
+    set_control(32'h10);
+    write_pairs(4 + ALARM_EVENT_WORDS * events);
+    reg_write(REG_IRQ_ENABLE, LOST_FLAG);
+    u_monitor.irq_allowed = 1'b1;
+    u_monitor.alarm_allowed = 1'b1;
+    run_lanes(first_frame);
+    control = 32'h13;
+    irq_enable = LOST_FLAG;
+    buffer = 32'h0;
+
+    for (int event_number = 0; event_number < events; event_number++) begin
+      string what;
+      entry = 4 + ALARM_EVENT_WORDS * event_number;
+      kind = expect_words[entry];
+      visit = expect_words[entry + 1];
+      channel = expect_words[entry + 2];
+      offset = int'(expect_words[entry + 9]);
+      what = $sformatf("loss_alarm event %0d (channel %0d, visit %0d)", event_number, channel, visit);
+
+      // the event's buffer flag, IRQ_ENABLE and CONTROL, ahead of the loss
+      if (expect_words[entry + 6] != buffer) begin
+        alarm_buffer_source(control_delay);
+        buffer = UNF_A;
+        control = 32'h33;
+      end
+      if (expect_words[entry + 5] != irq_enable) begin
+        irq_enable = expect_words[entry + 5];
+        reg_write(REG_IRQ_ENABLE, irq_enable);
+      end
+      if (expect_words[entry + 4] != control) begin
+        control = expect_words[entry + 4];
+        reg_write(REG_CONTROL, control);
+      end
+
+      // the calibration's irq gives the loss cycle, the edge that sets lock_lost, of every later event
+      if (kind == ALARM_CALIBRATE) begin
+        wait_visit_done(first_frame, visit);
+        rise = irq_rise_after(edge_time(visit_cycle(first_frame, visit, 0)));
+        latency = rise - visit_cycle(first_frame, visit, channel);
+        $display("loss_alarm: irq rose %0d cycles after the E read of the lost channel", latency);
+        if (rise < 0 || latency < 1 || latency > 17) begin
+          fail($sformatf("irq %0d cycles after the E read of the lost channel, expected within t0 + 17", latency));
+          latency = 1;
+        end
+      end
+      loss = visit_cycle(first_frame, visit, channel) + latency - 1;
+
+      if (expect_words[entry + 7] != NONE) begin
+        write_placed(loss + offset - (expect_words[entry + 7] == REG_CONTROL ? control_delay : clear_delay),
+                     expect_words[entry + 7], expect_words[entry + 8], what);
+        if (expect_words[entry + 7] == REG_CONTROL)
+          control = expect_words[entry + 8];
+        else if (expect_words[entry + 7] == REG_STATUS)
+          buffer &= ~expect_words[entry + 8];
+      end
+      check_window(loss, entry, window_start, what);
+
+      if (kind == ALARM_CALIBRATE) begin
+        calibrate_writes(control_delay, clear_delay);
+        control = 32'h33;
+      end
+      reg_expect(REG_LOCK_LOST, expect_words[entry + 10], {what, ": LOCK_LOST"});
+      if (event_number < events - 1)
+        reg_write(REG_IRQ_STATUS, LOST_FLAG);
+    end
+
+    // core reset with alarm high from lock_lost alone, then from unf_a alone
+    reg_expect(REG_IRQ_STATUS, LOST_FLAG, "IRQ_STATUS ahead of the first reset");
+    reg_expect(REG_STATUS, 32'h1, "STATUS ahead of the first reset");
+    alarm_reset(loss + 1, "reset with alarm from lock_lost");
+
+    since = $realtime;
+    u_adc_a.skip_pulses = 8;
+    for (int wait_count = 0; wait_count < 3000 && alarm !== 1'b1; wait_count++)
+      @(posedge clk);
+    rise = alarm_change_after(since, 1'b1);
+    reg_expect(REG_STATUS, 32'h1 | UNF_A, "STATUS ahead of the second reset");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS ahead of the second reset");
+    if (rise < 0) begin
+      fail("alarm did not rise from unf_a");
+      rise = core_cycle($realtime);
+    end
+    alarm_reset(rise, "reset with alarm from unf_a");
+    u_monitor.alarm_allowed = 1'b0;
+  endtask
+
   // jitter_long: the capture, tracking and workload runs, then a long run of both lanes, with every data
   // clock edge moved by up to one core clock period on each port on its own
 
@@ -2177,7 +2489,11 @@
       "resets": test_resets();
       "capture": test_capture();
       "tracking": test_tracking();
-      "buffer": test_buffer();
+      "buffer": begin
+        test_buffer();
+        rst_n = 1'b0;
+        test_loss_alarm();
+      end
       "lock_loss": begin
         test_lock_loss();
         rst_n = 1'b0;
diff -ruN a/tests/cases/loss_alarm.hex b/tests/cases/loss_alarm.hex
--- a/tests/cases/loss_alarm.hex
+++ b/tests/cases/loss_alarm.hex
@@ -0,0 +1,297 @@
+// generated by model/gen_cases.py, do not edit: event count, words per event, first cycle and length of the window, then per event kind, visit, lost and earlier channel, CONTROL, IRQ_ENABLE, buffer flags, written address, data and cycle, LOCK_LOST, alarm and irq after each edge of the window, then the count and (address, data) of the context preload
+0000000d
+0000000f
+fffffff0
+00000040
+00000000
+00000004
+00000005
+ffffffff
+00000013
+00000008
+00000000
+ffffffff
+00000000
+00000000
+80000105
+00000000
+00000000
+fffe0000
+ffffffff
+00000001
+00000010
+0000000a
+ffffffff
+00000003
+00000008
+00000000
+00000004
+00000023
+ffffffff
+8000010a
+fffe0000
+ffffffff
+fffe0000
+ffffffff
+00000001
+00000017
+0000000b
+ffffffff
+00000003
+00000008
+00000000
+00000004
+00000023
+00000000
+8000010b
+fffe0000
+ffffffff
+fffe0000
+ffffffff
+00000001
+0000001e
+0000000c
+ffffffff
+00000003
+00000008
+00000000
+00000004
+00000023
+00000001
+8000010c
+fffc0000
+ffffffff
+fffe0000
+ffffffff
+00000001
+00000025
+00000014
+00000051
+00000023
+00000008
+00000000
+00000002
+00000008
+ffffffff
+80000251
+fffeff80
+ffffffff
+fffeff80
+ffffffff
+00000001
+0000002c
+00000015
+00000052
+00000023
+00000008
+00000000
+00000002
+00000008
+00000000
+80000252
+ffffff80
+ffffffff
+ffffff80
+ffffffff
+00000001
+00000033
+00000016
+00000053
+00000023
+00000008
+00000000
+00000002
+00000008
+00000001
+80000253
+0003ff80
+00000000
+0003ff80
+00000000
+00000001
+0000003a
+0000001e
+ffffffff
+00000023
+00000008
+00000000
+00000002
+00000008
+ffffffff
+8000011e
+fffe0000
+ffffffff
+fffe0000
+ffffffff
+00000001
+00000041
+0000001f
+ffffffff
+00000023
+00000008
+00000000
+00000002
+00000008
+00000000
+8000011f
+fffe0000
+ffffffff
+fffe0000
+ffffffff
+00000001
+00000048
+00000020
+ffffffff
+00000023
+00000008
+00000000
+00000002
+00000008
+00000001
+80000120
+00020000
+00000000
+00020000
+00000000
+00000001
+0000005f
+00000068
+ffffffff
+00000033
+00000008
+00000020
+00000002
+00000008
+00000018
+80000168
+ffffffff
+ffffffff
+fffe0000
+000001ff
+00000001
+00000066
+00000069
+ffffffff
+00000033
+00000008
+00000020
+00000001
+00000020
+00000018
+80000169
+ffffffff
+ffffffff
+fffe0000
+ffffffff
+00000001
+0000006d
+0000006a
+ffffffff
+00000023
+00000000
+00000000
+ffffffff
+00000000
+00000000
+8000016a
+fffe0000
+ffffffff
+00000000
+00000000
+00000030
+00002029
+06473fc0
+0000202b
+000fa480
+0000202d
+000c0000
+00002051
+046280c0
+00002053
+00177100
+00002055
+000c0000
+00002059
+04893800
+0000205b
+002619c0
+0000205d
+000c0000
+00002061
+04bf8700
+00002063
+00096cc0
+00002065
+000c0000
+000020a1
+0776f840
+000020a3
+0033bec0
+000020a5
+000c0000
+000020a9
+05e3bf00
+000020ab
+0002d400
+000020ad
+000c0000
+000020b1
+07b33bc0
+000020b3
+002d1440
+000020b5
+000c0000
+000020f1
+053e4740
+000020f3
+00171540
+000020f5
+000c0000
+000020f9
+0418e440
+000020fb
+0021edc0
+000020fd
+000c0000
+00002101
+06b77c80
+00002103
+0019eac0
+00002105
+000c0000
+00002289
+04baf840
+0000228b
+0039b680
+0000228d
+000c0000
+00002291
+05fabf00
+00002293
+00034080
+00002295
+000c0000
+00002299
+05da3bc0
+0000229b
+00360fc0
+0000229d
+000c0000
+00002341
+06557cc0
+00002343
+003b6c80
+00002345
+000c0000
+00002349
+06e0af80
+0000234b
+0010ad00
+0000234d
+000c0000
+00002351
+07279ac0
+00002353
+0022ad00
+00002355
+000c0000
