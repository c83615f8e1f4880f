# Own checks of revision 2. A sign-off run of revision 2 (rev2-signoff) must come first for the drop, the views
# and the clock report.

REV2_CHECKS = $(REV2_DIR)/checks
REV2_SIGNOFF ?= build/signoff/taranto_ocm_rev2
REV2_DEF = $(REV2_FINAL)/taranto_ocm.def
REV2_DATABASE = $(REV2_FINAL)/taranto_ocm.odb
REV2_ROUTED = $(REV2_FINAL)/taranto_ocm.v
REV2_CHANGE = $(REV2_FLOW)/r1_change.tsv
REV2_CHAINS = $(REV2_FLOW)/6_scan_chains.tsv
REV2_CONSTRAINTS = $(REV2_CHECKS)/constraints

# The scan checks take the spares named in the file that USED_SPARES gives as ordinary cells, so the used spare
# flop stands on its chain and every other spare flop must still be off the chains. The list is the spares that
# the change connects.
REV2_USED_SPARES = $(REV2_CHECKS)/used_spares.txt
REV2_USED_CHANGES ?= $(REV2_CHANGE)

# stage files taken as old, and the routed netlist by its whole path, as for the base
REV2_CHECKED_NETLIST = $(abspath $(REV2_ROUTED))
REV2_KEPT = $(BASE_KEPT) $(REV2_CHECKED_NETLIST) $(addprefix $(REV2_FINAL)/taranto_ocm.,def odb v gds) \
	$(REV2_FLOW)/r1_change.odb $(REV2_CHANGE) $(REV2_CHAINS) $(REV2_CONSTRAINTS)/4_global_place.odb
REV2_OLD = --no-print-directory $(addprefix -o ,$(REV2_KEPT))

REV2_SCAN_VARS = SCAN_NETLIST=$(REV2_ROUTED) SCAN_CHAINS=$(REV2_CHAINS) SCAN_RTL=$(REV2_SRC)/rtl \
	USED_SPARES=$(REV2_USED_SPARES)
REV2_CHECK_VARS = CHECK_DIR=$(REV2_CHECKS) RTL_FILES="$(REV2_RTL_FILES)" NETLIST=$(REV2_CHECKED_NETLIST) \
	FAULT_RTL=$(REV2_SRC)/rtl SIZE_SUMMARY=$(REV2_SYNTH_DIR)/summary.txt SIZE_PLACED=$(REV2_DEF) \
	TM2_LAYOUT=$(REV2_FINAL)/taranto_ocm.gds IR_DATABASE=$(REV2_DATABASE) FINAL_DEF=$(REV2_DATABASE) \
	SIGNOFF_IR=$(REV2_SIGNOFF)/ir FOUR_STATE_BENCH=$(REV2_SRC)/tests/four_state_tb.sv $(REV2_SCAN_VARS)
REV2_REPLAY_VARS = REPLAY_RTL=$(REV2_SRC)/rtl REPLAY_DIR=$(REV2_CHECKS)/replay REPLAY_NETLIST=$(REV2_ROUTED)

# the first used spare flop of the list
rev2_used_flop = $$(grep -m 1 _flop_ $(REV2_USED_SPARES))

.PHONY: rev2-checks rev2-used-spares rev2-signoff-match rev2-own-checks rev2-chain-lengths rev2-spares-bad \
	rev2-used-spares-bad rev2-replay-latency rev2-bus-plan rev2-check-chains rev2-check-floorplan \
	rev2-check-constraints rev2-pads rev2-io-supply rev2-views rev2-clock-report rev2-clock-report-bad \
	rev2-clock-report-base rev2-unit-picture

# every check but the base's case of the used flop's clock, which revision 3's checks leave to revision 2
REV2_CHECK_TARGETS = rev2-signoff-match rev2-own-checks rev2-spares-bad rev2-used-spares-bad \
	rev2-replay-latency rev2-bus-plan rev2-check-chains rev2-check-floorplan rev2-check-constraints rev2-pads \
	rev2-io-supply rev2-views rev2-clock-report rev2-clock-report-bad rev2-unit-picture

