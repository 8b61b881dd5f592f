# Floorplan to routing and the timing views with laypnr; pictures with OpenROAD; the stream with KLayout

LAYOUT_THREADS := 4
ROUTE_THREADS := 8
PNR := laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
ROUTER := laypnr -no_init -no_splash -exit -threads $(ROUTE_THREADS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
STREAM := klayout -zz -r

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
# Settings of the layout scripts: the block's, and the files of a variant's
# own read after them (LAYOUT_SETTINGS, empty for the block and its revisions)
LAYOUT_SETTINGS ?=
# The limits whose routing layers the floorplan check holds
FLOORPLAN_LIMITS ?= signoff/xpic_cru.limits.toml
# Scripts that the settings hook into stages, which their stamps read as well
LAYOUT_HOOKS ?=
SETTINGS := flow/settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_HOOKS)
ifneq ($(LAYOUT_SETTINGS),)
export LAYOUT_SETTINGS
endif
FLOW_SDC ?= constraints/xpic_cru.sdc
# Constraints of each mode: the block's, or a build's own where it names
# their prefix
MODE_SDC_PREFIX ?=
FUNC_SDC ?= constraints/$(MODE_SDC_PREFIX)func.sdc
FLOORPLAN_DIR ?= build/floorplan
PLACE_DIR ?= build/place

FLOORPLAN_DB := $(FLOORPLAN_DIR)/xpic_cru_floorplan.odb
SCAN_DB := $(FLOORPLAN_DIR)/xpic_cru_scan.odb
PDN_DB := $(FLOORPLAN_DIR)/xpic_cru_pdn.odb
GLOBAL_DB := $(PLACE_DIR)/xpic_cru_global.odb
# Register copies made from the global placement, where a build asks for them
REGISTER_COPIES ?=
# Hold repaired again with the fast corner alone after global route, where a
# build asks for it
FAST_HOLD_REPAIR ?=
COPIES_DB := $(PLACE_DIR)/xpic_cru_copies.odb
COPIES_TABLE := $(PLACE_DIR)/xpic_cru_copies.tsv
COPIES_NETLIST := $(PLACE_DIR)/xpic_cru_copies.v
STITCH_INPUT := $(if $(REGISTER_COPIES),$(COPIES_DB),$(GLOBAL_DB))
STITCHED_DB := $(PLACE_DIR)/xpic_cru_stitched.odb
CHAINS := $(PLACE_DIR)/xpic_cru_chains.txt
PLACED_DB := $(PLACE_DIR)/xpic_cru_placed.odb
PLACED_DEF := $(PLACE_DIR)/xpic_cru_placed.def
PLACED_NETLIST := $(PLACE_DIR)/xpic_cru_placed.v
PLACED_REPORT := $(PLACE_DIR)/xpic_cru_placed.rpt
PLACED_PICTURE := $(PLACE_DIR)/xpic_cru_placed.png

CTS_DIR ?= build/cts
ROUTE_DIR ?= build/route
FINAL_DIR ?= build/final
CTS_DB := $(CTS_DIR)/xpic_cru_cts.odb
CTS_REPORT := $(CTS_DIR)/xpic_cru_cts.rpt
GROUTED_DB := $(ROUTE_DIR)/xpic_cru_grouted.odb
GROUTED_REPORT := $(ROUTE_DIR)/xpic_cru_grouted.rpt
CONGESTION := $(ROUTE_DIR)/xpic_cru_congestion.rpt
ROUTED_DB := $(ROUTE_DIR)/xpic_cru_routed.odb
ROUTER_MARKERS := $(ROUTE_DIR)/xpic_cru_drc.rpt
FINAL_DB := $(FINAL_DIR)/xpic_cru.odb
FINAL_DEF := $(FINAL_DIR)/xpic_cru.def
FINAL_NETLIST := $(FINAL_DIR)/xpic_cru.v
FINAL_WRITTEN_LEF := $(FINAL_DIR)/xpic_cru_written.lef
FINAL_LEF := $(FINAL_DIR)/xpic_cru.lef
FINAL_GDS := $(FINAL_DIR)/xpic_cru.gds
FINAL_REPORT := $(FINAL_DIR)/xpic_cru.rpt
FINAL_PICTURE := $(FINAL_DIR)/xpic_cru.png

