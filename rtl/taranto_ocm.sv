module taranto_ocm (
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

  logic clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;
  logic [13:0] adc_a_data_core;
  logic adc_a_dclk_core;
  logic adc_a_cnv_core;
  logic [13:0] adc_b_data_core;
  logic adc_b_dclk_core;
  logic adc_b_cnv_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic irq_core;
  logic alarm_core;

  // west edge, adc port a
  sg13g2_IOPadIn u_pad_adc_a_data_13 (.pad(adc_a_data[13]), .p2c(adc_a_data_core[13]));
  sg13g2_IOPadIn u_pad_adc_a_data_12 (.pad(adc_a_data[12]), .p2c(adc_a_data_core[12]));
  sg13g2_IOPadIn u_pad_adc_a_data_11 (.pad(adc_a_data[11]), .p2c(adc_a_data_core[11]));
  sg13g2_IOPadIn u_pad_adc_a_data_10 (.pad(adc_a_data[10]), .p2c(adc_a_data_core[10]));
  sg13g2_IOPadIn u_pad_adc_a_data_9 (.pad(adc_a_data[9]), .p2c(adc_a_data_core[9]));
  sg13g2_IOPadIn u_pad_adc_a_data_8 (.pad(adc_a_data[8]), .p2c(adc_a_data_core[8]));
  sg13g2_IOPadIn u_pad_adc_a_data_7 (.pad(adc_a_data[7]), .p2c(adc_a_data_core[7]));
  sg13g2_IOPadIn u_pad_adc_a_data_6 (.pad(adc_a_data[6]), .p2c(adc_a_data_core[6]));
  sg13g2_IOPadIn u_pad_adc_a_data_5 (.pad(adc_a_data[5]), .p2c(adc_a_data_core[5]));
  sg13g2_IOPadIn u_pad_adc_a_data_4 (.pad(adc_a_data[4]), .p2c(adc_a_data_core[4]));
  sg13g2_IOPadIn u_pad_adc_a_data_3 (.pad(adc_a_data[3]), .p2c(adc_a_data_core[3]));
  sg13g2_IOPadIn u_pad_adc_a_data_2 (.pad(adc_a_data[2]), .p2c(adc_a_data_core[2]));
  sg13g2_IOPadIn u_pad_adc_a_data_1 (.pad(adc_a_data[1]), .p2c(adc_a_data_core[1]));
  sg13g2_IOPadIn u_pad_adc_a_data_0 (.pad(adc_a_data[0]), .p2c(adc_a_data_core[0]));
  sg13g2_IOPadIn u_pad_adc_a_dclk (.pad(adc_a_dclk), .p2c(adc_a_dclk_core));
  sg13g2_IOPadOut16mA u_pad_adc_a_cnv (.pad(adc_a_cnv), .c2p(adc_a_cnv_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  // east edge, adc port b
  sg13g2_IOPadIn u_pad_adc_b_data_13 (.pad(adc_b_data[13]), .p2c(adc_b_data_core[13]));
  sg13g2_IOPadIn u_pad_adc_b_data_12 (.pad(adc_b_data[12]), .p2c(adc_b_data_core[12]));
  sg13g2_IOPadIn u_pad_adc_b_data_11 (.pad(adc_b_data[11]), .p2c(adc_b_data_core[11]));
  sg13g2_IOPadIn u_pad_adc_b_data_10 (.pad(adc_b_data[10]), .p2c(adc_b_data_core[10]));
  sg13g2_IOPadIn u_pad_adc_b_data_9 (.pad(adc_b_data[9]), .p2c(adc_b_data_core[9]));
  sg13g2_IOPadIn u_pad_adc_b_data_8 (.pad(adc_b_data[8]), .p2c(adc_b_data_core[8]));
  sg13g2_IOPadIn u_pad_adc_b_data_7 (.pad(adc_b_data[7]), .p2c(adc_b_data_core[7]));
  sg13g2_IOPadIn u_pad_adc_b_data_6 (.pad(adc_b_data[6]), .p2c(adc_b_data_core[6]));
  sg13g2_IOPadIn u_pad_adc_b_data_5 (.pad(adc_b_data[5]), .p2c(adc_b_data_core[5]));
  sg13g2_IOPadIn u_pad_adc_b_data_4 (.pad(adc_b_data[4]), .p2c(adc_b_data_core[4]));
  sg13g2_IOPadIn u_pad_adc_b_data_3 (.pad(adc_b_data[3]), .p2c(adc_b_data_core[3]));
  sg13g2_IOPadIn u_pad_adc_b_data_2 (.pad(adc_b_data[2]), .p2c(adc_b_data_core[2]));
  sg13g2_IOPadIn u_pad_adc_b_data_1 (.pad(adc_b_data[1]), .p2c(adc_b_data_core[1]));
  sg13g2_IOPadIn u_pad_adc_b_data_0 (.pad(adc_b_data[0]), .p2c(adc_b_data_core[0]));
  sg13g2_IOPadIn u_pad_adc_b_dclk (.pad(adc_b_dclk), .p2c(adc_b_dclk_core));
  sg13g2_IOPadOut16mA u_pad_adc_b_cnv (.pad(adc_b_cnv), .c2p(adc_b_cnv_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  // north edge, host and scan outputs
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut16mA u_pad_alarm (.pad(alarm), .c2p(alarm_core));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // south edge, clock, reset and scan inputs
  // nothing reads scan_in until the chains are stitched in layout, so its pads are kept
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  ocm_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .adc_a_data (adc_a_data_core),
    .adc_a_dclk (adc_a_dclk_core),
    .adc_a_cnv  (adc_a_cnv_core),
    .adc_b_data (adc_b_data_core),
    .adc_b_dclk (adc_b_dclk_core),
    .adc_b_cnv  (adc_b_cnv_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core),
    .alarm      (alarm_core)
  );

endmodule
