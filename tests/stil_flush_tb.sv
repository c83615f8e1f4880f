`timescale 1ns/1ps

module stil_flush_tb;

  localparam int INPUTS = 41;
  localparam int OUTPUTS = 9;
  localparam int REPORTED = 20;

  logic [INPUTS-1:0] drive = 'x;
  wire  [OUTPUTS-1:0] observed;

  wire  [3:0] scan_out;
  wire        adc_a_cnv;
  wire        adc_b_cnv;
  wire        spi_miso;
  wire        irq;
  wire        alarm;

  taranto_ocm dut (
    .clk        (drive[0]),
    .rst_n      (drive[1]),
    .test_mode  (drive[2]),
    .scan_en    (drive[3]),
    .scan_in    (drive[7:4]),
    .scan_out   (scan_out),
    .adc_a_data (drive[21:8]),
    .adc_a_dclk (drive[22]),
    .adc_a_cnv  (adc_a_cnv),
    .adc_b_data (drive[36:23]),
    .adc_b_dclk (drive[37]),
    .adc_b_cnv  (adc_b_cnv),
    .spi_sclk   (drive[38]),
    .spi_cs_n   (drive[39]),
    .spi_mosi   (drive[40]),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .alarm      (alarm)
  );

  assign observed = {alarm, irq, spi_miso, adc_b_cnv, adc_a_cnv, scan_out};

  // chip pins by name, as the vector file lists them
  function automatic int input_slot(string name);
    case (name)
      "clk":        return 0;
      "rst_n":      return 1;
      "test_mode":  return 2;
      "scan_en":    return 3;
      "adc_a_dclk": return 22;
      "adc_b_dclk": return 37;
      "spi_sclk":   return 38;
      "spi_cs_n":   return 39;
      "spi_mosi":   return 40;
      default: ;
    endcase
    for (int index = 0; index < 14; index++) begin
      if (index < 4 && name == $sformatf("scan_in[%0d]", index))
        return 4 + index;
      if (name == $sformatf("adc_a_data[%0d]", index))
        return 8 + index;
      if (name == $sformatf("adc_b_data[%0d]", index))
        return 23 + index;
    end
    return -1;
  endfunction

  function automatic int output_slot(string name);
    case (name)
      "adc_a_cnv": return 4;
      "adc_b_cnv": return 5;
      "spi_miso":  return 6;
      "irq":       return 7;
      "alarm":     return 8;
      default: ;
    endcase
    for (int index = 0; index < 4; index++)
      if (name == $sformatf("scan_out[%0d]", index))
        return index;
    return -1;
  endfunction

  int file;
  string path;

  task automatic refuse(string reason);
    $display("STIL FLUSH FAIL: %s: %s", path, reason);
    $fatal(1, "vector file not read");
  endtask

  task automatic field(string key, output int value);
    string word;
    if ($fscanf(file, "%s %d", word, value) != 2 || word != key)
      refuse($sformatf("line %s expected, found %s", key, word));
  endtask

  initial begin
    int period_ps, rise_ps, fall_ps, input_ps, strobe_ps;
    int inputs, outputs, vectors, compares;
    int in_slot [INPUTS];
    int out_slot [OUTPUTS];
    int clock_position;
    int compared;
    int errors;
    bit taken [INPUTS];
    bit seen_output [OUTPUTS];
    string word, clock, driven, expected;
    realtime start;

    if (!$value$plusargs("vectors=%s", path))
      refuse("no +vectors= given");
    file = $fopen(path, "r");
    if (file == 0)
      refuse("cannot be opened");

    // timing and pins
    clock_position = -1;
    compared = 0;
    errors = 0;
    field("period_ps", period_ps);
    if ($fscanf(file, "%s %s %d %d", word, clock, rise_ps, fall_ps) != 4 || word != "clock")
      refuse("no clock line");
    field("input_ps", input_ps);
    field("strobe_ps", strobe_ps);
    field("inputs", inputs);
    if (inputs != INPUTS)
      refuse($sformatf("%0d inputs, the chip has %0d", inputs, INPUTS));
    for (int index = 0; index < inputs; index++) begin
      void'($fscanf(file, "%s", word));
      in_slot[index] = input_slot(word);
      if (in_slot[index] < 0 || taken[in_slot[index]])
        refuse($sformatf("input %s unknown or listed twice", word));
      taken[in_slot[index]] = 1'b1;
      if (word == clock)
        clock_position = index;
    end
    if (clock_position < 0)
      refuse($sformatf("clock %s is not an input", clock));
    field("outputs", outputs);
    if (outputs != OUTPUTS)
      refuse($sformatf("%0d outputs, the chip has %0d", outputs, OUTPUTS));
    for (int index = 0; index < outputs; index++) begin
      void'($fscanf(file, "%s", word));
      out_slot[index] = output_slot(word);
      if (out_slot[index] < 0 || seen_output[out_slot[index]])
        refuse($sformatf("output %s unknown or listed twice", word));
      seen_output[out_slot[index]] = 1'b1;
    end
    field("vectors", vectors);
    field("compares", compares);

    // one tester cycle a vector
    for (int cycle = 0; cycle < vectors; cycle++) begin
      start = $realtime;
      if ($fscanf(file, "%s %s", driven, expected) != 2 || driven.len() != inputs || expected.len() != outputs)
        refuse($sformatf("vector %0d not understood", cycle));
      for (int index = 0; index < inputs; index++)
        if (!(driven[index] inside {"0", "1"}) && !(index == clock_position && driven[index] == "P"))
          refuse($sformatf("vector %0d drives %s", cycle, driven.substr(index, index)));
      fork
        begin
          #(rise_ps / 1000.0);
          drive[in_slot[clock_position]] = driven[clock_position] == "P";
        end
        begin
          if (driven[clock_position] == "P") begin
            #(fall_ps / 1000.0);
            drive[in_slot[clock_position]] = 1'b0;
          end
        end
        begin
          #(input_ps / 1000.0);
          for (int index = 0; index < inputs; index++)
            if (index != clock_position)
              drive[in_slot[index]] = driven[index] == "1";
        end
        begin
          #(strobe_ps / 1000.0);
          for (int index = 0; index < outputs; index++) begin
            logic want;
            if (expected[index] == "X")
              continue;
            if (!(expected[index] inside {"L", "H"}))
              refuse($sformatf("vector %0d expects %s", cycle, expected.substr(index, index)));
            want = expected[index] == "H";
            compared++;
            if (observed[out_slot[index]] !== want) begin
              errors++;
              if (errors <= REPORTED)
                $display("MISMATCH cycle %0d pin %s: expected %s, seen %b", cycle, output_name(out_slot[index]),
                         expected.substr(index, index), observed[out_slot[index]]);
            end
          end
        end
      join
      #(start + period_ps / 1000.0 - $realtime);
    end
    if ($fscanf(file, "%s", word) != -1)
      refuse($sformatf("more than %0d vectors", vectors));

    if (errors == 0 && compared == compares && compared > 0) begin
      $display("STIL FLUSH PASS: %0d strobed bits in %0d cycles of %0.1f ns agree, as many as the file holds",
               compared, vectors, period_ps / 1000.0);
    end else begin
      $display("STIL FLUSH FAIL: %0d of %0d strobed bits differ, %0d compared where the file holds %0d", errors,
               compared, compared, compares);
      $error("flush test failed");
    end
    $finish;
  end

  function automatic string output_name(int slot);
    case (slot)
      4: return "adc_a_cnv";
      5: return "adc_b_cnv";
      6: return "spi_miso";
      7: return "irq";
      8: return "alarm";
      default: return $sformatf("scan_out[%0d]", slot);
    endcase
  endfunction

endmodule
