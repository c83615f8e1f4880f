export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/environment.sdc
LIBRARIES = flow/libraries.tcl flow/views.tcl

SYNTH_DIR = build/synth
NETLIST = $(SYNTH_DIR)/taranto_ocm.v
FLOW_DIR = build/flow
export FLOW_BUILD = $(FLOW_DIR)

.PHONY: replay-latency bench signoff all synth outline floorplan scan pdn global-place place timing picture check-constraints \
	check-floorplan check-tests ci-flow equiv signoff-early ci clean scan-chains clock-tree repair-timing global-route \
	detail-route eco final gds check-chains

all: place picture

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTHESIS) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; false)
	cat $(SYNTH_DIR)/summary.txt

# The outline is derived once from a synthesized netlist and then kept in flow/outline.tcl.
outline: $(NETLIST)
	NETLIST=$(NETLIST) $(LAYOUT) flow/size_core.tcl

# layout stages
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global-place: $(FLOW_DIR)/4_global_place.odb
place: $(FLOW_DIR)/5_detail_place.odb timing

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(LIBRARIES) $(CONSTRAINTS) flow/floorplan.tcl flow/settings.tcl \
		flow/outline.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl flow/ties.tcl
	mkdir -p $(FLOW_DIR)
	NETLIST=$(NETLIST) $(LAYOUT_STRICT) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/1_floorplan.log; false)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl $(LIBRARIES)
	$(LAYOUT) flow/scan.tcl > $(FLOW_DIR)/2_scan.log 2>&1 || (tail -20 $(FLOW_DIR)/2_scan.log; false)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl flow/pad_straps.tcl flow/settings.tcl $(LIBRARIES)
	$(LAYOUT) flow/pdn.tcl > $(FLOW_DIR)/3_pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/3_pdn.log; false)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/settings.tcl $(LIBRARIES) $(CONSTRAINTS)
	$(LAYOUT_STRICT) flow/global_place.tcl > $(FLOW_DIR)/4_global_place.log 2>&1 || (tail -20 $(FLOW_DIR)/4_global_place.log; false)

$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/4_global_place.odb flow/detail_place.tcl $(LIBRARIES)
	$(LAYOUT) flow/detail_place.tcl > $(FLOW_DIR)/5_detail_place.log 2>&1 || (tail -20 $(FLOW_DIR)/5_detail_place.log; false)

# stages after detailed placement; each restarts from the database of the stage before
FINAL_DIR = $(FLOW_DIR)/final
BACK_END = flow/corners.tcl flow/settings.tcl flow/repair_limits.tcl $(CONSTRAINTS)

scan-chains: $(FLOW_DIR)/6_scan_stitch.odb
clock-tree: $(FLOW_DIR)/7_clock_tree.odb
repair-timing: $(FLOW_DIR)/8_repair_timing.odb
global-route: $(FLOW_DIR)/9_global_route.odb
detail-route: $(FLOW_DIR)/10_detail_route.odb
eco: $(FLOW_DIR)/11_eco_3.odb
final: $(FINAL_DIR)/taranto_ocm.def
gds: $(FINAL_DIR)/taranto_ocm.gds

$(FLOW_DIR)/6_scan_stitch.odb: $(FLOW_DIR)/5_detail_place.odb flow/scan_stitch.tcl $(LIBRARIES)
	$(LAYOUT) flow/scan_stitch.tcl > $(FLOW_DIR)/6_scan_stitch.log 2>&1 || (tail -20 $(FLOW_DIR)/6_scan_stitch.log; false)

$(FLOW_DIR)/7_clock_tree.odb: $(FLOW_DIR)/6_scan_stitch.odb flow/clock_tree.tcl $(BACK_END)
	$(LAYOUT) flow/clock_tree.tcl > $(FLOW_DIR)/7_clock_tree.log 2>&1 || (tail -20 $(FLOW_DIR)/7_clock_tree.log; false)

$(FLOW_DIR)/8_repair_timing.odb: $(FLOW_DIR)/7_clock_tree.odb flow/repair_timing.tcl $(BACK_END)
	$(LAYOUT) flow/repair_timing.tcl > $(FLOW_DIR)/8_repair_timing.log 2>&1 || (tail -20 $(FLOW_DIR)/8_repair_timing.log; false)

$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/8_repair_timing.odb flow/global_route.tcl $(BACK_END)
	$(LAYOUT) flow/global_route.tcl > $(FLOW_DIR)/9_global_route.log 2>&1 || (tail -20 $(FLOW_DIR)/9_global_route.log; false)
	$(ROUTE_OVERFLOW) $(FLOW_DIR)/9_global_route.log || (rm -f $@; echo "global routes overflow, see $(FLOW_DIR)/9_congestion.rpt"; false)

$(FLOW_DIR)/10_detail_route.odb: $(FLOW_DIR)/9_global_route.odb flow/detail_route.tcl $(BACK_END)
	$(LAYOUT) flow/detail_route.tcl > $(FLOW_DIR)/10_detail_route.log 2>&1 || (tail -20 $(FLOW_DIR)/10_detail_route.log; false)

# ECO on the routed layout, timed on sign-off's own extraction of it
# Each round after the first takes the few misses that the new wires of the one before leave; on the layout
# of the data-flow floorplan the third round was the first whose result sign-off passed.
eco_parasitics = $(FLOW_DIR)/$(1)_parasitics/parasitics/slow_1p08V_125C.spef

$(FLOW_DIR)/%_parasitics/parasitics/slow_1p08V_125C.spef: $(FLOW_DIR)/%.odb
	signoff run signoff/taranto_ocm.toml --only parasitics -D layout=$(FLOW_DIR)/$* --out $(FLOW_DIR)/$*_parasitics \
		-j $(THREADS) > $(FLOW_DIR)/$*_parasitics.log 2>&1 || (tail -20 $(FLOW_DIR)/$*_parasitics.log; false)

eco_round = ECO_INPUT=$(FLOW_DIR)/$(1) ECO_OUTPUT=$(FLOW_DIR)/$(2) ECO_PARASITICS=$(FLOW_DIR)/$(1)_parasitics/parasitics \
	$(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/$(2).log; false)

$(FLOW_DIR)/11_eco_1.odb: $(call eco_parasitics,10_detail_route) flow/eco.tcl flow/repair_limits.tcl $(BACK_END)
	$(call eco_round,10_detail_route,11_eco_1)
	grep "^routed func_slow\|^eco:\|violations = " $(FLOW_DIR)/11_eco_1.log | tail -3

$(FLOW_DIR)/11_eco_2.odb: $(call eco_parasitics,11_eco_1) flow/eco.tcl flow/repair_limits.tcl $(BACK_END)
	$(call eco_round,11_eco_1,11_eco_2)
	grep "^routed func_slow\|^eco:\|violations = " $(FLOW_DIR)/11_eco_2.log | tail -3

$(FLOW_DIR)/11_eco_3.odb: $(call eco_parasitics,11_eco_2) flow/eco.tcl flow/repair_limits.tcl $(BACK_END)
	$(call eco_round,11_eco_2,11_eco_3)
	grep "^routed func_slow\|^eco:\|violations = " $(FLOW_DIR)/11_eco_3.log | tail -3

$(FINAL_DIR)/taranto_ocm.def: $(FLOW_DIR)/11_eco_3.odb flow/final.tcl flow/extraction.tcl $(BACK_END)
	$(LAYOUT) flow/final.tcl > $(FLOW_DIR)/11_final.log 2>&1 || (tail -20 $(FLOW_DIR)/11_final.log; false)
	head -4 $(FLOW_DIR)/11_final_timing.txt

