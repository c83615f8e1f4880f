run,commit,stage,correlators,cells,cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,record
r01,598d62e+,synthesis,16,41636,757823,,-1.518,-301.6,,,,r01_first_synthesis.rst
r02,cf3935b,synthesis,12,36567,671011,52.7,-0.33,,,,,r01_first_synthesis.rst
r03,cf3935b,detailed placement,12,36567,671011,58.2,-1.51,-103.8,-0.60,,,r03_spi_inputs.rst
r04,e4358d6,detailed placement,12,36567,671011,58.2,0.300,0.0,-0.62,,,r03_spi_inputs.rst
r05,637047f,routed and filled GDS,12,44139,855225,59.6,0.057,0.0,-0.450,0,25179,r05_first_full_signoff.rst
r06,637047f+,routed (timing only),12,,,,1.130,,-1.521,0,,r05_first_full_signoff.rst
r07,dc0e8fd,routed and filled GDS,12,45092,864741,60.0,1.081,0.0,0.067,0,2,r07_second_full_signoff.rst
r08,6ee7e60,filled GDS (drc and lvs only),12,45097,864778,60.0,,,,0,0,r07_second_full_signoff.rst
r09,30e3136,global route (trials),12,,,,,,,1,,r09_dataflow_floorplan.rst
r10,597846c,routed (layout checks only),12,44721,862571,59.9,-0.216,,0.092,5,,r09_dataflow_floorplan.rst
r11,4211138,routed after one ECO round (slack and electrical),12,,,,passed,,,5,,r09_dataflow_floorplan.rst
r12,4211138,routed after two ECO rounds (stopped),12,,,,passed,,,5,,r09_dataflow_floorplan.rst
r13,c1c4c78,routed and filled GDS,12,45102,866006,60.0,0.035,0.0,0.116,5,0,r13_signoff_pass.rst
r14,466f80f,routed and filled GDS,12,45367,869090,60.1,0.140,0.0,0.097,9,0,r13_signoff_pass.rst
r15,b52b11c,release run from a clean checkout (make signoff),12,45367,869090,60.1,0.140,0.0,0.097,9,0,r13_signoff_pass.rst
r16,cad9f9b,routed and filled GDS (drc and lvs only),12,45082,865140,60.0,0.097,0.0,0.104,5,2,r16_bond_pads.rst
r17,8753ab8,routed and filled GDS (make signoff),12,45071,863720,59.9,1.250,0.0,0.106,1,2,r16_bond_pads.rst
r18,ed29c61,r17 layout with the new fill (drc only),12,45071,863720,59.9,,,,1,0,r16_bond_pads.rst
r19,ed29c61,routed (record run on the figure checks),12,47196,882535,60.7,0.748,0.0,0.112,1,,r16_bond_pads.rst
r20,912bd2d,release run (stopped during sign-off; checks reading netlists lacked bond pad views),12,,,,,,,1,,r16_bond_pads.rst
r21,117ed1a,release run from a clean checkout (sign-off PASS; stopped at the size check),12,47196,882535,60.7,0.748,0.0,0.112,1,0,r16_bond_pads.rst
r22,d09621d,release run from a clean checkout (make signoff),12,47196,882535,60.7,0.748,0.0,0.112,1,0,r16_bond_pads.rst
r23,c6accf9,final stage and views re-extracted on the layout of r22 (flow figures),12,47196,882535,60.7,0.689,0.0,0.111,,,r23_extraction.rst
r24,1e7e9d3,release run from a clean checkout (make signoff; layout equal to r22),12,47196,882535,60.7,0.748,0.0,0.112,1,0,r23_extraction.rst
r25,846b8e2,release 1.2 netlist with grouped ties and timing-driven placement to global route (flow figures),12,44377,,,0.312,0.0,0.050,,,r25_power_and_cells.rst
r26,819af13,release 1.2 netlist without timing-driven placement to the final stage (flow figures; sign-off power 50.08 mW),12,44314,,,0.890,0.0,0.106,,,r25_power_and_cells.rst
r27,01c6fc3,gated RTL with the tree builder's own leaf clusters to the final stage (flow figures; sign-off power 40.17 mW),12,43545,867084,60.1,0.951,0.0,0.101,,,r25_power_and_cells.rst
r28,01c6fc3,tree stage alone on r27's layout with leaf cluster spans of 50 to 800 um,12,,,,,,,,,r25_power_and_cells.rst
r29,9742a7a,gated RTL with leaf clusters within 200 um to the final stage (flow figures; sign-off power 39.99 mW),12,43228,863529,59.9,0.802,0.0,0.103,,,r25_power_and_cells.rst
r30,9742a7a,whole sign-off run with --record on r29's layout (SIGNOFF PASS; the bus plan then failed on two SRAM tie jogs),12,43228,863529,59.9,0.849,0.0,0.103,,0,r25_power_and_cells.rst
r31,9a3fd5f,whole sign-off run with --record on the layout with SRAM ties on every other pin (SIGNOFF PASS; every own check passed),12,43461,863154,59.9,0.553,0.0,0.102,1,0,r25_power_and_cells.rst
r32,e4f6d0c,release run from a clean checkout (make signoff; layout equal to r31),12,43461,863154,59.9,0.553,0.0,0.102,1,0,r25_power_and_cells.rst
r33,b6b4b9c,revision 1 ECO on r31's final database: netlist update and a timing round routed in the main session; sign-off without the function checks (nets_rerouted 1084 over its goal of 1000; frozen exceptions and record row missing),12,43694,866450,60.0,0.462,0.0,0.100,,0,r33_revision1_eco.rst
r34,5beef12,revision 1 ECO with the changed nets routed beside fixed neighbours; whole sign-off with --record (gatesim failed the search at scan_en 1 on the final netlist and grid the fillers' supply pins; every goal met),12,43715,866548,60.0,0.424,0.0,0.102,,0,r33_revision1_eco.rst
r35,5495e91,release run from a clean checkout (make signoff on 8 threads in 88 minutes): release 1.3 rebuilt with r31's final DEF and SIGNOFF PASS; revision 1 ECO from it with SIGNOFF PASS on its own configuration and every own check passed,12,43705,866447,60.0,0.478,0.0,0.102,,0,r33_revision1_eco.rst
r36,b4f8fd9,tape-out base on r35's final database (31 islands of 14 spares; 65953 decap cells); whole sign-off: every check and goal but the record (no row yet); own clock report found three spare flops' clock pins over 150 ps,12,44263,875334,60.4,0.475,0.0,0.102,,0,r36_tapeout_base.rst
r37,d2e373c,tape-out base as it ships (33 islands of 13 spares with one flop each; 65897 decap cells); whole sign-off with --record: SIGNOFF PASS and every goal met,12,44266,873811,60.3,0.476,0.0,0.102,,0,r36_tapeout_base.rst
r38,750f9b9,release run from a clean checkout (make signoff on 8 threads in 112 minutes): release 1.3 and revision 1 rebuilt exactly with SIGNOFF PASS; the tape-out base from revision 1's final database with SIGNOFF PASS on its own configuration (record of r37 compared) and every own check passed,12,44266,873811,60.3,0.476,0.0,0.102,,0,r36_tapeout_base.rst
r39,,revision 2 trials on the base's final database with every changed net routed again whole: the flop's reset on the SPI domain's rst_n tree failed equiv and rtl; with the reset of control[4]'s tree equiv rtl and frozen passed and a whole sign-off passed every check to sdc before it was stopped,12,44266,873811,60.3,,,,,,r39_revision2.rst
r40,1845d00,revision 2 as it ships (nine spares of island 17; the base's wires kept on the seven nets that only gain a pin; 26 nets rerouted); whole sign-off with --record: SIGNOFF PASS and every goal met,12,44266,873811,60.3,0.474,0.0,0.102,,0,r39_revision2.rst
r41,8fca024,release run from a clean checkout (make signoff on 8 threads in 174 minutes): release 1.3 revision 1 and the tape-out base rebuilt exactly with SIGNOFF PASS; revision 2 from the base's final database with the final DEF and GDS of r40 and SIGNOFF PASS on its own configuration (record of r40 compared); mask list with no base layer changed and every own check passed,12,44266,873811,60.3,0.474,0.0,0.102,,0,r39_revision2.rst
r42,,revision 3 trials on revision 2's final database: the stage gave final DEF 8c30a274 on 8 and 6 threads; a whole sign-off failed the design check on a thirteenth bench run and was stopped; a second passed every check to coverage but was stopped when the 64 ms search_slots run took over 20 minutes a start at gate level,12,44266,873811,60.3,,,,,,r42_revision3.rst
r43,3ca6317,revision 3 as it ships (five spares of island 28; 16 nets rerouted; result_races by half periods); whole sign-off with --record: SIGNOFF PASS and every goal met,12,44266,873811,60.3,0.474,0.0,0.102,,0,r42_revision3.rst
r44,29c12bf,release run from a clean checkout (make of every layout then rev3-signoff and the rev3 own checks on 8 threads in 105 minutes): release 1.3 revision 1 the base and revision 2 rebuilt byte for byte; revision 3 with r43's final DEF and GDS and SIGNOFF PASS on its own configuration (record of r43 compared); mask lists with no base layer changed and every own check passed (at 6615f44),12,44266,873811,60.3,0.474,0.0,0.102,,0,r42_revision3.rst
