module spi_slave (
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic [14:0] command_address,
  output logic [31:0] command_data,
  output logic        read_toggle,
  output logic        write_toggle,
  input  logic [31:0] read_data,
  input  logic        read_ack_synced
);

  localparam logic [5:0] EDGE_HEADER = 6'd16;
  localparam logic [5:0] EDGE_LOAD = 6'd23;
  localparam logic [5:0] EDGE_DATA = 6'd47;

  // capture flop at the pad
  logic mosi_bit;

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      mosi_bit <= 1'b0;
    end else begin
      mosi_bit <= mosi;
    end
  end

  // A high cs_n clears only this flag, so the clear reaches one flop. It is released on the falling edge
  // after the first rising edge, half a period after cs_n, which leaves the recovery check 22 ns.
  logic start_clear_n;
  logic start_done;
  logic transfer_start;

  assign start_clear_n = rst_n & (test_mode | ~cs_n);
  assign transfer_start = ~start_done;

  always_ff @(negedge sclk or negedge start_clear_n) begin
    if (!start_clear_n) begin
      start_done <= 1'b0;
    end else begin
      start_done <= 1'b1;
    end
  end

  // bit counter and shift registers
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        read_ready;
  logic        command_read;

  assign read_ready = read_ack_synced == read_toggle;

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
    end else begin
      if (transfer_start) begin
        bit_count <= 6'd1;
      end else if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], mosi_bit};
      if (transfer_start) begin
        shift_out <= '0;
      end else if (bit_count == EDGE_LOAD && command_read && read_ready) begin
        shift_out <= read_data;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  assign miso = shift_out[31];

  // The last data bit is still in the capture flop when the host stops the clock, so the write data is read
  // from the shift register and that flop. Neither changes until the next transfer's first edge.
  assign command_data = {shift_in[30:0], mosi_bit};

  // held command, cleared only by the reset pin
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_address <= '0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (!transfer_start && bit_count == EDGE_HEADER) begin
        command_read <= shift_in[14];
        command_address <= {shift_in[13:0], mosi_bit};
        if (shift_in[14]) begin
          read_toggle <= ~read_toggle;
        end
      end
      if (!transfer_start && bit_count == EDGE_DATA && !command_read) begin
        write_toggle <= ~write_toggle;
      end
    end
  end

endmodule
