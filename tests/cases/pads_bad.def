VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taranto_ocm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2117000 2117000 ) ;
COMPONENTS 76 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 1937000 1937000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 0 1937000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 1937000 0 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 0 0 ) N ;
    - u_pad_adc_a_cnv sg13g2_IOPadOut16mA + FIXED ( 0 1848000 ) FW ;
    - u_pad_adc_a_data_0 sg13g2_IOPadIn + FIXED ( 0 1653000 ) FW ;
    - u_pad_adc_a_data_1 sg13g2_IOPadIn + FIXED ( 0 1555000 ) FW ;
    - u_pad_adc_a_data_10 sg13g2_IOPadIn + FIXED ( 0 677000 ) FW ;
    - u_pad_adc_a_data_11 sg13g2_IOPadIn + FIXED ( 0 579000 ) FW ;
    - u_pad_adc_a_data_12 sg13g2_IOPadIn + FIXED ( 0 482000 ) FW ;
    - u_pad_adc_a_data_13 sg13g2_IOPadIn + FIXED ( 0 189000 ) FW ;
    - u_pad_adc_a_data_2 sg13g2_IOPadIn + FIXED ( 0 1458000 ) FW ;
    - u_pad_adc_a_data_3 sg13g2_IOPadIn + FIXED ( 0 1360000 ) FW ;
    - u_pad_adc_a_data_4 sg13g2_IOPadIn + FIXED ( 0 1263000 ) FW ;
    - u_pad_adc_a_data_5 sg13g2_IOPadIn + FIXED ( 0 1165000 ) FW ;
    - u_pad_adc_a_data_6 sg13g2_IOPadIn + FIXED ( 0 1067000 ) FW ;
    - u_pad_adc_a_data_7 sg13g2_IOPadIn + FIXED ( 0 970000 ) FW ;
    - u_pad_adc_a_data_8 sg13g2_IOPadIn + FIXED ( 0 872000 ) FW ;
    - u_pad_adc_a_data_9 sg13g2_IOPadIn + FIXED ( 0 774000 ) FW ;
    - u_pad_adc_a_dclk sg13g2_IOPadIn + FIXED ( 0 1751000 ) FW ;
    - u_pad_adc_b_cnv sg13g2_IOPadOut16mA + FIXED ( 1937000 1848000 ) W ;
    - u_pad_adc_b_data_0 sg13g2_IOPadIn + FIXED ( 1937000 1458000 ) W ;
    - u_pad_adc_b_data_1 sg13g2_IOPadIn + FIXED ( 1937000 1360000 ) W ;
    - u_pad_adc_b_data_10 sg13g2_IOPadIn + FIXED ( 1937000 482000 ) W ;
    - u_pad_adc_b_data_11 sg13g2_IOPadIn + FIXED ( 1937000 384000 ) W ;
    - u_pad_adc_b_data_12 sg13g2_IOPadIn + FIXED ( 1937000 286000 ) W ;
    - u_pad_adc_b_data_13 sg13g2_IOPadIn + FIXED ( 1937000 189000 ) W ;
    - u_pad_adc_b_data_2 sg13g2_IOPadIn + FIXED ( 1937000 1263000 ) W ;
    - u_pad_adc_b_data_3 sg13g2_IOPadIn + FIXED ( 1937000 1165000 ) W ;
    - u_pad_adc_b_data_5 sg13g2_IOPadIn + FIXED ( 1937000 1067000 ) W ;
    - u_pad_adc_b_data_4 sg13g2_IOPadIn + FIXED ( 1937000 970000 ) W ;
    - u_pad_adc_b_data_6 sg13g2_IOPadIn + FIXED ( 1937000 872000 ) W ;
    - u_pad_adc_b_data_7 sg13g2_IOPadIn + FIXED ( 1937000 774000 ) W ;
    - u_pad_adc_b_data_8 sg13g2_IOPadIn + FIXED ( 1937000 677000 ) W ;
    - u_pad_adc_b_data_9 sg13g2_IOPadIn + FIXED ( 1937000 579000 ) W ;
    - u_pad_adc_b_dclk sg13g2_IOPadIn + FIXED ( 1937000 1555000 ) W ;
    - u_pad_alarm sg13g2_IOPadOut16mA + FIXED ( 677000 1937000 ) FS ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 970000 0 ) N ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 1360000 1937000 ) FS ;
    - u_pad_iovdd_n1 sg13g2_IOPadIOVdd + FIXED ( 1751000 1937000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 189000 0 ) N ;
    - u_pad_iovdd_s1 sg13g2_IOPadIOVdd + FIXED ( 579000 0 ) N ;
    - u_pad_iovdd_s2 sg13g2_IOPadIOVdd + FIXED ( 1751000 0 ) N ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 1458000 1937000 ) FS ;
    - u_pad_iovss_n1 sg13g2_IOPadIOVss + FIXED ( 1848000 1937000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 286000 0 ) N ;
    - u_pad_iovss_s1 sg13g2_IOPadIOVss + FIXED ( 677000 0 ) N ;
    - u_pad_iovss_s2 sg13g2_IOPadIOVss + FIXED ( 1848000 0 ) N ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 579000 1937000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1067000 0 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1263000 0 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1653000 0 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 1555000 0 ) N ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 1458000 0 ) N ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 1360000 0 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 1067000 1937000 ) FS ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 970000 1937000 ) FS ;
    - u_pad_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 872000 1937000 ) FS ;
    - u_pad_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 774000 1937000 ) FS ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 286000 1937000 ) FS ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 482000 1937000 ) FS ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 384000 1937000 ) FS ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 189000 1937000 ) FS ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1165000 0 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVss + FIXED ( 1937000 1653000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 1165000 1937000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 1555000 1937000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 384000 0 ) N ;
    - u_pad_vdd_s1 sg13g2_IOPadVdd + FIXED ( 774000 0 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 0 286000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 1937000 1751000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1263000 1937000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 1653000 1937000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 482000 0 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 872000 0 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 0 384000 ) FW ;
