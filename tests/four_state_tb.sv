`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLOCK_HALF = 4.34;
  localparam realtime SCLK_HALF = 40.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 4096;
  localparam logic [31:0] CHIP_ID = 32'h0C4D0100;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'b0000;
  wire  [3:0]  scan_out;
  logic [13:0] adc_a_data = 14'h0000;
  logic        adc_a_dclk = 1'b0;
  wire         adc_a_cnv;
  logic [13:0] adc_b_data = 14'h0000;
  logic        adc_b_dclk = 1'b0;
  wire         adc_b_cnv;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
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

  always #(CLOCK_HALF) clk = ~clk;

  // adc sources, with each data clock a known copy of its convert clock
  always @(adc_a_cnv) adc_a_dclk <= #(60.0) (adc_a_cnv === 1'b1);
  always @(adc_b_cnv) adc_b_dclk <= #(60.0) (adc_b_cnv === 1'b1);
  always @(negedge adc_a_dclk) adc_a_data <= adc_a_data + 14'd1237;
  always @(negedge adc_b_dclk) adc_b_data <= adc_b_data - 14'd611;

  // spi host in mode 0
  task automatic spi_transfer(input logic [15:0] header, input logic [31:0] data, output logic [31:0] received);
    logic [55:0] outgoing;
    int edges;

    outgoing = {header, header[15] ? 40'd0 : {data, 8'd0}};
    edges = header[15] ? 56 : 48;
    received = '0;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = outgoing[56 - edge_number];
      #(SCLK_HALF);
      if (edge_number > 24)
        received = {received[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF);
  endtask

  // control outputs
  int checked_cycles = 0;
  int unknown_count = 0;
  bit checking = 1'b0;

  task automatic judge(string name, logic value);
    if (!$isunknown(value))
      return;
    unknown_count++;
    if (unknown_count <= 10)
      $display("UNKNOWN %s is %b at %0.2f ns, cycle %0d after reset", name, value, $realtime,
               checked_cycles + SETTLE_CYCLES);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      judge("spi_miso", spi_miso);
      judge("irq", irq);
      judge("alarm", alarm);
      judge("adc_a_cnv", adc_a_cnv);
      judge("adc_b_cnv", adc_b_cnv);
      for (int bit_index = 0; bit_index < 4; bit_index++)
        judge($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
      checked_cycles++;
    end
  end

  // reset, then host traffic while the outputs are watched
  logic [31:0] answer;
  logic [31:0] id_read;
  int cnv_edges = 0;

  always @(posedge adc_a_cnv) cnv_edges++;

  // rst_n starts unknown and falls before the first clock edge, so every asynchronous reset sees an edge
  initial begin
    #(1.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    spi_transfer(16'h8000, 32'd0, answer);
    id_read = answer;
    spi_transfer(16'h0003, 32'h0000_0007, answer);
    spi_transfer(16'h0004, 32'h0000_0013, answer);
    spi_transfer(16'h8001, 32'd0, answer);

    wait (checked_cycles >= CHECK_CYCLES);
    checking = 1'b0;
    if (unknown_count != 0 || cnv_edges == 0 || id_read !== CHIP_ID) begin
      $display("FOUR STATE FAIL: %0d unknown output samples in %0d cycles, %0d convert edges, ID %h", unknown_count,
               checked_cycles, cnv_edges, id_read);
      $error("control output unknown after reset");
    end else begin
      $display("FOUR STATE PASS: 9 control outputs known for %0d cycles from cycle %0d after reset, %0d convert edges",
               checked_cycles, SETTLE_CYCLES, cnv_edges);
    end
    $finish;
  end

endmodule
