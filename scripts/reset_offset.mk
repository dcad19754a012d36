# reset offset simulation
# Each first stage of the core's two reset synchronizers may take an edge of rst_n a cycle late, drawn
# per stage and edge from the seed, as a flop that went metastable would.
RESET_OFFSET_DIR := $(BUILD)/reset_offset
RESET_OFFSET_BAD_DIR := $(RESET_OFFSET_DIR)/bad
RESET_OFFSET_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RESET_OFFSET_BAD_SEEDS ?= 1 2 3 4
RESET_OFFSET_RESETS ?= 250
RESET_OFFSET_MODEL ?= 1
RESET_OFFSET_TB_FILES = tb/tmu_tb_pkg.sv tb/tmu_tb_keys.sv tb/tmu_tb_act.sv tb/tmu_tb_gather.sv tb/tmu_tb_ahb.sv \
	$(addprefix tests/reset_offset/,tmu_offset_pkg.sv tmu_first_stage_offset.sv tmu_offset_hold.sv tmu_reset_offset_tb.sv)
RESET_OFFSET_BIND = tests/reset_offset/tmu_offset_bind.sv
RESET_OFFSET_CHECK = python3 tests/reset_offset/check_runs.py

# release 2.0's synchronizer, and the same with the selector's edge valid dropped from its else arm
RESET_OFFSET_RELEASE_2_0 = releases/release_2_0.tar.gz
RESET_OFFSET_SYNC_RTL = $(addprefix $(RESET_OFFSET_BAD_DIR)/reset_sync/,$(RTL_FILES))
RESET_OFFSET_SELECTOR_RTL = $(addprefix $(RESET_OFFSET_BAD_DIR)/selector/,$(RTL_FILES))

# one line of plusargs a seed
reset_offset_lanes = for seed in $(2); do \
	  echo "+seed=$$seed +resets=$(RESET_OFFSET_RESETS) +reset_offset=$(RESET_OFFSET_MODEL) $(3)"; \
	done > $(1)/lanes.txt

.PHONY: reset-offset reset-offset-bad

reset-offset:
	rm -rf $(RESET_OFFSET_DIR)/run
	mkdir -p $(RESET_OFFSET_DIR)
	printf '%s\n' "$$ICG_MODEL" > $(RESET_OFFSET_DIR)/kit_cells.sv
	$(call reset_offset_lanes,$(RESET_OFFSET_DIR),$(RESET_OFFSET_SEEDS))
	status=0; $(call RESET_OFFSET_CMD,$(RESET_OFFSET_DIR),$(RTL_FILES),$(RESET_OFFSET_BIND)) \
	  > $(RESET_OFFSET_DIR)/sim.log 2>&1 || status=$$?; \
	verdict=0; $(RESET_OFFSET_CHECK) --out $(RESET_OFFSET_DIR)/run --lanes $(RESET_OFFSET_DIR)/lanes.txt \
	  > $(RESET_OFFSET_DIR)/summary.txt || verdict=1; \
	cat $(RESET_OFFSET_DIR)/summary.txt; \
	if [ $$status -ne 0 ]; then tail -5 $(RESET_OFFSET_DIR)/sim.log; echo "reset offset: simulator exit $$status" >&2; exit 1; fi; \
	exit $$verdict

# release 2.0's rst_gate, which can be high while rst is low, must fail on the merge lanes and on
# the order of the two resets, and the selector fault on the selector
# The release 2.0 copy gets a higher error limit and runs to its end, so that its summary counts
# every reset with the two apart.
reset-offset-bad:
	rm -rf $(RESET_OFFSET_BAD_DIR)
	mkdir -p $(RESET_OFFSET_BAD_DIR)/reset_sync/rtl $(RESET_OFFSET_BAD_DIR)/selector/rtl
	printf '%s\n' "$$ICG_MODEL" > $(RESET_OFFSET_DIR)/kit_cells.sv
	cp $(RTL_FILES) $(RESET_OFFSET_BAD_DIR)/reset_sync/rtl/
	tar -xzOf $(RESET_OFFSET_RELEASE_2_0) release_2_0/rtl/tmu_reset_sync.sv > $(RESET_OFFSET_BAD_DIR)/reset_sync/rtl/tmu_reset_sync.sv
	grep -q 'tmu_sync u_gate_sync' $(RESET_OFFSET_BAD_DIR)/reset_sync/rtl/tmu_reset_sync.sv
	! cmp -s rtl/tmu_reset_sync.sv $(RESET_OFFSET_BAD_DIR)/reset_sync/rtl/tmu_reset_sync.sv
	cp $(RESET_OFFSET_BAD_DIR)/reset_sync/rtl/*.sv $(RESET_OFFSET_BAD_DIR)/selector/rtl/
	sed -i 's/^    end else if (edge_valid) begin$$/    end else begin/' $(RESET_OFFSET_BAD_DIR)/selector/rtl/tmu_topr.sv
	! cmp -s rtl/tmu_topr.sv $(RESET_OFFSET_BAD_DIR)/selector/rtl/tmu_topr.sv
	$(call reset_offset_lanes,$(RESET_OFFSET_BAD_DIR)/reset_sync,$(RESET_OFFSET_BAD_SEEDS),+error_limit=200)
	$(call reset_offset_lanes,$(RESET_OFFSET_BAD_DIR)/selector,$(firstword $(RESET_OFFSET_BAD_SEEDS)))
	$(call RESET_OFFSET_CMD,$(RESET_OFFSET_BAD_DIR)/reset_sync,$(RESET_OFFSET_SYNC_RTL),$(RESET_OFFSET_BIND)) \
	  > $(RESET_OFFSET_BAD_DIR)/reset_sync/sim.log 2>&1 || true
	$(call RESET_OFFSET_CMD,$(RESET_OFFSET_BAD_DIR)/selector,$(RESET_OFFSET_SELECTOR_RTL),$(RESET_OFFSET_BIND)) \
	  > $(RESET_OFFSET_BAD_DIR)/selector/sim.log 2>&1 || true
	status=0; \
	$(RESET_OFFSET_CHECK) --out $(RESET_OFFSET_BAD_DIR)/reset_sync/run --lanes $(RESET_OFFSET_BAD_DIR)/reset_sync/lanes.txt \
	  --expect "merge lanes" --expect "rst_gate high with rst low" --expect "reset order" \
	  --label "release 2.0 reset synchronizer" || status=1; \
	$(RESET_OFFSET_CHECK) --out $(RESET_OFFSET_BAD_DIR)/selector/run --lanes $(RESET_OFFSET_BAD_DIR)/selector/lanes.txt \
	  --expect "top-r selector" --allow "merge lanes" --allow "rst_gate high with rst low" --allow "reset order" \
	  --label "selector fault" || status=1; \
	if [ $$status -ne 0 ]; then tail -3 $(RESET_OFFSET_BAD_DIR)/*/sim.log; exit 1; fi
