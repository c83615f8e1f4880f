SPI inputs at placement
=======================

The first placement of the 12-correlator netlist (r03) met the core clock with 0.89 ns to spare, but the
SPI inputs missed.
MOSI and CS_N are launched on the falling SCLK edge with up to 18 ns of input delay, so they reach the
pads 2 ns before the rising edge that samples them.

::

   spi_sclk      -0.26 ns  spi_mosi -> u_spi_slave.command_address[0]
   asynchronous  -1.51 ns  spi_cs_n recovery at u_spi_slave.shift_out[*]/RESET_B
   setup TNS   -103.8 ns   almost all of it the CS_N clear on about 69 flops

The pad alone takes 1.07 ns, so neither a mux in front of the command register nor a clear that fans out
to 69 flops fits in the remaining time.

The SPI slave was changed so that MOSI meets only a capture flop at its pad, and CS_N high sets a single
start flag instead of clearing the counter and shift registers.
The flag is released on the falling SCLK edge after the first rising edge of the next transaction, so its
recovery check is against that falling edge, 22 ns after CS_N arrives, and the first rising edge restarts
the bit counter.
A first version gated MISO with CS_N, which made a path from the CS_N pad to the MISO pad timed from the
falling edge to the next rising edge (-24.1 ns); MISO now comes straight from its flop.

.. list-table::
   :header-rows: 1

   * - run
     - func setup WNS (ns)
     - func setup TNS (ns)
     - shift setup WNS (ns)
     - hold WNS (ns)
   * - r03
     - -1.51
     - -103.8
     - +19.66
     - -0.60
   * - r04
     - +0.30
     - 0.0
     - +4.17
     - -0.62

These figures are from placement with ideal clocks, 5% derates and 0.26 ns setup uncertainty.
Hold is before any clock tree or hold repair.
The abort behaviour of the new slave was run in the host interface's unit bench (an abort after every bit
count followed by a good command); the sign-off testbench's SPI run covers it at the chip pins.
