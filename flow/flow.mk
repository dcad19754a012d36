FLOW_DIR ?= flow
FLOW_BUILD ?= build/tmu_m6
include $(FLOW_DIR)/config.mk
export FLOW_DIR FLOW_BUILD

FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
ECO_DIR = $(FLOW_BUILD)/eco
FINAL_DIR = $(FLOW_BUILD)/final
STAGE_SCRIPTS = $(addprefix $(FLOW_DIR)/,load.tcl stage_report.tcl scan_enable.tcl)

.PHONY: rules floorplan place check-placement check-placement-bad layout-picture \
	cts route route-markers-bad eco final clock-report clock-report-bad rules-report rules-report-bad handoff

rules: $(RULES_DIR)/rules.txt

$(RULES_DIR)/rules.txt: $(FLOW_DIR)/rules/build_rules.py $(FLOW_DIR)/config.mk
	python3 $(FLOW_DIR)/rules/build_rules.py

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb

# The layout follows the content of the netlist, not its date, so a synthesis that writes the
# same netlist again starts no layout run.
$(FLOORPLAN_DIR)/netlist.sha256: $(SYNTH_NETLIST)
	mkdir -p $(FLOORPLAN_DIR)
	sha256sum $(SYNTH_NETLIST) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/netlist.sha256 $(FUNC_SDC) $(RULES_DIR)/rules.txt \
    $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl pins.tcl scan_swap.tcl pdn.tcl)
	mkdir -p $(FLOORPLAN_DIR)
	$(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || (tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1)

place: $(PLACE_DIR)/$(DESIGN_NAME).odb

$(PLACE_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) $(RULES_DIR)/rules.txt \
    $(addprefix $(FLOW_DIR)/,place.tcl port_buffers.tcl pin_sites.tcl scan_stitch.tcl scan_enable.tcl place_report.tcl) $(REPAIR_HOOK)
	mkdir -p $(PLACE_DIR)
	$(PNR_RUN) $(FLOW_DIR)/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || (tail -30 $(PLACE_DIR)/place.log; exit 1)

cts: $(CTS_DIR)/$(DESIGN_NAME).odb

$(CTS_DIR)/$(DESIGN_NAME).odb: $(PLACE_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) $(RULES_DIR)/rules.txt \
    $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/pin_sites.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/config.mk $(STAGE_SCRIPTS) $(CTS_HOOK) $(REPAIR_HOOK)
	mkdir -p $(CTS_DIR)
	$(PNR_RUN) $(FLOW_DIR)/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	  || (tail -30 $(CTS_DIR)/cts.log; exit 1)

route: $(ROUTE_DIR)/$(DESIGN_NAME).odb

# Both routing stages end on the router's own report of the markers left: any marker other than
# the short and end-of-line spacing of a notch-edge port against the notch fails the stage.
$(ROUTE_DIR)/$(DESIGN_NAME).odb: $(CTS_DIR)/$(DESIGN_NAME).odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/clock_trunks.tcl $(FLOW_DIR)/route_usage.tcl \
    scripts/route_window.py \
    $(FLOW_DIR)/route_markers.py $(STAGE_SCRIPTS) $(ROUTE_HOOK) $(REPAIR_HOOK)
	mkdir -p $(ROUTE_DIR)
	rm -f $(ROUTE_DIR)/drc.rpt
	$(PNR_RUN) $(FLOW_DIR)/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/route.log; exit 1)
	python3 $(FLOW_DIR)/route_markers.py $(ROUTE_DIR)/drc.rpt --def $(ROUTE_DIR)/$(DESIGN_NAME).def --stage route \
	  | tee -a $(ROUTE_DIR)/route.log

eco: $(ECO_DIR)/$(DESIGN_NAME).odb

