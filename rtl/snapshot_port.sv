module snapshot_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  word,
  output logic        sram_en,
  output logic        sram_we,
  output logic [8:0]  address,
  input  logic [63:0] sram_rdata,
  output logic [63:0] read_word,
  output logic [63:0] station_word
);

  // address register at the macro pins
  logic macro_access1;
  logic macro_access2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      address <= '0;
      macro_access1 <= 1'b0;
      macro_access2 <= 1'b0;
    end else begin
      sram_en <= access;
      sram_we <= access & write;
      if (access) begin
        address <= word;
      end
      macro_access1 <= sram_en;
      macro_access2 <= macro_access1;
    end
  end

  // The macro output changes only after an access and holds until the next one, so the
  // capture registers load on the edge after an access and the station on the edge after that.
  logic read_clk;
  logic station_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_access1),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (macro_access2),
    .test_enable (scan_enable),
    .gated_clk   (station_clk)
  );

  // the macro output goes straight into the capture flops, with no multiplexer in front,
  // because its clock-to-output leaves no room for logic in that cycle.
  always_ff @(posedge read_clk) begin
    read_word <= sram_rdata;
  end

  // station in the middle of the correlator row
  always_ff @(posedge station_clk) begin
    station_word <= read_word;
  end

endmodule
