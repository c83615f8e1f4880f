=============
Release notes
=============

Release 1.0
===========

Release 1.0 of Taranto-OCM is the flat IHP SG13G2 chip of commit ``b52b11c``.
``make signoff`` from a clean checkout of that commit (run r15) ended with SIGNOFF PASS: 30 checks passed,
the record among them, frozen, rebuilt, levels and faults not applicable, and nothing pending.
Its figures equal those of run r14 (commit ``466f80f``), which wrote the record, since the commits between
change the generate rule of the pad straps' vias, the front-end fill, the input of a check and documents.

.. list-table:: Figures of runs r14 and r15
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
     - Not part of the sign-off run, which leaves them out at this size. A separate run with them on the release GDS is clean (below).

Release run
===========

The release run built every stage from a clean checkout of ``b52b11c`` with ``make signoff`` in 37
minutes on 8 threads.
The sign-off run ended with SIGNOFF PASS, and the project's own checks that ``make signoff`` runs after it
all passed, each bad case failing as required: four-state, TopMetal2 spacing, size, drop and current
density, scan shift and capture, replay latency on the RTL and the routed netlist (4 and 4 cycles), the bus
plan, the chain record and the pad table; ``make views`` wrote all 12 views.
The verdicts are in ``runs/excerpts/r15_release_verdicts.txt`` and the own checks' lines in
``runs/excerpts/r15_release_own_checks.txt``.
CI (``make ci``) passed in a clean clone with an empty home folder.

The kit's extra rules ran on the release GDS (the same layout, filled by ``b52b11c``) with ``[decks]
extra_rules`` set in a copy of the configuration and ``--only drc``: the drc check passed in 41 minutes, with
every rule of the deck and its extra rules clean (``runs/excerpts/r15_drc_extra_rules.txt``).
The run before it, on the GDS of r14, had found 27,314 markers of GFil.j, which the change of the
front-end fill in ``b52b11c`` removed.