rev2-checks: $(REV2_CHECK_TARGETS) rev2-clock-report-base

rev2-used-spares:
	for change in $(REV2_USED_CHANGES); do \
		test -f $$change || { echo "FAIL rev2 checks: no change listing $$change"; exit 1; }; done
	mkdir -p $(REV2_CHECKS)
	awk -F'\t' '$$1 == "connect" { split($$2, pin, " "); if (pin[1] ~ /^spare_[0-9]+_/) print pin[1] }' $(REV2_USED_CHANGES) \
		| sort -u > $(REV2_USED_SPARES)
	test -s $(REV2_USED_SPARES) || { echo "FAIL rev2 checks: $(REV2_USED_CHANGES) connect no spare"; exit 1; }
	@echo "used spares: $$(tr '\n' ' ' < $(REV2_USED_SPARES))"

rev2-signoff-match:
	$(call signoff_made_on,$(REV2_SIGNOFF),$(REV2_DEF))
	@echo "sign-off run $(REV2_SIGNOFF) was made on $(REV2_DEF)"

rev2-own-checks: rev2-used-spares
	test -n "$(REV2_RTL_FILES)" || { echo "FAIL rev2 checks: no patched sources in $(REV2_SRC)"; exit 1; }
	$(MAKE) $(REV2_OLD) checks $(REV2_CHECK_VARS)
	$(MAKE) --no-print-directory rev2-chain-lengths

# The chains of revision 2 must be the base's with the used spare flops put in, and the flush test that the own
# checks write must shift each chain by its new length, less a falling-edge flop at its tail. A copy of the flush
# test with the base's length for the chain of the used flop must fail.
REV2_STIL = $(REV2_CHECKS)/scan_stil/taranto_ocm_flush.stil
REV2_LENGTHS = $(REV2_CHECKS)/chain_lengths

# $(call rev2_chain_lengths,STIL)
rev2_chain_lengths = (status=0; \
	for chain in 0 1 2 3; do \
		base=$$(awk -F'\t' -v chain=$$chain 'NR > 1 && $$1 == chain' $(ECO_CHAINS) | wc -l); \
		flops=$$(awk -F'\t' -v chain=$$chain 'NR > 1 && $$1 == chain' $(REV2_CHAINS) | wc -l); \
		shift=$$(awk -F'\t' -v chain=$$chain 'NR > 1 && $$1 == chain && $$4 != "fall"' $(REV2_CHAINS) | wc -l); \
		used=$$(awk -F'\t' -v chain=$$chain 'NR == FNR { used[$$1]; next } $$1 == chain && $$3 in used' \
			$(REV2_USED_SPARES) $(REV2_CHAINS) | wc -l); \
		length=$$(sed -n "/ScanChain \"chain$$chain\"/,/}/ s/^ *ScanLength \([0-9]*\);/\1/p" $(1)); \
		echo "chain $$chain: $$flops flops, $$base of the base and $$used used spare flops, $$shift shift cycles," \
			"ScanLength $${length:-none}"; \
		if [ $$flops -ne $$((base + used)) ]; then \
			echo "FAIL rev2 chain lengths: chain $$chain has $$flops flops, not $$((base + used))"; status=1; fi; \
		if [ "$$length" != $$shift ]; then \
			echo "FAIL rev2 chain lengths: chain $$chain has ScanLength $${length:-none} in $(1), not $$shift"; status=1; fi; \
	done; exit $$status)