$(ECO_DIR)/$(DESIGN_NAME).odb: $(ROUTE_DIR)/$(DESIGN_NAME).odb $(SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_trunks.tcl \
    $(FLOW_DIR)/route_markers.py $(STAGE_SCRIPTS) $(ROUTE_HOOK) $(REPAIR_HOOK)
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/drc.rpt
	$(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -30 $(ECO_DIR)/eco.log; exit 1)
	python3 $(FLOW_DIR)/route_markers.py $(ECO_DIR)/drc.rpt --def $(ECO_DIR)/$(DESIGN_NAME).def --stage eco \
	  | tee -a $(ECO_DIR)/eco.log

SDC_MODES = func shift
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

final: $(FINAL_DIR)/$(DESIGN_NAME).gds $(foreach mode,$(SDC_MODES),$(FINAL_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
    $(FINAL_DIR)/spares.txt

# table of the spare cells for the hand-off
# A full layout places its spares free, so the list of used spares holds its comment line alone.
USED_SPARES = $(FINAL_DIR)/used_spares.txt

$(USED_SPARES): $(FINAL_DIR)/$(DESIGN_NAME).odb
	echo "# spares used by a metal-only change: none in a new layout" > $@

$(FINAL_DIR)/spares.txt: $(FINAL_DIR)/$(DESIGN_NAME).odb $(USED_SPARES) scripts/spare_table.py
	python3 scripts/spare_table.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --used-spares $(USED_SPARES) --out $@

# the final stage takes the routed database after the shift-hold change
$(FINAL_DIR)/$(DESIGN_NAME).odb: $(ECO_DIR)/$(DESIGN_NAME).odb $(FLOW_DIR)/final.tcl $(STAGE_SCRIPTS)
	mkdir -p $(FINAL_DIR)
	$(PNR_RUN) $(FLOW_DIR)/final.tcl > $(FINAL_DIR)/final.log 2>&1 \
	  || (tail -30 $(FINAL_DIR)/final.log; exit 1)

# The technology file is copied with absolute LEF paths, because the stream reader looks for
# relative ones beside the DEF and would drop the vias with only a warning.
$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb $(FLOW_DIR)/stream.py
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout</base-path>|' \
	  $(KLAYOUT_TECH) > $(FINAL_DIR)/stream.lyt
	klayout -zz -r $(FLOW_DIR)/stream.py -rd def_file=$(FINAL_DIR)/$(DESIGN_NAME).def -rd top=$(DESIGN_NAME) \
	  -rd tech=$(FINAL_DIR)/stream.lyt -rd cells="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd out=$(FINAL_DIR)/$(DESIGN_NAME).gds > $(FINAL_DIR)/stream.log 2>&1 \
	  || (tail -30 $(FINAL_DIR)/stream.log; rm -f $(FINAL_DIR)/$(DESIGN_NAME).gds; exit 1)

# Constraints of each mode for the hand-off, written from the routed database without the helper
# that the source constraints take the port references from. Each is read back into a fresh
# session and must time exactly as its source.
$(FINAL_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) $(SHIFT_SDC) \
    $(FLOW_DIR)/mode_sdc.tcl $(FLOW_DIR)/check_sdc.py
	MODE_SDC=$(MODE_SDC_$*) MODE_SDC_OUT=$@ $(PNR_RUN) $(FLOW_DIR)/mode_sdc.tcl > $(FINAL_DIR)/sdc_$*.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/sdc_$*.log; exit 1)
	MODE_SDC=$@ $(PNR_RUN) $(FLOW_DIR)/mode_sdc.tcl > $(FINAL_DIR)/sdc_$*_readback.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/sdc_$*_readback.log; exit 1)
	python3 $(FLOW_DIR)/check_sdc.py $@ $(FINAL_DIR)/sdc_$*.log $(FINAL_DIR)/sdc_$*_readback.log \
	  | tee $(FINAL_DIR)/sdc_$*_check.log

# The reports and the picture read the database that is there and build one only where it is
# missing. A report then never sets off synthesis and layout after a change upstream, which would
# also leave the final DEF newer than its GDS.
when_missing = $(if $(wildcard $(1)),,$(1))

CLOCK_REPORT_DB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
CLOCK_REPORT_PARASITICS ?= $(FINAL_DIR)/$(DESIGN_NAME).spef
CLOCK_SKEW_LIMIT_PS ?= 60
CLOCK_INSERTION_LIMIT_PS ?= 380
# Sign-off holds the clock pins of the registers to 60 ps of slew at TT; the report holds them to
# the same limit at SS and FF.
CLOCK_PIN_SLEW_LIMIT_PS ?= 60
export CLOCK_REPORT_DB CLOCK_REPORT_PARASITICS CLOCK_SKEW_LIMIT_PS CLOCK_INSERTION_LIMIT_PS CLOCK_PIN_SLEW_LIMIT_PS
export CLOCK_REPORT_CLOCK = clk

clock-report: $(call when_missing,$(CLOCK_REPORT_DB))
	mkdir -p $(FINAL_DIR)
	$(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FINAL_DIR)/clock_report.log | grep -E '^(corner|slow|fast|gated|FAIL|clock report)'

# a copy of the tree with a chain of buffers planted before one register must fail
CLOCK_BAD_DIR = $(FLOW_BUILD)/clock_bad
clock-report-bad: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb)
	mkdir -p $(CLOCK_BAD_DIR)
	CLOCK_BAD_DIR=$(CLOCK_BAD_DIR) $(PNR_RUN) tests/cases/clock_bad/plant_chain.tcl > $(CLOCK_BAD_DIR)/plant.log 2>&1 \
	  || (tail -20 $(CLOCK_BAD_DIR)/plant.log; exit 1)
	status=0; CLOCK_REPORT_DB=$(CLOCK_BAD_DIR)/$(DESIGN_NAME).odb CLOCK_REPORT_PARASITICS=estimate \
	  $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/clock_report.log 2>&1 || status=$$?; \
	grep -E '^(corner|slow|fast|FAIL|clock report)' $(CLOCK_BAD_DIR)/clock_report.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: .*skew' $(CLOCK_BAD_DIR)/clock_report.log; then \
	  echo "clock-report-bad: the planted chain was detected"; \
	else \
	  echo "clock-report-bad: the planted chain was not detected (exit $$status)" >&2; exit 1; \
	fi

