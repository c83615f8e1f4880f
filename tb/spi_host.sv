`timescale 1ns/1ps

module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  realtime half_period;
  realtime launch_delay;
  realtime cs_gap;
  realtime cs_high_since;
  realtime last_rise;
  int      miso_errors;
  int      transfers;
  bit      verbose;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    half_period = 20.0;
    launch_delay = 2.0;
    cs_gap = 100.0;
    cs_high_since = 0.0;
    last_rise = 0.0;
    miso_errors = 0;
    transfers = 0;
    verbose = $test$plusargs("spi_log");
  end

  bit stale_miso = 1'b0;

  task automatic miso_error(int edge_number, logic [15:0] header);
    miso_errors++;
    if (miso_errors <= 10)
      $display("ERROR %0t: spi: MISO high before edge %0d of command %04x", $realtime, edge_number, header);
  endtask

  // a full write is 48 rising edges and a full read 56; fewer edges abort the command
  task automatic transfer(input logic [15:0] header, input logic [31:0] data, input int edges,
                          output logic [31:0] received);
    logic [47:0] outgoing;
    bit          data_bit;

    outgoing = {header, data};
    received = '0;
    if ($realtime < cs_high_since + cs_gap)
      #(cs_high_since + cs_gap - $realtime);
    cs_n = 1'b0;
    mosi = outgoing[47];
    transfers++;

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (edge_number > 1) begin
        #(launch_delay);
        mosi = edge_number <= 48 ? outgoing[48 - edge_number] : 1'b0;
        #(half_period - launch_delay - 1.0);
      end else begin
        #(half_period - 1.0);
      end

      // sample just ahead of the rising edge, a full period after the chip launched the bit
      data_bit = header[15] && edge_number > 24 && edge_number <= 56;
      if (data_bit)
        received = {received[30:0], miso};
      else if (miso !== 1'b0 && !(edge_number == 1 && stale_miso))
        miso_error(edge_number, header);

      #1.0;
      sclk = 1'b1;
      last_rise = $realtime;
      #(half_period);
      sclk = 1'b0;
    end

    cs_n = 1'b1;
    mosi = 1'b0;
    cs_high_since = $realtime;
    stale_miso = header[15] && edges > 24 && edges < 56;
    if (verbose)
      $display("%0t: spi %04x %08x, %0d edges, read %08x", $realtime, header, data, edges, received);
  endtask

  // MISO is 0 while CS_N is high, except that a read aborted in its data bits leaves the last bit on MISO
  // until the next transaction's first rising edge
  always @(posedge cs_n) begin
    #10.0;
    if (cs_n && miso !== 1'b0 && !stale_miso)
      miso_error(0, 16'h0000);
  end

endmodule