# The GDS takes the cells' own layouts, then the kit's seal ring and fill. The kit's script draws the ring's
# boundary on the die edge, and its metal 25 to 37 um inside, clear of the bond pads 70 um in. Fill comes
# last, so that it keeps its spacing to the ring's shapes, whose corners reach further in than its sides.
SEAL_RING_FILL_MARGIN = $(shell awk '/^set seal_ring_fill_margin/ { print $$3 }' flow/settings.tcl)
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# $(call stream_gds,FINAL,LOGS): the GDS of FINAL/taranto_ocm.def. Each step writes zero time stamps, so that one
# DEF gives the same bytes every time. The kit's seal ring script stamps the time, so its output is written again.
define stream_gds
	test -n "$(SEAL_RING_FILL_MARGIN)"
	STREAM_DEF=$(1)/taranto_ocm.def STREAM_GDS=$(1)/taranto_ocm_cells.gds klayout -zz -r flow/stream_gds.py \
		> $(2)/12_gds.log 2>&1 || (tail -20 $(2)/12_gds.log; false)
	side=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(1)/taranto_ocm.def) && \
		PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side \
		-rd input=$(abspath $(1))/taranto_ocm_cells.gds -rd output=$(abspath $(1))/taranto_ocm_sealed.gds \
		>> $(2)/12_gds.log 2>&1
	strm2gds --no-timestamps --no-context-info $(1)/taranto_ocm_sealed.gds $(1)/taranto_ocm_sealed_zero.gds \
		>> $(2)/12_gds.log 2>&1
	mv $(1)/taranto_ocm_sealed_zero.gds $(1)/taranto_ocm_sealed.gds
	FILL_INPUT=$(1)/taranto_ocm_sealed.gds FILL_DEF=$(1)/taranto_ocm.def FILL_OUTPUT=$(1)/taranto_ocm.gds \
		FILL_SEAL_RING_MARGIN=$(SEAL_RING_FILL_MARGIN) klayout -zz -r flow/fill_gds.py >> $(2)/12_gds.log 2>&1 \
		|| (rm -f $(1)/taranto_ocm.gds; tail -20 $(2)/12_gds.log; false)
	grep "mm2 of fill" $(2)/12_gds.log
endef

$(FINAL_DIR)/taranto_ocm.gds: $(FINAL_DIR)/taranto_ocm.def flow/stream_gds.py flow/fill_gds.py flow/settings.tcl
	$(call stream_gds,$(FINAL_DIR),$(FLOW_DIR))

# the chains as routed against their record, which the scan shift simulation reads
CHAINS_DEF ?= $(FINAL_DIR)/taranto_ocm.def
CHAINS_LOG ?= $(FLOW_DIR)/check_chains.log

check-chains: $(CHAINS_DEF) flow/check_chains.tcl
	CHECK_DEF=$< CHECK_CHAINS=$(SCAN_CHAINS) $(LAYOUT) flow/check_chains.tcl > $(CHAINS_LOG) 2>&1 \
		|| (tail -20 $(CHAINS_LOG); false)
	tail -2 $(CHAINS_LOG)

timing: $(FLOW_DIR)/5_timing_func.txt $(FLOW_DIR)/5_timing_shift.txt
	head -3 $^

$(FLOW_DIR)/5_timing_%.txt: $(FLOW_DIR)/5_detail_place.odb flow/report_timing.tcl $(CONSTRAINTS)
	TIMING_SDC=constraints/$*.sdc $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/5_timing_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/5_timing_$*.log; false)

# Pictures come from OpenROAD, which reads the layout as DEF.
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/5_detail_place.odb flow/picture.tcl flow/shrink_picture.py
	PICTURE_DEF=$(FLOW_DIR)/5_detail_place.def PICTURE_PNG=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; false)
	PICTURE_FULL=$(FLOW_DIR)/placed_full.png PICTURE_PNG=$@ klayout -zz -r flow/shrink_picture.py

# checks of the placed design against its constraints and floorplan
check-constraints: $(FLOW_DIR)/4_global_place.odb flow/check_constraints.tcl
	CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=constraints/func.sdc $(LAYOUT_CHECK)
	CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=constraints/shift.sdc $(LAYOUT_CHECK)

# The check reads the legalized placement: global placement may leave a cell overlapping the kept-out
# corner's edge, which the legalizer then moves out.
FLOORPLAN_DEF ?= $(FLOW_DIR)/5_detail_place.def

check-floorplan: $(FLOW_DIR)/5_detail_place.odb flow/check_floorplan.tcl
	CHECK_DEF=$(FLOORPLAN_DEF) $(LAYOUT) flow/check_floorplan.tcl

# Each check must reject a layout or a constraint set that breaks its rules.
BAD_CASES = tests/cases/floorplan_bad.def tests/cases/floorplan_small_core.def tests/cases/sdc_incomplete.sdc \
	tests/cases/sdc_unmatched.sdc

check-tests: flow/check_floorplan.tcl flow/check_constraints.tcl $(BAD_CASES) $(FLOW_DIR)/4_global_place.odb
	! CHECK_DEF=tests/cases/floorplan_bad.def $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_DIR)/bad_floorplan.log 2>&1
	for group in die keepout pads pins bond_pads seal_ring macros routing_layers scan topmetal2_spacing supply_pins; do \
		grep -q "^FAIL $$group:" $(FLOW_DIR)/bad_floorplan.log || { echo "bad floorplan passed $$group"; exit 1; }; done
	! CHECK_DEF=tests/cases/floorplan_small_core.def $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_DIR)/bad_outline.log 2>&1
	grep -q "^FAIL outline:" $(FLOW_DIR)/bad_outline.log
	! CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=tests/cases/sdc_incomplete.sdc $(LAYOUT_CHECK) > $(FLOW_DIR)/bad_incomplete.log 2>&1
	grep -q "findings" $(FLOW_DIR)/bad_incomplete.log
	! CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=tests/cases/sdc_unmatched.sdc $(LAYOUT_CHECK) > $(FLOW_DIR)/bad_unmatched.log 2>&1
	grep -q "spi_misso" $(FLOW_DIR)/bad_unmatched.log
	@echo "check-tests: every bad case was rejected"

ci-flow: check-constraints check-floorplan check-tests

# equivalence of the last netlist of ci-flow with the RTL; the checker runs in the real folder with its
# inputs one folder below. The bond pads are metal alone and have no logic view, so they are taken out.
EQUIV_DIR = $(FLOW_DIR)/equiv
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
sram_lib = $(firstword $(wildcard $(PLATFORM)/lib/$(1)_slow_1p08V_125C.lib) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
EQUIV_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(EQUIV_PADS)) \
	$(foreach sram,$(SRAMS),$(call sram_lib,$(sram)))

equiv: $(FLOW_DIR)/4_global_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	grep -v '^ *bondpad_70x70 IO_BOND_[A-Za-z0-9_]* (\.pad([^()]*));$$' $(FLOW_DIR)/4_global_place.v > $(EQUIV_DIR)/in/net.v
	! grep -q bondpad_70x70 $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(REFERENCE) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	sed 's|@LIBERTY@|[$(foreach lib,$(EQUIV_LIBS),"$(lib)",)]|; s|,\]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml

# sign-off's early checks of the constraints, on the placed layout with its scan chains, so that the
# exceptions on the scan ports meet their paths
signoff-early: $(FLOW_DIR)/6_scan_stitch.odb
	signoff run signoff/taranto_ocm.toml --early $(FLOW_DIR)/6_scan_stitch.def

# the project's own bench of the replay latency on both ports
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REPLAY_RTL ?= rtl
REPLAY_DIR ?= build/tests
REPLAY_FILES = $(REPLAY_RTL)/ocm_pkg.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v tests/models/kit_cells.v $(REPLAY_RTL)/sram_1p_512x64.sv \
	$(addprefix $(REPLAY_RTL)/,clock_gate.sv snapshot_port.sv code_window.sv correlator.sv peak_detector.sv) \
	$(REPLAY_RTL)/acquisition.sv tests/replay_latency_tb.sv

replay-latency:
	mkdir -p $(REPLAY_DIR)
	$(SIMULATE) +define+FUNCTIONAL $(REPLAY_FILES) --top replay_latency_tb > $(REPLAY_DIR)/replay_latency.log 2>&1 \
		|| (tail -20 $(REPLAY_DIR)/replay_latency.log; false)
	grep "^REPLAY LATENCY" $(REPLAY_DIR)/replay_latency.log
	grep -q "^REPLAY LATENCY PASS" $(REPLAY_DIR)/replay_latency.log

# sign-off's function checks, in a folder of their own
bench:
	signoff run signoff/taranto_ocm.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# every stage to the filled GDS, the whole sign-off run, then the project's own checks; then the same for the
