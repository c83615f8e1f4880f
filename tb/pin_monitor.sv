`timescale 1ns/1ps

module pin_monitor (
  input logic clk,
  input logic rst_n,
  input logic adc_a_cnv,
  input logic adc_b_cnv,
  input logic spi_miso,
  input logic irq,
  input logic alarm
);

  int   errors;
  bit   alarm_allowed;
  bit   irq_allowed;
  int   reset_cycles;
  int   released_cycles;
  int   run_length;
  bit   running;
  logic last_cnv;
  int   cnv_rises;
  bit   alarm_reported;
  bit   irq_reported;
  bit   cnv_reported;
  bit   armed;

  initial begin
    errors = 0;
    alarm_allowed = 1'b0;
    irq_allowed = 1'b0;
    reset_cycles = 0;
    released_cycles = 0;
    run_length = 0;
    running = 1'b0;
    last_cnv = 1'b0;
    cnv_rises = 0;
    alarm_reported = 1'b0;
    irq_reported = 1'b0;
    cnv_reported = 1'b0;
    armed = 1'b0;
  end

  // nothing is judged before the first reset has acted
  always @(negedge rst_n)
    armed = 1'b1;

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: pin: %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    if (!armed) begin
    end else if (!rst_n) begin
      reset_cycles++;
      released_cycles = 0;
      running = 1'b0;
      run_length = 0;
      last_cnv = 1'b0;
      if (reset_cycles > 1 && (adc_a_cnv !== 1'b0 || adc_b_cnv !== 1'b0))
        report("convert clock not held low in reset");
      if (reset_cycles > 1 && (irq !== 1'b0 || alarm !== 1'b0 || spi_miso !== 1'b0))
        report("irq, alarm or MISO high in reset");
    end else begin
      reset_cycles = 0;
      released_cycles++;

      // both convert clocks run 32 cycles high and 32 low, in step
      if (adc_a_cnv !== adc_b_cnv && !cnv_reported) begin
        report("convert clocks differ");
        cnv_reported = 1'b1;
      end
      if (adc_a_cnv === last_cnv) begin
        run_length++;
      end else begin
        if (running && run_length != 32)
          report($sformatf("convert clock level lasted %0d cycles", run_length));
        if (adc_a_cnv === 1'b1) begin
          if (!running && released_cycles > 5)
            report($sformatf("first convert edge %0d cycles after reset", released_cycles));
          running = 1'b1;
          cnv_rises++;
        end
        run_length = 1;
      end
      last_cnv = adc_a_cnv;
      if (!running && released_cycles == 6)
        report("convert clock did not start");
    end
  end

  // alarm and irq must stay low unless the test expects them
  always @(posedge clk) begin
    if (armed && rst_n && alarm === 1'b1 && !alarm_allowed && !alarm_reported) begin
      report("alarm raised: a buffer flag is set");
      alarm_reported = 1'b1;
    end
    if (armed && rst_n && irq === 1'b1 && !irq_allowed && !irq_reported) begin
      report("unexpected irq");
      irq_reported = 1'b1;
    end
  end

endmodule
