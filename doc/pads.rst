.. Generated from the layout by ``python3 scripts/pad_table.py --def build/flow/final/taranto_ocm.def --rst doc/pads.rst --picture doc/images/bonding.png``

====
Pads
====

Taranto-OCM has 72 pads, 18 on each edge of the die: 50 signal pads and 22 supply pads.
The sawn die is 2,359 um square, an area of 5,564,881 um2.
The kit's seal ring lies inside the die, with its boundary on the die edge and its passivation and metal rings from 25 to 37 um inside the edge.
The bond pads stand from 70 to 140 um inside the die edge, and every pad cell, 80 um wide and 180 um deep, stands from 140 to 320 um inside it, behind its bond pad.
Each bond pad is centred on the pad pin that it abuts and is on that pin's net, which is the port's net for a signal pad and the supply for a supply pad.
The passivation opening of a bond pad is 65.725 um square and centred on it.
The pads of an edge lie at a pitch of 95 or 96 um, because each position is rounded to the 1 um pad site.

The pads are numbered counter-clockwise in the top view, as the package pins are.
Pad 1 is the northmost pad of the west edge, pads 1 to 18 run north to south on the west edge, 19 to 36 west to east on the south edge, 37 to 54 south to north on the east edge and 55 to 72 east to west on the north edge.
Coordinates are in um from the southwest corner of the sawn die.
The x and y columns give the centre of the pad cell, and bond x and bond y the centre of its bond pad and passivation opening.
Signal pads switch at the I/O supply and meet the core at VDD, and every pad cell joins the four rails of the pad ring by abutment.

