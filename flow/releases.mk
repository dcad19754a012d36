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

# Release 3.1 is the low-power compact part (level tmu_compact_lp). This tree's flow moved to level
# tmu_m6 for release 4.0, so release 3.1 is rebuilt from its commit in the same way.
RELEASE_3_1_COMMIT = a5ee10b418ca55bdd661675b53731680051e448e
RELEASE_3_1_DEF_SHA256 = 81ff474344d9686ecbc89c7d61ab726529a59c44f00133daa6e49cd271cc4371
RELEASE_3_1_ARCHIVE = releases/release_3_1.tar.gz
RELEASE_3_1_TREE = $(BUILD)/release_3_1
RELEASE_3_1 = bash flow/release_tree.sh $(RELEASE_3_1_COMMIT) $(RELEASE_3_1_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_3_1_ARCHIVE) $(RELEASE_3_1_TREE)

# Release 4.0 is the compact low-power part with signals on M1 to M6 (level tmu_m6). Release 4.1
# lays the same netlist out again with buffers at the pins, so release 4.0 is rebuilt from its
# commit in the same way. It has no committed archive, because its tree carries the four earlier
# archives and would double the repository (116 MB): it is built from the history alone.
RELEASE_4_0_COMMIT = 5903be21a032dc728a5fed5adbba6652176587de
RELEASE_4_0_DEF_SHA256 = ed87d83aa2a104ce5370ec8eb6ec5331cb135224585617cc8a4aca325f8b805c
RELEASE_4_0_ARCHIVE = releases/release_4_0.tar.gz
RELEASE_4_0_TREE = $(BUILD)/release_4_0
RELEASE_4_0 = bash flow/release_tree.sh $(RELEASE_4_0_COMMIT) $(RELEASE_4_0_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_4_0_ARCHIVE) $(RELEASE_4_0_TREE)

# Release 4.1 is release 4.0's netlist laid out again with buffers at the pins (level tmu_m6).
# Release 4.2 keeps its routed database and writes new timing models from it, so release 4.1 is
# rebuilt from its commit in the same way, with its models, and built from the history alone.
RELEASE_4_1_COMMIT = 7cc8c6ca6b7c14be54e562056813c802bc1e7aa9
RELEASE_4_1_DEF_SHA256 = 6de45b650b7d8f06be1b5743b98dff601a32fb4ef0297d126a2987a0d7908af2
RELEASE_4_1_ARCHIVE = releases/release_4_1.tar.gz
RELEASE_4_1_TREE = $(BUILD)/release_4_1
RELEASE_4_1 = bash flow/release_tree.sh $(RELEASE_4_1_COMMIT) $(RELEASE_4_1_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_4_1_ARCHIVE) $(RELEASE_4_1_TREE)
RELEASE_4_1_MODELS = $(foreach corner,SS FF TT,$(foreach side,late early,tmu_$(corner)_$(side).lib))

# Release 4.2 is release 4.1's routed database with derated timing models (level tmu_m6). Release
# 4.3 lays the changed RTL out again, so release 4.2 is rebuilt from its commit to its models, with
# release 4.1's routed DEF, and built from the history alone.
RELEASE_4_2_COMMIT = f00e8b3916185f3c92f267b0553cf6171f706798
RELEASE_4_2_DEF_SHA256 = $(RELEASE_4_1_DEF_SHA256)
RELEASE_4_2_ARCHIVE = releases/release_4_2.tar.gz
RELEASE_4_2_TREE = $(BUILD)/release_4_2
RELEASE_4_2 = bash flow/release_tree.sh $(RELEASE_4_2_COMMIT) $(RELEASE_4_2_DEF_SHA256) $(RELEASE_SOURCE) \
	$(RELEASE_4_2_ARCHIVE) $(RELEASE_4_2_TREE)

.PHONY: release-1-2 release-1-2-signoff release-1-2-bad release-2-0 release-2-0-signoff release-2-0-bad \
	release-3-0 release-3-0-signoff release-3-0-bad release-3-1 release-3-1-signoff release-3-1-bad \
	release-3-1-record-bad release-4-0 release-4-0-signoff release-4-0-bad release-4-0-record-bad release-4-1 release-4-1-bad release-4-2 release-4-2-bad release-archive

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

