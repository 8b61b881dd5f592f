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

# Checks run on every landing, in order; the first failure stops the run
CI_OUT ?= build/signoff/ci
ci:
	@echo "ci: bench, mutants and coverage"
	signoff run signoff/xpic_cru.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/function
	@echo "ci: reference model self-test"
	python3 model/test_model.py
	@echo "ci: revision 1.1 model self-test and bench"
	$(MAKE) eco-src
	python3 $(ECO_SRC)/model/test_model.py
	signoff run signoff/xpic_cru_eco.toml --only lock,design,bench -j 6 --out $(CI_OUT)/eco_function
	@echo "ci: revision 1.2 model self-test and bench"
	$(MAKE) metal-src
	python3 $(METAL_SRC)/model/test_model.py
	signoff run signoff/xpic_cru_metal.toml --only lock,design,bench -j 6 --out $(CI_OUT)/metal_function
	@echo "ci: four-state reset bench and its bad copies, 1.0 and revision 1.1"
	$(MAKE) check-reset-x check-reset-x-bad
	$(MAKE) check-reset-x check-reset-x-bad CHECK_DESIGN=eco/design.json CHECKS_DIR=$(ECO_DIR)/checks
	@echo "ci: synthesis to placement"
	$(MAKE) layout
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan
	@echo "ci: placed netlist against the RTL"
	$(MAKE) prove-placed
	@echo "ci: constraints on the placed layout"
	signoff run signoff/xpic_cru.toml --early build/place/xpic_cru_placed.def -j 4 --out $(CI_OUT)/early
	@echo "ci: 9 passed, 0 failed"

# Feed points of the IR drop analysis, from the final layout's supply straps
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) -o signoff/xpic_cru.power.toml

# Rebuild the block to GDS, run the whole sign-off and the project's own checks
# on the routed layout, then the same for the revision 1.1 ECO on that layout
# and for the revision 1.2 metal-only ECO on the 1.1 layout.
# Only SIGNOFF PASS is signed off; every step runs even if one before it
# fails, and the target fails if any does.
# SIGNOFF_FLAGS takes --record after a change that moves the recorded
# figures, or --release for the release bars.
SIGNOFF_OUT ?= build/signoff/xpic_cru
ECO_SIGNOFF_OUT ?= build/signoff/xpic_cru-eco
METAL_SIGNOFF_OUT ?= build/signoff/xpic_cru-metal
SIGNOFF_FLAGS ?=
signoff: final power-sources views eco-views metal-views
	@status=0; \
	signoff run signoff/xpic_cru.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) checks CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(FINAL_NETLIST) \
	  CHECK_SPEF=$(VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef || status=1; \
	signoff run signoff/xpic_cru_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-checks || status=1; \
	signoff run signoff/xpic_cru_metal.toml -j 8 $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT) || status=1; \
	$(MAKE) metal-checks || status=1; \
	exit $$status

# Revisions 1.1 and 1.2 are patches on a copy of the RTL, model and bench
# The copy is rewritten file by file only where its content changes, so that
# the stages behind it rerun only then. Revision 1.2 applies its own patches
# after those of 1.1.
define patched_copy
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -r rtl model tb design.json $(1).new/
	@for patch in $(2); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(1).new < $$patch || exit 1; \
	done
	@mkdir -p $(1)
	@rsync -rc --delete $(1).new/ $(1)/
	@rm -rf $(1).new
endef

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
# The 150 MHz grade is revision 1.2 with patches of its own applied last
GRADE_DIR ?= build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(METAL_PATCHES) $(sort $(wildcard grade/*.patch))
.PHONY: eco-src metal-src grade-src
eco-src:
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
metal-src:
	$(call patched_copy,$(METAL_SRC),$(METAL_PATCHES))
grade-src:
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))

# Regenerate the test cases of each revision with its patched model and generator
ECO_CASES ?= tests/cases/eco
METAL_CASES ?= tests/cases/metal
.PHONY: eco-cases metal-cases
eco-cases: eco-src
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)
metal-cases: metal-src
	python3 $(METAL_SRC)/model/gen_cases.py --out $(METAL_CASES)

-include tools/eco.mk
-include tools/metal.mk
-include tools/grade.mk
