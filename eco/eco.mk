# Revision 1: a functional ECO on the routed database of release 1.3
# The patches in eco/ are applied to a copy of the sources under build/eco/src, so the frozen RTL, bench and
# constraints still build release 1.3. The ECO's stages start from the final database of release 1.3.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/taranto_ocm.v
ECO_FLOW = $(ECO_DIR)/flow
ECO_FINAL = $(ECO_FLOW)/final
ECO_CONFIG = signoff/taranto_ocm_eco.toml
ECO_SOURCES = $(shell find rtl tb tests -type f) design.json

.PHONY: eco-src eco-synth eco-functional eco-timing eco-final eco-gds eco-bench eco-signoff

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)
eco-functional: $(ECO_FLOW)/e1_functional.odb
eco-timing: $(ECO_FLOW)/e2_timing.odb
eco-final: $(ECO_FINAL)/taranto_ocm.def
eco-gds: $(ECO_FINAL)/taranto_ocm.gds

# patched copy of the sources; design.json names its files inside the copy
$(ECO_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

ECO_RTL_FILES = $(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

# synthesis of the copy with the frozen script
# A fresh checkout gives every source a new date, so the netlist is replaced only when its content changes,
# and the stages after it are not redone for a netlist equal to the last one.
$(ECO_NETLIST): $(ECO_SRC)/design.json $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl
	rm -rf $(ECO_SYNTH_DIR)/run
	mkdir -p $(ECO_SYNTH_DIR)/run
	$(SYNTHESIS) $(ECO_SYNTH_DIR)/run constraints/func.sdc $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(ECO_SYNTH_DIR)/synth.log; false)
	cat $(ECO_SYNTH_DIR)/run/summary.txt
	if cmp -s $(ECO_SYNTH_DIR)/run/taranto_ocm.v $@; then echo "$@ unchanged"; else \
		rm -rf $(ECO_SYNTH_DIR)/stages && cp -r $(ECO_SYNTH_DIR)/run/. $(ECO_SYNTH_DIR)/; fi

# the same netlist with the scan structure and bond pads of release 1.3, so that the netlist update finds
# only the functional change
$(ECO_SYNTH_DIR)/taranto_ocm_scan.v: $(ECO_NETLIST) $(FINAL_DIR)/taranto_ocm.def scripts/eco_scan_netlist.py
	python3 scripts/eco_scan_netlist.py --netlist $(ECO_NETLIST) --chains $(FLOW_DIR)/6_scan_chains.tsv \
		--routed $(FINAL_DIR)/taranto_ocm.v --out $@ --new-flops $(ECO_SYNTH_DIR)/new_flops.txt

# $(call eco_route,STAGE): the nets that STAGE left without wires are routed in a session of their own, with
# every other net held as fixed shapes, and their wires are put into STAGE's placed DEF
ECO_ROUTE_SCRIPTS = flow/eco_route.tcl flow/eco_finish.tcl flow/def_views.tcl scripts/eco_splice_routes.py
define eco_route
	ROUTE_INPUT=$(ECO_FLOW)/$(1) $(LAYOUT) flow/eco_route.tcl > $(ECO_FLOW)/$(1)_route.log 2>&1 \
		|| (tail -20 $(ECO_FLOW)/$(1)_route.log; false)
	grep "^held nets\|violations = " $(ECO_FLOW)/$(1)_route.log | tail -3
	python3 scripts/eco_splice_routes.py --placed $(ECO_FLOW)/$(1)_placed.def --routed $(ECO_FLOW)/$(1)_routed.def \
		--nets $(ECO_FLOW)/$(1)_nets.txt --movable $(ECO_FLOW)/$(1)_movable.txt --out $(ECO_FLOW)/$(1)_spliced.def
	ROUTE_INPUT=$(ECO_FLOW)/$(1) $(LAYOUT) flow/eco_finish.tcl > $(ECO_FLOW)/$(1)_finish.log 2>&1 \
		|| (tail -20 $(ECO_FLOW)/$(1)_finish.log; false)
	grep "ANT-0002\|violations" $(ECO_FLOW)/$(1)_finish.log
endef

# functional change on the final database of release 1.3: netlist update, tree leaves, scan chains,
# placement of the new cells and their routes
$(ECO_FLOW)/e1_functional.odb: $(ECO_SYNTH_DIR)/taranto_ocm_scan.v $(FINAL_DIR)/taranto_ocm.def flow/eco_functional.tcl \
		flow/eco_handoff.tcl $(ECO_ROUTE_SCRIPTS) $(ECO_HOOK) $(BACK_END)
	mkdir -p $(ECO_FLOW)
	ECO_START=$(FINAL_DIR)/taranto_ocm ECO_NETLIST=$< ECO_HOOK=$(ECO_HOOK) ECO_CHAINS_IN=$(FLOW_DIR)/6_scan_chains.tsv \
		ECO_CHAINS_OUT=$(ECO_FLOW)/6_scan_chains.tsv ECO_OUTPUT=$(ECO_FLOW)/e1_functional \
		$(LAYOUT) flow/eco_functional.tcl > $(ECO_FLOW)/e1_functional.log 2>&1 || (tail -20 $(ECO_FLOW)/e1_functional.log; false)
	grep "^new cells\|^eco:\|^chain [0-9]: [0-9]* flops\|^nets to route" $(ECO_FLOW)/e1_functional.log
	$(call eco_route,e1_functional)

# timing round on sign-off's extraction of the functional change
$(ECO_FLOW)/e1_functional_parasitics/parasitics/slow_1p08V_125C.spef: $(ECO_FLOW)/e1_functional.odb $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only parasitics -D layout=$(ECO_FLOW)/e1_functional --out $(ECO_FLOW)/e1_functional_parasitics \
		-j $(THREADS) > $(ECO_FLOW)/e1_functional_parasitics.log 2>&1 || (tail -20 $(ECO_FLOW)/e1_functional_parasitics.log; false)

$(ECO_FLOW)/e2_timing.odb: $(ECO_FLOW)/e1_functional_parasitics/parasitics/slow_1p08V_125C.spef flow/eco_timing.tcl \
		flow/eco_handoff.tcl $(ECO_ROUTE_SCRIPTS) $(BACK_END)
	ECO_INPUT=$(ECO_FLOW)/e1_functional ECO_OUTPUT=$(ECO_FLOW)/e2_timing ECO_PARASITICS=$(ECO_FLOW)/e1_functional_parasitics/parasitics \
		ECO_FROZEN=$(ECO_FLOW)/e1_functional_frozen.txt \
		$(LAYOUT) flow/eco_timing.tcl > $(ECO_FLOW)/e2_timing.log 2>&1 || (tail -20 $(ECO_FLOW)/e2_timing.log; false)
	grep "^routed func\|^repaired func\|^eco:\|^nets to route" $(ECO_FLOW)/e2_timing.log
	$(call eco_route,e2_timing)

# the frozen final stage, which reads its database under the name of the last round of release 1.3
$(ECO_FINAL)/taranto_ocm.def: $(ECO_FLOW)/e2_timing.odb flow/final.tcl flow/extraction.tcl $(BACK_END)
	cp $< $(ECO_FLOW)/11_eco_3.odb
	FLOW_BUILD=$(ECO_FLOW) $(LAYOUT) flow/final.tcl > $(ECO_FLOW)/11_final.log 2>&1 || (tail -20 $(ECO_FLOW)/11_final.log; false)
	head -4 $(ECO_FLOW)/11_final_timing.txt

$(ECO_FINAL)/taranto_ocm.odb $(ECO_FINAL)/taranto_ocm.v: $(ECO_FINAL)/taranto_ocm.def ;

$(ECO_FINAL)/taranto_ocm.gds: $(ECO_FINAL)/taranto_ocm.def flow/stream_gds.py flow/fill_gds.py flow/settings.tcl
	$(call stream_gds,$(ECO_FINAL),$(ECO_FLOW))

# sign-off's function checks of the patched copy, in a folder of their own
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_bench

eco-signoff: $(ECO_FINAL)/taranto_ocm.gds
	signoff run $(ECO_CONFIG)
include eco/checks.mk

# the cells that the ECO added and removed, over the cells of release 1.3
ECO_PICTURE ?= doc/images/eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_FINAL)/taranto_ocm.def $(FINAL_DIR)/taranto_ocm.def flow/eco_picture.py flow/unit_picture.py
	mkdir -p $(dir $(ECO_PICTURE))
	$(PYTHON_KLAYOUT) flow/eco_picture.py --start $(FINAL_DIR)/taranto_ocm.def --final $(ECO_FINAL)/taranto_ocm.def \
		--lef $(UNIT_PICTURE_LEFS) --output $(ECO_PICTURE)
	test $$(stat -c %s $(ECO_PICTURE)) -lt 300000