# the routed database of release 3.1
release-3-1:
	$(RELEASE_3_1) final tmu_compact_lp

# level tmu_compact_lp signed off on it, with the release's own checks and hand-off set
# The release commit predates the record of its own sign-off figures, which its release run wrote,
# so the tree records its figures afresh and they are compared here with that committed record.
release-3-1-signoff:
	SIGNOFF_FLAGS=--record $(RELEASE_3_1) signoff tmu_compact_lp
	python3 flow/record_compare.py runs/signoff.csv $(RELEASE_3_1_TREE)/src/runs/signoff.csv tmu_compact_lp

# a routed DEF with one cell moved by one site must fail the checksum
release-3-1-bad: $(call when_missing,$(RELEASE_3_1_TREE)/src/build/tmu_compact_lp/final/tmu.def)
	mkdir -p $(RELEASE_3_1_TREE)/bad
	awk '!moved && /^    - [A-Za-z0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(RELEASE_3_1_TREE)/src/build/tmu_compact_lp/final/tmu.def > $(RELEASE_3_1_TREE)/bad/tmu.def
	status=0; python3 flow/release_check.py $(RELEASE_3_1_TREE)/bad/tmu.def $(RELEASE_3_1_DEF_SHA256) \
	  > $(RELEASE_3_1_TREE)/bad/check.log 2>&1 || status=$$?; \
	cat $(RELEASE_3_1_TREE)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(RELEASE_3_1_TREE)/bad/check.log; then \
	  echo "release-3-1-bad: the changed database was detected"; \
	else \
	  echo "release-3-1-bad: the changed database was not detected (exit $$status)" >&2; exit 1; \
	fi

# a record with one figure of the level changed must fail the comparison
release-3-1-record-bad:
	mkdir -p $(RELEASE_3_1_TREE)/bad
	sed 's/^tmu_compact_lp,power_mw,\([0-9.]*\)$$/tmu_compact_lp,power_mw,\19/' runs/signoff.csv > $(RELEASE_3_1_TREE)/bad/signoff.csv
	status=0; python3 flow/record_compare.py runs/signoff.csv $(RELEASE_3_1_TREE)/bad/signoff.csv tmu_compact_lp \
	  > $(RELEASE_3_1_TREE)/bad/record.log 2>&1 || status=$$?; \
	cat $(RELEASE_3_1_TREE)/bad/record.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: record: tmu_compact_lp power_mw' $(RELEASE_3_1_TREE)/bad/record.log; then \
	  echo "release-3-1-record-bad: the changed figure was detected"; \
	else \
	  echo "release-3-1-record-bad: the changed figure was not detected (exit $$status)" >&2; exit 1; \
	fi

# the routed database of release 4.0
release-4-0:
	$(RELEASE_4_0) final tmu_m6

# level tmu_m6 signed off on it, with the release's own checks and hand-off set
# The release commit predates the record of its own sign-off figures, so the tree records its
# figures afresh and they are compared here with that committed record.
# Release 4.1 records its figures under the same level, so release 4.0's row is kept on its own.
RELEASE_4_0_RECORD = runs/signoff_4_0.csv

release-4-0-signoff:
	SIGNOFF_FLAGS=--record $(RELEASE_4_0) signoff tmu_m6
	python3 flow/record_compare.py $(RELEASE_4_0_RECORD) $(RELEASE_4_0_TREE)/src/runs/signoff.csv tmu_m6

