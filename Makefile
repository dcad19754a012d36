SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build

RTL_FILES = $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := $(sort $(wildcard tb/models/fakeram*.sv))
FUNC_SDC := constraints/tmu_func.sdc
SIGNOFF_CONFIG := signoff/tmu_m6.toml
DESIGN_JSON = design.json

SYNTH_DIR := $(BUILD)/tmu_m6/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tmu.synth.v
LINT_DIR := $(BUILD)/tmu_m6/lint
BENCH_DIR := $(BUILD)/tmu_m6/bench
MODEL_DIR := $(BUILD)/tmu_m6/model
RESET_SIM_DIR := $(BUILD)/tmu_m6/reset_sim
EQUIV_NETLIST ?= $(BUILD)/tmu_m6/final/tmu.v

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_LIBS)/$(macro).lib)

RESET_TB_TOP ?= tmu_reset_x_tb
RESET_TB_FILES ?= tb/$(RESET_TB_TOP).sv

include tools/tools.mk

# the flow defines floorplan, place and the later stages, and may name the layout for the early check
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place:
	@echo "flow/flow.mk is not in this checkout" >&2
	@exit 1
endif
-include scripts/scan.mk
include scripts/side_by_side.mk
include scripts/reset_offset.mk
include scripts/power.mk
include scripts/gate_check.mk
include flow/releases.mk
include scripts/abstract.mk
include tests/formal/formal.mk

EARLY_INPUT ?= $(SYNTH_NETLIST)
VT_MIX_INPUTS ?= $(SYNTH_NETLIST)
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS ?= routing,slack,structure
CI_FLOW_TARGETS ?=
SIGNOFF_TARGETS ?= $(SYNTH_NETLIST) final views
SIGNOFF_SCRIPTS ?= scan-shift clock-report rules-report check-placement vt-units abstract-check port-buffers \
	scan-en-timing scan-en-timing-bad
SIGNOFF_VT_MIX ?= $(SYNTH_NETLIST) $(BUILD)/tmu_m6/final/tmu.def
SIGNOFF_LEF ?= views/tmu.lef $(BUILD)/tmu_m6/views/tmu.lef

# equivalence runs in the real folder, since the checker refuses paths through a link
$(shell mkdir -p $(BUILD))
EQUIV_DIR = $(realpath $(BUILD))/tmu_m6/equiv
# the layout swaps cells between all three threshold flavours
EQUIV_LIBS = $(realpath $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBS))

.PHONY: help model lint bench synth synth-units vtmix vtmix-test reset-sim equiv \
	floorplan place signoff-early signoff-ci signoff-ci-layout ci signoff FORCE

help:
	@echo "targets: model lint bench synth synth-units vtmix vtmix-test reset-sim equiv"
	@echo "         floorplan place cts route eco final views handoff layout-picture signoff-early ci signoff"
	@echo "         release-1-2 release-1-2-signoff release-2-0 release-2-0-signoff release-3-0 release-3-0-signoff"
	@echo "         release-3-1 release-3-1-signoff release-4-0 release-4-0-signoff release-archive"
	@echo "         baseline side-by-side"
	@echo "checks:  check-placement clock-report rules-report scan-chains scan-shift reset-sim reset-offset abstract-check"
	@echo "         port-buffers"
	@echo "         rtl-check power-breakdown power-breakdown-3-0"
	@echo "         planted faults: check-placement-bad clock-report-bad rules-report-bad scan-shift-bad"
	@echo "         route-markers-bad spare-table-bad release-1-2-bad release-2-0-bad release-3-0-bad release-3-1-bad"
	@echo "         release-4-0-bad release-4-0-record-bad port-buffers-bad"
	@echo "         baseline-bad rtl-check-bad abstract-check-bad gate-check-bad power-breakdown-bad"
	@echo "         side-by-side-bad reset-offset-bad"

# content stamps
# a stamp file is rewritten only when the hashes of its inputs or the command text change, so
# a stage that depends on it runs again on a change of content and never on a change of date
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) < /dev/null; printf '%s\n' '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# reference model
model:
	python3 model/tmu_model.py --self-test
	python3 model/gen_cases.py --check
	@mkdir -p $(MODEL_DIR)
	python3 model/gen_rnorm_table.py -o $(MODEL_DIR)/tmu_rnorm_table.sv
	cmp rtl/tmu_rnorm_table.sv $(MODEL_DIR)/tmu_rnorm_table.sv