END COMPONENTS
PINS 49 ;
    - adc_a_cnv + NET adc_a_cnv + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1888000 ) N ;
    - adc_a_data[0] + NET adc_a_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1693000 ) N ;
    - adc_a_data[10] + NET adc_a_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 717000 ) N ;
    - adc_a_data[11] + NET adc_a_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 619000 ) N ;
    - adc_a_data[12] + NET adc_a_data[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 522000 ) N ;
    - adc_a_data[13] + NET adc_a_data[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 229000 ) N ;
    - adc_a_data[1] + NET adc_a_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1595000 ) N ;
    - adc_a_data[2] + NET adc_a_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1498000 ) N ;
    - adc_a_data[3] + NET adc_a_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1400000 ) N ;
    - adc_a_data[4] + NET adc_a_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1303000 ) N ;
    - adc_a_data[5] + NET adc_a_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1205000 ) N ;
    - adc_a_data[6] + NET adc_a_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1107000 ) N ;
    - adc_a_data[7] + NET adc_a_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1010000 ) N ;
    - adc_a_data[8] + NET adc_a_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 912000 ) N ;
    - adc_a_data[9] + NET adc_a_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 814000 ) N ;
    - adc_a_dclk + NET adc_a_dclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 1500 1791000 ) N ;
    - adc_b_cnv + NET adc_b_cnv + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1888000 ) N ;
    - adc_b_data[0] + NET adc_b_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1498000 ) N ;
    - adc_b_data[10] + NET adc_b_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 522000 ) N ;
    - adc_b_data[11] + NET adc_b_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 424000 ) N ;
    - adc_b_data[12] + NET adc_b_data[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 326000 ) N ;
    - adc_b_data[13] + NET adc_b_data[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 229000 ) N ;
    - adc_b_data[1] + NET adc_b_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1400000 ) N ;
    - adc_b_data[2] + NET adc_b_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1303000 ) N ;
    - adc_b_data[3] + NET adc_b_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1205000 ) N ;
    - adc_b_data[4] + NET adc_b_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1010000 ) N ;
    - adc_b_data[5] + NET adc_b_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1107000 ) N ;
    - adc_b_data[6] + NET adc_b_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 912000 ) N ;
    - adc_b_data[7] + NET adc_b_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 814000 ) N ;
    - adc_b_data[8] + NET adc_b_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 717000 ) N ;
    - adc_b_data[9] + NET adc_b_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 619000 ) N ;
    - adc_b_dclk + NET adc_b_dclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2115500 1595000 ) N ;
    - alarm + NET alarm + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 717000 2115500 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1010000 1500 ) N ;
    - irq + NET irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 619000 2115500 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1107000 1500 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1303000 1500 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1693000 1500 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1595000 1500 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1400000 1500 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1107000 2115500 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1010000 2115500 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 912000 2115500 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 814000 2115500 ) N ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 326000 2115500 ) N ;
    - spi_miso + NET spi_miso + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 522000 2115500 ) N ;
    - spi_mosi + NET spi_mosi + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 424000 2115500 ) N ;
    - spi_sclk + NET spi_sclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 229000 2115500 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1205000 1500 ) N ;