rev2-chain-lengths: rev2-used-spares
	test -f $(REV2_STIL) || { echo "FAIL rev2 chain lengths: no flush test $(REV2_STIL)"; exit 1; }
	rm -rf $(REV2_LENGTHS)
	mkdir -p $(REV2_LENGTHS)
	awk -F'\t' 'NR > 1 { print $$1, $$3 }' $(ECO_CHAINS) > $(REV2_LENGTHS)/base_order.txt
	awk -F'\t' 'NR == FNR { used[$$1]; next } FNR > 1 && !($$3 in used) { print $$1, $$3 }' $(REV2_USED_SPARES) \
		$(REV2_CHAINS) > $(REV2_LENGTHS)/rev2_order.txt
	cmp $(REV2_LENGTHS)/base_order.txt $(REV2_LENGTHS)/rev2_order.txt \
		|| { echo "FAIL rev2 chain lengths: without the used spare flops the chains differ from the base's"; false; }
	$(call rev2_chain_lengths,$(REV2_STIL))
	flop=$(rev2_used_flop) && chain=$$(awk -F'\t' -v flop=$$flop '$$3 == flop { print $$1 }' $(REV2_CHAINS)) && \
		base=$$(awk -F'\t' -v chain=$$chain 'NR > 1 && $$1 == chain && $$4 != "fall"' $(ECO_CHAINS) | wc -l) && \
		sed "/ScanChain \"chain$$chain\"/,/}/ s/ScanLength [0-9]*;/ScanLength $$base;/" $(REV2_STIL) > $(REV2_LENGTHS)/base_length.stil
	! $(call rev2_chain_lengths,$(REV2_LENGTHS)/base_length.stil) > $(REV2_LENGTHS)/base_length.log
	grep "^FAIL" $(REV2_LENGTHS)/base_length.log
	test $$(grep -c "^FAIL rev2 chain lengths: chain [0-9] has ScanLength" $(REV2_LENGTHS)/base_length.log) -eq 1

# the base's spare faults, with the used spares listed
rev2-spares-bad: rev2-used-spares
	$(MAKE) $(REV2_OLD) base-spares-bad BASE_NETLIST=$(REV2_ROUTED) ECO_CHAINS=$(REV2_CHAINS) BASE_DEF=$(REV2_DEF) \
		BASE_SPARES_BAD=$(REV2_CHECKS)/spares_bad SCAN_RTL=$(REV2_SRC)/rtl USED_SPARES=$(REV2_USED_SPARES)

# the used spare flop left off the list, and a tie cell put on it
REV2_UNLISTED = $(REV2_CHECKS)/unlisted_flop