# one planted fault of the clock tree written over the routed database itself, for sign-off's
# faults check, which runs it in a copy of the tree: a buffer chain before one register (chain),
# a weak root buffer (weak_root) or a weak leaf buffer (weak_leaf)
.PHONY: clock-report-fault
clock-report-fault:
	test -s $(FINAL_DIR)/$(DESIGN_NAME).odb || { echo "clock-report-fault: no $(FINAL_DIR)/$(DESIGN_NAME).odb" >&2; exit 1; }
	case "$(CLOCK_FAULT)" in \
	  chain) CLOCK_BAD_DIR=$(FINAL_DIR) $(PNR_RUN) tests/cases/clock_bad/plant_chain.tcl ;; \
	  weak_root|weak_leaf) CLOCK_BAD_DIR=$(FINAL_DIR) WEAK_BUFFER=$(subst weak_,,$(CLOCK_FAULT)) \
	    $(PNR_RUN) tests/cases/clock_bad/weak_buffer.tcl ;; \
	  *) echo "clock-report-fault: CLOCK_FAULT is '$(CLOCK_FAULT)', not chain, weak_root or weak_leaf" >&2; exit 1 ;; \
	esac

RULES_REPORT_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def

export CLOCK_PORTS = clk hclk

rules-report: $(call when_missing,$(RULES_REPORT_DEF))
	mkdir -p $(FINAL_DIR)
	python3 scripts/rules_report.py --def $(RULES_REPORT_DEF) | tee $(FINAL_DIR)/rules_report.log

# a copy of the routed DEF with planted faults of each kind must fail
RULES_BAD_DIR = $(FLOW_BUILD)/rules_bad
rules-report-bad: $(call when_missing,$(RULES_REPORT_DEF))
	mkdir -p $(RULES_BAD_DIR)
	python3 tests/cases/rules_bad/plant_faults.py $(RULES_REPORT_DEF) $(RULES_BAD_DIR)/$(DESIGN_NAME).def
	status=0; python3 scripts/rules_report.py --def $(RULES_BAD_DIR)/$(DESIGN_NAME).def \
	  > $(RULES_BAD_DIR)/rules_report.log 2>&1 || status=$$?; \
	cat $(RULES_BAD_DIR)/rules_report.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: padding' $(RULES_BAD_DIR)/rules_report.log \
	    && grep -q '^FAIL: reserved: .*M6 special wire' $(RULES_BAD_DIR)/rules_report.log \
	    && grep -q '^FAIL: reserved: .*M6 wire' $(RULES_BAD_DIR)/rules_report.log \
	    && grep -q '^FAIL: reserved: .*M7 special wire' $(RULES_BAD_DIR)/rules_report.log \
	    && grep -Eq '^FAIL: M7 straps: .*(\(|, )wire [0-9]' $(RULES_BAD_DIR)/rules_report.log \
	    && grep -q '^FAIL: clock trunk' $(RULES_BAD_DIR)/rules_report.log; then \
	  echo "rules-report-bad: every planted fault was detected"; \
	else \
	  echo "rules-report-bad: a planted fault was missed (exit $$status)" >&2; exit 1; \
	fi

# one fault of plant_faults.py planted in the routed DEF itself, for sign-off's faults check,
# which runs it in a copy of the tree
.PHONY: rules-report-fault
rules-report-fault:
	test -n "$(RULES_FAULT)" || { echo "rules-report-fault: name the fault in RULES_FAULT" >&2; exit 1; }
	python3 tests/cases/rules_bad/plant_faults.py $(RULES_REPORT_DEF) $(RULES_REPORT_DEF) --fault $(RULES_FAULT)

# every signal port on one buffer at its pin
PORT_BUFFERS_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
PORT_BUFFERS = python3 scripts/port_buffers.py --config $(SIGNOFF_CONFIG)

.PHONY: port-buffers port-buffers-bad
port-buffers: $(call when_missing,$(PORT_BUFFERS_DEF))
	mkdir -p $(FINAL_DIR)
	$(PORT_BUFFERS) --def $(PORT_BUFFERS_DEF) | tee $(FINAL_DIR)/port_buffers.log

# a copy of the routed DEF with one input buffer moved 20 um into the core must fail
PORT_BUFFERS_BAD_DIR = $(FLOW_BUILD)/port_buffers_bad
port-buffers-bad: $(call when_missing,$(PORT_BUFFERS_DEF))
	mkdir -p $(PORT_BUFFERS_BAD_DIR)
	python3 tests/cases/port_buffers_bad/move_buffer.py $(PORT_BUFFERS_DEF) $(PORT_BUFFERS_BAD_DIR)/$(DESIGN_NAME).def \
	  > $(PORT_BUFFERS_BAD_DIR)/move.log
	cat $(PORT_BUFFERS_BAD_DIR)/move.log
	status=0; $(PORT_BUFFERS) --def $(PORT_BUFFERS_BAD_DIR)/$(DESIGN_NAME).def > $(PORT_BUFFERS_BAD_DIR)/port_buffers.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|port buffers:)' $(PORT_BUFFERS_BAD_DIR)/port_buffers.log; \
	moved=$$(sed -n 's/^moved: \([^ ]*\) .*/\1/p' $(PORT_BUFFERS_BAD_DIR)/move.log); \
	if [ $$status -eq 1 ] && [ -n "$$moved" ] && grep -qF "FAIL: port buffer: $$moved: " $(PORT_BUFFERS_BAD_DIR)/port_buffers.log; then \
	  echo "port-buffers-bad: the moved buffer was detected"; \
	else \
	  echo "port-buffers-bad: the moved buffer was not detected (exit $$status)" >&2; exit 1; \
	fi

