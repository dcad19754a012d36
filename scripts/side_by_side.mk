# side-by-side simulation of the units changed since the baseline commit
# each unit of tests/cases/side_by_side/units.toml runs against its baseline module for the list's
# cycles (at least 10,000,000); side-by-side-bad plants the list's one-bit change in a copy of
# each new unit and passes only when the mismatch is reported
# CI runs the list beside the layout flow, so the units share four threads, one unit a thread.
SIDE_BY_SIDE_DIR := $(BUILD)/side_by_side
SIDE_BY_SIDE_UNITS := tests/cases/side_by_side/units.toml
SIDE_BY_SIDE_THREADS ?= 4
SIDE_BY_SIDE = python3 scripts/side_by_side.py --units $(SIDE_BY_SIDE_UNITS) --out $(SIDE_BY_SIDE_DIR) \
	--kit-cells $(SIDE_BY_SIDE_DIR)/kit_cells.sv --threads $(SIDE_BY_SIDE_THREADS)

.PHONY: side-by-side side-by-side-bad

side-by-side:
	@mkdir -p $(SIDE_BY_SIDE_DIR)
	printf '%s\n' "$$ICG_MODEL" > $(SIDE_BY_SIDE_DIR)/kit_cells.sv
	$(SIDE_BY_SIDE) 2>&1 | tee $(SIDE_BY_SIDE_DIR)/side_by_side.log

side-by-side-bad:
	@mkdir -p $(SIDE_BY_SIDE_DIR)
	printf '%s\n' "$$ICG_MODEL" > $(SIDE_BY_SIDE_DIR)/kit_cells.sv
	$(SIDE_BY_SIDE) --bad 2>&1 | tee $(SIDE_BY_SIDE_DIR)/side_by_side_bad.log
