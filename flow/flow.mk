FLOW_DIR ?= flow
FLOW_BUILD ?= build/tmu
include $(FLOW_DIR)/config.mk
export FLOW_DIR FLOW_BUILD

FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
ECO_DIR = $(FLOW_BUILD)/eco
START_DIR = $(FLOW_BUILD)/start
SPARE_PATCH_DIR = $(FLOW_BUILD)/spare_patch
SPARE_ROUTE_DIR = $(FLOW_BUILD)/spare_route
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
    $(addprefix $(FLOW_DIR)/,place.tcl scan_stitch.tcl scan_enable.tcl place_report.tcl)
	mkdir -p $(PLACE_DIR)
	$(PNR_RUN) $(FLOW_DIR)/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || (tail -30 $(PLACE_DIR)/place.log; exit 1)

cts: $(CTS_DIR)/$(DESIGN_NAME).odb

$(CTS_DIR)/$(DESIGN_NAME).odb: $(PLACE_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) $(RULES_DIR)/rules.txt \
    $(FLOW_DIR)/cts.tcl $(STAGE_SCRIPTS) $(CTS_HOOK)
	mkdir -p $(CTS_DIR)
	$(PNR_RUN) $(FLOW_DIR)/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	  || (tail -30 $(CTS_DIR)/cts.log; exit 1)

route: $(ROUTE_DIR)/$(DESIGN_NAME).odb

# Both routing stages end on the router's own report of the markers left: any marker other than
# the short and end-of-line spacing of a notch-edge port against the notch fails the stage.
$(ROUTE_DIR)/$(DESIGN_NAME).odb: $(CTS_DIR)/$(DESIGN_NAME).odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/clock_trunks.tcl \
    $(FLOW_DIR)/route_markers.py $(STAGE_SCRIPTS) $(ROUTE_HOOK)
	mkdir -p $(ROUTE_DIR)
	rm -f $(ROUTE_DIR)/drc.rpt
	$(PNR_RUN) $(FLOW_DIR)/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/route.log; exit 1)
	python3 $(FLOW_DIR)/route_markers.py $(ROUTE_DIR)/drc.rpt --def $(ROUTE_DIR)/$(DESIGN_NAME).def --stage route \
	  | tee -a $(ROUTE_DIR)/route.log

eco: $(ECO_DIR)/$(DESIGN_NAME).odb

