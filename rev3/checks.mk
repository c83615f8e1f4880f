# Own checks of revision 3. It changes combinational spares alone and keeps revision 2's chains, so revision 2's
# own checks run on revision 3's folders, with the spares that both revisions use. Sign-off's run of revision 3
# (rev3-signoff) must come first.

REV3_SIGNOFF ?= build/signoff/taranto_ocm_rev3
REV3_CHANGES = build/rev2/flow/r1_change.tsv $(REV3_FLOW)/r1_change.tsv
REV3_AS_REV2 = REV2_DIR=$(REV3_DIR) REV2_CONFIG=$(REV3_CONFIG) REV2_SIGNOFF=$(REV3_SIGNOFF) \
	REV2_PATCHES="$(REV2_PATCHES) $(REV3_PATCHES)" REV2_USED_CHANGES="$(REV3_CHANGES)" \
	REV2_UNIT_PICTURE=$(REV3_DIR)/checks/images/layout_rev3.png

# the spares of both revisions, reported as a change of the base
REV3_REPORT_CHANGE = $(REV3_DIR)/checks/changes.tsv

.PHONY: rev3-checks rev3-report rev3-report-bad rev3-paths rev3-paths-bad rev3-picture rev3-change-bad

# The case of the base, where revision 2's flop still stands behind its island's gate, stays with revision 2.
rev3-checks:
	$(MAKE) --no-print-directory $(REV2_CHECK_TARGETS) $(REV3_AS_REV2)

rev3-report rev3-report-bad: $(BASE_DIR)/decap_capacitance.tsv
	mkdir -p $(dir $(REV3_REPORT_CHANGE))
	cat $(REV3_CHANGES) > $(REV3_REPORT_CHANGE)
	$(MAKE) --no-print-directory $(subst rev3,rev2,$@) $(REV3_AS_REV2) REV2_REPORT_CHANGE=$(REV3_REPORT_CHANGE)

# slack, slew and wires of each changed net, on revision 2 and on revision 3
REV3_PATHS_VARS = $(REV3_AS_REV2) REV2_PATHS_START=build/rev2/flow/final REV2_NEW_NETS=^rev3_

rev3-paths rev3-paths-bad:
	$(MAKE) --no-print-directory $(subst rev3,rev2,$@) $(REV3_PATHS_VARS)

# the nets that revision 3 routes, over the cells of revision 2, drawn anew each time
rev3-picture:
	$(MAKE) --no-print-directory rev2-picture $(REV3_AS_REV2) REV2_PICTURE=doc/images/rev3_nets.png \
		REV2_PICTURE_START=build/rev2/flow/final

# the change's own simulation must fail when slot 0's hold-off ignores result_slot
REV3_CHANGE_BAD = $(REV3_DIR)/checks/change_bad

rev3-change-bad: $(REV3_START).def scripts/rev3_change.py
	mkdir -p $(REV3_CHANGE_BAD)
	! python3 scripts/rev3_change.py --netlist $(REV3_START).v --def $(REV3_START).def --liberty $(CELL_LIBERTY) \
		--base-netlist $(BASE_FINAL)/taranto_ocm.v --rev2-changes build/rev2/flow/r1_change.tsv \
		--changes $(REV3_CHANGE_BAD)/r1_change.tsv --fault > $(REV3_CHANGE_BAD)/change.log 2>&1
	cat $(REV3_CHANGE_BAD)/change.log
	grep -q "^FAIL: the change does not give revision 3's next state of result0_pos\[31\]" $(REV3_CHANGE_BAD)/change.log
