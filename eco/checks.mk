# Own checks of revision 1: the targets that make signoff runs after sign-off, and the floorplan and constraint
# checks, pointed at the patched sources, the ECO's netlists and its layout. A sign-off run of the ECO
# (eco-signoff) must come first for the drop, the views and the clock report.

ECO_CHECKS = $(ECO_DIR)/checks
ECO_SIGNOFF = build/signoff/taranto_ocm_eco
ECO_CHAINS = $(ECO_FLOW)/6_scan_chains.tsv
ECO_DEF = $(ECO_FINAL)/taranto_ocm.def
ECO_DATABASE = $(ECO_FINAL)/taranto_ocm.odb
ECO_CONSTRAINTS = $(ECO_CHECKS)/constraints

# The checks take both layouts as they were built, so make treats every stage file that a reused target lists
# as a prerequisite as old and never remakes it. The synthesized netlist is passed by its whole path, since
# under its own name the Makefile's rule for NETLIST would become a second rule for the ECO's netlist.
ECO_CHECKED_NETLIST = $(abspath $(ECO_NETLIST))
ECO_KEPT = $(ECO_CHECKED_NETLIST) $(ECO_DEF) $(ECO_DATABASE) $(ECO_FINAL)/taranto_ocm.v $(ECO_FINAL)/taranto_ocm.gds \
	$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/5_detail_place.odb $(ECO_CONSTRAINTS)/4_global_place.odb
ECO_OLD = --no-print-directory $(addprefix -o ,$(ECO_KEPT))

# The ECO keeps the floorplan, pads and grid of release 1.3, so the size check reads that floorplan and the
# drop estimate its pad sources.
ECO_SCAN_VARS = SCAN_NETLIST=$(ECO_FINAL)/taranto_ocm.v SCAN_CHAINS=$(ECO_CHAINS) SCAN_RTL=$(ECO_SRC)/rtl
ECO_CHECK_VARS = CHECK_DIR=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(ECO_CHECKED_NETLIST) \
	FAULT_RTL=$(ECO_SRC)/rtl SIZE_SUMMARY=$(ECO_SYNTH_DIR)/summary.txt SIZE_PLACED=$(ECO_DEF) \
	TM2_LAYOUT=$(ECO_FINAL)/taranto_ocm.gds IR_DATABASE=$(ECO_DATABASE) FINAL_DEF=$(ECO_DATABASE) \
	SIGNOFF_IR=$(ECO_SIGNOFF)/ir FOUR_STATE_BENCH=$(ECO_SRC)/tests/four_state_tb.sv $(ECO_SCAN_VARS)
ECO_REPLAY_VARS = REPLAY_RTL=$(ECO_SRC)/rtl REPLAY_DIR=$(ECO_CHECKS)/replay REPLAY_NETLIST=$(ECO_FINAL)/taranto_ocm.v

.PHONY: eco-checks eco-own-checks eco-replay-latency eco-bus-plan eco-check-chains eco-check-floorplan \
	eco-check-constraints eco-pads eco-io-supply eco-views eco-unit-picture eco-clock-report eco-clock-report-bad

eco-checks: eco-own-checks eco-replay-latency eco-bus-plan eco-check-chains eco-check-floorplan \
	eco-check-constraints eco-pads eco-io-supply eco-views eco-unit-picture eco-clock-report eco-clock-report-bad

eco-own-checks:
	test -n "$(ECO_RTL_FILES)" || { echo "FAIL eco checks: no patched sources in $(ECO_SRC)"; exit 1; }
	$(MAKE) $(ECO_OLD) checks $(ECO_CHECK_VARS)

eco-replay-latency:
	test -f $(ECO_SRC)/design.json || { echo "FAIL eco checks: no patched sources in $(ECO_SRC)"; exit 1; }
	$(MAKE) $(ECO_OLD) replay-latency replay-latency-netlist replay-latency-netlist-bad $(ECO_REPLAY_VARS)