# a routed DEF with one cell moved by one site must fail the checksum
release-4-0-bad: $(call when_missing,$(RELEASE_4_0_TREE)/src/build/tmu_m6/final/tmu.def)
	mkdir -p $(RELEASE_4_0_TREE)/bad
	awk '!moved && /^    - [A-Za-z0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(RELEASE_4_0_TREE)/src/build/tmu_m6/final/tmu.def > $(RELEASE_4_0_TREE)/bad/tmu.def
	status=0; python3 flow/release_check.py $(RELEASE_4_0_TREE)/bad/tmu.def $(RELEASE_4_0_DEF_SHA256) \
	  > $(RELEASE_4_0_TREE)/bad/check.log 2>&1 || status=$$?; \
	cat $(RELEASE_4_0_TREE)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(RELEASE_4_0_TREE)/bad/check.log; then \
	  echo "release-4-0-bad: the changed database was detected"; \
	else \
	  echo "release-4-0-bad: the changed database was not detected (exit $$status)" >&2; exit 1; \
	fi

# a record with one figure of the level changed must fail the comparison
release-4-0-record-bad:
	mkdir -p $(RELEASE_4_0_TREE)/bad
	sed 's/^tmu_m6,power_mw,\([0-9.]*\)$$/tmu_m6,power_mw,\19/' $(RELEASE_4_0_RECORD) > $(RELEASE_4_0_TREE)/bad/signoff.csv
	status=0; python3 flow/record_compare.py $(RELEASE_4_0_RECORD) $(RELEASE_4_0_TREE)/bad/signoff.csv tmu_m6 \
	  > $(RELEASE_4_0_TREE)/bad/record.log 2>&1 || status=$$?; \
	cat $(RELEASE_4_0_TREE)/bad/record.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: record: tmu_m6 power_mw' $(RELEASE_4_0_TREE)/bad/record.log; then \
	  echo "release-4-0-record-bad: the changed figure was detected"; \
	else \
	  echo "release-4-0-record-bad: the changed figure was not detected (exit $$status)" >&2; exit 1; \
	fi

# release 4.2 is written from release 4.1's routed database, and signs off with its figures
# Release 4.2 records its figures under the same level, so release 4.1's row is kept on its own and
# a record written by make signoff SIGNOFF_FLAGS=--record must equal it figure for figure. Release
# 4.2's make signoff (commit f00e8b3) runs both targets; from release 4.3 on, each of which routes
# a new database, make signoff and CI run neither.
RELEASE_4_1_RECORD = runs/signoff_4_1.csv

.PHONY: same-database same-record
same-database:
	python3 flow/release_check.py $(FINAL_DIR)/$(DESIGN_NAME).def $(RELEASE_4_1_DEF_SHA256)

same-record:
	python3 flow/record_compare.py $(RELEASE_4_1_RECORD) runs/signoff.csv tmu_m6

# the routed database of release 4.1 and its six timing models, which must equal those of its commit
release-4-1:
	$(RELEASE_4_1) views tmu_m6
	python3 flow/release_check.py $(RELEASE_4_1_TREE)/src/build/tmu_m6/final/tmu.def $(RELEASE_4_1_DEF_SHA256) \
	  --files $(RELEASE_4_1_TREE)/src/build/tmu_m6/views $(RELEASE_4_1_TREE)/src/views $(RELEASE_4_1_MODELS)