VIEWS_DIR ?= build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xpic_cru_$(corner).lib)
VIEW_SPEFS := $(VIEW_LIBS:.lib=.spef)
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/xpic_cru_$(mode).sdc)
VIEW_PINS := $(VIEWS_DIR)/xpic_cru.pins
VIEW_STAGES := $(VIEWS_DIR)/xpic_cru_stages.rpt
VIEW_CHAINS := $(VIEWS_DIR)/xpic_cru_chains.txt
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/,$(notdir $(FINAL_GDS) $(FINAL_LEF) $(FINAL_NETLIST)))

.PHONY: floorplan scan-swap pdn global-place place place-picture check-floorplan layout layout-stamps
.PHONY: cts global-route route final check-final views

floorplan: $(FLOORPLAN_DB)
scan-swap: $(SCAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_DB)
place: $(PLACED_REPORT)
place-picture: $(PLACED_PICTURE)
layout: place place-picture check-floorplan
cts: $(CTS_REPORT)
global-route: $(GROUTED_REPORT)
route: $(ROUTED_DB)
final: $(CTS_REPORT) $(GROUTED_REPORT) $(FINAL_REPORT) $(FINAL_LEF) $(FINAL_GDS) $(FINAL_PICTURE) check-final
views: $(FINAL_REPORT) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_PINS) $(VIEW_STAGES) $(VIEW_CHAINS) \
  $(VIEW_COPIES)

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when the
# sum of their contents, the tool's version or the thread count changes. Dates
# alone never rerun a stage.
layout-stamps:
%.stamp: layout-stamps
	@mkdir -p $(@D)
	@{ laypnr -version; klayout -v; echo "threads $(LAYOUT_THREADS) $(ROUTE_THREADS)"; \
	  $(if $(CLK_PERIOD),echo "clk period $(CLK_PERIOD)";) $(if $(SYNTH_KEEP),echo "synthesis keeps $(SYNTH_KEEP)";) \
	  $(if $(SYNTH_UNIT_SUFFIX_SETTING),echo "synthesis unit $(SYNTH_UNIT_SUFFIX_SETTING)";) \
	  $(if $(SYNTH_MEMORIES),echo "synthesis memories $(SYNTH_MEMORIES)";) \
	  sha256sum $(filter-out layout-stamps,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(basename $(@F)) changed"; fi

# Run one stage, keep its log, and drop its outputs if it fails
# $(1): stage, $(2): log, $(3): settings for the stage, $(4): script, $(5): outputs,
# $(6): tool, laypnr with the layout thread count if empty
define run_stage
	@echo "layout: $(1)"
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(3) $(or $(6),$(PNR)) $(4) > $(2) 2>&1 \
	  || { tail -n 30 $(2); rm -f $(5); echo "layout: $(1) failed, see $(2)"; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(FLOORPLAN_DIR)/floorplan.stamp: $(SETTINGS) flow/floorplan.tcl $(LAYOUT_NETLIST)
$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/xpic_cru_floorplan.def &: $(FLOORPLAN_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(FLOORPLAN_DIR)/floorplan.log,\
	  NETLIST=$(LAYOUT_NETLIST) OUTPUT_DB=$(FLOORPLAN_DB) OUTPUT_DEF=$(FLOORPLAN_DIR)/xpic_cru_floorplan.def,\
	  flow/floorplan.tcl,$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/xpic_cru_floorplan.def)

$(FLOORPLAN_DIR)/scan_swap.stamp: $(SETTINGS) flow/scan_swap.tcl $(FLOORPLAN_DB)
$(SCAN_DB): $(FLOORPLAN_DIR)/scan_swap.stamp
	$(call run_stage,scan swap,$(FLOORPLAN_DIR)/scan_swap.log,\
	  INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@,flow/scan_swap.tcl,$@)

$(FLOORPLAN_DIR)/pdn.stamp: $(SETTINGS) flow/pdn.tcl $(SCAN_DB)
$(PDN_DB): $(FLOORPLAN_DIR)/pdn.stamp
	$(call run_stage,power grid,$(FLOORPLAN_DIR)/pdn.log,\
	  INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@,flow/pdn.tcl,$@)

$(PLACE_DIR)/global_place.stamp: $(SETTINGS) flow/global_place.tcl $(FLOW_SDC) $(PDN_DB)
$(GLOBAL_DB): $(PLACE_DIR)/global_place.stamp
	$(call run_stage,global placement,$(PLACE_DIR)/global_place.log,\
	  INPUT_DB=$(PDN_DB) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC),flow/global_place.tcl,$@)

# Size the groups of equal registers to their placed loads
$(PLACE_DIR)/register_copies.stamp: $(SETTINGS) flow/register_copies.tcl flow/register_groups.tcl $(FLOW_SDC) $(GLOBAL_DB)
$(COPIES_DB) $(COPIES_TABLE) $(COPIES_NETLIST) &: $(PLACE_DIR)/register_copies.stamp
	$(call run_stage,register copies,$(PLACE_DIR)/register_copies.log,\
	  INPUT_DB=$(GLOBAL_DB) OUTPUT_DB=$(COPIES_DB) OUTPUT_TABLE=$(COPIES_TABLE) OUTPUT_NETLIST=$(COPIES_NETLIST) \
	  SDC_FILE=$(FLOW_SDC),flow/register_copies.tcl,$(COPIES_DB) $(COPIES_TABLE) $(COPIES_NETLIST))
	@grep "^copies:" $(PLACE_DIR)/register_copies.log

# Scan chains are stitched by location between global and detailed placement.
$(PLACE_DIR)/scan_stitch.stamp: $(SETTINGS) flow/scan_stitch.tcl $(FLOW_SDC) $(STITCH_INPUT)
$(STITCHED_DB) $(CHAINS) &: $(PLACE_DIR)/scan_stitch.stamp
	$(call run_stage,scan stitching,$(PLACE_DIR)/scan_stitch.log,\
	  INPUT_DB=$(STITCH_INPUT) OUTPUT_DB=$(STITCHED_DB) CHAINS_FILE=$(CHAINS) SDC_FILE=$(FLOW_SDC),\
	  flow/scan_stitch.tcl,$(STITCHED_DB) $(CHAINS))
	@grep "^scan:" $(PLACE_DIR)/scan_stitch.log

$(PLACE_DIR)/detail_place.stamp: $(SETTINGS) flow/detail_place.tcl $(FLOW_SDC) $(STITCHED_DB)
$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACE_DIR)/detail_place.stamp
	$(call run_stage,detailed placement,$(PLACE_DIR)/detail_place.log,\
	  INPUT_DB=$(STITCHED_DB) OUTPUT_DB=$(PLACED_DB) OUTPUT_DEF=$(PLACED_DEF) OUTPUT_NETLIST=$(PLACED_NETLIST) SDC_FILE=$(FLOW_SDC),\
	  flow/detail_place.tcl,$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST))

