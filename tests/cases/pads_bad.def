VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taranto_ocm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2359000 2359000 ) ;
COMPONENTS 147 ;
    - IO_BOND_u_pad_adc_a_cnv bondpad_70x70 + FIXED ( 70000 1956000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_0 bondpad_70x70 + FIXED ( 70000 1765000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_1 bondpad_70x70 + FIXED ( 70000 1670000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_10 bondpad_70x70 + FIXED ( 70000 810000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_11 bondpad_70x70 + FIXED ( 70000 715000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_12 bondpad_70x70 + FIXED ( 70000 619000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_13 bondpad_70x70 + FIXED ( 70000 333000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_2 bondpad_70x70 + FIXED ( 70000 1574000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_3 bondpad_70x70 + FIXED ( 70000 1479000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_4 bondpad_70x70 + FIXED ( 70000 1383000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_5 bondpad_70x70 + FIXED ( 70000 1288000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_6 bondpad_70x70 + FIXED ( 70000 1192000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_7 bondpad_70x70 + FIXED ( 70000 1097000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_8 bondpad_70x70 + FIXED ( 70000 1001000 ) FW ;
    - IO_BOND_u_pad_adc_a_data_9 bondpad_70x70 + FIXED ( 70000 906000 ) FW ;
    - IO_BOND_u_pad_adc_a_dclk bondpad_70x70 + FIXED ( 70000 1861000 ) FW ;
    - IO_BOND_u_pad_adc_b_cnv bondpad_70x70 + FIXED ( 2219000 1956000 ) W ;
    - IO_BOND_u_pad_adc_b_data_0 bondpad_70x70 + FIXED ( 2219000 1574000 ) W ;
    - IO_BOND_u_pad_adc_b_data_1 bondpad_70x70 + FIXED ( 2219000 1479000 ) W ;
    - IO_BOND_u_pad_adc_b_data_10 bondpad_70x70 + FIXED ( 2219000 619000 ) W ;
    - IO_BOND_u_pad_adc_b_data_11 bondpad_70x70 + FIXED ( 2219000 524000 ) W ;
    - IO_BOND_u_pad_adc_b_data_12 bondpad_70x70 + FIXED ( 2219000 428000 ) W ;
    - IO_BOND_u_pad_adc_b_data_13 bondpad_70x70 + FIXED ( 2219000 333000 ) W ;
    - IO_BOND_u_pad_adc_b_data_2 bondpad_70x70 + FIXED ( 2219000 1383000 ) W ;
    - IO_BOND_u_pad_adc_b_data_3 bondpad_70x70 + FIXED ( 2219000 1288000 ) W ;
    - IO_BOND_u_pad_adc_b_data_4 bondpad_70x70 + FIXED ( 2219000 1097000 ) W ;
    - IO_BOND_u_pad_adc_b_data_5 bondpad_70x70 + FIXED ( 2219000 1192000 ) W ;
    - IO_BOND_u_pad_adc_b_data_6 bondpad_70x70 + FIXED ( 2219000 1001000 ) W ;
    - IO_BOND_u_pad_adc_b_data_7 bondpad_70x70 + FIXED ( 2219000 906000 ) W ;
    - IO_BOND_u_pad_adc_b_data_8 bondpad_70x70 + FIXED ( 2219000 810000 ) W ;
    - IO_BOND_u_pad_adc_b_data_9 bondpad_70x70 + FIXED ( 2219000 715000 ) W ;
    - IO_BOND_u_pad_adc_b_dclk bondpad_70x70 + FIXED ( 2219000 1670000 ) W ;
    - IO_BOND_u_pad_alarm bondpad_70x70 + FIXED ( 810000 2219000 ) FS ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 1097000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_n0 bondpad_70x70 + FIXED ( 1479000 2219000 ) FS ;
    - IO_BOND_u_pad_iovdd_n1 bondpad_70x70 + FIXED ( 1861000 2219000 ) FS ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 333000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_s1 bondpad_70x70 + FIXED ( 715000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_s2 bondpad_70x70 + FIXED ( 1861000 70000 ) N ;
    - IO_BOND_u_pad_iovss_n0 bondpad_70x70 + FIXED ( 1574000 2219000 ) FS ;
    - IO_BOND_u_pad_iovss_n1 bondpad_70x70 + FIXED ( 1956000 2219000 ) FS ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 428000 70000 ) N ;
    - IO_BOND_u_pad_iovss_s1 bondpad_70x70 + FIXED ( 810000 70000 ) N ;
    - IO_BOND_u_pad_iovss_s2 bondpad_70x70 + FIXED ( 1956000 70000 ) N ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1192000 70000 ) N ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 1383000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_0 bondpad_70x70 + FIXED ( 1765000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_1 bondpad_70x70 + FIXED ( 1670000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_2 bondpad_70x70 + FIXED ( 1574000 70000 ) N ;
    - IO_BOND_u_pad_scan_in_3 bondpad_70x70 + FIXED ( 1479000 70000 ) N ;
    - IO_BOND_u_pad_scan_out_0 bondpad_70x70 + FIXED ( 1192000 2219000 ) FS ;
    - IO_BOND_u_pad_scan_out_1 bondpad_70x70 + FIXED ( 1097000 2219000 ) FS ;
    - IO_BOND_u_pad_scan_out_2 bondpad_70x70 + FIXED ( 1001000 2219000 ) FS ;
    - IO_BOND_u_pad_scan_out_3 bondpad_70x70 + FIXED ( 906000 2219000 ) FS ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x70 + FIXED ( 428000 2219000 ) FS ;
    - IO_BOND_u_pad_spi_miso bondpad_70x70 + FIXED ( 619000 2219000 ) FS ;
    - IO_BOND_u_pad_spi_mosi bondpad_70x70 + FIXED ( 524000 2219000 ) FS ;
    - IO_BOND_u_pad_spi_sclk bondpad_70x70 + FIXED ( 333000 2219000 ) FS ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 1288000 70000 ) N ;
    - IO_BOND_u_pad_vdd_e0 bondpad_70x70 + FIXED ( 2219000 1765000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 1288000 2219000 ) FS ;
    - IO_BOND_u_pad_vdd_n1 bondpad_70x70 + FIXED ( 1670000 2219000 ) FS ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 524000 70000 ) N ;
    - IO_BOND_u_pad_vdd_s1 bondpad_70x70 + FIXED ( 906000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w0 bondpad_70x70 + FIXED ( 70000 428000 ) FW ;
    - IO_BOND_u_pad_vss_e0 bondpad_70x70 + FIXED ( 2219000 1861000 ) W ;
    - IO_BOND_u_pad_vss_n0 bondpad_70x70 + FIXED ( 1383000 2219000 ) FS ;
    - IO_BOND_u_pad_vss_n1 bondpad_70x70 + FIXED ( 1765000 2219000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 619000 70000 ) N ;
    - IO_BOND_u_pad_vss_s1 bondpad_70x70 + FIXED ( 1001000 70000 ) N ;
    - IO_BOND_u_pad_vss_w0 bondpad_70x70 + FIXED ( 70000 524000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2039000 2039000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2039000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2039000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_adc_a_cnv sg13g2_IOPadOut16mA + FIXED ( 140000 1951000 ) FW ;
    - u_pad_adc_a_data_0 sg13g2_IOPadIn + FIXED ( 140000 1760000 ) FW ;
    - u_pad_adc_a_data_1 sg13g2_IOPadIn + FIXED ( 140000 1665000 ) FW ;
    - u_pad_adc_a_data_10 sg13g2_IOPadIn + FIXED ( 140000 805000 ) FW ;
    - u_pad_adc_a_data_11 sg13g2_IOPadIn + FIXED ( 140000 710000 ) FW ;
    - u_pad_adc_a_data_12 sg13g2_IOPadIn + FIXED ( 140000 614000 ) FW ;
    - u_pad_adc_a_data_13 sg13g2_IOPadIn + FIXED ( 140000 328000 ) FW ;
    - u_pad_adc_a_data_2 sg13g2_IOPadIn + FIXED ( 140000 1569000 ) FW ;
    - u_pad_adc_a_data_3 sg13g2_IOPadIn + FIXED ( 140000 1474000 ) FW ;
    - u_pad_adc_a_data_4 sg13g2_IOPadIn + FIXED ( 140000 1378000 ) FW ;
    - u_pad_adc_a_data_5 sg13g2_IOPadIn + FIXED ( 140000 1283000 ) FW ;
    - u_pad_adc_a_data_6 sg13g2_IOPadIn + FIXED ( 140000 1187000 ) FW ;
    - u_pad_adc_a_data_7 sg13g2_IOPadIn + FIXED ( 140000 1092000 ) FW ;
    - u_pad_adc_a_data_8 sg13g2_IOPadIn + FIXED ( 140000 996000 ) FW ;
    - u_pad_adc_a_data_9 sg13g2_IOPadIn + FIXED ( 140000 901000 ) FW ;
    - u_pad_adc_a_dclk sg13g2_IOPadIn + FIXED ( 140000 1856000 ) FW ;
    - u_pad_adc_b_cnv sg13g2_IOPadOut16mA + FIXED ( 2039000 1951000 ) W ;
    - u_pad_adc_b_data_0 sg13g2_IOPadIn + FIXED ( 2039000 1569000 ) W ;
    - u_pad_adc_b_data_1 sg13g2_IOPadIn + FIXED ( 2039000 1474000 ) W ;
    - u_pad_adc_b_data_10 sg13g2_IOPadIn + FIXED ( 2039000 614000 ) W ;
    - u_pad_adc_b_data_11 sg13g2_IOPadIn + FIXED ( 2039000 519000 ) W ;
    - u_pad_adc_b_data_12 sg13g2_IOPadIn + FIXED ( 2039000 423000 ) W ;
    - u_pad_adc_b_data_13 sg13g2_IOPadIn + FIXED ( 2039000 328000 ) W ;
    - u_pad_adc_b_data_2 sg13g2_IOPadIn + FIXED ( 2039000 1378000 ) W ;
    - u_pad_adc_b_data_3 sg13g2_IOPadIn + FIXED ( 2039000 1283000 ) W ;
    - u_pad_adc_b_data_4 sg13g2_IOPadIn + FIXED ( 2039000 1092000 ) W ;
    - u_pad_adc_b_data_5 sg13g2_IOPadIn + FIXED ( 2039000 1187000 ) W ;
    - u_pad_adc_b_data_6 sg13g2_IOPadIn + FIXED ( 2039000 996000 ) W ;
    - u_pad_adc_b_data_7 sg13g2_IOPadIn + FIXED ( 2039000 901000 ) W ;
    - u_pad_adc_b_data_8 sg13g2_IOPadIn + FIXED ( 2039000 805000 ) W ;
    - u_pad_adc_b_data_9 sg13g2_IOPadIn + FIXED ( 2039000 710000 ) W ;
    - u_pad_adc_b_dclk sg13g2_IOPadIn + FIXED ( 2039000 1665000 ) W ;
    - u_pad_alarm sg13g2_IOPadOut16mA + FIXED ( 805000 2039000 ) FS ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 1092000 140000 ) N ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 1474000 2039000 ) FS ;
    - u_pad_iovdd_n1 sg13g2_IOPadIOVdd + FIXED ( 1856000 2039000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 328000 140000 ) N ;
    - u_pad_iovdd_s1 sg13g2_IOPadIOVdd + FIXED ( 710000 140000 ) N ;
    - u_pad_iovdd_s2 sg13g2_IOPadIOVdd + FIXED ( 1856000 140000 ) N ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 1569000 2039000 ) FS ;
    - u_pad_iovss_n1 sg13g2_IOPadIOVss + FIXED ( 1951000 2039000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 423000 140000 ) N ;
    - u_pad_iovss_s1 sg13g2_IOPadIOVss + FIXED ( 805000 140000 ) N ;
    - u_pad_iovss_s2 sg13g2_IOPadIOVss + FIXED ( 1951000 140000 ) N ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 710000 2039000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1187000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1378000 140000 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1760000 140000 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 1665000 140000 ) N ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 1569000 140000 ) N ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 1474000 140000 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 1187000 2039000 ) FS ;
    - u_pad_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 1092000 2039000 ) FS ;
    - u_pad_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 996000 2039000 ) FS ;
    - u_pad_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 901000 2039000 ) FS ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 423000 2039000 ) FS ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 614000 2039000 ) FS ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 519000 2039000 ) FS ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 328000 2039000 ) FS ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1283000 140000 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVss + FIXED ( 2039000 1760000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 1283000 2039000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 1665000 2039000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 519000 140000 ) N ;
    - u_pad_vdd_s1 sg13g2_IOPadVdd + FIXED ( 901000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 423000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 2039000 1856000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1378000 2039000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 1760000 2039000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 614000 140000 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 996000 140000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 519000 ) FW ;
END COMPONENTS
PINS 49 ;
    - adc_a_cnv + NET adc_a_cnv + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1991000 ) N ;
    - adc_a_data[0] + NET adc_a_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1800000 ) N ;
    - adc_a_data[10] + NET adc_a_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 845000 ) N ;
    - adc_a_data[11] + NET adc_a_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 750000 ) N ;
    - adc_a_data[12] + NET adc_a_data[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 654000 ) N ;
    - adc_a_data[13] + NET adc_a_data[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 368000 ) N ;
    - adc_a_data[1] + NET adc_a_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1705000 ) N ;
    - adc_a_data[2] + NET adc_a_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1609000 ) N ;
    - adc_a_data[3] + NET adc_a_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1514000 ) N ;
    - adc_a_data[4] + NET adc_a_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1418000 ) N ;
    - adc_a_data[5] + NET adc_a_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1323000 ) N ;
    - adc_a_data[6] + NET adc_a_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1227000 ) N ;
    - adc_a_data[7] + NET adc_a_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1132000 ) N ;
    - adc_a_data[8] + NET adc_a_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1036000 ) N ;
    - adc_a_data[9] + NET adc_a_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 941000 ) N ;
    - adc_a_dclk + NET adc_a_dclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1896000 ) N ;
    - adc_b_cnv + NET adc_b_cnv + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1991000 ) N ;
    - adc_b_data[0] + NET adc_b_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1609000 ) N ;
    - adc_b_data[10] + NET adc_b_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 654000 ) N ;
    - adc_b_data[11] + NET adc_b_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 559000 ) N ;
    - adc_b_data[12] + NET adc_b_data[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 463000 ) N ;
    - adc_b_data[13] + NET adc_b_data[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 368000 ) N ;
    - adc_b_data[1] + NET adc_b_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1514000 ) N ;
    - adc_b_data[2] + NET adc_b_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1418000 ) N ;
    - adc_b_data[3] + NET adc_b_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1323000 ) N ;
    - adc_b_data[4] + NET adc_b_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1132000 ) N ;
    - adc_b_data[5] + NET adc_b_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1227000 ) N ;
    - adc_b_data[6] + NET adc_b_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1036000 ) N ;
    - adc_b_data[7] + NET adc_b_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 941000 ) N ;
    - adc_b_data[8] + NET adc_b_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 845000 ) N ;
    - adc_b_data[9] + NET adc_b_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 750000 ) N ;
    - adc_b_dclk + NET adc_b_dclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2254000 1705000 ) N ;
    - alarm + NET alarm + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 845000 2254000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1132000 105000 ) N ;
    - irq + NET irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 750000 2254000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1227000 105000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1418000 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1800000 105000 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1705000 105000 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1514000 105000 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1227000 2254000 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1132000 2254000 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1036000 2254000 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 941000 2254000 ) N ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 463000 2254000 ) N ;
    - spi_miso + NET spi_miso + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 654000 2254000 ) N ;
    - spi_mosi + NET spi_mosi + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 559000 2254000 ) N ;
    - spi_sclk + NET spi_sclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 368000 2254000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1323000 105000 ) N ;