# revision 1 ECO on the final database, the tape-out base, revision 2 and revision 3
signoff: gds
	signoff run signoff/taranto_ocm.toml
	$(MAKE) checks replay-latency replay-latency-netlist replay-latency-netlist-bad bus-plan bus-plan-bad check-chains \
		pads pads-bad io-supply io-supply-bad
	$(MAKE) views views-bad unit-picture
	$(MAKE) eco-signoff
	$(MAKE) eco-checks eco-picture
	$(MAKE) base-signoff
	$(MAKE) base-checks base-report base-report-bad base-picture
	$(MAKE) rev2-signoff
	$(MAKE) rev2-checks rev2-report rev2-report-bad rev2-picture rev2-paths rev2-paths-bad rev2-mask-list-bad rev2-mutants rev2-mutants-bad
	$(MAKE) rev3-signoff
	$(MAKE) rev3-checks rev3-report rev3-report-bad rev3-picture rev3-paths rev3-paths-bad rev3-change-bad rev3-mutants \
		rev3-mutants-bad

ci:
	bash scripts/run_ci.sh bench eco-bench rev2-bench rev3-bench replay-latency ci-flow equiv signoff-early

# the project's own checks of the targets that sign-off does not measure
CHECK_DIR = build/checks
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
sram_lef = $(firstword $(wildcard $(PLATFORM)/lef/$(1).lef) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(1).lef)
CHECK_LEFS = $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach sram,$(SRAMS),$(call sram_lef,$(sram)))
CELL_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
SIM_MODELS = tests/models/kit_cells.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(foreach sram,$(SRAMS),$(SRAM_MODELS)/$(sram).v)

.PHONY: checks checks-bad check-four-state check-four-state-bad check-tm2-spacing check-tm2-spacing-bad check-ir \
	check-ir-estimate check-ir-signoff check-ir-bad check-size check-size-bad check-scan-shift check-scan-shift-bad

checks: check-four-state check-tm2-spacing check-size check-ir check-scan-shift check-scan-capture check-scan-stil \
	checks-bad

checks-bad: check-four-state-bad check-tm2-spacing-bad check-size-bad check-ir-bad check-scan-shift-bad \
	check-scan-capture-bad check-scan-stil-bad

# no control output unknown after reset, on the RTL and the synthesized netlist
FOUR_STATE = $(CHECK_DIR)/four_state

FOUR_STATE_BENCH ?= tests/four_state_tb.sv

check-four-state: $(NETLIST) $(FOUR_STATE_BENCH) scripts/liberty_cells.py
	mkdir -p $(FOUR_STATE)
	$(SIMULATE) +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(FOUR_STATE_BENCH) --top four_state_tb \
		> $(FOUR_STATE)/rtl.log 2>&1 || (tail -20 $(FOUR_STATE)/rtl.log; false)
	grep "^FOUR STATE PASS" $(FOUR_STATE)/rtl.log
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(FOUR_STATE)/cells.v tests/models/kit_cells.v $(NETLIST)
	$(SIMULATE) +define+FUNCTIONAL $(FOUR_STATE)/cells.v $(SIM_MODELS) $(NETLIST) $(FOUR_STATE_BENCH) \
		--top four_state_tb > $(FOUR_STATE)/netlist.log 2>&1 || (tail -20 $(FOUR_STATE)/netlist.log; false)
	grep "^FOUR STATE PASS" $(FOUR_STATE)/netlist.log

# the fault goes into a copy of the folder that holds RTL_FILES
FAULT_RTL ?= rtl
FAULT_FILES = $(patsubst $(FAULT_RTL)/%,$(FOUR_STATE)/fault/rtl/%,$(RTL_FILES))

check-four-state-bad: tests/faults/frame_counter_reset.patch $(FOUR_STATE_BENCH)
	rm -rf $(FOUR_STATE)/fault
	mkdir -p $(FOUR_STATE)/fault
	cp -r $(FAULT_RTL) $(FOUR_STATE)/fault/
	patch -s -d $(FOUR_STATE)/fault -p1 < tests/faults/frame_counter_reset.patch
	! $(SIMULATE) +define+FUNCTIONAL $(SIM_MODELS) $(FAULT_FILES) $(FOUR_STATE_BENCH) \
		--top four_state_tb > $(FOUR_STATE)/fault.log 2>&1
	grep -m 2 "^UNKNOWN" $(FOUR_STATE)/fault.log
	grep "^FOUR STATE FAIL" $(FOUR_STATE)/fault.log

# TM2.bR on the power grid, on the final GDS once there is one
TM2_LAYOUT ?= $(firstword $(wildcard $(FLOW_DIR)/final/taranto_ocm.gds) $(FLOW_DIR)/5_detail_place.def)

check-tm2-spacing: scripts/check_tm2_spacing.py
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" $(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py $(TM2_LAYOUT)

check-tm2-spacing-bad: scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def
	mkdir -p $(CHECK_DIR)
	! CHECK_LEFS=$(TECH_LEF) $(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def \
		> $(CHECK_DIR)/tm2_spacing_bad.log 2>&1
	cat $(CHECK_DIR)/tm2_spacing_bad.log
	grep -q "^FAIL tm2_spacing: 1 found" $(CHECK_DIR)/tm2_spacing_bad.log

# cell count and utilization against the plan
SIZE_SUMMARY ?= $(SYNTH_DIR)/summary.txt
SIZE_FLOORPLAN ?= $(FLOW_DIR)/1_floorplan.def
SIZE_PLACED ?= $(FLOW_DIR)/5_detail_place.def

check-size: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/5_detail_place.odb scripts/check_size.py
	CHECK_LEFS="$(CHECK_LEFS)" python3 scripts/check_size.py $(SIZE_SUMMARY) rtl/ocm_pkg.sv \
		$(SIZE_FLOORPLAN) $(SIZE_PLACED)

check-size-bad: $(FLOW_DIR)/1_floorplan.odb scripts/check_size.py tests/cases/synth_summary_over.txt
	mkdir -p $(CHECK_DIR)
	! CHECK_LEFS="$(CHECK_LEFS)" python3 scripts/check_size.py tests/cases/synth_summary_over.txt rtl/ocm_pkg.sv \
		$(SIZE_FLOORPLAN) > $(CHECK_DIR)/size_bad.log 2>&1
	cat $(CHECK_DIR)/size_bad.log
	grep -q "exceed the ceiling" $(CHECK_DIR)/size_bad.log

# static drop and DC current density of the grid
# The estimate runs on the routed database, with its clock tree, and the core supply pads as sources. Sign-off judges the drop
# of its own run, so only the current density is taken from its files.
IR = $(CHECK_DIR)/ir
IR_DATABASE ?= $(FINAL_DIR)/taranto_ocm.odb
IR_SOURCES ?= $(FLOW_DIR)/3_pad_sources.txt
SIGNOFF_IR ?= build/signoff/taranto_ocm/ir
FINAL_DEF ?= $(FINAL_DIR)/taranto_ocm.odb

check-ir: check-ir-estimate check-ir-signoff

check-ir-estimate: $(IR_DATABASE) scripts/ir_estimate.tcl scripts/supply_geometry.tcl scripts/check_ir.py
	mkdir -p $(IR)
	IR_DATABASE=$(IR_DATABASE) IR_SOURCES=$(IR_SOURCES) IR_OUT=$(IR) $(LAYOUT) scripts/ir_estimate.tcl > $(IR)/estimate.log 2>&1 \
		|| (tail -20 $(IR)/estimate.log; false)
	IR_DATABASE=$(IR_DATABASE) IR_GEOMETRY=$(IR)/geometry.csv $(LAYOUT) scripts/supply_geometry.tcl \
		> $(IR)/geometry.log 2>&1 || (tail -20 $(IR)/geometry.log; false)
	grep "^source" $(IR)/estimate.log
	grep "^Total" $(IR)/power.txt
	python3 scripts/check_ir.py $(TECH_LEF) $(IR)/geometry.csv $(IR) VDD=1.08 VSS=0

check-ir-signoff: scripts/supply_geometry.tcl scripts/check_ir.py
	mkdir -p $(IR)
	test -f $(SIGNOFF_IR)/VDD.current.csv || { echo "FAIL ir: no sign-off run has written $(SIGNOFF_IR)"; exit 1; }
	IR_DATABASE=$(FINAL_DEF) IR_GEOMETRY=$(IR)/final_geometry.csv $(LAYOUT) scripts/supply_geometry.tcl \
		> $(IR)/final_geometry.log 2>&1 || (tail -20 $(IR)/final_geometry.log; false)
	python3 scripts/check_ir.py $(TECH_LEF) $(IR)/final_geometry.csv $(SIGNOFF_IR) VDD=1.2 VSS=0 \
		--density-only --suffix .current.csv

check-ir-bad: scripts/check_ir.py tests/cases/ir_bad/geometry.csv tests/cases/ir_bad/VDD.em.csv \
		tests/cases/ir_bad/VDD.voltage.csv
	mkdir -p $(CHECK_DIR)
	! python3 scripts/check_ir.py $(TECH_LEF) tests/cases/ir_bad/geometry.csv tests/cases/ir_bad VDD=1.08 \
		> $(CHECK_DIR)/ir_bad.log 2>&1
	cat $(CHECK_DIR)/ir_bad.log
	grep -q "VDD drops 4.63%" $(CHECK_DIR)/ir_bad.log
	grep -q "VDD has 2 pieces over" $(CHECK_DIR)/ir_bad.log

# scan shift through every chain of the stitched netlist
SCAN = $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/taranto_ocm.v) $(FLOW_DIR)/6_scan_stitch.v)
SCAN_CHAINS ?= $(FLOW_DIR)/6_scan_chains.tsv

