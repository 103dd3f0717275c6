# mask comparison of two finished GDS files (a metal-only release against its base)

MASK_BASE ?=
MASK_NEW ?=
MASK_DIR := $(BUILD)/masks
MASK_THREADS ?= 4
PYTHON_EXE ?= python3
mask_script := $(PYTHON_EXE) scripts/compare_masks.py

.PHONY: mask-compare mask-compare-fault

mask-compare:
	@test -n "$(MASK_BASE)" -a -n "$(MASK_NEW)" || { echo "mask-compare: set MASK_BASE and MASK_NEW"; exit 1; }
	@mkdir -p $(MASK_DIR)
	@$(mask_script) compare $(MASK_BASE) $(MASK_NEW) --threads $(MASK_THREADS) --report $(MASK_DIR)/compare.txt

# The base against a copy with one standard cell moved three sites, which must fail on a front-end layer,
# and against a copy with one Metal2 rectangle added, which must pass with Metal2 as its only difference.
mask-compare-fault:
	@test -n "$(MASK_BASE)" || { echo "mask-compare-fault: set MASK_BASE"; exit 1; }
	@mkdir -p $(MASK_DIR)

	@$(mask_script) fault cell-moved $(MASK_BASE) $(MASK_DIR)/cell_moved.gds
	@if $(mask_script) compare $(MASK_BASE) $(MASK_DIR)/cell_moved.gds --threads $(MASK_THREADS) \
	  --report $(MASK_DIR)/cell_moved.txt > /dev/null; then \
	  echo "mask-compare-fault: a moved standard cell passed"; exit 1; fi
	@grep -q "^FAIL: front-end layers differ" $(MASK_DIR)/cell_moved.txt || \
	  { tail -3 $(MASK_DIR)/cell_moved.txt; echo "mask-compare-fault: the moved cell failed for another reason"; exit 1; }
	@grep "^differing\|^time\|^FAIL" $(MASK_DIR)/cell_moved.txt

	@$(mask_script) fault metal2-added $(MASK_BASE) $(MASK_DIR)/metal2_added.gds
	@$(mask_script) compare $(MASK_BASE) $(MASK_DIR)/metal2_added.gds --threads $(MASK_THREADS) \
	  --report $(MASK_DIR)/metal2_added.txt > /dev/null || \
	  { tail -3 $(MASK_DIR)/metal2_added.txt; echo "mask-compare-fault: an added Metal2 rectangle failed"; exit 1; }
	@grep -q "^differing: Metal2.drawing 10/0$$" $(MASK_DIR)/metal2_added.txt || \
	  { grep "^differing" $(MASK_DIR)/metal2_added.txt; echo "mask-compare-fault: Metal2 is not the only difference"; exit 1; }
	@grep "^Metal2.drawing\|^differing\|^time\|^PASS" $(MASK_DIR)/metal2_added.txt
