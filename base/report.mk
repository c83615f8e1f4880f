# Report of the spare islands and the decap of the tape-out base. The layout files are taken as they were
# built, so the report never starts a layout stage. Sign-off's run of the base must come first for the power
# of each instance.

BASE_SIGNOFF = build/signoff/taranto_ocm_base
BASE_REPORT = $(BASE_DIR)/checks/report
BASE_REPORT_BAD = $(BASE_DIR)/checks/report_bad
BASE_REPORT_LAYOUT = $(BASE_FINAL)/taranto_ocm.def $(ECO_FINAL)/taranto_ocm.def $(BASE_FLOW)/islands.tsv \
	$(BASE_FLOW)/b1_cells_islands.txt
BASE_REPORT_INPUTS = $(BASE_REPORT_LAYOUT) $(BASE_DIR)/decap_capacitance.tsv scripts/base_report.py \
	scripts/spare_islands.py flow/unit_picture.py flow/settings.tcl flow/base_settings.tcl
BASE_REPORT_OLD = --no-print-directory $(addprefix -o ,$(BASE_REPORT_LAYOUT))

# $(call base_report,DEF,REPORT)
base_report = $(PYTHON_KLAYOUT) scripts/base_report.py --def $(1) --start $(ECO_FINAL)/taranto_ocm.def \
	--lef $(UNIT_PICTURE_LEFS) --islands $(BASE_FLOW)/islands.tsv --listing $(BASE_FLOW)/b1_cells_islands.txt \
	--capacitance $(BASE_DIR)/decap_capacitance.tsv --power $(BASE_SIGNOFF)/power/instances.tsv --output $(2)

.PHONY: base-report base-report-bad base-report-run base-report-bad-run

base-report:
	$(MAKE) $(BASE_REPORT_OLD) base-report-run

base-report-bad:
	$(MAKE) $(BASE_REPORT_OLD) base-report-bad-run

base-report-run: $(BASE_REPORT_INPUTS)
	mkdir -p $(BASE_REPORT)
	$(call base_report,$(BASE_FINAL)/taranto_ocm.def,$(BASE_REPORT)/base_report.txt)

# Each copy must fail on its own fault: a spare input taken off its tie net, and a decap moved into the
# kept-out corner.
base-report-bad-run: $(BASE_REPORT_INPUTS) tests/cases/base_report_bad.py
	mkdir -p $(BASE_REPORT_BAD)
	python3 tests/cases/base_report_bad.py --def $(BASE_FINAL)/taranto_ocm.def \
		--float spare_00_inv_0 A $(BASE_REPORT_BAD)/floating_input.def --move decap_0 $(BASE_REPORT_BAD)/kept_out_decap.def
	! $(call base_report,$(BASE_REPORT_BAD)/floating_input.def,$(BASE_REPORT_BAD)/floating_input.txt) \
		> $(BASE_REPORT_BAD)/floating_input.log 2>&1
	grep -x "FAIL base report: inputs: spare_00_inv_0 A is not connected" $(BASE_REPORT_BAD)/floating_input.log
	! $(call base_report,$(BASE_REPORT_BAD)/kept_out_decap.def,$(BASE_REPORT_BAD)/kept_out_decap.txt) \
		> $(BASE_REPORT_BAD)/kept_out_decap.log 2>&1
	grep -x "FAIL base report: placement: decap_0 lies in the kept-out corner" $(BASE_REPORT_BAD)/kept_out_decap.log
