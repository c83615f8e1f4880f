# Own checks of the tape-out base: the checks of revision 1 pointed at the base's layout, its routed netlist and
# its views. The base changes no logic, so the patched sources and the chain record of revision 1 stand for it. A
# sign-off run of the base (base-signoff) must come first for the drop, the views and the clock report.

BASE_CHECKS = $(BASE_DIR)/checks
BASE_SIGNOFF ?= build/signoff/taranto_ocm_base
BASE_DEF = $(BASE_FINAL)/taranto_ocm.def
BASE_DATABASE = $(BASE_FINAL)/taranto_ocm.odb
BASE_NETLIST = $(BASE_FINAL)/taranto_ocm.v
BASE_CONSTRAINTS = $(BASE_CHECKS)/constraints

# Every stage file of release 1.3, revision 1 and the base that a reused target lists as a prerequisite is taken
# as old, so that no check rebuilds a layout. The four-state bench runs on the base's routed netlist, which is
# passed by its whole path, since under its own name the Makefile's rule for NETLIST would become a second rule
# for it.
BASE_CHECKED_NETLIST = $(abspath $(BASE_NETLIST))
BASE_KEPT = $(BASE_CHECKED_NETLIST) $(ECO_CHECKED_NETLIST) \
	$(foreach final,$(FINAL_DIR) $(ECO_FINAL) $(BASE_FINAL),$(addprefix $(final)/taranto_ocm.,def odb v gds)) \
	$(BASE_FLOW)/islands.tsv $(BASE_FLOW)/b1_cells.odb $(ECO_FLOW)/e1_functional.odb $(ECO_FLOW)/e2_timing.odb \
	$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/5_detail_place.odb $(FLOW_DIR)/11_eco_3.odb $(BASE_CONSTRAINTS)/4_global_place.odb
BASE_OLD = --no-print-directory $(addprefix -o ,$(BASE_KEPT))

BASE_SCAN_VARS = SCAN_NETLIST=$(BASE_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) SCAN_RTL=$(ECO_SRC)/rtl
BASE_CHECK_VARS = CHECK_DIR=$(BASE_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(BASE_CHECKED_NETLIST) \
	FAULT_RTL=$(ECO_SRC)/rtl SIZE_SUMMARY=$(ECO_SYNTH_DIR)/summary.txt SIZE_PLACED=$(BASE_DEF) \
	TM2_LAYOUT=$(BASE_FINAL)/taranto_ocm.gds IR_DATABASE=$(BASE_DATABASE) FINAL_DEF=$(BASE_DATABASE) \
	SIGNOFF_IR=$(BASE_SIGNOFF)/ir FOUR_STATE_BENCH=$(ECO_SRC)/tests/four_state_tb.sv $(BASE_SCAN_VARS)
BASE_REPLAY_VARS = REPLAY_RTL=$(ECO_SRC)/rtl REPLAY_DIR=$(BASE_CHECKS)/replay REPLAY_NETLIST=$(BASE_NETLIST)

# $(call signoff_made_on,FOLDER,DEF): sign-off's report in FOLDER must name DEF with its present content
signoff_made_on = test -f $(1)/report.json || { echo "FAIL base checks: no sign-off run has written $(1)/report.json"; exit 1; }; \
	python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1] + "/report.json"))["inputs"]; \
	digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	sys.exit(None if inputs.get(sys.argv[2]) == digest else f"FAIL base checks: {sys.argv[1]} was not made on {sys.argv[2]}")' \
	$(1) $(2)

.PHONY: base-checks base-signoff-match base-own-checks base-spares-bad base-replay-latency base-bus-plan \
	base-check-chains base-check-floorplan base-check-constraints base-pads base-io-supply base-views \
	base-clock-report base-clock-report-bad base-clock-before base-unit-picture

base-checks: base-signoff-match base-own-checks base-spares-bad base-replay-latency base-bus-plan base-check-chains \
	base-check-floorplan base-check-constraints base-pads base-io-supply base-views base-clock-report \
	base-clock-report-bad base-unit-picture

# The picture of the layout that ships is drawn anew each time, since the layout is taken as old.
BASE_UNIT_PICTURE = doc/images/layout_base.png

base-unit-picture:
	rm -f $(BASE_UNIT_PICTURE)
	$(MAKE) $(BASE_OLD) unit-picture UNIT_PICTURE=$(BASE_UNIT_PICTURE) UNIT_PICTURE_DEF=$(BASE_DEF)

