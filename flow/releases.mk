# earlier releases
# Release 1.2 is the 1.35 GHz grade (level tmu). It is rebuilt from the release commit's own files,
# not from this checkout's scripts, and its own make rebuilds releases 1.1 and 1.0 from the
# archives that it holds. Its routed DEF must have the release checksum.
RELEASE_1_2_COMMIT = b547818c99f7752a3ccad50dda044a1b2fa8cb03
RELEASE_1_2_DEF_SHA256 = 6db1041c93faa0d8cf83de8a9eead5d3e3fd54e9b92c86cbafe6ee21713bf522
RELEASE_1_2_ARCHIVE = releases/release_1_2.tar.gz
RELEASE_SOURCE ?= history
RELEASE_1_2_TREE = $(BUILD)/release_1_2
RELEASE_1_2 = bash flow/release_tree.sh $(RELEASE_1_2_COMMIT) $(RELEASE_1_2_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_1_2_ARCHIVE) $(RELEASE_1_2_TREE)

# Release 2.0 is the 1.5 GHz grade in the full outline (level tmu_1g5). This tree's RTL changed
# for release 3.0, so release 2.0 is rebuilt from its last commit in the same way.
RELEASE_2_0_COMMIT = 216c0e46ff336768390c3fb55be4ba1a33690c43
RELEASE_2_0_DEF_SHA256 = e29ed68fb409b1cfe3c16a81757fed4560526ecd12617714b66b1b62e067d27f
RELEASE_2_0_ARCHIVE = releases/release_2_0.tar.gz
RELEASE_2_0_TREE = $(BUILD)/release_2_0
RELEASE_2_0 = bash flow/release_tree.sh $(RELEASE_2_0_COMMIT) $(RELEASE_2_0_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_2_0_ARCHIVE) $(RELEASE_2_0_TREE)

# Release 3.0 is the compact part (level tmu_compact). This tree's RTL changed for release 3.1, so
# release 3.0 is rebuilt from its last commit in the same way, with its own build folder.
RELEASE_3_0_COMMIT = 343858cf09925bf6a16a4cdd3015f2f0097e1d2a
RELEASE_3_0_DEF_SHA256 = 6940575d4a03bf8150a42cbba635288747620fd37795fa34490272c00b990f67
RELEASE_3_0_ARCHIVE = releases/release_3_0.tar.gz
RELEASE_3_0_TREE = $(BUILD)/release_3_0
RELEASE_3_0 = bash flow/release_tree.sh $(RELEASE_3_0_COMMIT) $(RELEASE_3_0_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_3_0_ARCHIVE) $(RELEASE_3_0_TREE)

.PHONY: release-1-2 release-1-2-signoff release-1-2-bad release-2-0 release-2-0-signoff release-2-0-bad \
	release-3-0 release-3-0-signoff release-3-0-bad release-archive

# the routed database of release 1.2
release-1-2:
	$(RELEASE_1_2) final

# level tmu signed off on it, with the release's own checks and hand-off set
release-1-2-signoff:
	$(RELEASE_1_2) signoff

# a routed DEF with one cell moved by one site must fail the checksum
release-1-2-bad: $(call when_missing,$(RELEASE_1_2_TREE)/src/build/tmu/final/tmu.def)
	mkdir -p $(RELEASE_1_2_TREE)/bad
	awk '!moved && /^    - [A-Za-z0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(RELEASE_1_2_TREE)/src/build/tmu/final/tmu.def > $(RELEASE_1_2_TREE)/bad/tmu.def
	status=0; python3 flow/release_check.py $(RELEASE_1_2_TREE)/bad/tmu.def $(RELEASE_1_2_DEF_SHA256) \
	  > $(RELEASE_1_2_TREE)/bad/check.log 2>&1 || status=$$?; \
	cat $(RELEASE_1_2_TREE)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(RELEASE_1_2_TREE)/bad/check.log; then \
	  echo "release-1-2-bad: the changed database was detected"; \
	else \
	  echo "release-1-2-bad: the changed database was not detected (exit $$status)" >&2; exit 1; \
	fi

# the routed database of release 2.0
release-2-0:
	$(RELEASE_2_0) final

# level tmu_1g5 signed off on it, with the release's own checks and hand-off set
release-2-0-signoff:
	$(RELEASE_2_0) signoff

# a routed DEF with one cell moved by one site must fail the checksum
release-2-0-bad: $(call when_missing,$(RELEASE_2_0_TREE)/src/build/tmu/final/tmu.def)
	mkdir -p $(RELEASE_2_0_TREE)/bad
	awk '!moved && /^    - [A-Za-z0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(RELEASE_2_0_TREE)/src/build/tmu/final/tmu.def > $(RELEASE_2_0_TREE)/bad/tmu.def
	status=0; python3 flow/release_check.py $(RELEASE_2_0_TREE)/bad/tmu.def $(RELEASE_2_0_DEF_SHA256) \
	  > $(RELEASE_2_0_TREE)/bad/check.log 2>&1 || status=$$?; \
	cat $(RELEASE_2_0_TREE)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(RELEASE_2_0_TREE)/bad/check.log; then \
	  echo "release-2-0-bad: the changed database was detected"; \
	else \
	  echo "release-2-0-bad: the changed database was not detected (exit $$status)" >&2; exit 1; \
	fi

# the routed database of release 3.0
release-3-0:
	$(RELEASE_3_0) final tmu_compact

# level tmu_compact signed off on it, with the release's own checks and hand-off set
release-3-0-signoff:
	$(RELEASE_3_0) signoff tmu_compact