# Report timing in functional mode at both corners, and stop on faults
$(PLACE_DIR)/report.stamp: $(SETTINGS) flow/report.tcl $(FUNC_SDC) $(FLOW_SDC) $(PLACED_DB)
$(PLACED_REPORT): $(PLACE_DIR)/report.stamp
	$(call run_stage,placed report,$(PLACE_DIR)/report.log,\
	  INPUT_DB=$(PLACED_DB) SDC_FILE=$(FUNC_SDC) STAGE=placement PARASITICS=placement CLOCKS=ideal,flow/report.tcl,$@)
	@cp $(PLACE_DIR)/report.log $@
	@sed -n '/^== Summary/,$$p' $@

$(PLACE_DIR)/picture.stamp: $(SETTINGS) flow/read_layout.tcl flow/picture.tcl $(PLACED_DEF)
$(PLACED_PICTURE): $(PLACE_DIR)/picture.stamp
	@echo "layout: picture"
	@INPUT_DEF=$(PLACED_DEF) OUTPUT_PICTURE=$@ STAGE=placement $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; rm -f $@; exit 1; }

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --limits $(FLOORPLAN_LIMITS)

# Build the clock trees and repair timing at both corners
$(CTS_DIR)/cts.stamp: $(SETTINGS) flow/clock_tree.tcl $(FLOW_SDC) $(PLACED_DB)
$(CTS_DB): $(CTS_DIR)/cts.stamp
	$(call run_stage,clock tree,$(CTS_DIR)/cts.log,\
	  INPUT_DB=$(PLACED_DB) OUTPUT_DB=$@ SDC_FILE=$(FLOW_SDC),flow/clock_tree.tcl,$@)