.. list-table:: Pads
   :header-rows: 1
   :widths: 5 15 18 17 7 8 8 8 8 6 20 7

   * - pad
     - name
     - instance
     - cell
     - edge
     - x
     - y
     - bond x
     - bond y
     - dir
     - function
     - supply
   * - 1
     - ``adc_a_cnv``
     - ``u_pad_adc_a_cnv``
     - ``sg13g2_IOPadOut16mA``
     - west
     - 230.0
     - 1,991.0
     - 105.0
     - 1,991.0
     - out
     - ADC A convert clock
     - IOVDD
   * - 2
     - ``adc_a_dclk``
     - ``u_pad_adc_a_dclk``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,896.0
     - 105.0
     - 1,896.0
     - in
     - ADC A data clock
     - IOVDD
   * - 3
     - ``adc_a_data[0]``
     - ``u_pad_adc_a_data_0``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,800.0
     - 105.0
     - 1,800.0
     - in
     - ADC A data bit 0
     - IOVDD
   * - 4
     - ``adc_a_data[1]``
     - ``u_pad_adc_a_data_1``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,705.0
     - 105.0
     - 1,705.0
     - in
     - ADC A data bit 1
     - IOVDD
   * - 5
     - ``adc_a_data[2]``
     - ``u_pad_adc_a_data_2``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,609.0
     - 105.0
     - 1,609.0
     - in
     - ADC A data bit 2
     - IOVDD
   * - 6
     - ``adc_a_data[3]``
     - ``u_pad_adc_a_data_3``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,514.0
     - 105.0
     - 1,514.0
     - in
     - ADC A data bit 3
     - IOVDD
   * - 7
     - ``adc_a_data[4]``
     - ``u_pad_adc_a_data_4``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,418.0
     - 105.0
     - 1,418.0
     - in
     - ADC A data bit 4
     - IOVDD
   * - 8
     - ``adc_a_data[5]``
     - ``u_pad_adc_a_data_5``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,323.0
     - 105.0
     - 1,323.0
     - in
     - ADC A data bit 5
     - IOVDD
   * - 9
     - ``adc_a_data[6]``
     - ``u_pad_adc_a_data_6``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,227.0
     - 105.0
     - 1,227.0
     - in
     - ADC A data bit 6
     - IOVDD
   * - 10
     - ``adc_a_data[7]``
     - ``u_pad_adc_a_data_7``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,132.0
     - 105.0
     - 1,132.0
     - in
     - ADC A data bit 7
     - IOVDD
   * - 11
     - ``adc_a_data[8]``
     - ``u_pad_adc_a_data_8``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 1,036.0
     - 105.0
     - 1,036.0
     - in
     - ADC A data bit 8
     - IOVDD
   * - 12
     - ``adc_a_data[9]``
     - ``u_pad_adc_a_data_9``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 941.0
     - 105.0
     - 941.0
     - in
     - ADC A data bit 9
     - IOVDD
   * - 13
     - ``adc_a_data[10]``
     - ``u_pad_adc_a_data_10``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 845.0
     - 105.0
     - 845.0
     - in
     - ADC A data bit 10
     - IOVDD
   * - 14
     - ``adc_a_data[11]``
     - ``u_pad_adc_a_data_11``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 750.0
     - 105.0
     - 750.0
     - in
     - ADC A data bit 11
     - IOVDD
   * - 15
     - ``adc_a_data[12]``
     - ``u_pad_adc_a_data_12``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 654.0
     - 105.0
     - 654.0
     - in
     - ADC A data bit 12
     - IOVDD
   * - 16
     - VSS
     - ``u_pad_vss_w0``
     - ``sg13g2_IOPadVss``
     - west
     - 230.0
     - 559.0
     - 105.0
     - 559.0
     - supply
     - core ground
     - VSS
   * - 17
     - VDD
     - ``u_pad_vdd_w0``
     - ``sg13g2_IOPadVdd``
     - west
     - 230.0
     - 463.0
     - 105.0
     - 463.0
     - supply
     - core supply
     - VDD
   * - 18
     - ``adc_a_data[13]``
     - ``u_pad_adc_a_data_13``
     - ``sg13g2_IOPadIn``
     - west
     - 230.0
     - 368.0
     - 105.0
     - 368.0
     - in
     - ADC A data bit 13
     - IOVDD
   * - 19
     - IOVDD
     - ``u_pad_iovdd_s0``
     - ``sg13g2_IOPadIOVdd``
     - south
     - 368.0
     - 230.0
     - 368.0
     - 105.0
     - supply
     - I/O supply
     - IOVDD
   * - 20
     - IOVSS
     - ``u_pad_iovss_s0``
     - ``sg13g2_IOPadIOVss``
     - south
     - 463.0
     - 230.0
     - 463.0
     - 105.0
     - supply
     - I/O ground
     - IOVSS
   * - 21
     - VDD
     - ``u_pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - south
     - 559.0
     - 230.0
     - 559.0
     - 105.0
     - supply
     - core supply
     - VDD
   * - 22
     - VSS
     - ``u_pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - south
     - 654.0
     - 230.0
     - 654.0
     - 105.0
     - supply
     - core ground
     - VSS
   * - 23
     - IOVDD
     - ``u_pad_iovdd_s1``
     - ``sg13g2_IOPadIOVdd``
     - south
     - 750.0
     - 230.0
     - 750.0
     - 105.0
     - supply
     - I/O supply
     - IOVDD
   * - 24
     - IOVSS
     - ``u_pad_iovss_s1``
     - ``sg13g2_IOPadIOVss``
     - south
     - 845.0
     - 230.0
     - 845.0
     - 105.0
     - supply
     - I/O ground
     - IOVSS
   * - 25
     - VDD
     - ``u_pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - south
     - 941.0
     - 230.0
     - 941.0
     - 105.0
     - supply
     - core supply
     - VDD
   * - 26
     - VSS
     - ``u_pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - south
     - 1,036.0
     - 230.0
     - 1,036.0
     - 105.0
     - supply
     - core ground
     - VSS
   * - 27
     - ``clk``
     - ``u_pad_clk``
     - ``sg13g2_IOPadIn``
     - south
     - 1,132.0
     - 230.0
     - 1,132.0
     - 105.0
     - in
     - core clock
     - IOVDD
   * - 28
     - ``rst_n``
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - south
     - 1,227.0
     - 230.0
     - 1,227.0
     - 105.0
     - in
     - reset, active low
     - IOVDD
   * - 29
     - ``test_mode``
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - south
     - 1,323.0
     - 230.0
     - 1,323.0
     - 105.0
     - in
     - test mode select
     - IOVDD
   * - 30
     - ``scan_en``
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - south
     - 1,418.0
     - 230.0
     - 1,418.0
     - 105.0
     - in
     - scan enable
     - IOVDD
   * - 31
     - ``scan_in[3]``
     - ``u_pad_scan_in_3``
     - ``sg13g2_IOPadIn``
     - south
     - 1,514.0
     - 230.0
     - 1,514.0
     - 105.0
     - in
     - scan chain 3 input
     - IOVDD
   * - 32
     - ``scan_in[2]``
     - ``u_pad_scan_in_2``
     - ``sg13g2_IOPadIn``
     - south
     - 1,609.0
     - 230.0
     - 1,609.0
     - 105.0
     - in
     - scan chain 2 input
     - IOVDD
   * - 33
     - ``scan_in[1]``
     - ``u_pad_scan_in_1``
     - ``sg13g2_IOPadIn``
     - south
     - 1,705.0
     - 230.0
     - 1,705.0
     - 105.0
     - in
     - scan chain 1 input
     - IOVDD
   * - 34
     - ``scan_in[0]``
     - ``u_pad_scan_in_0``
     - ``sg13g2_IOPadIn``
     - south
     - 1,800.0
     - 230.0
     - 1,800.0
     - 105.0
     - in
     - scan chain 0 input
     - IOVDD
   * - 35
     - IOVDD
     - ``u_pad_iovdd_s2``
     - ``sg13g2_IOPadIOVdd``
     - south
     - 1,896.0
     - 230.0
     - 1,896.0
     - 105.0
     - supply
     - I/O supply
     - IOVDD
   * - 36
     - IOVSS
     - ``u_pad_iovss_s2``
     - ``sg13g2_IOPadIOVss``
     - south
     - 1,991.0
     - 230.0
     - 1,991.0
     - 105.0
     - supply
     - I/O ground
     - IOVSS
   * - 37
     - ``adc_b_data[13]``
     - ``u_pad_adc_b_data_13``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 368.0
     - 2,254.0
     - 368.0
     - in
     - ADC B data bit 13
     - IOVDD
   * - 38
     - ``adc_b_data[12]``
     - ``u_pad_adc_b_data_12``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 463.0
     - 2,254.0
     - 463.0
     - in
     - ADC B data bit 12
     - IOVDD
   * - 39
     - ``adc_b_data[11]``
     - ``u_pad_adc_b_data_11``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 559.0
     - 2,254.0
     - 559.0
     - in
     - ADC B data bit 11
     - IOVDD
   * - 40
     - ``adc_b_data[10]``
     - ``u_pad_adc_b_data_10``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 654.0
     - 2,254.0
     - 654.0
     - in
     - ADC B data bit 10
     - IOVDD
   * - 41
     - ``adc_b_data[9]``
     - ``u_pad_adc_b_data_9``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 750.0
     - 2,254.0
     - 750.0
     - in
     - ADC B data bit 9
     - IOVDD
   * - 42
     - ``adc_b_data[8]``
     - ``u_pad_adc_b_data_8``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 845.0
     - 2,254.0
     - 845.0
     - in
     - ADC B data bit 8
     - IOVDD
   * - 43
     - ``adc_b_data[7]``
     - ``u_pad_adc_b_data_7``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 941.0
     - 2,254.0
     - 941.0
     - in
     - ADC B data bit 7
     - IOVDD
   * - 44
     - ``adc_b_data[6]``
     - ``u_pad_adc_b_data_6``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,036.0
     - 2,254.0
     - 1,036.0
     - in
     - ADC B data bit 6
     - IOVDD
   * - 45
     - ``adc_b_data[5]``
     - ``u_pad_adc_b_data_5``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,132.0
     - 2,254.0
     - 1,132.0
     - in
     - ADC B data bit 5
     - IOVDD
   * - 46
     - ``adc_b_data[4]``
     - ``u_pad_adc_b_data_4``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,227.0
     - 2,254.0
     - 1,227.0
     - in
     - ADC B data bit 4
     - IOVDD
   * - 47
     - ``adc_b_data[3]``
     - ``u_pad_adc_b_data_3``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,323.0
     - 2,254.0
     - 1,323.0
     - in
     - ADC B data bit 3
     - IOVDD
   * - 48
     - ``adc_b_data[2]``
     - ``u_pad_adc_b_data_2``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,418.0
     - 2,254.0
     - 1,418.0
     - in
     - ADC B data bit 2
     - IOVDD
   * - 49
     - ``adc_b_data[1]``
     - ``u_pad_adc_b_data_1``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,514.0
     - 2,254.0
     - 1,514.0
     - in
     - ADC B data bit 1
     - IOVDD
   * - 50
     - ``adc_b_data[0]``
     - ``u_pad_adc_b_data_0``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,609.0
     - 2,254.0
     - 1,609.0
     - in
     - ADC B data bit 0
     - IOVDD
   * - 51
     - ``adc_b_dclk``
     - ``u_pad_adc_b_dclk``
     - ``sg13g2_IOPadIn``
     - east
     - 2,129.0
     - 1,705.0
     - 2,254.0
     - 1,705.0
     - in
     - ADC B data clock
     - IOVDD
   * - 52
     - VDD
     - ``u_pad_vdd_e0``
     - ``sg13g2_IOPadVdd``
     - east
     - 2,129.0
     - 1,800.0
     - 2,254.0
     - 1,800.0
     - supply
     - core supply
     - VDD
   * - 53
     - VSS
     - ``u_pad_vss_e0``
     - ``sg13g2_IOPadVss``
     - east
     - 2,129.0
     - 1,896.0
     - 2,254.0
     - 1,896.0
     - supply
     - core ground
     - VSS
   * - 54
     - ``adc_b_cnv``
     - ``u_pad_adc_b_cnv``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2,129.0
     - 1,991.0
     - 2,254.0
     - 1,991.0
     - out
     - ADC B convert clock
     - IOVDD
   * - 55
     - IOVSS
     - ``u_pad_iovss_n1``
     - ``sg13g2_IOPadIOVss``
     - north
     - 1,991.0
     - 2,129.0
     - 1,991.0
     - 2,254.0
     - supply
     - I/O ground
     - IOVSS
   * - 56
     - IOVDD
     - ``u_pad_iovdd_n1``
     - ``sg13g2_IOPadIOVdd``
     - north
     - 1,896.0
     - 2,129.0
     - 1,896.0
     - 2,254.0
     - supply
     - I/O supply
     - IOVDD
   * - 57
     - VSS
     - ``u_pad_vss_n1``
     - ``sg13g2_IOPadVss``
     - north
     - 1,800.0
     - 2,129.0
     - 1,800.0
     - 2,254.0
     - supply
     - core ground
     - VSS
   * - 58
     - VDD
     - ``u_pad_vdd_n1``
     - ``sg13g2_IOPadVdd``
     - north
     - 1,705.0
     - 2,129.0
     - 1,705.0
     - 2,254.0
     - supply
     - core supply
     - VDD
   * - 59
     - IOVSS
     - ``u_pad_iovss_n0``
     - ``sg13g2_IOPadIOVss``
     - north
     - 1,609.0
     - 2,129.0
     - 1,609.0
     - 2,254.0
     - supply
     - I/O ground
     - IOVSS
   * - 60
     - IOVDD
     - ``u_pad_iovdd_n0``
     - ``sg13g2_IOPadIOVdd``
     - north
     - 1,514.0
     - 2,129.0
     - 1,514.0
     - 2,254.0
     - supply
     - I/O supply
     - IOVDD
   * - 61
     - VSS
     - ``u_pad_vss_n0``
     - ``sg13g2_IOPadVss``
     - north
     - 1,418.0
     - 2,129.0
     - 1,418.0
     - 2,254.0
     - supply
     - core ground
     - VSS
   * - 62
     - VDD
     - ``u_pad_vdd_n0``
     - ``sg13g2_IOPadVdd``
     - north
     - 1,323.0
     - 2,129.0
     - 1,323.0
     - 2,254.0
     - supply
     - core supply
     - VDD
   * - 63
     - ``scan_out[0]``
     - ``u_pad_scan_out_0``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1,227.0
     - 2,129.0
     - 1,227.0
     - 2,254.0
     - out
     - scan chain 0 output
     - IOVDD
   * - 64
     - ``scan_out[1]``
     - ``u_pad_scan_out_1``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1,132.0
     - 2,129.0
     - 1,132.0
     - 2,254.0
     - out
     - scan chain 1 output
     - IOVDD
   * - 65
     - ``scan_out[2]``
     - ``u_pad_scan_out_2``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1,036.0
     - 2,129.0
     - 1,036.0
     - 2,254.0
     - out
     - scan chain 2 output
     - IOVDD
   * - 66
     - ``scan_out[3]``
     - ``u_pad_scan_out_3``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 941.0
     - 2,129.0
     - 941.0
     - 2,254.0
     - out
     - scan chain 3 output
     - IOVDD
   * - 67
     - ``alarm``
     - ``u_pad_alarm``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 845.0
     - 2,129.0
     - 845.0
     - 2,254.0
     - out
     - alarm, active high level
     - IOVDD
   * - 68
     - ``irq``
     - ``u_pad_irq``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 750.0
     - 2,129.0
     - 750.0
     - 2,254.0
     - out
     - interrupt, active high level
     - IOVDD
   * - 69
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - north
     - 654.0
     - 2,129.0
     - 654.0
     - 2,254.0
     - out
     - SPI data to the host
     - IOVDD
   * - 70
     - ``spi_mosi``
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - north
     - 559.0
     - 2,129.0
     - 559.0
     - 2,254.0
     - in
     - SPI data from the host
     - IOVDD
   * - 71
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - north
     - 463.0
     - 2,129.0
     - 463.0
     - 2,254.0
     - in
     - SPI chip select, active low
     - IOVDD
   * - 72
     - ``spi_sclk``
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - north
     - 368.0
     - 2,129.0
     - 368.0
     - 2,254.0
     - in
     - SPI clock
     - IOVDD

