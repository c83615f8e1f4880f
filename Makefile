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

.PHONY: replay-latency bench all synth outline floorplan scan pdn global-place place timing picture check-constraints \
	check-floorplan check-tests ci-flow equiv signoff-early ci clean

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
		flow/outline.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl
	mkdir -p $(FLOW_DIR)
	NETLIST=$(NETLIST) $(LAYOUT_STRICT) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/1_floorplan.log; false)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl $(LIBRARIES)
	$(LAYOUT) flow/scan.tcl > $(FLOW_DIR)/2_scan.log 2>&1 || (tail -20 $(FLOW_DIR)/2_scan.log; false)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl $(LIBRARIES)
	$(LAYOUT) flow/pdn.tcl > $(FLOW_DIR)/3_pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/3_pdn.log; false)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/settings.tcl $(LIBRARIES) $(CONSTRAINTS)
	$(LAYOUT_STRICT) flow/global_place.tcl > $(FLOW_DIR)/4_global_place.log 2>&1 || (tail -20 $(FLOW_DIR)/4_global_place.log; false)

$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/4_global_place.odb flow/detail_place.tcl $(LIBRARIES)
	$(LAYOUT) flow/detail_place.tcl > $(FLOW_DIR)/5_detail_place.log 2>&1 || (tail -20 $(FLOW_DIR)/5_detail_place.log; false)

timing: $(FLOW_DIR)/5_timing_func.txt $(FLOW_DIR)/5_timing_shift.txt
	head -3 $^

$(FLOW_DIR)/5_timing_%.txt: $(FLOW_DIR)/5_detail_place.odb flow/report_timing.tcl $(CONSTRAINTS)
	TIMING_SDC=constraints/$*.sdc $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/5_timing_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/5_timing_$*.log; false)

# Pictures come from OpenROAD, which reads the layout as DEF.
picture: doc/images/placed.png

doc/images/placed.png: $(FLOW_DIR)/5_detail_place.odb flow/picture.tcl flow/shrink_picture.py
	mkdir -p doc/images
	PICTURE_DEF=$(FLOW_DIR)/5_detail_place.def PICTURE_PNG=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; false)
	PICTURE_FULL=$(FLOW_DIR)/placed_full.png PICTURE_PNG=$@ klayout -zz -r flow/shrink_picture.py
	test $$(stat -c %s $@) -lt 300000

# checks of the placed design against its constraints and floorplan
check-constraints: $(FLOW_DIR)/4_global_place.odb flow/check_constraints.tcl
	CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=constraints/func.sdc $(LAYOUT_CHECK)
	CHECK_SCRIPT=flow/check_constraints.tcl CHECK_SDC=constraints/shift.sdc $(LAYOUT_CHECK)

check-floorplan: $(FLOW_DIR)/4_global_place.odb flow/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/4_global_place.def $(LAYOUT) flow/check_floorplan.tcl

# Each check must reject a layout or a constraint set that breaks its rules.
BAD_CASES = tests/cases/floorplan_bad.def tests/cases/floorplan_small_core.def tests/cases/sdc_incomplete.sdc \
	tests/cases/sdc_unmatched.sdc

check-tests: flow/check_floorplan.tcl flow/check_constraints.tcl $(BAD_CASES) $(FLOW_DIR)/4_global_place.odb
	! CHECK_DEF=tests/cases/floorplan_bad.def $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_DIR)/bad_floorplan.log 2>&1
	for group in keepout pads pins macros routing_layers scan topmetal2_spacing supply_pins; do \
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
# inputs one folder below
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
	cp $(FLOW_DIR)/4_global_place.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(REFERENCE) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	sed 's|@LIBERTY@|[$(foreach lib,$(EQUIV_LIBS),"$(lib)",)]|; s|,\]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml

# sign-off's early checks of the constraints on the globally placed layout
signoff-early: $(FLOW_DIR)/4_global_place.odb
	signoff run signoff/taranto_ocm.toml --early $(FLOW_DIR)/4_global_place.def

# the project's own bench of the replay latency on both ports
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REPLAY_FILES = rtl/ocm_pkg.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v tests/models/kit_cells.v rtl/sram_1p_512x64.sv \
	rtl/clock_gate.sv rtl/snapshot_port.sv rtl/code_window.sv rtl/correlator.sv rtl/peak_detector.sv \
	rtl/acquisition.sv tests/replay_latency_tb.sv

replay-latency:
	mkdir -p build/tests
	$(SIMULATE) +define+FUNCTIONAL $(REPLAY_FILES) --top replay_latency_tb > build/tests/replay_latency.log 2>&1 \
		|| (tail -20 build/tests/replay_latency.log; false)
	grep "^REPLAY LATENCY" build/tests/replay_latency.log
	grep -q "^REPLAY LATENCY PASS" build/tests/replay_latency.log

# sign-off's function checks, in a folder of their own
bench:
	signoff run signoff/taranto_ocm.toml --only lock,design,bench --out build/signoff_bench

ci:
	bash scripts/run_ci.sh bench replay-latency ci-flow equiv signoff-early

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