# scan_en in the shift mode at SS and FF, read with the hand-off constraints, for the integration
# notes; the delays are the shift constraints' scan_en budget, half of the 10,000 ps period
SCAN_EN_MAX_PS ?= 5000
SCAN_EN_MIN_PS ?= 0
SCAN_EN_TIMING = $(FINAL_DIR)/scan_en_shift.txt

.PHONY: scan-en-timing
scan-en-timing: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME)_shift.sdc)
	mkdir -p $(FINAL_DIR)
	for corner in SS FF; do \
	  SCAN_EN_CORNER=$$corner SCAN_EN_FINAL=$(FINAL_DIR) SCAN_EN_SDC=$(FINAL_DIR)/$(DESIGN_NAME)_shift.sdc \
	    SCAN_EN_MAX_PS=$(SCAN_EN_MAX_PS) SCAN_EN_MIN_PS=$(SCAN_EN_MIN_PS) \
	    $(PNR_RUN) scripts/scan_en_timing.tcl > $(FINAL_DIR)/scan_en_$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(FINAL_DIR)/scan_en_$$corner.log; tail -5 $(FINAL_DIR)/scan_en_$$corner.log; exit 1; }; \
	done
	{ echo "# scan_en in the shift mode, input delay -max $(SCAN_EN_MAX_PS) -min $(SCAN_EN_MIN_PS) ps from the mean clock arrival (make scan-en-timing)"; \
	  echo "# corner clock setup SLACK_PS LATEST_PS ENDPOINT hold SLACK_PS EARLIEST_PS ENDPOINT"; \
	  grep -h '^scan_en ' $(FINAL_DIR)/scan_en_SS.log $(FINAL_DIR)/scan_en_FF.log | cut -d' ' -f2-; } > $(SCAN_EN_TIMING)
	test $$(grep -c -v '^#' $(SCAN_EN_TIMING)) -eq 4 || { echo "FAIL: scan_en timing: not every corner and clock reported" >&2; exit 1; }
	cat $(SCAN_EN_TIMING)

# the hand-off shift constraints with scan_en held at 1 again leave it no path and must fail
SCAN_EN_BAD_DIR = $(FLOW_BUILD)/scan_en_bad

.PHONY: scan-en-timing-bad
scan-en-timing-bad: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME)_shift.sdc)
	mkdir -p $(SCAN_EN_BAD_DIR)
	{ cat $(FINAL_DIR)/$(DESIGN_NAME)_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(SCAN_EN_BAD_DIR)/$(DESIGN_NAME)_shift.sdc
	status=0; SCAN_EN_CORNER=FF SCAN_EN_FINAL=$(FINAL_DIR) SCAN_EN_SDC=$(SCAN_EN_BAD_DIR)/$(DESIGN_NAME)_shift.sdc \
	  SCAN_EN_MAX_PS=$(SCAN_EN_MAX_PS) SCAN_EN_MIN_PS=$(SCAN_EN_MIN_PS) \
	  $(PNR_RUN) scripts/scan_en_timing.tcl > $(SCAN_EN_BAD_DIR)/scan_en_FF.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|scan_en )' $(SCAN_EN_BAD_DIR)/scan_en_FF.log; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL: scan_en timing: no setup path from scan_en to clk at FF' $(SCAN_EN_BAD_DIR)/scan_en_FF.log \
	    && grep -qx 'FAIL: scan_en timing: no hold path from scan_en to hclk at FF' $(SCAN_EN_BAD_DIR)/scan_en_FF.log; then \
	  echo "scan-en-timing-bad: scan_en held by case analysis was detected"; \
	else \
	  echo "scan-en-timing-bad: scan_en held by case analysis was not detected (exit $$status)" >&2; exit 1; \
	fi