Bonding
=======

The chip sits in a 72-pin quad package with 18 pins on each side, numbered counter-clockwise from pin 1 at the top of the left side, and package pin n is bonded to pad n.
The north edge of the die faces the side of the package that carries pins 55 to 72.

.. image:: images/bonding.png
   :width: 640

The diagram is generated with the table by ``scripts/pad_table.py``, which draws it with KLayout's layout and view modules.
The die, the seal ring, the pad cells and the bond pads are to scale, and the package outline is schematic.
The drawing's font has capitals only, so the names appear in upper case.
Each wire runs from the centre of its bond pad to its lead.

.. list-table:: Package pins
   :header-rows: 1
   :widths: 20 20 60

   * - package pin
     - pad
     - name
   * - 1
     - 1
     - ``adc_a_cnv``
   * - 2
     - 2
     - ``adc_a_dclk``
   * - 3
     - 3
     - ``adc_a_data[0]``
   * - 4
     - 4
     - ``adc_a_data[1]``
   * - 5
     - 5
     - ``adc_a_data[2]``
   * - 6
     - 6
     - ``adc_a_data[3]``
   * - 7
     - 7
     - ``adc_a_data[4]``
   * - 8
     - 8
     - ``adc_a_data[5]``
   * - 9
     - 9
     - ``adc_a_data[6]``
   * - 10
     - 10
     - ``adc_a_data[7]``
   * - 11
     - 11
     - ``adc_a_data[8]``
   * - 12
     - 12
     - ``adc_a_data[9]``
   * - 13
     - 13
     - ``adc_a_data[10]``
   * - 14
     - 14
     - ``adc_a_data[11]``
   * - 15
     - 15
     - ``adc_a_data[12]``
   * - 16
     - 16
     - VSS
   * - 17
     - 17
     - VDD
   * - 18
     - 18
     - ``adc_a_data[13]``
   * - 19
     - 19
     - IOVDD
   * - 20
     - 20
     - IOVSS
   * - 21
     - 21
     - VDD
   * - 22
     - 22
     - VSS
   * - 23
     - 23
     - IOVDD
   * - 24
     - 24
     - IOVSS
   * - 25
     - 25
     - VDD
   * - 26
     - 26
     - VSS
   * - 27
     - 27
     - ``clk``
   * - 28
     - 28
     - ``rst_n``
   * - 29
     - 29
     - ``test_mode``
   * - 30
     - 30
     - ``scan_en``
   * - 31
     - 31
     - ``scan_in[3]``
   * - 32
     - 32
     - ``scan_in[2]``
   * - 33
     - 33
     - ``scan_in[1]``
   * - 34
     - 34
     - ``scan_in[0]``
   * - 35
     - 35
     - IOVDD
   * - 36
     - 36
     - IOVSS
   * - 37
     - 37
     - ``adc_b_data[13]``
   * - 38
     - 38
     - ``adc_b_data[12]``
   * - 39
     - 39
     - ``adc_b_data[11]``
   * - 40
     - 40
     - ``adc_b_data[10]``
   * - 41
     - 41
     - ``adc_b_data[9]``
   * - 42
     - 42
     - ``adc_b_data[8]``
   * - 43
     - 43
     - ``adc_b_data[7]``
   * - 44
     - 44
     - ``adc_b_data[6]``
   * - 45
     - 45
     - ``adc_b_data[5]``
   * - 46
     - 46
     - ``adc_b_data[4]``
   * - 47
     - 47
     - ``adc_b_data[3]``
   * - 48
     - 48
     - ``adc_b_data[2]``
   * - 49
     - 49
     - ``adc_b_data[1]``
   * - 50
     - 50
     - ``adc_b_data[0]``
   * - 51
     - 51
     - ``adc_b_dclk``
   * - 52
     - 52
     - VDD
   * - 53
     - 53
     - VSS
   * - 54
     - 54
     - ``adc_b_cnv``
   * - 55
     - 55
     - IOVSS
   * - 56
     - 56
     - IOVDD
   * - 57
     - 57
     - VSS
   * - 58
     - 58
     - VDD
   * - 59
     - 59
     - IOVSS
   * - 60
     - 60
     - IOVDD
   * - 61
     - 61
     - VSS
   * - 62
     - 62
     - VDD
   * - 63
     - 63
     - ``scan_out[0]``
   * - 64
     - 64
     - ``scan_out[1]``
   * - 65
     - 65
     - ``scan_out[2]``
   * - 66
     - 66
     - ``scan_out[3]``
   * - 67
     - 67
     - ``alarm``
   * - 68
     - 68
     - ``irq``
   * - 69
     - 69
     - ``spi_miso``
   * - 70
     - 70
     - ``spi_mosi``
   * - 71
     - 71
     - ``spi_cs_n``
   * - 72
     - 72
     - ``spi_sclk``