eco-bus-plan:
	$(MAKE) $(ECO_OLD) bus-plan bus-plan-bad BUS_DIR=$(ECO_CHECKS)/bus BUS_LAYOUT=$(ECO_DEF)

eco-check-chains:
	$(MAKE) $(ECO_OLD) check-chains CHAINS_DEF=$(ECO_DEF) SCAN_CHAINS=$(ECO_CHAINS) CHAINS_LOG=$(ECO_CHECKS)/check_chains.log

# The bad cases of the floorplan check are the layouts in tests/cases, which check-tests runs beside those of
# the constraint check.
eco-check-floorplan:
	$(MAKE) $(ECO_OLD) check-floorplan FLOORPLAN_DEF=$(ECO_DEF)

# The constraint check and its bad cases read the database of the layout folder under the name of the global
# placement, so the routed database stands in a folder of its own under that name.
eco-check-constraints:
	mkdir -p $(ECO_CONSTRAINTS)
	ln -sf $(abspath $(ECO_DATABASE)) $(ECO_CONSTRAINTS)/4_global_place.odb
	$(MAKE) $(ECO_OLD) check-constraints check-tests FLOW_DIR=$(ECO_CONSTRAINTS)

# The pad table and bonding diagram must equal those of release 1.3 in doc/, but for the first line of the
# table, which names the command and its files.
ECO_PADS = $(ECO_CHECKS)/pads

eco-pads:
	$(MAKE) $(ECO_OLD) pads pads-bad PADS_DIR=$(ECO_PADS) PADS_DEF=$(ECO_DEF) PADS_RST=$(ECO_PADS)/pads.rst \
		PADS_PICTURE=$(ECO_PADS)/images/bonding.png
	sed 1d doc/pads.rst > $(ECO_PADS)/release_pads.rst
	sed 1d $(ECO_PADS)/pads.rst | diff $(ECO_PADS)/release_pads.rst - > $(ECO_PADS)/pads.diff \
		|| { echo "FAIL pads: the pad table differs from doc/pads.rst"; head -20 $(ECO_PADS)/pads.diff; false; }
	cmp doc/images/bonding.png $(ECO_PADS)/images/bonding.png \
		|| { echo "FAIL pads: the bonding diagram differs from doc/images/bonding.png"; false; }
	@echo "pads: pad table and bonding diagram equal those of release 1.3"

eco-io-supply:
	$(MAKE) $(ECO_OLD) io-supply io-supply-bad IO_DIR=$(ECO_CHECKS)/io IO_DEF=$(ECO_DEF)

eco-views:
	$(MAKE) $(ECO_OLD) views views-bad VIEWS_DATABASE=$(ECO_DATABASE) VIEWS_DIR=$(ECO_DIR)/views VIEWS_CONFIG=$(ECO_CONFIG) \
		VIEWS_REPORT=$(ECO_SIGNOFF)/report.json VIEWS_BAD_DIR=$(ECO_CHECKS)/views_bad $(ECO_SCAN_VARS)

# The picture is drawn anew each time, since the layout is taken as old.
ECO_UNIT_PICTURE = doc/images/layout_rev1.png

eco-unit-picture:
	rm -f $(ECO_UNIT_PICTURE)
	$(MAKE) $(ECO_OLD) unit-picture UNIT_PICTURE=$(ECO_UNIT_PICTURE) UNIT_PICTURE_DEF=$(ECO_DEF)

# clock arrival of the new flops against their neighbours, and the slew at every pin of the trees
ECO_CLOCKS = $(ECO_CHECKS)/clocks
ECO_TYPICAL_SPEF = $(ECO_SIGNOFF)/parasitics/typ_1p20V_25C.spef

