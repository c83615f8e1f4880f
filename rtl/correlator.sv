module correlator
  import ocm_pkg::*;
(
  input  logic                     clk,
  input  logic                     bank_clk,
  input  logic                     dump_clk,
  input  logic                     rst_n,
  input  logic                     scan_enable,
  input  logic                     replay_valid,
  input  logic                     replay_first,
  input  logic                     replay_last,
  input  logic [63:0]              replay_word,
  input  logic [3:0]               replay_code,
  input  logic [3:0]               replay_epoch,
  input  logic [16:0]              replay_data_tag,
  input  logic [16:0]              replay_window_tag,
  input  logic [4*SUM_WIDTH-1:0]   dump_in,
  output logic [4*SUM_WIDTH-1:0]   dump_out
);

  // correlator input registers
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [63:0] input_word;
  logic [3:0]  input_code;
  logic [3:0]  input_epoch;
  logic [16:0] input_data_tag;
  logic [16:0] input_window_tag;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
    end else begin
      assert (!input_valid || (input_window_tag == input_data_tag));
      input_valid <= replay_valid;
      input_first <= replay_first;
      input_last <= replay_last;
    end
  end

  always_ff @(posedge bank_clk) begin
    input_word <= replay_word;
    input_code <= replay_code;
    input_epoch <= replay_epoch;
    input_data_tag <= replay_data_tag;
    input_window_tag <= replay_window_tag;
  end

  // only S1 and the total S1 + S2 are accumulated. S2 is their difference, so the
  // split needs one running sum and a copy of it taken where the code wraps.
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;
  logic signed [SUM_WIDTH-1:0] before_wrap_i;
  logic signed [SUM_WIDTH-1:0] before_wrap_q;
  logic                        wrapped;

  logic signed [8:0]  flipped_i [4];
  logic signed [8:0]  flipped_q [4];
  logic signed [10:0] pair01_i;
  logic signed [10:0] pair01_q;
  logic signed [10:0] pair23_i;
  logic signed [10:0] pair23_q;
  logic signed [10:0] triple_i;
  logic signed [10:0] triple_q;
  logic signed [10:0] word_sum_i;
  logic signed [10:0] word_sum_q;
  logic signed [10:0] wrap_prefix_i;
  logic signed [10:0] wrap_prefix_q;
  logic               wrap_carry;
  logic signed [SUM_WIDTH-1:0] base_i;
  logic signed [SUM_WIDTH-1:0] base_q;
  logic signed [SUM_WIDTH-1:0] total_next_i;
  logic signed [SUM_WIDTH-1:0] total_next_q;
  logic signed [SUM_WIDTH-1:0] before_wrap_next_i;
  logic signed [SUM_WIDTH-1:0] before_wrap_next_q;
  logic                        wrap_here;
  logic                        take_wrap;

  // chip 1 negates a sample. The inversion is done here and the +1 of each
  // negation enters an adder below as its carry in, so no sample needs an incrementer.
  for (genvar k = 0; k < 4; k++) begin : g_sample
    assign flipped_i[k] = 9'(signed'(input_word[16*k +: 8])) ^ {9{input_code[k]}};
    assign flipped_q[k] = 9'(signed'(input_word[16*k+8 +: 8])) ^ {9{input_code[k]}};
  end

  // pair and word sums, each short of the carry added further on
  assign pair01_i = 11'(flipped_i[0]) + 11'(flipped_i[1]) + 11'(input_code[0]);
  assign pair01_q = 11'(flipped_q[0]) + 11'(flipped_q[1]) + 11'(input_code[0]);
  assign pair23_i = 11'(flipped_i[2]) + 11'(flipped_i[3]) + 11'(input_code[2]);
  assign pair23_q = 11'(flipped_q[2]) + 11'(flipped_q[3]) + 11'(input_code[2]);
  assign triple_i = pair01_i + 11'(flipped_i[2]) + 11'(input_code[1]);
  assign triple_q = pair01_q + 11'(flipped_q[2]) + 11'(input_code[1]);
  assign word_sum_i = pair01_i + pair23_i + 11'(input_code[1]);
  assign word_sum_q = pair01_q + pair23_q + 11'(input_code[1]);

  // samples in front of the epoch position. A word holds at most one epoch.
  always_comb begin
    wrap_prefix_i = '0;
    wrap_prefix_q = '0;
    wrap_carry = 1'b0;
    if (input_epoch[1]) begin
      wrap_prefix_i = 11'(flipped_i[0]);
      wrap_prefix_q = 11'(flipped_q[0]);
      wrap_carry = input_code[0];
    end
    if (input_epoch[2]) begin
      wrap_prefix_i = pair01_i;
      wrap_prefix_q = pair01_q;
      wrap_carry = input_code[1];
    end
    if (input_epoch[3]) begin
      wrap_prefix_i = triple_i;
      wrap_prefix_q = triple_q;
      wrap_carry = input_code[2];
    end
  end

  assign base_i = input_first ? '0 : total_i;
  assign base_q = input_first ? '0 : total_q;
  assign total_next_i = base_i + SUM_WIDTH'(word_sum_i) + SUM_WIDTH'(input_code[3]);
  assign total_next_q = base_q + SUM_WIDTH'(word_sum_q) + SUM_WIDTH'(input_code[3]);
  assign before_wrap_next_i = base_i + SUM_WIDTH'(wrap_prefix_i) + SUM_WIDTH'(wrap_carry);
  assign before_wrap_next_q = base_q + SUM_WIDTH'(wrap_prefix_q) + SUM_WIDTH'(wrap_carry);

  // the second epoch of a pass falls on samples 2046 or 2047 and is ignored
  assign wrap_here = |input_epoch;
  assign take_wrap = wrap_here & (input_first | ~wrapped);

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped <= 1'b0;
    end else if (input_valid) begin
      wrapped <= take_wrap | (wrapped & ~input_first);
    end
  end

  // the total is left free to follow invalid words at the end of a replay, because
  // the first word of every pass restarts it and the dump takes only valid last words.
  always_ff @(posedge bank_clk) begin
    total_i <= total_next_i;
    total_q <= total_next_q;
  end

  // sum before the wrap
  logic wrap_clk;

  clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (input_valid & take_wrap),
    .test_enable (scan_enable),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    before_wrap_i <= before_wrap_next_i;
    before_wrap_q <= before_wrap_next_q;
  end

  // dump register, one link of the chain. It loads the sums one cycle after the last
  // word and shifts through the drain that follows. The far end feeds zeros, so
  // between drains the chain holds zeros.
  logic pass_done;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= input_valid & input_last;
    end
  end

  always_ff @(posedge dump_clk) begin
    if (pass_done) begin
      dump_out <= {total_q, total_i, before_wrap_q, before_wrap_i};
    end else begin
      dump_out <= dump_in;
    end
  end

endmodule
