# xpic_cru build

SHELL := /bin/bash

# The kit and the flow scripts are found through the environment
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set; set it to the folder that holds the ihp-sg13g2 kit)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; set it to the flow scripts' folder that holds platforms/ihp-sg13g2)
endif
export PDK_ROOT FLOW_HOME

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Leave TAPS empty to build the RTL's default
TAPS ?=

# The functional period of clk in ns, for the constraints of synthesis and
# layout; empty gives the block's own 7.5 ns. The speed grade sets it.
CLK_PERIOD ?=
ifneq ($(CLK_PERIOD),)
export CLK_PERIOD
endif

.PHONY: all early ci signoff power-sources

all: synth

include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk

# Hold the constraints to the locked limits on the latest netlist or layout
EARLY_INPUT ?= $(SYNTH_NETLIST)
early: $(EARLY_INPUT)
	signoff run signoff/xpic_cru.toml --early $(EARLY_INPUT)

# Checks run on every landing
# The steps of the six builds run side by side as make jobs, each with its
# log in CI_LOGS. A step whose input failed counts as failed without running,
# every other step runs, and the run fails at the end if any step failed.
CI_OUT ?= build/signoff/ci
CI_LOGS = $(CI_OUT)/logs
CI_JOBS ?= 5
CI_BENCH := lock,design,bench
CI_BENCH_JOBS := 6
CI_STEPS := ci-sources
.PHONY: ci ci-steps

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps; \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - start )) s"; \
	for step in $(CI_STEPS:ci-%=%); do \
	  if [ -f $(CI_LOGS)/$$step.pass ]; then echo "ci:   passed  $$step, $$(cat $(CI_LOGS)/$$step.pass) s"; \
	  elif [ -f $(CI_LOGS)/$$step.fail ]; then echo "ci:   FAILED  $$step, $$(cat $(CI_LOGS)/$$step.fail)"; \
	  else echo "ci:   FAILED  $$step, no result"; fi; \
	done; \
	passed=$$(ls $(CI_LOGS) | grep -c '\.pass$$'); \
	echo "ci: $$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	test $$passed -eq $(words $(CI_STEPS))

ci-sources: CI_MESSAGE = source copies of the six builds
ci-sources: CI_COMMAND = $(MAKE) -j 1 rev12-src grade-src lp-src t3-src compact-src a512-src

# Steps of a build: its bench, synthesis to placement with the floorplan and
# scan targets, fanout after placement, the proof of its placed netlist and
# the early constraint check on its placed layout
# $(1): target prefix, $(2): variable prefix, $(3): configuration, $(4): name
define ci_build
CI_STEPS += ci-$(1)-layout ci-$(1)-proof ci-$(1)-fanout ci-$(1)-early ci-$(1)-bench
ci-$(1)-bench: ci-sources
ci-$(1)-bench: CI_MESSAGE = $(4) bench
ci-$(1)-bench: CI_COMMAND = signoff run $(3) --only $$(CI_BENCH) -j $$(CI_BENCH_JOBS) --out $$(CI_OUT)/$(1)_function
ci-$(1)-layout: ci-sources
ci-$(1)-layout: CI_MESSAGE = $(4) synthesis to placement, floorplan and scan targets
ci-$(1)-layout: CI_COMMAND = $$(MAKE) -j 1 $(1)-layout
ci-$(1)-fanout: ci-$(1)-layout
ci-$(1)-fanout: CI_MESSAGE = $(4) fanout after placement
ci-$(1)-fanout: CI_COMMAND = $$(MAKE) -j 1 check-fanout FANOUT_DEF=$$($(2)_DIR)/place/xpic_cru_placed.def \
  CHECKS_DIR=$$($(2)_DIR)/checks
ci-$(1)-proof: ci-$(1)-layout
ci-$(1)-proof: CI_MESSAGE = $(4) placed netlist against its RTL
ci-$(1)-proof: CI_COMMAND = $$(MAKE) -j 1 prove-$(1)-placed
ci-$(1)-early: ci-$(1)-layout
ci-$(1)-early: CI_MESSAGE = $(4) constraints on the placed layout
ci-$(1)-early: CI_COMMAND = signoff run $(3) --early $$($(2)_DIR)/place/xpic_cru_placed.def -j 4 \
  --out $$(CI_OUT)/$(1)_early