$(ECO_DIR)/$(DESIGN_NAME).odb: $(ROUTE_DIR)/$(DESIGN_NAME).odb $(SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_trunks.tcl \
    $(FLOW_DIR)/route_markers.py $(STAGE_SCRIPTS) $(ROUTE_HOOK)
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

# table of the spare cells for the hand-off, with the use of each spare that the patch took
USED_SPARES = $(SPARE_PATCH_DIR)/used_spares.txt

$(FINAL_DIR)/spares.txt: $(FINAL_DIR)/$(DESIGN_NAME).odb $(USED_SPARES) scripts/spare_table.py
	python3 scripts/spare_table.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --used-spares $(USED_SPARES) --out $@

# the final stage takes the routed spare-cell database of release 1.2
export FINAL_FROM = spare_route

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(SPARE_ROUTE_DIR)/$(DESIGN_NAME).odb $(FLOW_DIR)/final.tcl $(STAGE_SCRIPTS)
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

# start database of release 1.2
# Release 1.2 is a metal-only ECO on the routed database of release 1.1. That database is rebuilt
# from the release 1.1 commit's own files, not from this checkout's scripts (its own make first
# rebuilds release 1.0 from the archive that it holds), and its routed DEF must have the release
# checksum before any later stage reads it.
RELEASE_COMMIT = 17bc1c7f0844db41cf787a0a3e93afbcf9466abd
RELEASE_DEF_SHA256 = 144ceeb694158fb48d64af222bbb8aaf8fd56a49c9467d86a1ce5fcde245acd8
RELEASE_ARCHIVE = releases/release_1_1.tar.gz
START_SOURCE ?= history
START_TREE = $(dir $(FLOW_BUILD))release_1_1

.PHONY: start start-bad

start: $(START_DIR)/$(DESIGN_NAME).def

$(START_DIR)/source.sha256: FORCE
	$(call stamp,$(FLOW_DIR)/start.sh $(FLOW_DIR)/start_check.py,$(RELEASE_COMMIT) $(RELEASE_DEF_SHA256) $(RELEASE_ARCHIVE))

$(START_DIR)/$(DESIGN_NAME).def: $(START_DIR)/source.sha256
	bash $(FLOW_DIR)/start.sh $(RELEASE_COMMIT) $(RELEASE_DEF_SHA256) $(START_SOURCE) $(RELEASE_ARCHIVE) \
	  $(START_TREE) $(START_DIR)

# a start whose placement differs by one site must fail the check
START_BAD_DIR = $(FLOW_BUILD)/start_bad
start-bad: $(call when_missing,$(START_DIR)/$(DESIGN_NAME).def)
	mkdir -p $(START_BAD_DIR)
	awk '!moved && /^    - _[0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(START_DIR)/$(DESIGN_NAME).def > $(START_BAD_DIR)/$(DESIGN_NAME).def
	status=0; python3 $(FLOW_DIR)/start_check.py $(START_BAD_DIR)/$(DESIGN_NAME).def $(RELEASE_DEF_SHA256) \
	  > $(START_BAD_DIR)/start_check.log 2>&1 || status=$$?; \
	cat $(START_BAD_DIR)/start_check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: start' $(START_BAD_DIR)/start_check.log; then \
	  echo "start-bad: the changed start was detected"; \
	else \
	  echo "start-bad: the changed start was not detected (exit $$status)" >&2; exit 1; \
	fi

# spare-cell patch
# The change is made of spare cells alone, found and joined by a script. The patched netlist
# must be proved equal to the new synthesis before routing, with the used spare flop matched to
# its RTL register by a list that the patch writes.
SPARE_EQUIV_DIR = $(realpath $(BUILD))/tmu/spare_patch
export SPARE_TOP_LAYER = M5
export SPARE_ROUTE_LAYERS = M1-M5
SPARE_LAYERS = M1 M2 M3 M4 M5

.PHONY: spare-patch spare-patch-bad spare-route

spare-patch: $(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb

$(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb: $(START_DIR)/$(DESIGN_NAME).def $(SYNTH_NETLIST) $(RULES_DIR)/rules.txt $(FLOW_DIR)/spare_patch.tcl \
    $(FLOW_DIR)/load.tcl tools/equiv_netlists.py
	mkdir -p $(SPARE_PATCH_DIR)
	$(PNR_RUN) $(FLOW_DIR)/spare_patch.tcl > $(SPARE_PATCH_DIR)/spare_patch.log 2>&1 \
	  || (tail -30 $(SPARE_PATCH_DIR)/spare_patch.log; exit 1)
	grep '^spare patch:' $(SPARE_PATCH_DIR)/spare_patch.log
	$(NETLIST_EQUIV) --mode proof --work $(SPARE_EQUIV_DIR)/proof --golden $(SYNTH_NETLIST) \
	  --candidate $(SPARE_PATCH_DIR)/$(DESIGN_NAME).v --match $(SPARE_PATCH_DIR)/register_match.txt || { rm -f $@; exit 1; }

# a wrong match (the used flop's entry naming the free flop of its group), an entry that matches
# nothing and the unpatched netlist must each fail the proof
spare-patch-bad: $(call when_missing,$(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb)
	mkdir -p $(SPARE_PATCH_DIR)/bad
	awk 'NR == 1 { print; next } { sub(/_flop_[0-9]+ /, "_flop_9 "); print }' $(SPARE_PATCH_DIR)/register_match.txt \
	  > $(SPARE_PATCH_DIR)/bad/missing_match.txt
	sed -E '/^#/! { s/_flop_0 /_flop_T /; s/_flop_1 /_flop_0 /; s/_flop_T /_flop_1 / }' $(SPARE_PATCH_DIR)/register_match.txt \
	  > $(SPARE_PATCH_DIR)/bad/wrong_match.txt
	for case in wrong_match:$(SPARE_PATCH_DIR)/$(DESIGN_NAME).v:$(SPARE_PATCH_DIR)/bad/wrong_match.txt \
	    missing_match:$(SPARE_PATCH_DIR)/$(DESIGN_NAME).v:$(SPARE_PATCH_DIR)/bad/missing_match.txt \
	    unpatched:$(START_DIR)/$(DESIGN_NAME).v:$(SPARE_PATCH_DIR)/register_match.txt; do \
	  IFS=: read -r name candidate match <<< "$$case"; \
	  status=0; $(NETLIST_EQUIV) --mode proof --work $(SPARE_EQUIV_DIR)/bad_$$name --golden $(SYNTH_NETLIST) \
	    --candidate $$candidate --match $$match > $(SPARE_PATCH_DIR)/bad/$$name.log 2>&1 || status=$$?; \
	  tail -2 $(SPARE_PATCH_DIR)/bad/$$name.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL: ' $(SPARE_PATCH_DIR)/bad/$$name.log; then \
	    echo "spare-patch-bad: $$name was refused"; \
	  else \
	    echo "spare-patch-bad: $$name was not refused (exit $$status)" >&2; exit 1; \
	  fi; \
	done

# spare-cell routing
# Only the changed nets are routed, with every other net held as fixed wiring, and the routed
# DEF must keep every other net's entry line for line.
spare-route: $(SPARE_ROUTE_DIR)/$(DESIGN_NAME).odb

$(SPARE_ROUTE_DIR)/$(DESIGN_NAME).odb: $(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb $(FLOW_DIR)/spare_route.tcl \
    $(FLOW_DIR)/rerouted_nets.py $(FLOW_DIR)/route_markers.py
	mkdir -p $(SPARE_ROUTE_DIR)
	rm -f $(SPARE_ROUTE_DIR)/drc.rpt
	$(PNR_RUN) $(FLOW_DIR)/spare_route.tcl > $(SPARE_ROUTE_DIR)/spare_route.log 2>&1 \
	  || (tail -30 $(SPARE_ROUTE_DIR)/spare_route.log; rm -f $@; exit 1)
	grep '^spare route:' $(SPARE_ROUTE_DIR)/spare_route.log
	python3 $(FLOW_DIR)/route_markers.py $(SPARE_ROUTE_DIR)/drc.rpt --def $(SPARE_ROUTE_DIR)/$(DESIGN_NAME).def \
	  --stage spare_route | tee -a $(SPARE_ROUTE_DIR)/spare_route.log || { rm -f $@; exit 1; }
	python3 $(FLOW_DIR)/rerouted_nets.py $(SPARE_PATCH_DIR)/$(DESIGN_NAME).def $(SPARE_ROUTE_DIR)/$(DESIGN_NAME).def \
	  $(SPARE_PATCH_DIR)/changed_nets.txt --layers $(SPARE_LAYERS) --list $(SPARE_ROUTE_DIR)/rerouted_nets.txt \
	  | tee -a $(SPARE_ROUTE_DIR)/spare_route.log || { rm -f $@; exit 1; }

# except list of the sign-off configuration
# It is written from the patch stage's match list, and a committed list that differs from it
# stops the build.
.PHONY: frozen-except frozen-except-check frozen-except-bad

frozen-except: $(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb
	python3 scripts/frozen_except.py $(SIGNOFF_CONFIG) $(SPARE_PATCH_DIR)/register_match.txt

frozen-except-check: $(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb
	python3 scripts/frozen_except.py --check $(SIGNOFF_CONFIG) $(SPARE_PATCH_DIR)/register_match.txt

# a configuration whose list names another spare flop must fail the check
FROZEN_BAD_DIR = $(FLOW_BUILD)/frozen_bad
frozen-except-bad: $(call when_missing,$(SPARE_PATCH_DIR)/$(DESIGN_NAME).odb)
	mkdir -p $(FROZEN_BAD_DIR)
	sed -E 's/^(  "spare_[0-9]+_flop_)[0-9]+"/\19"/' $(SIGNOFF_CONFIG) > $(FROZEN_BAD_DIR)/config.toml
	status=0; python3 scripts/frozen_except.py --check $(FROZEN_BAD_DIR)/config.toml $(SPARE_PATCH_DIR)/register_match.txt \
	  > $(FROZEN_BAD_DIR)/check.log 2>&1 || status=$$?; \
	cat $(FROZEN_BAD_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q 'is stale' $(FROZEN_BAD_DIR)/check.log; then \
	  echo "frozen-except-bad: the stale list was detected"; \
	else \
	  echo "frozen-except-bad: the stale list was not detected (exit $$status)" >&2; exit 1; \
	fi

# except list of release 1.1
# Release 1.1's configuration stands in its commit, with the list that its own script wrote from
# its patch stage. The start tree holds that commit's files and that stage's output, so make
# writes the list again with the release's own script and fails if the committed list differs;
# the bad case drops one removed gate first and must fail.
RELEASE_EXCEPT_DIR = $(FLOW_BUILD)/release_1_1_except
.PHONY: release-1-1-except-check release-1-1-except-bad

release-1-1-except-check: $(START_DIR)/$(DESIGN_NAME).def
	bash scripts/release_except.sh $(START_TREE)/src $(RELEASE_EXCEPT_DIR)/check

release-1-1-except-bad: $(call when_missing,$(START_DIR)/$(DESIGN_NAME).def)
	status=0; bash scripts/release_except.sh $(START_TREE)/src $(RELEASE_EXCEPT_DIR)/bad drop-one \
	  > $(RELEASE_EXCEPT_DIR)_bad.log 2>&1 || status=$$?; \
	cat $(RELEASE_EXCEPT_DIR)_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'is stale' $(RELEASE_EXCEPT_DIR)_bad.log; then \
	  echo "release-1-1-except-bad: the stale list was detected"; \
	else \
	  echo "release-1-1-except-bad: the stale list was not detected (exit $$status)" >&2; exit 1; \
	fi

# layers of the release 1.1 and 1.2 GDS
# Only the masks of M1 to M5 and V1 to V4 may differ; every base layer and every layer above
# must be equal.
GDS_CHANGED_LAYERS = M1 M2 M3 M4 M5 V1 V2 V3 V4
GDS_LAYER_NAMES = $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: gds-layers gds-layers-bad

gds-layers: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).gds)
	python3 scripts/gds_layers.py $(START_DIR)/$(DESIGN_NAME).gds $(FINAL_DIR)/$(DESIGN_NAME).gds \
	  --properties $(GDS_LAYER_NAMES) --allowed $(GDS_CHANGED_LAYERS) | tee $(FINAL_DIR)/gds_layers.txt

# a copy of the final GDS with one box added on M6 must fail
GDS_BAD_DIR = $(FLOW_BUILD)/gds_bad
gds-layers-bad: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).gds)
	mkdir -p $(GDS_BAD_DIR)
	python3 tests/cases/gds_bad/plant_shape.py $(FINAL_DIR)/$(DESIGN_NAME).gds $(GDS_BAD_DIR)/$(DESIGN_NAME).gds
	status=0; python3 scripts/gds_layers.py $(START_DIR)/$(DESIGN_NAME).gds $(GDS_BAD_DIR)/$(DESIGN_NAME).gds \
	  --properties $(GDS_LAYER_NAMES) --allowed $(GDS_CHANGED_LAYERS) > $(GDS_BAD_DIR)/gds_layers.txt 2>&1 || status=$$?; \
	tail -2 $(GDS_BAD_DIR)/gds_layers.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: gds_layers: layers outside .*60/0 M6' $(GDS_BAD_DIR)/gds_layers.txt; then \
	  echo "gds-layers-bad: the planted M6 shape was detected"; \
	else \
	  echo "gds-layers-bad: the planted M6 shape was not detected (exit $$status)" >&2; exit 1; \
	fi

CLOCK_REPORT_DB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
CLOCK_REPORT_PARASITICS ?= $(FINAL_DIR)/$(DESIGN_NAME).spef
CLOCK_SKEW_LIMIT_PS ?= 60
CLOCK_INSERTION_LIMIT_PS ?= 380
export CLOCK_REPORT_DB CLOCK_REPORT_PARASITICS CLOCK_SKEW_LIMIT_PS CLOCK_INSERTION_LIMIT_PS
export CLOCK_REPORT_CLOCK = clk

clock-report: $(call when_missing,$(CLOCK_REPORT_DB))
	mkdir -p $(FINAL_DIR)
	$(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FINAL_DIR)/clock_report.log | grep -E '^(corner|slow|fast|FAIL|clock report)'

# a copy of the tree with a chain of buffers planted before one register must fail
CLOCK_BAD_DIR = $(FLOW_BUILD)/clock_bad
clock-report-bad: $(call when_missing,$(START_DIR)/$(DESIGN_NAME).odb)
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
	    && grep -q '^FAIL: reserved' $(RULES_BAD_DIR)/rules_report.log \
	    && grep -q '^FAIL: clock trunk' $(RULES_BAD_DIR)/rules_report.log; then \
	  echo "rules-report-bad: every planted fault was detected"; \
	else \
	  echo "rules-report-bad: a planted fault was missed (exit $$status)" >&2; exit 1; \
	fi

# a copy of the router's report with a planted marker of another kind must fail
ROUTE_MARKERS_BAD_DIR = $(FLOW_BUILD)/route_markers_bad
route-markers-bad: $(call when_missing,$(SPARE_ROUTE_DIR)/$(DESIGN_NAME).odb)
	mkdir -p $(ROUTE_MARKERS_BAD_DIR)
	cp $(SPARE_ROUTE_DIR)/drc.rpt $(ROUTE_MARKERS_BAD_DIR)/drc.rpt
	printf 'violation type: Metal Spacing\n\tsrcs: net:key_data[0] net:key_data[1]\n\tbbox = (20.0000, 30.0000) - (20.0240, 30.0480) on Layer M2\n' \
	  >> $(ROUTE_MARKERS_BAD_DIR)/drc.rpt
	status=0; python3 $(FLOW_DIR)/route_markers.py $(ROUTE_MARKERS_BAD_DIR)/drc.rpt --def $(SPARE_ROUTE_DIR)/$(DESIGN_NAME).def \
	  --stage route > $(ROUTE_MARKERS_BAD_DIR)/route_markers.log 2>&1 || status=$$?; \
	cat $(ROUTE_MARKERS_BAD_DIR)/route_markers.log; \
	if [ $$status -eq 1 ] && grep -q '^route markers: .*, 1 other$$' $(ROUTE_MARKERS_BAD_DIR)/route_markers.log; then \
	  echo "route-markers-bad: the planted marker was detected"; \
	else \
	  echo "route-markers-bad: the planted marker was not detected (exit $$status)" >&2; exit 1; \
	fi

# The placement of release 1.2 is release 1.1's, so the routed DEF is checked, with the chains
# traced from the routed netlist and the outline of the start database.
check-placement: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(FINAL_DIR)/scan_chains.txt
	python3 scripts/check_placement.py --floorplan $(START_DIR)/outline.txt --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --chains $(FINAL_DIR)/scan_chains.txt --netlist $(SYNTH_NETLIST) --used-spares $(USED_SPARES)

check-placement-bad: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(FINAL_DIR)/scan_chains.txt
	mkdir -p $(FLOW_BUILD)/placement_bad
	python3 tests/cases/placement_bad/break_placement.py tests/cases/placement_bad/faults.txt \
	  $(FINAL_DIR)/$(DESIGN_NAME).def $(START_DIR)/outline.txt $(FINAL_DIR)/scan_chains.txt \
	  $(SYNTH_NETLIST) $(USED_SPARES) $(FLOW_BUILD)/placement_bad

PICTURE_WIDTH ?= 900

layout-picture: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb)
	PICTURE_DEF=$(abspath $(FINAL_DIR)/$(DESIGN_NAME).def) PICTURE_FILE=$(abspath $(FINAL_DIR))/layout.ppm PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/picture.log; exit 1)
	python3 $(FLOW_DIR)/reduce_picture.py $(FINAL_DIR)/layout.ppm $(FINAL_DIR)/layout.png $(PICTURE_WIDTH)
	python3 $(FLOW_DIR)/png_note.py $(FINAL_DIR)/layout.png doc/layout.png \
	  "generated by make layout-picture (flow/picture.tcl, flow/reduce_picture.py)"

EARLY_INPUT = $(SPARE_PATCH_DIR)/$(DESIGN_NAME).def
CI_FLOW_TARGETS += start start-bad release-1-1-except-check release-1-1-except-bad spare-patch spare-patch-bad \
	frozen-except-check frozen-except-bad spare-route route-markers-bad

# hand-off views of the routed block
# The timing models are written from constraints without the input drivers, because the model
# would count the clock port's driver into every arc.
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = SS FF TT
VIEW_COVERED_LAYERS = M1 M2 M3 M4 M5

.PHONY: views
views: $(call when_missing,$(FINAL_DIR)/$(DESIGN_NAME).odb) $(RULES_DIR)/rules.txt
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract VIEW_DIR=$(VIEWS_DIR) $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)
	python3 $(FLOW_DIR)/views_lef.py $(VIEWS_DIR)/$(DESIGN_NAME).raw.lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --die $(VIEWS_DIR)/die_polygon.txt --tech-lef $(TECH_LEF) --reserved $(RULES_DIR)/reserved.tcl \
	  --covered $(VIEW_COVERED_LAYERS) --kept $(SUPPLY_LAYERS) \
	  --note "generated by make views (flow/views.tcl, flow/views_lef.py)"
	grep -v '^set_driving_cell' $(FINAL_DIR)/$(DESIGN_NAME).sdc > $(VIEWS_DIR)/$(DESIGN_NAME).model.sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW=$(corner) VIEW_DIR=$(VIEWS_DIR) VIEW_LIBS="$(subst _SS_,_$(corner)_,$(SLOW_LIBS))" \
	  $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/$(corner).log 2>&1 || (tail -20 $(VIEWS_DIR)/$(corner).log; exit 1);)
	sed -i '1s|^/\*.*\*/$$|/* generated by make views (flow/views.tcl) */|' $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

# hand-off set
# It is copied from the files that are there: a missing one stops it, and nothing upstream is
# built again. What is made from the routed database must not be older than it.
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_LAYOUT = $(addprefix $(FINAL_DIR)/$(DESIGN_NAME),.gds .v _physical.v .spef)
HANDOFF_DERIVED = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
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
	  find . -type f ! -name manifest.txt | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	    printf '%s  %s  %s\n' "$$(sha256sum < $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
	  done; } > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
