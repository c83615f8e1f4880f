module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic adc_a_dclk,
  input  logic adc_b_dclk,
  input  logic spi_sclk,
  output logic core_rst_n,
  output logic adc_a_clk,
  output logic adc_a_rst_n,
  output logic adc_b_clk,
  output logic adc_b_rst_n,
  output logic spi_clk,
  output logic spi_rst_n,
  output logic test_enable
);

  assign test_enable = scan_en | test_mode;

  // test clock muxes
  clock_mux u_adc_a_mux (
    .clk_func    (adc_a_dclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (adc_a_clk)
  );

  clock_mux u_adc_b_mux (
    .clk_func    (adc_b_dclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (adc_b_clk)
  );

  clock_mux u_spi_mux (
    .clk_func    (spi_sclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_clk)
  );

  // core reset
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (core_rst_n)
  );

  // the data clocks run only while the convert clocks do, so these release after the core
  reset_sync u_adc_a_reset (
    .clk        (adc_a_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (adc_a_rst_n)
  );

  reset_sync u_adc_b_reset (
    .clk        (adc_b_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_out  (adc_b_rst_n)
  );

  // no sclk edge arrives while cs_n is high around reset, so the pin releases the spi logic directly
  assign spi_rst_n = rst_n;

endmodule
