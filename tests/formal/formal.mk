# mutant 17 proof
FORMAL_DIR := $(BUILD)/formal
FORMAL_MODEL := $(FORMAL_DIR)/model
FORMAL_SBY := tests/formal/mutant17.sby
FORMAL_JOBS ?= 4
FORMAL_CHECK = python3 tests/formal/check_runs.py

# every task has its own time limit in the sby file, and this one bounds the whole run
FORMAL_RUN = FORMAL_DIR=$$(realpath $(FORMAL_DIR)) timeout 1800 sby -j $(FORMAL_JOBS) -f

FORMAL_BLOCK_PROPERTIES = start_idle,busy_in_layer,list_in_layer,running_in_layer,stream_running,done_in_layer
FORMAL_MITER_PROPERTIES = done_equal,outputs_equal,state_equal

.PHONY: mutant17-model mutant17-proof mutant17-proof-bad

mutant17-model:
	rm -rf $(FORMAL_MODEL)
	mkdir -p $(FORMAL_MODEL)
	printf '%s\n' "$$ICG_MODEL" > $(FORMAL_MODEL)/kit_cells.sv
	grep -q 'module ICGx1_ASAP7_75t_R' $(FORMAL_MODEL)/kit_cells.sv
	python3 tests/formal/write_models.py --out $(FORMAL_MODEL) --kit $(FORMAL_MODEL)/kit_cells.sv \
	  --macros $(MACRO_MODELS) --rtl $(RTL_FILES)

# the similarity array alone, the block on its result, then the miter on the block's invariant,
# for the RTL synchronizers and for synchronizers that may take an edge of rst_n a cycle late
mutant17-proof: mutant17-model
	rm -rf $(FORMAL_DIR)/proof
	mkdir -p $(FORMAL_DIR)/proof
	$(FORMAL_RUN) --prefix $(FORMAL_DIR)/proof/mutant17 $(FORMAL_SBY) \
	  rtl_similarity rtl_block rtl_miter rtl_cover late_similarity late_block late_miter late_cover \
	  > $(FORMAL_DIR)/proof/sby.log 2>&1 || true
	$(FORMAL_CHECK) --prefix $(FORMAL_DIR)/proof/mutant17 \
	  --pass rtl_similarity:last_edge_busy --pass rtl_block:$(FORMAL_BLOCK_PROPERTIES) --pass rtl_miter:$(FORMAL_MITER_PROPERTIES) \
	  --cover rtl_cover:run_done \
	  --pass late_similarity:last_edge_busy --pass late_block:$(FORMAL_BLOCK_PROPERTIES) --pass late_miter:$(FORMAL_MITER_PROPERTIES) \
	  --cover late_cover:run_done,reset_skew \
	  | tee $(FORMAL_DIR)/proof/summary.txt

# a finished merge that starts again on its list must break the block's invariant and let the
# mutant's core_done differ, each with a trace from reset
mutant17-proof-bad: mutant17-model
	rm -rf $(FORMAL_DIR)/bad
	mkdir -p $(FORMAL_DIR)/bad
	$(FORMAL_RUN) --prefix $(FORMAL_DIR)/bad/mutant17 $(FORMAL_SBY) planted_block planted_miter \
	  > $(FORMAL_DIR)/bad/sby.log 2>&1 || true
	$(FORMAL_CHECK) --prefix $(FORMAL_DIR)/bad/mutant17 \
	  --fail planted_block:done_in_layer,running_in_layer --fail planted_miter:done_equal \
	  | tee $(FORMAL_DIR)/bad/summary.txt
