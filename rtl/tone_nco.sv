module tone_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic        [31:0] tone_word,
  input  logic signed [15:0] tone_offset,
  input  logic               select_sine,
  output logic        [11:0] magnitude,
  output logic               negative
);

  logic [31:0] phase;
  logic [9:0]  sample_phase;
  logic [31:0] phase_step;

  // phase accumulator
  assign phase_step = tone_word + {{16{tone_offset[15]}}, tone_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      sample_phase <= '0;
    end else if (advance) begin
      phase <= phase + phase_step;
      sample_phase <= phase[31:22];
    end
  end

  // quadrant folding
  logic [9:0] lookup_phase;
  logic [7:0] table_index;

  assign lookup_phase = select_sine ? sample_phase : sample_phase + 10'd256;
  assign table_index = lookup_phase[8] ? ~lookup_phase[7:0] : lookup_phase[7:0];
  assign negative = lookup_phase[9];

  sine_table u_sine_table (
    .index (table_index),
    .value (magnitude)
  );

endmodule