check-scan-shift: tests/scan_shift_tb.sv scripts/scan_chains.py scripts/liberty_cells.py
	mkdir -p $(SCAN)
	test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL scan shift: no stitched netlist and chain list"; exit 1; }
	python3 scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN)/lengths.txt
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(SCAN)/cells.v tests/models/kit_cells.v $(SCAN_NETLIST)
	$(SIMULATE) +define+FUNCTIONAL $$(cat $(SCAN)/lengths.txt) $(SCAN)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) \
		tests/scan_shift_tb.sv --top scan_shift_tb > $(SCAN)/shift.log 2>&1 || (tail -20 $(SCAN)/shift.log; false)
	grep "^chain\|^SCAN SHIFT" $(SCAN)/shift.log
	grep -q "^SCAN SHIFT PASS" $(SCAN)/shift.log

# A small sample netlist, stitched by script, passes, and a copy with one flop of chain 2 skipped fails.
SCAN_SAMPLE = $(CHECK_DIR)/scan_sample

check-scan-shift-bad: tests/scan_shift_tb.sv tests/scan_sample.py tests/break_chain.py tests/cases/scan_broken_chain.txt
	python3 tests/scan_sample.py $(SCAN_SAMPLE)
	python3 tests/break_chain.py $(SCAN_SAMPLE)/taranto_ocm.v $(SCAN_SAMPLE)/scan_chains.tsv \
		tests/cases/scan_broken_chain.txt $(SCAN_SAMPLE)/broken.v
	python3 scripts/scan_chains.py $(SCAN_SAMPLE)/scan_chains.tsv $(SCAN_SAMPLE)/taranto_ocm.v $(SCAN_SAMPLE)/lengths.txt
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(SCAN_SAMPLE)/cells.v tests/models/kit_cells.v \
		$(SCAN_SAMPLE)/taranto_ocm.v
	$(SIMULATE) $$(cat $(SCAN_SAMPLE)/lengths.txt) $(SCAN_SAMPLE)/cells.v tests/models/kit_cells.v \
		$(SCAN_SAMPLE)/taranto_ocm.v tests/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_SAMPLE)/good.log 2>&1 \
		|| (tail -20 $(SCAN_SAMPLE)/good.log; false)
	grep -q "^SCAN SHIFT PASS" $(SCAN_SAMPLE)/good.log
	! $(SIMULATE) $$(cat $(SCAN_SAMPLE)/lengths.txt) $(SCAN_SAMPLE)/cells.v tests/models/kit_cells.v \
		$(SCAN_SAMPLE)/broken.v tests/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_SAMPLE)/broken.log 2>&1
	grep "^chain\|^SCAN SHIFT" $(SCAN_SAMPLE)/broken.log
	grep -q "^chain 2: shifts 16 cycles" $(SCAN_SAMPLE)/broken.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# bus plan measured on the routed layout, timed on its parasitics at the slow corner
BUS_DIR = build/bus
BUS_LAYOUT ?= $(firstword $(wildcard $(FINAL_DIR)/taranto_ocm.def) $(FLOW_DIR)/10_detail_route.def)
BUS_SPEF ?= $(basename $(BUS_LAYOUT)).spef
BUS_PLAN = timeout 1800 openroad -no_splash -threads 2 -python scripts/bus_plan.py

.PHONY: bus-plan bus-plan-bad

bus-plan: scripts/bus_plan.py $(LIBRARIES) flow/settings.tcl $(CONSTRAINTS)
	mkdir -p $(BUS_DIR)
	rm -f $(BUS_DIR)/bus_plan.txt
	test -f $(BUS_LAYOUT) || { echo "FAIL bus plan: no routed layout $(BUS_LAYOUT)"; exit 1; }
	$(BUS_PLAN) $(BUS_LAYOUT) $(BUS_DIR)/bus_plan.txt --spef $(BUS_SPEF) > $(BUS_DIR)/bus_plan.log 2>&1 \
		|| { cat $(BUS_DIR)/bus_plan.txt 2>/dev/null || tail -20 $(BUS_DIR)/bus_plan.log; false; }
	cat $(BUS_DIR)/bus_plan.txt

# A copy of the routed layout with a wire over snapshot A, a wire and a cell in the kept-out corner and the
# station of one replay bit bypassed, timed with a setup uncertainty that no leg meets.
bus-plan-bad: scripts/bus_plan.py tests/cases/bus_plan_bad.py tests/cases/bus_plan_bad.sdc $(LIBRARIES)
	mkdir -p $(BUS_DIR)
	rm -f $(BUS_DIR)/bad.def $(BUS_DIR)/bad.txt
	test -f $(BUS_LAYOUT) -a -f $(BUS_SPEF) || { echo "FAIL bus plan bad case: no $(BUS_LAYOUT) and $(BUS_SPEF)"; exit 1; }
	python3 tests/cases/bus_plan_bad.py $(BUS_LAYOUT) $(BUS_DIR)/bad.def
	! $(BUS_PLAN) $(BUS_DIR)/bad.def $(BUS_DIR)/bad.txt --spef $(BUS_SPEF) --sdc tests/cases/bus_plan_bad.sdc \
		> $(BUS_DIR)/bad.log 2>&1
	grep "^FAIL bus plan\|^bus plan:" $(BUS_DIR)/bad.log
	grep -q "^FAIL bus plan: Metal2 over u_core.u_snapshot_a.u_macro: net bus_plan_bad_wire," $(BUS_DIR)/bad.log
	grep -q "^FAIL bus plan: Metal4 in the kept-out corner: net bus_plan_bad_wire," $(BUS_DIR)/bad.log
	grep -q "^FAIL bus plan: cell bus_plan_bad_cell (sg13g2_buf_1) in the kept-out corner" $(BUS_DIR)/bad.log
	grep -q "^FAIL bus plan: replay bus A, address to correlator inputs: 3 at 12, 4 at 756 of 768 sinks" $(BUS_DIR)/bad.log
	grep -q "^FAIL bus plan: replay latency differs between the ports" $(BUS_DIR)/bad.log
	grep -q "^FAIL bus plan: replay bus B, station to correlator inputs: setup slack -" $(BUS_DIR)/bad.log
	grep -q "^bus plan: [0-9]* failure" $(BUS_DIR)/bad.log

# chain description, flush test in STIL and ATPG figures traced from the stitched netlist, and the flush test applied
# at the chip pins
SCAN_STIL = $(CHECK_DIR)/scan_stil
SCAN_LIBERTY = $(CELL_LIBERTY) $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib flow/bond_pad.lib \
	$(foreach sram,$(SRAMS),$(call sram_lib,$(sram)))
SCAN_RTL ?= rtl
SCAN_HANDOFF_OPTIONS = --liberty $(SCAN_LIBERTY) --pads doc/pads.rst --sdc constraints/shift.sdc --rtl $(SCAN_RTL)
SCAN_HANDOFF_FILES = taranto_ocm_scan_chains.txt taranto_ocm_flush.stil taranto_ocm_atpg_start.txt
SCAN_STIL_FILES = tests/stil_flush_tb.sv scripts/scan_handoff.py scripts/stil_vectors.py scripts/liberty_cells.py \
	doc/pads.rst constraints/shift.sdc

.PHONY: check-scan-stil check-scan-stil-bad

# the flush vectors of a folder through the netlist, with its cell models
stil_flush = $(SIMULATE) +define+FUNCTIONAL +vectors=$(1)/vectors.txt $(1)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) \
	tests/stil_flush_tb.sv --top stil_flush_tb > $(1)/flush.log 2>&1