END PINS
SPECIALNETS 54 ;
    - IOVDD ( * iovdd ) ( IO_BOND_u_pad_iovdd_n0 pad ) ( IO_BOND_u_pad_iovdd_n1 pad ) ( IO_BOND_u_pad_iovdd_s0 pad ) ( IO_BOND_u_pad_iovdd_s1 pad ) ( IO_BOND_u_pad_iovdd_s2 pad ) + USE POWER ;
    - IOVSS ( * iovss ) ( IO_BOND_u_pad_iovss_n0 pad ) ( IO_BOND_u_pad_iovss_n1 pad ) ( IO_BOND_u_pad_iovss_s0 pad ) ( IO_BOND_u_pad_iovss_s1 pad ) ( IO_BOND_u_pad_iovss_s2 pad ) + USE GROUND ;
    - VDD ( * vdd ) ( IO_BOND_u_pad_vdd_e0 pad ) ( IO_BOND_u_pad_vdd_n0 pad ) ( IO_BOND_u_pad_vdd_n1 pad ) ( IO_BOND_u_pad_vdd_s0 pad ) ( IO_BOND_u_pad_vdd_s1 pad ) ( IO_BOND_u_pad_vdd_w0 pad ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( * vss ) ( IO_BOND_u_pad_vss_e0 pad ) ( IO_BOND_u_pad_vss_n0 pad ) ( IO_BOND_u_pad_vss_n1 pad ) ( IO_BOND_u_pad_vss_s0 pad ) ( IO_BOND_u_pad_vss_s1 pad ) ( IO_BOND_u_pad_vss_w0 pad ) ( * VSS ) ( * VSS! ) + USE GROUND ;
    - adc_a_cnv ( PIN adc_a_cnv ) ( u_pad_adc_a_cnv pad ) ( IO_BOND_u_pad_adc_a_cnv pad ) + USE SIGNAL ;
    - adc_a_data[0] ( PIN adc_a_data[0] ) ( u_pad_adc_a_data_0 pad ) ( IO_BOND_u_pad_adc_a_data_0 pad ) + USE SIGNAL ;
    - adc_a_data[10] ( PIN adc_a_data[10] ) ( u_pad_adc_a_data_10 pad ) ( IO_BOND_u_pad_adc_a_data_10 pad ) + USE SIGNAL ;
    - adc_a_data[11] ( PIN adc_a_data[11] ) ( u_pad_adc_a_data_11 pad ) ( IO_BOND_u_pad_adc_a_data_11 pad ) + USE SIGNAL ;
    - adc_a_data[12] ( PIN adc_a_data[12] ) ( u_pad_adc_a_data_12 pad ) ( IO_BOND_u_pad_adc_a_data_12 pad ) + USE SIGNAL ;
    - adc_a_data[13] ( PIN adc_a_data[13] ) ( u_pad_adc_a_data_13 pad ) ( IO_BOND_u_pad_adc_a_data_13 pad ) + USE SIGNAL ;
    - adc_a_data[1] ( PIN adc_a_data[1] ) ( u_pad_adc_a_data_1 pad ) ( IO_BOND_u_pad_adc_a_data_1 pad ) + USE SIGNAL ;
    - adc_a_data[2] ( PIN adc_a_data[2] ) ( u_pad_adc_a_data_2 pad ) ( IO_BOND_u_pad_adc_a_data_2 pad ) + USE SIGNAL ;
    - adc_a_data[3] ( PIN adc_a_data[3] ) ( u_pad_adc_a_data_3 pad ) ( IO_BOND_u_pad_adc_a_data_3 pad ) + USE SIGNAL ;
    - adc_a_data[4] ( PIN adc_a_data[4] ) ( u_pad_adc_a_data_4 pad ) ( IO_BOND_u_pad_adc_a_data_4 pad ) + USE SIGNAL ;
    - adc_a_data[5] ( PIN adc_a_data[5] ) ( u_pad_adc_a_data_5 pad ) ( IO_BOND_u_pad_adc_a_data_5 pad ) + USE SIGNAL ;
    - adc_a_data[6] ( PIN adc_a_data[6] ) ( u_pad_adc_a_data_6 pad ) ( IO_BOND_u_pad_adc_a_data_6 pad ) + USE SIGNAL ;
    - adc_a_data[7] ( PIN adc_a_data[7] ) ( u_pad_adc_a_data_7 pad ) ( IO_BOND_u_pad_adc_a_data_7 pad ) + USE SIGNAL ;
    - adc_a_data[8] ( PIN adc_a_data[8] ) ( u_pad_adc_a_data_8 pad ) ( IO_BOND_u_pad_adc_a_data_8 pad ) + USE SIGNAL ;
    - adc_a_data[9] ( PIN adc_a_data[9] ) ( u_pad_adc_a_data_9 pad ) ( IO_BOND_u_pad_adc_a_data_9 pad ) + USE SIGNAL ;
    - adc_a_dclk ( PIN adc_a_dclk ) ( u_pad_adc_a_dclk pad ) ( IO_BOND_u_pad_adc_a_dclk pad ) + USE SIGNAL ;
    - adc_b_cnv ( PIN adc_b_cnv ) ( u_pad_adc_b_cnv pad ) ( IO_BOND_u_pad_adc_b_cnv pad ) + USE SIGNAL ;
    - adc_b_data[0] ( PIN adc_b_data[0] ) ( u_pad_adc_b_data_0 pad ) ( IO_BOND_u_pad_adc_b_data_0 pad ) + USE SIGNAL ;
    - adc_b_data[10] ( PIN adc_b_data[10] ) ( u_pad_adc_b_data_10 pad ) ( IO_BOND_u_pad_adc_b_data_10 pad ) + USE SIGNAL ;
    - adc_b_data[11] ( PIN adc_b_data[11] ) ( u_pad_adc_b_data_11 pad ) ( IO_BOND_u_pad_adc_b_data_11 pad ) + USE SIGNAL ;
    - adc_b_data[12] ( PIN adc_b_data[12] ) ( u_pad_adc_b_data_12 pad ) ( IO_BOND_u_pad_adc_b_data_12 pad ) + USE SIGNAL ;
    - adc_b_data[13] ( PIN adc_b_data[13] ) ( u_pad_adc_b_data_13 pad ) ( IO_BOND_u_pad_adc_b_data_13 pad ) + USE SIGNAL ;
    - adc_b_data[1] ( PIN adc_b_data[1] ) ( u_pad_adc_b_data_1 pad ) ( IO_BOND_u_pad_adc_b_data_1 pad ) + USE SIGNAL ;
    - adc_b_data[2] ( PIN adc_b_data[2] ) ( u_pad_adc_b_data_2 pad ) ( IO_BOND_u_pad_adc_b_data_2 pad ) + USE SIGNAL ;
    - adc_b_data[3] ( PIN adc_b_data[3] ) ( u_pad_adc_b_data_3 pad ) ( IO_BOND_u_pad_adc_b_data_3 pad ) + USE SIGNAL ;
    - adc_b_data[4] ( PIN adc_b_data[4] ) ( u_pad_adc_b_data_4 pad ) ( IO_BOND_u_pad_adc_b_data_4 pad ) + USE SIGNAL ;
    - adc_b_data[5] ( PIN adc_b_data[5] ) ( u_pad_adc_b_data_5 pad ) ( IO_BOND_u_pad_adc_b_data_5 pad ) + USE SIGNAL ;
    - adc_b_data[6] ( PIN adc_b_data[6] ) ( u_pad_adc_b_data_6 pad ) ( IO_BOND_u_pad_adc_b_data_6 pad ) + USE SIGNAL ;
    - adc_b_data[7] ( PIN adc_b_data[7] ) ( u_pad_adc_b_data_7 pad ) ( IO_BOND_u_pad_adc_b_data_7 pad ) + USE SIGNAL ;
    - adc_b_data[8] ( PIN adc_b_data[8] ) ( u_pad_adc_b_data_8 pad ) ( IO_BOND_u_pad_adc_b_data_8 pad ) + USE SIGNAL ;
    - adc_b_data[9] ( PIN adc_b_data[9] ) ( u_pad_adc_b_data_9 pad ) ( IO_BOND_u_pad_adc_b_data_9 pad ) + USE SIGNAL ;
    - adc_b_dclk ( PIN adc_b_dclk ) ( u_pad_adc_b_dclk pad ) ( IO_BOND_u_pad_adc_b_dclk pad ) + USE SIGNAL ;
    - alarm ( PIN alarm ) ( u_pad_alarm pad ) ( IO_BOND_u_pad_alarm pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) + USE SIGNAL ;
    - irq ( PIN irq ) ( u_pad_irq pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0 pad ) ( IO_BOND_u_pad_scan_in_0 pad ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in_1 pad ) ( IO_BOND_u_pad_scan_in_1 pad ) + USE SIGNAL ;
    - scan_in[2] ( u_pad_scan_in_2 pad ) ( IO_BOND_u_pad_scan_in_2 pad ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pad_scan_in_3 pad ) ( IO_BOND_u_pad_scan_in_3 pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0 pad ) ( IO_BOND_u_pad_scan_out_0 pad ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_pad_scan_out_1 pad ) ( IO_BOND_u_pad_scan_out_1 pad ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_pad_scan_out_2 pad ) ( IO_BOND_u_pad_scan_out_2 pad ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_pad_scan_out_3 pad ) ( IO_BOND_u_pad_scan_out_3 pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) ( IO_BOND_u_pad_spi_cs_n pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) ( IO_BOND_u_pad_spi_miso pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) ( IO_BOND_u_pad_spi_mosi pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk pad ) ( IO_BOND_u_pad_spi_sclk pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
