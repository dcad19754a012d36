# clock gate checks of the extra bench on planted faults
# Each variant is a copy of the RTL, built with the extra bench and run on one short test. The
# design must pass, and a read data gate enabled from ce and gates stuck open must fail with the
# gate checker's message. A sequencer that raises done in the run's last layer before its merge
# has ended must fail with the done checker's.
GATE_CHECK_DIR := $(BUILD)/gate_check
GATE_CHECK_TEST ?= +test=stalls +seed=1 +cases=tests/cases
GATE_CHECK_FILES := tb/tmu_tb_gate_check.sv tb/tmu_tb_gate_bind.sv tb/tmu_tb_done_check.sv tb/tmu_tb_done_bind.sv
GATE_CHECK_THREADS ?= 2
GATE_CHECK_VARIANTS := design read_early stuck_open done_early

# build and run of one variant
# The checker's files are added where the extra bench of the configuration lacks them.
define gate_check_build
python3 -c "$$BENCH_ARGUMENTS" $(DESIGN_JSON) $(1) $(SIGNOFF_CONFIG)
sed -i 's|^rtl/|$(1)/rtl/|' $(1)/verilator.f
for file in $(GATE_CHECK_FILES); do \
  grep -qx "$$file" $(1)/verilator.f || { echo "note: $$file is not in the extra bench of $(SIGNOFF_CONFIG)"; echo "$$file" >> $(1)/verilator.f; }; \
done
printf '%s\n' "$$ICG_MODEL" > $(1)/kit_cells.sv
verilator --binary --timing -Wno-fatal -j $(GATE_CHECK_THREADS) --Mdir $(1)/obj -o bench \
	--output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 \
	$(1)/kit_cells.sv $(MACRO_MODELS) -f $(1)/verilator.f > $(1)/build.log 2>&1 \
	|| { tail -40 $(1)/build.log; exit 1; }
timeout 300 $(1)/obj/bench $(GATE_CHECK_TEST) +period_ns=$$(cat $(1)/period.txt) > $(1)/run.log 2>&1 || true
endef

.PHONY: gate-check-bad

# the variants build side by side, each on GATE_CHECK_THREADS threads
$(GATE_CHECK_DIR)/%/run.log:
	$(call gate_check_build,$(GATE_CHECK_DIR)/$*)

gate-check-bad:
	rm -rf $(GATE_CHECK_DIR)
	@for variant in $(GATE_CHECK_VARIANTS); do mkdir -p $(GATE_CHECK_DIR)/$$variant/rtl; cp $(RTL_FILES) $(GATE_CHECK_DIR)/$$variant/rtl/; done
	sed -i -e '/u_read_gate/,/);/ s/\.enable\( *\)(read_pending)/.enable\1(ce)/' $(GATE_CHECK_DIR)/read_early/rtl/tmu_sram_w.sv
	! cmp -s $(GATE_CHECK_DIR)/design/rtl/tmu_sram_w.sv $(GATE_CHECK_DIR)/read_early/rtl/tmu_sram_w.sv
	sed -i -e "/u_macro_gate/,/);/ s/\.enable\( *\)(ce)/.enable\1(1'b1)/" $(GATE_CHECK_DIR)/stuck_open/rtl/tmu_sram_a.sv
	! cmp -s $(GATE_CHECK_DIR)/design/rtl/tmu_sram_a.sv $(GATE_CHECK_DIR)/stuck_open/rtl/tmu_sram_a.sv
	sed -i -e "/tmu_clock_gate u_/,/);/ s/\.enable\( *\)(\([a-z0-9_]*\)_load)/.enable\1(1'b1)/" $(GATE_CHECK_DIR)/stuck_open/rtl/tmu_sequencer.sv
	! cmp -s $(GATE_CHECK_DIR)/design/rtl/tmu_sequencer.sv $(GATE_CHECK_DIR)/stuck_open/rtl/tmu_sequencer.sv
	sed -i -e "0,/STATE_LAYER: begin/ s//STATE_LAYER: begin\n          if (run_end) core_done <= 1'b1;/" $(GATE_CHECK_DIR)/done_early/rtl/tmu_sequencer.sv
	! cmp -s $(GATE_CHECK_DIR)/design/rtl/tmu_sequencer.sv $(GATE_CHECK_DIR)/done_early/rtl/tmu_sequencer.sv
	$(MAKE) --no-print-directory -j 4 $(foreach variant,$(GATE_CHECK_VARIANTS),$(GATE_CHECK_DIR)/$(variant)/run.log)
	status=0; \
	for variant in $(GATE_CHECK_VARIANTS); do \
	  log=$(GATE_CHECK_DIR)/$$variant/run.log; \
	  echo "gate check $$variant: $$(grep -m1 '^gate check:' $$log || echo 'no gate checker bound')"; \
	  grep -m3 'clock gate (' $$log || true; \
	done; \
	log=$(GATE_CHECK_DIR)/design/run.log; \
	groups=$$(cat $(GATE_CHECK_DIR)/design/rtl/*.sv | grep -cE '\.enable *\([a-z0-9_]+_load\)' || true); \
	if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'clock gate (' $$log \
	  && grep -qE "^gate check: 16 macro clock gates, 16 read data clock gates, [0-9]+ group clock gates of $$groups kinds$$" $$log; then \
	  echo "gate check design: pass, every one of the $$groups group gates of the RTL bound"; \
	else echo "gate check design: FAIL (see $$log)"; status=1; fi; \
	log=$(GATE_CHECK_DIR)/read_early/run.log; \
	if grep -q 'BENCH FAIL' $$log && grep -q '^ERROR .*read data clock gate (' $$log; then \
	  echo "gate check read_early: the read data gate enabled from ce was reported"; \
	else echo "gate check read_early: FAIL, the read data gate enabled from ce was not reported (see $$log)"; status=1; fi; \
	log=$(GATE_CHECK_DIR)/stuck_open/run.log; \
	if grep -q 'BENCH FAIL' $$log && grep -q '^ERROR .*macro clock gate (' $$log && grep -q '^ERROR .*group clock gate (' $$log; then \
	  echo "gate check stuck_open: the macro gate and the group gates stuck open were reported"; \
	else echo "gate check stuck_open: FAIL, the gates stuck open were not both reported (see $$log)"; status=1; fi; \
	log=$(GATE_CHECK_DIR)/done_early/run.log; \
	if grep -q 'BENCH FAIL' $$log && grep -q '^ERROR .*u_done_check: core done rose' $$log; then \
	  echo "gate check done_early: the early done was reported"; \
	else echo "gate check done_early: FAIL, the early done was not reported (see $$log)"; status=1; fi; \
	exit $$status