check-scan-stil: $(SCAN_STIL_FILES)
	mkdir -p $(SCAN_STIL)
	test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL scan STIL: no stitched netlist and chain list"; exit 1; }
	python3 scripts/scan_handoff.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_STIL) $(SCAN_HANDOFF_OPTIONS)
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(SCAN_STIL)/cells.v tests/models/kit_cells.v $(SCAN_NETLIST)
	python3 scripts/stil_vectors.py $(SCAN_STIL)/taranto_ocm_flush.stil $(SCAN_STIL)/vectors.txt
	$(call stil_flush,$(SCAN_STIL)) || (tail -20 $(SCAN_STIL)/flush.log; false)
	grep "^MISMATCH\|^STIL FLUSH" $(SCAN_STIL)/flush.log
	grep -q "^STIL FLUSH PASS" $(SCAN_STIL)/flush.log

# The flush test with the expected bit of scan_out[2] in cycle 3001 turned over must fail at that bit alone, a
# chain record with two flops traded between chains 0 and 2 must stop the generator, which names both places, and
# a chain length in ScanStructures that the vectors do not bear out must stop the reader.
SCAN_STIL_BAD = $(SCAN_STIL)/bad

check-scan-stil-bad: $(SCAN_STIL_FILES) tests/flip_stil.py tests/swap_flops.py tests/cases/scan_capture_swap.txt
	rm -rf $(SCAN_STIL_BAD)
	mkdir -p $(SCAN_STIL_BAD)
	test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL scan STIL: no stitched netlist and chain list"; exit 1; }
	python3 scripts/scan_handoff.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_STIL_BAD) $(SCAN_HANDOFF_OPTIONS) > /dev/null
	python3 tests/flip_stil.py $(SCAN_STIL_BAD)/taranto_ocm_flush.stil 3001 "scan_out[2]" $(SCAN_STIL_BAD)/flipped.stil
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(SCAN_STIL_BAD)/cells.v tests/models/kit_cells.v $(SCAN_NETLIST)
	python3 scripts/stil_vectors.py $(SCAN_STIL_BAD)/flipped.stil $(SCAN_STIL_BAD)/vectors.txt
	! $(call stil_flush,$(SCAN_STIL_BAD))
	grep "^MISMATCH\|^STIL FLUSH" $(SCAN_STIL_BAD)/flush.log
	test $$(grep -c "^MISMATCH" $(SCAN_STIL_BAD)/flush.log) -eq 1
	grep -q "^MISMATCH cycle 3001 pin scan_out\[2\]: expected \(H, seen 0\|L, seen 1\)" $(SCAN_STIL_BAD)/flush.log
	grep -q "^STIL FLUSH FAIL: 1 of" $(SCAN_STIL_BAD)/flush.log
	python3 tests/swap_flops.py $(SCAN_CHAINS) tests/cases/scan_capture_swap.txt $(SCAN_STIL_BAD)/scan_chains.tsv
	! python3 scripts/scan_handoff.py $(SCAN_NETLIST) $(SCAN_STIL_BAD)/scan_chains.tsv $(SCAN_STIL_BAD)/swap \
		$(SCAN_HANDOFF_OPTIONS) > $(SCAN_STIL_BAD)/swap.log 2>&1
	cat $(SCAN_STIL_BAD)/swap.log
	grep -q "chain 0 position 700: the record lists .*, the netlist traces " $(SCAN_STIL_BAD)/swap.log
	grep -q "chain 2 position 1300: the record lists .*, the netlist traces " $(SCAN_STIL_BAD)/swap.log
	grep -q "^FAIL scan hand-off: 2 differences" $(SCAN_STIL_BAD)/swap.log
	sed '/ScanChain "chain2"/,/}/ s/ScanLength [0-9]*;/ScanLength 2000;/' $(SCAN_STIL_BAD)/taranto_ocm_flush.stil \
		> $(SCAN_STIL_BAD)/short_chain.stil
	! python3 scripts/stil_vectors.py $(SCAN_STIL_BAD)/short_chain.stil $(SCAN_STIL_BAD)/short_vectors.txt \
		> $(SCAN_STIL_BAD)/short_chain.log 2>&1
	cat $(SCAN_STIL_BAD)/short_chain.log
	grep -q "ScanChain chain2: length 2000, but scan_out\[2\] is first strobed after [0-9]* shift pulses" \
		$(SCAN_STIL_BAD)/short_chain.log

# capture through the chains of the stitched netlist, against the same netlist's next state from a state written
# straight into every flop
SCAN_CAPTURE = $(CHECK_DIR)/scan_capture
CAPTURE_PATTERNS ?= 4
CAPTURE_FILES = tests/scan_capture_tb.sv scripts/capture_patterns.py scripts/compare_capture.py scripts/liberty_cells.py

.PHONY: check-scan-capture check-scan-capture-bad replay-latency-netlist replay-latency-netlist-bad

# both runs of one pattern set: folder, chain record
define capture_runs
	python3 scripts/capture_patterns.py $(2) $(SCAN_NETLIST) $(SCAN_CAPTURE)/cells.v $(1) --patterns $(CAPTURE_PATTERNS) \
		--macro-models $(SRAM_MODELS)
	for mode in chains deposit; do \
		$(SIMULATE) +define+FUNCTIONAL +incdir+$(1) +mode=$$mode +patterns=$(1)/patterns.mem +inputs=$(1)/inputs.mem \
			+out=$(1)/$$mode.txt $(SCAN_CAPTURE)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) tests/scan_capture_tb.sv \
			--top scan_capture_tb > $(1)/$$mode.log 2>&1 || { tail -20 $(1)/$$mode.log; exit 1; }; \
	done
endef

check-scan-capture: $(CAPTURE_FILES)
	mkdir -p $(SCAN_CAPTURE)
	test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL scan capture: no stitched netlist and chain list"; exit 1; }
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(SCAN_CAPTURE)/cells.v tests/models/kit_cells.v $(SCAN_NETLIST)
	$(call capture_runs,$(SCAN_CAPTURE),$(SCAN_CHAINS))
	python3 scripts/compare_capture.py $(SCAN_CAPTURE)/flops.tsv $(SCAN_CAPTURE)/patterns.mem $(SCAN_CAPTURE)/chains.txt \
		$(SCAN_CAPTURE)/deposit.txt $(SCAN_CAPTURE)/report.tsv | tee $(SCAN_CAPTURE)/compare.log
	grep -q "^SCAN CAPTURE PASS" $(SCAN_CAPTURE)/compare.log

# The same netlist with two flops of different chains traded in the chain record must fail, although the
# shift lengths, and so the scan shift check, do not change.
CAPTURE_SWAP = $(SCAN_CAPTURE)/swap

check-scan-capture-bad: $(CAPTURE_FILES) tests/swap_flops.py tests/cases/scan_capture_swap.txt
	mkdir -p $(CAPTURE_SWAP)
	test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "FAIL scan capture: no stitched netlist and chain list"; exit 1; }
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(SCAN_CAPTURE)/cells.v tests/models/kit_cells.v $(SCAN_NETLIST)
	python3 tests/swap_flops.py $(SCAN_CHAINS) tests/cases/scan_capture_swap.txt $(CAPTURE_SWAP)/scan_chains.tsv
	$(call capture_runs,$(CAPTURE_SWAP),$(CAPTURE_SWAP)/scan_chains.tsv)
	! python3 scripts/compare_capture.py $(CAPTURE_SWAP)/flops.tsv $(CAPTURE_SWAP)/patterns.mem $(CAPTURE_SWAP)/chains.txt \
		$(CAPTURE_SWAP)/deposit.txt $(CAPTURE_SWAP)/report.tsv > $(CAPTURE_SWAP)/compare.log
	cat $(CAPTURE_SWAP)/compare.log
	grep -q "^SCAN CAPTURE FAIL" $(CAPTURE_SWAP)/compare.log
	grep -q "chain 0 position 700 .* loads" $(CAPTURE_SWAP)/compare.log
	grep -q "chain 2 position 1300 .* loads" $(CAPTURE_SWAP)/compare.log

# replay latency on the routed netlist, measured at the same macro pins and correlator input registers as the
# RTL bench of replay-latency
REPLAY_NETLIST ?= $(FINAL_DIR)/taranto_ocm.v
REPLAY_NETLIST_DIR = $(REPLAY_DIR)/replay_netlist
REPLAY_NETLIST_BENCH = tb/spi_host.sv tests/replay_latency_tb.sv tests/replay_latency_netlist_tb.sv

