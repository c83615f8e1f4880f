# Report of the spares and decap of revision 2, as a change of the base. Sign-off's run of revision 2 must come
# first for the power of each instance.

REV2_REPORT = $(REV2_DIR)/checks/report
REV2_REPORT_BAD = $(REV2_DIR)/checks/report_bad
REV2_REPORT_CHANGE ?= $(REV2_FLOW)/r1_change.tsv
REV2_REPORT_LAYOUT = $(REV2_FINAL)/taranto_ocm.def $(REV2_REPORT_CHANGE) $(BASE_REPORT_LAYOUT)
REV2_REPORT_OLD = --no-print-directory $(addprefix -o ,$(REV2_REPORT_LAYOUT) $(BASE_DIR)/decap_capacitance.tsv)

# $(call rev2_report,DEF,CHANGE,REPORT)
rev2_report = $(PYTHON_KLAYOUT) scripts/base_report.py --def $(1) --base $(BASE_FINAL)/taranto_ocm.def --change $(2) \
	--start $(ECO_FINAL)/taranto_ocm.def --lef $(UNIT_PICTURE_LEFS) --islands $(BASE_FLOW)/islands.tsv \
	--listing $(BASE_FLOW)/b1_cells_islands.txt --capacitance $(BASE_DIR)/decap_capacitance.tsv \
	--power $(REV2_SIGNOFF)/power/instances.tsv --output $(3)

.PHONY: rev2-report rev2-report-bad rev2-report-run rev2-report-bad-run

rev2-report:
	$(MAKE) $(REV2_REPORT_OLD) rev2-report-run

rev2-report-bad:
	$(MAKE) $(REV2_REPORT_OLD) rev2-report-bad-run

rev2-report-run: $(REV2_REPORT_LAYOUT) $(BASE_REPORT_INPUTS)
	mkdir -p $(REV2_REPORT)
	$(call rev2_report,$(REV2_FINAL)/taranto_ocm.def,$(REV2_REPORT_CHANGE),$(REV2_REPORT)/rev2_report.txt)

# a used spare left off the change's listing, and the base's two faulty layouts
REV2_REPORT_DROPPED = spare_17_xor2_0

rev2-report-bad-run: $(REV2_REPORT_LAYOUT) $(BASE_REPORT_INPUTS) tests/cases/base_report_bad.py
	mkdir -p $(REV2_REPORT_BAD)
	awk -F'\t' -v cell=$(REV2_REPORT_DROPPED) '!($$1 == "connect" && index($$2, cell " ") == 1)' $(REV2_REPORT_CHANGE) \
		> $(REV2_REPORT_BAD)/unlisted_spare.tsv
	! grep -q "$(REV2_REPORT_DROPPED)" $(REV2_REPORT_BAD)/unlisted_spare.tsv
	! $(call rev2_report,$(REV2_FINAL)/taranto_ocm.def,$(REV2_REPORT_BAD)/unlisted_spare.tsv,$(REV2_REPORT_BAD)/unlisted_spare.txt) \
		> $(REV2_REPORT_BAD)/unlisted_spare.log 2>&1
	grep "^FAIL" $(REV2_REPORT_BAD)/unlisted_spare.log
	grep -q -x "FAIL change report: used: $(REV2_REPORT_DROPPED) is connected in the layout (.*), but the change lists it as unused" \
		$(REV2_REPORT_BAD)/unlisted_spare.log
	python3 tests/cases/base_report_bad.py --def $(REV2_FINAL)/taranto_ocm.def --float spare_00_inv_0 A \
		$(REV2_REPORT_BAD)/floating_input.def --move decap_0 $(REV2_REPORT_BAD)/kept_out_decap.def
	! $(call rev2_report,$(REV2_REPORT_BAD)/floating_input.def,$(REV2_REPORT_CHANGE),$(REV2_REPORT_BAD)/floating_input.txt) \
		> $(REV2_REPORT_BAD)/floating_input.log 2>&1
	grep "^FAIL" $(REV2_REPORT_BAD)/floating_input.log
	grep -q -x "FAIL change report: inputs: spare_00_inv_0 A is not connected" $(REV2_REPORT_BAD)/floating_input.log
	! $(call rev2_report,$(REV2_REPORT_BAD)/kept_out_decap.def,$(REV2_REPORT_CHANGE),$(REV2_REPORT_BAD)/kept_out_decap.txt) \
		> $(REV2_REPORT_BAD)/kept_out_decap.log 2>&1
	grep "^FAIL" $(REV2_REPORT_BAD)/kept_out_decap.log
	grep -q -x "FAIL change report: placement: decap_0 lies in the kept-out corner" $(REV2_REPORT_BAD)/kept_out_decap.log
	grep -q -x "FAIL change report: base: decap_0 is sg13g2_decap_[0-9]* at (.*) [NSEWF]*, in the base sg13g2_decap_[0-9]* at (.*) [NSEWF]*" \
		$(REV2_REPORT_BAD)/kept_out_decap.log

# the nets that revision 2 routes, over the cells of the base, drawn anew each time
REV2_PICTURE = doc/images/rev2_nets.png
REV2_PICTURE_START ?= $(BASE_FINAL)

.PHONY: rev2-picture

rev2-picture: flow/rev2_picture.py flow/unit_picture.py
	mkdir -p $(dir $(REV2_PICTURE))
	$(PYTHON_KLAYOUT) flow/rev2_picture.py --base $(REV2_PICTURE_START)/taranto_ocm.def --final $(REV2_FINAL)/taranto_ocm.def \
		--change $(REV2_FLOW)/r1_change.tsv --nets $(REV2_FLOW)/r1_change_nets.txt --lef $(UNIT_PICTURE_LEFS) \
		--output $(REV2_PICTURE)
	test $$(stat -c %s $(REV2_PICTURE)) -lt 300000
