`timescale 1ns/1ps

module scan_capture_tb;

  localparam realtime PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = 4'b0000;
  logic [13:0] adc_a_data = '0;
  logic [13:0] adc_b_data = '0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [3:0]  scan_out;
  wire         adc_a_cnv;
  wire         adc_b_cnv;
  wire         spi_miso;
  wire         irq;
  wire         alarm;

  // the functional clocks stay low, since test_mode selects clk at every clock mux
  taranto_ocm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_a_data (adc_a_data),
    .adc_a_dclk (1'b0),
    .adc_a_cnv  (adc_a_cnv),
    .adc_b_data (adc_b_data),
    .adc_b_dclk (1'b0),
    .adc_b_cnv  (adc_b_cnv),
    .spi_sclk   (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .alarm      (alarm)
  );

  `include "capture_flops.svh"

  logic [FLOPS-1:0] pattern [PATTERNS];
  logic [29:0]      inputs [PATTERNS];
  string            mode;
  string            path;
  int               out;

  // chain geometry
  function automatic int shift_length(int chain);
    return CHAIN_FALLING[chain] != 0 ? CHAIN_FLOPS[chain] - 1 : CHAIN_FLOPS[chain];
  endfunction

  function automatic int longest_shift();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = shift_length(chain) > longest ? shift_length(chain) : longest;
    return longest;
  endfunction

  // the first falling-edge flop of a chain takes the bit of the rising-edge flop before it in the same cycle,
  // so the two hold one stage of the shift between them
  function automatic int load_index(int chain, int stage);
    int rising = CHAIN_FLOPS[chain] - CHAIN_FALLING[chain];
    return CHAIN_FIRST[chain] + (CHAIN_FALLING[chain] != 0 && stage >= rising ? stage + 1 : stage);
  endfunction

  function automatic int unload_index(int chain, int sample);
    int last = CHAIN_FIRST[chain] + CHAIN_FLOPS[chain] - 1;
    return sample < CHAIN_FALLING[chain] || CHAIN_FALLING[chain] == 0 ? last - sample : last - 1 - sample;
  endfunction

  // tester cycles
  task automatic apply_inputs(input logic [29:0] value);
    {spi_mosi, spi_cs_n, adc_b_data, adc_a_data} = value;
  endtask

  task automatic shift_cycle(input logic [3:0] bits, output logic [3:0] seen);
    #2.0;
    scan_en = 1'b1;
    scan_in = bits;
    #(PERIOD / 2 - 4.0);
    seen = scan_out;
    #2.0 clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  endtask

  // odd patterns raise scan_en before the falling edge, so that the falling-edge flops shift instead of
  // capturing and the flop before them, which the unload would otherwise lose, is observed
  // scan does not load the macros, so both runs take their outputs as unknown at the capture edge
  task automatic capture_cycle(input bit shift_on_fall);
    force_macro_outputs();
    #1.0 scan_en = 1'b0;
    #(PERIOD / 2 - 2.0) clk = 1'b1;
    #2.0 scan_en = shift_on_fall;
    #(PERIOD / 2 - 2.0) clk = 1'b0;
    #1.0 release_macro_outputs();
  endtask

  // load through the chains, capture, unload while the next pattern loads
  task automatic run_chains();
    int cycles = longest_shift();
    logic [FLOPS-1:0] unloaded;
    logic [3:0] bits;
    logic [3:0] seen;

    for (int index = 0; index <= PATTERNS; index++) begin
      if (index < PATTERNS)
        apply_inputs(inputs[index]);
      unloaded = 'z;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int step = cycle - (cycles - shift_length(chain));
          bits[chain] = index < PATTERNS && step >= 0 ? pattern[index][load_index(chain, shift_length(chain) - 1 - step)]
                                                       : 1'b0;
        end
        shift_cycle(bits, seen);
        if (index > 0) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (cycle < shift_length(chain)) begin
              unloaded[unload_index(chain, cycle)] = seen[chain];
              if (cycle == CHAIN_FALLING[chain] - 1 && (index - 1) % 2 == 1)
                unloaded[load_index(chain, CHAIN_FLOPS[chain] - CHAIN_FALLING[chain] - 1)] = seen[chain];
            end
          end
        end
      end
      if (index > 0)
        $fdisplay(out, "captured %0d %b", index - 1, unloaded);
      if (index < PATTERNS) begin
        #1.0;
        $fdisplay(out, "loaded %0d %b", index, flop_state());
        capture_cycle(index % 2);
      end
    end
  endtask

  // the same capture from a state written straight into every flop
  task automatic run_deposit();
    for (int index = 0; index < PATTERNS; index++) begin
      #2.0;
      apply_inputs(inputs[index]);
      scan_en = 1'b1;
      #(PERIOD / 2 - 4.0);
      deposit_flops(pattern[index]);
      #(PERIOD / 2 + 1.0);
      $fdisplay(out, "loaded %0d %b", index, flop_state());
      capture_cycle(index % 2);
      #1.0;
      $fdisplay(out, "captured %0d %b", index, flop_state());
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("patterns=%s", path)) begin
      $display("SCAN CAPTURE FAIL: no mode or pattern file");
      $fatal(1, "plusargs missing");
    end
    $readmemb(path, pattern);
    if (!$value$plusargs("inputs=%s", path)) begin
      $display("SCAN CAPTURE FAIL: no input file");
      $fatal(1, "plusargs missing");
    end
    $readmemb(path, inputs);
    if ($value$plusargs("out=%s", path))
      out = $fopen(path, "w");
    if (out == 0) begin
      $display("SCAN CAPTURE FAIL: no output file");
      $fatal(1, "output missing");
    end

    if (mode == "chains")
      run_chains();
    else if (mode == "deposit")
      run_deposit();
    else
      $fatal(1, "unknown mode %s", mode);

    $fdisplay(out, "end %0d", PATTERNS);
    $fclose(out);
    $display("scan capture %s run: %0d patterns, %0d flops", mode, PATTERNS, FLOPS);
    $finish;
  end

  initial begin
    #(PERIOD * (PATTERNS + 2) * (FLOPS + 16));
    $display("SCAN CAPTURE FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

endmodule