# $(call clock_report,DATABASE,SLEW LIMIT,FOLDER)
clock_report = CLOCK_DATABASE=$(1) CLOCK_SLOW_SPEF=$(ECO_FINAL)/taranto_ocm_slow.spef \
	CLOCK_TYPICAL_SPEF=$(ECO_TYPICAL_SPEF) CLOCK_FAST_SPEF=$(ECO_FINAL)/taranto_ocm_fast.spef \
	CLOCK_FLOPS=$(ECO_SYNTH_DIR)/new_flops.txt CLOCK_SLEW_LIMIT=$(2) CLOCK_OUT=$(3) \
	$(LAYOUT) scripts/clock_report.tcl > $(3)/clock_report.log 2>&1

# Sign-off states its limit on the slew at the clock pins in the item of its clocks check at the typical corner.
ECO_SLEW_LIMIT = python3 -c 'import json, re, sys; items = {item["name"]: item["text"] for item in \
	json.load(open(sys.argv[1]))["checks"]["clocks"]["items"]}; \
	print(re.search(r"\(at most ([0-9.]+)\)", items["slew/func/typ_1p20V_25C"]).group(1))' $(ECO_SIGNOFF)/report.json

eco-clock-report: scripts/clock_report.tcl
	mkdir -p $(ECO_CLOCKS)
	test -f $(ECO_TYPICAL_SPEF) || { echo "FAIL clock report: no sign-off run has written $(ECO_TYPICAL_SPEF)"; exit 1; }
	limit=$$($(ECO_SLEW_LIMIT)) && $(call clock_report,$(ECO_DATABASE),$$limit,$(ECO_CLOCKS)) \
		|| { tail -20 $(ECO_CLOCKS)/clock_report.log; false; }
	cat $(ECO_CLOCKS)/clock_report.txt

# A copy of the database whose leaf buffer in front of the first new flop is the smallest buffer must fail on
# the slew at that leaf, and the real layout must fail against a limit of 20 ps.
ECO_CLOCKS_BAD = $(ECO_CHECKS)/clocks_bad

eco-clock-report-bad: scripts/clock_report.tcl tests/cases/clock_weak_leaf.tcl
	mkdir -p $(ECO_CLOCKS_BAD)/weak_leaf $(ECO_CLOCKS_BAD)/tight_limit
	test -f $(ECO_TYPICAL_SPEF) || { echo "FAIL clock report: no sign-off run has written $(ECO_TYPICAL_SPEF)"; exit 1; }
	CLOCK_DATABASE=$(ECO_DATABASE) CLOCK_FLOPS=$(ECO_SYNTH_DIR)/new_flops.txt CLOCK_WEAK_DATABASE=$(ECO_CLOCKS_BAD)/weak_leaf.odb \
		$(LAYOUT) tests/cases/clock_weak_leaf.tcl > $(ECO_CLOCKS_BAD)/weak_leaf.log 2>&1 \
		|| { tail -20 $(ECO_CLOCKS_BAD)/weak_leaf.log; false; }
	grep "^weak leaf" $(ECO_CLOCKS_BAD)/weak_leaf.log
	limit=$$($(ECO_SLEW_LIMIT)) && ! $(call clock_report,$(ECO_CLOCKS_BAD)/weak_leaf.odb,$$limit,$(ECO_CLOCKS_BAD)/weak_leaf)
	grep "^FAIL clock report" $(ECO_CLOCKS_BAD)/weak_leaf/clock_report.log
	grep -q "^FAIL clock report: [0-9]* clock pins over $$($(ECO_SLEW_LIMIT)) ps" $(ECO_CLOCKS_BAD)/weak_leaf/clock_report.log
	! $(call clock_report,$(ECO_DATABASE),20,$(ECO_CLOCKS_BAD)/tight_limit)
	grep "^FAIL clock report" $(ECO_CLOCKS_BAD)/tight_limit/clock_report.log
	grep -q "^FAIL clock report: [0-9]* clock pins over 20 ps" $(ECO_CLOCKS_BAD)/tight_limit/clock_report.log