# a copy of the router's report with a planted marker of another kind must fail
ROUTE_MARKERS_BAD_DIR = $(FLOW_BUILD)/route_markers_bad
route-markers-bad: $(call when_missing,$(ROUTE_DIR)/$(DESIGN_NAME).odb)
	mkdir -p $(ROUTE_MARKERS_BAD_DIR)
	cp $(ROUTE_DIR)/drc.rpt $(ROUTE_MARKERS_BAD_DIR)/drc.rpt
	printf 'violation type: Metal Spacing\n\tsrcs: net:key_data[0] net:key_data[1]\n\tbbox = (20.0000, 30.0000) - (20.0240, 30.0480) on Layer M2\n' \
	  >> $(ROUTE_MARKERS_BAD_DIR)/drc.rpt
	status=0; python3 $(FLOW_DIR)/route_markers.py $(ROUTE_MARKERS_BAD_DIR)/drc.rpt --def $(ROUTE_DIR)/$(DESIGN_NAME).def \
	  --stage route > $(ROUTE_MARKERS_BAD_DIR)/route_markers.log 2>&1 || status=$$?; \
	cat $(ROUTE_MARKERS_BAD_DIR)/route_markers.log; \
	if [ $$status -eq 1 ] && grep -q '^route markers: .*, 1 other$$' $(ROUTE_MARKERS_BAD_DIR)/route_markers.log; then \
	  echo "route-markers-bad: the planted marker was detected"; \
	else \
	  echo "route-markers-bad: the planted marker was not detected (exit $$status)" >&2; exit 1; \
	fi

# placement check of the routed DEF, with the chains traced from the routed netlist and the
# outline that the floorplan wrote
check-placement: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(FINAL_DIR)/scan_chains.txt $(USED_SPARES)
	python3 scripts/check_placement.py --floorplan $(FLOORPLAN_DIR)/outline.txt --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --chains $(FINAL_DIR)/scan_chains.txt --netlist $(SYNTH_NETLIST) --used-spares $(USED_SPARES)

check-placement-bad: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(FINAL_DIR)/scan_chains.txt $(USED_SPARES)
	mkdir -p $(FLOW_BUILD)/placement_bad
	python3 tests/cases/placement_bad/break_placement.py tests/cases/placement_bad/faults.txt \
	  $(FINAL_DIR)/$(DESIGN_NAME).def $(FLOORPLAN_DIR)/outline.txt $(FINAL_DIR)/scan_chains.txt \
	  $(SYNTH_NETLIST) $(USED_SPARES) $(FLOW_BUILD)/placement_bad

PICTURE_WIDTH ?= 900

layout-picture: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb)
	PICTURE_DEF=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).def) PICTURE_FILE=$(abspath $(FINAL_DIR))/layout.ppm PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/picture.log; exit 1)
	python3 $(FLOW_DIR)/reduce_picture.py $(FINAL_DIR)/layout.ppm $(FINAL_DIR)/layout.png $(PICTURE_WIDTH)
	python3 $(FLOW_DIR)/png_note.py $(FINAL_DIR)/layout.png doc/layout.png \
	  "generated by make layout-picture (flow/picture.tcl, flow/reduce_picture.py)"

EARLY_INPUT = $(CTS_DIR)/$(DESIGN_NAME).def

# hand-off views of the routed block
# The timing models are written from constraints without the input drivers, because the model
# would count the clock port's driver into every arc. Each corner has a late and an early model.
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = SS FF TT
VIEW_SIDES = late early
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(foreach side,$(VIEW_SIDES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner)_$(side).lib))
VIEW_COVERED_LAYERS = M1 M2 M3 M4 M5
VIEW_STRAP_LAYERS = M7

# The model writer leaves the clock-to-output arcs underated. The derate step scales the late
# model's longest-path and the early model's shortest-path tables of these arcs by the derate of
# the constraints, where every cell and net on the arc's paths in the routed block carries the
# same one, and stops on any other arc. All other lines stay as the writer wrote them.
# $(1) holds the path tables, the model writer's files under raw/ and the model constraints, $(2) is the corner, $(3) the side.
view_derate = python3 $(FLOW_DIR)/views_derate.py $(1)/raw/$(DESIGN_NAME)_$(2)_$(3).lib $(1)/$(DESIGN_NAME)_$(2)_$(3).lib \
	--side $(3) --sdc $(1)/$(DESIGN_NAME).model.sdc --paths $(1)/$(DESIGN_NAME)_$(2).paths \
	--note "generated by make views (flow/views.tcl, flow/views_paths.tcl, flow/views_derate.py)"