# the simulation of one netlist: folder, netlist
replay_netlist_sim = $(SIMULATE) +define+FUNCTIONAL +define+REPLAY_PROBE_ONLY +incdir+$(1) $(REPLAY_RTL)/ocm_pkg.sv $(1)/cells.v \
	$(SIM_MODELS) $(2) $(REPLAY_NETLIST_BENCH) --top replay_latency_netlist_tb > $(1)/replay_latency.log 2>&1

replay-latency-netlist: $(REPLAY_NETLIST_BENCH) scripts/replay_taps.py scripts/liberty_cells.py
	mkdir -p $(REPLAY_NETLIST_DIR)
	test -f $(REPLAY_NETLIST) || { echo "FAIL replay latency: no netlist $(REPLAY_NETLIST)"; exit 1; }
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(REPLAY_NETLIST_DIR)/cells.v tests/models/kit_cells.v $(REPLAY_NETLIST)
	python3 scripts/replay_taps.py $(REPLAY_NETLIST) $(REPLAY_NETLIST_DIR)/replay_taps.svh
	$(call replay_netlist_sim,$(REPLAY_NETLIST_DIR),$(REPLAY_NETLIST)) || (tail -20 $(REPLAY_NETLIST_DIR)/replay_latency.log; false)
	grep "^REPLAY LATENCY" $(REPLAY_NETLIST_DIR)/replay_latency.log
	grep -q "^REPLAY LATENCY PASS" $(REPLAY_NETLIST_DIR)/replay_latency.log

# A copy whose port B station registers load straight from the macro, one cycle early, must fail.
REPLAY_BYPASS = $(REPLAY_NETLIST_DIR)/bypass

replay-latency-netlist-bad: $(REPLAY_NETLIST_BENCH) scripts/replay_taps.py scripts/liberty_cells.py tests/bypass_station.py
	mkdir -p $(REPLAY_BYPASS)
	test -f $(REPLAY_NETLIST) || { echo "FAIL replay latency: no netlist $(REPLAY_NETLIST)"; exit 1; }
	python3 tests/bypass_station.py $(REPLAY_NETLIST) b $(REPLAY_BYPASS)/taranto_ocm.v
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(REPLAY_BYPASS)/cells.v tests/models/kit_cells.v $(REPLAY_BYPASS)/taranto_ocm.v
	python3 scripts/replay_taps.py $(REPLAY_BYPASS)/taranto_ocm.v $(REPLAY_BYPASS)/replay_taps.svh
	! $(call replay_netlist_sim,$(REPLAY_BYPASS),$(REPLAY_BYPASS)/taranto_ocm.v)
	grep "^REPLAY LATENCY" $(REPLAY_BYPASS)/replay_latency.log
	grep -q "^REPLAY LATENCY netlist port B = 3 cycles" $(REPLAY_BYPASS)/replay_latency.log
	grep -q "^REPLAY LATENCY FAIL" $(REPLAY_BYPASS)/replay_latency.log

# pad table and bonding diagram from the final layout, checked against the pin table
PADS_DIR = build/pads
PADS_DEF ?= $(FINAL_DIR)/taranto_ocm.def
PADS_RST ?= doc/pads.rst
PADS_PICTURE ?= doc/images/bonding.png

.PHONY: pads pads-bad

pads: scripts/pad_table.py doc/interface.rst
	mkdir -p $(PADS_DIR) $(patsubst %/,%,$(dir $(PADS_PICTURE)))
	test -f $(PADS_DEF) || { echo "FAIL pads: no layout $(PADS_DEF)"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/pad_table.py --def $(PADS_DEF) --rst $(PADS_RST) \
		--picture $(PADS_PICTURE) > $(PADS_DIR)/pads.log 2>&1 || (cat $(PADS_DIR)/pads.log; false)
	cat $(PADS_DIR)/pads.log
	test $$(stat -c %s $(PADS_PICTURE)) -lt 300000

# A ring with scan_in[2] left out, spi_miso turned into an input, two east pads swapped, a VDD pad on a
# ground cell, no bond pad in front of irq and the bond pad of test_mode on scan_en must fail on each.
pads-bad: scripts/pad_table.py tests/cases/pads_bad.def doc/interface.rst
	mkdir -p $(PADS_DIR)
	! $(PYTHON_KLAYOUT) scripts/pad_table.py --def tests/cases/pads_bad.def > $(PADS_DIR)/pads_bad.log 2>&1
	cat $(PADS_DIR)/pads_bad.log
	grep -q "missing port scan_in\[2\]" $(PADS_DIR)/pads_bad.log
	grep -q "spi_miso: direction INPUT in the layout, out in the pin table" $(PADS_DIR)/pads_bad.log
	grep -q "east edge: signal pad 9 along the edge is u_pad_adc_b_data_4" $(PADS_DIR)/pads_bad.log
	grep -q "u_pad_vdd_e0: cell sg13g2_IOPadVss on a VDD pad" $(PADS_DIR)/pads_bad.log
	grep -q "^FAIL pads: u_pad_irq: no bond pad IO_BOND_u_pad_irq" $(PADS_DIR)/pads_bad.log
	grep -q "^FAIL pads: IO_BOND_u_pad_test_mode: pin pad on net scan_en, the pad pin u_pad_test_mode/pad on test_mode" \
		$(PADS_DIR)/pads_bad.log
	grep -q "^FAIL pads: 8 found" $(PADS_DIR)/pads_bad.log

# I/O supply of the pad ring from the final layout: rail resistance to the west and east pads, the currents
# and drops of the drivers there, and the outputs that switch together on each edge
IO_DIR = build/io
IO_DEF ?= $(FINAL_DIR)/taranto_ocm.def
IO_SHEETS ?= scripts/sheet_resistance.csv
IO_LIBERTY = $(foreach corner,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(corner).lib)
IO_LOAD = $(shell awk '$$1 == "set_load" && $$3 == "[all_outputs]" { print $$2 }' constraints/environment.sdc)
# The convert clocks run at clk / 64, and the scan outputs stay at 0 outside test mode.
IO_RATES = adc_a_cnv=1.8e6 adc_b_cnv=1.8e6
IO_HELD = scan_out[0] scan_out[1] scan_out[2] scan_out[3]

# one run: layout, sheet resistances, Liberty files
io_supply = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON_KLAYOUT) scripts/io_supply.py --def $(1) --sheets $(2) \
	$(foreach lib,$(3),--liberty $(lib)) --lef $(PLATFORM)/lef/sg13g2_io.lef --gds $(PLATFORM)/gds/sg13g2_io.gds \
	--pads doc/pads.rst --load $(IO_LOAD) $(foreach rate,$(IO_RATES),--rate $(rate)) $(foreach port,$(IO_HELD),--held '$(port)')

.PHONY: io-supply io-supply-bad

io-supply: scripts/io_supply.py scripts/sheet_resistance.csv doc/pads.rst constraints/environment.sdc
	mkdir -p $(IO_DIR)
	test -n "$(IO_LOAD)" || { echo "FAIL io supply: no output load in constraints/environment.sdc"; exit 1; }
	$(call io_supply,$(IO_DEF),$(IO_SHEETS),$(IO_LIBERTY)) > $(IO_DIR)/io_supply.txt || { cat $(IO_DIR)/io_supply.txt; exit 1; }
	cat $(IO_DIR)/io_supply.txt