rev2-used-spares-bad: rev2-used-spares scripts/scan_chains.py scripts/capture_patterns.py scripts/scan_handoff.py \
		scripts/used_spares.py flow/check_chains.tcl flow/check_floorplan.tcl flow/used_spares.tcl
	rm -rf $(REV2_UNLISTED)
	mkdir -p $(REV2_UNLISTED)
	grep -v _flop_ $(REV2_USED_SPARES) > $(REV2_UNLISTED)/used_spares.txt
	! USED_SPARES=$(REV2_UNLISTED)/used_spares.txt python3 scripts/scan_chains.py $(REV2_CHAINS) $(REV2_ROUTED) \
		$(REV2_UNLISTED)/lengths.txt > $(REV2_UNLISTED)/shift.log 2>&1
	cat $(REV2_UNLISTED)/shift.log
	grep -q "^  1 spare flops on a chain, such as $(rev2_used_flop)$$" $(REV2_UNLISTED)/shift.log
	grep -q "^FAIL scan chains: 1 found" $(REV2_UNLISTED)/shift.log
	python3 scripts/liberty_cells.py $(CELL_LIBERTY) $(REV2_UNLISTED)/cells.v tests/models/kit_cells.v $(REV2_ROUTED)
	! USED_SPARES=$(REV2_UNLISTED)/used_spares.txt python3 scripts/capture_patterns.py $(REV2_CHAINS) $(REV2_ROUTED) \
		$(REV2_UNLISTED)/cells.v $(REV2_UNLISTED)/capture --macro-models $(SRAM_MODELS) > $(REV2_UNLISTED)/capture.log 2>&1
	cat $(REV2_UNLISTED)/capture.log
	grep -q "^  1 spare flops on a chain, such as $(rev2_used_flop)$$" $(REV2_UNLISTED)/capture.log
	! USED_SPARES=$(REV2_UNLISTED)/used_spares.txt python3 scripts/scan_handoff.py $(REV2_ROUTED) $(REV2_CHAINS) \
		$(REV2_UNLISTED)/handoff $(SCAN_HANDOFF_OPTIONS) > $(REV2_UNLISTED)/handoff.log 2>&1
	cat $(REV2_UNLISTED)/handoff.log
	grep -q "^  chain [0-3] position [0-9]*: $(rev2_used_flop) is a spare flop$$" $(REV2_UNLISTED)/handoff.log
	! USED_SPARES=$(REV2_UNLISTED)/used_spares.txt CHECK_DEF=$(REV2_DEF) CHECK_CHAINS=$(REV2_CHAINS) \
		$(LAYOUT) flow/check_chains.tcl > $(REV2_UNLISTED)/chains.log 2>&1
	grep "^chains\|^FAIL" $(REV2_UNLISTED)/chains.log
	grep -q "^$(rev2_used_flop) is a spare flop on chain [0-3]$$" $(REV2_UNLISTED)/chains.log
	grep -q "^FAIL chains: 1 found" $(REV2_UNLISTED)/chains.log
	! USED_SPARES=$(REV2_UNLISTED)/used_spares.txt CHECK_DEF=$(REV2_DEF) $(LAYOUT) flow/check_floorplan.tcl \
		> $(REV2_UNLISTED)/floorplan.log 2>&1
	grep -A 2 "^FAIL scan:" $(REV2_UNLISTED)/floorplan.log
	grep -q "^FAIL scan: 1 found" $(REV2_UNLISTED)/floorplan.log
	grep -q "^  spare flop $(rev2_used_flop) has its scan enable not tied low$$" $(REV2_UNLISTED)/floorplan.log
	sed 's/_flop_\(.*\)/_tie_\1/' $(REV2_USED_SPARES) > $(REV2_UNLISTED)/tie_listed.txt
	! USED_SPARES=$(REV2_UNLISTED)/tie_listed.txt python3 scripts/scan_chains.py $(REV2_CHAINS) $(REV2_ROUTED) \
		$(REV2_UNLISTED)/lengths.txt > $(REV2_UNLISTED)/tie_listed.log 2>&1
	cat $(REV2_UNLISTED)/tie_listed.log
	grep -q "^FAIL scan chains: unparsed line in $(REV2_UNLISTED)/tie_listed.txt: spare_[0-9]*_tie_[0-9]*$$" \
		$(REV2_UNLISTED)/tie_listed.log
	@echo "rev2-used-spares-bad: the used spare flop passes only as a used spare"

rev2-replay-latency:
	test -f $(REV2_SRC)/design.json || { echo "FAIL rev2 checks: no patched sources in $(REV2_SRC)"; exit 1; }
	$(MAKE) $(REV2_OLD) replay-latency replay-latency-netlist replay-latency-netlist-bad $(REV2_REPLAY_VARS)

rev2-bus-plan:
	$(MAKE) $(REV2_OLD) bus-plan bus-plan-bad BUS_DIR=$(REV2_CHECKS)/bus BUS_LAYOUT=$(REV2_DEF)

rev2-check-chains: rev2-used-spares
	$(MAKE) $(REV2_OLD) check-chains CHAINS_DEF=$(REV2_DEF) SCAN_CHAINS=$(REV2_CHAINS) \
		CHAINS_LOG=$(REV2_CHECKS)/check_chains.log USED_SPARES=$(REV2_USED_SPARES)
	grep "^used spare flop" $(REV2_CHECKS)/check_chains.log