.PHONY: views
views: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(RULES_DIR)/rules.txt
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract VIEW_DIR=$(VIEWS_DIR) $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)
	python3 $(FLOW_DIR)/views_lef.py $(VIEWS_DIR)/$(DESIGN_NAME).raw.lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --die $(VIEWS_DIR)/die_polygon.txt --tech-lef $(TECH_LEF) --reserved $(RULES_DIR)/reserved.tcl \
	  --covered $(VIEW_COVERED_LAYERS) --kept $(SUPPLY_LAYERS) \
	  --straps $(VIEW_STRAP_LAYERS) --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --note "generated by make views (flow/views.tcl, flow/views_lef.py)"
	grep -v '^set_driving_cell' $(FINAL_DIR)/$(DESIGN_NAME).sdc > $(VIEWS_DIR)/$(DESIGN_NAME).model.sdc
	rm -f $(VIEWS_DIR)/$(DESIGN_NAME)_*.lib $(VIEWS_DIR)/raw/$(DESIGN_NAME)_*.lib $(VIEWS_DIR)/$(DESIGN_NAME)_*.paths
	mkdir -p $(VIEWS_DIR)/raw
	$(foreach corner,$(VIEW_CORNERS),\
	  VIEW=$(corner) VIEW_DIR=$(VIEWS_DIR) VIEW_LIBS="$(subst _SS_,_$(corner)_,$(SLOW_LIBS))" \
	  $(PNR_RUN) $(FLOW_DIR)/views_paths.tcl > $(VIEWS_DIR)/$(corner)_paths.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/$(corner)_paths.log; exit 1);\
	  $(foreach side,$(VIEW_SIDES),\
	  VIEW=$(corner) VIEW_SIDE=$(side) VIEW_DIR=$(VIEWS_DIR) VIEW_LIBS="$(subst _SS_,_$(corner)_,$(SLOW_LIBS))" \
	  $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/$(corner)_$(side).log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/$(corner)_$(side).log; exit 1);\
	  $(call view_derate,$(VIEWS_DIR),$(corner),$(side)) 2>&1 | tee $(VIEWS_DIR)/$(corner)_$(side)_derate.log;))
	sed -i '1s|^/\*.*\*/$$|/* generated by make views (flow/views.tcl) */|' $(foreach model,$(VIEW_MODELS),$(dir $(model))raw/$(notdir $(model)))

# planted inputs of the derate step, each of which must stop it with its own message
VIEWS_DERATE_BAD_DIR ?= $(FLOW_BUILD)/views_derate_bad
VIEWS_DERATE_BAD_CORNER ?= SS

.PHONY: views-derate-bad
views-derate-bad:
	python3 $(FLOW_DIR)/views_derate_bad.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --corner $(VIEWS_DERATE_BAD_CORNER) \
	  --out $(VIEWS_DERATE_BAD_DIR) --step '$(call view_derate,{dir},{corner},{side})'

# hand-off set
# It is copied from the files that are there: a missing one stops it, and nothing upstream is
# built again. What is made from the routed database must not be older than it.
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_RELEASE = release 4.4, the compact low-power part with signals on M1 to M6, buffers at the pins, derated timing models, scan_en timed in the shift mode and the abort flags mended, sign-off level tmu_m6
HANDOFF_LAYOUT = $(addprefix $(FINAL_DIR)/$(DESIGN_NAME),.gds .v _physical.v .spef)
HANDOFF_DERIVED = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_MODELS) \
	$(foreach mode,$(SDC_MODES),$(FINAL_DIR)/$(DESIGN_NAME)_$(mode).sdc) $(FINAL_DIR)/rules_report.log $(FINAL_DIR)/spares.txt \
	$(FINAL_DIR)/scan_chains.txt
HANDOFF_RULES = $(FLOW_DIR)/rules/build_rules.py $(addprefix $(RULES_DIR)/,rules.txt tracks.tcl reserved.tcl padding.tcl clock_route.tcl)

handoff:
	missing=""; for file in $(FINAL_DIR)/$(DESIGN_NAME).odb $(HANDOFF_LAYOUT) $(HANDOFF_DERIVED) $(HANDOFF_RULES); do \
	  test -s $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing (made by make final views rules-report scan-chains)" >&2; exit 1; fi
	stale=""; for file in $(HANDOFF_LAYOUT) $(HANDOFF_DERIVED); do \
	  if [ $$file -ot $(FINAL_DIR)/$(DESIGN_NAME).odb ]; then stale="$$stale $$file"; fi; \
	done; \
	if [ -n "$$stale" ]; then echo "handoff: older than the routed database:$$stale" >&2; exit 1; fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/rules
	cp $(HANDOFF_LAYOUT) $(HANDOFF_DERIVED) $(HANDOFF_DIR)/
	cp $(HANDOFF_RULES) $(HANDOFF_DIR)/rules/
	cd $(HANDOFF_DIR) && { \
	  echo "# generated by make handoff (flow/flow.mk): sha256, size in bytes, file"; \
	  echo "# $(HANDOFF_RELEASE); every release names its cell $(DESIGN_NAME), so two releases' views never go into one library"; \
	  find . -type f ! -name manifest.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	    printf '%s  %s  %s\n' "$$(sha256sum < $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
	  done; } > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# the hand-off set against release 4.3's manifest: the LEF abstract and the rule files are release
