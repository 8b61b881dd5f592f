# Compact build at 133 MHz: revision 1.2 in an outline 12% smaller, with gatesyn and laypnr

COMPACT_DESIGN := compact/design.json
COMPACT_PERIOD := 7.5
COMPACT_CONFIG := signoff/xpic_cru_compact.toml
COMPACT_LIMITS := signoff/xpic_cru_compact.limits.toml
# Settings of a trial read last, none by default; give a trial its own COMPACT_DIR
COMPACT_EXTRA_SETTINGS ?=
COMPACT_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/compact_settings.tcl $(COMPACT_EXTRA_SETTINGS)
COMPACT_HOOKS := flow/data_slew.tcl flow/tree_slew_repair.tcl flow/strap_columns.tcl flow/strap_columns_clear.tcl
# The build's own constraints, with their transition limit
COMPACT_MODE_SDC_PREFIX := compact_
COMPACT_BASELINE := compact/baseline/xpic_cru.lef
COMPACT_OWN_OUTLINE := 1
# Register copies are sized from the global placement; a trial without
# them (COMPACT_REGISTER_COPIES empty) keeps 1.2's copies as synthesis wrote them
COMPACT_REGISTER_COPIES ?= 1
# The modules keep 1.2's names, so synthesis keeps its units under them
COMPACT_UNIT_SUFFIX :=
COMPACT_MORE_CHECKS :=

$(eval $(call layout_variant,compact,COMPACT,the compact build))

# The north pins stand three Metal2 tracks apart, west of the table
COMPACT_PIN_PITCHES := --pitch north=1.44

# Feed points, pin order, hand-off views, sign-off and release sums of the
# build in its own outline
$(eval $(call own_outline,compact,COMPACT,the compact build,xpic_cru_compact,compact/release))
COMPACT_MORE_CHECKS += check-compact-feed-points check-compact-feed-points-bad check-compact-pins check-compact-pins-bad

# A north pin moved by one Metal2 track must fail the build's own pitch
COMPACT_MORE_CHECKS += check-compact-pitch-bad
.PHONY: check-compact-pitch-bad
check-compact-pitch-bad: compact-views
	@mkdir -p $(COMPACT_CHECKS)/pitch_bad
	@awk '!done && $$3 == "north" {$$5 = sprintf("%.3f", $$5 + 0.48); done = 1} {print}' \
	  $(COMPACT_VIEWS_DIR)/xpic_cru.pins > $(COMPACT_CHECKS)/pitch_bad/xpic_cru.pins
	@$(call expect_failure,check-compact-pitch-bad,\
	  python3 scripts/check_pin_order.py $(COMPACT_CHECKS)/pitch_bad/xpic_cru.pins $(COMPACT_PINS_REFERENCE) $(COMPACT_PIN_PITCHES),\
	  $(COMPACT_CHECKS)/pitch_bad/check.log,FAIL north: steps .* 1.44 um throughout)
	@echo "check-compact-pitch-bad: PASS the moved north pin failed the build's pitch"

-include tools/compact_proof.mk
COMPACT_MORE_CHECKS += prove-compact prove-compact-bad

# Bad inputs of the floorplan check on the placed build
# The core is scaled up in settings read last, because the check takes the
# core from the settings, not from the DEF. Utilization then falls by a
# factor of 1.28 into the block's 50 to 70% but under the build's own range,
# so the check must fail on the build's range from its own settings file.
COMPACT_PLACED_DEF := $(COMPACT_DIR)/place/xpic_cru_placed.def
COMPACT_MORE_CHECKS += check-compact-floorplan-bad check-compact-rows-bad
.PHONY: check-compact-rows-bad
$(eval $(call floorplan_bad,compact,COMPACT,1.13,flow/compact_settings.tcl))

# Open the gap between the south memories: the rows under them no longer
# count as closed, so the rows must reach the core's south edge again
check-compact-rows-bad: $(COMPACT_PLACED_DEF)
	@mkdir -p $(COMPACT_CHECKS)/floorplan_rows_bad
	@echo 'set memory_gap_closed 0.0' > $(COMPACT_CHECKS)/floorplan_rows_bad/gap_open.tcl
	@echo "check-compact-rows-bad: the placed build with its south gap open must fail the rows check"
	@$(call expect_failure,check-compact-rows-bad,\
	  LAYOUT_SETTINGS='$(COMPACT_SETTINGS) $(COMPACT_CHECKS)/floorplan_rows_bad/gap_open.tcl' \
	    python3 scripts/check_floorplan.py $< --limits $(COMPACT_LIMITS),\
	  $(COMPACT_CHECKS)/floorplan_rows_bad/check.log,FAIL  rows span .* the core$$)
	@echo "check-compact-rows-bad: PASS the rows failed the check with the gap open"

# The registers of the copy groups on the routed layout
$(eval $(call copies_report,compact,COMPACT))