rev2-check-floorplan: rev2-used-spares
	$(MAKE) $(REV2_OLD) check-floorplan FLOORPLAN_DEF=$(REV2_DEF) USED_SPARES=$(REV2_USED_SPARES)

# the routed database as the global placement, as for the base
rev2-check-constraints:
	mkdir -p $(REV2_CONSTRAINTS)
	ln -sf $(abspath $(REV2_DATABASE)) $(REV2_CONSTRAINTS)/4_global_place.odb
	$(MAKE) $(REV2_OLD) check-constraints check-tests FLOW_DIR=$(REV2_CONSTRAINTS)

# against release 1.3, by the base's comparison
rev2-pads:
	$(MAKE) $(REV2_OLD) base-pads BASE_PADS=$(REV2_CHECKS)/pads BASE_DEF=$(REV2_DEF)

rev2-io-supply:
	$(MAKE) $(REV2_OLD) io-supply io-supply-bad IO_DIR=$(REV2_CHECKS)/io IO_DEF=$(REV2_DEF)

rev2-views: rev2-used-spares
	$(MAKE) $(REV2_OLD) views views-bad VIEWS_DATABASE=$(REV2_DATABASE) VIEWS_DIR=$(REV2_DIR)/views \
		VIEWS_CONFIG=$(REV2_CONFIG) VIEWS_REPORT=$(REV2_SIGNOFF)/report.json VIEWS_BAD_DIR=$(REV2_CHECKS)/views_bad \
		$(REV2_SCAN_VARS)

# Clock report with the spare flops as the new flops, the used one first. It takes its clock from a leaf of the
# settings clock, so it is timed at its own clock pin, and the others at their gates as in the base.
REV2_CLOCKS = $(REV2_CHECKS)/clocks
REV2_CLOCKS_BAD = $(REV2_CHECKS)/clocks_bad

# $(call rev2_clock_flops,FILE)
rev2_clock_flops = { grep _flop_ $(REV2_USED_SPARES); awk '/^COMPONENTS/, /^END COMPONENTS/' $(REV2_DEF) \
	| sed -n 's/^ *- \(spare_[0-9]*_flop_[0-9]*\) .*/\1/p' | grep -v -x -F -f $(REV2_USED_SPARES); } > $(1) && test -s $(1)

# $(call rev2_flop_clocked,REPORT): the used spare flop is timed at its own clock pin, not behind a held gate
rev2_flop_clocked = (grep -q "^$(rev2_used_flop) " $(1) && ! grep -q "^$(rev2_used_flop) .*, at " $(1) \
	|| { echo "FAIL clock report: $(rev2_used_flop) is not timed at its own clock pin in $(1)"; false; })

rev2-clock-report: rev2-used-spares scripts/clock_report.tcl
	$(call signoff_made_on,$(REV2_SIGNOFF),$(REV2_DEF))
	mkdir -p $(REV2_CLOCKS)
	$(call rev2_clock_flops,$(REV2_CLOCKS)/flops.txt)
	limit=$$($(call slew_limit,$(REV2_SIGNOFF))) && \
		$(call base_clock_report,$(REV2_DATABASE),$(REV2_FINAL),$(REV2_SIGNOFF),$(REV2_CLOCKS)/flops.txt,$$limit,$(REV2_CLOCKS)) \
		|| { tail -20 $(REV2_CLOCKS)/clock_report.log; false; }
	cat $(REV2_CLOCKS)/clock_report.txt
	$(call rev2_flop_clocked,$(REV2_CLOCKS)/clock_report.txt)

