`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int MARGIN = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = 4'b0000;
  wire  [3:0]  scan_out;
  wire         adc_a_cnv;
  wire         adc_b_cnv;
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
    .adc_a_data (14'h0000),
    .adc_a_dclk (1'b0),
    .adc_a_cnv  (adc_a_cnv),
    .adc_b_data (14'h0000),
    .adc_b_dclk (1'b0),
    .adc_b_cnv  (adc_b_cnv),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .alarm      (alarm)
  );

  always #(PERIOD / 2) clk = ~clk;

  // shift lengths from the chain list
  int flops [CHAINS];
  int length [CHAINS];
  int cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain])) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1, "chain list missing");
      end
      cycles = length[chain] + MARGIN > cycles ? length[chain] + MARGIN : cycles;
    end
  end

  // one pseudo-random stream per chain, launched after the falling edge and read just before the rising one
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic [15:0] lfsr [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 + 16'h1357 * chain;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #(PERIOD / 2 - 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
    end
    judge();
    $finish;
  end

  // shift count at which the output repeats the input, or -1
  function automatic int measured_length(int chain);
    for (int delay = 1; delay < cycles - 16; delay++) begin
      bit agrees = 1'b1;
      for (int cycle = delay; cycle < cycles && agrees; cycle++)
        agrees = seen[chain][cycle] === sent[chain][cycle - delay];
      if (agrees)
        return delay;
    end
    return -1;
  endfunction

  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        errors += seen[chain][cycle] !== sent[chain][cycle - length[chain]];
      if (errors == 0) begin
        $display("chain %0d: %0d flops shift %0d cycles, %0d bits checked", chain, flops[chain], length[chain],
                 cycles - length[chain]);
      end else begin
        int delay = measured_length(chain);
        failures++;
        if (delay < 0)
          $display("chain %0d: %0d of %0d bits wrong, and the input never reappears", chain, errors,
                   cycles - length[chain]);
        else
          $display("chain %0d: shifts %0d cycles, the chain list gives %0d", chain, delay, length[chain]);
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan chain broken");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains at %0.1f MHz", CHAINS, 1000.0 / PERIOD);
    end
  endtask

endmodule
