# design and kit
export DESIGN_NAME       = tmu
export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST    ?= build/tmu_m6/synth/tmu.synth.v
export FUNC_SDC         ?= constraints/tmu_func.sdc
export SHIFT_SDC        ?= constraints/tmu_shift.sdc
export FLOW_BUILD       ?= build/tmu_m6
export NUM_CORES        ?= 4

export TECH_LEF          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_VTS          = L R SL
export CELL_LEFS         = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_MASTERS     = fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export MACRO_LEFS        = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export SLOW_LIBS         = $(foreach vt,LVT RVT SLVT,\
                             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                           $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export FAST_LIBS         = $(subst _SS_,_FF_,$(filter-out $(PLATFORM_DIR)/lib/NLDM/fakeram%,$(SLOW_LIBS))) \
                           $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SET_RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
export SITE              = asap7sc7p5t
export TAP_CELL          = TAPCELL_ASAP7_75t_R

# manufacturability rules
export KIT_TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RULES_DIR         = $(FLOW_BUILD)/rules
export RESERVED_LAYERS   = M6 M7
export RESERVED_PERIOD   = 4
export RESERVED_PHASE    = 0
export PAD_MIN_PINS      = 5
export PAD_SITES         = 1
export SIGNAL_LAYERS    ?= M2-M6
export CLOCK_TRUNK_LAYERS = M5-M6
export SUPPLY_LAYERS     = M8 M9

# floorplan
# The compact outline is the specification's sizing at 70% starting utilization on a 2:1 L core,
# H = sqrt(24,302.8 / (0.70 x 1.5)) rounded down to an even number of rows. It was fixed when its
# first full pass routed.
export CORE_WIDTH        = 303.48
export CORE_HEIGHT       = 151.74
export CORE_MARGIN       = 2.16
export MACRO_HALO        = 1.08
export MACRO_GAP         = 2.16
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUFFER_CELL  = BUFx2_ASAP7_75t_R
export CHANNEL_FILL      = 0.6
export MERGE_BAND        = 20.0
export A_BANK_PATTERN    = *a_bank*
export B_BANK_PATTERN    = *b_bank*
export EDGE_MEM_PATTERN  = *edge_memory*
export GATHER_MEM_PATTERN = *gather_map*
export NORM_MEM_PATTERN  = *norm_memory*
export PIN_LAYER_HOR     = M4
export PIN_LAYER_VER     = M5
# The 166 key and gather pins do not fit on M4 between the bank groups at three tracks a pin, so
# they alternate between M4 and M6, one pin of each in every reserved period of M6.
export STREAM_PIN_LAYERS = M4 M6
export PIN_CORNER_GAP    = 2.0
export PIN_LENGTH        = 0.192
export TAP_DISTANCE      = 25

# power grid
# Release 3.1's grid, as fixed settings of the level: its strap pitches, widths and offsets were
# derived for release 3.0 from the SRAM current density at full access rate (6.8 mW a 256x128
# macro, 5.3 mW the others, 0.7 V, an eighth of the 2% drop limit for each stage), and any change
# in that derivation moves the M8 and M9 straps and every supply pin of the abstract. The M5
# straps may move over the banks only with their pitch kept. Offsets count from the core's edge.
export PDN_PIN_LAYER     = M9
export PDN_M5_WIDTH      = 0.12
export PDN_M5_SPACING    = 0.072
export PDN_M5_PITCH      = 2.640
export PDN_M5_OFFSET     = 0.300
export PDN_UPPER_PITCH   = 2.560
export PDN_UPPER_OFFSET  = 1.248
export PDN_TOP_PITCH     = 9.120
export PDN_TOP_WIDTH     = 1.440
export PDN_TOP_OFFSET    = 2.0
export PDN_V7_ROWS       = 18

# scan
export SCAN_CHAINS       = 8
export SCAN_FABRIC_CLOCK = hclk
export SCAN_CORE_CLOCK   = clk
export SCAN_COLUMN_UM    = 5

# spare cells
# the 68 groups of release 1.1, so that a later metal-only change has the same capacity
export SPARE_GROUPS      = 68

# placement
export PLACE_DENSITY     = 0.70
export PLACE_SEED        = 1
export SLEW_MARGIN       = 10
export SETUP_TARGET_PS   = -37
# repair settings that go beyond OpenROAD's, kept in the tools folder
export REPAIR_HOOK      ?= $(wildcard tools/hooks/repair.tcl)
export WORST_PATHS       = 40

# clock tree
# options of the tree builder that go beyond OpenROAD's, kept in the tools folder
export CTS_HOOK         ?= $(wildcard tools/hooks/cts.tcl)
export CLOCK_GATE_CELL   = ICGx2_ASAP7_75t_R
# The root stands at the clock pin, and its input is the port's capacitance in the timing models:
# 1.40 fF at FF for BUFx10, against 2.72 fF for BUFx12f and larger, which with the pin's wire went
# over the 3 fF of an input pin.
export CTS_ROOT_BUFFER   = BUFx10_ASAP7_75t_L
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW      = 30
export CTS_MAX_SLEW      = 45
export CTS_CLUSTER_SIZE  = 24
export SETUP_MARGIN      = 10
export HOLD_MARGIN       = 15

# routing
# tool settings of the router that go beyond OpenROAD's commands, kept in the tools folder
export ROUTE_HOOK       ?= $(wildcard tools/hooks/route.tcl)
export ROUTE_SETUP_LIMIT = -15
export ROUTE_SEED        = 1
export ROUTE_HOLD_MARGIN = 5
export ROUTE_SETUP_MARGIN = 5

# engineering change
export SHIFT_HOLD_MARGIN = 5

# final views
export FILL_CELLS        = $(foreach vt,$(CELL_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS          = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY   = fakeram.*
