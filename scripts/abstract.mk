# abstract of release 4.1
# Release 4.1 gives the top release 4.0's views to use as they are, so its LEF abstract must equal
# release 4.0's byte for byte, and the M7 obstruction must still be exactly the M7 straps of the
# routed DEF, with no other M7 metal in the DEF. The check reads the routed DEF, so it runs once
# the layout is final.
RELEASE_4_0_LEF = views/release_4_0/tmu.lef
RELEASE_4_0_LEF_SHA256 = eb62ad93fa3f8a3bc497b54d2788a3e1ea3fb46e766721cba3ac98d12c26bcdb
ABSTRACT_CHECK_FILES ?= views/tmu.lef
ABSTRACT_CHECK_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
ABSTRACT_CHECK = python3 scripts/abstract_check.py --reference $(RELEASE_4_0_LEF) \
	--reference-sha256 $(RELEASE_4_0_LEF_SHA256) --release 4.0 --def $(ABSTRACT_CHECK_DEF)

.PHONY: abstract-check abstract-check-bad
abstract-check:
	status=0; for file in $(ABSTRACT_CHECK_FILES); do $(ABSTRACT_CHECK) $$file || status=1; done; exit $$status

# copies with a moved supply pin, a moved signal pin and a widened M7 strap must each fail
# The unchanged copy must pass first, so that each failure is the planted fault's own.
ABSTRACT_BAD_DIR = $(BUILD)/abstract_check_bad
ABSTRACT_BAD_LEF ?= views/tmu.lef
ABSTRACT_BAD_PIN = act_rd_addr[0]
ABSTRACT_PLANT = python3 tests/cases/abstract_bad/plant_fault.py

abstract-check-bad:
	rm -rf $(ABSTRACT_BAD_DIR)
	mkdir -p $(ABSTRACT_BAD_DIR)
	cp $(ABSTRACT_BAD_LEF) $(ABSTRACT_BAD_DIR)/base.lef
	$(ABSTRACT_PLANT) supply_pin $(ABSTRACT_BAD_LEF) $(ABSTRACT_BAD_DIR)/supply_pin.lef
	$(ABSTRACT_PLANT) signal_pin --pin '$(ABSTRACT_BAD_PIN)' $(ABSTRACT_BAD_LEF) $(ABSTRACT_BAD_DIR)/signal_pin.lef
	$(ABSTRACT_PLANT) strap $(ABSTRACT_BAD_LEF) $(ABSTRACT_BAD_DIR)/strap.lef
	check() { \
	  if [ $$1 != base ] && cmp -s $(ABSTRACT_BAD_DIR)/base.lef $(ABSTRACT_BAD_DIR)/$$1.lef; then \
	    echo "abstract-check-bad: nothing was planted in $$1.lef"; return 1; \
	  fi; \
	  status=0; $(ABSTRACT_CHECK) $(ABSTRACT_BAD_DIR)/$$1.lef > $(ABSTRACT_BAD_DIR)/$$1.log 2>&1 || status=$$?; \
	  echo "$$1.lef (exit $$status):"; grep -E '^(FAIL|abstract check:)' $(ABSTRACT_BAD_DIR)/$$1.log; \
	  [ $$status -eq $$2 ] && grep -qF "$$3" $(ABSTRACT_BAD_DIR)/$$1.log; \
	}; \
	check base 0 'abstract check: PASS' || { \
	  echo "abstract-check-bad: the unchanged copy of $(ABSTRACT_BAD_LEF) fails, so a planted fault could go unseen" >&2; \
	  exit 1; }; \
	missed=""; \
	check supply_pin 1 'FAIL: abstract: PIN VDD differs' || missed="$$missed supply_pin"; \
	check signal_pin 1 'FAIL: abstract: PIN $(ABSTRACT_BAD_PIN) differs' || missed="$$missed signal_pin"; \
	check strap 1 'FAIL: M7 obstruction: straps of $(ABSTRACT_CHECK_DEF) missing 1 of' || missed="$$missed strap"; \
	if [ -n "$$missed" ]; then echo "abstract-check-bad: planted faults passed:$$missed" >&2; exit 1; fi; \
	echo "abstract-check-bad: every planted fault was detected"
