# Compact build at 133 MHz: revision 1.2 in an outline 12% smaller, with gatesyn and laypnr

COMPACT_DESIGN := compact/design.json
COMPACT_PERIOD := 7.5
COMPACT_CONFIG := signoff/xpic_cru_compact.toml
COMPACT_LIMITS := signoff/xpic_cru_compact.limits.toml
# Settings of a trial read last, none by default; give a trial its own COMPACT_DIR
COMPACT_EXTRA_SETTINGS ?=
COMPACT_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/compact_settings.tcl $(COMPACT_EXTRA_SETTINGS)
COMPACT_HOOKS := flow/data_slew.tcl
# The build's own constraints, with their transition limit
COMPACT_MODE_SDC_PREFIX := compact_
COMPACT_BASELINE := compact/baseline/xpic_cru.lef
COMPACT_OWN_OUTLINE := 1
# Register copies are sized from the global placement
COMPACT_COPIES := 1
# The modules keep 1.2's names, so synthesis keeps its units under them
COMPACT_UNIT_SUFFIX :=
COMPACT_MORE_CHECKS :=

$(eval $(call layout_variant,compact,COMPACT,the compact build))

# Feed points of the IR drop analysis, from the build's own straps
# The committed file is rewritten only when its content changes.
COMPACT_POWER := signoff/xpic_cru_compact.power.toml
COMPACT_MORE_CHECKS += check-compact-feed-points check-compact-feed-points-bad
.PHONY: compact-power-sources check-compact-feed-points check-compact-feed-points-bad
compact-power-sources: compact
	@mkdir -p $(COMPACT_DIR)/power
	python3 scripts/power_sources.py $(COMPACT_FINAL_DIR)/xpic_cru.def -o $(COMPACT_DIR)/power/xpic_cru_compact.power.toml
	@cmp -s $(COMPACT_DIR)/power/xpic_cru_compact.power.toml $(COMPACT_POWER) \
	  || cp $(COMPACT_DIR)/power/xpic_cru_compact.power.toml $(COMPACT_POWER)

# The committed feed points are those of the build's final straps
check-compact-feed-points:
	@mkdir -p $(COMPACT_CHECKS)
	python3 scripts/power_sources.py $(COMPACT_FINAL_DIR)/xpic_cru.def -o $(COMPACT_CHECKS)/power.toml
	@cmp $(COMPACT_POWER) $(COMPACT_CHECKS)/power.toml \
	  || { echo "check-compact-feed-points: FAIL $(COMPACT_POWER) is not the compact build's straps"; exit 1; }
	@echo "check-compact-feed-points: PASS $(COMPACT_POWER) holds the feed points of the compact build's straps"

# The first feed point moved by 1 nm must fail the comparison
check-compact-feed-points-bad:
	@mkdir -p $(COMPACT_CHECKS)/straps_bad
	@sed '0,/\["TopMetal1", \([0-9]*\)\.\([0-9]*\)0,/s//["TopMetal1", \1.\21,/' $(COMPACT_POWER) \
	  > $(COMPACT_CHECKS)/straps_bad/power.toml
	@$(call expect_failure,check-compact-feed-points-bad,\
	  cmp $(COMPACT_CHECKS)/straps_bad/power.toml $(COMPACT_CHECKS)/power.toml,$(COMPACT_CHECKS)/straps_bad/check.log,differ)
	@echo "check-compact-feed-points-bad: PASS the moved feed point failed the comparison"
-include tools/compact_proof.mk

