module front_end #(
  parameter int LANE_OFFSET = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               scan_enable,
  input  logic        [7:0]  frame_cycle,
  input  logic               adc_clk,
  input  logic               adc_rst_n,
  input  logic        [13:0] adc_data,
  output logic               adc_cnv,
  input  logic        [31:0] tone_word,
  input  logic signed [15:0] tone_offset,
  input  logic        [3:0]  fe_shift,
  output logic               bb_valid,
  output logic signed [7:0]  bb_i,
  output logic signed [7:0]  bb_q,
  input  logic               clear_ovf,
  input  logic               clear_unf,
  output logic               ovf,
  output logic               unf
);

  localparam logic [4:0] STEP_IDLE = 5'd0;
  localparam logic [4:0] STEP_DC = 5'd1;
  localparam logic [4:0] STEP_COSINE = 5'd2;
  localparam logic [4:0] STEP_SINE = 5'd14;
  localparam logic [4:0] STEP_QUADRATURE = 5'd15;
  localparam logic [4:0] STEP_OUTPUT = 5'd27;
  localparam logic [7:0] READ_CYCLE = 8'((LANE_OFFSET + 255) % 256);
  localparam logic [7:0] PRIME_CYCLE = 8'((LANE_OFFSET + 191) % 256);

  // convert clock, high for the first half of each sample period, one cycle behind the frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_cnv <= 1'b0;
    end else begin
      adc_cnv <= ~frame_cycle[5];
    end
  end

  // capture on the data clock
  logic [13:0] adc_word;
  logic        adc_toggle;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_word <= '0;
      adc_toggle <= 1'b0;
    end else begin
      adc_word <= adc_data;
      adc_toggle <= ~adc_toggle;
    end
  end

  // datapath step counter
  logic [4:0] step;
  logic       busy;

  assign busy = step != STEP_IDLE;

  // the word is stable for a whole data clock period after the toggle
  logic toggle_synced;
  logic toggle_seen;
  logic sample_strobe;
  logic signed [13:0] x;

  sync_cell u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_toggle),
    .q     (toggle_synced)
  );

  assign sample_strobe = toggle_synced ^ toggle_seen;

  // a word that arrives while the previous one is still processed is dropped and counts as an overflow
  logic word_lost;

  assign word_lost = sample_strobe & busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      x <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      if (sample_strobe && !busy) begin
        x <= adc_word;
      end
    end
  end

  // datapath clock runs only while a sample is processed
  logic dsp_clk;

  clock_gate u_dsp_gate (
    .clk         (clk),
    .enable      (sample_strobe | busy),
    .test_enable (test_enable),
    .gated_clk   (dsp_clk)
  );

  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (step == STEP_OUTPUT) begin
      step <= STEP_IDLE;
    end else begin
      step <= step + 5'd1;
    end
  end

  // dc removal
  logic signed [23:0] dc_acc;
  logic signed [14:0] difference;
  logic signed [13:0] y;

  assign difference = x - $signed(dc_acc[23:10]);

  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      dc_acc <= '0;
    end else begin
      if (step == STEP_DC) begin
        if (difference > 15'sd8191) begin
          y <= 14'sd8191;
        end else if (difference < -15'sd8192) begin
          y <= -14'sd8192;
        end else begin
          y <= difference[13:0];
        end
      end
      if (step == STEP_COSINE) begin
        dc_acc <= dc_acc + 24'(y);
      end
    end
  end

  // tone nco, step word registered at the strobe
  logic [31:0]        tone_word_sampled;
  logic signed [15:0] tone_offset_sampled;
  logic [11:0]        magnitude;
  logic               negative;

  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_word_sampled <= '0;
      tone_offset_sampled <= '0;
    end else if (step == STEP_IDLE) begin
      tone_word_sampled <= tone_word;
      tone_offset_sampled <= tone_offset;
    end
  end

  tone_nco u_tone_nco (
    .clk         (dsp_clk),
    .rst_n       (rst_n),
    .advance     (step == STEP_DC),
    .tone_word   (tone_word_sampled),
    .tone_offset (tone_offset_sampled),
    .select_sine (step == STEP_SINE),
    .magnitude   (magnitude),
    .negative    (negative)
  );

  // mixer, one shift-and-add multiplier: steps 3 to 14 add y*cos, steps 15 to 26 add -y*sin
  logic [11:0]        multiplier;
  logic signed [25:0] operand;
  logic signed [14:0] y_positive;
  logic signed [14:0] y_negative;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic               quadrature;
  logic signed [28:0] accumulated;

  assign y_positive = 15'(y);
  assign y_negative = -15'(y);
  assign quadrature = step >= STEP_QUADRATURE;
  assign accumulated = (quadrature ? sum_q : sum_i) + 29'(operand);

  // decimation by four
  logic [1:0]        group;
  logic [3:0]        shift;
  logic              group_done;
  logic signed [7:0] out_i;
  logic signed [7:0] out_q;

  assign group_done = (step == STEP_OUTPUT) && (group == 2'd3);
  assign out_i = saturate($signed(sum_i[28:10]) >>> shift);
  assign out_q = saturate($signed(sum_q[28:10]) >>> shift);

  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
      operand <= '0;
      sum_i <= '0;
      sum_q <= '0;
      group <= '0;
      shift <= '0;
    end else begin
      if (step == STEP_DC && group == 2'd0) begin
        shift <= fe_shift;
      end

      // the product signs of y*cos and -y*sin are folded into the operand
      if (step == STEP_COSINE) begin
        multiplier <= magnitude;
        operand <= 26'(negative ? y_negative : y_positive);
      end else if (step == STEP_SINE) begin
        multiplier <= magnitude;
        operand <= 26'(negative ? y_positive : y_negative);
      end else begin
        multiplier <= multiplier >> 1;
        operand <= operand <<< 1;
      end

      if (step > STEP_COSINE && step < STEP_OUTPUT && multiplier[0]) begin
        if (quadrature) begin
          sum_q <= accumulated;
        end else begin
          sum_i <= accumulated;
        end
      end

      if (step == STEP_OUTPUT) begin
        group <= group + 2'd1;
        if (group_done) begin
          sum_i <= '0;
          sum_q <= '0;
        end
      end
    end
  end

  // elastic buffer, two entries
  // Reading starts only once an entry is held 64 cycles before a read point. Otherwise a group that
  // ends just before the read cycle is taken at once, and a later group that jitter moves into the
  // read cycle misses its read and leaves the port a sample behind.
  logic [15:0] entry_0;
  logic [15:0] entry_1;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_after_take;
  logic        primed;
  logic        prime_point;
  logic        read_point;
  logic        take;
  logic        store;
  logic        entry_clk;

  assign prime_point = frame_cycle == PRIME_CYCLE;
  assign read_point = frame_cycle == READ_CYCLE;
  assign take = read_point && primed && count != 2'd0;
  assign count_after_take = count - {1'b0, take};
  assign store = group_done && count_after_take != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      primed <= 1'b0;
      ovf <= 1'b0;
      unf <= 1'b0;
      bb_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
      if (prime_point && count != 2'd0) begin
        primed <= 1'b1;
      end
      count <= count_after_take + {1'b0, store};

      bb_valid <= take;

      // sticky flags, a new event wins over a clear
      ovf <= (ovf && !clear_ovf) || (group_done && !store) || word_lost;
      unf <= (unf && !clear_unf) || (read_point && primed && !take);
    end
  end

  // entries and output word
  // The entry gate is forced open by scan_en alone, not by test_mode as the dsp gate is, so its enable also
  // works in test mode and scan capture tests it.
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (store | read_point),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_0 <= '0;
      entry_1 <= '0;
      bb_i <= '0;
      bb_q <= '0;
    end else begin
      if (store) begin
        if (write_pointer) begin
          entry_1 <= {out_q, out_i};
        end else begin
          entry_0 <= {out_q, out_i};
        end
      end

      if (read_point) begin
        if (!take) begin
          bb_i <= '0;
          bb_q <= '0;
        end else if (read_pointer) begin
          bb_i <= entry_1[7:0];
          bb_q <= entry_1[15:8];
        end else begin
          bb_i <= entry_0[7:0];
          bb_q <= entry_0[15:8];
        end
      end
    end
  end

  function automatic logic signed [7:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd127) begin
      return 8'sd127;
    end else if (value < -19'sd127) begin
      return -8'sd127;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
