# mutated copies of revision 3's RTL, each of which the bench must fail; revision 2's rules run them

REV3_MUTANT_DIR = build/rev3_mutants
REV3_MUTANT_RUNS = spi search_slots

REV3_MUTANTS = clear0_not_suppressed clear1_not_suppressed slot0_qualifier_of_slot1 slot1_qualifier_of_slot0 \
	result_slot_polarity_swapped slot0_qualifier_dropped slot1_qualifier_dropped suppressed_in_write_cycle \
	suppressed_after_last_code_only clear0_beats_write clear1_beats_write id_of_revision_2 overrun_ignores_read

# one sed script each, on the peak detector unless a file is named
REV2_MUTANT.clear0_not_suppressed = s/assign slot0_clear = result0_read & ~slot0_written;/assign slot0_clear = result0_read;/
REV2_MUTANT.clear1_not_suppressed = s/assign slot1_clear = result1_read & ~slot1_written;/assign slot1_clear = result1_read;/
REV2_MUTANT.slot0_qualifier_of_slot1 = s/assign slot0_clear = result0_read & ~slot0_written;/assign slot0_clear = result0_read \& ~slot1_written;/
REV2_MUTANT.slot1_qualifier_of_slot0 = s/assign slot1_clear = result1_read & ~slot1_written;/assign slot1_clear = result1_read \& ~slot0_written;/
REV2_MUTANT.result_slot_polarity_swapped = /assign slot0_written =/s/& result_slot;/\& ~result_slot;/; /assign slot1_written =/s/& ~result_slot;/\& result_slot;/
REV2_MUTANT.slot0_qualifier_dropped = s/assign slot0_written = code_done_pulse & result_slot;/assign slot0_written = code_done_pulse;/
REV2_MUTANT.slot1_qualifier_dropped = s/assign slot1_written = code_done_pulse & ~result_slot;/assign slot1_written = code_done_pulse;/
REV2_MUTANT.suppressed_in_write_cycle = s/assign slot0_written = code_done_pulse & result_slot;/assign slot0_written = write0;/; s/assign slot1_written = code_done_pulse & ~result_slot;/assign slot1_written = write1;/
REV2_MUTANT.suppressed_after_last_code_only = s/assign slot\([01]\)_written = code_done_pulse/assign slot\1_written = search_done_pulse/
REV2_MUTANT.clear0_beats_write = s/end else if (slot0_clear) begin/end if (slot0_clear) begin/
REV2_MUTANT.clear1_beats_write = s/end else if (slot1_clear) begin/end if (slot1_clear) begin/
REV2_MUTANT.id_of_revision_2 = s/0C4D_0103/0C4D_0102/
REV2_MUTANT_FILE.id_of_revision_2 = rtl/register_file.sv
REV2_MUTANT.overrun_ignores_read = s/(write0 & slot0_valid & ~result0_read) | (write1 & slot1_valid & ~result1_read)/(write0 \& slot0_valid) | (write1 \& slot1_valid)/

REV3_MUTANT_VARS = $(REV3_AS_REV2) REV2_MUTANT_DIR=$(REV3_MUTANT_DIR) REV2_MUTANT_RUNS="$(REV3_MUTANT_RUNS)"

.PHONY: rev3-mutants rev3-mutants-bad

rev3-mutants: $(REV3_SRC)/design.json
	$(MAKE) --no-print-directory rev2-mutants $(REV3_MUTANT_VARS) REV2_MUTANTS="$(REV3_MUTANTS)" \
		REV2_MUTANT_FILE=rtl/peak_detector.sv

# revision 2's comment-only change of the register file must survive, and so fail the check
rev3-mutants-bad: $(REV3_SRC)/design.json
	$(MAKE) --no-print-directory rev2-mutants-bad $(REV3_MUTANT_VARS)