endef

$(eval $(call ci_build,rev12,REV12,signoff/xpic_cru_rev12.toml,revision 1.2))
$(eval $(call ci_build,compact,COMPACT,signoff/xpic_cru_compact.toml,compact build))
$(eval $(call ci_build,a512,A512,signoff/xpic_cru_a512.toml,long-reach derivative))
$(eval $(call ci_build,t3,T3,signoff/xpic_cru_t3.toml,three-tap derivative))
$(eval $(call ci_build,grade,GRADE,signoff/xpic_cru_150.toml,150 MHz grade))
$(eval $(call ci_build,lp,LP,signoff/xpic_cru_lp.toml,low-power build))

# Revision 1.2 also runs mutants and coverage, its model's self-test, the
# four-state reset bench with its bad copies and the placed proof on a bad
# netlist. The compact build runs the proof of its placed copies on bad
# netlists.
ci-rev12-bench: CI_BENCH := lock,design,bench,mutants,coverage
ci-rev12-bench: CI_BENCH_JOBS := 8
ci-rev12-bench: CI_MESSAGE = revision 1.2 bench, mutants and coverage
CI_STEPS += ci-rev12-model ci-rev12-reset ci-rev12-proof-bad
ci-rev12-model: ci-sources
ci-rev12-model: CI_MESSAGE = revision 1.2 model self-test
ci-rev12-model: CI_COMMAND = python3 $(REV12_SRC)/model/test_model.py
ci-rev12-reset: ci-sources
ci-rev12-reset: CI_MESSAGE = revision 1.2 four-state reset bench and its bad copies
ci-rev12-reset: CI_COMMAND = $(MAKE) -j 1 check-reset-x check-reset-x-bad CHECK_DESIGN=rev12/design.json \
  CHECKS_DIR=$(REV12_DIR)/checks
ci-rev12-proof-bad: ci-rev12-layout
ci-rev12-proof-bad: CI_MESSAGE = revision 1.2 placed proof on a netlist with one gate changed
ci-rev12-proof-bad: CI_COMMAND = $(MAKE) -j 1 prove-placed-bad
CI_STEPS += ci-compact-proof-bad
ci-compact-proof-bad: ci-compact-layout
ci-compact-proof-bad: CI_MESSAGE = compact build proof of the placed copies on bad netlists
ci-compact-proof-bad: CI_COMMAND = $(MAKE) -j 1 prove-compact-placed-bad

# Run a step with its log, and record its result and time
# The longest steps and those that others wait for are started first.
ci-steps: ci-sources ci-rev12-bench $(filter %-layout,$(CI_STEPS)) $(filter %-proof,$(CI_STEPS)) \
  $(filter %-early,$(CI_STEPS)) $(CI_STEPS)
$(CI_STEPS):
	@mkdir -p $(CI_LOGS)
	@for need in $(^:ci-%=%); do \
	  test -f $(CI_LOGS)/$$need.pass && continue; \
	  echo "not run, $$need failed" > $(CI_LOGS)/$(@:ci-%=%).fail; \
	  echo "ci: FAILED $(@:ci-%=%), not run because $$need failed"; exit 0; \
	done; \
	echo "ci: $(CI_MESSAGE)"; \
	start=$$(date +%s); \
	( $(CI_COMMAND) ) > $(CI_LOGS)/$(@:ci-%=%).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo $$seconds > $(CI_LOGS)/$(@:ci-%=%).pass; \
	  echo "ci: passed $(@:ci-%=%) in $$seconds s"; \
	else \
	  echo "exit $$status after $$seconds s, see $(CI_LOGS)/$(@:ci-%=%).log" > $(CI_LOGS)/$(@:ci-%=%).fail; \
	  tail -n 20 $(CI_LOGS)/$(@:ci-%=%).log | sed 's/^/  /'; \
	  echo "ci: FAILED $(@:ci-%=%) with exit $$status after $$seconds s, see $(CI_LOGS)/$(@:ci-%=%).log"; \
	fi