# 4.3's byte for byte, and every file made from the new routed database is new
HANDOFF_EARLIER = views/release_4_3/manifest.txt
HANDOFF_KEPT = $(DESIGN_NAME).lef $(addprefix rules/,$(notdir $(HANDOFF_RULES)))
HANDOFF_NEW = $(filter-out $(HANDOFF_KEPT),$(notdir $(HANDOFF_LAYOUT) $(HANDOFF_DERIVED)))
HANDOFF_COMPARE = python3 $(FLOW_DIR)/handoff_compare.py $(HANDOFF_EARLIER) $(HANDOFF_DIR)/manifest.txt \
	--release "release 4.4" --changed $(HANDOFF_NEW)

.PHONY: handoff-compare handoff-compare-bad
handoff-compare:
	$(HANDOFF_COMPARE)

# a manifest with the abstract's checksum changed and one model set back to release 4.3's must fail
HANDOFF_BAD_DIR = $(FLOW_BUILD)/handoff_bad
handoff-compare-bad:
	mkdir -p $(HANDOFF_BAD_DIR)
	old_model=$$(awk '$$3 == "tmu_TT_early.lib" { print $$1 }' $(HANDOFF_EARLIER)); \
	awk -v model=$$old_model '$$3 == "tmu.lef" { $$1 = substr($$1, 2) substr($$1, 1, 1) } $$3 == "tmu_TT_early.lib" { $$1 = model } { print }' OFS='  ' \
	  $(HANDOFF_DIR)/manifest.txt > $(HANDOFF_BAD_DIR)/manifest.txt
	status=0; python3 $(FLOW_DIR)/handoff_compare.py $(HANDOFF_EARLIER) $(HANDOFF_BAD_DIR)/manifest.txt \
	  --release "release 4.4" --changed $(HANDOFF_NEW) > $(HANDOFF_BAD_DIR)/compare.log 2>&1 || status=$$?; \
	grep '^FAIL' $(HANDOFF_BAD_DIR)/compare.log || true; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL: handoff-compare: differs: tmu.lef' $(HANDOFF_BAD_DIR)/compare.log \
	    && grep -qx 'FAIL: handoff-compare: unchanged: tmu_TT_early.lib' $(HANDOFF_BAD_DIR)/compare.log; then \
	  echo "handoff-compare-bad: the changed abstract and the old model were detected"; \
	else \
	  echo "handoff-compare-bad: a change was not detected (exit $$status)" >&2; exit 1; \
	fi

# the known hard paths of the core clock on a placed database, or a routed one with its SPEF
HARD_PATHS_STAGE ?= $(PLACE_DIR)
export HARD_PATHS_STAGE

.PHONY: hard-paths
hard-paths: $(call when_missing,$(HARD_PATHS_STAGE)/$(DESIGN_NAME).odb)
	$(PNR_RUN) scripts/hard_paths.tcl > $(HARD_PATHS_STAGE)/hard_paths.rpt 2>&1 \
	  || (tail -20 $(HARD_PATHS_STAGE)/hard_paths.rpt; exit 1)
	grep '^hard path' $(HARD_PATHS_STAGE)/hard_paths.rpt

# any layout script with the flow's settings, for reports while closing timing
.PHONY: pnr-script
pnr-script:
	$(PNR_RUN) $(SCRIPT)

# the timing models read back at each corner: the abstract as the only macro of a small top, timed
# with its late and early model, against the routed block timed with its own netlist and
# parasitics, and the clock tree path arcs against the block's insertion delay
# Every corner runs before the target fails, so that all three have their tables. Models of
# one file a corner, as in release 4.0, are read with READBACK_LATE and READBACK_EARLY set to
# 'tmu_{corner}.lib'. READBACK_JUDGE lists the judgments, separated by commas: models judges the
# models as they are by the release 4.1 criteria, derated the same with the derates put on the
# instance by hand, pessimistic a top with the derates on every cell, and global the same top
# with 1.0 on the model's cell.
READBACK_DIR ?= $(FLOW_BUILD)/readback
READBACK_VIEWS ?= $(VIEWS_DIR)
READBACK_FINAL ?= $(FINAL_DIR)
READBACK_LATE ?= $(DESIGN_NAME)_{corner}_late.lib
READBACK_EARLY ?= $(DESIGN_NAME)_{corner}_early.lib
READBACK_JUDGE ?= models
READBACK_ARGS = $(READBACK_VIEWS) $(READBACK_FINAL) --late '$(READBACK_LATE)' --early '$(READBACK_EARLY)' \
	--judge $(READBACK_JUDGE)

