# revision 2, a metal-only change of the tape-out base
# Revision 2's patches are applied after revision 1's to a copy of its own, so revision 1's copy stays as it is.

REV2_DIR = build/rev2
REV2_SRC = $(REV2_DIR)/src
REV2_PATCHES = $(sort $(wildcard eco/rev2/*.patch))
REV2_SYNTH_DIR = $(REV2_DIR)/synth
REV2_NETLIST = $(REV2_SYNTH_DIR)/taranto_ocm.v
REV2_FLOW = $(REV2_DIR)/flow
REV2_FINAL = $(REV2_FLOW)/final
REV2_CONFIG = signoff/taranto_ocm_rev2.toml

.PHONY: rev2-src rev2-synth

rev2-src: $(REV2_SRC)/design.json
rev2-synth: $(REV2_NETLIST)

REV2_RTL_FILES = $(shell test -f $(REV2_SRC)/design.json && python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV2_SRC)/design.json)

# The build rules stay out under revision 3's own checks, which run revision 2's on revision 3's folder.
ifeq ($(REV2_DIR),build/rev2)

# the sources with revision 1's patches and then revision 2's
$(REV2_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) $(REV2_PATCHES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(REV2_SRC) $(ECO_PATCHES) $(REV2_PATCHES)

# synthesis of the twice-patched copy with the frozen script: the netlist that equiv compares with the layout;
# it is replaced only when its content changes
$(REV2_NETLIST): $(REV2_SRC)/design.json $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl
	rm -rf $(REV2_SYNTH_DIR)/run
	mkdir -p $(REV2_SYNTH_DIR)/run
	$(SYNTHESIS) $(REV2_SYNTH_DIR)/run constraints/func.sdc $(REV2_RTL_FILES) > $(REV2_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(REV2_SYNTH_DIR)/synth.log; false)
	cat $(REV2_SYNTH_DIR)/run/summary.txt
	if cmp -s $(REV2_SYNTH_DIR)/run/taranto_ocm.v $@; then echo "$@ unchanged"; else \
		rm -rf $(REV2_SYNTH_DIR)/stages && cp -r $(REV2_SYNTH_DIR)/run/. $(REV2_SYNTH_DIR)/; fi

endif

include rev2/mutants.mk
include rev2/masks.mk

REV2_SCRIPTS = flow/rev2_connect.tcl flow/base_route.tcl flow/eco_finish.tcl flow/base_finish.tcl flow/def_views.tcl \
	scripts/eco_splice_routes.py

.PHONY: rev2-change rev2-final rev2-gds rev2-signoff rev2-bench

rev2-change: $(REV2_FLOW)/r1_change.odb
rev2-final: $(REV2_FINAL)/taranto_ocm.def
rev2-gds: $(REV2_FINAL)/taranto_ocm.gds

# $(call metal_change,START,FLOW): the connections of FLOW/r1_change.tsv made on the final database START (without
# its extension); a net that only gains pins keeps START's wires, and the changed nets are routed in a session of
# their own with every other net held, and spliced back
define metal_change
	REV2_START=$(1) REV2_CHANGES=$(2)/r1_change.tsv REV2_OUTPUT=$(2)/r1_change \
		$(LAYOUT) flow/rev2_connect.tcl > $(2)/r1_change.log 2>&1 || (tail -20 $(2)/r1_change.log; false)
	grep "^change: [0-9]\|^nets to route" $(2)/r1_change.log
	: > $(2)/r1_change_none.txt
	python3 scripts/eco_splice_routes.py --wires-only --placed $(2)/r1_change_unwired.def \
		--routed $(1).def --nets $(2)/r1_change_kept.txt --movable $(2)/r1_change_none.txt \
		--out $(2)/r1_change_placed.def
	ROUTE_INPUT=$(2)/r1_change $(LAYOUT) flow/base_route.tcl > $(2)/r1_change_route.log 2>&1 \
		|| (tail -20 $(2)/r1_change_route.log; false)
	grep "^held nets\|violations = " $(2)/r1_change_route.log | tail -3
	python3 scripts/eco_splice_routes.py --placed $(2)/r1_change_placed.def --routed $(2)/r1_change_routed.def \
		--nets $(2)/r1_change_nets.txt --movable $(2)/r1_change_movable.txt --out $(2)/r1_change_spliced.def
	ROUTE_INPUT=$(2)/r1_change $(LAYOUT) flow/base_finish.tcl > $(2)/r1_change_finish.log 2>&1 \
		|| (tail -20 $(2)/r1_change_finish.log; false)
	grep "ANT-0002\|violations\|^dont_touch" $(2)/r1_change_finish.log
endef

# $(call metal_final,FLOW): the frozen final stage, which reads its database under the name of the last round of
# release 1.3
define metal_final
	cp $(1)/r1_change.odb $(1)/11_eco_3.odb
	FLOW_BUILD=$(1) $(LAYOUT) flow/final.tcl > $(1)/11_final.log 2>&1 || (tail -20 $(1)/11_final.log; false)
	head -4 $(1)/11_final_timing.txt
endef

ifeq ($(REV2_DIR),build/rev2)

# the change as pin connections, with the select nets found by their function in the base's netlist, and the
# chain record with the new flop
$(REV2_FLOW)/r1_change.tsv: $(BASE_FINAL)/taranto_ocm.def $(ECO_FLOW)/6_scan_chains.tsv scripts/rev2_change.py \
		scripts/liberty_cells.py
	mkdir -p $(REV2_FLOW)
	python3 scripts/rev2_change.py --netlist $(BASE_FINAL)/taranto_ocm.v --def $(BASE_FINAL)/taranto_ocm.def \
		--liberty $(CELL_LIBERTY) --chains $(ECO_FLOW)/6_scan_chains.tsv --changes $@ \
		--chains-out $(REV2_FLOW)/6_scan_chains.tsv

$(REV2_FLOW)/6_scan_chains.tsv: $(REV2_FLOW)/r1_change.tsv ;

$(REV2_FLOW)/r1_change.odb: $(REV2_FLOW)/r1_change.tsv $(BASE_FINAL)/taranto_ocm.odb $(BASE_FINAL)/taranto_ocm.def \
		$(REV2_SCRIPTS) $(BACK_END)
	$(call metal_change,$(BASE_FINAL)/taranto_ocm,$(REV2_FLOW))

$(REV2_FINAL)/taranto_ocm.def: $(REV2_FLOW)/r1_change.odb flow/final.tcl flow/extraction.tcl $(BACK_END)
	$(call metal_final,$(REV2_FLOW))

$(REV2_FINAL)/taranto_ocm.odb $(REV2_FINAL)/taranto_ocm.v: $(REV2_FINAL)/taranto_ocm.def ;

$(REV2_FINAL)/taranto_ocm.gds: $(REV2_FINAL)/taranto_ocm.def flow/stream_gds.py flow/fill_gds.py flow/settings.tcl
	$(call stream_gds,$(REV2_FINAL),$(REV2_FLOW))

endif

# the mask list comes first, since sign-off compares DEFs, which hold no fill
rev2-signoff: $(REV2_FINAL)/taranto_ocm.gds $(REV2_SRC)/design.json $(REV2_NETLIST) rev2-mask-list
	signoff run $(REV2_CONFIG)

# sign-off's function checks of the twice-patched copy, in a folder of their own
rev2-bench: $(REV2_SRC)/design.json
	signoff run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_rev2_bench

include rev2/checks.mk
include rev2/report.mk

# slack through each changed net, its slew and its wires, on the base and on revision 2, each with its final
# extraction; a changed net that keeps less than the setup goal or misses hold fails
REV2_PATHS = $(REV2_DIR)/checks/paths
REV2_PATHS_START ?= $(BASE_FINAL)
REV2_NEW_NETS ?= ^rev2_\|control\\\\\[5
REV2_PATHS_OLD = $(addprefix -o ,$(REV2_PATHS_START)/taranto_ocm.def $(REV2_FINAL)/taranto_ocm.def)

.PHONY: rev2-paths rev2-paths-run rev2-paths-bad

# $(call paths_judge,TABLE)
paths_judge = awk -F'\t' 'NR > 1 && (($$2 != "none" && $$2 < 0.25) || ($$3 != "none" && $$3 < 0) || \
	($$5 != "none" && $$5 < 0)) { print "FAIL rev2 paths: " $$1 " setup " $$2 " hold " $$3 " shift hold " $$5; bad = 1 } \
	END { exit bad }' $(1)

rev2-paths:
	$(MAKE) --no-print-directory $(REV2_PATHS_OLD) rev2-paths-run

rev2-paths-run: $(REV2_FINAL)/taranto_ocm.def $(REV2_PATHS_START)/taranto_ocm.def flow/rev2_paths.tcl scripts/routed_nets.py
	mkdir -p $(REV2_PATHS)
	for layout in base rev2; do \
		PATHS_LAYOUT=$$(test $$layout = base && echo $(REV2_PATHS_START) || echo $(REV2_FINAL))/taranto_ocm \
		PATHS_NETS=$(REV2_FLOW)/r1_change_nets.txt PATHS_REPORT=$(REV2_PATHS)/$$layout.tsv \
		$(LAYOUT) flow/rev2_paths.tcl > $(REV2_PATHS)/$$layout.log 2>&1 || { tail -20 $(REV2_PATHS)/$$layout.log; exit 1; }; \
	done
	paste $(REV2_PATHS)/base.tsv $(REV2_PATHS)/rev2.tsv | column -t
	grep -v "$(REV2_NEW_NETS)" $(REV2_FLOW)/r1_change_nets.txt > $(REV2_PATHS)/base_nets.txt
	python3 scripts/routed_nets.py --def $(REV2_PATHS_START)/taranto_ocm.def --nets $(REV2_PATHS)/base_nets.txt \
		--out $(REV2_PATHS)/wires_base.tsv
	python3 scripts/routed_nets.py --def $(REV2_FINAL)/taranto_ocm.def --nets $(REV2_FLOW)/r1_change_nets.txt \
		--out $(REV2_PATHS)/wires_rev2.tsv
	$(call paths_judge,$(REV2_PATHS)/rev2.tsv)
	@echo "every changed net keeps at least 0.25 ns of setup slack at the slow corner and meets hold in both modes"

# the judgement must fail on a copy whose first changed net keeps 0.1 ns
rev2-paths-bad: rev2-paths
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$2 = "0.100" } { print }' $(REV2_PATHS)/rev2.tsv > $(REV2_PATHS)/bad.tsv
	! $(call paths_judge,$(REV2_PATHS)/bad.tsv) > $(REV2_PATHS)/bad.log
	grep -q "^FAIL rev2 paths: .* setup 0.100 " $(REV2_PATHS)/bad.log
	@echo "rev2-paths-bad: the judgement fails on a net with 0.1 ns of setup slack"
