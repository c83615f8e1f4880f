Flow extraction that agrees with sign-off
=========================================

Run r23 re-extracted the routed layout of release 1.1 (run r22, DEF checksum ``6c03ee4d…``, unchanged) with the
corrected extraction of the flow's final stage and of the hand-off views, and timed it on those files.
The layout, the RTL and the constraints were not touched.

Cause
-----

Release 1.1's final stage and views extracted with ``-allow_connection_faults`` and wrote every net.
The 50 port nets have no routed wire: each joins its port, its pad cell's pad pin and its bond pad by the overlap
of their pin shapes.
The extractor then priced those shapes as wire, 0.379 pF for the 70 um port shape, 0.933 pF for the pad cell's pin
strips and 0.308 pF for the bond pad, 1.620 pF on every port net::

   *D_NET *26895 1.61992
   *P rst_n I
   *I *74108:pad B *D sg13g2_IOPadIn
   *I *74376:pad I *D bondpad_70x70

Sign-off's extraction writes no parasitics for a net without routed wire, so its timer takes the pad cell's
Liberty pin capacitance (0.244 pF at the slow corner) and the board load.
Two further differences came from the stage's own settings.
The platform's RC script sets the cut layers to a thousandth of their resistance for its estimates (Via1 0.002 ohm),
and the database kept that from the earlier stages, where sign-off takes the technology LEF's 20 ohm.
Every corner's SPEF was the one nominal extraction, where sign-off times the slow corner with 1.12 times the
nominal capacitance and the fast corner with 0.88 times.

Fix
---

``flow/extraction.tcl`` serves the final stage and the views.
It sets the cut resistances from the technology LEF, extracts with a copy of the kit's rules whose capacitance
columns are scaled by the corner's factor (1.12 at maximum RC, 0.88 at minimum), and writes only the nets with
routed wire.
It stops on a net that joins two or more pins with no wire and no port, and extraction now runs without
``-allow_connection_faults``::

   extraction: taranto_ocm_slow_1p08V_125C.spef, capacitance x1.12, 47504 routed nets written; left out 50 port nets and 136 nets of one pin, which have no wire

The final report times each corner on its own SPEF, and ``make views`` times the views and compares them with
sign-off (``flow/views_timing.tcl``, ``flow/check_views_timing.py``).

Port nets
---------

Capacitance on each port net at the slow corner, read by the timer from each SPEF in turn on the same layout
(wire, and the load as timed with the pins and the board load of the constraints).

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 12 12 12

   * - class
     - nets
     - wire, r22 (pF)
     - wire, r23 (pF)
     - load as timed, r22 / r23 (pF)
     - sign-off, wire / load (pF)
   * - clock inputs
     - ``clk``, ``adc_a_dclk``, ``adc_b_dclk``, ``spi_sclk``
     - 1.620
     - none
     - 1.864 / 0.244
     - none / 0.244
   * - ADC data inputs
     - ``adc_a_data[13:0]``, ``adc_b_data[13:0]``
     - 1.620
     - none
     - 1.864 / 0.244
     - none / 0.244
   * - SPI inputs
     - ``spi_mosi``, ``spi_cs_n``
     - 1.620
     - none
     - 1.864 / 0.244
     - none / 0.244
   * - SPI output
     - ``spi_miso``
     - 1.620
     - none
     - 11.620 / 10.000
     - none / 10.000
   * - test inputs
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - 1.620
     - none
     - 1.864 / 0.244
     - none / 0.244
   * - scan outputs
     - ``scan_out[3:0]``
     - 1.620
     - none
     - 11.620 / 10.000
     - none / 10.000
   * - other outputs
     - ``irq``, ``alarm``, ``adc_a_cnv``, ``adc_b_cnv``
     - 1.620
     - none
     - 11.620 / 10.000
     - none / 10.000

An inner net for comparison, ``u_core.u_acquisition.write_data[38]``: 0.0819 pF in r22 (nominal), 0.0907 pF in r23
and 0.0937 pF in sign-off's slow SPEF.
Over all 47,504 routed nets the flow's slow SPEF holds 598.2 pF and sign-off's 588.7 pF; the flow's extractor reads
about 3% more on a median net than sign-off's on the same rules.

Timing
------

.. list-table:: Flow's final report against sign-off (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r22 (release 1.1 extraction)
     - r23
     - sign-off, r22
   * - func setup, slow
     - -1.315
     - +0.689
     - +0.748
   * - func hold, slow
     - +0.334
     - +0.315
     - +0.314
   * - func setup, fast
     - +1.103
     - +1.679
     - +1.677
   * - func hold, fast
     - +0.116
     - +0.111
     - +0.112
   * - shift setup, slow
     - -1.838
     - +1.369
     - +1.379
   * - shift setup, fast
     - +4.843
     - +6.189
     - +6.192
   * - mean ``clk`` arrival at the registers, slow
     - 3.946
     - 2.196
     - 2.064

The flow reads its arrival late with the 5% derate, which sign-off's mean leaves out.
The hand-off views, timed alone by ``make views`` at all three corners, give the same twelve slacks to within 0.059 ns,
against a bound of 0.174 ns in func and 0.8 ns in shift.
The bus plan, timed on the slow SPEF, now reads the slow corner's capacitance: the tightest replay leg moved from
+3.710 to +3.407 ns at its sinks and the code window's last leg from +4.552 to +4.276 ns, and no leg is negative.

Not checked
-----------

* The bond pad's own plate capacitance (a 70 um square stack from Metal1 to TopMetal2) is counted by neither
  extraction, since the kit gives it no model.
* The nominal SPEF read at the slow corner moves func setup by only +0.039 ns, inside the 2% bound, so the views
  check cannot tell that mistake apart; its bad case uses release 1.1's extraction instead.
* The flow's extractor and sign-off's differ by about 3% on a median net with the same rules; the difference is
  the tools', and it moves slow setup by 0.06 ns.

Release run
-----------

Run r24, ``make signoff`` from a clean checkout of ``1e7e9d3``, rebuilt the same layout (final DEF checksum
``6c03ee4d…``) and ended with SIGNOFF PASS; its views timing check passed with the table above and its bad
cases failed as required (``runs/excerpts/r24_release_own_checks.txt``).
