# revision 3, a metal-only change of revision 2
# Revision 3's patches are applied after revision 1's and revision 2's to a copy of its own, so the earlier
# copies stay as they are.

REV3_DIR = build/rev3
REV3_SRC = $(REV3_DIR)/src
REV3_PATCHES = $(sort $(wildcard eco/rev3/*.patch))
REV3_SYNTH_DIR = $(REV3_DIR)/synth
REV3_NETLIST = $(REV3_SYNTH_DIR)/taranto_ocm.v
REV3_FLOW = $(REV3_DIR)/flow
REV3_FINAL = $(REV3_FLOW)/final
REV3_CONFIG = signoff/taranto_ocm_rev3.toml

.PHONY: rev3-src rev3-synth rev3-bench

rev3-src: $(REV3_SRC)/design.json
rev3-synth: $(REV3_NETLIST)

# the sources with revision 1's patches, then revision 2's, then revision 3's
$(REV3_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(REV3_SRC) $(ECO_PATCHES) $(REV2_PATCHES) $(REV3_PATCHES)

REV3_RTL_FILES = $(shell test -f $(REV3_SRC)/design.json && python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV3_SRC)/design.json)

# synthesis of the thrice-patched copy with the frozen script: the netlist that equiv compares with the layout;
# it is replaced only when its content changes
$(REV3_NETLIST): $(REV3_SRC)/design.json $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl
	rm -rf $(REV3_SYNTH_DIR)/run
	mkdir -p $(REV3_SYNTH_DIR)/run
	$(SYNTHESIS) $(REV3_SYNTH_DIR)/run constraints/func.sdc $(REV3_RTL_FILES) > $(REV3_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(REV3_SYNTH_DIR)/synth.log; false)
	cat $(REV3_SYNTH_DIR)/run/summary.txt
	if cmp -s $(REV3_SYNTH_DIR)/run/taranto_ocm.v $@; then echo "$@ unchanged"; else \
		rm -rf $(REV3_SYNTH_DIR)/stages && cp -r $(REV3_SYNTH_DIR)/run/. $(REV3_SYNTH_DIR)/; fi

# sign-off's function checks of the thrice-patched copy, in a folder of their own
rev3-bench: $(REV3_SRC)/design.json
	signoff run $(REV3_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_rev3_bench

include rev3/mutants.mk

# Revision 3 starts from revision 2's final database, named here by its folder, since revision 3's own checks
# run revision 2's with REV2_DIR on revision 3's folder.
REV3_START = build/rev2/flow/final/taranto_ocm

.PHONY: rev3-change rev3-final rev3-gds rev3-signoff

rev3-change: $(REV3_FLOW)/r1_change.odb
rev3-final: $(REV3_FINAL)/taranto_ocm.def
rev3-gds: $(REV3_FINAL)/taranto_ocm.gds

# the change as pin connections, with the clear inputs of the two valid bits found by their function in
# revision 2's netlist; the chains are revision 2's
$(REV3_FLOW)/r1_change.tsv: $(REV3_START).def $(BASE_FINAL)/taranto_ocm.def build/rev2/flow/r1_change.tsv \
		scripts/rev3_change.py scripts/rev2_change.py scripts/liberty_cells.py
	mkdir -p $(REV3_FLOW)
	python3 scripts/rev3_change.py --netlist $(REV3_START).v --def $(REV3_START).def --liberty $(CELL_LIBERTY) \
		--base-netlist $(BASE_FINAL)/taranto_ocm.v --rev2-changes build/rev2/flow/r1_change.tsv --changes $@
	cp build/rev2/flow/6_scan_chains.tsv $(REV3_FLOW)/6_scan_chains.tsv

$(REV3_FLOW)/6_scan_chains.tsv: $(REV3_FLOW)/r1_change.tsv ;

$(REV3_FLOW)/r1_change.odb: $(REV3_FLOW)/r1_change.tsv $(REV3_START).odb $(REV3_START).def $(REV2_SCRIPTS) $(BACK_END)
	$(call metal_change,$(REV3_START),$(REV3_FLOW))

$(REV3_FINAL)/taranto_ocm.def: $(REV3_FLOW)/r1_change.odb flow/final.tcl flow/extraction.tcl $(BACK_END)
	$(call metal_final,$(REV3_FLOW))

$(REV3_FINAL)/taranto_ocm.odb $(REV3_FINAL)/taranto_ocm.v: $(REV3_FINAL)/taranto_ocm.def ;

$(REV3_FINAL)/taranto_ocm.gds: $(REV3_FINAL)/taranto_ocm.def flow/stream_gds.py flow/fill_gds.py flow/settings.tcl
	$(call stream_gds,$(REV3_FINAL),$(REV3_FLOW))

# The masks that differ from revision 2's and from the base's, by revision 2's list; the list against the base
# comes first, since sign-off compares DEFs, which hold no fill.
.PHONY: rev3-mask-list

rev3-mask-list: $(REV3_FINAL)/taranto_ocm.gds
	$(MAKE) --no-print-directory rev2-mask-list $(REV3_AS_REV2)
	$(MAKE) --no-print-directory rev2-mask-list $(REV3_AS_REV2) MASK_BASE_GDS=$(REV3_START).gds MASK_DIR=$(REV3_DIR)/masks_rev2

rev3-signoff: $(REV3_FINAL)/taranto_ocm.gds $(REV3_SRC)/design.json $(REV3_NETLIST) rev3-mask-list
	signoff run $(REV3_CONFIG)

include rev3/checks.mk
