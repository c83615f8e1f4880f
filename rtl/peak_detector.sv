module peak_detector
  import ocm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   search_start,
  input  logic [9:0]             search_seed,
  input  logic [10:0]            snap_index,
  input  logic                   entry_valid,
  input  logic                   entry_code_first,
  input  logic                   entry_code_last,
  input  logic                   entry_search_last,
  input  logic [4*SUM_WIDTH-1:0] entry_sums,
  input  logic                   result0_read,
  input  logic                   result1_read,
  output logic [31:0]            result0_pos,
  output logic [20:0]            result0_score,
  output logic [31:0]            result1_pos,
  output logic [20:0]            result1_score,
  output logic                   code_done_pulse,
  output logic                   search_done_pulse,
  output logic                   search_finishing,
  output logic                   overrun_pulse
);

  localparam logic [11:0] FIRST_IGNORED = 12'(CODE_HALF_CHIPS);

  logic signed [SUM_WIDTH-1:0] before_wrap_i;
  logic signed [SUM_WIDTH-1:0] before_wrap_q;
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;

  assign before_wrap_i = entry_sums[SUM_WIDTH-1:0];
  assign before_wrap_q = entry_sums[2*SUM_WIDTH-1:SUM_WIDTH];
  assign total_i = entry_sums[3*SUM_WIDTH-1:2*SUM_WIDTH];
  assign total_q = entry_sums[4*SUM_WIDTH-1:3*SUM_WIDTH];

  // The pipeline registers are clocked only while an entry is in one of the stages. The sums
  // and amplitudes are used only in the cycle after an entry loads them, so they may hold in between.
  logic valid1;
  logic valid2;
  logic valid3;
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (entry_valid | valid1 | valid2 | valid3),
    .test_enable (scan_enable),
    .gated_clk   (pipeline_clk)
  );

  // S1 + S2 is the total, S1 - S2 is twice S1 less the total
  logic [2:0]                  flags1;
  logic signed [SUM_WIDTH:0]   plus_i1;
  logic signed [SUM_WIDTH:0]   plus_q1;
  logic signed [SUM_WIDTH:0]   minus_i1;
  logic signed [SUM_WIDTH:0]   minus_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      flags1 <= '0;
    end else begin
      valid1 <= entry_valid;
      flags1 <= {entry_search_last, entry_code_last, entry_code_first};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    plus_i1 <= (SUM_WIDTH+1)'(total_i);
    plus_q1 <= (SUM_WIDTH+1)'(total_q);
    minus_i1 <= ((SUM_WIDTH+1)'(before_wrap_i) <<< 1) - (SUM_WIDTH+1)'(total_i);
    minus_q1 <= ((SUM_WIDTH+1)'(before_wrap_q) <<< 1) - (SUM_WIDTH+1)'(total_q);
  end

  // A = |I| + |Q|
  logic [2:0]         flags2;
  logic [SUM_WIDTH:0] amplitude_plus2;
  logic [SUM_WIDTH:0] amplitude_minus2;
  logic [SUM_WIDTH:0] magnitude_plus_i;
  logic [SUM_WIDTH:0] magnitude_plus_q;
  logic [SUM_WIDTH:0] magnitude_minus_i;
  logic [SUM_WIDTH:0] magnitude_minus_q;

  assign magnitude_plus_i = plus_i1[SUM_WIDTH] ? -plus_i1 : plus_i1;
  assign magnitude_plus_q = plus_q1[SUM_WIDTH] ? -plus_q1 : plus_q1;
  assign magnitude_minus_i = minus_i1[SUM_WIDTH] ? -minus_i1 : minus_i1;
  assign magnitude_minus_q = minus_q1[SUM_WIDTH] ? -minus_q1 : minus_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      flags2 <= '0;
    end else begin
      valid2 <= valid1;
      flags2 <= flags1;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    amplitude_plus2 <= magnitude_plus_i + magnitude_plus_q;
    amplitude_minus2 <= magnitude_minus_i + magnitude_minus_q;
  end

  // score and hypothesis number
  logic [2:0]             flags3;
  logic [SCORE_WIDTH-1:0] score3;
  logic [11:0]            hypothesis3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      flags3 <= '0;
    end else begin
      valid3 <= valid2;
      flags3 <= flags2;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      score3 <= '0;
      hypothesis3 <= '0;
    end else if (valid2) begin
      score3 <= (amplitude_plus2 > amplitude_minus2) ? SCORE_WIDTH'(amplitude_plus2) : SCORE_WIDTH'(amplitude_minus2);
      hypothesis3 <= flags2[0] ? 12'd0 : hypothesis3 + 12'd1;
    end
  end

  // best per code. Entries arrive in rising h, so a tie keeps the lower one.
  logic                   best_done;
  logic                   best_search_last;
  logic [SCORE_WIDTH-1:0] best_score;
  logic [10:0]            best_hypothesis;
  logic                   take_entry;

  assign take_entry = flags3[0] | ((hypothesis3 < FIRST_IGNORED) & (score3 > best_score));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_done <= 1'b0;
      best_search_last <= 1'b0;
    end else begin
      best_done <= valid3 & flags3[1];
      best_search_last <= valid3 & flags3[2];
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= '0;
      best_hypothesis <= '0;
    end else if (valid3 & take_entry) begin
      best_score <= score3;
      best_hypothesis <= hypothesis3[10:0];
    end
  end

  // result slots, code i in slot i mod 2
  logic [11:0] epoch_difference;
  logic [10:0] epoch_index;
  logic [9:0]  result_seed;
  logic        result_slot;
  logic        slot0_valid;
  logic        slot1_valid;
  logic        write0;
  logic        write1;

  assign epoch_difference = {1'b0, snap_index} - {1'b0, best_hypothesis};
  assign epoch_index = epoch_difference[11] ? epoch_difference[10:0] + 11'(CODE_HALF_CHIPS) : epoch_difference[10:0];
  assign write0 = best_done & ~result_slot;
  assign write1 = best_done & result_slot;
  assign slot0_valid = result0_pos[31];
  assign slot1_valid = result1_pos[31];
  assign search_finishing = best_done & best_search_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_done_pulse <= 1'b0;
      search_done_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      code_done_pulse <= best_done;
      search_done_pulse <= search_finishing;
      overrun_pulse <= (write0 & slot0_valid & ~result0_read) | (write1 & slot1_valid & ~result1_read);
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_start | best_done | result0_read | result1_read),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result0_pos <= '0;
      result0_score <= '0;
      result1_pos <= '0;
      result1_score <= '0;
      result_seed <= '0;
      result_slot <= 1'b0;
    end else begin
      if (search_start) begin
        result_seed <= search_seed;
        result_slot <= 1'b0;
      end else if (best_done) begin
        result_seed <= result_seed + 10'd1;
        result_slot <= ~result_slot;
      end

      if (write0) begin
        result0_pos <= {1'b1, 10'd0, result_seed, epoch_index};
        result0_score <= best_score;
      end else if (result0_read) begin
        result0_pos[31] <= 1'b0;
      end

      if (write1) begin
        result1_pos <= {1'b1, 10'd0, result_seed, epoch_index};
        result1_score <= best_score;
      end else if (result1_read) begin
        result1_pos[31] <= 1'b0;
      end
    end
  end

endmodule
