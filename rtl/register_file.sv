module register_file (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  input  logic        [14:0] command_address,
  input  logic        [31:0] command_data,
  input  logic               read_request_synced,
  input  logic               write_request_synced,
  output logic        [31:0] read_data,
  output logic               read_ack,

  output logic               lane_run_a,
  output logic               lane_run_b,
  output logic               tone_loop_a,
  output logic               tone_loop_b,
  output logic        [31:0] tone_word_a,
  output logic        [31:0] tone_word_b,
  output logic        [3:0]  fe_shift_a,
  output logic        [3:0]  fe_shift_b,
  output logic        [13:0] loop_gains,

  output logic               start_go_a,
  output logic        [5:0]  start_channel_a,
  output logic        [9:0]  start_seed_a,
  output logic        [10:0] start_epoch_a,
  input  logic               start_pending_a,
  output logic               start_go_b,
  output logic        [5:0]  start_channel_b,
  output logic        [9:0]  start_seed_b,
  output logic        [10:0] start_epoch_b,
  input  logic               start_pending_b,
  output logic               stop_go_a,
  output logic               stop_go_b,
  output logic        [5:0]  stop_channel,
  input  logic               stop_pending_a,
  input  logic               stop_pending_b,
  input  logic               lane_ready_a,
  input  logic               lane_ready_b,
  input  logic        [10:0] sample_index_a,
  input  logic        [10:0] sample_index_b,

  output logic               search_go,
  output logic        [9:0]  search_seed,
  output logic        [7:0]  search_count,
  output logic               search_port,
  output logic               search_capture,
  input  logic               search_busy,
  input  logic               capture_busy,
  input  logic               search_rejected_pulse,
  input  logic               code_done_pulse,
  input  logic               search_done_pulse,
  input  logic               overrun_pulse,
  input  logic        [31:0] result0_pos,
  input  logic        [20:0] result0_score,
  input  logic        [31:0] result1_pos,
  input  logic        [20:0] result1_score,
  output logic               result0_read,
  output logic               result1_read,
  input  logic        [10:0] snap_index,
  input  logic               snap_port,

  input  logic signed [15:0] tone_offset_a,
  input  logic signed [15:0] tone_offset_b,
  input  logic               ovf_a,
  input  logic               unf_a,
  input  logic               ovf_b,
  input  logic               unf_b,
  output logic               clear_ovf_a,
  output logic               clear_unf_a,
  output logic               clear_ovf_b,
  output logic               clear_unf_b,
  input  logic               results_ready,

  output logic               res_req,
  output logic        [7:0]  res_addr,
  input  logic               res_done,
  input  logic        [31:0] res_rdata,
  output logic               ctx_a_req,
  output logic               ctx_a_we,
  output logic        [8:0]  ctx_a_addr,
  output logic        [31:0] ctx_a_wdata,
  input  logic               ctx_a_done,
  input  logic        [31:0] ctx_a_rdata,
  output logic               ctx_b_req,
  output logic               ctx_b_we,
  output logic        [8:0]  ctx_b_addr,
  output logic        [31:0] ctx_b_wdata,
  input  logic               ctx_b_done,
  input  logic        [31:0] ctx_b_rdata,
  output logic               snap_req,
  output logic               snap_we,
  output logic        [10:0] snap_addr,
  output logic        [31:0] snap_wdata,
  input  logic               snap_done,
  input  logic        [31:0] snap_rdata,

  output logic               irq,
  output logic               alarm
);

  // a second stop while either lane still has one pending is dropped
  logic stop_pending;

  assign stop_pending = stop_pending_a | stop_pending_b;

  localparam logic [31:0] CHIP_ID = 32'h0C4D_0100;

  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_STATUS = 5'h01;
  localparam logic [4:0] ADDR_IRQ_STATUS = 5'h02;
  localparam logic [4:0] ADDR_IRQ_ENABLE = 5'h03;
  localparam logic [4:0] ADDR_CONTROL = 5'h04;
  localparam logic [4:0] ADDR_TONE_WORD_A = 5'h05;
  localparam logic [4:0] ADDR_TONE_WORD_B = 5'h06;
  localparam logic [4:0] ADDR_FE_SHIFT = 5'h07;
  localparam logic [4:0] ADDR_LOOP_GAINS = 5'h08;
  localparam logic [4:0] ADDR_CHAN_START_A = 5'h09;
  localparam logic [4:0] ADDR_CHAN_START_B = 5'h0A;
  localparam logic [4:0] ADDR_CHAN_STOP = 5'h0B;
  localparam logic [4:0] ADDR_SEARCH = 5'h0C;
  localparam logic [4:0] ADDR_RESULT0_POS = 5'h0D;
  localparam logic [4:0] ADDR_RESULT0_SCORE = 5'h0E;
  localparam logic [4:0] ADDR_RESULT1_POS = 5'h0F;
  localparam logic [4:0] ADDR_RESULT1_SCORE = 5'h10;
  localparam logic [4:0] ADDR_TONE_OFFSET = 5'h11;
  localparam logic [4:0] ADDR_SAMPLE_INDEX = 5'h12;
  localparam logic [4:0] ADDR_SNAP_INDEX = 5'h13;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_WAIT
  } state_t;

  typedef enum logic [1:0] {
    WINDOW_RESULTS,
    WINDOW_CONTEXT_A,
    WINDOW_CONTEXT_B,
    WINDOW_SNAPSHOT
  } window_t;

  // request capture from the spi domain
  logic        read_seen;
  logic        write_seen;
  logic        read_pending;
  logic        write_pending;
  state_t      state;
  window_t     window;
  logic        request_write;
  logic [14:0] request_address;
  logic [31:0] request_data;

  assign read_pending = read_request_synced ^ read_seen;
  assign write_pending = write_request_synced ^ write_seen;

  // address decode
  logic       is_register;
  logic       is_results;
  logic       is_context;
  logic       is_snapshot;
  logic [4:0] index;
  logic       register_write;
  logic       register_read;

  assign index = request_address[4:0];
  assign is_register = request_address[14:5] == 10'd0;
  assign is_results = request_address[14:8] == 7'h10;
  assign is_context = request_address[14:10] == 5'b01000;
  assign is_snapshot = request_address[14:11] == 4'b1000;
  assign register_write = state == STATE_EXECUTE && request_write && is_register;
  assign register_read = state == STATE_EXECUTE && !request_write && is_register;

  // window selection and refusal before the memories are cleared
  logic    window_hit;
  logic    window_open;
  window_t window_next;

  always_comb begin
    window_hit = 1'b1;
    window_open = 1'b1;
    window_next = WINDOW_SNAPSHOT;
    if (is_results) begin
      window_next = WINDOW_RESULTS;
      window_open = results_ready && !request_write;
    end else if (is_context && !request_address[9]) begin
      window_next = WINDOW_CONTEXT_A;
      window_open = lane_ready_a;
    end else if (is_context) begin
      window_next = WINDOW_CONTEXT_B;
      window_open = lane_ready_b;
    end else if (!is_snapshot) begin
      window_hit = 1'b0;
    end
  end

  // registers
  logic        alarm_enable;
  logic [4:0]  control;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        search_rejected;
  logic [7:0]  fe_shift;

  assign lane_run_a = control[0];
  assign lane_run_b = control[1];
  assign tone_loop_a = control[2];
  assign tone_loop_b = control[3];
  assign alarm_enable = control[4];
  assign fe_shift_a = fe_shift[3:0];
  assign fe_shift_b = fe_shift[7:4];

  // register write clocks
  logic tone_word_a_write;
  logic tone_word_b_write;
  logic loop_gains_write;
  logic start_a_write;
  logic start_b_write;
  logic search_write;
  logic tone_word_a_clk;
  logic tone_word_b_clk;
  logic loop_gains_clk;
  logic start_a_clk;
  logic start_b_clk;
  logic search_clk;
  logic settings_clk;

  assign tone_word_a_write = register_write && index == ADDR_TONE_WORD_A;
  assign tone_word_b_write = register_write && index == ADDR_TONE_WORD_B;
  assign loop_gains_write = register_write && index == ADDR_LOOP_GAINS;
  assign start_a_write = register_write && index == ADDR_CHAN_START_A && !start_pending_a;
  assign start_b_write = register_write && index == ADDR_CHAN_START_B && !start_pending_b;
  assign search_write = register_write && index == ADDR_SEARCH && !search_busy;

  clock_gate u_tone_word_a_gate (
    .clk         (clk),
    .enable      (tone_word_a_write),
    .test_enable (scan_enable),
    .gated_clk   (tone_word_a_clk)
  );

  clock_gate u_tone_word_b_gate (
    .clk         (clk),
    .enable      (tone_word_b_write),
    .test_enable (scan_enable),
    .gated_clk   (tone_word_b_clk)
  );

  clock_gate u_loop_gains_gate (
    .clk         (clk),
    .enable      (loop_gains_write),
    .test_enable (scan_enable),
    .gated_clk   (loop_gains_clk)
  );

  clock_gate u_start_a_gate (
    .clk         (clk),
    .enable      (start_a_write),
    .test_enable (scan_enable),
    .gated_clk   (start_a_clk)
  );

  clock_gate u_start_b_gate (
    .clk         (clk),
    .enable      (start_b_write),
    .test_enable (scan_enable),
    .gated_clk   (start_b_clk)
  );

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_write),
    .test_enable (scan_enable),
    .gated_clk   (search_clk)
  );

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_enable),
    .gated_clk   (settings_clk)
  );

  // tone words and loop gains
  always_ff @(posedge tone_word_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_word_a <= '0;
    end else begin
      tone_word_a <= request_data;
    end
  end

  always_ff @(posedge tone_word_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_word_b <= '0;
    end else begin
      tone_word_b <= request_data;
    end
  end

  always_ff @(posedge loop_gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gains <= {2'd1, 4'd8, 4'd8, 4'd4};
    end else begin
      loop_gains <= request_data[13:0];
    end
  end

  // channel starts, held while a start is pending on the lane
  always_ff @(posedge start_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_channel_a <= '0;
      start_seed_a <= '0;
      start_epoch_a <= '0;
    end else begin
      start_channel_a <= request_data[5:0];
      start_seed_a <= request_data[15:6];
      start_epoch_a <= request_data[26:16];
    end
  end

  always_ff @(posedge start_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_channel_b <= '0;
      start_seed_b <= '0;
      start_epoch_b <= '0;
    end else begin
      start_channel_b <= request_data[5:0];
      start_seed_b <= request_data[15:6];
      start_epoch_b <= request_data[26:16];
    end
  end

  // search parameters, held while a search runs
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_seed <= '0;
      search_count <= '0;
      search_port <= 1'b0;
      search_capture <= 1'b0;
    end else begin
      search_seed <= request_data[9:0];
      search_count <= request_data[17:10];
      search_port <= request_data[24];
      search_capture <= request_data[25];
    end
  end

  // small settings, clocked on any register write
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 5'b00011;
      fe_shift <= 8'h88;
      irq_enable <= '0;
      stop_channel <= '0;
    end else begin
      if (index == ADDR_IRQ_ENABLE) begin
        irq_enable <= request_data[2:0];
      end
      if (index == ADDR_CONTROL) begin
        control <= request_data[4:0];
      end
      if (index == ADDR_FE_SHIFT) begin
        fe_shift <= request_data[7:0];
      end
      if (index == ADDR_CHAN_STOP && !stop_pending) begin
        stop_channel <= request_data[5:0];
      end
    end
  end

  // command pulses, one cycle after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_go_a <= 1'b0;
      start_go_b <= 1'b0;
      stop_go_a <= 1'b0;
      stop_go_b <= 1'b0;
      search_go <= 1'b0;
      result0_read <= 1'b0;
      result1_read <= 1'b0;
      clear_ovf_a <= 1'b0;
      clear_unf_a <= 1'b0;
      clear_ovf_b <= 1'b0;
      clear_unf_b <= 1'b0;
    end else begin
      start_go_a <= start_a_write && request_data[31];
      start_go_b <= start_b_write && request_data[31];
      stop_go_a <= register_write && index == ADDR_CHAN_STOP && request_data[31] && !request_data[6] && !stop_pending;
      stop_go_b <= register_write && index == ADDR_CHAN_STOP && request_data[31] && request_data[6] && !stop_pending;
      search_go <= register_write && index == ADDR_SEARCH && request_data[31];
      result0_read <= register_read && index == ADDR_RESULT0_SCORE;
      result1_read <= register_read && index == ADDR_RESULT1_SCORE;
      clear_ovf_a <= register_write && index == ADDR_STATUS && request_data[4];
      clear_unf_a <= register_write && index == ADDR_STATUS && request_data[5];
      clear_ovf_b <= register_write && index == ADDR_STATUS && request_data[6];
      clear_unf_b <= register_write && index == ADDR_STATUS && request_data[7];
    end
  end

  // sticky events, an event in the clearing cycle stays set
  logic [2:0] irq_clear;
  logic       rejected_clear;

  assign irq_clear = (register_write && index == ADDR_IRQ_STATUS) ? request_data[2:0] : 3'b000;
  assign rejected_clear = register_write && index == ADDR_STATUS && request_data[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      search_rejected <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {overrun_pulse, search_done_pulse, code_done_pulse};
      search_rejected <= (search_rejected && !rejected_clear) || search_rejected_pulse;
    end
  end

  // register read mux
  logic        ready;
  logic [31:0] status;
  logic [31:0] register_value;

  assign ready = results_ready && lane_ready_a && lane_ready_b;
  assign status = {21'd0, stop_pending_a | stop_pending_b, start_pending_b, start_pending_a,
                   unf_b, ovf_b, unf_a, ovf_a, search_rejected, capture_busy, search_busy, ready};

  always_comb begin
    unique case (index)
      ADDR_ID: register_value = CHIP_ID;
      ADDR_STATUS: register_value = status;
      ADDR_IRQ_STATUS: register_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE: register_value = {29'd0, irq_enable};
      ADDR_CONTROL: register_value = {27'd0, control};
      ADDR_TONE_WORD_A: register_value = tone_word_a;
      ADDR_TONE_WORD_B: register_value = tone_word_b;
      ADDR_FE_SHIFT: register_value = {24'd0, fe_shift};
      ADDR_LOOP_GAINS: register_value = {18'd0, loop_gains};
      ADDR_CHAN_START_A: register_value = {start_pending_a, 4'd0, start_epoch_a, start_seed_a, start_channel_a};
      ADDR_CHAN_START_B: register_value = {start_pending_b, 4'd0, start_epoch_b, start_seed_b, start_channel_b};
      ADDR_SEARCH: register_value = {search_busy, 5'd0, search_capture, search_port, 6'd0, search_count, search_seed};
      ADDR_RESULT0_POS: register_value = result0_pos;
      ADDR_RESULT0_SCORE: register_value = {11'd0, result0_score};
      ADDR_RESULT1_POS: register_value = result1_pos;
      ADDR_RESULT1_SCORE: register_value = {11'd0, result1_score};
      ADDR_TONE_OFFSET: register_value = {tone_offset_b, tone_offset_a};
      ADDR_SAMPLE_INDEX: register_value = {5'd0, sample_index_b, 5'd0, sample_index_a};
      ADDR_SNAP_INDEX: register_value = {15'd0, snap_port, 5'd0, snap_index};
      default: register_value = '0;
    endcase
  end

  // window read data
  logic        window_done;
  logic [31:0] window_rdata;

  always_comb begin
    unique case (window)
      WINDOW_RESULTS: begin
        window_done = res_done;
        window_rdata = res_rdata;
      end
      WINDOW_CONTEXT_A: begin
        window_done = ctx_a_done;
        window_rdata = ctx_a_rdata;
      end
      WINDOW_CONTEXT_B: begin
        window_done = ctx_b_done;
        window_rdata = ctx_b_rdata;
      end
      default: begin
        window_done = snap_done;
        window_rdata = snap_rdata;
      end
    endcase
  end

  // access sequencer, writes first if both toggles are pending
  logic window_start;
  logic request_take;
  logic read_done;
  logic request_clk;
  logic read_data_clk;

  assign window_start = state == STATE_EXECUTE && window_hit && window_open;
  assign request_take = state == STATE_IDLE && (write_pending || read_pending);
  assign read_done = !request_write
                   && ((state == STATE_EXECUTE && !window_start) || (state == STATE_WAIT && window_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      window <= WINDOW_RESULTS;
      read_seen <= 1'b0;
      write_seen <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (write_pending) begin
            write_seen <= write_request_synced;
            state <= STATE_EXECUTE;
          end else if (read_pending) begin
            read_seen <= read_request_synced;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          window <= window_next;
          if (window_start) begin
            state <= STATE_WAIT;
          end else begin
            if (!request_write) begin
              read_ack <= read_seen;
            end
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (window_done) begin
            if (!request_write) begin
              read_ack <= read_seen;
            end
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // request capture, on the synchronized toggles
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= write_pending;
      request_address <= command_address;
      if (write_pending) begin
        request_data <= command_data;
      end
    end
  end

  // read data, loaded as the read completes
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (state == STATE_WAIT) begin
      read_data <= window_rdata;
    end else begin
      read_data <= is_register ? register_value : '0;
    end
  end

  // window requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_req <= 1'b0;
      ctx_a_req <= 1'b0;
      ctx_b_req <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      res_req <= window_start && window_next == WINDOW_RESULTS;
      ctx_a_req <= window_start && window_next == WINDOW_CONTEXT_A;
      ctx_b_req <= window_start && window_next == WINDOW_CONTEXT_B;
      snap_req <= window_start && window_next == WINDOW_SNAPSHOT;
    end
  end

  assign res_addr = request_address[7:0];
  assign ctx_a_we = request_write;
  assign ctx_a_addr = request_address[8:0];
  assign ctx_a_wdata = request_data;
  assign ctx_b_we = request_write;
  assign ctx_b_addr = request_address[8:0];
  assign ctx_b_wdata = request_data;
  assign snap_we = request_write;
  assign snap_addr = request_address[10:0];
  assign snap_wdata = request_data;

  // levels to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      alarm <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
      alarm <= alarm_enable && (ovf_a || unf_a || ovf_b || unf_b);
    end
  end

endmodule