# A copy of the layout without the IOVDD pad 60 breaks the north rails and the pad order. A sheet resistance
# table without TopMetal2 and a missing Liberty file must fail as well.
io-supply-bad: scripts/io_supply.py scripts/sheet_resistance.csv doc/pads.rst
	mkdir -p $(IO_DIR)
	test -f $(IO_DEF) || { echo "FAIL io supply: no layout $(IO_DEF)"; exit 1; }
	sed '/^ *- u_pad_iovdd_n0 sg13g2_IOPadIOVdd /d' $(IO_DEF) > $(IO_DIR)/no_iovdd_n0.def
	! grep -q "u_pad_iovdd_n0 sg13g2_IOPadIOVdd" $(IO_DIR)/no_iovdd_n0.def
	! $(call io_supply,$(IO_DIR)/no_iovdd_n0.def,$(IO_SHEETS),$(IO_LIBERTY)) > $(IO_DIR)/bad_layout.log
	grep -m 4 "^FAIL" $(IO_DIR)/bad_layout.log
	grep -q "^FAIL io supply: north edge: the rails break between x 1474.000 and 1554.000 um" $(IO_DIR)/bad_layout.log
	grep -q "^FAIL io supply: pad table: u_pad_iovdd_n0 is not in the layout" $(IO_DIR)/bad_layout.log
	grep -v "^TopMetal2," $(IO_SHEETS) > $(IO_DIR)/no_topmetal2.csv
	! $(call io_supply,$(IO_DEF),$(IO_DIR)/no_topmetal2.csv,$(IO_LIBERTY)) > $(IO_DIR)/bad_sheets.log
	cat $(IO_DIR)/bad_sheets.log
	grep -q "^FAIL io supply: $(IO_DIR)/no_topmetal2.csv: no sheet resistance for TopMetal2$$" $(IO_DIR)/bad_sheets.log
	rm -f $(IO_DIR)/missing.lib
	! $(call io_supply,$(IO_DEF),$(IO_SHEETS),$(IO_DIR)/missing.lib) > $(IO_DIR)/bad_liberty.log
	cat $(IO_DIR)/bad_liberty.log
	grep -q "^FAIL io supply: no file $(IO_DIR)/missing.lib$$" $(IO_DIR)/bad_liberty.log

# hand-off views of the final layout
VIEWS_DATABASE ?= $(FINAL_DIR)/taranto_ocm.odb
VIEWS_GDS ?= $(VIEWS_DATABASE:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_CONFIG ?= signoff/taranto_ocm.toml
VIEWS_CORNERS = $(shell python3 flow/handoff_lists.py $(VIEWS_CONFIG) corners)
VIEWS_MODES = $(shell python3 flow/handoff_lists.py $(VIEWS_CONFIG) modes)
VIEWS_SLOW_CORNER = $(shell python3 flow/handoff_lists.py $(VIEWS_CONFIG) corners --rc max)
VIEWS_FILES = taranto_ocm.gds taranto_ocm.lef taranto_ocm.v taranto_ocm_logic.v \
	$(foreach corner,$(VIEWS_CORNERS),taranto_ocm_$(corner).lib taranto_ocm_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),taranto_ocm_$(mode).sdc) $(SCAN_HANDOFF_FILES)
VIEWS_RUN = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CONFIG=$(VIEWS_CONFIG)

.PHONY: views

# The final stage writes the database beside the DEF.
$(FINAL_DIR)/taranto_ocm.odb: $(FINAL_DIR)/taranto_ocm.def ;

