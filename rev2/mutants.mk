# mutated copies of revision 2's RTL, each of which the bench must fail

REV2_MUTANT_DIR = build/rev2_mutants
REV2_MUTANT_RUNS = spi buffer
REV2_MUTANT_JOBS = 2
REV2_MUTANT_FILE = rtl/register_file.sv

# a mutant's file, where it names one of its own
mutant_file = $(or $(REV2_MUTANT_FILE.$(1)),$(REV2_MUTANT_FILE))

# one sed script on the register file each
REV2_MUTANTS = loss_term_dropped loss_alarm_ignored loss_term_needs_alarm_enable loss_term_needs_irq_enable \
	loss_term_early bit5_not_read bit5_not_written bit5_reset_to_1 id_of_revision_1 w1c_clears_lock_lost \
	w1c_beats_loss alarm_kept_in_reset

REV2_MUTANT.loss_term_dropped = s/ || (loss_alarm && irq_status\[3\]);/;/
REV2_MUTANT.loss_alarm_ignored = s/(loss_alarm && irq_status\[3\])/(irq_status[3])/
REV2_MUTANT.loss_term_needs_alarm_enable = s/(loss_alarm && irq_status\[3\])/(alarm_enable \&\& loss_alarm \&\& irq_status[3])/
REV2_MUTANT.loss_term_needs_irq_enable = s/(loss_alarm && irq_status\[3\])/(loss_alarm \&\& irq_status[3] \&\& irq_enable[3])/
REV2_MUTANT.loss_term_early = s/(loss_alarm && irq_status\[3\])/(loss_alarm \&\& (irq_status[3] || lock_lost))/
REV2_MUTANT.bit5_not_read = s/register_value = {26.d0, control};/register_value = control[4:0];/
REV2_MUTANT.bit5_not_written = s/control <= request_data\[5:0\];/control <= {control[5], request_data[4:0]};/
REV2_MUTANT.bit5_reset_to_1 = s/control <= 6.b000011;/control <= 35;/
REV2_MUTANT.id_of_revision_1 = s/0C4D_0102/0C4D_0101/
REV2_MUTANT.w1c_clears_lock_lost = s/end else if (lock_lost_read) begin/end else if (lock_lost_read || irq_clear[3]) begin/
REV2_MUTANT.w1c_beats_loss = s/irq_status <= (irq_status & ~irq_clear) | \({[a-z_, ]*}\);/irq_status <= (irq_status | \1) \& ~irq_clear;/
REV2_MUTANT.alarm_kept_in_reset = s/alarm <= 1.b0;/alarm <= alarm;/

# a change that no test can see, for rev2-mutants-bad
REV2_MUTANT.comment_only = s/register read mux/register read multiplexer/

REV2_COPIES = unmutated $(REV2_MUTANTS)
design_files = $$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] + design["bench"]["files"]))' $(1))

.PHONY: rev2-mutants rev2-mutants-bad

# The unmutated copy must pass every run, and each mutant must fail at least one. The simulator exits 0 on a
# failed bench, so only the last line of each log is judged.
rev2-mutants: $(REV2_SRC)/design.json
	rm -rf $(addprefix $(REV2_MUTANT_DIR)/,$(REV2_COPIES))
	$(MAKE) --no-print-directory -j $(REV2_MUTANT_JOBS) $(addsuffix /verdict,$(addprefix $(REV2_MUTANT_DIR)/,$(REV2_COPIES)))
	@status=0; \
	for copy in $(REV2_COPIES); do \
		failed=$$(grep -v " BENCH PASS$$" $(REV2_MUTANT_DIR)/$$copy/verdict | cut -d" " -f1 | tr "\n" " "); \
		if [ $$copy = unmutated ]; then \
			if [ -n "$$failed" ]; then echo "FAIL rev2 mutants: the unmutated copy fails $$failed"; status=1; \
			else echo "unmutated: passes $(REV2_MUTANT_RUNS)"; fi; \
		elif [ -n "$$failed" ]; then echo "$$copy: caught by $$failed"; \
		else echo "FAIL rev2 mutants: $$copy survived $(REV2_MUTANT_RUNS)"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "rev2 mutants: $(words $(REV2_MUTANTS)) of $(words $(REV2_MUTANTS)) caught"; exit $$status

$(REV2_MUTANT_DIR)/%/verdict:
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(REV2_SRC) $(@D)/src
	sed 's|$(REV2_SRC)/|$(@D)/src/|' $(REV2_SRC)/design.json > $(@D)/src/design.json
	if [ $* != unmutated ]; then \
		test -n '$(REV2_MUTANT.$*)' || { echo "FAIL rev2 mutants: no mutant $*"; exit 1; }; \
		sed -i -e '$(REV2_MUTANT.$*)' $(@D)/src/$(call mutant_file,$*); \
		! cmp -s $(REV2_SRC)/$(call mutant_file,$*) $(@D)/src/$(call mutant_file,$*) \
			|| { echo "FAIL rev2 mutants: $* changes nothing in $(call mutant_file,$*)"; exit 1; }; \
		diff $(REV2_SRC)/$(call mutant_file,$*) $(@D)/src/$(call mutant_file,$*) > $(@D)/mutant.diff || true; \
	fi
	for run in $(REV2_MUTANT_RUNS); do \
		timeout 600 $(SIMULATE) +define+FUNCTIONAL $(SIM_MODELS) $(call design_files,$(@D)/src/design.json) --top ocm_tb \
			+test=$$run > $(@D)/$$run.log 2>&1; \
		echo "$$run $$(tail -1 $(@D)/$$run.log)" >> $(@D)/verdict.part; \
	done
	mv $(@D)/verdict.part $@

# A comment-only change must survive, and so fail the check.
rev2-mutants-bad: $(REV2_SRC)/design.json
	mkdir -p $(REV2_MUTANT_DIR)/bad
	! $(MAKE) --no-print-directory rev2-mutants REV2_MUTANT_DIR=$(REV2_MUTANT_DIR)/bad REV2_MUTANTS=comment_only \
		> $(REV2_MUTANT_DIR)/bad/check.log 2>&1
	grep "^FAIL rev2 mutants" $(REV2_MUTANT_DIR)/bad/check.log
	grep -q "^FAIL rev2 mutants: comment_only survived" $(REV2_MUTANT_DIR)/bad/check.log