# Feed points of the IR drop analysis, from the final layout's supply straps
# The file is rewritten only when its content changes, because the grade's
# sign-off reads it while the revisions are built.
power-sources: $(FINAL_DEF)
	@mkdir -p build/power
	python3 scripts/power_sources.py $(FINAL_DEF) -o build/power/xpic_cru.power.toml
	@cmp -s build/power/xpic_cru.power.toml signoff/xpic_cru.power.toml \
	  || cp build/power/xpic_cru.power.toml signoff/xpic_cru.power.toml

# Rebuild every layout to GDS, run the whole sign-off and the project's own
# checks on each: revision 1.2, and beside it the 150 MHz grade and the
# low-power build, each built on its own. The 1.2 synthesis, which the proofs
# of the later builds read, is made first and taken as it is. Revision 1.2 is
# then measured over the low-power build's window, the three-tap derivative
# is built, signed off and measured over the same window, beside it the
# compact build and the long-reach derivative are built, signed off and
# measured over the whole run, and every layout is held to its sums.
# The 1.0 and 1.1 layouts and the 1.2 metal-only ECO are not rebuilt here;
# the README names the commit that rebuilds them.
# Only SIGNOFF PASS is signed off; every step runs even if one before it
# fails, and the target fails if any does.
# SIGNOFF_FLAGS takes --record after a change that moves the recorded
# figures, or --release for the release bars.
REV12_SIGNOFF_OUT ?= build/signoff/xpic_cru-rev12
REV12_WINDOW_OUT ?= build/signoff/xpic_cru-rev12-window
GRADE_SIGNOFF_OUT ?= build/signoff/xpic_cru_150
GRADE_SIGNOFF_LOG ?= build/signoff/xpic_cru_150.log
LP_SIGNOFF_OUT ?= build/signoff/xpic_cru_lp
LP_RUN_OUT ?= build/signoff/xpic_cru_lp-run
LP_SIGNOFF_LOG ?= build/signoff/xpic_cru_lp.log
T3_SIGNOFF_LOG ?= build/signoff/xpic_cru_t3.log
T3_WINDOW_OUT ?= build/signoff/xpic_cru_t3-window
COMPACT_SIGNOFF_LOG ?= build/signoff/xpic_cru_compact.log
COMPACT_RUN_OUT ?= build/signoff/xpic_cru_compact-run
A512_SIGNOFF_LOG ?= build/signoff/xpic_cru_a512.log
A512_RUN_OUT ?= build/signoff/xpic_cru_a512-run
SIGNOFF_FLAGS ?=
.PHONY: rev12-signoff grade-signoff lp-signoff
signoff:
	@mkdir -p $(dir $(GRADE_SIGNOFF_LOG)) $(dir $(LP_SIGNOFF_LOG))
	@echo "signoff: the 150 MHz grade and the low-power build are built and signed off beside revision 1.2,"
	@echo "signoff: and the three-tap derivative, the compact build and the long-reach derivative after them, side by side"
	@echo "signoff: logs in $(GRADE_SIGNOFF_LOG), $(LP_SIGNOFF_LOG), $(T3_SIGNOFF_LOG), $(COMPACT_SIGNOFF_LOG) and $(A512_SIGNOFF_LOG)"
	$(MAKE) --no-print-directory rev12-synth
	@status=0; \
	$(MAKE) --no-print-directory grade-signoff GRADE_PROOF_DEPS= > $(GRADE_SIGNOFF_LOG) 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory lp-signoff LP_PROOF_DEPS=lp-synth > $(LP_SIGNOFF_LOG) 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory rev12-signoff || status=1; \
	wait $$grade || { status=1; echo "signoff: the 150 MHz grade failed, see $(GRADE_SIGNOFF_LOG)"; }; \
	wait $$lp || { status=1; echo "signoff: the low-power build failed, see $(LP_SIGNOFF_LOG)"; }; \
	grep -E "^SIGNOFF |^grade-checks: |^signoff: " $(GRADE_SIGNOFF_LOG); \
	grep -E "^SIGNOFF |^lp-checks: |^signoff: |^figures: " $(LP_SIGNOFF_LOG); \
	signoff run signoff/measure/rev12_window.toml --only power -j 8 --out $(REV12_WINDOW_OUT) || status=1; \
	$(MAKE) --no-print-directory compact-signoff COMPACT_PROOF_DEPS= > $(COMPACT_SIGNOFF_LOG) 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory a512-signoff A512_PROOF_DEPS= > $(A512_SIGNOFF_LOG) 2>&1 & a512=$$!; \
	$(MAKE) --no-print-directory t3-signoff > $(T3_SIGNOFF_LOG) 2>&1 \
	  || { status=1; echo "signoff: the three-tap derivative failed, see $(T3_SIGNOFF_LOG)"; }; \
	grep -E "^SIGNOFF |^t3-checks: |^signoff: " $(T3_SIGNOFF_LOG); \
	signoff run signoff/measure/t3_window.toml --only power -j 8 --out $(T3_WINDOW_OUT) || status=1; \
	wait $$compact || { status=1; echo "signoff: the compact build failed, see $(COMPACT_SIGNOFF_LOG)"; }; \
	grep -E "^SIGNOFF |^compact-checks: |^signoff: " $(COMPACT_SIGNOFF_LOG); \
	signoff run signoff/measure/compact_run.toml --only power -j 8 --out $(COMPACT_RUN_OUT) || status=1; \
	wait $$a512 || { status=1; echo "signoff: the long-reach derivative failed, see $(A512_SIGNOFF_LOG)"; }; \
	grep -E "^SIGNOFF |^a512-checks: |^signoff: " $(A512_SIGNOFF_LOG); \
	signoff run signoff/measure/a512_run.toml --only power -j 8 --out $(A512_RUN_OUT) || status=1; \
	$(MAKE) --no-print-directory check-sums check-sums-bad || status=1; \
	exit $$status