# a routed DEF with one cell moved by one site, and a model with one value changed, must fail
release-4-1-bad: $(call when_missing,$(RELEASE_4_1_TREE)/src/build/tmu_m6/final/tmu.def)
	rm -rf $(RELEASE_4_1_TREE)/bad
	mkdir -p $(RELEASE_4_1_TREE)/bad/views
	awk '!moved && /^    - [A-Za-z0-9_]+ [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$7 += 54; moved = 1 } { print }' \
	  $(RELEASE_4_1_TREE)/src/build/tmu_m6/final/tmu.def > $(RELEASE_4_1_TREE)/bad/tmu.def
	cp $(addprefix $(RELEASE_4_1_TREE)/src/build/tmu_m6/views/,$(RELEASE_4_1_MODELS)) $(RELEASE_4_1_TREE)/bad/views/
	sed -i '0,/^ values("/s/^ values("\([0-9]*\)\./ values("1\1./' $(RELEASE_4_1_TREE)/bad/views/tmu_FF_early.lib
	status=0; python3 flow/release_check.py $(RELEASE_4_1_TREE)/bad/tmu.def $(RELEASE_4_1_DEF_SHA256) \
	  > $(RELEASE_4_1_TREE)/bad/check.log 2>&1 || status=$$?; \
	cat $(RELEASE_4_1_TREE)/bad/check.log; \
	models=0; python3 flow/release_check.py $(RELEASE_4_1_TREE)/src/build/tmu_m6/final/tmu.def $(RELEASE_4_1_DEF_SHA256) \
	  --files $(RELEASE_4_1_TREE)/bad/views $(RELEASE_4_1_TREE)/src/views $(RELEASE_4_1_MODELS) \
	  > $(RELEASE_4_1_TREE)/bad/models.log 2>&1 || models=$$?; \
	cat $(RELEASE_4_1_TREE)/bad/models.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: release' $(RELEASE_4_1_TREE)/bad/check.log \
	    && [ $$models -eq 1 ] && grep -qx 'FAIL: release: differs: tmu_FF_early.lib' $(RELEASE_4_1_TREE)/bad/models.log; then \
	  echo "release-4-1-bad: the changed database and the changed model were detected"; \
	else \
	  echo "release-4-1-bad: a change was not detected (exit $$status and $$models)" >&2; exit 1; \
	fi

# the routed database of release 4.2 and its six derated timing models, which must equal those of
# its commit
release-4-2:
	$(RELEASE_4_2) views tmu_m6
	python3 flow/release_check.py $(RELEASE_4_2_TREE)/src/build/tmu_m6/final/tmu.def $(RELEASE_4_2_DEF_SHA256) \
	  --files $(RELEASE_4_2_TREE)/src/build/tmu_m6/views $(RELEASE_4_2_TREE)/src/views $(RELEASE_4_1_MODELS)

# a model with one value changed must fail
release-4-2-bad: $(call when_missing,$(RELEASE_4_2_TREE)/src/build/tmu_m6/final/tmu.def)
	rm -rf $(RELEASE_4_2_TREE)/bad
	mkdir -p $(RELEASE_4_2_TREE)/bad/views
	cp $(addprefix $(RELEASE_4_2_TREE)/src/build/tmu_m6/views/,$(RELEASE_4_1_MODELS)) $(RELEASE_4_2_TREE)/bad/views/
	sed -i '0,/^ values("/s/^ values("\([0-9]*\)\./ values("1\1./' $(RELEASE_4_2_TREE)/bad/views/tmu_SS_late.lib
	models=0; python3 flow/release_check.py $(RELEASE_4_2_TREE)/src/build/tmu_m6/final/tmu.def $(RELEASE_4_2_DEF_SHA256) \
	  --files $(RELEASE_4_2_TREE)/bad/views $(RELEASE_4_2_TREE)/src/views $(RELEASE_4_1_MODELS) \
	  > $(RELEASE_4_2_TREE)/bad/models.log 2>&1 || models=$$?; \
	cat $(RELEASE_4_2_TREE)/bad/models.log; \
	if [ $$models -eq 1 ] && grep -qx 'FAIL: release: differs: tmu_SS_late.lib' $(RELEASE_4_2_TREE)/bad/models.log; then \
	  echo "release-4-2-bad: the changed model was detected"; \
	else \
	  echo "release-4-2-bad: the changed model was not detected (exit $$models)" >&2; exit 1; \
	fi

# the release sources as archives, for a checkout without history (RELEASE_SOURCE=archive)
release-archive:
	mkdir -p releases
	git archive --format=tar.gz --prefix=release_1_2/ $(RELEASE_1_2_COMMIT) > $(RELEASE_1_2_ARCHIVE)
	git archive --format=tar.gz --prefix=release_2_0/ $(RELEASE_2_0_COMMIT) > $(RELEASE_2_0_ARCHIVE)
	git archive --format=tar.gz --prefix=release_3_0/ $(RELEASE_3_0_COMMIT) > $(RELEASE_3_0_ARCHIVE)
	git archive --format=tar.gz --prefix=release_3_1/ $(RELEASE_3_1_COMMIT) > $(RELEASE_3_1_ARCHIVE)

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

