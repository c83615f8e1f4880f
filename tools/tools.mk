# tool commands for the main Makefile

THREADS ?= 6

# synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages: one Tcl script each, run from the project root
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# The strict form stops on an SDC name that matches nothing and on anything else that is dropped or guessed.
# The kit's pad and bond pad LEFs end without END LIBRARY (ODB-9700), and the bond pad's one pin has no
# direction (ODB-9709, taken for an input, which a pad that only carries the pad cell's net may be); both
# are harmless. Placing the bond pads makes terminals for the supply nets (PAD-0033), which the floorplan
# removes again.
LAYOUT_STRICT = laypnr -no_splash --no-guess --allow ODB-9700,ODB-9709,PAD-0033 -threads $(THREADS) -exit

# The global router's last full route must end with no overflow in its congestion table, and no later
# incremental route may report any (GRT-9010). A few gcell edges over the layers' adjusted capacity pass
# when the router reports free tracks on every one of them, since the adjustment is only the reserve kept
# for the detailed router.
ROUTE_OVERFLOW = awk '/GRT-9010/ { warned = NR; free = /all have free tracks/ } \
	/^Total / { table = NR; overflow = $$NF; reserve_only = free; free = 0 } \
	END { exit !(table && (overflow == 0 || (reserve_only && overflow <= 10)) && (warned < table || free)) }'

# A check script (CHECK_SCRIPT) runs under the strict rules through the hook, and judges the timer's findings
# itself (STA-9764 is one of them).
LAYOUT_CHECK = laypnr -no_splash --no-guess --allow ODB-9700,STA-9764 -threads $(THREADS) -exit tools/check_hook.tcl

# equivalence: reference from the RTL, then the checker on a job file
REFERENCE = gatesyn ref --top taranto_ocm
EQUIVALENCE = eqcheck

# The checker takes a pad cell for a box, so the scan_en constant would not reach the scan enables behind the
# scan_en pad. Both designs read the pads as the buffers that they are in logic instead.
EQUIV_PADS = tools/pad_logic.lib

# event simulation of the project's own benches
SIMULATE = poppy sim --threads 2 --build-threads 3

# the same simulation from a random start state of the chip's registers: $(call RANDOM_START,SEED)
RANDOM_START = --seed $(1) --two-state=random:$(1) --two-state-module taranto_ocm

# netlist update of the functional ECO, sourced by the ECO's layout script
ECO_HOOK = tools/netlist_update.tcl
