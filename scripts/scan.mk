SCAN_DIR = $(BUILD)/scan
SCAN_CHAIN_FILE ?= $(BUILD)/tmu/eco_place/scan_chains.txt
SCAN_NETLIST ?= $(wildcard $(BUILD)/tmu/final/tmu.v)
SCAN_THREADS ?= $(or $(TOOL_THREADS),4)
SCAN_ARGUMENTS = --chains $(SCAN_CHAIN_FILE) --verilator "$(VERILATE)" --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-bad scan-inputs

# VERILATE is the simulator's build command with Verilator's options, set with the tool settings
scan-inputs:
	@test -n "$(VERILATE)" || { echo "VERILATE is not set" >&2; exit 1; }
	@test -n "$(SCAN_NETLIST)" || { echo "no scan-inserted netlist in $(BUILD)/tmu" >&2; exit 1; }
	mkdir -p $(SCAN_DIR)

# every chain of the latest netlist, or of SCAN_NETLIST
scan-shift: scan-inputs
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(SCAN_DIR)/run $(SCAN_ARGUMENTS) \
	  | tee $(SCAN_DIR)/scan_shift.log

# copies of the netlist with one fault each must fail
scan-shift-bad: scan-inputs
	python3 tests/cases/scan_bad/break_scan.py --netlist $(SCAN_NETLIST) --faults tests/cases/scan_bad/faults.txt \
	  --work $(SCAN_DIR)/bad $(SCAN_ARGUMENTS) | tee $(SCAN_DIR)/scan_shift_bad.log