# Bad inputs of the floorplan check on the placed build
# The core is scaled up in settings read last, because the check takes the
# core from the settings, not from the DEF. Utilization then falls by a
# factor of 1.28 into the block's 50 to 70% but under the build's own range,
# so the check must fail on the build's range from its own settings file.
COMPACT_PLACED_DEF := $(COMPACT_DIR)/place/xpic_cru_placed.def
COMPACT_FLOORPLAN_BAD := $(COMPACT_CHECKS)/floorplan_bad
COMPACT_MORE_CHECKS += check-compact-floorplan-bad check-compact-rows-bad
.PHONY: check-compact-floorplan-bad check-compact-rows-bad
check-compact-floorplan-bad: $(COMPACT_PLACED_DEF)
	@mkdir -p $(COMPACT_FLOORPLAN_BAD)
	@printf 'set core_width [expr {$$core_width * 1.13}]\nset core_height [expr {$$core_height * 1.13}]\n' \
	  > $(COMPACT_FLOORPLAN_BAD)/core_enlarged.tcl
	@echo "check-compact-floorplan-bad: the placed build in a core 13% wider and taller must fail its utilization range"
	@$(call expect_failure,check-compact-floorplan-bad,\
	  LAYOUT_SETTINGS='$(COMPACT_SETTINGS) $(COMPACT_FLOORPLAN_BAD)/core_enlarged.tcl' \
	    python3 scripts/check_floorplan.py $< --limits $(COMPACT_LIMITS),\
	  $(COMPACT_FLOORPLAN_BAD)/check.log,FAIL  utilization [0-9.]+% .* by flow/compact_settings.tcl$$)
	@echo "check-compact-floorplan-bad: PASS the enlarged core failed the build's utilization range"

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

# The pin order: 1.2's pins, sides, layers and order at the compact
# outline's positions
COMPACT_PINS_REFERENCE := eco/baseline/xpic_cru.pins
COMPACT_MORE_CHECKS += check-compact-pins check-compact-pins-bad
.PHONY: check-compact-pins check-compact-pins-bad
check-compact-pins: compact-views
	python3 scripts/check_pin_order.py $(COMPACT_VIEWS_DIR)/xpic_cru.pins $(COMPACT_PINS_REFERENCE)

# Two neighbouring west pins exchanged must fail
check-compact-pins-bad: compact-views
	@mkdir -p $(COMPACT_CHECKS)/pins_bad
	@python3 scripts/check_pin_order.py swap $(COMPACT_VIEWS_DIR)/xpic_cru.pins -o $(COMPACT_CHECKS)/pins_bad/xpic_cru.pins
	@$(call expect_failure,check-compact-pins-bad,\
	  python3 scripts/check_pin_order.py $(COMPACT_CHECKS)/pins_bad/xpic_cru.pins $(COMPACT_PINS_REFERENCE),\
	  $(COMPACT_CHECKS)/pins_bad/check.log,FAIL west: order differs)
	@echo "check-compact-pins-bad: PASS the exchanged pins failed"

# The hand-off views under the build's name
COMPACT_HANDOFF := $(COMPACT_DIR)/handoff
.PHONY: compact-handoff
compact-handoff: compact-views
	@rm -rf $(COMPACT_HANDOFF); mkdir -p $(COMPACT_HANDOFF)
	@for file in $(COMPACT_VIEWS_DIR)/xpic_cru.* $(COMPACT_VIEWS_DIR)/xpic_cru_*; do \
	  case $$file in *.stamp|*.log|*_geometry.lef) continue;; esac; \
	  test -f $$file || continue; \
	  name=$$(basename $$file); cp $$file $(COMPACT_HANDOFF)/xpic_cru_compact$${name#xpic_cru}; \
	done
	@ls $(COMPACT_HANDOFF)

# Sign-off of the build and the project's checks on it
COMPACT_SIGNOFF_OUT ?= build/signoff/xpic_cru_compact
.PHONY: compact-signoff
compact-signoff: compact-power-sources compact-handoff
	@status=0; \
	signoff run $(COMPACT_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# The sums of the build's release: its final DEF and netlist, and its
# synthesis, named from the final folder
.PHONY: compact-release-sums
compact-release-sums:
	@mkdir -p compact/release
	cd $(COMPACT_FINAL_DIR) && sha256sum xpic_cru.def xpic_cru.v ../synth/xpic_cru.v > $(CURDIR)/compact/release/xpic_cru.sha256
	@cat compact/release/xpic_cru.sha256
