=============
Release notes
=============

Release 1.0
===========

Release 1.0 of Taranto-OCM is the flat IHP SG13G2 chip of the commit that carries these notes, whose
layout is that of commit ``466f80f`` (the later commits change documents only).
One whole sign-off run of that layout, r14, ended with SIGNOFF PASS, with 29 checks passed, nothing
pending, and the record written to ``runs/signoff.csv``.
The verdict of ``make signoff`` from a clean checkout of the release commit is given below under Release
run.

.. list-table:: Figures of run r14
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup slack, mode func, slow / typical / fast
     - +0.140 / +1.620 / +1.696 ns
   * - hold slack, both modes, fast / slow
     - +0.097 / +0.309 ns
   * - setup slack, mode shift, slow
     - +1.539 ns
   * - static IR drop, VDD / VSS
     - 0.28% / 0.34%
   * - power at the workload, typical corner
     - 51.9 mW
   * - cells at synthesis, placed
     - 36,495, 45,367
   * - replay latency, port A / port B
     - 4 / 4 cycles on the RTL and the routed netlist
   * - DRC, LVS, router
     - 0 markers with density, clean, 0 violations

Hand-off files
==============

``make views`` builds the hand-off views from the final layout into ``build/views``: the filled GDS with
the seal ring, a LEF abstract of the die, Liberty models of mode func at the slow, typical and fast corners,
the routed netlist with and without physical cells, SPEF at each corner and the SDC of each mode as sign-off
reads it.
``make pads`` writes the pad table and the bonding diagram of ``doc/pads.rst`` from the layout, and the
sign-off reports are excerpted in ``runs/excerpts/``.
None of the built files is committed.

Listed misses
=============

Every check of the sign-off run passed, and every own check of the project passes on the release layout.
The items below are not signed off and are listed in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - bond pads
     - None in the layout. The kit's bond pad stands outside the pad cells, and the die outline fixed at RTL freeze, with the pads at the die edge and the seal ring 10 um beyond them, leaves no room for it.
   * - scan test patterns
     - No ATPG patterns. Shift and one capture cycle of four pseudo-random patterns are simulated on the routed netlist.
   * - I/O supply of the west and east edges
     - Reached through the pad ring's rails alone; simultaneous switching and ESD are not analysed.
   * - the kit's extra DRC rules
     - Not part of the sign-off run; the separate run on the release GDS is given below.

Release run
===========

The release run builds every stage from a clean checkout of the release commit with ``make signoff``.