$(CTS_DIR)/report.stamp: $(SETTINGS) flow/report.tcl $(FUNC_SDC) $(FLOW_SDC) $(CTS_DB)
$(CTS_REPORT): $(CTS_DIR)/report.stamp
	$(call run_stage,clock tree report,$(CTS_DIR)/report.log,\
	  INPUT_DB=$(CTS_DB) SDC_FILE=$(FUNC_SDC) STAGE=clock-tree PARASITICS=placement CLOCKS=propagated,flow/report.tcl,$@)
	@cp $(CTS_DIR)/report.log $@
	@sed -n '/^== Summary/,$$p' $@

# Route globally, repair timing and antennas
$(ROUTE_DIR)/global_route.stamp: $(SETTINGS) flow/global_route.tcl $(FLOW_SDC) $(CTS_DB)
$(GROUTED_DB): $(ROUTE_DIR)/global_route.stamp
	$(call run_stage,global route,$(ROUTE_DIR)/global_route.log,\
	  INPUT_DB=$(CTS_DB) OUTPUT_DB=$(GROUTED_DB) CONGESTION_REPORT=$(CONGESTION) SDC_FILE=$(FLOW_SDC),\
	  flow/global_route.tcl,$(GROUTED_DB))
	@grep -E -A9 "GRT-0096" $(ROUTE_DIR)/global_route.log | grep -E "^Total"
	@grep -E "GRT-9011|GRT-0018|GRT-0015" $(ROUTE_DIR)/global_route.log

$(ROUTE_DIR)/report.stamp: $(SETTINGS) flow/report.tcl $(FUNC_SDC) $(FLOW_SDC) $(GROUTED_DB)
$(GROUTED_REPORT): $(ROUTE_DIR)/report.stamp
	$(call run_stage,global route report,$(ROUTE_DIR)/report.log,\
	  INPUT_DB=$(GROUTED_DB) SDC_FILE=$(FUNC_SDC) STAGE=global-route PARASITICS=global_routing CLOCKS=propagated,\
	  flow/report.tcl,$@)
	@cp $(ROUTE_DIR)/report.log $@
	@sed -n '/^== Summary/,$$p' $@

# Fill the rows and route in detail
# Repair hold at the fast corner alone, where a build asks for it
HELD_DB := $(ROUTE_DIR)/xpic_cru_held.odb
ROUTE_INPUT_DB := $(if $(FAST_HOLD_REPAIR),$(HELD_DB),$(GROUTED_DB))
$(ROUTE_DIR)/fast_hold.stamp: $(SETTINGS) flow/fast_hold.tcl $(FLOW_SDC) $(GROUTED_DB)
$(HELD_DB): $(ROUTE_DIR)/fast_hold.stamp
	$(call run_stage,hold repair at the fast corner,$(ROUTE_DIR)/fast_hold.log,\
	  INPUT_DB=$(GROUTED_DB) OUTPUT_DB=$(HELD_DB) CONGESTION_REPORT=$(ROUTE_DIR)/fast_hold_congestion.rpt SDC_FILE=$(FLOW_SDC),\
	  flow/fast_hold.tcl,$(HELD_DB))
	@grep "^fast hold:" $(ROUTE_DIR)/fast_hold.log

$(ROUTE_DIR)/detail_route.stamp: $(SETTINGS) flow/detail_route.tcl $(FLOW_SDC) $(ROUTE_INPUT_DB)
$(ROUTED_DB) $(ROUTER_MARKERS) &: $(ROUTE_DIR)/detail_route.stamp
	$(call run_stage,detailed route,$(ROUTE_DIR)/detail_route.log,\
	  INPUT_DB=$(ROUTE_INPUT_DB) OUTPUT_DB=$(ROUTED_DB) DRC_REPORT=$(ROUTER_MARKERS) SDC_FILE=$(FLOW_SDC),\
	  flow/detail_route.tcl,$(ROUTED_DB) $(ROUTER_MARKERS),$(ROUTER))

# Write the hand-off views
$(FINAL_DIR)/final.stamp: $(SETTINGS) flow/final.tcl $(ROUTED_DB)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_WRITTEN_LEF) &: $(FINAL_DIR)/final.stamp
	$(call run_stage,final views,$(FINAL_DIR)/final.log,\
	  INPUT_DB=$(ROUTED_DB) OUTPUT_DB=$(FINAL_DB) OUTPUT_DEF=$(FINAL_DEF) OUTPUT_NETLIST=$(FINAL_NETLIST) \
	  OUTPUT_WRITTEN_LEF=$(FINAL_WRITTEN_LEF),\
	  flow/final.tcl,$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_WRITTEN_LEF))

