module snapshot_port (
  input  logic        clk,
  input  logic        rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      address <= '0;
    end else begin
      sram_en <= access;
      sram_we <= access & write;
      if (access) begin
        address <= word;
      end
    end
  end

  // the macro output goes straight into the capture flops, with no enable in front,
  // because its clock-to-output leaves no room for logic in that cycle.
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  // station in the middle of the correlator row
  always_ff @(posedge clk) begin
    station_word <= read_word;
  end

endmodule