# The views are written apart from the final layout, which they are taken from. The session of the
# abstract, netlists and constraints runs under the strict rules, so that a constraint which matches
# nothing stops it. The corner sessions are not strict, because the timer reports the port nets, which have
# no routed wire and so no parasitics, as unannotated.
views: private THREADS = 3
views: $(VIEWS_DATABASE) $(VIEWS_GDS) flow/handoff_views.tcl flow/handoff_lists.py flow/check_views.py \
		flow/extraction.tcl flow/views_timing.tcl flow/check_views_timing.py $(VIEWS_CONFIG) $(CONSTRAINTS) \
		scripts/scan_handoff.py
	test -n "$(VIEWS_CORNERS)" -a -n "$(VIEWS_MODES)"
	test $(abspath $(VIEWS_DIR)) != $(abspath $(dir $(VIEWS_DATABASE)))
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/logs/*
	cp $(VIEWS_GDS) $(VIEWS_DIR)/taranto_ocm.gds
	$(VIEWS_RUN) $(LAYOUT_STRICT) flow/handoff_views.tcl > $(VIEWS_DIR)/logs/views.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/views.log; false)
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEWS_RUN) $(LAYOUT) flow/handoff_views.tcl > $(VIEWS_DIR)/logs/$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_DIR)/logs/$$corner.log; exit 1; }; \
		grep "^views:\|^extraction:" $(VIEWS_DIR)/logs/$$corner.log; \
	done
	python3 scripts/scan_handoff.py $(VIEWS_DIR)/taranto_ocm.v $(SCAN_CHAINS) $(VIEWS_DIR) $(SCAN_HANDOFF_OPTIONS) \
		> $(VIEWS_DIR)/logs/scan.log 2>&1 || (cat $(VIEWS_DIR)/logs/scan.log; false)
	$(PYTHON_KLAYOUT) flow/check_views.py $(VIEWS_OUTLINE) $(VIEWS_DIR) $(VIEWS_FILES)
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEWS_RUN) $(LAYOUT) flow/views_timing.tcl > $(VIEWS_DIR)/logs/timing_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_DIR)/logs/timing_$$corner.log; exit 1; }; \
	done
	python3 flow/check_views_timing.py $(VIEWS_TIMING_CHECK) $(VIEWS_DIR)/logs/timing_*.log

# The die outline must agree in the layout, the abstract, the GDS, sign-off's report and the pad table. A copy
# of the views whose abstract is 2117 um square must fail on the abstract, and a missing report must fail.
VIEWS_DEF ?= $(VIEWS_DATABASE:.odb=.def)
VIEWS_REPORT ?= build/signoff/taranto_ocm/report.json
VIEWS_PADS ?= doc/pads.rst
VIEWS_OUTLINE = --def $(VIEWS_DEF) --report $(VIEWS_REPORT) --pads $(VIEWS_PADS)
VIEWS_BAD_DIR ?= build/views_bad

# The views, each corner timed on its own SPEF and each mode's constraints, must give every worst setup and
# hold slack within 2% of the mode's period of sign-off's figure for the same layout.
VIEWS_TIMING_CHECK = --report $(VIEWS_REPORT) --def $(VIEWS_DEF) --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)"

.PHONY: views-bad
views-bad: flow/check_views.py flow/views_timing.tcl flow/check_views_timing.py tests/cases/views_pin_shape_spef.tcl
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	ln -s $(abspath $(VIEWS_DIR)/taranto_ocm.gds) $(VIEWS_BAD_DIR)/taranto_ocm.gds
	sed 's/^\( *SIZE \).*;/\12117 BY 2117 ;/' $(VIEWS_DIR)/taranto_ocm.lef > $(VIEWS_BAD_DIR)/taranto_ocm.lef
	grep -q "^ *SIZE 2117 BY 2117 ;" $(VIEWS_BAD_DIR)/taranto_ocm.lef
	! $(PYTHON_KLAYOUT) flow/check_views.py $(VIEWS_OUTLINE) $(VIEWS_BAD_DIR) taranto_ocm.gds taranto_ocm.lef \
		> $(VIEWS_BAD_DIR)/size.log 2>&1
	cat $(VIEWS_BAD_DIR)/size.log
	grep -q "^FAIL views: die outline: SIZE of the abstract (taranto_ocm.lef) is 2,117.000 by 2,117.000 um" \
		$(VIEWS_BAD_DIR)/size.log
	! $(PYTHON_KLAYOUT) flow/check_views.py --def $(VIEWS_DEF) --report $(VIEWS_BAD_DIR)/report.json --pads $(VIEWS_PADS) \
		$(VIEWS_DIR) taranto_ocm.gds taranto_ocm.lef > $(VIEWS_BAD_DIR)/report.log 2>&1
	grep "^FAIL views:" $(VIEWS_BAD_DIR)/report.log
	grep -q "^FAIL views: die outline: no file $(VIEWS_BAD_DIR)/report.json" $(VIEWS_BAD_DIR)/report.log
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_BAD_SPEF=$(VIEWS_BAD_DIR)/pin_shapes.spef \
		$(LAYOUT) tests/cases/views_pin_shape_spef.tcl > $(VIEWS_BAD_DIR)/pin_shapes.log 2>&1 \
		|| { tail -20 $(VIEWS_BAD_DIR)/pin_shapes.log; false; }
	VIEWS_CORNER=$(VIEWS_SLOW_CORNER) VIEWS_TIMING_SPEF=$(VIEWS_BAD_DIR)/pin_shapes.spef $(VIEWS_RUN) $(LAYOUT) \
		flow/views_timing.tcl > $(VIEWS_BAD_DIR)/timing_pin_shapes.log 2>&1 || { tail -20 $(VIEWS_BAD_DIR)/timing_pin_shapes.log; false; }
	! python3 flow/check_views_timing.py --report $(VIEWS_REPORT) --def $(VIEWS_DEF) --corners $(VIEWS_SLOW_CORNER) \
		--modes "$(VIEWS_MODES)" $(VIEWS_BAD_DIR)/timing_pin_shapes.log > $(VIEWS_BAD_DIR)/timing.log 2>&1
	cat $(VIEWS_BAD_DIR)/timing.log
	grep -q "^FAIL views timing: setup of mode func at $(VIEWS_SLOW_CORNER) on pin_shapes.spef" $(VIEWS_BAD_DIR)/timing.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["inputs"][sys.argv[2]] = "0" * 64; \
		json.dump(report, open(sys.argv[3], "w"))' $(VIEWS_REPORT) $(VIEWS_DEF) $(VIEWS_BAD_DIR)/other_layout.json
	! python3 flow/check_views_timing.py --report $(VIEWS_BAD_DIR)/other_layout.json --def $(VIEWS_DEF) \
		--corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)" $(VIEWS_DIR)/logs/timing_*.log > $(VIEWS_BAD_DIR)/other.log 2>&1
	cat $(VIEWS_BAD_DIR)/other.log
	grep -q "^FAIL views timing: $(VIEWS_BAD_DIR)/other_layout.json was not made on $(VIEWS_DEF)" $(VIEWS_BAD_DIR)/other.log

# long run of the chip testbench with one core clock period of jitter on both data clocks; it takes minutes,
# so it stays out of the sign-off bench
JITTER ?= build/tests/jitter
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
JITTER_RUN = $(SIMULATE) +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top ocm_tb +test=jitter_long

.PHONY: bench-jitter bench-jitter-bad bench-jitter-late-start bench-random-start

bench-jitter: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(JITTER)
	$(JITTER_RUN) > $(JITTER)/jitter_long.log 2>&1 || (tail -20 $(JITTER)/jitter_long.log; false)
	grep "^jitter_long\|STATUS\|^frame\|^port\|^the ports\|^ERROR\|^run" $(JITTER)/jitter_long.log
	test "$$(tail -1 $(JITTER)/jitter_long.log)" = "BENCH PASS"

# Without jitter the run proves nothing, so one with the data clocks fixed in one core cycle must fail. The
# simulator exits 0 on a failed bench, so only the log is judged.
bench-jitter-bad: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(JITTER)
	-$(JITTER_RUN) +jitter_ns=0 +jitter_frames=1024 > $(JITTER)/jitter_none.log 2>&1
	grep "^ERROR\|^run" $(JITTER)/jitter_none.log
	grep -q "data clock edges in one core cycle" $(JITTER)/jitter_none.log
	test "$$(tail -1 $(JITTER)/jitter_none.log)" = "BENCH FAIL"

# A late start: port B's data clock resumes two conversions after the core release, with its edges 296 ns
# after the convert edges, so that its groups end next to lane B's read cycle. Before the buffer waited for
# an entry held at its prime point, one cycle of jitter then set unf_b.
bench-jitter-late-start: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(JITTER)
	$(JITTER_RUN) +adc_b_first=2 +adc_b_delay_ns=296 +jitter_seed=2 +jitter_frames=1024 \
		> $(JITTER)/jitter_late_start.log 2>&1 || (tail -20 $(JITTER)/jitter_late_start.log; false)
	grep "^jitter_long\|STATUS\|^ERROR\|^run" $(JITTER)/jitter_late_start.log
	test "$$(tail -1 $(JITTER)/jitter_late_start.log)" = "BENCH PASS"

# cells added after synthesis, by kind and by the paths they serve
ADDED_DATABASE ?= $(FINAL_DIR)/taranto_ocm.odb
ADDED_NETLIST ?= $(NETLIST)
ADDED_STAGES ?=
ADDED_REPORT ?=

.PHONY: added-cells

# The count is serial, so one thread is enough.
added-cells: THREADS = 1
added-cells: scripts/added_cells.tcl
	ADDED_DATABASE=$(ADDED_DATABASE) ADDED_NETLIST=$(ADDED_NETLIST) ADDED_STAGES="$(ADDED_STAGES)" \
		ADDED_REPORT=$(ADDED_REPORT) $(LAYOUT) scripts/added_cells.tcl

# The capture run on the RTL from random start states of every register, which the sign-off bench does not
# try: a start-up reset that misses a domain shows here as a snapshot that matches no model position.
RANDOM_SEEDS = 1 2 3 4 5 6
RANDOM_START_DIR = build/tests/random_start

bench-random-start: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(RANDOM_START_DIR)
	for seed in $(RANDOM_SEEDS); do \
		$(SIMULATE) $(call RANDOM_START,$$seed) +define+FUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top ocm_tb \
			+test=capture > $(RANDOM_START_DIR)/capture.seed$$seed.log 2>&1; \
		echo "seed $$seed: $$(tail -1 $(RANDOM_START_DIR)/capture.seed$$seed.log)"; \
	done
	! grep -L "^BENCH PASS" $(RANDOM_START_DIR)/capture.seed*.log | grep .

# The layout picture of the README: standard cells coloured by unit, the SRAMs, the kept-out corner and the
# pad ring, without wiring.
UNIT_PICTURE ?= doc/images/layout.png
UNIT_PICTURE_DEF ?= $(FINAL_DIR)/taranto_ocm.def
UNIT_PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach sram,$(SRAMS),$(call sram_lef,$(sram)))

.PHONY: unit-picture

unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(UNIT_PICTURE_DEF) flow/unit_picture.py flow/settings.tcl
	mkdir -p $(dir $@)
	$(PYTHON_KLAYOUT) flow/unit_picture.py --def $< --lef $(UNIT_PICTURE_LEFS) --settings flow/settings.tcl --output $@
	test $$(stat -c %s $@) -lt 300000

# Checks of the release GDS that the sign-off run leaves out: the kit's extra DRC rules, which it skips at
# this size, and the kit's antenna deck, beside the stricter copy of it that counts a diode only where one
# joins the net (the kit's deck also counts a driver that only a higher metal reaches).
RELEASE_GDS ?= $(FINAL_DIR)/taranto_ocm.gds
EXTRA_RULES_DIR = build/signoff_extra_rules
ANTENNA_DIR = build/checks/antenna
KIT_DECKS = $(KIT_KLAYOUT)/tech/drc/rule_decks

.PHONY: drc-extra-rules antenna-deck

drc-extra-rules:
	test -f $(RELEASE_GDS)
	mkdir -p $(EXTRA_RULES_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/taranto_ocm.toml > $(EXTRA_RULES_DIR)/taranto_ocm.toml
	grep -q "^extra_rules = true$$" $(EXTRA_RULES_DIR)/taranto_ocm.toml
	signoff run $(EXTRA_RULES_DIR)/taranto_ocm.toml --only drc -D layout=$(basename $(RELEASE_GDS)) \
		--out $(EXTRA_RULES_DIR)/run -j $(THREADS) \
		> $(EXTRA_RULES_DIR)/run.log 2>&1 || true
	cat $(EXTRA_RULES_DIR)/run.log
	grep -q "^PASS  drc" $(EXTRA_RULES_DIR)/run.log

antenna-deck: scripts/deck_markers.py tests/cases/deck_no_rules.lyrdb
	test -f $(RELEASE_GDS)
	mkdir -p $(ANTENNA_DIR)
	klayout -b -r $(KIT_DECKS)/antenna.drc -rd input=$(abspath $(RELEASE_GDS)) -rd topcell=taranto_ocm \
		-rd report=$(abspath $(ANTENNA_DIR))/kit.lyrdb -rd threads=$(THREADS) > $(ANTENNA_DIR)/kit.log 2>&1
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc
	grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(RELEASE_GDS)) -rd topcell=taranto_ocm \
		-rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb -rd threads=$(THREADS) > $(ANTENNA_DIR)/strict.log 2>&1
	! $(PYTHON_KLAYOUT) scripts/deck_markers.py tests/cases/deck_no_rules.lyrdb > $(ANTENNA_DIR)/bad.txt
	$(PYTHON_KLAYOUT) scripts/deck_markers.py $(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb \
		> $(ANTENNA_DIR)/markers.txt || (cat $(ANTENNA_DIR)/markers.txt; false)
	cat $(ANTENNA_DIR)/markers.txt

include eco/eco.mk
include base/base.mk
include rev2/rev2.mk
include rev3/rev3.mk
