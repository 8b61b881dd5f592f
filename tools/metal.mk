# Revision 1.2 metal-only ECO on the routed 1.1 layout with gatesyn and laypnr

METAL_REGISTERS := u_est.lock_mark u_regs.lock_lost u_regs.rd_hold[8]
METAL_NEAR := u_est.lock_mark=u_est.lock_state
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/xpic_cru.v
METAL_PATCH_DIR := $(METAL_DIR)/patch
METAL_PATCH := $(METAL_PATCH_DIR)/xpic_cru_patch.txt
METAL_ROUTE_DIR := $(METAL_DIR)/route
METAL_ROUTED_DB := $(METAL_ROUTE_DIR)/xpic_cru_routed.odb
METAL_ROUTED_DEF := $(METAL_ROUTE_DIR)/xpic_cru.def
METAL_MARKERS := $(METAL_ROUTE_DIR)/xpic_cru_drc.rpt
METAL_CHAINS := $(METAL_PATCH_DIR)/xpic_cru_chains.txt
METAL_LEAVES := $(METAL_PATCH_DIR)/clock_leaves.tsv
METAL_FINAL_DIR := $(METAL_DIR)/final
METAL_VIEWS_DIR := $(METAL_DIR)/views
METAL_CONFIG := signoff/xpic_cru_metal.toml
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/xpic_cru.def
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/xpic_cru.v

# The later stages of the 1.0 flow, run on the 1.2 folders
METAL_MAKE = $(MAKE) --no-print-directory -o $(METAL_ROUTED_DB) -o $(METAL_MARKERS) -o $(METAL_CHAINS) \
  ROUTE_DIR=$(METAL_ROUTE_DIR) FINAL_DIR=$(METAL_FINAL_DIR) VIEWS_DIR=$(METAL_VIEWS_DIR) CHAINS=$(METAL_CHAINS) \
  SIGNOFF_CONFIG=$(METAL_CONFIG)

.PHONY: metal metal-synth metal-views metal-baseline metal-checks check-masks check-masks-bad check-spare-bad

# Synthesize the patched RTL with the 1.0 synthesis script
ifneq ($(SYNTH_DIR),$(METAL_SYNTH_DIR))
$(METAL_SYNTH_NETLIST): metal-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH_DIR) DESIGN_JSON=eco/metal/design.json CLK_PERIOD=
endif
metal-synth: $(METAL_SYNTH_NETLIST)

# The 1.1 layout is made by make eco, in a make of its own
ifneq ($(FINAL_DIR),$(ECO_FINAL_DIR))
$(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/xpic_cru.odb: eco ;
endif

ifneq ($(ROUTE_DIR),$(METAL_ROUTE_DIR))
# Time the clock arrival at each leaf of the 1.1 tree, for the choice of the
# mark's leaf
$(METAL_PATCH_DIR)/leaves.stamp: flow/settings.tcl flow/clock_leaves.tcl $(FUNC_SDC) $(FLOW_SDC) \
  $(ECO_FINAL_DIR)/xpic_cru.odb
$(METAL_LEAVES): $(METAL_PATCH_DIR)/leaves.stamp
	$(call run_stage,clock leaves,$(METAL_PATCH_DIR)/leaves.log,\
	  INPUT_DB=$(ECO_FINAL_DIR)/xpic_cru.odb SDC_FILE=$(FUNC_SDC) OUTPUT_TABLE=$@ LEAF_PATTERN='^clknet_leaf_[0-9]+_clk$$',\
	  flow/clock_leaves.tcl,$@)
	@tail -n 1 $(METAL_PATCH_DIR)/leaves.log

ifneq ($(CHAINS),$(METAL_CHAINS))
# Map the changed cones onto spare cells of the routed 1.1 layout
# The patch and the frozen exceptions hold for one base layout only, so the
# rebuilt 1.1 DEF and netlist must match the sums of the 1.1 release.
$(METAL_PATCH_DIR)/patch.stamp: scripts/metal_patch.py scripts/eco_patch.py $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) \
  $(ECO_CHAINS) $(METAL_SYNTH_NETLIST) $(METAL_LEAVES)
