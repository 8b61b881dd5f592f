# Revision 1.1 ECO on the routed 1.0 layout with gatesyn and laypnr

ECO_REGISTERS := u_regs.lock_lost u_regs.rd_hold[4] u_regs.rd_hold[8] u_regs.rd_hold[9]
ECO_NEAR := u_regs.lock_lost=u_est.lock_state
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/xpic_cru.v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/xpic_cru_patch.txt
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_ROUTED_DB := $(ECO_ROUTE_DIR)/xpic_cru_routed.odb
ECO_MARKERS := $(ECO_ROUTE_DIR)/xpic_cru_drc.rpt
ECO_CHAINS := $(ECO_ROUTE_DIR)/xpic_cru_chains.txt
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CONFIG := signoff/xpic_cru_eco.toml

# The later stages of the 1.0 flow, run on the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_ROUTED_DB) -o $(ECO_MARKERS) -o $(ECO_CHAINS) \
  ROUTE_DIR=$(ECO_ROUTE_DIR) FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) CHAINS=$(ECO_CHAINS) \
  SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco eco-synth eco-views eco-baseline eco-checks

# Synthesize the patched RTL with the 1.0 synthesis script
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): eco-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=eco/design.json CLK_PERIOD=
endif
eco-synth: $(ECO_SYNTH_NETLIST)

# Find the changed cones against the routed 1.0 netlist
# The ECO and its frozen exceptions hold for one base layout only, so the
# rebuilt 1.0 DEF and netlist must match the sums of the release's.
$(ECO_PATCH_DIR)/patch.stamp: scripts/eco_patch.py $(FINAL_NETLIST) $(FINAL_DEF) $(ECO_SYNTH_NETLIST)
$(ECO_PATCH): $(ECO_PATCH_DIR)/patch.stamp
	@cd $(FINAL_DIR) && sha256sum --check --quiet $(CURDIR)/eco/baseline/xpic_cru.sha256 \
	  || { echo "eco: the rebuilt 1.0 layout in $(FINAL_DIR) differs from the release's"; exit 1; }
	@echo "eco: the rebuilt 1.0 DEF and netlist match the release's"
	$(call run_stage,eco patch,$(ECO_PATCH_DIR)/patch.log,,\
	  scripts/eco_patch.py --base $(FINAL_NETLIST) --base-def $(FINAL_DEF) --new $(ECO_SYNTH_NETLIST) \
	  --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --near $(ECO_NEAR) \
	  --fixed scan_en=0 --fixed test_mode=0 \
	  -o $@,$@,python3)
	@grep "^eco patch" $(ECO_PATCH_DIR)/patch.log

# Replace the cones, add the flag and the spares, and route the changes
# The later stages run again in a make of their own on the ECO's folders, which
# must not see this rule.
ifneq ($(ROUTE_DIR),$(ECO_ROUTE_DIR))
$(ECO_ROUTE_DIR)/eco.stamp: flow/settings.tcl flow/eco_settings.tcl flow/spares.tcl flow/eco.tcl $(FLOW_SDC) $(FINAL_DB) $(CHAINS) \
  $(ECO_PATCH)
$(ECO_ROUTED_DB) $(ECO_MARKERS) $(ECO_CHAINS) &: $(ECO_ROUTE_DIR)/eco.stamp
	$(call run_stage,eco,$(ECO_ROUTE_DIR)/eco.log,\
	  INPUT_DB=$(FINAL_DB) PATCH_FILE=$(ECO_PATCH) CHAINS_IN=$(CHAINS) CHAINS_OUT=$(ECO_CHAINS) \
	  OUTPUT_DB=$(ECO_ROUTED_DB) DRC_REPORT=$(ECO_MARKERS) CONGESTION_REPORT=$(ECO_ROUTE_DIR)/congestion.rpt \
	  SDC_FILE=$(FLOW_SDC),flow/eco.tcl,$(ECO_ROUTED_DB) $(ECO_MARKERS) $(ECO_CHAINS),$(ROUTER))
	@grep "^eco:" $(ECO_ROUTE_DIR)/eco.log | grep -v "spare group"
endif

# Write the database, layout, netlist, abstract and report of the ECO
eco: $(ECO_ROUTED_DB) $(ECO_MARKERS) $(ECO_CHAINS)
	@$(ECO_MAKE) $(ECO_FINAL_DIR)/xpic_cru.def $(ECO_FINAL_DIR)/xpic_cru.lef $(ECO_FINAL_DIR)/xpic_cru.gds \
	  $(ECO_FINAL_DIR)/xpic_cru.rpt $(ECO_FINAL_DIR)/xpic_cru.png
	@python3 scripts/eco_picture.py $(ECO_FINAL_DIR)/xpic_cru.def --mark u_regs.lock_lost \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach memory,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(memory).lef) \
	  -o $(ECO_FINAL_DIR)/xpic_cru_eco.png

eco-views: eco
	@$(ECO_MAKE) views

# The 1.0 abstract and pin order that the chip holds, which the ECO must keep
eco-baseline: $(FINAL_LEF) $(VIEW_PINS) $(FINAL_DEF) $(FINAL_NETLIST)
	cp $(FINAL_LEF) $(VIEW_PINS) eco/baseline/
	cd $(FINAL_DIR) && sha256sum $(notdir $(FINAL_DEF) $(FINAL_NETLIST)) > $(CURDIR)/eco/baseline/xpic_cru.sha256

# The project's own checks on the ECO's RTL, netlist, layout and views
eco-checks:
	@$(MAKE) --no-print-directory CHECKS_DIR=$(ECO_DIR)/checks CHECK_DESIGN=eco/design.json \
	  CHECK_DEF=$(ECO_FINAL_DIR)/xpic_cru.def CHECK_NETLIST=$(ECO_FINAL_DIR)/xpic_cru.v CHECK_CHAINS=$(ECO_CHAINS) \
	  CHECK_SPEF=$(ECO_VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef FANOUT_DEF=$(ECO_FINAL_DIR)/xpic_cru.def \
	  VIEWS_DIR=$(ECO_VIEWS_DIR) FINAL_DIR=$(ECO_FINAL_DIR) CHAINS=$(ECO_CHAINS) checks check-latency-netlist
	@$(ECO_MAKE) check-final