# RTL of release 3.1
# Releases 4.0 to 4.2 keep the RTL and design.json of release 3.1 byte for byte, and releases 4.3
# and 4.4 change the register block alone. The
# release's files come from the history, or from the committed archive where the commit is not in
# this checkout (a shallow clone) or RELEASE_SOURCE=archive is given.
RTL_CHECK_DIR = $(BUILD)/rtl_check
RTL_CHECK_PATHS = rtl design.json
RTL_CHECK_CHANGED = rtl/tmu_ahb_regs.sv
RTL_CHECK = python3 scripts/baseline_check.py --paths $(RTL_CHECK_PATHS) --changed $(RTL_CHECK_CHANGED) \
	--label rtl-check --release "release 3.1" --sources "release 3.1 ($(RELEASE_3_1_COMMIT))"

.PHONY: rtl-check rtl-check-bad rtl-check-sources

rtl-check-sources:
	rm -rf $(RTL_CHECK_DIR)/release
	mkdir -p $(RTL_CHECK_DIR)/release
	if [ "$(RELEASE_SOURCE)" = history ] && git cat-file -e $(RELEASE_3_1_COMMIT)^{commit} 2>/dev/null; then \
	  git archive $(RELEASE_3_1_COMMIT) $(RTL_CHECK_PATHS) | tar -x -C $(RTL_CHECK_DIR)/release; \
	  echo "rtl-check: release 3.1 files from the history"; \
	else \
	  test -s $(RELEASE_3_1_ARCHIVE) || { echo "FAIL: rtl-check: $(RELEASE_3_1_ARCHIVE) is missing" >&2; exit 1; }; \
	  archived=$$(git get-tar-commit-id < <(gzip -dc $(RELEASE_3_1_ARCHIVE))); \
	  if [ "$$archived" != $(RELEASE_3_1_COMMIT) ]; then \
	    echo "FAIL: rtl-check: $(RELEASE_3_1_ARCHIVE) holds commit $${archived:-none}, not $(RELEASE_3_1_COMMIT)" >&2; exit 1; \
	  fi; \
	  tar -x -z -f $(RELEASE_3_1_ARCHIVE) -C $(RTL_CHECK_DIR)/release --strip-components=1 \
	    $(addprefix release_3_1/,$(RTL_CHECK_PATHS)); \
	  echo "rtl-check: release 3.1 files from $(RELEASE_3_1_ARCHIVE)"; \
	fi

rtl-check: rtl-check-sources
	$(RTL_CHECK) . $(RTL_CHECK_DIR)/release

# a copy with one line of another RTL file changed and release 3.1's register block must fail
rtl-check-bad: rtl-check-sources
	rm -rf $(RTL_CHECK_DIR)/bad
	mkdir -p $(RTL_CHECK_DIR)/bad
	cp -r $(RTL_CHECK_PATHS) $(RTL_CHECK_DIR)/bad/
	sed -i '0,/assign/s/assign/assign  /' $(RTL_CHECK_DIR)/bad/rtl/tmu_row_max.sv
	cp $(RTL_CHECK_DIR)/release/rtl/tmu_ahb_regs.sv $(RTL_CHECK_DIR)/bad/rtl/tmu_ahb_regs.sv
	status=0; $(RTL_CHECK) $(RTL_CHECK_DIR)/bad $(RTL_CHECK_DIR)/release > $(RTL_CHECK_DIR)/bad.log 2>&1 || status=$$?; \
	cat $(RTL_CHECK_DIR)/bad.log; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL: rtl-check: differs: rtl/tmu_row_max.sv' $(RTL_CHECK_DIR)/bad.log \
	    && grep -qx 'FAIL: rtl-check: unchanged: rtl/tmu_ahb_regs.sv' $(RTL_CHECK_DIR)/bad.log; then \
	  echo "rtl-check-bad: the changed files were detected"; \
	else \
	  echo "rtl-check-bad: the changed files were not detected (exit $$status)" >&2; exit 1; \
	fi