# the base's two bad cases, and, in the next target, the base's layout, where the used flop is still behind its
# island's gate
rev2-clock-report-bad: rev2-used-spares scripts/clock_report.tcl tests/cases/clock_weak_leaf.tcl
	$(call signoff_made_on,$(REV2_SIGNOFF),$(REV2_DEF))
	mkdir -p $(REV2_CLOCKS_BAD)/weak_leaf $(REV2_CLOCKS_BAD)/tight_limit
	$(call rev2_clock_flops,$(REV2_CLOCKS_BAD)/flops.txt)
	CLOCK_DATABASE=$(REV2_DATABASE) CLOCK_FLOPS=$(REV2_CLOCKS_BAD)/flops.txt CLOCK_WEAK_DATABASE=$(REV2_CLOCKS_BAD)/weak_leaf.odb \
		$(LAYOUT) tests/cases/clock_weak_leaf.tcl > $(REV2_CLOCKS_BAD)/weak_leaf.log 2>&1 \
		|| { tail -20 $(REV2_CLOCKS_BAD)/weak_leaf.log; false; }
	grep "^weak leaf" $(REV2_CLOCKS_BAD)/weak_leaf.log
	limit=$$($(call slew_limit,$(REV2_SIGNOFF))) && weak=$(REV2_CLOCKS_BAD)/weak_leaf && \
		! $(call base_clock_report,$$weak.odb,$(REV2_FINAL),$(REV2_SIGNOFF),$(REV2_CLOCKS_BAD)/flops.txt,$$limit,$$weak)
	grep "^FAIL clock report" $(REV2_CLOCKS_BAD)/weak_leaf/clock_report.log
	leaf=$$(sed -n 's/^weak leaf: \([^ ]*\) .*/\1/p' $(REV2_CLOCKS_BAD)/weak_leaf.log) && \
		grep -q "^  [0-9.]* ps at $$leaf/X$$" $(REV2_CLOCKS_BAD)/weak_leaf/clock_report.txt
	! $(call base_clock_report,$(REV2_DATABASE),$(REV2_FINAL),$(REV2_SIGNOFF),$(REV2_CLOCKS_BAD)/flops.txt,20,$(REV2_CLOCKS_BAD)/tight_limit)
	grep "^FAIL clock report" $(REV2_CLOCKS_BAD)/tight_limit/clock_report.log
	grep -q "^FAIL clock report: [0-9]* clock pins over 20 ps" $(REV2_CLOCKS_BAD)/tight_limit/clock_report.log

rev2-clock-report-base: rev2-used-spares scripts/clock_report.tcl
	$(call signoff_made_on,$(BASE_SIGNOFF),$(BASE_DEF))
	mkdir -p $(REV2_CLOCKS_BAD)/base
	$(call rev2_clock_flops,$(REV2_CLOCKS_BAD)/flops.txt)
	limit=$$($(call slew_limit,$(BASE_SIGNOFF))) && \
		$(call base_clock_report,$(BASE_DATABASE),$(BASE_FINAL),$(BASE_SIGNOFF),$(REV2_CLOCKS_BAD)/flops.txt,$$limit,$(REV2_CLOCKS_BAD)/base) \
		|| { tail -20 $(REV2_CLOCKS_BAD)/base/clock_report.log; false; }
	! $(call rev2_flop_clocked,$(REV2_CLOCKS_BAD)/base/clock_report.txt) > $(REV2_CLOCKS_BAD)/base/flop_clocked.log
	cat $(REV2_CLOCKS_BAD)/base/flop_clocked.log
	grep -q "^FAIL clock report: $(rev2_used_flop) is not timed at its own clock pin" $(REV2_CLOCKS_BAD)/base/flop_clocked.log

# the picture of revision 2's layout, drawn anew each time
REV2_UNIT_PICTURE ?= $(REV2_CHECKS)/images/layout_rev2.png

rev2-unit-picture:
	rm -f $(REV2_UNIT_PICTURE)
	$(MAKE) $(REV2_OLD) unit-picture UNIT_PICTURE=$(REV2_UNIT_PICTURE) UNIT_PICTURE_DEF=$(REV2_DEF)