$(METAL_PATCH) $(METAL_CHAINS) &: $(METAL_PATCH_DIR)/patch.stamp
	@cd $(ECO_FINAL_DIR) && sha256sum --check --quiet $(CURDIR)/eco/metal/baseline/xpic_cru.sha256 \
	  || { echo "metal: the rebuilt 1.1 layout in $(ECO_FINAL_DIR) differs from the release's"; exit 1; }
	@echo "metal: the rebuilt 1.1 DEF and netlist match the release's"
	$(call run_stage,metal patch,$(METAL_PATCH_DIR)/patch.log,,\
	  scripts/metal_patch.py --base $(ECO_FINAL_NETLIST) --base-def $(ECO_FINAL_DEF) --new $(METAL_SYNTH_NETLIST) \
	  --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib --chains $(ECO_CHAINS) \
	  --leaf-arrivals $(METAL_LEAVES) \
	  --chains-out $(METAL_CHAINS) $(foreach register,$(METAL_REGISTERS),--register '$(register)') \
	  --near $(METAL_NEAR) --fixed scan_en=0 --fixed test_mode=0 -o $(METAL_PATCH),$(METAL_PATCH) $(METAL_CHAINS),python3)
	@grep "^metal patch" $(METAL_PATCH_DIR)/patch.log
endif

# Route the new connections below Metal5 in a session of their own, splice
# them into the 1.1 layout, check it, and hold the frozen layers at once
$(METAL_ROUTE_DIR)/route.stamp: flow/settings.tcl flow/read_layout.tcl flow/metal_route.tcl flow/metal_check.tcl scripts/def_splice.py \
  $(METAL_CONFIG) signoff/xpic_cru.limits.toml signoff/xpic_cru.common.toml \
  $(ECO_FINAL_DEF) $(METAL_PATCH)
$(METAL_ROUTED_DB) $(METAL_ROUTED_DEF) $(METAL_MARKERS) &: $(METAL_ROUTE_DIR)/route.stamp
	$(call run_stage,metal route,$(METAL_ROUTE_DIR)/route.log,\
	  INPUT_DEF=$(ECO_FINAL_DEF) PATCH_FILE=$(METAL_PATCH) DRC_REPORT=$(METAL_ROUTE_DIR)/branches_drc.rpt \
	  OUTPUT_DEF=$(METAL_ROUTE_DIR)/branches.def TAPS_FILE=$(METAL_ROUTE_DIR)/taps.txt,\
	  flow/metal_route.tcl,$(METAL_ROUTE_DIR)/branches.def,$(ROUTER))
	@grep "^metal:" $(METAL_ROUTE_DIR)/route.log
	python3 scripts/def_splice.py $(ECO_FINAL_DEF) $(METAL_ROUTE_DIR)/branches.def --taps $(METAL_ROUTE_DIR)/taps.txt \
	  -o $(METAL_ROUTED_DEF) > $(METAL_ROUTE_DIR)/splice.log || { cat $(METAL_ROUTE_DIR)/splice.log; exit 1; }
	@cat $(METAL_ROUTE_DIR)/splice.log
	$(call run_stage,metal check,$(METAL_ROUTE_DIR)/check.log,\
	  INPUT_DEF=$(METAL_ROUTED_DEF) DRC_REPORT=$(METAL_MARKERS) OUTPUT_DB=$(METAL_ROUTED_DB),\
	  flow/metal_check.tcl,$(METAL_ROUTED_DB) $(METAL_MARKERS),$(ROUTER))
	@grep -E "ANT-000[12]|DRT-0199" $(METAL_ROUTE_DIR)/check.log
	@test ! -s $(METAL_MARKERS) || { echo "metal: rule violations in $(METAL_MARKERS)"; exit 1; }
	signoff run $(METAL_CONFIG) --only frozen -D layout=$(METAL_ROUTE_DIR)/xpic_cru -j 2 \
	  --out $(METAL_ROUTE_DIR)/frozen > $(METAL_ROUTE_DIR)/frozen.log 2>&1 \
	  || { tail -n 20 $(METAL_ROUTE_DIR)/frozen.log; exit 1; }
	@tail -n 3 $(METAL_ROUTE_DIR)/frozen.log
endif

