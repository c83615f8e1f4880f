module ocm_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [13:0] adc_a_data,
  input  logic        adc_a_dclk,
  output logic        adc_a_cnv,
  input  logic [13:0] adc_b_data,
  input  logic        adc_b_dclk,
  output logic        adc_b_cnv,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        alarm
);

  // chains are stitched in the netlist
  assign scan_out = 4'd0;

  // clocks and resets
  logic core_rst_n;
  logic adc_a_clk;
  logic adc_a_rst_n;
  logic adc_b_clk;
  logic adc_b_rst_n;
  logic spi_clk;
  logic spi_rst_n;
  logic test_enable;

  clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .adc_a_dclk  (adc_a_dclk),
    .adc_b_dclk  (adc_b_dclk),
    .spi_sclk    (spi_sclk),
    .core_rst_n  (core_rst_n),
    .adc_a_clk   (adc_a_clk),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_b_clk   (adc_b_clk),
    .adc_b_rst_n (adc_b_rst_n),
    .spi_clk     (spi_clk),
    .spi_rst_n   (spi_rst_n),
    .test_enable (test_enable)
  );

  // sweep frame counter
  logic [7:0] frame_cycle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 8'd1;
    end
  end

  // register file outputs
  logic               lane_run_a;
  logic               lane_run_b;
  logic               tone_loop_a;
  logic               tone_loop_b;
  logic        [31:0] tone_word_a;
  logic        [31:0] tone_word_b;
  logic        [3:0]  fe_shift_a;
  logic        [3:0]  fe_shift_b;
  logic        [13:0] loop_gains;
  logic               start_go_a;
  logic        [5:0]  start_channel_a;
  logic        [9:0]  start_seed_a;
  logic        [10:0] start_epoch_a;
  logic               start_go_b;
  logic        [5:0]  start_channel_b;
  logic        [9:0]  start_seed_b;
  logic        [10:0] start_epoch_b;
  logic               stop_go_a;
  logic               stop_go_b;
  logic        [5:0]  stop_channel;
  logic               search_go;
  logic        [9:0]  search_seed;
  logic        [7:0]  search_count;
  logic               search_port;
  logic               search_capture;
  logic               result0_read;
  logic               result1_read;
  logic               clear_ovf_a;
  logic               clear_unf_a;
  logic               clear_ovf_b;
  logic               clear_unf_b;

  // front ends
  logic               bb_valid_a;
  logic signed [7:0]  bb_i_a;
  logic signed [7:0]  bb_q_a;
  logic               ovf_a;
  logic               unf_a;
  logic               bb_valid_b;
  logic signed [7:0]  bb_i_b;
  logic signed [7:0]  bb_q_b;
  logic               ovf_b;
  logic               unf_b;
  logic signed [15:0] tone_offset_a;
  logic signed [15:0] tone_offset_b;

  front_end #(
    .LANE_OFFSET (0)
  ) u_front_end_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .scan_enable (scan_en),
    .frame_cycle (frame_cycle),
    .adc_clk     (adc_a_clk),
    .adc_rst_n   (adc_a_rst_n),
    .adc_data    (adc_a_data),
    .adc_cnv     (adc_a_cnv),
    .tone_word   (tone_word_a),
    .tone_offset (tone_offset_a),
    .fe_shift    (fe_shift_a),
    .bb_valid    (bb_valid_a),
    .bb_i        (bb_i_a),
    .bb_q        (bb_q_a),
    .clear_ovf   (clear_ovf_a),
    .clear_unf   (clear_unf_a),
    .ovf         (ovf_a),
    .unf         (unf_a)
  );

  front_end #(
    .LANE_OFFSET (2)
  ) u_front_end_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .scan_enable (scan_en),
    .frame_cycle (frame_cycle),
    .adc_clk     (adc_b_clk),
    .adc_rst_n   (adc_b_rst_n),
    .adc_data    (adc_b_data),
    .adc_cnv     (adc_b_cnv),
    .tone_word   (tone_word_b),
    .tone_offset (tone_offset_b),
    .fe_shift    (fe_shift_b),
    .bb_valid    (bb_valid_b),
    .bb_i        (bb_i_b),
    .bb_q        (bb_q_b),
    .clear_ovf   (clear_ovf_b),
    .clear_unf   (clear_unf_b),
    .ovf         (ovf_b),
    .unf         (unf_b)
  );

  // lane to loop unit and decoder
  logic        dump_valid_a;
  logic [1:0]  dump_word_a;
  logic [63:0] dump_data_a;
  logic        dump_valid_b;
  logic [1:0]  dump_word_b;
  logic [63:0] dump_data_b;
  logic        return_valid_a;
  logic        return_valid_b;
  logic [15:0] return_phase;
  logic [9:0]  return_rate;
  logic [5:0]  return_ref_i;
  logic [5:0]  return_ref_q;
  logic [1:0]  return_lock;
  logic        frame_valid_a;
  logic        frame_valid_b;
  logic [5:0]  frame_count;
  logic [31:0] frame_shift;
  logic        frame_bad;
  logic        visit_valid_a;
  logic [5:0]  visit_channel_a;
  logic        visit_epoch_a;
  logic        visit_start_a;
  logic        visit_stop_a;
  logic [5:0]  visit_frame_count_a;
  logic [31:0] visit_frame_shift_a;
  logic        visit_frame_bad_a;
  logic        visit_valid_b;
  logic [5:0]  visit_channel_b;
  logic        visit_epoch_b;
  logic        visit_start_b;
  logic        visit_stop_b;
  logic [5:0]  visit_frame_count_b;
  logic [31:0] visit_frame_shift_b;
  logic        visit_frame_bad_b;

  // lane state
  logic [10:0] sample_index_a;
  logic        sample_taken_a;
  logic        lane_ready_a;
  logic        start_pending_a;
  logic        stop_pending_a;
  logic [10:0] sample_index_b;
  logic        sample_taken_b;
  logic        lane_ready_b;
  logic        start_pending_b;
  logic        stop_pending_b;

  // context memories, half 0 holds bits 31:0
  logic        context_rd_en_a;
  logic [7:0]  context_rd_addr_a;
  logic [63:0] context_rd_data_a;
  logic        context_wr_en_a;
  logic [7:0]  context_wr_addr_a;
  logic [63:0] context_wr_data_a;
  logic        context_rd_en_b;
  logic [7:0]  context_rd_addr_b;
  logic [63:0] context_rd_data_b;
  logic        context_wr_en_b;
  logic [7:0]  context_wr_addr_b;
  logic [63:0] context_wr_data_b;

  sram_2p_256x32 u_context_a0 (
    .clk     (clk),
    .rd_en   (context_rd_en_a),
    .rd_addr (context_rd_addr_a),
    .rd_data (context_rd_data_a[31:0]),
    .wr_en   (context_wr_en_a),
    .wr_addr (context_wr_addr_a),
    .wr_data (context_wr_data_a[31:0])
  );

  sram_2p_256x32 u_context_a1 (
    .clk     (clk),
    .rd_en   (context_rd_en_a),
    .rd_addr (context_rd_addr_a),
    .rd_data (context_rd_data_a[63:32]),
    .wr_en   (context_wr_en_a),
    .wr_addr (context_wr_addr_a),
    .wr_data (context_wr_data_a[63:32])
  );

  sram_2p_256x32 u_context_b0 (
    .clk     (clk),
    .rd_en   (context_rd_en_b),
    .rd_addr (context_rd_addr_b),
    .rd_data (context_rd_data_b[31:0]),
    .wr_en   (context_wr_en_b),
    .wr_addr (context_wr_addr_b),
    .wr_data (context_wr_data_b[31:0])
  );

  sram_2p_256x32 u_context_b1 (
    .clk     (clk),
    .rd_en   (context_rd_en_b),
    .rd_addr (context_rd_addr_b),
    .rd_data (context_rd_data_b[63:32]),
    .wr_en   (context_wr_en_b),
    .wr_addr (context_wr_addr_b),
    .wr_data (context_wr_data_b[63:32])
  );

  // host windows
  logic        res_req;
  logic [7:0]  res_addr;
  logic        res_done;
  logic [31:0] res_rdata;
  logic        ctx_a_req;
  logic        ctx_a_we;
  logic [8:0]  ctx_a_addr;
  logic [31:0] ctx_a_wdata;
  logic        ctx_a_done;
  logic [31:0] ctx_a_rdata;
  logic        ctx_b_req;
  logic        ctx_b_we;
  logic [8:0]  ctx_b_addr;
  logic [31:0] ctx_b_wdata;
  logic        ctx_b_done;
  logic [31:0] ctx_b_rdata;
  logic        snap_req;
  logic        snap_we;
  logic [10:0] snap_addr;
  logic [31:0] snap_wdata;
  logic        snap_done;
  logic [31:0] snap_rdata;

  tracking_lane #(
    .LANE_OFFSET (0)
  ) u_lane_a (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_en),
    .frame_cycle       (frame_cycle),
    .bb_valid          (bb_valid_a),
    .bb_i              (bb_i_a),
    .bb_q              (bb_q_a),
    .sample_index      (sample_index_a),
    .sample_taken      (sample_taken_a),
    .lane_run          (lane_run_a),
    .lane_ready        (lane_ready_a),
    .start_go          (start_go_a),
    .start_channel     (start_channel_a),
    .start_seed        (start_seed_a),
    .start_epoch       (start_epoch_a),
    .start_pending     (start_pending_a),
    .stop_go           (stop_go_a),
    .stop_channel      (stop_channel),
    .stop_pending      (stop_pending_a),
    .ctx_rd_en         (context_rd_en_a),
    .ctx_rd_addr       (context_rd_addr_a),
    .ctx_rd_data       (context_rd_data_a),
    .ctx_wr_en         (context_wr_en_a),
    .ctx_wr_addr       (context_wr_addr_a),
    .ctx_wr_data       (context_wr_data_a),
    .dump_valid        (dump_valid_a),
    .dump_word         (dump_word_a),
    .dump_data         (dump_data_a),
    .return_valid      (return_valid_a),
    .return_phase      (return_phase),
    .return_rate       (return_rate),
    .return_ref_i      (return_ref_i),
    .return_ref_q      (return_ref_q),
    .return_lock       (return_lock),
    .frame_valid       (frame_valid_a),
    .frame_count       (frame_count),
    .frame_shift       (frame_shift),
    .frame_bad         (frame_bad),
    .visit_valid       (visit_valid_a),
    .visit_channel     (visit_channel_a),
    .visit_epoch       (visit_epoch_a),
    .visit_start       (visit_start_a),
    .visit_stop        (visit_stop_a),
    .visit_frame_count (visit_frame_count_a),
    .visit_frame_shift (visit_frame_shift_a),
    .visit_frame_bad   (visit_frame_bad_a),
    .ctx_req           (ctx_a_req),
    .ctx_we            (ctx_a_we),
    .ctx_addr          (ctx_a_addr),
    .ctx_wdata         (ctx_a_wdata),
    .ctx_done          (ctx_a_done),
    .ctx_rdata         (ctx_a_rdata)
  );

  tracking_lane #(
    .LANE_OFFSET (2)
  ) u_lane_b (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_en),
    .frame_cycle       (frame_cycle),
    .bb_valid          (bb_valid_b),
    .bb_i              (bb_i_b),
    .bb_q              (bb_q_b),
    .sample_index      (sample_index_b),
    .sample_taken      (sample_taken_b),
    .lane_run          (lane_run_b),
    .lane_ready        (lane_ready_b),
    .start_go          (start_go_b),
    .start_channel     (start_channel_b),
    .start_seed        (start_seed_b),
    .start_epoch       (start_epoch_b),
    .start_pending     (start_pending_b),
    .stop_go           (stop_go_b),
    .stop_channel      (stop_channel),
    .stop_pending      (stop_pending_b),
    .ctx_rd_en         (context_rd_en_b),
    .ctx_rd_addr       (context_rd_addr_b),
    .ctx_rd_data       (context_rd_data_b),
    .ctx_wr_en         (context_wr_en_b),
    .ctx_wr_addr       (context_wr_addr_b),
    .ctx_wr_data       (context_wr_data_b),
    .dump_valid        (dump_valid_b),
    .dump_word         (dump_word_b),
    .dump_data         (dump_data_b),
    .return_valid      (return_valid_b),
    .return_phase      (return_phase),
    .return_rate       (return_rate),
    .return_ref_i      (return_ref_i),
    .return_ref_q      (return_ref_q),
    .return_lock       (return_lock),
    .frame_valid       (frame_valid_b),
    .frame_count       (frame_count),
    .frame_shift       (frame_shift),
    .frame_bad         (frame_bad),
    .visit_valid       (visit_valid_b),
    .visit_channel     (visit_channel_b),
    .visit_epoch       (visit_epoch_b),
    .visit_start       (visit_start_b),
    .visit_stop        (visit_stop_b),
    .visit_frame_count (visit_frame_count_b),
    .visit_frame_shift (visit_frame_shift_b),
    .visit_frame_bad   (visit_frame_bad_b),
    .ctx_req           (ctx_b_req),
    .ctx_we            (ctx_b_we),
    .ctx_addr          (ctx_b_addr),
    .ctx_wdata         (ctx_b_wdata),
    .ctx_done          (ctx_b_done),
    .ctx_rdata         (ctx_b_rdata)
  );

  // loop unit
  logic        decision_valid;
  logic        decision_port;
  logic        decision_bit;
  logic [11:0] decision_pilot;
  logic [11:0] decision_noise;
  logic        decision_locked;

  loop_unit u_loop_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .dump_valid_a    (dump_valid_a),
    .dump_word_a     (dump_word_a),
    .dump_data_a     (dump_data_a),
    .dump_valid_b    (dump_valid_b),
    .dump_word_b     (dump_word_b),
    .dump_data_b     (dump_data_b),
    .loop_gains      (loop_gains),
    .tone_loop_a     (tone_loop_a),
    .tone_loop_b     (tone_loop_b),
    .tone_offset_a   (tone_offset_a),
    .tone_offset_b   (tone_offset_b),
    .return_valid_a  (return_valid_a),
    .return_valid_b  (return_valid_b),
    .return_phase    (return_phase),
    .return_rate     (return_rate),
    .return_ref_i    (return_ref_i),
    .return_ref_q    (return_ref_q),
    .return_lock     (return_lock),
    .decision_valid  (decision_valid),
    .decision_port   (decision_port),
    .decision_bit    (decision_bit),
    .decision_pilot  (decision_pilot),
    .decision_noise  (decision_noise),
    .decision_locked (decision_locked)
  );

  // id decoder and results memory
  logic        results_en;
  logic        results_we;
  logic [7:0]  results_addr;
  logic [31:0] results_wdata;
  logic [31:0] results_rdata;
  logic        results_ready;

  id_decoder u_id_decoder (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_en),
    .frame_cycle         (frame_cycle),
    .decision_valid      (decision_valid),
    .decision_port       (decision_port),
    .decision_bit        (decision_bit),
    .decision_pilot      (decision_pilot),
    .decision_noise      (decision_noise),
    .decision_locked     (decision_locked),
    .visit_valid_a       (visit_valid_a),
    .visit_channel_a     (visit_channel_a),
    .visit_epoch_a       (visit_epoch_a),
    .visit_start_a       (visit_start_a),
    .visit_stop_a        (visit_stop_a),
    .visit_frame_count_a (visit_frame_count_a),
    .visit_frame_shift_a (visit_frame_shift_a),
    .visit_frame_bad_a   (visit_frame_bad_a),
    .visit_valid_b       (visit_valid_b),
    .visit_channel_b     (visit_channel_b),
    .visit_epoch_b       (visit_epoch_b),
    .visit_start_b       (visit_start_b),
    .visit_stop_b        (visit_stop_b),
    .visit_frame_count_b (visit_frame_count_b),
    .visit_frame_shift_b (visit_frame_shift_b),
    .visit_frame_bad_b   (visit_frame_bad_b),
    .frame_valid_a       (frame_valid_a),
    .frame_valid_b       (frame_valid_b),
    .frame_count         (frame_count),
    .frame_shift         (frame_shift),
    .frame_bad           (frame_bad),
    .sram_en             (results_en),
    .sram_we             (results_we),
    .sram_addr           (results_addr),
    .sram_wdata          (results_wdata),
    .sram_rdata          (results_rdata),
    .res_req             (res_req),
    .res_addr            (res_addr),
    .res_done            (res_done),
    .res_rdata           (res_rdata),
    .ready               (results_ready)
  );

  sram_1p_256x32 u_results (
    .clk   (clk),
    .en    (results_en),
    .we    (results_we),
    .addr  (results_addr),
    .wdata (results_wdata),
    .rdata (results_rdata)
  );

  // acquisition engine and snapshot memories
  logic               search_busy;
  logic               capture_busy;
  logic               search_rejected_pulse;
  logic               code_done_pulse;
  logic               search_done_pulse;
  logic               overrun_pulse;
  logic        [31:0] result0_pos;
  logic        [20:0] result0_score;
  logic        [31:0] result1_pos;
  logic        [20:0] result1_score;
  logic        [10:0] snap_index;
  logic               snap_port;
  logic               snapshot_en_a;
  logic               snapshot_we_a;
  logic        [8:0]  snapshot_addr_a;
  logic        [63:0] snapshot_wdata_a;
  logic        [63:0] snapshot_rdata_a;
  logic               snapshot_en_b;
  logic               snapshot_we_b;
  logic        [8:0]  snapshot_addr_b;
  logic        [63:0] snapshot_wdata_b;
  logic        [63:0] snapshot_rdata_b;

  acquisition u_acquisition (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (test_enable),
    .scan_enable           (scan_en),
    .bb_valid_a            (bb_valid_a),
    .bb_i_a                (bb_i_a),
    .bb_q_a                (bb_q_a),
    .sample_index_a        (sample_index_a),
    .sample_taken_a        (sample_taken_a),
    .bb_valid_b            (bb_valid_b),
    .bb_i_b                (bb_i_b),
    .bb_q_b                (bb_q_b),
    .sample_index_b        (sample_index_b),
    .sample_taken_b        (sample_taken_b),
    .search_go             (search_go),
    .search_seed           (search_seed),
    .search_count          (search_count),
    .search_port           (search_port),
    .search_capture        (search_capture),
    .search_busy           (search_busy),
    .capture_busy          (capture_busy),
    .search_rejected_pulse (search_rejected_pulse),
    .code_done_pulse       (code_done_pulse),
    .search_done_pulse     (search_done_pulse),
    .overrun_pulse         (overrun_pulse),
    .result0_pos           (result0_pos),
    .result0_score         (result0_score),
    .result1_pos           (result1_pos),
    .result1_score         (result1_score),
    .result0_read          (result0_read),
    .result1_read          (result1_read),
    .snap_index            (snap_index),
    .snap_port             (snap_port),
    .snapshot_en_a         (snapshot_en_a),
    .snapshot_we_a         (snapshot_we_a),
    .snapshot_addr_a       (snapshot_addr_a),
    .snapshot_wdata_a      (snapshot_wdata_a),
    .snapshot_rdata_a      (snapshot_rdata_a),
    .snapshot_en_b         (snapshot_en_b),
    .snapshot_we_b         (snapshot_we_b),
    .snapshot_addr_b       (snapshot_addr_b),
    .snapshot_wdata_b      (snapshot_wdata_b),
    .snapshot_rdata_b      (snapshot_rdata_b),
    .snap_req              (snap_req),
    .snap_we               (snap_we),
    .snap_addr             (snap_addr),
    .snap_wdata            (snap_wdata),
    .snap_done             (snap_done),
    .snap_rdata            (snap_rdata)
  );

  sram_1p_512x64 u_snapshot_a (
    .clk   (clk),
    .en    (snapshot_en_a),
    .we    (snapshot_we_a),
    .addr  (snapshot_addr_a),
    .wdata (snapshot_wdata_a),
    .rdata (snapshot_rdata_a)
  );

  sram_1p_512x64 u_snapshot_b (
    .clk   (clk),
    .en    (snapshot_en_b),
    .we    (snapshot_we_b),
    .addr  (snapshot_addr_b),
    .wdata (snapshot_wdata_b),
    .rdata (snapshot_rdata_b)
  );

  // host interface
  host_interface u_host_interface (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_enable           (scan_en),
    .spi_sclk              (spi_clk),
    .spi_rst_n             (spi_rst_n),
    .spi_cs_n              (spi_cs_n),
    .spi_mosi              (spi_mosi),
    .spi_miso              (spi_miso),
    .lane_run_a            (lane_run_a),
    .lane_run_b            (lane_run_b),
    .tone_loop_a           (tone_loop_a),
    .tone_loop_b           (tone_loop_b),
    .tone_word_a           (tone_word_a),
    .tone_word_b           (tone_word_b),
    .fe_shift_a            (fe_shift_a),
    .fe_shift_b            (fe_shift_b),
    .loop_gains            (loop_gains),
    .start_go_a            (start_go_a),
    .start_channel_a       (start_channel_a),
    .start_seed_a          (start_seed_a),
    .start_epoch_a         (start_epoch_a),
    .start_pending_a       (start_pending_a),
    .start_go_b            (start_go_b),
    .start_channel_b       (start_channel_b),
    .start_seed_b          (start_seed_b),
    .start_epoch_b         (start_epoch_b),
    .start_pending_b       (start_pending_b),
    .stop_go_a             (stop_go_a),
    .stop_go_b             (stop_go_b),
    .stop_channel          (stop_channel),
    .stop_pending_a        (stop_pending_a),
    .stop_pending_b        (stop_pending_b),
    .lane_ready_a          (lane_ready_a),
    .lane_ready_b          (lane_ready_b),
    .sample_index_a        (sample_index_a),
    .sample_index_b        (sample_index_b),
    .search_go             (search_go),
    .search_seed           (search_seed),
    .search_count          (search_count),
    .search_port           (search_port),
    .search_capture        (search_capture),
    .search_busy           (search_busy),
    .capture_busy          (capture_busy),
    .search_rejected_pulse (search_rejected_pulse),
    .code_done_pulse       (code_done_pulse),
    .search_done_pulse     (search_done_pulse),
    .overrun_pulse         (overrun_pulse),
    .result0_pos           (result0_pos),
    .result0_score         (result0_score),
    .result1_pos           (result1_pos),
    .result1_score         (result1_score),
    .result0_read          (result0_read),
    .result1_read          (result1_read),
    .snap_index            (snap_index),
    .snap_port             (snap_port),
    .tone_offset_a         (tone_offset_a),
    .tone_offset_b         (tone_offset_b),
    .ovf_a                 (ovf_a),
    .unf_a                 (unf_a),
    .ovf_b                 (ovf_b),
    .unf_b                 (unf_b),
    .clear_ovf_a           (clear_ovf_a),
    .clear_unf_a           (clear_unf_a),
    .clear_ovf_b           (clear_ovf_b),
    .clear_unf_b           (clear_unf_b),
    .results_ready         (results_ready),
    .res_req               (res_req),
    .res_addr              (res_addr),
    .res_done              (res_done),
    .res_rdata             (res_rdata),
    .ctx_a_req             (ctx_a_req),
    .ctx_a_we              (ctx_a_we),
    .ctx_a_addr            (ctx_a_addr),
    .ctx_a_wdata           (ctx_a_wdata),
    .ctx_a_done            (ctx_a_done),
    .ctx_a_rdata           (ctx_a_rdata),
    .ctx_b_req             (ctx_b_req),
    .ctx_b_we              (ctx_b_we),
    .ctx_b_addr            (ctx_b_addr),
    .ctx_b_wdata           (ctx_b_wdata),
    .ctx_b_done            (ctx_b_done),
    .ctx_b_rdata           (ctx_b_rdata),
    .snap_req              (snap_req),
    .snap_we               (snap_we),
    .snap_addr             (snap_addr),
    .snap_wdata            (snap_wdata),
    .snap_done             (snap_done),
    .snap_rdata            (snap_rdata),
    .irq                   (irq),
    .alarm                 (alarm)
  );

endmodule
