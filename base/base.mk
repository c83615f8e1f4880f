# Tape-out base: decap and spare cells in the free sites of revision 1's final database, no cell moved

BASE_DIR = build/base
BASE_FLOW = $(BASE_DIR)/flow
BASE_FINAL = $(BASE_FLOW)/final
BASE_CONFIG = signoff/taranto_ocm_base.toml
BASE_SCRIPTS = flow/base_settings.tcl flow/base_cells.tcl flow/base_route.tcl flow/eco_finish.tcl flow/base_finish.tcl \
	flow/def_views.tcl scripts/eco_splice_routes.py

.PHONY: base-cells base-final base-gds base-signoff

base-cells: $(BASE_FLOW)/b1_cells.odb
base-final: $(BASE_FINAL)/taranto_ocm.def
base-gds: $(BASE_FINAL)/taranto_ocm.gds

# capacitance of the kit's decap cells at each corner, from their cell netlists and MOS models
$(BASE_DIR)/decap_capacitance.tsv: scripts/decap_capacitance.py
	mkdir -p $(BASE_DIR)
	python3 scripts/decap_capacitance.py --output $@

# island centres from the units' cells of revision 1
$(BASE_FLOW)/islands.tsv: $(ECO_FINAL)/taranto_ocm.def scripts/spare_islands.py flow/unit_picture.py flow/base_settings.tcl
	mkdir -p $(BASE_FLOW)
	$(PYTHON_KLAYOUT) scripts/spare_islands.py --def $(ECO_FINAL)/taranto_ocm.def --lef $(UNIT_PICTURE_LEFS) \
		--islands $$(awk '$$1 == "set" && $$2 == "spare_islands" { print $$3 }' flow/base_settings.tcl) --output $@

# spares, ties, the moved clock leaf and decap, placed by the site rule with every cell of revision 1 locked;
# the nets that they need are routed in a session of their own with every other net held, and spliced back
$(BASE_FLOW)/b1_cells.odb: $(BASE_FLOW)/islands.tsv $(ECO_FINAL)/taranto_ocm.odb $(BASE_SCRIPTS) $(BACK_END)
	BASE_START=$(ECO_FINAL)/taranto_ocm BASE_ISLANDS=$< BASE_OUTPUT=$(BASE_FLOW)/b1_cells \
		$(LAYOUT) flow/base_cells.tcl > $(BASE_FLOW)/b1_cells.log 2>&1 || (tail -20 $(BASE_FLOW)/b1_cells.log; false)
	grep "^spares:\|^decap:\|^leaf \|^nets to route" $(BASE_FLOW)/b1_cells.log
	ROUTE_INPUT=$(BASE_FLOW)/b1_cells $(LAYOUT) flow/base_route.tcl > $(BASE_FLOW)/b1_cells_route.log 2>&1 \
		|| (tail -20 $(BASE_FLOW)/b1_cells_route.log; false)
	grep "^held nets\|violations = " $(BASE_FLOW)/b1_cells_route.log | tail -3
	python3 scripts/eco_splice_routes.py --placed $(BASE_FLOW)/b1_cells_placed.def --routed $(BASE_FLOW)/b1_cells_routed.def \
		--nets $(BASE_FLOW)/b1_cells_nets.txt --movable $(BASE_FLOW)/b1_cells_movable.txt --out $(BASE_FLOW)/b1_cells_spliced.def
	ROUTE_INPUT=$(BASE_FLOW)/b1_cells $(LAYOUT) flow/base_finish.tcl > $(BASE_FLOW)/b1_cells_finish.log 2>&1 \
		|| (tail -20 $(BASE_FLOW)/b1_cells_finish.log; false)
	grep "ANT-0002\|violations\|^dont_touch" $(BASE_FLOW)/b1_cells_finish.log

# the frozen final stage, which reads its database under the name of the last round of release 1.3
$(BASE_FINAL)/taranto_ocm.def: $(BASE_FLOW)/b1_cells.odb flow/final.tcl flow/extraction.tcl $(BACK_END)
	cp $< $(BASE_FLOW)/11_eco_3.odb
	FLOW_BUILD=$(BASE_FLOW) $(LAYOUT) flow/final.tcl > $(BASE_FLOW)/11_final.log 2>&1 || (tail -20 $(BASE_FLOW)/11_final.log; false)
	head -4 $(BASE_FLOW)/11_final_timing.txt

$(BASE_FINAL)/taranto_ocm.odb $(BASE_FINAL)/taranto_ocm.v: $(BASE_FINAL)/taranto_ocm.def ;

$(BASE_FINAL)/taranto_ocm.gds: $(BASE_FINAL)/taranto_ocm.def flow/stream_gds.py flow/fill_gds.py flow/settings.tcl
	$(call stream_gds,$(BASE_FINAL),$(BASE_FLOW))

base-signoff: $(BASE_FINAL)/taranto_ocm.gds $(ECO_SRC)/design.json $(ECO_NETLIST)
	signoff run $(BASE_CONFIG)

# the decap and spare cells over the cells of revision 1, drawn anew each time
BASE_PICTURE = doc/images/base_cells.png

.PHONY: base-picture

base-picture: flow/base_picture.py flow/unit_picture.py
	mkdir -p $(dir $(BASE_PICTURE))
	$(PYTHON_KLAYOUT) flow/base_picture.py --start $(ECO_FINAL)/taranto_ocm.def --final $(BASE_FINAL)/taranto_ocm.def \
		--lef $(UNIT_PICTURE_LEFS) --keepout $$(awk '$$1 == "set" && $$2 == "keepout_side" { print $$3 }' flow/settings.tcl) \
		--output $(BASE_PICTURE)
	test $$(stat -c %s $(BASE_PICTURE)) -lt 300000

include base/report.mk
include base/checks.mk
