module tracking_lane
  import ocm_pkg::*;
#(
  parameter int LANE_OFFSET = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic [7:0]        frame_cycle,

  input  logic              bb_valid,
  input  logic signed [7:0] bb_i,
  input  logic signed [7:0] bb_q,
  output logic [10:0]       sample_index,
  output logic              sample_taken,

  input  logic              lane_run,
  output logic              lane_ready,

  input  logic              start_go,
  input  logic [5:0]        start_channel,
  input  logic [9:0]        start_seed,
  input  logic [10:0]       start_epoch,
  output logic              start_pending,
  input  logic              stop_go,
  input  logic [5:0]        stop_channel,
  output logic              stop_pending,

  output logic              ctx_rd_en,
  output logic [7:0]        ctx_rd_addr,
  input  logic [63:0]       ctx_rd_data,
  output logic              ctx_wr_en,
  output logic [7:0]        ctx_wr_addr,
  output logic [63:0]       ctx_wr_data,

  output logic              dump_valid,
  output logic [1:0]        dump_word,
  output logic [63:0]       dump_data,

  input  logic              return_valid,
  input  logic [15:0]       return_phase,
  input  logic [9:0]        return_rate,
  input  logic [5:0]        return_ref_i,
  input  logic [5:0]        return_ref_q,
  input  logic [1:0]        return_lock,
  input  logic              frame_valid,
  input  logic [5:0]        frame_count,
  input  logic [31:0]       frame_shift,
  input  logic              frame_bad,

  output logic              visit_valid,
  output logic [5:0]        visit_channel,
  output logic              visit_epoch,
  output logic              visit_start,
  output logic              visit_stop,
  output logic [5:0]        visit_frame_count,
  output logic [31:0]       visit_frame_shift,
  output logic              visit_frame_bad,

  input  logic              ctx_req,
  input  logic              ctx_we,
  input  logic [8:0]        ctx_addr,
  input  logic [31:0]       ctx_wdata,
  output logic              ctx_done,
  output logic [31:0]       ctx_rdata
);

  // loop results return with the E word in stage 11, decoder state with it in stage 14
  if (CONTEXT_WRITE_DELAY != 16) begin : g_delay_check
    $error("tracking_lane is laid out for a write-back 16 cycles after the read");
  end

  // stage addresses from a local copy of the frame counter
  logic [7:0] position;
  logic [7:0] address_1;
  logic [1:0] word_2;
  logic [7:0] address_3;
  logic [7:0] address_11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'(-LANE_OFFSET);
    end else begin
      position <= frame_cycle + 8'(1 - LANE_OFFSET);
    end
  end

  assign address_1 = position - 8'd1;
  assign word_2 = position[1:0] - 2'd2;
  assign address_3 = position - 8'd3;
  assign address_11 = position - 8'd11;

  logic        initializing;
  logic        running;
  logic        run_next;
  // stage flags stay packed: the RTL comparison numbers an unpacked array's bits from 0 while synthesis
  // keeps the stage numbers, and the two namings then pair the wrong stages
  logic [15:1] valid_q;
  logic [14:5] epoch_q;
  logic [12:3] start_q;
  logic [12:3] stop_q;
  logic [63:0] read_data;
  logic [63:0] word_q [3:15];
  logic        pipeline_busy;

  assign lane_ready = ~initializing;
  assign pipeline_busy = |valid_q;

  // sample of the sweep
  logic              sweep_sample;
  logic signed [7:0] sweep_i;
  logic signed [7:0] sweep_q;
  logic [10:0]       sweep_index;
  logic signed [7:0] accumulate_i;
  logic signed [7:0] accumulate_q;
  logic              accumulate_point;
  logic              sweep_clk;

  assign sample_taken = bb_valid;
  assign accumulate_point = address_3 == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_sample <= 1'b0;
    end else if (position == 8'd0) begin
      sweep_sample <= bb_valid;
    end
  end

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (bb_valid | accumulate_point),
    .test_enable (scan_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      sweep_i <= '0;
      sweep_q <= '0;
      sweep_index <= '0;
      accumulate_i <= '0;
      accumulate_q <= '0;
    end else begin
      if (bb_valid) begin
        sweep_i <= bb_i;
        sweep_q <= bb_q;
        sweep_index <= sample_index;
        sample_index <= (sample_index == 11'(CODE_HALF_CHIPS - 1)) ? 11'd0 : sample_index + 11'd1;
      end

      // the last words of a sweep still accumulate the previous sample
      if (accumulate_point) begin
        accumulate_i <= sweep_i;
        accumulate_q <= sweep_q;
      end
    end
  end

  // channel start and stop requests
  logic [5:0]  start_channel_q;
  logic [9:0]  start_seed_q;
  logic [10:0] start_epoch_q;
  logic [5:0]  stop_channel_q;
  logic        match_slot;
  logic        stop_hit;
  logic        start_hit;
  logic        visit_start_q;
  logic        visit_stop_q;
  logic [9:0]  visit_seed;
  logic        start_accept;
  logic        start_clk;

  assign start_accept = start_go & ~start_pending & (start_epoch < 11'(CODE_HALF_CHIPS));
  assign match_slot = valid_q[1] & (address_1[1:0] == 2'd0);
  assign stop_hit = match_slot & stop_pending & (stop_channel_q == address_1[7:2]);
  assign start_hit = match_slot & start_pending & ~stop_hit & sweep_sample
                   & (start_channel_q == address_1[7:2]) & (start_epoch_q == sweep_index);

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_channel_q <= '0;
      start_seed_q <= '0;
      start_epoch_q <= '0;
    end else begin
      start_channel_q <= start_channel;
      start_seed_q <= start_seed;
      start_epoch_q <= start_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stop_pending <= 1'b0;
      stop_channel_q <= '0;
      visit_start_q <= 1'b0;
      visit_stop_q <= 1'b0;
      visit_seed <= '0;
    end else begin
      // one request of each kind at a time, later ones are dropped
      if (start_accept) begin
        start_pending <= 1'b1;
      end else if (start_hit) begin
        start_pending <= 1'b0;
      end

      if (stop_go & ~stop_pending) begin
        stop_pending <= 1'b1;
        stop_channel_q <= stop_channel;
      end else if (stop_hit) begin
        stop_pending <= 1'b0;
      end

      // held for the four words of the visit
      if (address_1[1:0] == 2'd0) begin
        visit_start_q <= start_hit;
        visit_stop_q <= stop_hit;
        visit_seed <= start_seed_q;
      end
    end
  end

  // read port and sweep control
  logic       window_start;
  logic       window_refuse;
  logic       window_refused;
  logic [3:1] window_phase;
  logic       window_write;
  logic       window_half;
  logic [7:0] window_address;
  logic [31:0] window_data;
  logic       window_open;
  logic       window_clk;

  assign run_next = (position == 8'd255)
                  ? lane_run & (lane_ready | (initializing & (ctx_wr_addr == 8'd255)))
                  : running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ctx_rd_en <= 1'b0;
      ctx_rd_addr <= '0;
    end else begin
      running <= run_next;
      ctx_rd_en <= run_next | window_start;
      ctx_rd_addr <= window_start ? ctx_addr[8:1] : position + 8'd1;
    end
  end

  // word substitution for start and stop visits, unused E bits cleared
  logic [63:0] source;

  always_comb begin
    source = read_data;
    if (word_2 == 2'd0) begin
      source[63:60] = 4'd0;
    end
    if (visit_stop_q) begin
      source = '0;
    end else if (visit_start_q) begin
      source = '0;
      if (word_2 == 2'd0) begin
        source[58:38] = {1'b1, visit_seed, 10'h3ff};
      end
    end
  end

  // code state of the visit, E in stage 3 and P in stage 2
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [15:0] code_phase;
  logic [9:0]  code_rate;
  logic        chip_now;
  logic        chip_next;
  logic        chip_previous;
  logic [16:0] phase_total;
  logic        code_step;

  assign g1 = word_q[3][47:38];
  assign g2 = word_q[3][57:48];
  assign code_phase = source[53:38];
  assign code_rate = source[63:54];

  assign chip_now = g1[9] ^ g2[9];
  assign chip_next = g1[8] ^ g2[8];
  assign chip_previous = g1[0] ^ g1[3] ^ g2[0] ^ g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9];

  assign phase_total = {1'b0, code_phase} + 17'd32768 + {{7{code_rate[9]}}, code_rate};
  assign code_step = phase_total[16];

  logic        visit_track;
  logic        visit_epoch_q;
  logic [3:0]  visit_chips;
  logic [9:0]  visit_g1;
  logic [9:0]  visit_g2;
  logic [15:0] visit_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_track <= 1'b0;
      visit_epoch_q <= 1'b0;
      visit_chips <= '0;
      visit_g1 <= '0;
      visit_g2 <= '0;
      visit_phase <= '0;
    end else if (address_3[1:0] == 2'd0) begin
      visit_track <= valid_q[3] & word_q[3][58] & sweep_sample;
      visit_epoch_q <= valid_q[3] & word_q[3][58] & sweep_sample & code_step & (g1 == 10'h1ff);
      visit_chips[0] <= code_phase[15] ? chip_next : chip_now;
      visit_chips[1] <= chip_now;
      visit_chips[2] <= code_phase[15] ? chip_now : chip_previous;
      visit_chips[3] <= g1[9];
      visit_g1 <= code_step ? {g1[8:0], g1[2] ^ g1[9]} : g1;
      visit_g2 <= code_step ? {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]} : g2;
      visit_phase <= phase_total[15:0];
    end
  end

  // accumulation in stage 4
  logic [1:0]  word_index;
  logic        chip;
  logic [18:0] addend_i;
  logic [18:0] addend_q;
  logic [63:0] accumulated;

  assign word_index = position[1:0];
  assign chip = visit_chips[word_index];
  assign addend_i = chip ? -19'(accumulate_i) : 19'(accumulate_i);
  assign addend_q = chip ? -19'(accumulate_q) : 19'(accumulate_q);

  always_comb begin
    accumulated = word_q[4];
    if (visit_track) begin
      accumulated[18:0] = word_q[4][18:0] + addend_i;
      accumulated[37:19] = word_q[4][37:19] + addend_q;
      if (word_index == 2'd0) begin
        accumulated[57:38] = {visit_g2, visit_g1};
      end
      if (word_index == 2'd1) begin
        accumulated[53:38] = visit_phase;
      end
    end
  end

  // loop and decoder results, merged into each word as it passes
  logic [63:0] merged_l_code;
  logic [63:0] merged_p_code;
  logic [63:0] merged_n_frame;
  logic [63:0] merged_l_frame;
  logic [63:0] merged_e_frame;

  always_comb begin
    merged_l_code = word_q[9];
    merged_p_code = word_q[10];
    if (return_valid) begin
      merged_l_code[51:38] = {return_lock, return_ref_q, return_ref_i};
      merged_p_code[63:38] = {return_rate, return_phase};
    end

    merged_n_frame = word_q[11];
    merged_l_frame = word_q[12];
    merged_e_frame = word_q[14];
    if (frame_valid) begin
      merged_n_frame[63:38] = frame_shift[25:0];
      merged_l_frame[63:52] = {frame_shift[31:26], frame_count};
      merged_e_frame[59] = frame_bad;
    end
  end

  // context pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      valid_q <= '0;
      epoch_q <= '0;
      start_q <= '0;
      stop_q <= '0;
      for (int n = 3; n <= 15; n++) begin
        word_q[n] <= '0;
      end
      dump_word <= '0;
    end else begin
      read_data <= ctx_rd_data;

      valid_q[1] <= running;
      for (int n = 2; n <= 15; n++) begin
        valid_q[n] <= valid_q[n-1];
      end

      start_q[3] <= visit_start_q;
      stop_q[3] <= visit_stop_q;
      for (int n = 4; n <= 12; n++) begin
        start_q[n] <= start_q[n-1];
        stop_q[n] <= stop_q[n-1];
      end

      epoch_q[5] <= visit_epoch_q;
      for (int n = 6; n <= 14; n++) begin
        epoch_q[n] <= epoch_q[n-1];
      end

      word_q[3] <= source;
      word_q[4] <= word_q[3];
      word_q[5] <= accumulated;
      dump_word <= word_index;

      // sums restart from zero after the dump
      word_q[6] <= epoch_q[5] ? {word_q[5][63:38], 38'd0} : word_q[5];

      for (int n = 7; n <= 9; n++) begin
        word_q[n] <= word_q[n-1];
      end
      word_q[10] <= merged_l_code;
      word_q[11] <= merged_p_code;
      word_q[12] <= merged_n_frame;
      word_q[13] <= merged_l_frame;
      word_q[14] <= word_q[13];
      word_q[15] <= merged_e_frame;
    end
  end

  assign dump_valid = epoch_q[5];
  assign dump_data = word_q[5];

  // visit record for the decoder, E in stage 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_channel <= '0;
    end else begin
      visit_valid <= valid_q[11] & (address_11[1:0] == 2'd0);
      visit_channel <= address_11[7:2];
    end
  end

  assign visit_epoch = epoch_q[12];
  assign visit_start = start_q[12];
  assign visit_stop = stop_q[12];
  assign visit_frame_bad = word_q[12][59];
  assign visit_frame_count = word_q[10][57:52];
  assign visit_frame_shift = {word_q[10][63:58], word_q[9][63:38]};

  // host window, open only while the lane is halted and drained
  assign window_open = lane_ready & ~lane_run & ~running & ~pipeline_busy & ~(|window_phase);
  assign window_start = ctx_req & window_open;
  assign window_refuse = ctx_req & ~window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= '0;
      window_refused <= 1'b0;
    end else begin
      window_phase <= {window_phase[2:1], window_start};
      window_refused <= window_refuse;
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_start),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      window_half <= 1'b0;
      window_address <= '0;
      window_data <= '0;
    end else begin
      window_write <= ctx_we;
      window_half <= ctx_addr[0];
      window_address <= ctx_addr[8:1];
      window_data <= ctx_wdata;
    end
  end

  assign ctx_done = window_refused | window_phase[3];
  assign ctx_rdata = (window_phase[3] & ~window_write) ? (window_half ? read_data[63:32] : read_data[31:0]) : 32'd0;

  // write port
  // frame 0 clears every word, and a window write merges its half into the word it has read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      ctx_wr_en <= 1'b1;
      ctx_wr_addr <= '0;
      ctx_wr_data <= '0;
    end else if (initializing) begin
      ctx_wr_addr <= ctx_wr_addr + 8'd1;
      if (ctx_wr_addr == 8'd255) begin
        initializing <= 1'b0;
        ctx_wr_en <= 1'b0;
      end
    end else if (window_phase[3] & window_write) begin
      ctx_wr_en <= 1'b1;
      ctx_wr_addr <= window_address;
      ctx_wr_data <= window_half ? {window_data, read_data[31:0]} : {read_data[63:32], window_data};
    end else begin
      ctx_wr_en <= valid_q[15];
      ctx_wr_addr <= position - 8'd15;
      ctx_wr_data <= word_q[15];
    end
  end

`ifndef SYNTHESIS
  sample_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    bb_valid |-> position == 8'd0);
  return_with_dump: assert property (@(posedge clk) disable iff (!rst_n)
    return_valid |-> epoch_q[11] && valid_q[11] && position[1:0] == 2'd3);
  frame_with_dump: assert property (@(posedge clk) disable iff (!rst_n)
    frame_valid |-> epoch_q[14] && valid_q[14] && position[1:0] == 2'd2);
`endif

endmodule