# Give the abstract a port for each supply strap and open TopMetal1 over them
$(FINAL_DIR)/abstract.stamp: scripts/abstract_lef.py scripts/power_sources.py $(FINAL_WRITTEN_LEF) $(FINAL_DEF)
$(FINAL_LEF): $(FINAL_DIR)/abstract.stamp
	$(call run_stage,abstract,$(FINAL_DIR)/abstract.log,,\
	  scripts/abstract_lef.py $(FINAL_WRITTEN_LEF) $(FINAL_DEF) -o $@,$@,python3)
	@tail -n 1 $(FINAL_DIR)/abstract.log

$(FINAL_DIR)/report.stamp: $(SETTINGS) flow/report.tcl $(FUNC_SDC) $(FLOW_SDC) $(FINAL_DB) $(ROUTER_MARKERS)
$(FINAL_REPORT): $(FINAL_DIR)/report.stamp
	$(call run_stage,final report,$(FINAL_DIR)/report.log,\
	  INPUT_DB=$(FINAL_DB) SDC_FILE=$(FUNC_SDC) STAGE=final PARASITICS=extracted CLOCKS=propagated DRC_REPORT=$(ROUTER_MARKERS),\
	  flow/report.tcl,$@)
	@cp $(FINAL_DIR)/report.log $@
	@sed -n '/^== Summary/,$$p' $@

# Stream the layout with the kit's cell and memory layouts
$(FINAL_DIR)/gds.stamp: $(SETTINGS) flow/gds.py $(FINAL_DEF)
$(FINAL_GDS): $(FINAL_DIR)/gds.stamp
	$(call run_stage,layout stream,$(FINAL_DIR)/gds.log,,flow/gds.py -rd def_file=$(FINAL_DEF) -rd out=$@,$@,$(STREAM))
	@tail -n 1 $(FINAL_DIR)/gds.log

$(FINAL_DIR)/picture.stamp: $(SETTINGS) flow/read_layout.tcl flow/picture.tcl $(FINAL_DEF)
$(FINAL_PICTURE): $(FINAL_DIR)/picture.stamp
	@echo "layout: final picture"
	@INPUT_DEF=$(FINAL_DEF) OUTPUT_PICTURE=$@ STAGE=final $(PICTURE) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/picture.log; rm -f $@; exit 1; }

check-final: $(FINAL_DEF) $(CHAINS)
	python3 scripts/check_floorplan.py $(FINAL_DEF) --chains $(CHAINS) --limits $(FLOORPLAN_LIMITS)

# Extract the final layout with the sign-off's rules, one SPEF for each corner
# The views carry the parasitics that sign-off times, with its resistance and
# its capacitance scaled for each corner, not the nominal rules of the flow.
VIEW_EXTRACTION := $(VIEWS_DIR)/extraction
SIGNOFF_CONFIG ?= signoff/xpic_cru.toml
$(VIEWS_DIR)/extraction.stamp: $(SIGNOFF_CONFIG) signoff/xpic_cru.limits.toml $(FINAL_DB) $(FINAL_DEF)
$(foreach corner,$(VIEW_CORNERS),$(VIEW_EXTRACTION)/parasitics/$(corner).spef) &: $(VIEWS_DIR)/extraction.stamp
	@echo "layout: sign-off extraction of $(FINAL_DEF)"
	@signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(LAYOUT_THREADS) --out $(VIEW_EXTRACTION) \
	  > $(VIEWS_DIR)/extraction.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/extraction.log; exit 1; }
	@grep -E "parasitics" $(VIEWS_DIR)/extraction.log

$(VIEWS_DIR)/xpic_cru_%.spef: $(VIEW_EXTRACTION)/parasitics/%.spef
	@cp $< $@

# Write the timing model of each corner
# Each corner is written in a session of its own, so that no model can take
# its delays from another corner's libraries.
$(VIEWS_DIR)/views.stamp: $(SETTINGS) flow/views.tcl $(FUNC_SDC) $(FLOW_SDC) $(FINAL_DB)
$(VIEWS_DIR)/xpic_cru_%.lib: $(VIEWS_DIR)/views.stamp $(VIEWS_DIR)/xpic_cru_%.spef
	$(call run_stage,timing view $*,$(VIEWS_DIR)/views_$*.log,\
	  INPUT_DB=$(FINAL_DB) CORNERS=$* SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(VIEWS_DIR)/xpic_cru_$*.spef OUTPUT_LIB=$@,\
	  flow/views.tcl,$@)