# clock gate model
# sign-off brings its own models of kit cells, so lint and the local testbench run get a plain one
define ICG_MODEL
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef
export ICG_MODEL

# lint
lint: $(LINT_DIR)/lint.ok

$(LINT_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(MACRO_MODELS) Makefile,$(LINT_CMD))

$(LINT_DIR)/lint.ok: $(LINT_DIR)/inputs.sha256
	printf '%s\n' "$$ICG_MODEL" > $(LINT_DIR)/kit_cells.sv
	$(LINT_CMD) 2>&1 | tee $(LINT_DIR)/lint.log
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module tmu \
		$(LINT_DIR)/kit_cells.sv $(MACRO_MODELS) $(RTL_FILES) 2>&1 | tee -a $(LINT_DIR)/lint.log
	touch $@

# testbench in Verilator, as sign-off builds and runs it
# it is built with the files of the extra bench of the same top, which adds the checkers bound
# inside the block, and runs the plusargs of design.json
# the simulator's own report lines, which start with '- ', follow the bench's last line
# the generated C++ is split and compiled at -O1, because one file of the whole design took over
# an hour at the default optimization
define BENCH_ARGUMENTS
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
bench = design["bench"]
config = tomllib.load(open(sys.argv[3], "rb"))
extra = [entry for entry in config.get("extra_bench", []) if entry["top"] == bench["top"]]
words = ["--top-module", bench["top"]]
words += ["-I" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
words += ["+define+" + name for name in (design.get("defines") or []) + (bench.get("defines") or [])]
if bench.get("timescale"):
    words += ["--timescale", bench["timescale"]]
words += design["files"] + (extra[0]["files"] if extra else bench["files"])
open(sys.argv[2] + "/verilator.f", "w").write("\n".join(words) + "\n")
open(sys.argv[2] + "/plusargs.txt", "w").write("\n".join(bench.get("plusargs") or [""]) + "\n")
open(sys.argv[2] + "/period.txt", "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
endef
export BENCH_ARGUMENTS

bench:
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing" >&2; exit 1; }
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' "$$ICG_MODEL" > $(BENCH_DIR)/kit_cells.sv
	python3 -c "$$BENCH_ARGUMENTS" $(DESIGN_JSON) $(BENCH_DIR) $(SIGNOFF_CONFIG)
	verilator --binary --timing -Wno-fatal -j $(TOOL_THREADS) --Mdir $(BENCH_DIR)/obj -o bench \
		--output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 \
		$(BENCH_DIR)/kit_cells.sv $(MACRO_MODELS) -f $(BENCH_DIR)/verilator.f > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	while IFS= read -r plusargs; do \
		name=$$(printf '%s' "$$plusargs" | tr -c 'A-Za-z0-9=_' '_'); \
		log=$(BENCH_DIR)/run_$${name:-default}.log; \
		timeout 300 $(BENCH_DIR)/obj/bench $$plusargs +period_ns=$$(cat $(BENCH_DIR)/period.txt) > $$log 2>&1 || true; \
		if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass: $$plusargs"; \
		else \
			echo "FAIL: $$plusargs (see $$log)"; exit 1; \
		fi; \
	done < $(BENCH_DIR)/plusargs.txt

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_CMD) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'cells, .* registers' $(SYNTH_DIR)/synth.log

synth-units: $(SYNTH_DIR)/units/cells.txt

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	$(SYNTH_UNITS_CMD) > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }

# threshold-voltage mix
vtmix: $(VT_MIX_INPUTS)
	for design in $(VT_MIX_INPUTS); do python3 scripts/vt_mix.py $$design; done

# threshold-voltage mix by unit of the routed netlist
VT_UNITS_NETLIST ?= $(BUILD)/tmu_m6/final/tmu.v

.PHONY: vt-units
vt-units:
	@test -s $(VT_UNITS_NETLIST) || { echo "no netlist $(VT_UNITS_NETLIST)" >&2; exit 1; }
	python3 scripts/vt_units.py $(VT_UNITS_NETLIST) | tee $(dir $(VT_UNITS_NETLIST))vt_units.txt

# the mix script must reject a netlist with a third of its cells in SLVT
vtmix-test:
	@mkdir -p $(SYNTH_DIR); status=0; python3 scripts/vt_mix.py tests/cases/vt_mix/slvt_heavy.v > $(SYNTH_DIR)/vt_mix_test.log 2>&1 || status=$$?; \
	cat $(SYNTH_DIR)/vt_mix_test.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: SLVT' $(SYNTH_DIR)/vt_mix_test.log; then \
		echo "vtmix-test: the SLVT excess was detected"; \
	else \
		echo "vtmix-test: the SLVT excess was not detected (exit $$status)" >&2; exit 1; \
	fi

