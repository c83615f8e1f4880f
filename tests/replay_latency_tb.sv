`timescale 1ns/1ps

// reads are taken at the snapshot macro pins and arrivals at the correlator input registers, which the RTL and
// the routed netlist both have, so the two benches measure the same path
module replay_probe #(
  parameter int CORRELATORS = 12,
  parameter int WORDS = 512,
  parameter int LIMIT_CYCLES = 4
) (
  input logic                      clk,
  input logic                      measuring,
  input logic                      port,
  input logic [1:0]                read,
  input logic [17:0]               address,
  input logic [CORRELATORS-1:0]    valid,
  input logic [CORRELATORS*32-1:0] words
);

  // low half of every word carries its own address, so each word is recognised at the correlators
  function automatic logic [31:0] tag_of(input int port, input int word);
    return {4'(port + 1), 3'd0, 9'(word), 7'd0, 9'(word)};
  endfunction

  // both probes see a register one edge after it was loaded, so the difference of their cycles is the latency
  longint cycle = 0;
  longint issued [0:WORDS-1];
  int latency_seen [0:1][0:CORRELATORS-1];
  int arrivals [0:1][0:CORRELATORS-1];
  int errors = 0;

  initial
    foreach (latency_seen[p, c]) begin
      latency_seen[p][c] = -1;
      arrivals[p][c] = 0;
    end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (measuring) begin
      if (read[port] === 1'b1)
        issued[address[9 * port +: 9]] <= cycle;
      else if (read[port] !== 1'b0) begin
        $error("port %0d: snapshot read enable unknown", port);
        errors++;
      end
    end
  end

  for (genvar c = 0; c < CORRELATORS; c++) begin : g_probe
    always @(posedge clk) begin
      automatic logic [31:0] low;
      automatic int word;
      automatic int latency;
      if (measuring && valid[c] !== 1'b0) begin
        low = words[32 * c +: 32];
        word = int'(low[8:0]);
        if (valid[c] !== 1'b1) begin
          $error("port %0d correlator %0d: input_valid unknown", port, c);
          errors++;
        end else if (low !== tag_of(port, word)) begin
          $error("port %0d correlator %0d: unexpected word %h", port, c, low);
          errors++;
        end else begin
          latency = int'(cycle - issued[word]);
          arrivals[port][c]++;
          if (latency > latency_seen[port][c])
            latency_seen[port][c] = latency;
          if (latency != LIMIT_CYCLES) begin
            $error("port %0d correlator %0d: word %0d arrived after %0d cycles", port, c, word, latency);
            errors++;
          end
        end
      end
    end
  end

  // every correlator of a port alike, both ports alike and within the limit
  task automatic judge(input string view);
    for (int p = 0; p < 2; p++) begin
      automatic int first = latency_seen[p][0];
      for (int c = 0; c < CORRELATORS; c++) begin
        if (latency_seen[p][c] != first) begin
          $error("port %0d: correlator %0d latency %0d differs from %0d", p, c, latency_seen[p][c], first);
          errors++;
        end
        if (arrivals[p][c] < WORDS) begin
          $error("port %0d: correlator %0d took %0d words, fewer than a pass", p, c, arrivals[p][c]);
          errors++;
        end
      end
      $display("REPLAY LATENCY %sport %s = %0d cycles, the longest from snapshot address register to correlator input register",
               view, p ? "B" : "A", first);
    end

    if (latency_seen[0][0] != latency_seen[1][0]) begin
      $error("latency differs between ports");
      errors++;
    end
    if (latency_seen[0][0] < 0 || latency_seen[0][0] > LIMIT_CYCLES || latency_seen[1][0] > LIMIT_CYCLES) begin
      $error("latency above the %0d-cycle limit or not measured", LIMIT_CYCLES);
      errors++;
    end

    if (errors == 0)
      $display("REPLAY LATENCY PASS");
    else
      $display("REPLAY LATENCY FAIL (%0d errors)", errors);
  endtask

endmodule

`ifndef REPLAY_PROBE_ONLY

