module acquisition
  import ocm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              scan_enable,

  input  logic              bb_valid_a,
  input  logic signed [7:0] bb_i_a,
  input  logic signed [7:0] bb_q_a,
  input  logic [10:0]       sample_index_a,
  input  logic              sample_taken_a,
  input  logic              bb_valid_b,
  input  logic signed [7:0] bb_i_b,
  input  logic signed [7:0] bb_q_b,
  input  logic [10:0]       sample_index_b,
  input  logic              sample_taken_b,

  input  logic              search_go,
  input  logic [9:0]        search_seed,
  input  logic [7:0]        search_count,
  input  logic              search_port,
  input  logic              search_capture,
  output logic              search_busy,
  output logic              capture_busy,
  output logic              search_rejected_pulse,
  output logic              code_done_pulse,
  output logic              search_done_pulse,
  output logic              overrun_pulse,
  output logic [31:0]       result0_pos,
  output logic [20:0]       result0_score,
  output logic [31:0]       result1_pos,
  output logic [20:0]       result1_score,
  input  logic              result0_read,
  input  logic              result1_read,
  output logic [10:0]       snap_index,
  output logic              snap_port,

  output logic              snapshot_en_a,
  output logic              snapshot_we_a,
  output logic [8:0]        snapshot_addr_a,
  output logic [63:0]       snapshot_wdata_a,
  input  logic [63:0]       snapshot_rdata_a,
  output logic              snapshot_en_b,
  output logic              snapshot_we_b,
  output logic [8:0]        snapshot_addr_b,
  output logic [63:0]       snapshot_wdata_b,
  input  logic [63:0]       snapshot_rdata_b,

  input  logic              snap_req,
  input  logic              snap_we,
  input  logic [10:0]       snap_addr,
  input  logic [31:0]       snap_wdata,
  output logic              snap_done,
  output logic [31:0]       snap_rdata
);

  localparam int WINDOW = NUM_CORRELATORS + 3;
  localparam int CHIPS = WINDOW / 2 + 1;
  localparam logic [7:0] LAST_PASS = 8'(NUM_PASSES - 1);
  localparam logic [4:0] LAST_CORRELATOR = 5'(NUM_CORRELATORS - 1);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    PREPARE,
    REPLAY,
    FINISH
  } search_state_t;

  search_state_t state;

  logic       search_accept;
  logic       selected_port;
  logic [9:0] first_seed;
  logic [7:0] codes_left;
  logic [8:0] replay_word;
  logic [7:0] replay_pass;
  logic       replay_read;
  logic       replay_final;
  logic       capture_write;
  logic       capture_finish;
  logic       window_start;
  logic       window_ready;
  logic       search_finishing;

  assign search_accept = search_go & ~search_busy & (search_count != 8'd0);
  assign replay_read = (state == REPLAY);
  assign replay_final = replay_read & (replay_word == 9'd511) & (replay_pass == LAST_PASS) & (codes_left == 8'd1);
  assign window_start = (search_accept & ~search_capture) | capture_finish;

  // search sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_busy <= 1'b0;
      capture_busy <= 1'b0;
      search_rejected_pulse <= 1'b0;
      selected_port <= 1'b0;
      first_seed <= '0;
      codes_left <= '0;
      replay_word <= '0;
      replay_pass <= '0;
    end else begin
      search_rejected_pulse <= search_go & ~search_accept;

      case (state)
        IDLE: begin
          if (search_accept) begin
            state <= search_capture ? CAPTURE : PREPARE;
            search_busy <= 1'b1;
            capture_busy <= search_capture;
            selected_port <= search_port;
            first_seed <= search_seed;
            codes_left <= search_count;
            replay_word <= '0;
            replay_pass <= '0;
          end
        end
        CAPTURE: begin
          if (capture_finish) begin
            state <= PREPARE;
            capture_busy <= 1'b0;
          end
        end
        PREPARE: begin
          if (window_ready) begin
            state <= REPLAY;
          end
        end
        REPLAY: begin
          replay_word <= replay_word + 9'd1;
          if (replay_word == 9'd511) begin
            replay_pass <= (replay_pass == LAST_PASS) ? 8'd0 : replay_pass + 8'd1;
            if (replay_pass == LAST_PASS) begin
              codes_left <= codes_left - 8'd1;
            end
          end
          if (replay_final) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (search_finishing) begin
            state <= IDLE;
            search_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture of consumed samples
  logic        sample_strobe;
  logic [15:0] sample_value;
  logic [10:0] sample_number;
  logic [10:0] capture_count;
  logic [10:0] snap_index_a;
  logic [10:0] snap_index_b;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
    end else if (selected_port) begin
      sample_strobe <= capture_busy & bb_valid_b & sample_taken_b;
    end else begin
      sample_strobe <= capture_busy & bb_valid_a & sample_taken_a;
    end
  end

  // The gates below and those of the submodules take scan_enable alone as their test enable,
  // so with test_mode set and scan_en low they keep their enables, which scan capture then
  // tests. The correlator bank gate keeps test_enable.

  // the sample registers are read only with sample_strobe, which is loaded only from a
  // cycle with capture_busy set, so they hold outside a capture.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_busy | sample_strobe | search_accept),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_value <= '0;
      sample_number <= '0;
    end else if (selected_port) begin
      sample_value <= {bb_q_b, bb_i_b};
      sample_number <= sample_index_b;
    end else begin
      sample_value <= {bb_q_a, bb_i_a};
      sample_number <= sample_index_a;
    end
  end

  assign capture_write = sample_strobe & (capture_count[1:0] == 2'd3);
  assign capture_finish = sample_strobe & (capture_count == 11'd2047);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
      snap_index_a <= '0;
      snap_index_b <= '0;
      snap_index <= '0;
      snap_port <= 1'b0;
    end else begin
      if (search_accept) begin
        capture_count <= '0;
      end else if (sample_strobe) begin
        capture_count <= capture_count + 11'd1;
      end

      if (sample_strobe & (capture_count == 11'd0)) begin
        snap_index <= sample_number;
        snap_port <= selected_port;
        if (selected_port) begin
          snap_index_b <= sample_number;
        end else begin
          snap_index_a <= sample_number;
        end
      end
    end
  end

  // host window, read-modify-write because the macro byte mask is tied on
  logic [1:0]  host_step;
  logic        host_port;
  logic [8:0]  host_address;
  logic        host_half;
  logic        host_we;
  logic [31:0] host_data;
  logic        host_start;
  logic        host_write;
  logic        host_reply;
  logic [63:0] host_read_word;
  logic [63:0] merged_word;
  logic        host_clk;
  logic        host_read_clk;

  assign host_start = snap_req & ~search_busy;
  assign host_write = (host_step == 2'd3) & host_we;
  assign host_reply = ~host_start & (snap_req | (host_step == 2'd3));
  assign merged_word = host_half ? {host_data, host_read_word[31:0]} : {host_read_word[63:32], host_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_step <= '0;
      snap_done <= 1'b0;
    end else begin
      assert (!(snap_req & (host_step != 2'd0)));
      assert (!(host_write & (sample_strobe | replay_read)));
      snap_done <= host_reply;
      if (host_start) begin
        host_step <= 2'd1;
      end else if (~snap_req & (host_step != 2'd0)) begin
        host_step <= host_step + 2'd1;
      end
    end
  end

  // host access registers
  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_start),
    .test_enable (scan_enable),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_port <= 1'b0;
      host_address <= '0;
      host_half <= 1'b0;
      host_we <= 1'b0;
      host_data <= '0;
    end else begin
      host_port <= snap_addr[10];
      host_address <= snap_addr[9:1];
      host_half <= snap_addr[0];
      host_we <= snap_we;
      host_data <= snap_wdata;
    end
  end

  // read data, 0 for a write or a refused request
  clock_gate u_host_read_gate (
    .clk         (clk),
    .enable      (host_reply),
    .test_enable (scan_enable),
    .gated_clk   (host_read_clk)
  );

  always_ff @(posedge host_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_rdata <= '0;
    end else if (snap_req | host_we) begin
      snap_rdata <= '0;
    end else begin
      snap_rdata <= host_half ? host_read_word[63:32] : host_read_word[31:0];
    end
  end

  // snapshot macros
  logic        command_write;
  logic [8:0]  command_word;
  logic        access_a;
  logic        access_b;
  logic [63:0] write_data;
  logic [63:0] read_word_a;
  logic [63:0] read_word_b;
  logic [63:0] station_word_a;
  logic [63:0] station_word_b;

  always_comb begin
    command_word = replay_word;
    if (capture_write) begin
      command_word = capture_count[10:2];
    end
    if (host_start) begin
      command_word = snap_addr[9:1];
    end
    if (host_write) begin
      command_word = host_address;
    end
  end

  assign command_write = capture_write | host_write;
  assign access_a = (~selected_port & (capture_write | replay_read)) | (~snap_addr[10] & host_start) | (~host_port & host_write);
  assign access_b = (selected_port & (capture_write | replay_read)) | (snap_addr[10] & host_start) | (host_port & host_write);
  assign host_read_word = host_port ? read_word_b : read_word_a;

  // both macros share one write-data register, which also assembles the captured
  // samples. The fourth sample of a word is loaded together with the write command.
  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (host_write | sample_strobe),
    .test_enable (scan_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (host_write) begin
      write_data <= merged_word;
    end else if (sample_strobe) begin
      case (capture_count[1:0])
        2'd0: write_data[15:0] <= sample_value;
        2'd1: write_data[31:16] <= sample_value;
        2'd2: write_data[47:32] <= sample_value;
        default: write_data[63:48] <= sample_value;
      endcase
    end
  end

  assign snapshot_wdata_a = write_data;
  assign snapshot_wdata_b = write_data;

  snapshot_port u_snapshot_port_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .access       (access_a),
    .write        (command_write),
    .word         (command_word),
    .sram_en      (snapshot_en_a),
    .sram_we      (snapshot_we_a),
    .address      (snapshot_addr_a),
    .sram_rdata   (snapshot_rdata_a),
    .read_word    (read_word_a),
    .station_word (station_word_a)
  );

  snapshot_port u_snapshot_port_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .access       (access_b),
    .write        (command_write),
    .word         (command_word),
    .sram_en      (snapshot_en_b),
    .sram_we      (snapshot_we_b),
    .address      (snapshot_addr_b),
    .sram_rdata   (snapshot_rdata_b),
    .read_word    (read_word_b),
    .station_word (station_word_b)
  );

  // code window generator, stage 0 beside the address register
  logic [CHIPS-1:0] chips0;
  logic [CHIPS-1:0] epochs0;
  logic             parity0;
  logic [8:0]       window_tag_word;
  logic [7:0]       window_tag_pass;

  code_window u_code_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (window_start),
    .seed        (capture_busy ? first_seed : search_seed),
    .advance     (replay_read),
    .ready       (window_ready),
    .chips       (chips0),
    .epochs      (epochs0),
    .parity      (parity0),
    .window_word (window_tag_word),
    .window_pass (window_tag_pass)
  );

  // window, flags and tags follow the word through the same number of registers
  // (stage 0 address, 1 macro access, 2 capture flops, 3 station, 4 correlator input)
  // flags: 0 first word, 1 last word, 2 first pass, 3 last pass, 4 last code
  logic             valid0;
  logic [4:0]       flags0;
  logic [7:0]       pass0;
  logic             valid1;
  logic [4:0]       flags1;
  logic [CHIPS-1:0] chips1;
  logic [CHIPS-1:0] epochs1;
  logic             parity1;
  logic [16:0]      data_tag1;
  logic [16:0]      window_tag1;
  logic             valid2;
  logic [4:0]       flags2;
  logic [CHIPS-1:0] chips2;
  logic [CHIPS-1:0] epochs2;
  logic             parity2;
  logic [16:0]      data_tag2;
  logic [16:0]      window_tag2;
  logic             valid3;
  logic [4:0]       flags3;
  logic [CHIPS-1:0] chips3;
  logic [CHIPS-1:0] epochs3;
  logic             parity3;
  logic [16:0]      data_tag3;
  logic [16:0]      window_tag3;
  logic             valid4;
  logic [4:1]       flags4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      flags0 <= '0;
      pass0 <= '0;
      valid1 <= 1'b0;
      flags1 <= '0;
      valid2 <= 1'b0;
      flags2 <= '0;
      valid3 <= 1'b0;
      flags3 <= '0;
      valid4 <= 1'b0;
      flags4 <= '0;
    end else begin
      valid0 <= replay_read;
      flags0 <= {codes_left == 8'd1, replay_pass == LAST_PASS, replay_pass == 8'd0, replay_word == 9'd511, replay_word == 9'd0};
      pass0 <= replay_pass;
      valid1 <= valid0;
      flags1 <= flags0;
      valid2 <= valid1;
      flags2 <= flags1;
      valid3 <= valid2;
      flags3 <= flags2;
      valid4 <= valid3;
      flags4 <= flags3[4:1];
    end
  end

  always_ff @(posedge clk) begin
    chips1 <= chips0;
    epochs1 <= epochs0;
    parity1 <= parity0;
    data_tag1 <= {pass0, selected_port ? snapshot_addr_b : snapshot_addr_a};
    window_tag1 <= {window_tag_pass, window_tag_word};
    chips2 <= chips1;
    epochs2 <= epochs1;
    parity2 <= parity1;
    data_tag2 <= data_tag1;
    window_tag2 <= window_tag1;
    chips3 <= chips2;
    epochs3 <= epochs2;
    parity3 <= parity2;
    data_tag3 <= data_tag2;
    window_tag3 <= window_tag2;
  end

  // expand to half-chips. A pass that starts on an odd half-chip takes its odd
  // positions from the next chip.
  logic [WINDOW-1:0] code3;
  logic [WINDOW-1:0] epoch3;

  for (genvar k = 0; k < WINDOW; k++) begin : g_position
    if (k % 2 == 0) begin : g_even
      assign code3[k] = chips3[k/2];
      assign epoch3[k] = epochs3[k/2] & ~parity3;
    end else begin : g_odd
      assign code3[k] = parity3 ? chips3[(k+1)/2] : chips3[(k-1)/2];
      assign epoch3[k] = epochs3[(k+1)/2] & parity3;
    end
  end

  // port multiplexer, with samples 2046 and 2047 masked off
  logic [63:0] replay_data;

  assign replay_data = (selected_port ? station_word_b : station_word_a) & {{32{~flags3[1]}}, 32'hffff_ffff};

  // dump chain drain into the peak detector
  logic       dump_load;
  logic       drain_active;
  logic [4:0] drain_count;
  logic [2:0] drain_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_load <= 1'b0;
      drain_active <= 1'b0;
      drain_count <= '0;
      drain_flags <= '0;
    end else begin
      dump_load <= valid4 & flags4[1];
      if (dump_load) begin
        drain_active <= 1'b1;
        drain_count <= '0;
      end else if (drain_active) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == LAST_CORRELATOR) begin
          drain_active <= 1'b0;
        end
      end
      if (valid4 & flags4[1]) begin
        drain_flags <= flags4[4:2];
      end
    end
  end

  // correlator bank
  logic bank_clk;
  logic bank_enable;

  assign bank_enable = valid3 | valid4 | dump_load | drain_active;

  clock_gate u_bank_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // dump chain clock, open for the load and the drain
  logic dump_clk;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_load | drain_active),
    .test_enable (scan_enable),
    .gated_clk   (dump_clk)
  );

  logic [4*SUM_WIDTH-1:0] dump_link [NUM_CORRELATORS+1];

  assign dump_link[NUM_CORRELATORS] = '0;

  for (genvar c = 0; c < NUM_CORRELATORS; c++) begin : g_correlator
    correlator u_correlator (
      .clk               (clk),
      .bank_clk          (bank_clk),
      .dump_clk          (dump_clk),
      .rst_n             (rst_n),
      .scan_enable       (scan_enable),
      .replay_valid      (valid3),
      .replay_first      (flags3[0]),
      .replay_last       (flags3[1]),
      .replay_word       (replay_data),
      .replay_code       (code3[c+3:c]),
      .replay_epoch      (epoch3[c+3:c]),
      .replay_data_tag   (data_tag3),
      .replay_window_tag (window_tag3),
      .dump_in           (dump_link[c+1]),
      .dump_out          (dump_link[c])
    );
  end

  peak_detector u_peak_detector (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .search_start      (search_accept),
    .search_seed       (search_seed),
    .snap_index        (selected_port ? snap_index_b : snap_index_a),
    .entry_valid       (drain_active),
    .entry_code_first  (drain_flags[0] & (drain_count == 5'd0)),
    .entry_code_last   (drain_flags[1] & (drain_count == LAST_CORRELATOR)),
    .entry_search_last (drain_flags[2]),
    .entry_sums        (dump_link[0]),
    .result0_read      (result0_read),
    .result1_read      (result1_read),
    .result0_pos       (result0_pos),
    .result0_score     (result0_score),
    .result1_pos       (result1_pos),
    .result1_score     (result1_score),
    .code_done_pulse   (code_done_pulse),
    .search_done_pulse (search_done_pulse),
    .search_finishing  (search_finishing),
    .overrun_pulse     (overrun_pulse)
  );

endmodule