rev12-signoff: rev12-views
	@status=0; \
	signoff run $(REV12_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(REV12_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory rev12-checks || status=1; \
	exit $$status

grade-signoff: grade-views
	@status=0; \
	signoff run $(GRADE_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# The low-power build, then its power over the whole workload run
lp-signoff: lp-views
	@status=0; \
	signoff run $(LP_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	signoff run signoff/measure/lp_run.toml --only power -j 6 --out $(LP_RUN_OUT) || status=1; \
	exit $$status

# Every build's final DEF and netlist against its committed sums
# Each layout is checked before the target fails.
RELEASE_SUMS = 1.2:$(REV12_FINAL_DIR):rev12/release grade:$(GRADE_FINAL_DIR):grade/release \
  lp:$(LP_FINAL_DIR):lowpower/release t3:$(T3_FINAL_DIR):t3/release compact:$(COMPACT_FINAL_DIR):compact/release \
  a512:$(A512_FINAL_DIR):a512/release
SUMS_BAD_DIR = build/sums_bad
.PHONY: check-sums check-sums-bad

# $(1): tag, $(2): folder of the DEF and netlist, $(3): folder of the sums
check_sums = (cd $(2) && sha256sum --check --strict $(CURDIR)/$(3)/xpic_cru.sha256) \
  || { echo "$(1): FAIL the layout in $(2) differs from the sums in $(3)"; exit 1; }

check-sums:
	@status=0; \
	for entry in $(RELEASE_SUMS); do \
	  IFS=: read name folder sums <<< "$$entry"; \
	  echo "check-sums: $$name, $$folder against $$sums"; \
	  $(call check_sums,check-sums $$name,$$folder,$$sums) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-sums: PASS"; else echo "check-sums: FAIL"; fi; exit $$status

# A copy of the files of every build, each with one byte of its final
# netlist changed, must fail
SUMS_BAD = 1.2:$(REV12_FINAL_DIR):rev12/release grade:$(GRADE_FINAL_DIR):grade/release lp:$(LP_FINAL_DIR):lowpower/release \
  t3:$(T3_FINAL_DIR):t3/release compact:$(COMPACT_FINAL_DIR):compact/release a512:$(A512_FINAL_DIR):a512/release
check-sums-bad:
	@for entry in $(SUMS_BAD); do \
	  IFS=: read name folder sums <<< "$$entry"; \
	  bad=$(SUMS_BAD_DIR)/$$name; \
	  rm -rf $$bad; mkdir -p $$bad/final; \
	  for file in $$(awk '{print $$2}' $$sums/xpic_cru.sha256); do \
	    mkdir -p $$(dirname $$bad/final/$$file); cp $$folder/$$file $$bad/final/$$file; \
	  done; \
	  $(call check_sums,check-sums-bad $$name,$$bad/final,$$sums) \
	    || { echo "check-sums-bad: FAIL the unchanged copy of $$name did not pass"; exit 1; }; \
	  sed -i '2s/^/ /' $$bad/final/xpic_cru.v; \
	  echo "check-sums-bad: a blank put ahead of line 2 of the copied netlist of $$name must fail the sums"; \
	  $(call expect_failure,check-sums-bad $$name,$(call check_sums,check-sums-bad $$name,$$bad/final,$$sums),\
	    $$bad/check.log,xpic_cru.v: FAILED) || exit 1; \
	done
	@echo "check-sums-bad: PASS the changed netlists failed their sums"

# Revisions 1.1 and 1.2 are patches on a copy of the RTL, model and bench
# The copy is rewritten file by file only where its content changes, so that
# the stages behind it rerun only then. Revision 1.2 applies its own patches
# after those of 1.1.
# Each run patches a folder of its own, so that two builds side by side can
# write the same copy. A build whose patches rename its modules names the
# folders whose files then take the names of their modules.
# $(1): copy, $(2): patches, $(3): folders of the copy to rename
define patched_copy
	@mkdir -p $(1); \
	new=$$(mktemp -d $(1).new.XXXXXX); \
	cp -r rtl model tb design.json $$new/; \
	for patch in $(2); do \
	  echo "eco: applying $$patch"; \
	  patch -s --no-backup-if-mismatch -p1 -d $$new < $$patch || { rm -rf $$new; exit 1; }; \
	done; \
	$(foreach folder,$(3),$(call name_after_modules,$$new/$(folder)) || { rm -rf $$new; exit 1; };) \
	rsync -rc --delete $$new/ $(1)/; \
	rm -rf $$new
endef

# Name each source file of a folder after the one module that it declares
# A file that declares no module or more than one stops the copy, as does a
# name that another file already holds.
# $(1): folder
name_after_modules = ( renamed=0; \
  for file in $(1)/*.sv; do \
    modules=$$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$file); \
    if [ $$(echo $$modules | wc -w) -ne 1 ]; then \
      echo "eco: $$(basename $$file) declares $$(echo $$modules | wc -w) modules, not one"; exit 1; \
    fi; \
    test "$$(basename $$file)" = "$$modules.sv" && continue; \
    if [ -e $(1)/$$modules.sv ]; then echo "eco: $$modules.sv is already taken"; exit 1; fi; \
    mv $$file $(1)/$$modules.sv; renamed=$$((renamed + 1)); \
  done; \
  echo "eco: $$renamed files of $(notdir $(1)) named after their modules" )

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
# Revision 1.2 laid out anew takes the patches of rev12/ after those of 1.2,
# and every later build starts from it
REV12_DIR ?= build/rev12
REV12_SRC := $(REV12_DIR)/src
REV12_PATCHES := $(METAL_PATCHES) $(sort $(wildcard rev12/*.patch))
# The 150 MHz grade is revision 1.2 with patches of its own applied last
GRADE_DIR ?= build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(REV12_PATCHES) $(sort $(wildcard grade/*.patch))
# The low-power build is revision 1.2 with its power patch applied last
LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(REV12_PATCHES) $(sort $(wildcard lowpower/*.patch))
# The three-tap derivative is revision 1.2 with TAPS at 3, and patches of its own applied last
# An arrangement of the taps other than the adopted one is laid out in a
# folder of its own, from the same source
T3_ARRANGEMENT ?= bands
T3_DIR ?= build/t3$(if $(filter-out bands,$(T3_ARRANGEMENT)),_$(T3_ARRANGEMENT))
T3_SRC := build/t3/src
T3_PATCHES := $(REV12_PATCHES) $(sort $(wildcard t3/*.patch))
# The compact build is revision 1.2 with its top module renamed, and the
# benches' instances with it
COMPACT_DIR ?= build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(REV12_PATCHES) $(sort $(wildcard compact/*.patch))
# The long-reach derivative is revision 1.2 with the 512-entry alignment
# buffer, every module renamed
A512_DIR ?= build/a512
A512_SRC := $(A512_DIR)/src
A512_PATCHES := $(REV12_PATCHES) $(sort $(wildcard a512/*.patch))
.PHONY: eco-src metal-src rev12-src grade-src lp-src t3-src compact-src a512-src
eco-src:
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
metal-src:
	$(call patched_copy,$(METAL_SRC),$(METAL_PATCHES))
rev12-src:
	$(call patched_copy,$(REV12_SRC),$(REV12_PATCHES))
grade-src:
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))
lp-src:
	$(call patched_copy,$(LP_SRC),$(LP_PATCHES))
t3-src:
	$(call patched_copy,$(T3_SRC),$(T3_PATCHES),rtl)
compact-src:
	$(call patched_copy,$(COMPACT_SRC),$(COMPACT_PATCHES),rtl)
a512-src:
	$(call patched_copy,$(A512_SRC),$(A512_PATCHES),rtl)

# Regenerate the test cases of each revision with its patched model and generator
ECO_CASES ?= tests/cases/eco
METAL_CASES ?= tests/cases/metal
REV12_CASES ?= tests/cases/rev12
GRADE_CASES ?= tests/cases/grade
T3_CASES ?= tests/cases/t3
.PHONY: eco-cases metal-cases rev12-cases grade-cases t3-cases check-cases check-cases-bad
eco-cases: eco-src
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)
metal-cases: metal-src
	python3 $(METAL_SRC)/model/gen_cases.py --out $(METAL_CASES)
rev12-cases: rev12-src
	python3 $(REV12_SRC)/model/gen_cases.py --out $(REV12_CASES)

# The 150 MHz grade runs the model and generator of revision 1.2 laid out
# anew at its own clk period
GRADE_CLK_PS := 6667
grade-cases: rev12-src
	python3 $(REV12_SRC)/model/gen_cases.py --clk-ps $(GRADE_CLK_PS) --out $(GRADE_CASES)

# The three-tap derivative runs the same model and generator with three taps
T3_CASE_TAPS := 3
t3-cases: rev12-src
	python3 $(REV12_SRC)/model/gen_cases.py --taps $(T3_CASE_TAPS) --out $(T3_CASES)

# The long-reach derivative runs its own copy of that model and generator
# with an alignment buffer of 512 words
A512_CASES ?= tests/cases/a512
A512_CASE_DEPTH := 512
.PHONY: a512-cases
a512-cases: a512-src
	python3 $(A512_SRC)/model/gen_cases.py --depth $(A512_CASE_DEPTH) --out $(A512_CASES)

# Compare a regenerated case set with the committed one, file by file
# A run folder is one that holds info.hex, so the 1.0 set leaves out the
# folders of the other sets. A file on one side only fails, as does a file
# whose bytes differ.
# $(1): set, $(2): committed folder, $(3): regenerated folder
compare_case_set = runs=$$( { ls $(3); for folder in $(2)/*/; do \
    test -f $$folder/info.hex && basename $$folder; done; } | sort -u ); \
  files=0; bytes=0; failed=0; \
  for run in $$runs; do \
    for file in $$( { ls $(2)/$$run $(3)/$$run 2>/dev/null | grep -v ':$$'; } | grep . | sort -u ); do \
      committed_file=$(2)/$$run/$$file; made_file=$(3)/$$run/$$file; \
      if [ ! -f $$committed_file ]; then echo "$(1): FAIL $$committed_file is missing"; failed=1; \
      elif [ ! -f $$made_file ]; then echo "$(1): FAIL $$made_file was not generated"; failed=1; \
      elif ! cmp -s $$committed_file $$made_file; then \
        echo "$(1): FAIL $$committed_file differs ($$(cmp $$committed_file $$made_file | cut -d' ' -f4-))"; failed=1; \
      else files=$$((files + 1)); bytes=$$((bytes + $$(wc -c < $$committed_file))); fi; \
    done; \
  done; \
  echo "$(1): $$(echo $$runs | wc -w) runs in $(2); $$files files and $$bytes bytes equal"; test $$failed -eq 0

# Regenerate every set under build/cases_check and compare it with the
# committed set; every set is checked before the target fails
CASES_CHECK_DIR ?= build/cases_check
check-cases: eco-src metal-src rev12-src a512-src
	@status=0; \
	for set in 1.0:model:tests/cases:: 1.1:$(ECO_SRC)/model:$(ECO_CASES):: \
	  1.2:$(METAL_SRC)/model:$(METAL_CASES):: rev12:$(REV12_SRC)/model:$(REV12_CASES):: \
	  grade:$(REV12_SRC)/model:$(GRADE_CASES):$(GRADE_CLK_PS): \
	  t3:$(REV12_SRC)/model:$(T3_CASES)::$(T3_CASE_TAPS) a512:$(A512_SRC)/model:$(A512_CASES):::$(A512_CASE_DEPTH) \
	  a512-default-rev12:$(A512_SRC)/model:$(REV12_CASES):: a512-default-grade:$(A512_SRC)/model:$(GRADE_CASES):$(GRADE_CLK_PS): \
	  a512-default-t3:$(A512_SRC)/model:$(T3_CASES)::$(T3_CASE_TAPS); do \
	  IFS=: read name generator committed period taps depth <<< "$$set"; \
	  out=$(CASES_CHECK_DIR)/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  options=$$(echo $${period:+--clk-ps $$period} $${taps:+--taps $$taps} $${depth:+--depth $$depth}); \
	  echo "check-cases: $$name, $$generator/gen_cases.py$${options:+ $$options} into $$out"; \
	  python3 $$generator/gen_cases.py --out $$out $$options 2>&1 | tee $$out.log; \
	  if [ $${PIPESTATUS[0]} -ne 0 ]; then echo "check-cases: FAIL the generator of $$name stopped, see $$out.log"; status=1; fi; \
	  $(call compare_case_set,check-cases $$name,$$committed,$$out) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-cases: PASS"; else echo "check-cases: FAIL"; fi; exit $$status

# See the comparison fail on a copy of the 1.0 cordic run with one byte
# changed, and with a file removed, after it passed on the unchanged copy
CASES_BAD_DIR = $(CASES_CHECK_DIR)/bad
check-cases-bad:
	@rm -rf $(CASES_BAD_DIR)
	@mkdir -p $(CASES_BAD_DIR)/committed $(CASES_BAD_DIR)/made
	python3 model/gen_cases.py --out $(CASES_BAD_DIR)/made cordic
	@cp -r tests/cases/cordic $(CASES_BAD_DIR)/committed/
	@$(call compare_case_set,check-cases-bad,$(CASES_BAD_DIR)/committed,$(CASES_BAD_DIR)/made) \
	  || { echo "check-cases-bad: FAIL the unchanged copy did not pass"; exit 1; }
	@sed -i '1000s/^1/0/' $(CASES_BAD_DIR)/committed/cordic/clk.hex
	@echo "check-cases-bad: rst_n on line 1000 of the copy of cordic/clk.hex set to 0 must fail the comparison"
	@$(call expect_failure,check-cases-bad,$(call compare_case_set,check-cases-bad,$(CASES_BAD_DIR)/committed,$(CASES_BAD_DIR)/made),\
	  $(CASES_BAD_DIR)/changed.log,committed/cordic/clk.hex differs)
	@cp tests/cases/cordic/clk.hex $(CASES_BAD_DIR)/committed/cordic/
	@rm $(CASES_BAD_DIR)/committed/cordic/reg.hex
	@echo "check-cases-bad: the copy without cordic/reg.hex must fail the comparison"
	@$(call expect_failure,check-cases-bad,$(call compare_case_set,check-cases-bad,$(CASES_BAD_DIR)/committed,$(CASES_BAD_DIR)/made),\
	  $(CASES_BAD_DIR)/missing.log,committed/cordic/reg.hex is missing)
	@echo "check-cases-bad: PASS the changed byte and the missing file failed the comparison"

-include tools/eco.mk
-include tools/metal.mk
-include tools/variant.mk
-include tools/rev12.mk
-include tools/power_estimate.mk
-include tools/grade.mk
-include tools/lp.mk
-include tools/t3.mk
-include tools/compact.mk
-include tools/a512.mk
-include tools/ci_proofs.mk
