module code_window
  import ocm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,
  input  logic                           start,
  input  logic [9:0]                     seed,
  input  logic                           advance,
  output logic                           ready,
  output logic [(NUM_CORRELATORS+3)/2:0] chips,
  output logic [(NUM_CORRELATORS+3)/2:0] epochs,
  output logic                           parity,
  output logic [8:0]                     window_word,
  output logic [7:0]                     window_pass
);

  localparam int CHIPS = (NUM_CORRELATORS + 3) / 2 + 1;
  localparam logic [4:0] LAST_CHIP = 5'(CHIPS - 1);
  localparam logic [7:0] LAST_PASS = 8'(NUM_PASSES - 1);
  localparam logic [4:0] PASS_STEP = 5'(NUM_CORRELATORS);

  function automatic logic [9:0] g1_step(input logic [9:0] state);
    return {state[8:0], state[2] ^ state[9]};
  endfunction

  function automatic logic [9:0] g2_step(input logic [9:0] state);
    return {state[8:0], state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9]};
  endfunction

  // code state at the first chip of the pass being prepared
  logic [9:0] start_g1;
  logic [9:0] start_g2;
  logic       start_parity;
  logic [9:0] code_seed;
  logic [7:0] prepare_pass;
  logic [3:0] advance_left;

  // chips of the prepared pass, filled one chip per cycle
  logic             filling;
  logic [4:0]       fill_count;
  logic [9:0]       fill_g1;
  logic [9:0]       fill_g2;
  logic [CHIPS-1:0] fill_chips;
  logic [CHIPS-1:0] fill_epochs;

  // code state at the chip after the window
  logic [9:0]       run_g1;
  logic [9:0]       run_g2;

  logic       pass_begins;
  logic [4:0] parity_sum;
  logic [9:0] source_g1;
  logic [9:0] source_g2;
  logic [9:0] run_next_g1;
  logic [9:0] run_next_g2;

  assign pass_begins = advance & (window_word == 9'd511);
  assign parity_sum = {4'd0, start_parity} + PASS_STEP;
  assign source_g1 = (fill_count == 5'd0) ? start_g1 : fill_g1;
  assign source_g2 = (fill_count == 5'd0) ? start_g2 : fill_g2;
  assign run_next_g1 = g1_step(run_g1);
  assign run_next_g2 = g2_step(run_g2);
  assign ready = ~filling;

  // next pass preparation
  logic prepare_clk;

  clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (start | pass_begins | (advance_left != 4'd0) | filling),
    .test_enable (scan_enable),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_g1 <= '1;
      start_g2 <= '0;
      start_parity <= 1'b0;
      code_seed <= '0;
      prepare_pass <= '0;
      advance_left <= '0;
      filling <= 1'b0;
      fill_count <= '0;
      fill_g1 <= '0;
      fill_g2 <= '0;
      fill_chips <= '0;
      fill_epochs <= '0;
    end else if (start) begin
      start_g1 <= '1;
      start_g2 <= seed;
      start_parity <= 1'b0;
      code_seed <= seed;
      prepare_pass <= '0;
      advance_left <= '0;
      filling <= 1'b1;
      fill_count <= '0;
    end else if (pass_begins) begin
      assert (!filling);
      if (prepare_pass == LAST_PASS) begin
        start_g1 <= '1;
        start_g2 <= code_seed + 10'd1;
        start_parity <= 1'b0;
        code_seed <= code_seed + 10'd1;
        prepare_pass <= '0;
        advance_left <= '0;
      end else begin
        start_parity <= parity_sum[0];
        prepare_pass <= prepare_pass + 8'd1;
        advance_left <= parity_sum[4:1];
      end
      filling <= 1'b1;
      fill_count <= '0;
    end else if (advance_left != 4'd0) begin
      start_g1 <= g1_step(start_g1);
      start_g2 <= g2_step(start_g2);
      advance_left <= advance_left - 4'd1;
    end else if (filling) begin
      fill_chips <= {source_g1[9] ^ source_g2[9], fill_chips[CHIPS-1:1]};
      fill_epochs <= {source_g1 == 10'h3ff, fill_epochs[CHIPS-1:1]};
      fill_g1 <= g1_step(source_g1);
      fill_g2 <= g2_step(source_g2);
      fill_count <= fill_count + 5'd1;
      if (fill_count == LAST_CHIP) begin
        filling <= 1'b0;
      end
    end
  end

  // window of the word in the address register, two chips on per word. Chip 0 holds
  // the first half-chip of the word, or only its second half when parity is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_g1 <= '0;
      run_g2 <= '0;
      chips <= '0;
      epochs <= '0;
      parity <= 1'b0;
      window_word <= 9'd511;
      window_pass <= LAST_PASS;
    end else if (start) begin
      window_word <= 9'd511;
      window_pass <= LAST_PASS;
    end else if (pass_begins) begin
      run_g1 <= fill_g1;
      run_g2 <= fill_g2;
      chips <= fill_chips;
      epochs <= fill_epochs;
      parity <= start_parity;
      window_word <= 9'd0;
      window_pass <= prepare_pass;
    end else if (advance) begin
      run_g1 <= g1_step(run_next_g1);
      run_g2 <= g2_step(run_next_g2);
      chips <= {run_next_g1[9] ^ run_next_g2[9], run_g1[9] ^ run_g2[9], chips[CHIPS-1:2]};
      epochs <= {run_next_g1 == 10'h3ff, run_g1 == 10'h3ff, epochs[CHIPS-1:2]};
      window_word <= window_word + 9'd1;
    end
  end

endmodule