# Write the database, layout, netlist, abstract, report and picture of 1.2
metal: $(METAL_ROUTED_DB) $(METAL_MARKERS) $(METAL_CHAINS)
	@$(METAL_MAKE) $(METAL_FINAL_DIR)/xpic_cru.def $(METAL_FINAL_DIR)/xpic_cru.lef $(METAL_FINAL_DIR)/xpic_cru.gds \
	  $(METAL_FINAL_DIR)/xpic_cru.rpt $(METAL_FINAL_DIR)/xpic_cru.png
	@python3 scripts/eco_picture.py $(METAL_FINAL_DIR)/xpic_cru.def --patch-prefix metal_ \
	  --wires $(METAL_ROUTE_DIR)/branches.def \
	  $(foreach spare,$(shell sed -n 's/^# \(spare_[0-9_a-z]*\):.*/\1/p' $(METAL_PATCH)),--mark $(spare)) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach memory,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(memory).lef) \
	  -o $(METAL_FINAL_DIR)/xpic_cru_metal.png

metal-views: metal
	@$(METAL_MAKE) views

# The 1.1 layout on which the ECO is made, held by the sums of its DEF and netlist
metal-baseline: eco
	cd $(ECO_FINAL_DIR) && sha256sum $(notdir $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST)) \
	  > $(CURDIR)/eco/metal/baseline/xpic_cru.sha256

# The project's own checks on the 1.2 RTL, netlist, layout and views
metal-checks:
	@$(MAKE) --no-print-directory CHECKS_DIR=$(METAL_DIR)/checks CHECK_DESIGN=eco/metal/design.json \
	  CHECK_DEF=$(METAL_FINAL_DIR)/xpic_cru.def CHECK_NETLIST=$(METAL_FINAL_DIR)/xpic_cru.v CHECK_CHAINS=$(METAL_CHAINS) \
	  CHECK_SPEF=$(METAL_VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef FANOUT_DEF=$(METAL_FINAL_DIR)/xpic_cru.def \
	  VIEWS_DIR=$(METAL_VIEWS_DIR) FINAL_DIR=$(METAL_FINAL_DIR) CHAINS=$(METAL_CHAINS) checks check-latency-netlist
	@$(METAL_MAKE) check-final
	@$(MAKE) --no-print-directory check-masks check-masks-bad check-spare-bad

# Compare the 1.1 and 1.2 streams mask by mask
# Only the masks of Metal1 to Metal4 and their vias may differ. The same
# comparison of 1.0 with 1.1, whose ECO added cells and moved Metal5 wires,
# must fail.
METAL_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
check-masks:
	@mkdir -p $(METAL_DIR)/checks
	python3 scripts/gds_layers.py $(ECO_FINAL_DIR)/xpic_cru.gds $(METAL_FINAL_DIR)/xpic_cru.gds --allow $(METAL_MASKS) \
	  | tee $(METAL_DIR)/checks/masks.txt; test $${PIPESTATUS[0]} -eq 0

check-masks-bad:
	@mkdir -p $(METAL_DIR)/checks
	@if python3 scripts/gds_layers.py $(FINAL_DIR)/xpic_cru.gds $(ECO_FINAL_DIR)/xpic_cru.gds --allow $(METAL_MASKS) \
	  > $(METAL_DIR)/checks/masks_bad.txt; then \
	  echo "check-masks-bad: FAIL the comparison of 1.0 with 1.1 passed"; exit 1; \
	else \
	  grep "FAIL" $(METAL_DIR)/checks/masks_bad.txt; echo "check-masks-bad: PASS the comparison of 1.0 with 1.1 failed"; \
	fi

# See the chain check fail on the used spare flip-flop with its clock tied back
SPARE_BAD_DIR = $(METAL_DIR)/checks/spare_bad
check-spare-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@spare=$$(awk -F'\t' '$$3 ~ /^spare_/ {print $$3}' $(METAL_CHAINS)); \
	tie=$$(echo $$spare | sed 's/_flop$$/_low1/'); \
	python3 scripts/tie_clock.py $(METAL_FINAL_DIR)/xpic_cru.def $$spare $$tie -o $(SPARE_BAD_DIR)/tied.def
	@$(call expect_failure,check-spare-bad,\
	  python3 scripts/check_floorplan.py $(SPARE_BAD_DIR)/tied.def --chains $(METAL_CHAINS),\
	  $(SPARE_BAD_DIR)/check.log,spare flip-flops.* is on a chain with its clock tied)
	@echo "check-spare-bad: PASS the used spare with a tied clock failed the chain check"
