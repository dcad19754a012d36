GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

comma := ,
empty :=
space := $(empty) $(empty)
commas = $(subst $(space),$(comma),$(strip $(1)))

SYNTH_VERSION = $(shell $(GATESYN) --version)

# place and route
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit
export OPENROAD_EXE := $(LAYPNR)
export PNR_TOOL := laypnr

# synthesis
# the flow takes the flat netlist, and hierarchy=units keeps the modules only to count cells by unit
SYNTH_VT ?= LVT
SYNTH_ARGS = top=tmu sdc=$(FUNC_SDC) reset=rst_n,hresetn vt=$(call commas,$(SYNTH_VT)) \
	rtl=$(call commas,$(RTL_FILES)) $(if $(LANES),param=LANES=$(LANES))
SYNTH_CMD = $(GATESYN) tools/synth.tcl out=$(SYNTH_DIR) $(SYNTH_ARGS)
SYNTH_UNITS_CMD = $(GATESYN) tools/synth.tcl out=$(SYNTH_DIR)/units hierarchy=units $(SYNTH_ARGS)

# lint
# the models of the kit cells are trusted and not judged
LINT_CMD = $(GATESYN) lint --top tmu --rules chip --portable --no-async --rising-only --no-three-state \
	--gate ICGx1_ASAP7_75t_R $(addprefix --ours ,$(LINT_DIR)/kit_cells.sv $(MACRO_MODELS)) $(RTL_FILES)

# two-state simulation of a netlist, with Verilator's options
VERILATE = $(POPPY) verilate

# four-state reset simulation
RESET_SIM_CMD = $(POPPY) sim --top $(RESET_TB_TOP) --seed 1 --threads $(TOOL_THREADS) \
	$(RESET_SIM_DIR)/kit_cells.sv $(MACRO_MODELS) $(RTL_FILES) $(RESET_TB_FILES)

# reset offset simulation, every seed of a lanes file on one compile
# $(1) holds lanes.txt and gets the results, $(2) is the design, $(3) the bind file of the offset model.
# A run takes about 1.75 cores at one thread, so two side by side stay within four.
RESET_OFFSET_JOBS ?= 2
RESET_OFFSET_CMD = $(POPPY) batch --plain --top tmu_reset_offset_tb --threads 1 -j $(RESET_OFFSET_JOBS) --timeout 600 \
	--lanes $(1)/lanes.txt --out $(1)/run $(RESET_OFFSET_DIR)/kit_cells.sv $(MACRO_MODELS) $(2) $(RESET_OFFSET_TB_FILES) $(3)

# equivalence of a netlist with the RTL
# the reference holds the RTL as word-level cells, and the job reads its inputs one folder below
EQUIV_REF_CMD = $(GATESYN) ref --top tmu $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(TOOL_THREADS) \
	--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_CMD = cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tmu'
verilog_design2_top: 'tmu'
liberty_files: [$(call commas,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(TOOL_THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
endef
export EQUIV_JOB