base-signoff-match:
	$(call signoff_made_on,$(BASE_SIGNOFF),$(BASE_DEF))
	@echo "sign-off run $(BASE_SIGNOFF) was made on $(BASE_DEF)"

base-own-checks:
	test -n "$(ECO_RTL_FILES)" || { echo "FAIL base checks: no patched sources in $(ECO_SRC)"; exit 1; }
	$(MAKE) $(BASE_OLD) checks $(BASE_CHECK_VARS)

# The spares' own rules must reject a copy of the base in which, taking the spare flops in the order of their
# names, the first is linked into chain 0 and recorded there, the second is renamed to read as an ordinary flop
# off the chains and, in the layout, the third takes its scan enable from scan_en.
BASE_SPARES_BAD = $(BASE_CHECKS)/spares_bad

# $(call bad_spare,CASE FILE,linked or untied): a spare flop that the case file names
bad_spare = $$(sed -n 's/^spare bad case: $(if $(filter linked,$(2)),\([^ ]*\) ahead .*,.* unscanned_flop, \([^ ]*\) on .*)/\1/p' $(1))

base-spares-bad: SCAN_RTL = $(ECO_SRC)/rtl
base-spares-bad: tests/spare_chains_bad.py tests/cases/spare_chains_bad.tcl scripts/scan_chains.py \
		scripts/capture_patterns.py scripts/scan_handoff.py flow/check_chains.tcl flow/check_floorplan.tcl \
		flow/check_constraints.tcl
	rm -rf $(BASE_SPARES_BAD)
	mkdir -p $(BASE_SPARES_BAD)/netlist $(BASE_SPARES_BAD)/layout
	python3 tests/spare_chains_bad.py $(BASE_NETLIST) $(ECO_CHAINS) $(BASE_SPARES_BAD)/netlist/taranto_ocm.v \
		$(BASE_SPARES_BAD)/netlist/scan_chains.tsv > $(BASE_SPARES_BAD)/netlist/case.txt
	cat $(BASE_SPARES_BAD)/netlist/case.txt
	! python3 scripts/scan_chains.py $(BASE_SPARES_BAD)/netlist/scan_chains.tsv $(BASE_SPARES_BAD)/netlist/taranto_ocm.v \
		$(BASE_SPARES_BAD)/netlist/lengths.txt > $(BASE_SPARES_BAD)/netlist/shift.log 2>&1
	cat $(BASE_SPARES_BAD)/netlist/shift.log
	grep -q "^  1 spare flops on a chain, such as $(call bad_spare,$(BASE_SPARES_BAD)/netlist/case.txt,linked)$$" \
		$(BASE_SPARES_BAD)/netlist/shift.log
	grep -q "^  1 scan flops on no chain, such as unscanned_flop$$" $(BASE_SPARES_BAD)/netlist/shift.log
	grep -q "^FAIL scan chains: 2 found" $(BASE_SPARES_BAD)/netlist/shift.log
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(BASE_SPARES_BAD)/netlist/cells.v tests/models/kit_cells.v \
		$(BASE_SPARES_BAD)/netlist/taranto_ocm.v
	! python3 scripts/capture_patterns.py $(BASE_SPARES_BAD)/netlist/scan_chains.tsv $(BASE_SPARES_BAD)/netlist/taranto_ocm.v \
		$(BASE_SPARES_BAD)/netlist/cells.v $(BASE_SPARES_BAD)/netlist/capture --macro-models $(SRAM_MODELS) \
		> $(BASE_SPARES_BAD)/netlist/capture.log 2>&1
	cat $(BASE_SPARES_BAD)/netlist/capture.log
	grep -q "^  1 spare flops on a chain, such as $(call bad_spare,$(BASE_SPARES_BAD)/netlist/case.txt,linked)$$" \
		$(BASE_SPARES_BAD)/netlist/capture.log
	grep -q "^  1 state cells on no chain, such as unscanned_flop$$" $(BASE_SPARES_BAD)/netlist/capture.log
	! python3 scripts/scan_handoff.py $(BASE_SPARES_BAD)/netlist/taranto_ocm.v $(BASE_SPARES_BAD)/netlist/scan_chains.tsv \
		$(BASE_SPARES_BAD)/netlist/handoff $(SCAN_HANDOFF_OPTIONS) > $(BASE_SPARES_BAD)/netlist/handoff.log 2>&1
	cat $(BASE_SPARES_BAD)/netlist/handoff.log
	grep -q "^  chain 0 position 1: $(call bad_spare,$(BASE_SPARES_BAD)/netlist/case.txt,linked) is a spare flop$$" \
		$(BASE_SPARES_BAD)/netlist/handoff.log
	grep -q "^  unscanned_flop: scan input traced to .*, neither a flop nor a port$$" $(BASE_SPARES_BAD)/netlist/handoff.log
	SPARE_DEF=$(BASE_DEF) SPARE_CHAINS=$(ECO_CHAINS) SPARE_BAD_DEF=$(BASE_SPARES_BAD)/layout/taranto_ocm.def \
		SPARE_BAD_DB=$(BASE_SPARES_BAD)/layout/4_global_place.odb SPARE_BAD_CHAINS=$(BASE_SPARES_BAD)/layout/scan_chains.tsv \
		$(LAYOUT) tests/cases/spare_chains_bad.tcl > $(BASE_SPARES_BAD)/layout/spare_chains_bad.log 2>&1 \
		|| { tail -20 $(BASE_SPARES_BAD)/layout/spare_chains_bad.log; false; }
	grep "^spare bad case" $(BASE_SPARES_BAD)/layout/spare_chains_bad.log > $(BASE_SPARES_BAD)/layout/case.txt
	cat $(BASE_SPARES_BAD)/layout/case.txt
	! CHECK_DEF=$(BASE_SPARES_BAD)/layout/taranto_ocm.def CHECK_CHAINS=$(BASE_SPARES_BAD)/layout/scan_chains.tsv \
		$(LAYOUT) flow/check_chains.tcl > $(BASE_SPARES_BAD)/layout/chains.log 2>&1
	grep "^chains\|^[a-z_0-9]* is \|^FAIL" $(BASE_SPARES_BAD)/layout/chains.log
	grep -q "^$(call bad_spare,$(BASE_SPARES_BAD)/layout/case.txt,linked) is a spare flop on chain 0$$" \
		$(BASE_SPARES_BAD)/layout/chains.log
	grep -q "^unscanned_flop is on no chain$$" $(BASE_SPARES_BAD)/layout/chains.log
	grep -q "^$(call bad_spare,$(BASE_SPARES_BAD)/layout/case.txt,untied) is a spare flop off the chains, but .* not tied low$$" \
		$(BASE_SPARES_BAD)/layout/chains.log
	grep -q "^FAIL chains: 3 found" $(BASE_SPARES_BAD)/layout/chains.log
	! CHECK_DEF=$(BASE_SPARES_BAD)/layout/taranto_ocm.def $(LAYOUT) flow/check_floorplan.tcl \
		> $(BASE_SPARES_BAD)/layout/floorplan.log 2>&1
	grep -A 3 "^FAIL scan:" $(BASE_SPARES_BAD)/layout/floorplan.log
	grep -q "^  spare flop $(call bad_spare,$(BASE_SPARES_BAD)/layout/case.txt,untied) has its scan enable not tied low$$" \
		$(BASE_SPARES_BAD)/layout/floorplan.log
	grep -q "^  unscanned_flop takes its scan enable from elsewhere$$" $(BASE_SPARES_BAD)/layout/floorplan.log
	! CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=constraints/func.sdc FLOW_BUILD=$(BASE_SPARES_BAD)/layout \
		$(LAYOUT_CHECK) > $(BASE_SPARES_BAD)/layout/constraints.log 2>&1
	grep "^constraints check" $(BASE_SPARES_BAD)/layout/constraints.log
	grep -q "^constraints check (func): [0-9]* spare flops unclocked" $(BASE_SPARES_BAD)/layout/constraints.log
	grep -q " unscanned_flop/CLK$$" $(BASE_SPARES_BAD)/layout/constraints.log
	@echo "base-spares-bad: every spare fault was rejected"

base-replay-latency:
	test -f $(ECO_SRC)/design.json || { echo "FAIL base checks: no patched sources in $(ECO_SRC)"; exit 1; }
	$(MAKE) $(BASE_OLD) replay-latency replay-latency-netlist replay-latency-netlist-bad $(BASE_REPLAY_VARS)

base-bus-plan:
	$(MAKE) $(BASE_OLD) bus-plan bus-plan-bad BUS_DIR=$(BASE_CHECKS)/bus BUS_LAYOUT=$(BASE_DEF)

base-check-chains:
	$(MAKE) $(BASE_OLD) check-chains CHAINS_DEF=$(BASE_DEF) SCAN_CHAINS=$(ECO_CHAINS) CHAINS_LOG=$(BASE_CHECKS)/check_chains.log

# The bad cases of the floorplan check are the layouts in tests/cases, which check-tests runs beside those of
# the constraint check, and the spare faults of base-spares-bad.
base-check-floorplan:
	$(MAKE) $(BASE_OLD) check-floorplan FLOORPLAN_DEF=$(BASE_DEF)

# The constraint check and its bad cases read the database of the layout folder under the name of the global
# placement, so the routed database stands in a folder of its own under that name.
base-check-constraints:
	mkdir -p $(BASE_CONSTRAINTS)
	ln -sf $(abspath $(BASE_DATABASE)) $(BASE_CONSTRAINTS)/4_global_place.odb
	$(MAKE) $(BASE_OLD) check-constraints check-tests FLOW_DIR=$(BASE_CONSTRAINTS)