# four-state reset simulation
reset-sim:
	@mkdir -p $(RESET_SIM_DIR)
	printf '%s\n' "$$ICG_MODEL" > $(RESET_SIM_DIR)/kit_cells.sv
	$(RESET_SIM_CMD) > $(RESET_SIM_DIR)/sim.log 2>&1 || { tail -20 $(RESET_SIM_DIR)/sim.log; exit 1; }
	grep -q 'RESET X CHECK PASS' $(RESET_SIM_DIR)/sim.log || { tail -20 $(RESET_SIM_DIR)/sim.log; exit 1; }
	grep 'RESET X CHECK' $(RESET_SIM_DIR)/sim.log

# equivalence of the last netlist with the RTL
# the scan outputs come off the copy of the netlist, since the RTL ties them low, and the
# synthesis stages go with it to guide the search, which believes nothing in them
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	python3 scripts/strip_scan_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REF_CMD) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	$(EQUIV_CMD) > $(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log

# sign-off
signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

SIGNOFF_CI_CMD = signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
SIGNOFF_CI_LAYOUT_CMD = signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff/ci_layout

signoff-ci:
	$(SIGNOFF_CI_CMD)

# the routed layout is judged on routing, slack and structure by sign-off, with its own folder
signoff-ci-layout:
	$(SIGNOFF_CI_LAYOUT_CMD)

# CI: the flow to the routed layout, then the project's checks of it. Sign-off's checks of the
# sources, the side-by-side runs of the changed units and the mutant 17 proof run beside the
# flow, and sign-off's checks of the routed layout beside the project's checks, each with its own
# folder; they run outside make, so that no stamp is written twice at once.
# Every part runs to its end, and any failure fails CI.
CI_FLOW = synth vtmix $(CI_FLOW_TARGETS) final
CI_LAYOUT = equiv check-placement check-placement-bad spare-table-bad route-markers-bad \
	clock-report rules-report rules-report-bad abstract-check abstract-check-bad port-buffers port-buffers-bad route-window-bad \
	scan-shift signoff-early

ci: model lint vtmix-test baseline baseline-bad rtl-check rtl-check-bad
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF_CI_CMD) > $(BUILD)/signoff/ci.log 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory side-by-side side-by-side-bad reset-offset reset-offset-bad gate-check-bad \
	  mutant17-proof mutant17-proof-bad > $(BUILD)/side_by_side.log 2>&1 & units=$$!; \
	$(MAKE) --no-print-directory $(CI_FLOW) || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(SIGNOFF_CI_LAYOUT_CMD) > $(BUILD)/signoff/ci_layout.log 2>&1 & layout=$$!; \
	  $(MAKE) --no-print-directory -k $(CI_LAYOUT) || status=1; \
	  wait $$layout || status=1; \
	  cat $(BUILD)/signoff/ci_layout.log; \
	fi; \
	wait $$units || status=1; \
	grep -E '^(side-by-side|MISMATCH|FAIL|reset offset|gate check|ERROR|formal|pass |fail )' $(BUILD)/side_by_side.log || tail -20 $(BUILD)/side_by_side.log; \
	wait $$sources || status=1; \
	cat $(BUILD)/signoff/ci.log; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL (see the parts above)" >&2; fi; \
	exit $$status

# the project's own checks run even when the sign-off command fails, so every miss is listed
# The timing models are read back as a top uses them: as they are, with the block's derates on
# every cell of the top, and with those and 1.0 on the model's cell. The hand-off set keeps
# release 4.3's abstract and rule files, and every file made from the routed database is new.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
signoff: $(SIGNOFF_TARGETS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k reset-sim vtmix VT_MIX_INPUTS="$(SIGNOFF_VT_MIX)" ABSTRACT_CHECK_FILES="$(SIGNOFF_LEF)" $(SIGNOFF_SCRIPTS) || status=1; \
	$(MAKE) -k power-breakdown power-breakdown-bad || status=1; \
	$(MAKE) -k views-derate-bad views-readback views-readback-bad READBACK_JUDGE=models,pessimistic,global || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k handoff-compare handoff-compare-bad || status=1; \
	exit $$status

FORCE:
