`timescale 1ns/1ps

module ocm_tb;

  import ocm_pkg::*;

  localparam int REG_ID = 'h0000;
  localparam int REG_STATUS = 'h0001;
  localparam int REG_IRQ_STATUS = 'h0002;
  localparam int REG_IRQ_ENABLE = 'h0003;
  localparam int REG_CONTROL = 'h0004;
  localparam int REG_TONE_WORD_A = 'h0005;
  localparam int REG_TONE_WORD_B = 'h0006;
  localparam int REG_FE_SHIFT = 'h0007;
  localparam int REG_LOOP_GAINS = 'h0008;
  localparam int REG_CHAN_START_A = 'h0009;
  localparam int REG_CHAN_START_B = 'h000A;
  localparam int REG_CHAN_STOP = 'h000B;
  localparam int REG_SEARCH = 'h000C;
  localparam int REG_RESULT0_POS = 'h000D;
  localparam int REG_RESULT0_SCORE = 'h000E;
  localparam int REG_RESULT1_POS = 'h000F;
  localparam int REG_RESULT1_SCORE = 'h0010;
  localparam int REG_TONE_OFFSET = 'h0011;
  localparam int REG_SAMPLE_INDEX = 'h0012;
  localparam int REG_SNAP_INDEX = 'h0013;
  localparam int WINDOW_RESULTS = 'h1000;
  localparam int WINDOW_CONTEXT_A = 'h2000;
  localparam int WINDOW_CONTEXT_B = 'h2200;
  localparam int WINDOW_SNAPSHOT_A = 'h4000;
  localparam int WINDOW_SNAPSHOT_B = 'h4400;

  localparam logic [31:0] CHIP_ID = 32'h0C4D0100;
  localparam int HALF_CHIPS = 2046;
  localparam int SEARCH_CYCLES = NUM_PASSES * 512;

  localparam string CASES = "tests/cases/";

  // pins
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire  [13:0] adc_a_data;
  wire         adc_a_dclk;
  wire         adc_a_cnv;
  wire  [13:0] adc_b_data;
  wire         adc_b_dclk;
  wire         adc_b_cnv;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         alarm;

  taranto_ocm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_a_data (adc_a_data),
    .adc_a_dclk (adc_a_dclk),
    .adc_a_cnv  (adc_a_cnv),
    .adc_b_data (adc_b_data),
    .adc_b_dclk (adc_b_dclk),
    .adc_b_cnv  (adc_b_cnv),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .alarm      (alarm)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  adc_source u_adc_a (
    .rst_n (rst_n),
    .cnv   (adc_a_cnv),
    .dclk  (adc_a_dclk),
    .data  (adc_a_data)
  );

  adc_source u_adc_b (
    .rst_n (rst_n),
    .cnv   (adc_b_cnv),
    .dclk  (adc_b_dclk),
    .data  (adc_b_data)
  );

  pin_monitor u_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_a_cnv (adc_a_cnv),
    .adc_b_cnv (adc_b_cnv),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .alarm     (alarm)
  );

  // expected data from the model
  logic [31:0] contexts [0:1023];
  logic [31:0] snapshot [0:1023];
  logic [31:0] expect_words [0:16383];

  realtime period;
  string   test_name;
  int      errors;
  longint  cycle;
  bit      finished;

  // A falling edge on rst_n at the start, with test_mode high, gives every asynchronous reset an edge before
  // the first clock edge. Test mode passes the pin straight through each reset synchronizer. Without it, an
  // output that starts low never falls, and the ADC domains, whose data clocks stop during reset, keep their
  // start values.
  initial begin
    test_mode = 1'b1;
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
  end

  initial begin
    scan_en = 1'b0;
    scan_in = 4'h0;
    clk = 1'b0;
    errors = 0;
    cycle = 0;
    finished = 1'b0;
    period = 8.68;
    void'($value$plusargs("period_ns=%f", period));
    $timeformat(-9, 1, " ns", 0);
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // scan_in changes at every core clock edge while scan_en is low, so that every run on a netlist also
  // shows that the chain heads' scan data pins, which the functional constraints give two periods, change
  // nothing in operation
  always @(posedge clk)
    scan_in <= 4'(cycle ^ (cycle >> 5));

  // checking

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic check(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: read %08x, expected %08x", what, got, expected));
  endtask

  task automatic finish_run();
    logic [31:0] status;

    if (finished)
      return;
    u_monitor.alarm_allowed = 1'b0;
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'h0)
      fail($sformatf("buffer flags set at the end of the run: STATUS %08x", status));
    finished = 1'b1;
    errors += u_monitor.errors + u_spi.miso_errors;
    if (errors == 0) begin
      $display("run %s passed at %0t", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // host access

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    u_spi.transfer({1'b0, address[14:0]}, data, 48, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    u_spi.transfer({1'b1, address[14:0]}, 32'h0, 56, data);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(what, data, expected);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // returns 1 ns after the convert edge of conversion `number`
  task automatic wait_conversion(int number);
    if (u_adc_a.conversions > number + 1)
      fail($sformatf("bench late for conversion %0d (now %0d)", number, u_adc_a.conversions - 1));
    while (u_adc_a.conversions <= number) begin
      @(posedge adc_a_cnv);
      #1.0;
    end
  endtask

  task automatic wait_frame_start();
    wait_conversion(((u_adc_a.conversions + 3) / 4) * 4);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS.ready never set");
  endtask

  task automatic wait_irq(longint limit_cycles, output realtime seen);
    longint start;
    start = cycle;
    while (irq !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("irq did not rise");
        seen = $realtime;
        return;
      end
    end
    seen = $realtime;
  endtask

  // halting opens the context window within 300 cycles
  task automatic set_control(logic [31:0] value);
    reg_write(REG_CONTROL, value);
    if (value[1:0] != 2'b11)
      wait_cycles(300);
  endtask

  task automatic chip_reset(realtime low_time);
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    u_spi.cs_high_since = $realtime;
  endtask

  // first access 100 ns after the release, then the reset values that a run relies on
  task automatic start_chip(int skip_b = 0);
    #(2.0);
    u_adc_b.skip_pulses = skip_b;
    #(200.0);
    rst_n = 1'b1;
    u_spi.cs_high_since = $realtime;
    reg_expect(REG_STATUS, 32'h0, "STATUS in the first transaction after reset");
    reg_expect(REG_ID, CHIP_ID, "ID");
    wait_ready();
    reg_expect(REG_STATUS, 32'h1, "STATUS after initialization");
    reg_write(REG_CONTROL, 32'h13);
  endtask

  task automatic write_block(int address, int count);
    for (int index = 0; index < count; index++)
      reg_write(address + index, contexts[index]);
  endtask

  task automatic write_snapshot(int address);
    for (int index = 0; index < 1024; index++)
      reg_write(address + index, snapshot[index]);
  endtask

  task automatic read_result_slot(int slot, logic [9:0] seed, int epoch_index, int score, string what);
    reg_expect(slot == 0 ? REG_RESULT0_POS : REG_RESULT1_POS,
               {1'b1, 10'd0, seed, 11'(epoch_index)}, {what, " POS"});
    reg_expect(slot == 0 ? REG_RESULT0_SCORE : REG_RESULT1_SCORE, 32'(score), {what, " SCORE"});
    reg_expect(slot == 0 ? REG_RESULT0_POS : REG_RESULT1_POS,
               {1'b0, 10'd0, seed, 11'(epoch_index)}, {what, " POS after the SCORE read"});
  endtask

  function automatic int modulo(int value);
    return ((value % HALF_CHIPS) + HALF_CHIPS) % HALF_CHIPS;
  endfunction

  // a write whose 48th edge lands about 27 cycles after the convert edge of `conversion`
  task automatic write_after_conversion(int address, logic [31:0] data, int conversion);
    wait_conversion(conversion - 3);
    reg_write(address, data);
  endtask

  // spi: register map, reset values, W1C, unmapped addresses and framing

  task automatic test_spi();
    logic [31:0] data;
    logic [31:0] value;
    int          index;
    int          unmapped [10];

    unmapped = '{'h0014, 'h001F, 'h0100, 'h0803, 'h0FFF, 'h1100, 'h1FFF, 'h2400, 'h3FFF, 'h4800};
    start_chip();

    // reset values
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    reg_expect(REG_CONTROL, 32'h13, "CONTROL");
    reg_expect(REG_TONE_WORD_A, 32'h0, "TONE_WORD_A reset");
    reg_expect(REG_TONE_WORD_B, 32'h0, "TONE_WORD_B reset");
    reg_expect(REG_FE_SHIFT, 32'h88, "FE_SHIFT reset");
    reg_expect(REG_LOOP_GAINS, 32'h1884, "LOOP_GAINS reset");
    reg_expect(REG_CHAN_START_A, 32'h0, "CHAN_START_A reset");
    reg_expect(REG_CHAN_START_B, 32'h0, "CHAN_START_B reset");
    reg_expect(REG_CHAN_STOP, 32'h0, "CHAN_STOP reset");
    reg_expect(REG_SEARCH, 32'h0, "SEARCH reset");
    reg_expect(REG_RESULT0_POS, 32'h0, "RESULT0_POS reset");
    reg_expect(REG_RESULT0_SCORE, 32'h0, "RESULT0_SCORE reset");
    reg_expect(REG_RESULT1_POS, 32'h0, "RESULT1_POS reset");
    reg_expect(REG_RESULT1_SCORE, 32'h0, "RESULT1_SCORE reset");
    reg_expect(REG_TONE_OFFSET, 32'h0, "TONE_OFFSET reset");
    reg_expect(REG_SNAP_INDEX, 32'h0, "SNAP_INDEX reset");
    reg_read(REG_SAMPLE_INDEX, data);
    if (data[31:27] != 0 || data[15:11] != 0 || data[10:0] >= HALF_CHIPS || data[26:16] >= HALF_CHIPS
        || modulo(int'(data[10:0]) - int'(data[26:16])) > 1)
      fail($sformatf("SAMPLE_INDEX %08x", data));
    reg_expect(WINDOW_RESULTS, 32'h0, "results word 0 after init");
    reg_expect(WINDOW_RESULTS + 'hFF, 32'h0, "results word 255 after init");
    reg_expect(WINDOW_CONTEXT_A, 32'h0, "context window A while the lane runs");
    reg_expect(WINDOW_CONTEXT_B + 'h1FF, 32'h0, "context window B while the lane runs");

    // read and write fields
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE fields");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1F, "CONTROL fields");
    reg_write(REG_CONTROL, 32'h13);
    reg_write(REG_TONE_WORD_A, 32'hA5A5_5A5A);
    reg_write(REG_TONE_WORD_B, 32'h5A5A_A5A5);
    reg_expect(REG_TONE_WORD_A, 32'hA5A5_5A5A, "TONE_WORD_A");
    reg_expect(REG_TONE_WORD_B, 32'h5A5A_A5A5, "TONE_WORD_B");
    reg_write(REG_FE_SHIFT, 32'hFFFF_FFFF);
    reg_expect(REG_FE_SHIFT, 32'hFF, "FE_SHIFT fields");
    reg_write(REG_FE_SHIFT, 32'h88);
    reg_write(REG_LOOP_GAINS, 32'hFFFF_FFFF);
    reg_expect(REG_LOOP_GAINS, 32'h3FFF, "LOOP_GAINS fields");
    reg_write(REG_LOOP_GAINS, 32'h1884);
    reg_write(REG_CHAN_START_A, 32'h7FFF_FFFF);
    reg_write(REG_CHAN_START_B, 32'h7FFF_FFFF);
    reg_expect(REG_CHAN_START_A, 32'h07FF_FFFF, "CHAN_START_A fields");
    reg_expect(REG_CHAN_START_B, 32'h07FF_FFFF, "CHAN_START_B fields");
    reg_write(REG_SEARCH, 32'h7FFF_FFFF);
    reg_expect(REG_SEARCH, 32'h0303_FFFF, "SEARCH fields");
    reg_write(REG_CHAN_STOP, 32'h7FFF_FFFF);
    reg_expect(REG_CHAN_STOP, 32'h0, "CHAN_STOP reads 0");

    // read-only registers
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_RESULT0_POS, 32'hFFFF_FFFF);
    reg_write(REG_RESULT1_SCORE, 32'hFFFF_FFFF);
    reg_write(REG_TONE_OFFSET, 32'hFFFF_FFFF);
    reg_write(REG_SNAP_INDEX, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, CHIP_ID, "ID after a write");
    reg_expect(REG_RESULT0_POS, 32'h0, "RESULT0_POS after a write");
    reg_expect(REG_RESULT1_SCORE, 32'h0, "RESULT1_SCORE after a write");
    reg_expect(REG_TONE_OFFSET, 32'h0, "TONE_OFFSET after a write");
    reg_expect(REG_SNAP_INDEX, 32'h0, "SNAP_INDEX after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing ones");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");

    // unmapped addresses
    for (index = 0; index < 10; index++) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, $sformatf("unmapped %04x", unmapped[index]));
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    reg_expect(REG_CONTROL, 32'h13, "CONTROL after unmapped writes");
    reg_expect(REG_FE_SHIFT, 32'h88, "FE_SHIFT after unmapped writes");

    // W1C, with a rejected search as the event
    reg_write(REG_SEARCH, 32'h8000_0005);
    reg_expect(REG_STATUS, 32'h9, "search_rejected after code_count 0");
    reg_expect(REG_SEARCH, 32'h0000_0005, "SEARCH fields of the rejected command");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h9, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    reg_expect(REG_STATUS, 32'h9, "STATUS after writing 1 to other bits");
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, 32'h1, "STATUS after W1C");

    // back-to-back commands at the minimum gap
    reg_write(REG_TONE_WORD_A, 32'h1111_1111);
    reg_write(REG_TONE_WORD_B, 32'h2222_2222);
    reg_write(REG_LOOP_GAINS, 32'h0A5A);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_expect(REG_TONE_WORD_A, 32'h1111_1111, "back-to-back TONE_WORD_A");
    reg_expect(REG_TONE_WORD_B, 32'h2222_2222, "back-to-back TONE_WORD_B");
    reg_expect(REG_LOOP_GAINS, 32'h0A5A, "back-to-back LOOP_GAINS");
    reg_expect(REG_IRQ_ENABLE, 32'h5, "back-to-back IRQ_ENABLE");
    for (index = 0; index < 8; index++) begin
      value = 32'h9E37_79B9 * (index + 1);
      reg_write(REG_TONE_WORD_A, value);
      reg_expect(REG_TONE_WORD_A, value, "write then read at the minimum gap");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_LOOP_GAINS, 32'h1884);

    // CS_N raised at the earliest time, at every phase of the core clock
    for (index = 0; index < 16; index++) begin
      #(150.0);
      @(posedge clk);
      #(period * index / 16.0);
      value = 32'h0BAD_0000 + index * 32'h0101;
      reg_write(REG_TONE_WORD_B, value);
      reg_expect(REG_TONE_WORD_B, value, $sformatf("write at clock phase %0d/16", index));
      #(150.0);
      @(posedge clk);
      #(period * index / 16.0);
      reg_write(REG_SEARCH, 32'h8000_0000 | index);
      reg_expect(REG_STATUS, 32'h9, $sformatf("rejected search at clock phase %0d/16", index));
      reg_write(REG_STATUS, 32'h8);
    end

    // writes aborted after every bit count
    value = 32'h1357_9BDF;
    reg_write(REG_TONE_WORD_A, value);
    for (index = 1; index <= 47; index++) begin
      u_spi.transfer({1'b0, 15'(REG_TONE_WORD_A)}, ~value, index, data);
      if (index % 4 == 0) begin
        value = value + 32'h0102_0304;
        reg_write(REG_TONE_WORD_A, value);
      end
      reg_expect(REG_TONE_WORD_A, value, $sformatf("TONE_WORD_A after a write aborted at edge %0d", index));
    end
    for (index = 40; index <= 47; index++)
      u_spi.transfer({1'b0, 15'(REG_SEARCH)}, 32'h8000_0000, index, data);
    reg_expect(REG_STATUS, 32'h1, "no search command from aborted writes");

    // reads aborted at any edge, and extra edges
    for (index = 1; index <= 55; index += 3) begin
      u_spi.transfer({1'b1, 15'(REG_TONE_WORD_A)}, 32'h0, index, data);
      reg_expect(REG_ID, CHIP_ID, $sformatf("ID after a read aborted at edge %0d", index));
    end
    u_spi.transfer({1'b0, 15'(REG_TONE_WORD_B)}, 32'hC0DE_F00D, 53, data);
    reg_expect(REG_TONE_WORD_B, 32'hC0DE_F00D, "write with 53 edges");
    u_spi.transfer({1'b1, 15'(REG_ID)}, 32'h0, 61, data);
    check("read with 61 edges", data, CHIP_ID);
    u_spi.transfer({1'b0, 15'(REG_TONE_WORD_B)}, 32'h0BEE_F00D, 70, data);
    u_spi.transfer({1'b1, 15'(REG_TONE_WORD_B)}, 32'h0, 70, data);
    check("write and read with 70 edges", data, 32'h0BEE_F00D);

    // slow clock
    u_spi.half_period = 500.0;
    reg_write(REG_TONE_WORD_B, 32'h0F0F_1234);
    reg_expect(REG_TONE_WORD_B, 32'h0F0F_1234, "slow SCLK");
    u_spi.half_period = 20.0;

    // channel start and stop requests
    reg_write(REG_CHAN_START_A, 32'h8000_0000 | (2046 << 16) | (5 << 6) | 3);
    reg_expect(REG_CHAN_START_A, (2046 << 16) | (5 << 6) | 3, "start with epoch_index 2046 not pending");
    reg_expect(REG_STATUS, 32'h1, "no start pending for epoch_index 2046");
    reg_read(REG_SAMPLE_INDEX, data);
    value = 32'h8000_0000 | (modulo(int'(data[10:0]) + 1000) << 16) | (10'h2A7 << 6) | 9;
    reg_write(REG_CHAN_START_A, value);
    reg_expect(REG_CHAN_START_A, value, "pending start");
    reg_write(REG_CHAN_START_A, 32'h8007_0041);
    reg_expect(REG_CHAN_START_A, value, "second start while one is pending");
    reg_expect(REG_STATUS, 32'h101, "start_pending_a");
    set_control(32'h12);
    reg_write(REG_CHAN_STOP, 32'h8000_0009);
    reg_write(REG_CHAN_STOP, 32'h8000_004A);
    reg_expect(REG_STATUS, 32'h501, "stop pending while lane A is halted");
    reg_write(REG_CONTROL, 32'h13);
    wait_cycles(600);
    reg_expect(REG_STATUS, 32'h101, "stop done once the lane runs");
  endtask

  // spi_test_mode: a read of ID with clk as the shift clock

  // With test_mode high the SPI slave runs from clk and CS_N no longer sets the start flag, so the first rising
  // clk edge after the release takes header bit 15 and one transaction follows, with CS_N left high. The clock
  // is slowed to 80 ns so that MISO, valid 20 ns after its rising edge, can be seen to hold across the falling
  // edge.
  localparam realtime SHIFT_PERIOD = 80.0;

  task automatic test_spi_test_mode();
    logic [15:0] header;
    logic [31:0] data;
    logic        before_fall;
    realtime     functional_period;

    header = {1'b1, 15'(REG_ID)};
    data = '0;
    functional_period = period;

    // test_mode is raised again after the start-up pulse has lowered it at 2 ns
    #(5.0);
    test_mode = 1'b1;
    period = SHIFT_PERIOD;
    #(200.0);
    @(negedge clk);
    #(period / 4.0);
    u_spi.mosi = header[15];
    rst_n = 1'b1;

    // host side of the read, sampling 1 ns ahead of each clk edge
    for (int edge_number = 1; edge_number <= 60; edge_number++) begin
      @(posedge clk);
      #(period / 2.0 - 1.0);
      before_fall = spi_miso;
      @(negedge clk);
      #(2.0);
      u_spi.mosi = edge_number < 16 ? header[15 - edge_number] : 1'b0;
      #(period / 2.0 - 3.0);

      if (spi_miso !== before_fall)
        fail($sformatf("test mode: MISO changed from %b to %b after the falling clk edge that follows edge %0d",
                       before_fall, spi_miso, edge_number));
      if (edge_number >= 24 && edge_number < 56)
        data = {data[30:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("test mode: MISO high before edge %0d", edge_number + 1));
    end
    check("ID read with test_mode high", data, CHIP_ID);

    // back to operation through a reset
    rst_n = 1'b0;
    u_spi.mosi = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    period = functional_period;
    start_chip();
  endtask

  // buffer: data clock stopped, stretched, overdriven and resumed late

  localparam int LATE_START_FRAMES = 128;
  localparam int unsigned LATE_START_SEED = 2;

  task automatic test_buffer();
    logic [31:0] data;
    logic [31:0] last_index;
    int          consumed_frame;
    int          delta_a;
    int          delta_b;
    realtime     jitter_a;
    realtime     jitter_b;

    start_chip();
    u_adc_a.source = 2;
    u_adc_b.source = 2;
    reg_write(REG_CONTROL, 32'h03);
    u_monitor.alarm_allowed = 1'b1;

    // a stretched period loses nothing
    wait_conversion(u_adc_a.conversions + 1);
    u_adc_a.dclk_delay = 250.0;
    wait_conversion(u_adc_a.conversions);
    #(300.0);
    u_adc_a.dclk_delay = 30.0;
    wait_cycles(2048);
    reg_expect(REG_STATUS, 32'h1, "no flag after a stretched data clock period");

    // port A underflow, port B overflow
    u_adc_a.skip_pulses = 8;
    u_adc_b.extra_pulses = 8;
    wait_cycles(1600);
    reg_expect(REG_STATUS, 32'h41 | 32'h20, "unf_a and ovf_b");
    if (alarm !== 1'b0)
      fail("alarm high with alarm_enable 0");
    reg_read(REG_SAMPLE_INDEX, data);
    if (!(modulo(int'(data[26:16]) - int'(data[10:0])) inside {1, 2}))
      fail($sformatf("SAMPLE_INDEX %08x: port A should trail by the two no-sample sweeps", data));

    reg_write(REG_CONTROL, 32'h13);
    wait_cycles(12);
    if (alarm !== 1'b1)
      fail("alarm low with a flag and alarm_enable");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h61, "flags after writing 0");
    reg_write(REG_STATUS, 32'h20);
    reg_expect(REG_STATUS, 32'h41, "ovf_b after clearing unf_a");
    wait_cycles(12);
    if (alarm !== 1'b1)
      fail("alarm low while ovf_b is set");
    reg_write(REG_STATUS, 32'h40);
    wait_cycles(12);
    if (alarm !== 1'b0)
      fail("alarm high after the flags were cleared");
    reg_expect(REG_STATUS, 32'h1, "flags cleared");

    // port A overflow, port B underflow, cleared together
    u_adc_a.extra_pulses = 8;
    u_adc_b.skip_pulses = 8;
    wait_cycles(1600);
    reg_expect(REG_STATUS, 32'h91, "ovf_a and unf_b");
    if (alarm !== 1'b1)
      fail("alarm low with ovf_a and unf_b");
    reg_write(REG_CONTROL, 32'h03);
    wait_cycles(12);
    if (alarm !== 1'b0)
      fail("alarm high after alarm_enable was cleared");
    reg_write(REG_CONTROL, 32'h13);
    wait_cycles(12);
    if (alarm !== 1'b1)
      fail("alarm low after alarm_enable was set again");
    reg_write(REG_STATUS, 32'hF0);
    wait_cycles(12);
    if (alarm !== 1'b0)
      fail("alarm high after clearing every flag");
    reg_expect(REG_STATUS, 32'h1, "every flag cleared");
    reg_read(REG_SAMPLE_INDEX, data);
    if (!(modulo(int'(data[26:16]) - int'(data[10:0])) inside {0, 1}))
      fail($sformatf("SAMPLE_INDEX %08x: port B with a full buffer should have missed one sweep", data));
    u_monitor.alarm_allowed = 1'b0;

    // late start on both ports with one cycle of jitter
    // The data clocks resume two conversions after the release, with edges that end every group next to
    // the lane's read cycle. A buffer that reads before it is primed takes the first group at once and then
    // drops the first group that jitter moves past its read, so the port falls back by one sample. The index
    // is read every two frames from the release on, because the drop can come within a few frames.
    jitter_a = u_adc_a.jitter_fixed;
    jitter_b = u_adc_b.jitter_fixed;
    rst_n = 1'b0;
    u_adc_a.first_edge = 2;
    u_adc_a.dclk_delay = 281.0;
    u_adc_a.jitter_fixed = period;
    u_adc_a.jitter_state = LATE_START_SEED;
    u_adc_b.first_edge = 2;
    u_adc_b.dclk_delay = 296.0;
    u_adc_b.jitter_fixed = period;
    u_adc_b.jitter_state = ~LATE_START_SEED;
    #(202.0);
    rst_n = 1'b1;
    u_spi.cs_high_since = $realtime;

    consumed_frame = -1;
    for (int frame = 1; frame <= LATE_START_FRAMES + 1; frame += 2) begin
      wait_conversion(4 * frame);
      reg_read(REG_SAMPLE_INDEX, data);
      if (consumed_frame >= 0) begin
        delta_a = modulo(int'(data[10:0]) - int'(last_index[10:0]));
        delta_b = modulo(int'(data[26:16]) - int'(last_index[26:16]));
        if (delta_a != 2 || delta_b != 2)
          fail($sformatf("late start: SAMPLE_INDEX %08x in frame %0d, %08x in frame %0d, A and B advanced %0d and %0d",
                         last_index, frame - 2, data, frame, delta_a, delta_b));
      end else if (data != 32'h0) begin
        consumed_frame = frame;
      end
      last_index = data;
    end
    if (consumed_frame < 0 || consumed_frame > 8)
      fail($sformatf("late start: no sample consumed by frame %0d", consumed_frame < 0 ? LATE_START_FRAMES : 8));
    reg_expect(REG_STATUS, 32'h1, "no flag after a late start with jitter");

    u_adc_a.first_edge = 0;
    u_adc_a.dclk_delay = 30.0;
    u_adc_a.jitter_fixed = jitter_a;
    u_adc_b.first_edge = 0;
    u_adc_b.dclk_delay = 30.0;
    u_adc_b.jitter_fixed = jitter_b;
  endtask

  // resets

  task automatic random_traffic();
    logic [31:0] value;
    value = $urandom;
    reg_write(REG_TONE_WORD_A, $urandom);
    reg_write(REG_FE_SHIFT, $urandom);
    reg_write(REG_LOOP_GAINS, $urandom);
    reg_write(REG_CONTROL, 32'h13 | (value & 32'hC));
    if (value[4])
      reg_write(REG_SEARCH, 32'h8000_0000 | (value[5] << 25) | (value[6] << 24) | (2 << 10) | value[15:8]);
    if (value[7])
      reg_write(REG_CHAN_START_B, 32'h8000_0000 | (value[27:17] % 2046) << 16 | 32'h155 << 6 | value[21:16]);
  endtask

  task automatic check_after_reset(string what, bit full);
    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS in the first transaction after reset"});
    reg_expect(REG_ID, CHIP_ID, {what, ": ID"});
    wait_ready();
    reg_expect(REG_STATUS, 32'h1, {what, ": STATUS"});
    reg_expect(REG_CONTROL, 32'h3, {what, ": CONTROL"});
    reg_expect(REG_TONE_WORD_A, 32'h0, {what, ": TONE_WORD_A"});
    reg_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    if (full) begin
      reg_expect(REG_FE_SHIFT, 32'h88, {what, ": FE_SHIFT"});
      reg_expect(REG_LOOP_GAINS, 32'h1884, {what, ": LOOP_GAINS"});
      reg_expect(REG_SEARCH, 32'h0, {what, ": SEARCH"});
      reg_expect(REG_CHAN_START_B, 32'h0, {what, ": CHAN_START_B"});
      reg_expect(REG_RESULT0_POS, 32'h0, {what, ": RESULT0_POS"});
      reg_expect(REG_SNAP_INDEX, 32'h0, {what, ": SNAP_INDEX"});
    end

    check_sample_flow(what);
    reg_write(REG_CONTROL, 32'h13);
  endtask

  // the sample path runs, one sample per frame on each port
  task automatic check_sample_flow(string what);
    logic [31:0] first;
    logic [31:0] second;
    int          delta_a;
    int          delta_b;

    reg_read(REG_SAMPLE_INDEX, first);
    wait_cycles(8 * 256);
    reg_read(REG_SAMPLE_INDEX, second);
    delta_a = modulo(int'(second[10:0]) - int'(first[10:0]));
    delta_b = modulo(int'(second[26:16]) - int'(first[26:16]));
    if (delta_a < 7 || delta_a > 9 || delta_b < 7 || delta_b > 9)
      fail($sformatf("%s: SAMPLE_INDEX %08x then %08x over 8 frames", what, first, second));
  endtask

  task automatic reset_in_transfer(int reset_edge, bit read);
    logic [31:0] data;
    int          edges;

    random_traffic();
    #(150.0);
    edges = read ? 56 : 48;
    if (reset_edge + 3 < edges)
      edges = reset_edge + 3;
    fork
      u_spi.transfer({read, 15'(read ? REG_ID : REG_TONE_WORD_A)}, 32'hFEED_BEEF, edges, data);
      begin
        #(20.0 + (reset_edge - 1) * 40.0 + 5.0);
        rst_n = 1'b0;
      end
    join
    #(100.0);
    rst_n = 1'b1;
    u_spi.cs_high_since = $realtime;
    check_after_reset($sformatf("reset at SPI edge %0d of a %s", reset_edge, read ? "read" : "write"), reset_edge % 8 == 1);
  endtask

  task automatic test_resets();
    int reset_edges [12];
    logic [31:0] data;

    reset_edges = '{1, 8, 15, 16, 17, 20, 24, 25, 40, 47, 48, 56};
    u_adc_a.source = 2;
    u_adc_b.source = 2;
    u_adc_b.dclk_delay = 210.0;
    start_chip();
    check_sample_flow("power-on");

    // reset at every phase of an SPI transfer
    foreach (reset_edges[index])
      reset_in_transfer(reset_edges[index], reset_edges[index] > 16 && index % 2 == 1);

    // reset at every cycle of the ADC crossing, minimum length
    for (int offset = 0; offset < 14; offset++) begin
      random_traffic();
      @(posedge adc_a_dclk);
      #(offset * period);
      chip_reset(100.0);
      check_after_reset($sformatf("reset %0d cycles after a data clock edge", offset), offset == 0);
    end

    // reset during a search and a capture, an SPI read and a crossing together
    reg_write(REG_SEARCH, 32'h8000_0000 | (1 << 24) | (2 << 10) | 10'h033);
    wait_cycles(3000);
    reg_expect(REG_STATUS, 32'h3, "search running");
    @(posedge adc_b_dclk);
    #(2.0 * period);
    fork
      u_spi.transfer({1'b1, 15'(REG_STATUS)}, 32'h0, 21, data);
      begin
        #(20.0 + 19 * 40.0 + 5.0);
        chip_reset(100.0);
      end
    join
    u_spi.cs_high_since = $realtime;
    check_after_reset("reset during a search, a read and a crossing", 1'b1);
    reg_write(REG_SEARCH, 32'h8000_0000 | (1 << 25) | (1 << 10) | 10'h033);
    wait_cycles(5000);
    reg_expect(REG_STATUS, 32'h7, "capture running");
    chip_reset(100.0);
    check_after_reset("reset during a capture", 1'b1);

    // the ADC domains alone in reset while their data clocks stay off
    rst_n = 1'b0;
    #(100.0);
    u_adc_a.skip_pulses = 24;
    u_adc_b.skip_pulses = 24;
    rst_n = 1'b1;
    u_spi.cs_high_since = $realtime;
    reg_expect(REG_STATUS, 32'h0, "STATUS in the first transaction, data clocks off");
    wait_ready();
    reg_expect(REG_SAMPLE_INDEX, 32'h0, "no sample without a data clock");
    reg_expect(REG_STATUS, 32'h1, "no flag without a data clock");
    wait_conversion(48);
    check_sample_flow("data clocks resumed");
  endtask

  // epoch_all: every channel of both ports at its epoch in one sweep

  task automatic test_epoch_all();
    logic [31:0] data;
    logic [31:0] early;
    logic [31:0] control;
    int          results_base;
    int          halves_base;
    int          started_base;
    int          visits;
    int          window;
    int          epoch;
    int          stop_channel;
    int          start_channel;
    int          burst [6];
    int          sampled [4];

    $readmemh({CASES, "epoch_contexts.hex"}, contexts);
    $readmemh({CASES, "epoch_expect.hex"}, expect_words);
    control = expect_words[1];
    stop_channel = expect_words[3];
    start_channel = expect_words[4] - 64;
    results_base = 8;
    halves_base = results_base + 256;
    started_base = halves_base + 16 * 512;
    burst = '{1, 49, 48, 129, 177, 255};
    sampled = '{0, 1, 5, 13};

    start_chip();
    set_control(32'h10);
    reg_write(REG_LOOP_GAINS, expect_words[0]);
    write_block(WINDOW_CONTEXT_A, 1024);
    for (int index = 0; index < 1024; index += 173)
      reg_expect(WINDOW_CONTEXT_A + index, contexts[index], "context window read back");

    // run from a frame start so that the second read falls in the epoch sweep
    wait_frame_start();
    wait_cycles(47);
    reg_write(REG_CONTROL, control);
    foreach (burst[index]) begin
      reg_read(WINDOW_RESULTS + burst[index], data);
      if (data !== 32'h0 && data !== expect_words[results_base + burst[index]])
        fail($sformatf("results word %0d read during the epoch sweep: %08x, expected 0 or %08x",
                       burst[index], data, expect_words[results_base + burst[index]]));
    end
    set_control(control & ~32'h3);

    reg_expect(REG_TONE_OFFSET, expect_words[2], "tone offsets after the epoch sweep");
    for (int index = 0; index < 256; index++)
      reg_expect(WINDOW_RESULTS + index, expect_words[results_base + index], $sformatf("results word %0d", index));

    for (int port = 0; port < 2; port++) begin
      window = port ? WINDOW_CONTEXT_B : WINDOW_CONTEXT_A;
      reg_read(window + 1, early);
      reg_read(window + 3, data);
      visits = 0;
      for (int count = 16; count >= 1; count--)
        if (early === expect_words[halves_base + (count - 1) * 512 + port * 256]
            && data === expect_words[halves_base + (count - 1) * 512 + port * 256 + 1])
          visits = count;
      if (visits == 0) begin
        fail($sformatf("lane %0d: channel 0 E and P words %08x %08x match no visit count", port, early, data));
        visits = 1;
      end
      for (int address = 0; address < 256; address++)
        reg_expect(window + 2 * address + 1, expect_words[halves_base + (visits - 1) * 512 + port * 256 + address],
                   $sformatf("lane %0d context word %0d (channel %0d) [63:32] after %0d visits", port, address,
                             address / 4, visits));
      foreach (sampled[index])
        for (int word = 0; word < 4; word++)
          reg_expect(window + 8 * sampled[index] + 2 * word,
                     sampled[index] == 13 ? contexts[port * 512 + 8 * sampled[index] + 2 * word] : 32'h0,
                     $sformatf("lane %0d channel %0d word %0d [31:0]", port, sampled[index], word));
    end

    // a stop and a start requested while halted
    reg_read(REG_SAMPLE_INDEX, data);
    epoch = modulo(int'(data[26:16]) + 16);
    reg_write(REG_CHAN_STOP, 32'h8000_0000 | stop_channel);
    reg_write(REG_CHAN_START_B, 32'h8000_0000 | (epoch << 16) | (expect_words[5] << 6) | start_channel);
    reg_write(REG_CHAN_STOP, 32'h8000_0040 | (start_channel ^ 1));
    reg_write(REG_CHAN_START_B, 32'h8000_0000 | (epoch << 16) | (10'h3C1 << 6) | (start_channel ^ 2));
    reg_expect(REG_STATUS, 32'h601, "start and stop pending while halted");
    reg_expect(REG_CHAN_START_B, 32'h8000_0000 | (epoch << 16) | (expect_words[5] << 6) | start_channel,
               "second start while one is pending");
    reg_write(REG_CONTROL, control);
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_STATUS, data);
      if (data[10:8] == 3'b000)
        break;
    end
    check("STATUS after the start and the stop", data, 32'h1);
    set_control(control & ~32'h3);
    for (int half = 0; half < 8; half++)
      reg_expect(WINDOW_CONTEXT_A + 8 * stop_channel + half, 32'h0, $sformatf("stopped channel, half word %0d", half));
    reg_read(WINDOW_CONTEXT_B + 8 * start_channel + 1, early);
    reg_read(WINDOW_CONTEXT_B + 8 * start_channel + 3, data);
    visits = 0;
    for (int count = 16; count >= 1; count--)
      if (early === expect_words[started_base + (count - 1) * 8 + 1] && data === expect_words[started_base + (count - 1) * 8 + 3])
        visits = count;
    if (visits == 0) begin
      fail($sformatf("started channel P word %08x matches no visit count", data));
      visits = 1;
    end
    for (int half = 0; half < 8; half++)
      reg_expect(WINDOW_CONTEXT_B + 8 * start_channel + half, expect_words[started_base + (visits - 1) * 8 + half],
                 $sformatf("started channel, half word %0d after %0d visits", half, visits));
    reg_read(WINDOW_CONTEXT_B + 8 * (start_channel ^ 1) + 1, data);
    if (data[26] !== 1'b1)
      fail($sformatf("lane B channel %0d stopped by a CHAN_STOP written while another was pending", start_channel ^ 1));
    reg_read(WINDOW_CONTEXT_B + 8 * (start_channel ^ 2) + 1, data);
    if (data[25:16] == 10'h3C1)
      fail($sformatf("lane B channel %0d started by a CHAN_START written while another was pending", start_channel ^ 2));
    reg_expect(WINDOW_RESULTS + expect_words[7], 32'h0, "status word of the stopped channel");
    reg_expect(WINDOW_RESULTS + expect_words[6], 32'h0, "ID word of the started channel");
    reg_expect(WINDOW_RESULTS + expect_words[6] + 1, expect_words[results_base + expect_words[6] + 1],
               "status word of the started channel");
    reg_write(REG_CONTROL, control);

    // the memories keep their contents through a reset, so only the initialization clears them
    wait_cycles(600);
    chip_reset(100.0);
    wait_ready();
    set_control(32'h10);
    for (int index = 1; index < 1024; index += 37)
      reg_expect(WINDOW_CONTEXT_A + index, 32'h0, $sformatf("context window %04x after a reset", WINDOW_CONTEXT_A + index));
    for (int index = 0; index < 256; index += 15)
      reg_expect(WINDOW_RESULTS + index, 32'h0, $sformatf("results word %0d after a reset", index));
    reg_write(REG_CONTROL, 32'h13);
  endtask

  // searches on a preloaded snapshot, timed from the end of the command

  task automatic timed_search(logic [31:0] command, output longint cycles, input int idle_read = -1);
    realtime seen;
    realtime written;
    logic [31:0] data;
    #(200.0);
    @(posedge clk);
    #(1.0);
    reg_write(REG_SEARCH, command);
    written = u_spi.last_rise;
    if (idle_read >= 0)
      reg_read(idle_read, data);
    wait_irq(4 * SEARCH_CYCLES, seen);
    cycles = longint'((seen - written) / period + 0.5);
  endtask

  task automatic clear_irq(logic [31:0] bits);
    reg_write(REG_IRQ_STATUS, bits);
    wait_cycles(16);
    if (irq !== 1'b0)
      fail("irq still high after W1C");
  endtask

  task automatic test_workload();
    logic [31:0] data;
    logic [9:0]  seed;
    longint      one_code;
    longint      two_codes;

    $readmemh({CASES, "workload_contexts.hex"}, contexts);
    $readmemh({CASES, "workload_snapshot.hex"}, snapshot);
    $readmemh({CASES, "workload_expect.hex"}, expect_words);
    u_adc_a.load_stream({CASES, "adc_stream.hex"}, 18432);
    u_adc_b.load_stream({CASES, "adc_stream.hex"}, 18432);
    u_adc_a.source = 1;
    u_adc_b.source = 1;
    seed = expect_words[1];

    start_chip();
    reg_write(REG_FE_SHIFT, 32'hFF);
    set_control(32'h10);
    write_snapshot(WINDOW_SNAPSHOT_B);
    write_block(WINDOW_CONTEXT_A, 1024);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    u_monitor.irq_allowed = 1'b1;
    reg_write(REG_CONTROL, 32'h13);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));

    timed_search(32'h8000_0000 | (1 << 24) | (1 << 10) | seed, one_code);
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after one code");
    reg_write(REG_STATUS, 32'h7);
    reg_write(REG_FE_SHIFT, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after writes of ones to other registers");
    reg_expect(REG_SNAP_INDEX, 32'h0, "SNAP_INDEX without a capture");
    read_result_slot(0, seed, modulo(-int'(expect_words[2])), expect_words[3], "one code, slot 0");
    reg_expect(REG_RESULT1_POS, 32'h0, "slot 1 unused by one code");
    clear_irq(32'h7);

    // a SCORE read as the last command before the new result must not free the slot that the result fills
    timed_search(32'h8000_0000 | (1 << 24) | (2 << 10) | seed, two_codes, REG_RESULT0_SCORE);
    $display("FIGURE search_cycles %0d", two_codes - one_code);
    if (two_codes - one_code != SEARCH_CYCLES)
      fail($sformatf("one more code took %0d cycles, expected %0d", two_codes - one_code, SEARCH_CYCLES));
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after two codes");
    read_result_slot(0, seed, modulo(-int'(expect_words[2])), expect_words[3], "two codes, slot 0");
    reg_expect(REG_RESULT1_POS, {1'b1, 10'd0, seed + 10'd1, 11'(modulo(-int'(expect_words[4])))}, "two codes, slot 1 POS");
    u_spi.transfer({1'b1, 15'(REG_RESULT1_SCORE)}, 32'h0, 20, data);
    reg_expect(REG_RESULT1_POS, {1'b0, 10'd0, seed + 10'd1, 11'(modulo(-int'(expect_words[4])))},
               "slot 1 freed by a SCORE read aborted after edge 16");
    reg_expect(REG_RESULT1_SCORE, expect_words[5], "two codes, slot 1 SCORE");
    clear_irq(32'h7);

    for (int index = 0; index < 256; index++)
      reg_expect(WINDOW_RESULTS + index, expect_words[6 + index], $sformatf("results word %0d", index));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  // search_slots: a code at every correlator slot, and a bit transition at mid-snapshot

  task automatic test_search_slots();
    realtime     seen;
    logic [31:0] command;
    int          codes;
    int          first_seed;

    $readmemh({CASES, "slots_snapshot.hex"}, snapshot);
    $readmemh({CASES, "slots_expect.hex"}, expect_words);
    if (expect_words[0] != NUM_CORRELATORS) begin
      fail($sformatf("cases were generated for %0d correlators, the package has %0d: run model/gen_cases.py",
                     expect_words[0], NUM_CORRELATORS));
      return;
    end
    first_seed = expect_words[1];
    codes = expect_words[2];

    start_chip();
    write_snapshot(WINDOW_SNAPSHOT_A);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    u_monitor.irq_allowed = 1'b1;
    command = 32'h8000_0000 | (codes << 10) | first_seed;
    reg_write(REG_SEARCH, command);
    reg_expect(REG_STATUS, 32'h3, "search_busy");
    reg_write(REG_SEARCH, 32'h8000_0000 | (1 << 24) | (1 << 10) | 5);
    reg_expect(REG_STATUS, 32'hB, "SEARCH written while busy is rejected");
    reg_expect(REG_SEARCH, command, "SEARCH while busy");
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, 32'h3, "search_rejected cleared");
    reg_expect(WINDOW_SNAPSHOT_A, 32'h0, "snapshot window during a search");
    reg_write(WINDOW_SNAPSHOT_A, ~snapshot[0]);

    for (int code = 0; code < codes; code++) begin
      wait_irq(2 * SEARCH_CYCLES, seen);
      reg_expect(REG_IRQ_STATUS, code == codes - 1 ? 32'h3 : 32'h1, $sformatf("IRQ_STATUS after code %0d", code));
      read_result_slot(code % 2, 10'(first_seed + code), modulo(-int'(expect_words[3 + 3 * code + 1])),
                       expect_words[3 + 3 * code + 2],
                       $sformatf("code %0d placed at h %0d", code, expect_words[3 + 3 * code]));
      clear_irq(32'h3);
    end
    reg_expect(REG_STATUS, 32'h1, "search finished");
    reg_expect(WINDOW_SNAPSHOT_A, snapshot[0], "snapshot write dropped during the search");
  endtask

  // capture and tracking on the model's ADC stream

  int stream_low;
  int stream_count;
  int stream_seeds;
  int stream_tone;
  int capture_base;
  int tracking_base;

  task automatic load_stream_cases();
    $readmemh({CASES, "stream_expect.hex"}, expect_words);
    u_adc_a.load_stream({CASES, "adc_stream.hex"}, 18432);
    u_adc_b.load_stream({CASES, "adc_stream.hex"}, 18432);
    u_adc_a.source = 1;
    u_adc_b.source = 1;
    u_adc_a.dclk_delay = 30.0;
    u_adc_b.dclk_delay = 30.0;
    u_adc_a.jitter = 5.0;
    u_adc_b.jitter = 5.0;
    stream_low = expect_words[1];
    stream_count = expect_words[2];
    stream_seeds = expect_words[9];
    stream_tone = expect_words[10];
    capture_base = 11 + 4 * 3 * (stream_count + 8);
    tracking_base = capture_base + 4 * stream_count * stream_seeds * 2;
  endtask

  function automatic logic [15:0] fingerprint(int residue, int segment, int index);
    return expect_words[11 + (residue * 3 + segment) * (stream_count + 8) + index][15:0];
  endfunction

  // finds the tone phase and the stream position of snapshot sample 0
  task automatic identify_stream(int port, int first_word_offset, int tone_conversion,
                                 output int residue, output int position, output int snap_index);
    logic [31:0] data;
    logic [15:0] samples [8];
    int          window;
    bit          match;

    window = port ? WINDOW_SNAPSHOT_B : WINDOW_SNAPSHOT_A;
    reg_read(REG_SNAP_INDEX, data);
    snap_index = data[10:0];
    if (data[16] != port[0] || data[31:17] != 0 || data[15:11] != 0)
      fail($sformatf("SNAP_INDEX %08x for a capture of port %0d", data, port));
    for (int half = 0; half < 4; half++) begin
      reg_read(window + half, data);
      samples[2 * half] = data[15:0];
      samples[2 * half + 1] = data[31:16];
    end

    residue = -1;
    position = 0;
    for (int candidate = 0; candidate < 4; candidate++)
      for (int index = 0; index < stream_count; index++) begin
        match = 1'b1;
        for (int sample = 0; sample < 8; sample++)
          if (samples[sample] !== fingerprint(candidate, 0, index + sample))
            match = 1'b0;
        if (match) begin
          if (residue >= 0)
            fail("snapshot matches the stream at two places");
          residue = candidate;
          position = stream_low + index;
        end
      end
    if (residue < 0) begin
      fail($sformatf("snapshot %04x %04x %04x %04x ... matches no position of the model stream",
                     samples[0], samples[1], samples[2], samples[3]));
      residue = 0;
      position = stream_low;
      return;
    end
    $display("capture of port %0d: stream position %0d, snap_index %0d, tone start residue %0d",
             port, position, snap_index, residue);
    // the write reaches the core 27 to 35 cycles after a convert edge, far from the sample strobe,
    // so the first sample with the new tone word is known exactly
    if (residue != tone_conversion % 4)
      fail($sformatf("tone word took effect at residue %0d, written after conversion %0d", residue, tone_conversion));
    if (modulo(position - first_word_offset) != snap_index)
      fail($sformatf("snap_index %0d for stream position %0d: consumed sample n is not group n", snap_index, position));

    // the rest of the snapshot continues the stream
    reg_read(window + 510, data);
    check("snapshot word 255 [31:0]", data, {fingerprint(residue, 1, position - stream_low + 1),
                                             fingerprint(residue, 1, position - stream_low)});
    reg_read(window + 1023, data);
    check("snapshot word 511 [63:32]", data, {fingerprint(residue, 2, position - stream_low + 7),
                                              fingerprint(residue, 2, position - stream_low + 6)});
  endtask

  task automatic test_capture();
    realtime seen;
    int      residue;
    int      position;
    int      snap_index;
    int      entry;
    int      main_seed;

    load_stream_cases();
    main_seed = expect_words[4];

    // port B's ADC domain stays in reset for four conversions after the core
    start_chip(4);
    write_after_conversion(REG_TONE_WORD_B, stream_tone, expect_words[5]);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    u_monitor.irq_allowed = 1'b1;
    write_after_conversion(REG_SEARCH, 32'h8000_0000 | (1 << 25) | (1 << 24) | (stream_seeds << 10) | (main_seed - 2),
                           expect_words[6]);
    reg_expect(REG_STATUS, 32'h7, "capture_busy and search_busy");
    reg_expect(WINDOW_SNAPSHOT_B, 32'h0, "snapshot window during a capture");
    wait_irq(600000 + stream_seeds * 2 * SEARCH_CYCLES, seen);
    reg_expect(REG_IRQ_STATUS, 32'h7, "code_done, search_done and overrun");
    reg_expect(REG_STATUS, 32'h1, "capture and search finished");

    identify_stream(1, 1, expect_words[5], residue, position, snap_index);
    entry = capture_base + 2 * stream_seeds * (residue * stream_count + position - stream_low);
    if (modulo(snap_index - int'(expect_words[entry + 4])) != modulo(snap_index + int'(expect_words[3]) - position))
      fail("model table and true phase differ");
    read_result_slot(0, 10'(main_seed), modulo(snap_index - int'(expect_words[entry + 4])), expect_words[entry + 5],
                     "main channel, third code");
    read_result_slot(1, 10'(main_seed - 1), modulo(snap_index - int'(expect_words[entry + 2])), expect_words[entry + 3],
                     "second channel, second code");
    clear_irq(32'h7);
  endtask

  task automatic test_tracking();
    logic [31:0] data;
    logic [31:0] early;
    realtime     seen;
    int          residue;
    int          position;
    int          snap_index;
    int          entry;
    int          main_seed;
    int          epoch_index;
    int          start;
    int          shift;
    int          visits;

    load_stream_cases();
    main_seed = expect_words[4];

    start_chip();
    write_after_conversion(REG_TONE_WORD_A, stream_tone, expect_words[5]);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    u_monitor.irq_allowed = 1'b1;
    write_after_conversion(REG_SEARCH, 32'h8000_0000 | (1 << 25) | (1 << 10) | main_seed, expect_words[6]);
    wait_irq(600000 + 2 * SEARCH_CYCLES, seen);
    reg_expect(REG_IRQ_STATUS, 32'h3, "code_done and search_done");
    clear_irq(32'h7);

    identify_stream(0, 0, expect_words[5], residue, position, snap_index);
    entry = capture_base + 2 * stream_seeds * (residue * stream_count + position - stream_low) + 4;
    reg_read(REG_RESULT0_POS, data);
    epoch_index = data[10:0];
    check("search result POS", data, {1'b1, 10'd0, 10'(main_seed), 11'(modulo(snap_index - int'(expect_words[entry])))});
    reg_expect(REG_RESULT0_SCORE, expect_words[entry + 1], "search result SCORE");

    // start at the next sample with the search's epoch_index
    start = position + modulo(epoch_index - snap_index);
    while (start <= (u_adc_a.conversions - 1) / 4 + 2)
      start += HALF_CHIPS;
    shift = start - int'(expect_words[3]) - HALF_CHIPS;
    if (shift < -2 || shift > 2) begin
      fail($sformatf("channel start at stream position %0d is outside the model's table", start));
      return;
    end
    reg_write(REG_CHAN_START_A, 32'h8000_0000 | (epoch_index << 16) | (main_seed << 6) | 7);
    reg_expect(REG_STATUS, 32'h101, "start pending");

    // the first epoch comes one code period after the start
    wait_conversion(1 + 4 * (start + HALF_CHIPS - 1) + 24);
    set_control(32'h12);
    reg_expect(REG_STATUS, 32'h1, "start done");
    entry = tracking_base + (residue * 5 + shift + 2) * 65;
    reg_expect(WINDOW_RESULTS + 15, expect_words[entry], "status word at the first epoch");
    reg_expect(WINDOW_RESULTS + 14, 32'h0, "ID word after the start");
    reg_read(WINDOW_CONTEXT_A + 2 * 28 + 1, early);
    reg_read(WINDOW_CONTEXT_A + 2 * 29 + 1, data);
    visits = 0;
    for (int count = 16; count >= 1; count--)
      if (early === expect_words[entry + 1 + (count - 1) * 4] && data === expect_words[entry + 1 + (count - 1) * 4 + 1])
        visits = count;
    if (visits == 0) begin
      fail($sformatf("tracked channel P word %08x matches no visit count after the epoch", data));
      visits = 1;
    end
    for (int word = 0; word < 4; word++)
      reg_expect(WINDOW_CONTEXT_A + 2 * (28 + word) + 1, expect_words[entry + 1 + (visits - 1) * 4 + word],
                 $sformatf("tracked channel word %0d [63:32], %0d visits after the epoch", word, visits));
    reg_write(REG_CONTROL, 32'h13);
  endtask

  // jitter_long: the capture, tracking and workload runs, then a long run of both lanes, with every data
  // clock edge moved by up to one core clock period on each port on its own

  localparam int CHECK_FRAMES = 1024;

  int      crossing_a [0:63];
  int      crossing_b [0:63];
  int      cycles_a;
  int      cycles_b;
  int      conversions_apart;
  int      conversions_counted;
  realtime convert_time;
  bit      count_crossings = 1'b0;

  // data clock edges by the core clock periods since their convert edge
  always @(posedge adc_a_cnv) begin
    if (count_crossings) begin
      conversions_counted++;
      if (cycles_a != cycles_b)
        conversions_apart++;
    end
    convert_time = $realtime;
  end

  always @(posedge adc_a_dclk) begin
    cycles_a = $rtoi(($realtime - convert_time) / period) % 64;
    if (count_crossings)
      crossing_a[cycles_a]++;
  end

  always @(posedge adc_b_dclk) begin
    cycles_b = $rtoi(($realtime - convert_time) / period) % 64;
    if (count_crossings)
      crossing_b[cycles_b]++;
  end

  function automatic int jitter_frames();
    int frames;
    frames = 1 << 23;
    void'($value$plusargs("jitter_frames=%d", frames));
    return (frames + CHECK_FRAMES - 1) / CHECK_FRAMES * CHECK_FRAMES;
  endfunction

  task automatic check_flags(string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    $display("%s: STATUS %08x at %0t", what, status, $realtime);
    if (status[7:4] != 4'h0)
      fail($sformatf("%s: buffer flags set, ovf_a %0d unf_a %0d ovf_b %0d unf_b %0d", what, status[4], status[5],
                     status[6], status[7]));
  endtask

  task automatic report_crossings(string port, int counts [0:63]);
    int    total;
    int    largest;
    string spread;

    total = 0;
    largest = 0;
    spread = "";
    foreach (counts[bin])
      if (counts[bin] > 0) begin
        total += counts[bin];
        spread = {spread, $sformatf(" %0d at %0d cycles", counts[bin], bin)};
        if (counts[bin] > largest)
          largest = counts[bin];
      end
    $display("port %s data clock edges:%s", port, spread);

    // the crossing must have moved by a cycle on a good share of the edges, or the run proves nothing
    if (total == 0 || largest > total * 0.9)
      fail($sformatf("port %s: %0d of %0d data clock edges in one core cycle", port, largest, total));
  endtask

  task automatic test_jitter_long();
    logic [31:0] last_index;
    logic [31:0] index;
    realtime     jitter;
    realtime     delay_a;
    realtime     delay_b;
    int          first_a;
    int          first_b;
    int unsigned seed;
    int          frames;
    int          conversion;
    int          delta_a;
    int          delta_b;

    jitter = period;
    delay_a = 30.0;
    delay_b = 30.0;
    first_a = 0;
    first_b = 0;
    seed = 1;
    void'($value$plusargs("jitter_ns=%f", jitter));
    void'($value$plusargs("adc_a_delay_ns=%f", delay_a));
    void'($value$plusargs("adc_a_first=%d", first_a));
    void'($value$plusargs("adc_b_delay_ns=%f", delay_b));
    void'($value$plusargs("adc_b_first=%d", first_b));
    void'($value$plusargs("jitter_seed=%d", seed));
    frames = jitter_frames();
    $display("jitter_long: %.2f ns of jitter on both data clocks, seed %0d, %0d frames", jitter, seed, frames);
    u_adc_a.jitter_fixed = jitter;
    u_adc_b.jitter_fixed = jitter;
    u_adc_a.jitter_state = seed;
    u_adc_b.jitter_state = ~seed;
    count_crossings = 1'b1;

    // the runs that compare with the model
    test_capture();
    check_flags("capture");
    rst_n = 1'b0;
    test_tracking();
    check_flags("tracking");
    rst_n = 1'b0;
    u_adc_a.dclk_delay = delay_a;
    u_adc_a.first_edge = first_a;
    u_adc_b.dclk_delay = delay_b;
    u_adc_b.first_edge = first_b;
    test_workload();
    check_flags("workload");

    // both lanes sweep the 128 channels on noise, one consumed sample per port and frame
    u_adc_a.source = 2;
    u_adc_b.source = 2;
    wait_frame_start();
    conversion = u_adc_a.conversions - 1;
    reg_read(REG_SAMPLE_INDEX, last_index);
    for (int frame = CHECK_FRAMES; frame <= frames; frame += CHECK_FRAMES) begin
      wait_conversion(conversion + 4 * frame);
      reg_read(REG_SAMPLE_INDEX, index);
      delta_a = modulo(int'(index[10:0]) - int'(last_index[10:0]));
      delta_b = modulo(int'(index[26:16]) - int'(last_index[26:16]));
      if (delta_a != CHECK_FRAMES % HALF_CHIPS || delta_b != CHECK_FRAMES % HALF_CHIPS)
        fail($sformatf("frame %0d: SAMPLE_INDEX %08x then %08x, ports A and B advanced %0d and %0d in %0d frames",
                       frame, last_index, index, delta_a, delta_b, CHECK_FRAMES));
      if (frame % (1024 * CHECK_FRAMES) == 0)
        $display("frame %0d of %0d at %0t: SAMPLE_INDEX %08x", frame, frames, $realtime, index);
      last_index = index;
    end

    check_flags($sformatf("after %0d frames", frames));
    count_crossings = 1'b0;
    report_crossings("A", crossing_a);
    report_crossings("B", crossing_b);
    $display("the ports crossed in different core cycles at %0d of %0d conversions", conversions_apart,
             conversions_counted);
    if (conversions_apart < conversions_counted / 10)
      fail("the two data clocks moved together");
  endtask

  initial begin
    realtime limit;

    #0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit = 4.0e6;
    case (test_name)
      "workload": limit = 12.0e6;
      "search_slots": limit = 2.0e6 + (NUM_CORRELATORS + 2) * SEARCH_CYCLES * 9.0;
      "epoch_all": limit = 8.0e6;
      "capture": limit = 9.0e6 + 3 * SEARCH_CYCLES * 9.0;
      "tracking": limit = 14.0e6;
      "jitter_long": limit = 40.0e6 + jitter_frames() * 256.0 * 9.0;
      default: limit = 4.0e6;
    endcase
    fork
      begin
        #(limit);
        $display("ERROR %0t: watchdog expired in run %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "spi": test_spi();
      "spi_test_mode": test_spi_test_mode();
      "search_slots": test_search_slots();
      "epoch_all": test_epoch_all();
      "resets": test_resets();
      "capture": test_capture();
      "tracking": test_tracking();
      "buffer": test_buffer();
      "jitter_long": test_jitter_long();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