END PINS
SPECIALNETS 53 ;
    - IOVDD ( * iovdd ) + USE POWER ;
    - IOVSS ( * iovss ) + USE GROUND ;
    - VDD ( * vdd ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( * vss ) ( * VSS ) ( * VSS! ) + USE GROUND ;
    - adc_a_cnv ( PIN adc_a_cnv ) ( u_pad_adc_a_cnv pad ) + USE SIGNAL ;
    - adc_a_data[0] ( PIN adc_a_data[0] ) ( u_pad_adc_a_data_0 pad ) + USE SIGNAL ;
    - adc_a_data[10] ( PIN adc_a_data[10] ) ( u_pad_adc_a_data_10 pad ) + USE SIGNAL ;
    - adc_a_data[11] ( PIN adc_a_data[11] ) ( u_pad_adc_a_data_11 pad ) + USE SIGNAL ;
    - adc_a_data[12] ( PIN adc_a_data[12] ) ( u_pad_adc_a_data_12 pad ) + USE SIGNAL ;
    - adc_a_data[13] ( PIN adc_a_data[13] ) ( u_pad_adc_a_data_13 pad ) + USE SIGNAL ;
    - adc_a_data[1] ( PIN adc_a_data[1] ) ( u_pad_adc_a_data_1 pad ) + USE SIGNAL ;
    - adc_a_data[2] ( PIN adc_a_data[2] ) ( u_pad_adc_a_data_2 pad ) + USE SIGNAL ;
    - adc_a_data[3] ( PIN adc_a_data[3] ) ( u_pad_adc_a_data_3 pad ) + USE SIGNAL ;
    - adc_a_data[4] ( PIN adc_a_data[4] ) ( u_pad_adc_a_data_4 pad ) + USE SIGNAL ;
    - adc_a_data[5] ( PIN adc_a_data[5] ) ( u_pad_adc_a_data_5 pad ) + USE SIGNAL ;
    - adc_a_data[6] ( PIN adc_a_data[6] ) ( u_pad_adc_a_data_6 pad ) + USE SIGNAL ;
    - adc_a_data[7] ( PIN adc_a_data[7] ) ( u_pad_adc_a_data_7 pad ) + USE SIGNAL ;
    - adc_a_data[8] ( PIN adc_a_data[8] ) ( u_pad_adc_a_data_8 pad ) + USE SIGNAL ;
    - adc_a_data[9] ( PIN adc_a_data[9] ) ( u_pad_adc_a_data_9 pad ) + USE SIGNAL ;
    - adc_a_dclk ( PIN adc_a_dclk ) ( u_pad_adc_a_dclk pad ) + USE CLOCK ;
    - adc_b_cnv ( PIN adc_b_cnv ) ( u_pad_adc_b_cnv pad ) + USE SIGNAL ;
    - adc_b_data[0] ( PIN adc_b_data[0] ) ( u_pad_adc_b_data_0 pad ) + USE SIGNAL ;
    - adc_b_data[10] ( PIN adc_b_data[10] ) ( u_pad_adc_b_data_10 pad ) + USE SIGNAL ;
    - adc_b_data[11] ( PIN adc_b_data[11] ) ( u_pad_adc_b_data_11 pad ) + USE SIGNAL ;
    - adc_b_data[12] ( PIN adc_b_data[12] ) ( u_pad_adc_b_data_12 pad ) + USE SIGNAL ;
    - adc_b_data[13] ( PIN adc_b_data[13] ) ( u_pad_adc_b_data_13 pad ) + USE SIGNAL ;
    - adc_b_data[1] ( PIN adc_b_data[1] ) ( u_pad_adc_b_data_1 pad ) + USE SIGNAL ;
    - adc_b_data[2] ( PIN adc_b_data[2] ) ( u_pad_adc_b_data_2 pad ) + USE SIGNAL ;
    - adc_b_data[3] ( PIN adc_b_data[3] ) ( u_pad_adc_b_data_3 pad ) + USE SIGNAL ;
    - adc_b_data[4] ( PIN adc_b_data[4] ) ( u_pad_adc_b_data_4 pad ) + USE SIGNAL ;
    - adc_b_data[5] ( PIN adc_b_data[5] ) ( u_pad_adc_b_data_5 pad ) + USE SIGNAL ;
    - adc_b_data[6] ( PIN adc_b_data[6] ) ( u_pad_adc_b_data_6 pad ) + USE SIGNAL ;
    - adc_b_data[7] ( PIN adc_b_data[7] ) ( u_pad_adc_b_data_7 pad ) + USE SIGNAL ;
    - adc_b_data[8] ( PIN adc_b_data[8] ) ( u_pad_adc_b_data_8 pad ) + USE SIGNAL ;
    - adc_b_data[9] ( PIN adc_b_data[9] ) ( u_pad_adc_b_data_9 pad ) + USE SIGNAL ;
    - adc_b_dclk ( PIN adc_b_dclk ) ( u_pad_adc_b_dclk pad ) + USE CLOCK ;
    - alarm ( PIN alarm ) ( u_pad_alarm pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE CLOCK ;
    - irq ( PIN irq ) ( u_pad_irq pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0 pad ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in_1 pad ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pad_scan_in_3 pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0 pad ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_pad_scan_out_1 pad ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_pad_scan_out_2 pad ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_pad_scan_out_3 pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk pad ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
