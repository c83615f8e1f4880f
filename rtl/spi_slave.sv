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

  localparam logic [5:0] EDGE_HEADER = 6'd15;
  localparam logic [5:0] EDGE_LOAD = 6'd23;
  localparam logic [5:0] EDGE_DATA = 6'd47;

  // a high cs_n aborts the transfer at any bit; scan owns the reset in test mode
  logic transfer_rst_n;

  assign transfer_rst_n = rst_n & (test_mode | ~cs_n);

  // bit counter and shift registers
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        read_ready;
  logic        command_read;

  assign read_ready = read_ack_synced == read_toggle;
  assign miso = shift_out[31];

  always_ff @(posedge sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], mosi};
      if (bit_count == EDGE_LOAD && command_read && read_ready) begin
        shift_out <= read_data;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  // held command, cleared only by the reset pin
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_address <= '0;
      command_data <= '0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (bit_count == EDGE_HEADER) begin
        command_read <= shift_in[14];
        command_address <= {shift_in[13:0], mosi};
        if (shift_in[14]) begin
          read_toggle <= ~read_toggle;
        end
      end
      if (bit_count == EDGE_DATA && !command_read) begin
        command_data <= {shift_in[30:0], mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

endmodule