# The pad table and bonding diagram must equal those of release 1.3 in doc/, but for the first line of the
# table, which names the command and its files.
BASE_PADS = $(BASE_CHECKS)/pads

base-pads:
	$(MAKE) $(BASE_OLD) pads pads-bad PADS_DIR=$(BASE_PADS) PADS_DEF=$(BASE_DEF) PADS_RST=$(BASE_PADS)/pads.rst \
		PADS_PICTURE=$(BASE_PADS)/images/bonding.png
	sed 1d doc/pads.rst > $(BASE_PADS)/release_pads.rst
	sed 1d $(BASE_PADS)/pads.rst | diff $(BASE_PADS)/release_pads.rst - > $(BASE_PADS)/pads.diff \
		|| { echo "FAIL pads: the pad table differs from doc/pads.rst"; head -20 $(BASE_PADS)/pads.diff; false; }
	cmp doc/images/bonding.png $(BASE_PADS)/images/bonding.png \
		|| { echo "FAIL pads: the bonding diagram differs from doc/images/bonding.png"; false; }
	@echo "pads: pad table and bonding diagram equal those of release 1.3"

base-io-supply:
	$(MAKE) $(BASE_OLD) io-supply io-supply-bad IO_DIR=$(BASE_CHECKS)/io IO_DEF=$(BASE_DEF)

base-views:
	$(MAKE) $(BASE_OLD) views views-bad VIEWS_DATABASE=$(BASE_DATABASE) VIEWS_DIR=$(BASE_DIR)/views \
		VIEWS_CONFIG=$(BASE_CONFIG) VIEWS_REPORT=$(BASE_SIGNOFF)/report.json VIEWS_BAD_DIR=$(BASE_CHECKS)/views_bad \
		$(BASE_SCAN_VARS)

# Clock report of the base, with its spare flops as the new flops. Their gates are held off, so the report
# times each at the clock pin of its gate, and gives the slew behind the gates apart.
BASE_CLOCKS = $(BASE_CHECKS)/clocks
BASE_SPARE_FLOPS = $(BASE_CHECKS)/spare_flops.txt

# $(call base_clock_report,DATABASE,FINAL,SIGNOFF,FLOPS,SLEW LIMIT,FOLDER)
base_clock_report = CLOCK_DATABASE=$(1) CLOCK_SLOW_SPEF=$(2)/taranto_ocm_slow.spef \
	CLOCK_TYPICAL_SPEF=$(3)/parasitics/typ_1p20V_25C.spef CLOCK_FAST_SPEF=$(2)/taranto_ocm_fast.spef \
	CLOCK_FLOPS=$(4) CLOCK_SLEW_LIMIT=$(5) CLOCK_OUT=$(6) $(LAYOUT) scripts/clock_report.tcl > $(6)/clock_report.log 2>&1

# sign-off's limit on the slew at the clock pins, from its clocks check at the typical corner
slew_limit = python3 -c 'import json, re, sys; items = {item["name"]: item["text"] for item in \
	json.load(open(sys.argv[1]))["checks"]["clocks"]["items"]}; \
	print(re.search(r"\(at most ([0-9.]+)\)", items["slew/func/typ_1p20V_25C"]).group(1))' $(1)/report.json

base_spare_flops = mkdir -p $(BASE_CHECKS) && awk '/^COMPONENTS/, /^END COMPONENTS/' $(BASE_DEF) \
	| sed -n 's/^ *- \(spare_[0-9]*_flop_[0-9]*\) .*/\1/p' > $(BASE_SPARE_FLOPS) && test -s $(BASE_SPARE_FLOPS)

