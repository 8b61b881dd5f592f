# Floorplan, power grid, scan and placement with laypnr; pictures with OpenROAD

LAYOUT_THREADS := 4
PNR := laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/xpic_cru.sdc
FUNC_SDC ?= constraints/func.sdc
FLOORPLAN_DIR ?= build/floorplan
PLACE_DIR ?= build/place
export FLOW_HOME ?= /opt/orfs/flow

FLOORPLAN_DB := $(FLOORPLAN_DIR)/xpic_cru_floorplan.odb
SCAN_DB := $(FLOORPLAN_DIR)/xpic_cru_scan.odb
PDN_DB := $(FLOORPLAN_DIR)/xpic_cru_pdn.odb
GLOBAL_DB := $(PLACE_DIR)/xpic_cru_global.odb
PLACED_DB := $(PLACE_DIR)/xpic_cru_placed.odb
PLACED_DEF := $(PLACE_DIR)/xpic_cru_placed.def
PLACED_NETLIST := $(PLACE_DIR)/xpic_cru_placed.v
PLACED_REPORT := $(PLACE_DIR)/xpic_cru_placed.rpt
PLACED_PICTURE := $(PLACE_DIR)/xpic_cru_placed.png

.PHONY: floorplan scan-swap pdn global-place place place-picture check-floorplan layout layout-stamps

floorplan: $(FLOORPLAN_DB)
scan-swap: $(SCAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_DB)
place: $(PLACED_REPORT)
place-picture: $(PLACED_PICTURE)
layout: place place-picture check-floorplan

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when the
# sum of their contents, the tool's version or the thread count changes. Dates
# alone never rerun a stage.
layout-stamps:
%.stamp: layout-stamps
	@mkdir -p $(@D)
	@{ laypnr -version; echo "threads $(LAYOUT_THREADS)"; sha256sum $(filter-out layout-stamps,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(basename $(@F)) changed"; fi

# Run one stage, keep its log, and drop its outputs if it fails
# $(1): stage, $(2): log, $(3): settings for the stage, $(4): script, $(5): outputs
define run_stage
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(3) $(PNR) $(4) > $(2) 2>&1 \
	  || { tail -n 30 $(2); rm -f $(5); echo "layout: $(1) failed, see $(2)"; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(FLOORPLAN_DIR)/floorplan.stamp: flow/settings.tcl flow/floorplan.tcl $(LAYOUT_NETLIST)
$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/xpic_cru_floorplan.def &: $(FLOORPLAN_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(FLOORPLAN_DIR)/floorplan.log,\
	  NETLIST=$(LAYOUT_NETLIST) OUTPUT_DB=$(FLOORPLAN_DB) OUTPUT_DEF=$(FLOORPLAN_DIR)/xpic_cru_floorplan.def,\
	  flow/floorplan.tcl,$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/xpic_cru_floorplan.def)

$(FLOORPLAN_DIR)/scan_swap.stamp: flow/settings.tcl flow/scan_swap.tcl $(FLOORPLAN_DB)
$(SCAN_DB): $(FLOORPLAN_DIR)/scan_swap.stamp
	$(call run_stage,scan swap,$(FLOORPLAN_DIR)/scan_swap.log,\
	  INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@,flow/scan_swap.tcl,$@)

$(FLOORPLAN_DIR)/pdn.stamp: flow/settings.tcl flow/pdn.tcl $(SCAN_DB)
$(PDN_DB): $(FLOORPLAN_DIR)/pdn.stamp
	$(call run_stage,power grid,$(FLOORPLAN_DIR)/pdn.log,\
	  INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@,flow/pdn.tcl,$@)

$(PLACE_DIR)/global_place.stamp: flow/settings.tcl flow/global_place.tcl $(FLOW_SDC) $(PDN_DB)
$(GLOBAL_DB): $(PLACE_DIR)/global_place.stamp
	$(call run_stage,global placement,$(PLACE_DIR)/global_place.log,\
	  INPUT_DB=$(PDN_DB) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC),flow/global_place.tcl,$@)

# Scan chains are stitched by location between global and detailed placement.
$(PLACE_DIR)/detail_place.stamp: flow/settings.tcl flow/detail_place.tcl $(FLOW_SDC) $(GLOBAL_DB)
$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACE_DIR)/detail_place.stamp
	$(call run_stage,detailed placement,$(PLACE_DIR)/detail_place.log,\
	  INPUT_DB=$(GLOBAL_DB) OUTPUT_DB=$(PLACED_DB) OUTPUT_DEF=$(PLACED_DEF) OUTPUT_NETLIST=$(PLACED_NETLIST) SDC_FILE=$(FLOW_SDC),\
	  flow/detail_place.tcl,$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST))

# Report timing in functional mode at the slow corner, and stop on faults
$(PLACE_DIR)/report.stamp: flow/settings.tcl flow/report.tcl $(FUNC_SDC) $(FLOW_SDC) $(PLACED_DB)
$(PLACED_REPORT): $(PLACE_DIR)/report.stamp
	$(call run_stage,placed report,$(PLACE_DIR)/report.log,INPUT_DB=$(PLACED_DB) SDC_FILE=$(FUNC_SDC),flow/report.tcl,$@)
	@cp $(PLACE_DIR)/report.log $@
	@sed -n '/^== Summary/,$$p' $@

$(PLACE_DIR)/picture.stamp: flow/settings.tcl flow/picture.tcl $(PLACED_DEF)
$(PLACED_PICTURE): $(PLACE_DIR)/picture.stamp
	@echo "layout: picture"
	@INPUT_DEF=$(PLACED_DEF) OUTPUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; rm -f $@; exit 1; }

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)