module replay_latency_tb;
  import ocm_pkg::*;

  localparam real PERIOD_NS = 8.68;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // host window
  logic        snap_req = 1'b0;
  logic        snap_we = 1'b0;
  logic [10:0] snap_addr = '0;
  logic [31:0] snap_wdata = '0;
  logic        snap_done;
  logic [31:0] snap_rdata;

  // search command
  logic       search_go = 1'b0;
  logic       search_port = 1'b0;
  logic       search_busy;
  logic       search_done_pulse;

  logic        snapshot_en_a, snapshot_we_a, snapshot_en_b, snapshot_we_b;
  logic [8:0]  snapshot_addr_a, snapshot_addr_b;
  logic [63:0] snapshot_wdata_a, snapshot_wdata_b, snapshot_rdata_a, snapshot_rdata_b;

  acquisition dut (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .scan_enable (1'b0),
    .bb_valid_a (1'b0), .bb_i_a ('0), .bb_q_a ('0), .sample_index_a ('0), .sample_taken_a (1'b0),
    .bb_valid_b (1'b0), .bb_i_b ('0), .bb_q_b ('0), .sample_index_b ('0), .sample_taken_b (1'b0),
    .search_go (search_go), .search_seed (10'd1), .search_count (8'd1), .search_port (search_port),
    .search_capture (1'b0), .search_busy (search_busy), .capture_busy (), .search_rejected_pulse (),
    .code_done_pulse (), .search_done_pulse (search_done_pulse), .overrun_pulse (),
    .result0_pos (), .result0_score (), .result1_pos (), .result1_score (),
    .result0_read (1'b0), .result1_read (1'b0), .snap_index (), .snap_port (),
    .snapshot_en_a (snapshot_en_a), .snapshot_we_a (snapshot_we_a), .snapshot_addr_a (snapshot_addr_a),
    .snapshot_wdata_a (snapshot_wdata_a), .snapshot_rdata_a (snapshot_rdata_a),
    .snapshot_en_b (snapshot_en_b), .snapshot_we_b (snapshot_we_b), .snapshot_addr_b (snapshot_addr_b),
    .snapshot_wdata_b (snapshot_wdata_b), .snapshot_rdata_b (snapshot_rdata_b),
    .snap_req (snap_req), .snap_we (snap_we), .snap_addr (snap_addr), .snap_wdata (snap_wdata),
    .snap_done (snap_done), .snap_rdata (snap_rdata)
  );

  sram_1p_512x64 u_snapshot_a (
    .clk (clk), .en (snapshot_en_a), .we (snapshot_we_a), .addr (snapshot_addr_a),
    .wdata (snapshot_wdata_a), .rdata (snapshot_rdata_a)
  );

  sram_1p_512x64 u_snapshot_b (
    .clk (clk), .en (snapshot_en_b), .we (snapshot_we_b), .addr (snapshot_addr_b),
    .wdata (snapshot_wdata_b), .rdata (snapshot_rdata_b)
  );

  // probes
  logic measuring = 1'b0;
  logic measured_port = 1'b0;
  logic [NUM_CORRELATORS-1:0] valid;
  logic [NUM_CORRELATORS*32-1:0] words;

  for (genvar c = 0; c < NUM_CORRELATORS; c++) begin : g_tap
    assign valid[c] = dut.g_correlator[c].u_correlator.input_valid;
    assign words[32 * c +: 32] = dut.g_correlator[c].u_correlator.input_word[31:0];
  end

  replay_probe #(.CORRELATORS (NUM_CORRELATORS), .WORDS (SNAPSHOT_WORDS)) u_probe (
    .clk       (clk),
    .measuring (measuring),
    .port      (measured_port),
    .read      ({u_snapshot_b.u_macro.A_MEN & u_snapshot_b.u_macro.A_REN,
                 u_snapshot_a.u_macro.A_MEN & u_snapshot_a.u_macro.A_REN}),
    .address   ({u_snapshot_b.u_macro.A_ADDR, u_snapshot_a.u_macro.A_ADDR}),
    .valid     (valid),
    .words     (words)
  );

  task automatic window_write(input int port, input int word, input logic [31:0] data);
    @(posedge clk);
    snap_req <= 1'b1;
    snap_we <= 1'b1;
    snap_addr <= 11'(port * 1024 + 2 * word);
    snap_wdata <= data;
    @(posedge clk);
    snap_req <= 1'b0;
    snap_we <= 1'b0;
    while (!snap_done) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int port = 0; port < 2; port++) begin
      for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
        window_write(port, word, u_probe.tag_of(port, word));
      end
    end

    for (int port = 0; port < 2; port++) begin
      measured_port = 1'(port);
      measuring = 1'b1;
      @(posedge clk);
      search_go <= 1'b1;
      search_port <= 1'(port);
      @(posedge clk);
      search_go <= 1'b0;
      repeat (SNAPSHOT_WORDS + 40) @(posedge clk);
      measuring = 1'b0;
      while (search_busy) @(posedge clk);
      repeat (4) @(posedge clk);
    end

    u_probe.judge("RTL ");
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $error("watchdog expired");
    $display("REPLAY LATENCY FAIL (watchdog)");
    $finish;
  end

endmodule

`endif