# a routed DEF with one cell moved by one site must fail the checksum
release-3-0-bad: $(call when_missing,$(RELEASE_3_0_TREE)/src/build/tmu_compact/final/tmu.def)
	mkdir -p $(RELEASE_3_0_TREE)/bad
	awk '!moved && /^    - [A-Za-z0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(RELEASE_3_0_TREE)/src/build/tmu_compact/final/tmu.def > $(RELEASE_3_0_TREE)/bad/tmu.def
	status=0; python3 flow/release_check.py $(RELEASE_3_0_TREE)/bad/tmu.def $(RELEASE_3_0_DEF_SHA256) \
	  > $(RELEASE_3_0_TREE)/bad/check.log 2>&1 || status=$$?; \
	cat $(RELEASE_3_0_TREE)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(RELEASE_3_0_TREE)/bad/check.log; then \
	  echo "release-3-0-bad: the changed database was detected"; \
	else \
	  echo "release-3-0-bad: the changed database was not detected (exit $$status)" >&2; exit 1; \
	fi

# the release sources as archives, for a checkout without history (RELEASE_SOURCE=archive)
release-archive:
	mkdir -p releases
	git archive --format=tar.gz --prefix=release_1_2/ $(RELEASE_1_2_COMMIT) > $(RELEASE_1_2_ARCHIVE)
	git archive --format=tar.gz --prefix=release_2_0/ $(RELEASE_2_0_COMMIT) > $(RELEASE_2_0_ARCHIVE)
	git archive --format=tar.gz --prefix=release_3_0/ $(RELEASE_3_0_COMMIT) > $(RELEASE_3_0_ARCHIVE)

# source baseline of release 2.0
# The first commit of release 2.0 took release 1.2's frozen sources with its two patches applied,
# as that release's own make eco-src writes them. Its files are compared with them file for file.
BASELINE_COMMIT = 70800187aa90c4f76ab5eaa7825e846fdd604a20
BASELINE_TREE = $(BUILD)/release_1_2_sources
BASELINE_SOURCES = $(BASELINE_TREE)/src/build/eco/src
BASELINE_CHECKOUT = $(BUILD)/baseline_commit

.PHONY: baseline baseline-bad

$(BASELINE_SOURCES)/design.json:
	bash flow/release_tree.sh $(RELEASE_1_2_COMMIT) $(RELEASE_1_2_DEF_SHA256) $(RELEASE_SOURCE) \
	  $(RELEASE_1_2_ARCHIVE) $(BASELINE_TREE) eco-src

$(BASELINE_CHECKOUT)/design.json:
	rm -rf $(BASELINE_CHECKOUT)
	mkdir -p $(BASELINE_CHECKOUT)
	git cat-file -e $(BASELINE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "baseline: commit $(BASELINE_COMMIT) is not in this checkout (no history)" >&2; exit 1; }
	git archive $(BASELINE_COMMIT) rtl tb model tests/cases design.json | tar -x -C $(BASELINE_CHECKOUT)

baseline: $(BASELINE_SOURCES)/design.json $(BASELINE_CHECKOUT)/design.json
	python3 scripts/baseline_check.py $(BASELINE_CHECKOUT) $(BASELINE_SOURCES)

# a copy of the sources with one line of one RTL file changed must fail
baseline-bad: $(BASELINE_SOURCES)/design.json $(BASELINE_CHECKOUT)/design.json
	rm -rf $(BASELINE_TREE)/bad
	mkdir -p $(BASELINE_TREE)/bad/tests
	cp -r $(addprefix $(BASELINE_CHECKOUT)/,rtl tb model design.json) $(BASELINE_TREE)/bad/
	cp -r $(BASELINE_CHECKOUT)/tests/cases $(BASELINE_TREE)/bad/tests/
	sed -i '0,/assign/s/assign/assign  /' $(BASELINE_TREE)/bad/rtl/tmu_row_max.sv
	status=0; python3 scripts/baseline_check.py $(BASELINE_TREE)/bad $(BASELINE_SOURCES) > $(BASELINE_TREE)/bad.log 2>&1 || status=$$?; \
	cat $(BASELINE_TREE)/bad.log; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL: baseline: differs: rtl/tmu_row_max.sv' $(BASELINE_TREE)/bad.log; then \
	  echo "baseline-bad: the changed file was detected"; \
	else \
	  echo "baseline-bad: the changed file was not detected (exit $$status)" >&2; exit 1; \
	fi

# abstract of release 3.0
# Release 3.1 takes release 3.0's place in the SoC floorplan, so its LEF abstract must be release
# 3.0's byte for byte: the committed copy in CI, and the one built from the routed database in
# make signoff. lef-check-bad changes one coordinate in a copy, which must fail.
RELEASE_3_0_LEF_SHA256 = 9627b4fadc1af943aed800fa8462dbed4717e5cb083b5dab3c426213090dfccc
LEF_CHECK_FILES ?= views/tmu.lef

.PHONY: lef-check lef-check-bad
lef-check:
	for file in $(LEF_CHECK_FILES); do python3 flow/release_check.py $$file $(RELEASE_3_0_LEF_SHA256); done

lef-check-bad:
	mkdir -p $(BUILD)/lef_check_bad
	awk '!moved && /^ *RECT / { $$2 = $$2 + 0.001; moved = 1 } { print }' views/tmu.lef > $(BUILD)/lef_check_bad/tmu.lef
	status=0; python3 flow/release_check.py $(BUILD)/lef_check_bad/tmu.lef $(RELEASE_3_0_LEF_SHA256) \
	  > $(BUILD)/lef_check_bad/check.log 2>&1 || status=$$?; \
	cat $(BUILD)/lef_check_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(BUILD)/lef_check_bad/check.log; then \
	  echo "lef-check-bad: the changed abstract was detected"; \
	else \
	  echo "lef-check-bad: the changed abstract was not detected (exit $$status)" >&2; exit 1; \
	fi
