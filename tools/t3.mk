# Three-tap derivative at 133 MHz: revision 1.2 with TAPS at 3 in its own outline, with gatesyn and laypnr

T3_DESIGN := t3/design.json
T3_PERIOD := 7.5
T3_CONFIG := signoff/xpic_cru_t3.toml
T3_LIMITS := signoff/xpic_cru_t3.limits.toml
# Settings of a trial read last, none by default; give a trial its own T3_DIR
T3_EXTRA_SETTINGS ?=
T3_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/t3_settings.tcl flow/t3_arrangement_$(T3_ARRANGEMENT).tcl $(T3_EXTRA_SETTINGS)
T3_HOOKS := flow/tap_regions.tcl flow/tap_regions_clear.tcl flow/data_slew.tcl flow/clock_delays.tcl
T3_BASELINE := t3/baseline/xpic_cru.lef
T3_OWN_OUTLINE := 1
# Modules that synthesis keeps whole for each arrangement of the taps: by
# default each tap's update, so that placement can set the taps apart. The
# earlier arrangements flatten the taps, or keep the complex multipliers
# whole beside them.
T3_KEEP_flat :=
T3_KEEP_bands_products := cru_tap_t3 cru_cmul_t3
T3_SYNTH_KEEP := $(if $(filter undefined,$(origin T3_KEEP_$(T3_ARRANGEMENT))),cru_tap_t3,$(T3_KEEP_$(T3_ARRANGEMENT)))
T3_MORE_CHECKS := check-t3-pins check-t3-pins-bad check-t3-feed-points check-t3-feed-points-bad \
  check-t3-names check-t3-names-bad \
  prove-t3 prove-t3-bad prove-t3-taps2 t3-leakage t3-leakage-bad

$(eval $(call layout_variant,t3,T3,the derivative))

# The bad copies of the reset check name the files of 1.0, which the
# derivative's copy holds under its modules' names, so its checks take
# copies of them with the suffix added to each file name
T3_RESET_X_PATCHES := $(T3_CHECKS)/reset_x_patches
.PHONY: t3-reset-x-patches
t3-checks-layout: t3-reset-x-patches
t3-reset-x-patches:
	@mkdir -p $(T3_RESET_X_PATCHES)
	@for patch in tests/cases/checks/reset_x/*.patch; do \
	  sed -E 's#^(---|\+\+\+) ([ab]/rtl/[A-Za-z0-9_]+)\.sv#\1 \2_t3.sv#' $$patch > $(T3_RESET_X_PATCHES)/$$(basename $$patch); \
	  echo "t3-reset-x-patches: $$(basename $$patch) patches $$(sed -n 's#^+++ b/##p' $(T3_RESET_X_PATCHES)/$$(basename $$patch))"; \
	done

# Feed points of the IR drop analysis, from the derivative's own straps
# The committed file is rewritten only when its content changes.
T3_POWER := signoff/xpic_cru_t3.power.toml
.PHONY: t3-power-sources check-t3-feed-points check-t3-feed-points-bad
t3-power-sources: t3
	@mkdir -p $(T3_DIR)/power
	python3 scripts/power_sources.py $(T3_FINAL_DIR)/xpic_cru.def -o $(T3_DIR)/power/xpic_cru_t3.power.toml
	@cmp -s $(T3_DIR)/power/xpic_cru_t3.power.toml $(T3_POWER) || cp $(T3_DIR)/power/xpic_cru_t3.power.toml $(T3_POWER)

# The committed feed points are those of the derivative's final straps
check-t3-feed-points:
	@mkdir -p $(T3_CHECKS)
	python3 scripts/power_sources.py $(T3_FINAL_DIR)/xpic_cru.def -o $(T3_CHECKS)/power.toml
	@cmp $(T3_POWER) $(T3_CHECKS)/power.toml \
	  || { echo "check-t3-feed-points: FAIL $(T3_POWER) is not the derivative's straps"; exit 1; }
	@echo "check-t3-feed-points: PASS $(T3_POWER) holds the feed points of the derivative's straps"

# The first feed point moved by 1 nm must fail the comparison
check-t3-feed-points-bad:
	@mkdir -p $(T3_CHECKS)/straps_bad
	@sed '0,/\["TopMetal1", \([0-9]*\)\.\([0-9]*\)0,/s//["TopMetal1", \1.\21,/' $(T3_POWER) \
	  > $(T3_CHECKS)/straps_bad/power.toml
	@$(call expect_failure,check-t3-feed-points-bad,\
	  cmp $(T3_CHECKS)/straps_bad/power.toml $(T3_CHECKS)/power.toml,$(T3_CHECKS)/straps_bad/check.log,differ)
	@echo "check-t3-feed-points-bad: PASS the moved feed point failed the comparison"

# The pin order: 1.2's pins, sides, layers, order and pitch at the new
# outline's positions
T3_PINS_REFERENCE := eco/baseline/xpic_cru.pins
.PHONY: check-t3-pins check-t3-pins-bad
check-t3-pins: t3-views
	python3 scripts/check_pin_order.py $(T3_VIEWS_DIR)/xpic_cru.pins $(T3_PINS_REFERENCE)

# Two neighbouring west pins exchanged must fail
check-t3-pins-bad: t3-views
	@mkdir -p $(T3_CHECKS)/pins_bad
	@python3 scripts/check_pin_order.py swap $(T3_VIEWS_DIR)/xpic_cru.pins -o $(T3_CHECKS)/pins_bad/xpic_cru.pins
	@$(call expect_failure,check-t3-pins-bad,\
	  python3 scripts/check_pin_order.py $(T3_CHECKS)/pins_bad/xpic_cru.pins $(T3_PINS_REFERENCE),\
	  $(T3_CHECKS)/pins_bad/check.log,FAIL west: order differs)
	@echo "check-t3-pins-bad: PASS the exchanged pins failed"

# The hand-off views under the derivative's name
T3_HANDOFF := $(T3_DIR)/handoff
.PHONY: t3-handoff
t3-handoff: t3-views
	@rm -rf $(T3_HANDOFF); mkdir -p $(T3_HANDOFF)
	@for file in $(T3_VIEWS_DIR)/xpic_cru.* $(T3_VIEWS_DIR)/xpic_cru_*; do \
	  case $$file in *.stamp|*.log|*_geometry.lef) continue;; esac; \
	  test -f $$file || continue; \
	  name=$$(basename $$file); cp $$file $(T3_HANDOFF)/xpic_cru_t3$${name#xpic_cru}; \
	done
	@ls $(T3_HANDOFF)

# Sign-off of the derivative and the project's checks on it
T3_SIGNOFF_OUT ?= build/signoff/xpic_cru_t3
.PHONY: t3-signoff
t3-signoff: t3-power-sources t3-handoff
	@status=0; \
	signoff run $(T3_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(T3_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory t3-checks || status=1; \
	exit $$status

-include tools/t3_proof.mk
-include tools/t3_names.mk
-include tools/t3_leakage.mk