# Flatten the constraints of each mode with every corner loaded
$(VIEWS_DIR)/sdc_func.stamp: $(SETTINGS) flow/views.tcl constraints/$(MODE_SDC_PREFIX)func.sdc $(FLOW_SDC) $(FINAL_DB) \
  $(firstword $(VIEW_SPEFS))
$(VIEWS_DIR)/sdc_shift.stamp: $(SETTINGS) flow/views.tcl constraints/$(MODE_SDC_PREFIX)shift.sdc $(FLOW_SDC) $(FINAL_DB) \
  $(firstword $(VIEW_SPEFS))
$(VIEWS_DIR)/xpic_cru_%.sdc: $(VIEWS_DIR)/sdc_%.stamp
	$(call run_stage,flat constraints $*,$(VIEWS_DIR)/sdc_$*.log,\
	  INPUT_DB=$(FINAL_DB) CORNERS="$(VIEW_CORNERS)" SPEF_FILE=$(firstword $(VIEW_SPEFS)) SDC_FILE=constraints/$(MODE_SDC_PREFIX)$*.sdc \
	  OUTPUT_SDC=$@,flow/views.tcl,$@)

# Time the loop stages and the input-to-output sections at the slow and fast corners
$(VIEWS_DIR)/stages.stamp: $(SETTINGS) flow/stage_report.tcl $(FUNC_SDC) $(FLOW_SDC) $(FINAL_DEF) $(VIEW_SPEFS)
$(VIEW_STAGES): $(VIEWS_DIR)/stages.stamp
	$(call run_stage,stage report,$(VIEWS_DIR)/stages.log,\
	  INPUT_DEF=$(FINAL_DEF) CLOCKS=propagated SDC_FILE=$(FUNC_SDC) OUTPUT_REPORT=$@ \
	  SPEF_FILE="slow $(VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef fast $(VIEWS_DIR)/xpic_cru_fast_1p32V_m40C.spef",\
	  flow/stage_report.tcl,$@)
	@sed -n '/^Latency/,/^$$/p' $@

# Write the pin order from the final layout
$(VIEWS_DIR)/pins.stamp: scripts/pin_order.py $(FINAL_DEF)
$(VIEW_PINS): $(VIEWS_DIR)/pins.stamp
	$(call run_stage,pin order,$(VIEWS_DIR)/pins.log,,scripts/pin_order.py $(FINAL_DEF) -o $@,$@,python3)
	@tail -n 1 $(VIEWS_DIR)/pins.log

# Trace the scan chains in the final database
$(VIEWS_DIR)/chains.stamp: $(SETTINGS) flow/chain_view.tcl $(FINAL_DB)
$(VIEW_CHAINS): $(VIEWS_DIR)/chains.stamp
	$(call run_stage,chain view,$(VIEWS_DIR)/chains.log,INPUT_DB=$(FINAL_DB) OUTPUT_CHAINS=$@,flow/chain_view.tcl,$@)
	@grep "^chains:" $(VIEWS_DIR)/chains.log

# Copy the stream, abstract and netlist beside them
$(VIEWS_DIR)/copies.stamp: $(FINAL_GDS) $(FINAL_LEF) $(FINAL_NETLIST)
$(VIEW_COPIES) &: $(VIEWS_DIR)/copies.stamp
	@echo "layout: copying $(notdir $(VIEW_COPIES)) to $(VIEWS_DIR)"
	@cp $(FINAL_GDS) $(FINAL_LEF) $(FINAL_NETLIST) $(VIEWS_DIR)/

# Data slews at the slow corner in both modes
.PHONY: slew-report
slew-report: $(FINAL_DB) $(VIEW_SPEFS)
	@for mode in $(VIEW_MODES); do \
	  INPUT_DB=$(FINAL_DB) MODE=$$mode SDC_FILE=constraints/$(MODE_SDC_PREFIX)$$mode.sdc \
	    SPEF_FILE=$(VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef OUTPUT_REPORT=$(VIEWS_DIR)/xpic_cru_slew_$$mode.rpt \
	    $(PNR) flow/slew_report.tcl > $(VIEWS_DIR)/slew_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/slew_$$mode.log; exit 1; }; \
	  grep "^slew report:" $(VIEWS_DIR)/slew_$$mode.log; \
	done
