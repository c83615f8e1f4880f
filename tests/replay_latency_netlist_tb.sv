`timescale 1ns/1ps

module replay_latency_netlist_tb;
  import ocm_pkg::*;

  localparam real PERIOD_NS = 8.68;
  localparam int REG_STATUS = 'h0001;
  localparam int REG_SEARCH = 'h000C;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  wire  [3:0] scan_out;
  wire        adc_a_cnv;
  wire        adc_b_cnv;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        alarm;

  // the data clocks stay low, so both lanes stay in reset and only the acquisition unit runs
  taranto_ocm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .adc_a_data (14'h0000),
    .adc_a_dclk (1'b0),
    .adc_a_cnv  (adc_a_cnv),
    .adc_b_data (14'h0000),
    .adc_b_dclk (1'b0),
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

  // probes on the routed registers and macro pins
  logic measuring = 1'b0;
  logic measured_port = 1'b0;
  logic [NUM_CORRELATORS-1:0] valid;
  logic [NUM_CORRELATORS*32-1:0] words;

  `include "replay_taps.svh"

  replay_probe #(.CORRELATORS (NUM_CORRELATORS), .WORDS (SNAPSHOT_WORDS)) u_probe (
    .clk       (clk),
    .measuring (measuring),
    .port      (measured_port),
    .read      ({dut.\u_core.u_snapshot_b.u_macro .A_MEN & dut.\u_core.u_snapshot_b.u_macro .A_REN,
                 dut.\u_core.u_snapshot_a.u_macro .A_MEN & dut.\u_core.u_snapshot_a.u_macro .A_REN}),
    .address   ({dut.\u_core.u_snapshot_b.u_macro .A_ADDR, dut.\u_core.u_snapshot_a.u_macro .A_ADDR}),
    .valid     (valid),
    .words     (words)
  );

  // both snapshots are written into the macro models directly, because 512 window writes per port would take
  // about 1 ms of SPI traffic each, and the window is not on the measured path
  task automatic preload();
    for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
      dut.\u_core.u_snapshot_a.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] =
        {~u_probe.tag_of(0, word), u_probe.tag_of(0, word)};
      dut.\u_core.u_snapshot_b.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] =
        {~u_probe.tag_of(1, word), u_probe.tag_of(1, word)};
    end
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    u_spi.transfer({1'b0, address[14:0]}, data, 48, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    u_spi.transfer({1'b1, address[14:0]}, 32'h0, 56, data);
  endtask

  // a short pulse at the start gives every asynchronous reset an edge before the first clock edge
  initial begin
    rst_n = 1'b0;
    #1.0 rst_n = 1'b1;
    #1.0 rst_n = 1'b0;
  end

  initial begin
    logic [31:0] status;

    if (TAPPED_CORRELATORS != NUM_CORRELATORS) begin
      $display("REPLAY LATENCY FAIL (%0d correlators in the netlist, %0d in the package)", TAPPED_CORRELATORS,
               NUM_CORRELATORS);
      $fatal(1, "correlator count");
    end
    preload();
    #200.0;
    rst_n = 1'b1;
    u_spi.cs_high_since = $realtime;
    repeat (20) @(posedge clk);

    // one code from seed 1 on each port, measured over about its first two passes
    for (int port = 0; port < 2; port++) begin
      measured_port = 1'(port);
      measuring = 1'b1;
      reg_write(REG_SEARCH, 32'h8000_0000 | (port << 24) | (1 << 10) | 1);
      repeat (2 * SNAPSHOT_WORDS) @(posedge clk);
      measuring = 1'b0;
      reg_read(REG_STATUS, status);
      while (status[1] !== 1'b0) begin
        repeat (8192) @(posedge clk);
        reg_read(REG_STATUS, status);
      end
    end

    u_probe.judge("netlist ");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $error("watchdog expired");
    $display("REPLAY LATENCY FAIL (watchdog)");
    $finish;
  end

endmodule