.PHONY: views-readback views-readback-bad
views-readback:
	mkdir -p $(READBACK_DIR)
	status=0; for corner in $(VIEW_CORNERS); do \
	  PNR_RUN="$(PNR_RUN)" python3 scripts/readback/readback.py $(READBACK_ARGS) --corner $$corner \
	    --out $(READBACK_DIR)/$$corner > $(READBACK_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(worst at|readback:|misses of)' $(READBACK_DIR)/$$corner.log || tail -5 $(READBACK_DIR)/$$corner.log; \
	done; exit $$status

# the read-back's tables of every corner in one record file
READBACK_RECORD ?= $(READBACK_DIR)/readback.txt
READBACK_RECORD_TITLE ?= read-back of the timing models in $(READBACK_VIEWS) against $(READBACK_FINAL)

.PHONY: readback-record
readback-record:
	{ echo "# $(READBACK_RECORD_TITLE)"; \
	  echo "# generated by make readback-record (flow/flow.mk) from make views-readback READBACK_JUDGE=$(READBACK_JUDGE) (scripts/readback/readback.py); tables of each corner and driver pair, as written"; \
	  for corner in $(VIEW_CORNERS); do for table in constraints second insertion; do \
	    file=$(READBACK_DIR)/$$corner/table_$$table.txt; \
	    test -s $$file || { echo "readback-record: $$file is missing" >&2; exit 1; }; \
	    echo; cat $$file; \
	  done; done; } > $(READBACK_RECORD).part
	mv $(READBACK_RECORD).part $(READBACK_RECORD)

# planted faults at the slow corner: a changed setup arc in the late model and hold arc in the
# early model, an output's late arc set back to its underated value, another's arcs derated the
# wrong way in both models, a derated clock tree path arc, a missing model, and a missing, a cut
# and a short report and an insertion report with a line not understood
READBACK_BAD_DIR ?= $(FLOW_BUILD)/readback_bad
views-readback-bad:
	mkdir -p $(READBACK_BAD_DIR)
	PNR_RUN="$(PNR_RUN)" python3 scripts/readback/readback_bad.py $(READBACK_ARGS) --out $(READBACK_BAD_DIR)

# congestion map and vertical track budget of a global route: the route stage's first global
# route, or a trial of any clock-tree database (ROUTE_TRIAL_DB) routed with this level's layers
ROUTE_TRIAL_DB ?= $(CTS_DIR)/$(DESIGN_NAME).odb
ROUTE_TRIAL_DIR ?= $(FLOW_BUILD)/route_trial
CONGESTION_DIR ?= $(ROUTE_DIR)/global
CONGESTION_DEF ?= $(CTS_DIR)/$(DESIGN_NAME).def

# usage of the first global route within 8 um of the notch's inside corner, and a copy with one
# gcell edge there filled over capacity, which must fail
.PHONY: route-window route-window-bad
route-window:
	python3 scripts/route_window.py $(CONGESTION_DIR)/gcells.txt --outline $(FLOORPLAN_DIR)/outline.txt

ROUTE_WINDOW_BAD_DIR = $(FLOW_BUILD)/route_window_bad
route-window-bad:
	mkdir -p $(ROUTE_WINDOW_BAD_DIR)
	awk '!done && $$3 >= 154 && $$3 <= 158 && $$4 >= 78 && $$4 <= 82 { $$8 = $$7 + 1; done = 1 } { print }' \
	  $(CONGESTION_DIR)/gcells.txt > $(ROUTE_WINDOW_BAD_DIR)/gcells.txt
	status=0; python3 scripts/route_window.py $(ROUTE_WINDOW_BAD_DIR)/gcells.txt --outline $(FLOORPLAN_DIR)/outline.txt \
	  > $(ROUTE_WINDOW_BAD_DIR)/route_window.log 2>&1 || status=$$?; \
	cat $(ROUTE_WINDOW_BAD_DIR)/route_window.log; \
	if [ $$status -eq 1 ] && grep -Eq ' [1-9][0-9]* of [0-9]+ gcell edges over capacity' $(ROUTE_WINDOW_BAD_DIR)/route_window.log; then \
	  echo "route-window-bad: the overfull gcell edge was detected"; \
	else \
	  echo "route-window-bad: the overfull gcell edge was not detected (exit $$status)" >&2; exit 1; \
	fi

.PHONY: route-trial congestion-map
route-trial:
	mkdir -p $(ROUTE_TRIAL_DIR)
	TRIAL_DB=$(ROUTE_TRIAL_DB) TRIAL_DIR=$(ROUTE_TRIAL_DIR) $(PNR_RUN) scripts/route_trial.tcl > $(ROUTE_TRIAL_DIR)/trial.log 2>&1 \
	  || (tail -20 $(ROUTE_TRIAL_DIR)/trial.log; exit 1)
	grep -E '^(trial|M[0-9] |Total |\[INFO GRT-9011\])' $(ROUTE_TRIAL_DIR)/trial.log
	$(MAKE) --no-print-directory congestion-map CONGESTION_DIR=$(ROUTE_TRIAL_DIR) CONGESTION_DEF=$(ROUTE_TRIAL_DB:.odb=.def)

congestion-map:
	python3 scripts/congestion_map.py $(CONGESTION_DIR)/gcells.txt --def $(CONGESTION_DEF) --lef $(MACRO_LEFS) \
	  --trunk-guides $(CONGESTION_DIR)/trunk_guides.txt --png $(CONGESTION_DIR)/congestion.png --budget $(CONGESTION_DIR)/budget.txt
