module id_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [7:0]  frame_cycle,

  input  logic        decision_valid,
  input  logic        decision_port,
  input  logic        decision_bit,
  input  logic [11:0] decision_pilot,
  input  logic [11:0] decision_noise,
  input  logic        decision_locked,

  input  logic        visit_valid_a,
  input  logic [5:0]  visit_channel_a,
  input  logic        visit_epoch_a,
  input  logic        visit_start_a,
  input  logic        visit_stop_a,
  input  logic [5:0]  visit_frame_count_a,
  input  logic [31:0] visit_frame_shift_a,
  input  logic        visit_frame_bad_a,
  input  logic        visit_valid_b,
  input  logic [5:0]  visit_channel_b,
  input  logic        visit_epoch_b,
  input  logic        visit_start_b,
  input  logic        visit_stop_b,
  input  logic [5:0]  visit_frame_count_b,
  input  logic [31:0] visit_frame_shift_b,
  input  logic        visit_frame_bad_b,

  output logic        frame_valid_a,
  output logic        frame_valid_b,
  output logic [5:0]  frame_count,
  output logic [31:0] frame_shift,
  output logic        frame_bad,

  output logic        sram_en,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,

  input  logic        res_req,
  input  logic [7:0]  res_addr,
  output logic        res_done,
  output logic [31:0] res_rdata,

  output logic        ready
);

  // crc-16, x^16 + x^15 + x^2 + 1, eight serial steps per byte folded into one xor network
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[bit_index]) ? 16'h8005 : 16'h0000);
    end
    return next;
  endfunction

  // lane in slot, checks that need no new bit
  logic        visit_valid;
  logic        port;
  logic [5:0]  channel;
  logic        epoch;
  logic        start;
  logic        stop;
  logic [5:0]  count;
  logic [31:0] shift;
  logic        bad;
  logic        fcs_high_match;
  logic        fcs_low;
  logic        flag_match;

  logic        select;
  logic [31:0] selected_shift;
  logic [15:0] crc;

  assign select = visit_valid_b;
  assign selected_shift = select ? visit_frame_shift_b : visit_frame_shift_a;
  assign crc = crc16_byte(crc16_byte(16'h0000, selected_shift[30:23]), selected_shift[22:15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      port <= 1'b0;
      channel <= '0;
      epoch <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
      count <= '0;
      shift <= '0;
      bad <= 1'b0;
      fcs_high_match <= 1'b0;
      fcs_low <= 1'b0;
      flag_match <= 1'b0;
    end else begin
      visit_valid <= visit_valid_a | visit_valid_b;
      port <= select;
      channel <= select ? visit_channel_b : visit_channel_a;
      epoch <= select ? visit_epoch_b : visit_epoch_a;
      start <= select ? visit_start_b : visit_start_a;
      stop <= select ? visit_stop_b : visit_stop_a;
      count <= select ? visit_frame_count_b : visit_frame_count_a;
      shift <= selected_shift;
      bad <= select ? visit_frame_bad_b : visit_frame_bad_a;
      fcs_high_match <= crc[15:1] == selected_shift[14:0];
      fcs_low <= crc[0];
      flag_match <= selected_shift[6:0] == 7'b0111111;
    end
  end

  // frame state with the new bit
  logic [5:0]  count_next;
  logic        frame_end;
  logic        frame_good;
  logic        bad_next;
  logic [5:0]  count_new;
  logic        write_id;
  logic        write_status;
  logic [31:0] id_word;
  logic [31:0] status_word;

  assign count_next = count + 6'd1;
  assign frame_end = (count != 6'd0) & (count_next == 6'd33);
  assign frame_good = fcs_high_match & (fcs_low == decision_bit);
  assign bad_next = frame_end ? ~frame_good : bad;

  always_comb begin
    if (count == 6'd0) begin
      count_new = (flag_match & ~decision_bit) ? 6'd1 : 6'd0;
    end else if (frame_end) begin
      count_new = 6'd0;
    end else begin
      count_new = count_next;
    end
  end

  assign write_id = visit_valid & ((epoch & frame_end & frame_good) | (~epoch & start));
  assign write_status = visit_valid & ((epoch & ~(frame_end & frame_good)) | (~epoch & ~start & stop));
  assign id_word = (epoch) ? {15'd0, 1'b1, shift[30:15]} : 32'd0;
  assign status_word = (epoch) ? {5'd0, bad_next, 1'b1, decision_locked, decision_noise, decision_pilot} : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_a <= 1'b0;
      frame_valid_b <= 1'b0;
      frame_count <= '0;
      frame_shift <= '0;
      frame_bad <= 1'b0;
    end else begin
      frame_valid_a <= visit_valid & epoch & ~port;
      frame_valid_b <= visit_valid & epoch & port;
      frame_count <= count_new;
      frame_shift <= {shift[30:0], decision_bit};
      frame_bad <= bad_next;
    end
  end

  // results macro, decoder writes in even frame cycles and host reads in odd ones
  logic       initializing;
  logic       host_pending;
  logic [7:0] host_addr;
  logic [3:1] read_phase;
  logic       refused;
  logic [31:0] read_data;
  logic       host_slot;
  logic       read_data_clk;
  logic       write_data_clk;

  assign ready = ~initializing;
  assign host_slot = ~frame_cycle[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      sram_en <= 1'b1;
      sram_we <= 1'b1;
      sram_addr <= '0;
      host_pending <= 1'b0;
      host_addr <= '0;
      read_phase <= '0;
      refused <= 1'b0;
    end else begin
      read_phase[3:2] <= read_phase[2:1];
      read_phase[1] <= 1'b0;
      refused <= 1'b0;

      if (res_req) begin
        host_pending <= 1'b1;
        host_addr <= res_addr;
      end

      if (initializing) begin
        sram_addr <= sram_addr + 8'd1;
        if (sram_addr == 8'd255) begin
          initializing <= 1'b0;
          sram_en <= 1'b0;
          sram_we <= 1'b0;
        end
        if (res_req) begin
          host_pending <= 1'b0;
          refused <= 1'b1;
        end
      end else if (host_slot) begin
        sram_we <= 1'b0;
        sram_en <= host_pending | res_req;
        sram_addr <= res_req ? res_addr : host_addr;
        read_phase[1] <= host_pending | res_req;
        host_pending <= 1'b0;
      end else begin
        sram_en <= write_id | write_status;
        sram_we <= 1'b1;
        sram_addr <= {port, channel, write_status};
      end
    end
  end

  // the word of a host read is on sram_rdata while read_phase[2] is set
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_phase[2]),
    .test_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  // initialization writes the reset value of sram_wdata, so the gate stays closed until it ends
  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (~initializing & ~host_slot & (write_id | write_status)),
    .test_enable (scan_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else begin
      sram_wdata <= write_id ? id_word : status_word;
    end
  end

  assign res_done = read_phase[3] | refused;
  assign res_rdata = read_phase[3] ? read_data : 32'd0;

`ifndef SYNTHESIS
  one_lane_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_valid_a && visit_valid_b));
  decision_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid == (visit_valid && epoch));
  decision_of_lane: assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid |-> decision_port == port);
  slot_in_odd_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    visit_valid |-> frame_cycle[0]);
`endif

endmodule
