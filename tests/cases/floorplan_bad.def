VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taranto_ocm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1996000 1996000 ) ;
ROW row_low CoreSite 241920 241920 N DO 3150 BY 1 STEP 480 0 ;
ROW row_high CoreSite 241920 1750140 N DO 3150 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_pad_scan_en sg13g2_IOPadIn + PLACED ( 0 1000000 ) E ;
    - u_pad_clk sg13g2_IOPadIn + PLACED ( 900000 0 ) N ;
    - u_pad_rst_n sg13g2_IOPadIn + PLACED ( 1100000 140000 ) N ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 905000 180000 ) N ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1107000 70000 ) N ;
    - u_core.u_context_a0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 241920 302400 ) N ;
    - u_core.flop_in_corner sg13g2_dfrbp_1 + PLACED ( 1600000 1600000 ) N ;
    - u_core.scan_flop sg13g2_sdfrbp_1 + PLACED ( 800000 800000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -35000 0 ) ( 35000 3000 )
      + FIXED ( 940000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
      + FIXED ( 1500 1040000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 ( 400000 600000 ) ( 600000 600000 )
      NEW Metal3 10000 ( 1950000 400000 ) ( 1950000 600000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 ( 400000 613000 ) ( 600000 613000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) ( IO_BOND_u_pad_rst_n pad ) ;
    - rst_n ( u_pad_rst_n pad ) ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ;
    - stray ( u_core.scan_flop Q ) ( u_core.flop_in_corner D )
      + ROUTED Metal3 ( 1500000 1700000 ) ( 1650000 * )
      NEW TopMetal1 ( 800000 800000 ) ( * 900000 )
      NEW Metal2 ( 800000 900000 ) ( 800000 1960000 ) ;
END NETS
END DESIGN
