First synthesis and the number of correlators
=============================================

The first synthesis of the whole chip at the slow corner, with every register kept and 16 correlators,
gave 41,636 standard cells (39,581 without buffers and ties) and 757,823 um2 of cell area, against the
planned 32,000 cells and 448,000 um2.
Pads and SRAMs are not in these counts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, planned
     - cells, synthesized
   * - one correlator
     - 700
     - about 1,260
   * - acquisition at 16 correlators
     - 12,900
     - about 24,100
   * - tracking lane, each
     - 2,000
     - about 2,900
   * - loop unit
     - 4,500
     - about 4,400
   * - ID decoder
     - 1,500
     - about 560

The correlator is the cause.
It holds 229 registers (input word and window, four running sums and four dump registers of 19 bits) and
four adder trees of four signed samples each, and the library has no full-adder cell.
The lane's excess comes from the 15 context words in flight between the read and the write-back 16
cycles later.

The sizing rule takes the value of ``NUM_CORRELATORS`` in 12 to 24 that brings the chip nearest 32,000
cells.
Every value is above 32,000, so the rule gives 12.

.. list-table::
   :header-rows: 1

   * - run
     - correlators
     - cells
     - without buffers and ties
     - cell area (um2)
     - registers
   * - r01
     - 16
     - 41,636
     - 39,581
     - 757,823
     - 9,122
   * - r02
     - 12
     - 36,567
     - 34,762
     - 671,011
     - 8,186

With 12 correlators one code takes ceil(2046 / 12) x 512 = 171 x 512 = 87,552 cycles.
The locked search goal of 65,536 cycles was set for 16 correlators, so it is missed by 34% and is listed
as open until the goal is locked for the chosen value.
The core side follows from 52% utilization of the 12-correlator netlist: 1,632.96 um, with a die of
2,117 um.

The synthesis estimate of r01 missed the clock by 1.52 ns on the asynchronous reset into the ADC domain;
layout timing, with test mode held by case analysis, does not show that path.
