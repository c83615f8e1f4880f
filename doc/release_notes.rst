=============
Release notes
=============

Release 1.1
===========

Release 1.1 makes the chip bondable and its outline true.
A 70 um bond pad of the kit stands in front of each of the 72 pad cells, supply pads included, abutting
the pad cell's pad pin, and the ports lie on the bond pads on Metal5.
The die is the sawn chip, 2,359 um square (5,564,881 um2, goal at most 5,745,609 um2), with the kit's seal
ring inside its edge, the boundary on the die edge and the ring's metal 32 to 37 um in.
The layout database, the LEF abstract, the GDS, sign-off's die area and the pad table give the same
outline, and ``make views`` fails where they differ.
The RTL, the constraints, the core (1,632.96 um square) and the pinout are those of release 1.0, and the
pad order, pitch rule, supply pads and pin numbers are unchanged.

The layout was redone on the new outline by the same scripts, with three changes found on the way.
The correlator regions now hold each correlator's adders, which r14 had left 300 um from their registers,
repair keeps every net within 1.0 ns of transition, and fill reaches between the seal ring and the bond
pads, which the die's global Activ and GatPoly densities need.
Run record ``runs/r16_bond_pads.rst`` gives the runs, the causes and the comparison with release 1.0.

``make signoff`` from a clean checkout of commit ``d09621d`` (run r22) ended with SIGNOFF PASS:
30 checks passed, frozen, rebuilt, levels and faults not applicable, and nothing pending.
The project's own checks that ``make signoff`` runs after it all passed, each bad case failing as required,
and ``make views`` wrote all 12 views with one die outline.

.. list-table:: Figures of run r22 against release 1.0 (r14)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (r22)
     - 1.0 (r14)
   * - setup slack, mode func, slow / typical / fast
     - +0.748 / +1.602 / +1.677 ns
     - +0.140 / +1.620 / +1.696 ns
   * - hold slack, both modes, fast / slow
     - +0.112 / +0.314 ns
     - +0.097 / +0.309 ns
   * - setup slack, mode shift, slow
     - +1.379 ns
     - +1.539 ns
   * - worst transition, slow corner
     - 0.85 ns
     - not counted; the worst path held nets at 1.06 and 1.21 ns
   * - static IR drop, VDD / VSS
     - 0.28% / 0.26%
     - 0.28% / 0.34%
   * - power at the workload, typical corner
     - 50.4 mW
     - 51.9 mW
   * - cells at synthesis, placed
     - 36,495, 47,196
     - 36,495, 45,367
   * - signal wire
     - 3.30 m
     - 3.89 m
   * - die
     - 2,359 um square, 72 bond pads, seal ring inside
     - 2,117 um square, no bond pads, seal ring outside
   * - replay latency, port A / port B
     - 4 / 4 cycles on the RTL and the routed netlist
     - 4 / 4 cycles
   * - DRC, LVS, router
     - 0 markers with density, clean, 0 violations
     - 0 markers with density, clean, 0 violations

Checks once on the release GDS
------------------------------

Two checks that the sign-off run leaves out ran once on the GDS of run r21, which r22 rebuilt from the same
scripts: r22's DEF and netlist equal r21's, and a layout comparison of the two GDS files found them
identical.

* The kit's extra DRC rules, with ``make drc-extra-rules`` (a copy of the configuration with ``[decks]
  extra_rules`` set, ``--only drc``): the drc check passed in 50 minutes, with every rule of the deck, its
  density rules and its extra rules clean. The 878 markers of the recommended rule Pad.fR (exit metal of a
  pad of at least 7 um) lie where each bond pad meets its pad cell, 3 to 7 um inside the cell on Metal2 to
  TopMetal2; sign-off notes them and does not count them.
* Every antenna rule of the kit's deck, with ``make antenna-deck``: the kit's deck and the stricter copy that
  counts a diode only where one joins the net each found 0 markers in their 31 rules.

The record ``runs/r16_bond_pads.rst`` gives the places of the markers.

Listed misses
-------------

The items below are not signed off and are listed in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - scan test patterns
     - No ATPG patterns. Shift and one capture cycle of four pseudo-random patterns are simulated on the routed netlist.
   * - I/O supply of the west and east edges
     - Reached through the pad ring's rails alone; simultaneous switching and ESD are not analysed.
   * - the kit's extra DRC rules and antenna deck
     - Not part of the sign-off run; run once on the release GDS (above).
   * - SPEF views
     - From the platform's extraction, which counts each port's pad and bond pad pin shapes as about 1.6 pF of wire; sign-off's own extraction does not.

Release 1.0 from its commit
---------------------------

Release 1.0 is rebuilt by ``make signoff`` in a clean checkout of ``b52b11c``.
That checkout carries the limits that 1.0 was signed with, a die goal of 4,481,689 um2 for its 2,117 um
die.
The sign-off command's lock check compares that copy with the limits now locked, which hold the 1.1 die
goal, and fails on the difference: a run of ``signoff run signoff/taranto_ocm.toml --only lock`` in that
checkout reported ``1 of 1 locked files are missing or changed``.
Every other check judges 1.0 against its own limits, as in run r15, so a rebuild of 1.0 ends with that one
failure, or with SIGNOFF PARTIAL when the lock check is left out by ``--only``.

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
--------------

``make views`` builds the hand-off views from the final layout into ``build/views``: the filled GDS with
the seal ring, a LEF abstract of the die, Liberty models of mode func at the slow, typical and fast corners,
the routed netlist with and without physical cells, SPEF at each corner and the SDC of each mode as sign-off
reads it.
``make pads`` writes the pad table and the bonding diagram of ``doc/pads.rst`` from the layout, and the
sign-off reports are excerpted in ``runs/excerpts/``.
None of the built files is committed.

Listed misses
-------------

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
-----------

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
