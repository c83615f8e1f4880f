`timescale 1ns/1ps

module adc_source (
  input  logic        rst_n,
  input  logic        cnv,
  output logic        dclk,
  output logic [13:0] data
);

  localparam int STREAM_WORDS = 32768;

  logic [13:0] stream [0:STREAM_WORDS-1];
  int          stream_length;
  int          source;
  int          conversions;
  logic [15:0] noise_state;
  realtime     dclk_delay;
  realtime     jitter;
  realtime     jitter_fixed;
  int unsigned jitter_state;
  int          first_edge;
  realtime     hold_time;
  realtime     valid_delay;
  int          skip_pulses;
  int          extra_pulses;
  int          pulses;
  realtime     last_rise;
  realtime     last_period;
  logic [13:0] word_now;

  // Convert edges before the first chip reset are ignored. A netlist's flops load once at time zero, which
  // can raise cnv, and that conversion would still be in flight when start_chip sets skip_pulses and would
  // use up one of them.
  bit          started = 1'b0;

  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_STREAM = 1;
  localparam int SOURCE_NOISE = 2;

  initial begin
    dclk = 1'b0;
    data = '0;
    stream_length = 0;
    source = SOURCE_ZERO;
    conversions = 0;
    noise_state = 16'hACE1;
    dclk_delay = 30.0;
    jitter = 0.0;
    jitter_fixed = -1.0;
    jitter_state = 0;
    first_edge = 0;
    hold_time = 15.0;
    valid_delay = 120.0;
    skip_pulses = 0;
    extra_pulses = 0;
    pulses = 0;
    last_rise = 0.0;
    last_period = 0.0;
    word_now = '0;
  end

  task automatic load_stream(string path, int length);
    for (int index = 0; index < STREAM_WORDS; index++)
      stream[index] = '0;
    $readmemh(path, stream);
    stream_length = length;
  endtask

  function automatic logic [13:0] word_for(int number);
    if (source == SOURCE_STREAM)
      return number < stream_length ? stream[number] : 14'd0;
    if (source == SOURCE_NOISE)
      return noise_state[13:0];
    return 14'd0;
  endfunction

  // conversions are numbered from the first convert edge after each reset
  always @(negedge rst_n) begin
    conversions = 0;
    started = 1'b1;
  end

  always @(posedge cnv iff started) begin : convert
    int number;
    logic [13:0] word;

    number = conversions;
    conversions = conversions + 1;
    noise_state = {noise_state[14:0], noise_state[15] ^ noise_state[13] ^ noise_state[12] ^ noise_state[10]};
    word = word_for(number);

    // the data clock edge wanders over a core clock edge, so the crossing takes one cycle more or less
    // A run that sets jitter_fixed keeps that spread through the runs that it calls, whatever jitter they
    // set, and draws from the port's own generator so that the two ports move independently.
    if (jitter_fixed >= 0.0) begin
      jitter_state = jitter_state * 32'd1664525 + 32'd1013904223;
      #(dclk_delay + jitter_fixed * (jitter_state >> 16) / 65535.0);
    end else begin
      #(dclk_delay + jitter * $urandom_range(1000) / 1000.0);
    end
    if (skip_pulses > 0) begin
      skip_pulses = skip_pulses - 1;
    end else if (number >= first_edge) begin
      dclk = 1'b1;
      pulses++;
      if (last_rise > 0.0)
        last_period = $realtime - last_rise;
      last_rise = $realtime;

      // the word is undefined between the hold time and the valid time
      #(hold_time);
      data = ~word_now;
      #(valid_delay - hold_time);
      data = word;
      word_now = word;
    end
  end

  always @(negedge cnv) begin : falling
    #(dclk_delay);
    dclk = 1'b0;

    // an extra data clock pulse, half a period after the regular one, makes the chip capture one word too many
    if (extra_pulses > 0) begin
      extra_pulses = extra_pulses - 1;
      #4.0;
      dclk = 1'b1;
      pulses++;
      #120.0;
      dclk = 1'b0;
    end
  end

endmodule
