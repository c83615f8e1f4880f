module loop_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               dump_valid_a,
  input  logic [1:0]         dump_word_a,
  input  logic [63:0]        dump_data_a,
  input  logic               dump_valid_b,
  input  logic [1:0]         dump_word_b,
  input  logic [63:0]        dump_data_b,

  input  logic [13:0]        loop_gains,
  input  logic               tone_loop_a,
  input  logic               tone_loop_b,
  output logic signed [15:0] tone_offset_a,
  output logic signed [15:0] tone_offset_b,

  output logic               return_valid_a,
  output logic               return_valid_b,
  output logic [15:0]        return_phase,
  output logic [9:0]         return_rate,
  output logic [5:0]         return_ref_i,
  output logic [5:0]         return_ref_q,
  output logic [1:0]         return_lock,

  output logic               decision_valid,
  output logic               decision_port,
  output logic               decision_bit,
  output logic [11:0]        decision_pilot,
  output logic [11:0]        decision_noise,
  output logic               decision_locked
);

  logic        dump_valid [2];
  logic [1:0]  dump_word [2];
  logic [63:0] dump_data [2];
  logic        tone_loop [2];

  assign dump_valid[0] = dump_valid_a;
  assign dump_valid[1] = dump_valid_b;
  assign dump_word[0] = dump_word_a;
  assign dump_word[1] = dump_word_b;
  assign dump_data[0] = dump_data_a;
  assign dump_data[1] = dump_data_b;
  assign tone_loop[0] = tone_loop_a;
  assign tone_loop[1] = tone_loop_b;

  // magnitudes of the word on each dump bus
  logic [18:0] magnitude_i [2];
  logic [18:0] magnitude_q [2];
  logic [19:0] magnitude [2];
  logic [18:0] peak [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      magnitude_i[lane] = dump_data[lane][18] ? -dump_data[lane][18:0] : dump_data[lane][18:0];
      magnitude_q[lane] = dump_data[lane][37] ? -dump_data[lane][37:19] : dump_data[lane][37:19];
      magnitude[lane] = {1'b0, magnitude_i[lane]} + {1'b0, magnitude_q[lane]};
      peak[lane] = (magnitude_i[lane] > magnitude_q[lane]) ? magnitude_i[lane] : magnitude_q[lane];
    end
  end

  // one dump per lane, collected a word per cycle under its own clock gate
  logic [19:0]        early_sum [2];
  logic [19:0]        prompt_sum [2];
  logic [19:0]        late_sum [2];
  logic [19:0]        noise_sum [2];
  logic [18:0]        prompt_peak [2];
  logic signed [18:0] prompt_i [2];
  logic signed [18:0] prompt_q [2];
  logic [15:0]        code_phase [2];
  logic signed [9:0]  code_rate [2];
  logic signed [5:0]  ref_i [2];
  logic signed [5:0]  ref_q [2];
  logic [1:0]         lock_count [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_collect
    logic [3:0]         word_clk;
    logic [19:0]        early;
    logic [19:0]        prompt;
    logic [19:0]        late;
    logic [19:0]        noise;
    logic [18:0]        prompt_max;
    logic signed [18:0] in_phase;
    logic signed [18:0] quadrature;
    logic [15:0]        phase;
    logic signed [9:0]  rate;
    logic signed [5:0]  reference_i;
    logic signed [5:0]  reference_q;
    logic [1:0]         lock;

    for (genvar word = 0; word < 4; word++) begin : g_word
      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (dump_valid[lane] & (dump_word[lane] == 2'(word))),
        .test_enable (test_enable),
        .gated_clk   (word_clk[word])
      );
    end

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        early <= '0;
      end else begin
        early <= magnitude[lane];
      end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        prompt <= '0;
        prompt_max <= '0;
        in_phase <= '0;
        quadrature <= '0;
        phase <= '0;
        rate <= '0;
      end else begin
        prompt <= magnitude[lane];
        prompt_max <= peak[lane];
        in_phase <= dump_data[lane][18:0];
        quadrature <= dump_data[lane][37:19];
        phase <= dump_data[lane][53:38];
        rate <= dump_data[lane][63:54];
      end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        late <= '0;
        reference_i <= '0;
        reference_q <= '0;
        lock <= '0;
      end else begin
        late <= magnitude[lane];
        reference_i <= dump_data[lane][43:38];
        reference_q <= dump_data[lane][49:44];
        lock <= dump_data[lane][51:50];
      end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        noise <= '0;
      end else begin
        noise <= magnitude[lane];
      end
    end

    assign early_sum[lane] = early;
    assign prompt_sum[lane] = prompt;
    assign late_sum[lane] = late;
    assign noise_sum[lane] = noise;
    assign prompt_peak[lane] = prompt_max;
    assign prompt_i[lane] = in_phase;
    assign prompt_q[lane] = quadrature;
    assign code_phase[lane] = phase;
    assign code_rate[lane] = rate;
    assign ref_i[lane] = reference_i;
    assign ref_q[lane] = reference_q;
    assign lock_count[lane] = lock;
  end

  // slot steps, step 0 being the cycle after the N word of a dump
  logic       noise_done [2];
  logic [4:0] valid;
  logic [3:0] lane;
  logic       pipeline_clk;

  assign valid[0] = noise_done[0] | noise_done[1];
  assign lane[0] = noise_done[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_done[0] <= 1'b0;
      noise_done[1] <= 1'b0;
      valid[4:1] <= '0;
      lane[3:1] <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        noise_done[index] <= dump_valid[index] & (dump_word[index] == 2'd3);
      end
      valid[4:1] <= valid[3:0];
      lane[3:1] <= lane[2:0];
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|valid),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // step 0, early minus late and lock test
  logic signed [20:0] discriminator;
  logic               detect;
  logic [3:0]         k_phase;
  logic [3:0]         k_rate;
  logic [3:0]         k_tone_1;
  logic [3:0]         k_tone_2;
  logic [3:0]         k_tone_3;
  logic [3:1]         tone_enable;
  logic [22:0]        noise_threshold;

  assign noise_threshold = {3'd0, noise_sum[lane[0]]} << loop_gains[13:12];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      discriminator <= '0;
      detect <= 1'b0;
      k_phase <= '0;
      k_rate <= '0;
      k_tone_1 <= '0;
      k_tone_2 <= '0;
      k_tone_3 <= '0;
      tone_enable <= '0;
    end else begin
      discriminator <= $signed({1'b0, early_sum[lane[0]]}) - $signed({1'b0, late_sum[lane[0]]});
      detect <= {3'd0, prompt_sum[lane[0]]} > noise_threshold;
      k_phase <= loop_gains[3:0];
      k_rate <= loop_gains[7:4];
      k_tone_1 <= loop_gains[11:8];
      k_tone_2 <= k_tone_1;
      k_tone_3 <= k_tone_2;
      tone_enable <= {tone_enable[2:1], tone_loop[lane[0]]};
    end
  end

  // step 1, code loop, reference and lock count, back at the lane in step 2
  logic signed [20:0] phase_error;
  logic signed [14:0] correction;
  logic signed [17:0] phase_total;
  logic signed [20:0] rate_error;
  logic signed [21:0] rate_total;
  logic [3:0]         ref_shift;
  logic signed [18:0] ref_i_full;
  logic signed [18:0] ref_q_full;

  assign phase_error = discriminator >>> k_phase;
  assign rate_error = discriminator >>> k_rate;

  always_comb begin
    if (phase_error > 21'sd16383) begin
      correction = 15'sd16383;
    end else if (phase_error < -21'sd16384) begin
      correction = -15'sd16384;
    end else begin
      correction = phase_error[14:0];
    end
  end

  assign phase_total = $signed({2'b00, code_phase[lane[1]]}) + 18'(correction);
  assign rate_total = 22'(code_rate[lane[1]]) + 22'(rate_error);

  always_comb begin
    ref_shift = '0;
    for (int bit_index = 5; bit_index <= 18; bit_index++) begin
      if (prompt_peak[lane[1]][bit_index]) begin
        ref_shift = 4'(bit_index - 4);
      end
    end
  end

  assign ref_i_full = prompt_i[lane[1]] >>> ref_shift;
  assign ref_q_full = prompt_q[lane[1]] >>> ref_shift;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_phase <= '0;
      return_rate <= '0;
      return_ref_i <= '0;
      return_ref_q <= '0;
      return_lock <= '0;
    end else begin
      if (phase_total < 0) begin
        return_phase <= 16'd0;
      end else if (phase_total > 18'sd65535) begin
        return_phase <= 16'hffff;
      end else begin
        return_phase <= phase_total[15:0];
      end

      if (rate_total > 22'sd511) begin
        return_rate <= 10'h1ff;
      end else if (rate_total < -22'sd512) begin
        return_rate <= 10'h200;
      end else begin
        return_rate <= rate_total[9:0];
      end

      return_ref_i <= ref_i_full[5:0];
      return_ref_q <= ref_q_full[5:0];

      if (!detect) begin
        return_lock <= 2'd0;
      end else if (lock_count[lane[1]] != 2'd3) begin
        return_lock <= lock_count[lane[1]] + 2'd1;
      end else begin
        return_lock <= 2'd3;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_a <= 1'b0;
      return_valid_b <= 1'b0;
    end else begin
      return_valid_a <= valid[1] & ~lane[1];
      return_valid_b <= valid[1] & lane[1];
    end
  end

  // two multipliers, dot terms in step 0 and cross terms in step 1
  logic               multiply_lane;
  logic signed [18:0] multiplicand_0;
  logic signed [18:0] multiplicand_1;
  logic signed [5:0]  multiplier_0;
  logic signed [5:0]  multiplier_1;
  logic signed [24:0] product_0;
  logic signed [24:0] product_1;

  assign multiply_lane = valid[1] ? lane[1] : lane[0];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_0 <= '0;
      multiplicand_1 <= '0;
      multiplier_0 <= '0;
      multiplier_1 <= '0;
      product_0 <= '0;
      product_1 <= '0;
    end else begin
      multiplicand_0 <= valid[1] ? prompt_q[multiply_lane] : prompt_i[multiply_lane];
      multiplicand_1 <= valid[1] ? prompt_i[multiply_lane] : prompt_q[multiply_lane];
      multiplier_0 <= ref_i[multiply_lane];
      multiplier_1 <= ref_q[multiply_lane];
      product_0 <= multiplicand_0 * multiplier_0;
      product_1 <= multiplicand_1 * multiplier_1;
    end
  end

  // one squarer, pilot in step 1 and noise in step 2
  logic [19:0] square_input;
  logic [15:0] amplitude;
  logic [31:0] square;
  logic [11:0] power;
  logic [11:0] pilot_power;

  assign square_input = valid[2] ? noise_sum[lane[2]] : prompt_sum[lane[1]];
  assign amplitude = square_input[19:4];
  assign square = amplitude * amplitude;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      pilot_power <= '0;
    end else begin
      power <= square[31:20];
      pilot_power <= power;
    end
  end

  // bit in step 2, tone error in step 3
  logic signed [25:0] dot;
  logic               bit_value;
  logic               locked;
  logic signed [25:0] tone_error;
  logic signed [25:0] tone_step;
  logic               tone_update;

  assign dot = 26'(product_0) + 26'(product_1);
  assign tone_error = bit_value ? 26'(product_1) - 26'(product_0) : 26'(product_0) - 26'(product_1);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_value <= 1'b0;
      locked <= 1'b0;
      tone_step <= '0;
      decision_port <= 1'b0;
      decision_bit <= 1'b0;
      decision_pilot <= '0;
      decision_locked <= 1'b0;
      tone_update <= 1'b0;
    end else begin
      bit_value <= dot < 0;
      locked <= return_lock == 2'd3;
      tone_step <= tone_error >>> k_tone_3;
      decision_port <= lane[3];
      decision_bit <= bit_value;
      decision_pilot <= pilot_power;
      decision_locked <= locked;
      tone_update <= locked & tone_enable[3];
    end
  end

  // by step 4 pilot_power has passed the pilot on and holds the noise power
  assign decision_noise = pilot_power;
  assign decision_valid = valid[4];

  // tone loop in step 4
  logic signed [15:0] tone_offset [2];
  logic signed [26:0] tone_total;

  assign tone_total = 27'(tone_offset[decision_port]) + 27'(tone_step);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_offset[0] <= '0;
      tone_offset[1] <= '0;
    end else if (valid[4] & tone_update) begin
      if (tone_total > 27'sd32767) begin
        tone_offset[decision_port] <= 16'sd32767;
      end else if (tone_total < -27'sd32768) begin
        tone_offset[decision_port] <= -16'sd32768;
      end else begin
        tone_offset[decision_port] <= tone_total[15:0];
      end
    end
  end

  assign tone_offset_a = tone_offset[0];
  assign tone_offset_b = tone_offset[1];

`ifndef SYNTHESIS
  one_lane_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(noise_done[0] && noise_done[1]) && !(valid[0] && valid[1]));
`endif

endmodule