base-clock-report: scripts/clock_report.tcl
	$(call signoff_made_on,$(BASE_SIGNOFF),$(BASE_DEF))
	mkdir -p $(BASE_CLOCKS)
	$(base_spare_flops)
	limit=$$($(call slew_limit,$(BASE_SIGNOFF))) && \
		$(call base_clock_report,$(BASE_DATABASE),$(BASE_FINAL),$(BASE_SIGNOFF),$(BASE_SPARE_FLOPS),$$limit,$(BASE_CLOCKS)) \
		|| { tail -20 $(BASE_CLOCKS)/clock_report.log; false; }
	cat $(BASE_CLOCKS)/clock_report.txt

# A copy of the database whose leaf buffer in front of a spare gate is the smallest buffer, with the registers of
# the leaves beside it, must fail on the slew at that leaf, and the real layout must fail against a limit of 20 ps.
BASE_CLOCKS_BAD = $(BASE_CHECKS)/clocks_bad

base-clock-report-bad: scripts/clock_report.tcl tests/cases/clock_weak_leaf.tcl
	$(call signoff_made_on,$(BASE_SIGNOFF),$(BASE_DEF))
	mkdir -p $(BASE_CLOCKS_BAD)/weak_leaf $(BASE_CLOCKS_BAD)/tight_limit
	$(base_spare_flops)
	CLOCK_DATABASE=$(BASE_DATABASE) CLOCK_FLOPS=$(BASE_SPARE_FLOPS) CLOCK_WEAK_DATABASE=$(BASE_CLOCKS_BAD)/weak_leaf.odb \
		$(LAYOUT) tests/cases/clock_weak_leaf.tcl > $(BASE_CLOCKS_BAD)/weak_leaf.log 2>&1 \
		|| { tail -20 $(BASE_CLOCKS_BAD)/weak_leaf.log; false; }
	grep "^weak leaf" $(BASE_CLOCKS_BAD)/weak_leaf.log
	limit=$$($(call slew_limit,$(BASE_SIGNOFF))) && weak=$(BASE_CLOCKS_BAD)/weak_leaf && \
		! $(call base_clock_report,$$weak.odb,$(BASE_FINAL),$(BASE_SIGNOFF),$(BASE_SPARE_FLOPS),$$limit,$$weak)
	grep "^FAIL clock report" $(BASE_CLOCKS_BAD)/weak_leaf/clock_report.log
	leaf=$$(sed -n 's/^weak leaf: \([^ ]*\) .*/\1/p' $(BASE_CLOCKS_BAD)/weak_leaf.log) && \
		grep -q "^  [0-9.]* ps at $$leaf/X$$" $(BASE_CLOCKS_BAD)/weak_leaf/clock_report.txt
	! $(call base_clock_report,$(BASE_DATABASE),$(BASE_FINAL),$(BASE_SIGNOFF),$(BASE_SPARE_FLOPS),20,$(BASE_CLOCKS_BAD)/tight_limit)
	grep "^FAIL clock report" $(BASE_CLOCKS_BAD)/tight_limit/clock_report.log
	grep -q "^FAIL clock report: [0-9]* clock pins over 20 ps" $(BASE_CLOCKS_BAD)/tight_limit/clock_report.log

# The same report on revision 1's layout, which has no spare flops, for the slew before the base. The typical
# parasitics come from a sign-off run made on revision 1's final DEF, which needs no more than its parasitics,
# and the limit from the base's run, since both layouts share the limits file.
BASE_BEFORE_SIGNOFF ?= $(ECO_SIGNOFF)
BASE_CLOCKS_BEFORE = $(BASE_CHECKS)/clocks_before

base-clock-before: scripts/clock_report.tcl
	$(call signoff_made_on,$(BASE_BEFORE_SIGNOFF),$(ECO_DEF))
	mkdir -p $(BASE_CLOCKS_BEFORE)
	: > $(BASE_CLOCKS_BEFORE)/no_flops.txt
	limit=$$($(call slew_limit,$(BASE_SIGNOFF))) && before=$(BASE_CLOCKS_BEFORE) && \
		$(call base_clock_report,$(ECO_DATABASE),$(ECO_FINAL),$(BASE_BEFORE_SIGNOFF),$$before/no_flops.txt,$$limit,$$before) \
		|| { tail -20 $(BASE_CLOCKS_BEFORE)/clock_report.log; false; }
	cat $(BASE_CLOCKS_BEFORE)/clock_report.txt
