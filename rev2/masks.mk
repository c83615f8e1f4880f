# the masks that differ between the base and revision 2
# A metal-only revision may differ from the base on Metal1 to Metal5 and Via1 to Via4 alone. The list XORs the
# two GDS files layer by layer and fails if any other mask layer differs.

MASK_BASE_GDS ?= $(BASE_FINAL)/taranto_ocm.gds
MASK_NEW_GDS ?= $(REV2_FINAL)/taranto_ocm.gds
MASK_DIR = $(REV2_DIR)/masks

# the bad case: one cell of the base moved by one site
MASK_BAD_DIR = $(MASK_DIR)/bad
MASK_BAD_CELL = sg13g2_nand2_1
MASK_BAD_SHIFT = 0.48

.PHONY: rev2-mask-list rev2-mask-list-bad

rev2-mask-list: $(MASK_BASE_GDS) $(MASK_NEW_GDS) scripts/mask_list.py
	mkdir -p $(MASK_DIR)
	rm -f $(MASK_DIR)/mask_list.tsv $(MASK_DIR)/mask_list.txt
	$(PYTHON_KLAYOUT) scripts/mask_list.py --base $(MASK_BASE_GDS) --new $(MASK_NEW_GDS) \
		--tsv $(MASK_DIR)/mask_list.tsv --report $(MASK_DIR)/mask_list.txt > $(MASK_DIR)/mask_list.log 2>&1 \
		|| (cat $(MASK_DIR)/mask_list.log; false)
	cat $(MASK_DIR)/mask_list.txt

rev2-mask-list-bad: $(MASK_BASE_GDS) scripts/mask_list.py
	mkdir -p $(MASK_BAD_DIR)
	rm -f $(MASK_BAD_DIR)/mask_list.tsv $(MASK_BAD_DIR)/mask_list.txt
	! $(PYTHON_KLAYOUT) scripts/mask_list.py --base $(MASK_BASE_GDS) --new $(MASK_BASE_GDS) \
		--move $(MASK_BAD_CELL) $(MASK_BAD_SHIFT) --save-new $(MASK_BAD_DIR)/taranto_ocm_moved.gds \
		--tsv $(MASK_BAD_DIR)/mask_list.tsv --report $(MASK_BAD_DIR)/mask_list.txt > $(MASK_BAD_DIR)/mask_list.log 2>&1
	cat $(MASK_BAD_DIR)/mask_list.txt
	grep -q "^FAIL: base layers differ: .*Activ.drawing" $(MASK_BAD_DIR)/mask_list.txt
