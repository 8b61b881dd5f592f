# Long-reach derivative at 133 MHz: revision 1.2 with the 512-entry alignment buffer in 1.0's outline, with gatesyn and laypnr

A512_DESIGN := a512/design.json
A512_PERIOD := 7.5
A512_CONFIG := signoff/xpic_cru_a512.toml
A512_LIMITS := signoff/xpic_cru_a512.limits.toml
# Settings of a trial read last, none by default; give a trial its own A512_DIR
A512_EXTRA_SETTINGS ?=
A512_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/compact_settings.tcl flow/a512_settings.tcl $(A512_EXTRA_SETTINGS)
A512_HOOKS := flow/data_slew.tcl flow/tree_slew_repair.tcl flow/strap_columns.tcl flow/strap_columns_clear.tcl \
  flow/early_memory_clock.tcl
A512_MODE_SDC_PREFIX := a512_
A512_BASELINE := a512/baseline/xpic_cru.lef
A512_OWN_OUTLINE := 1
A512_REGISTER_COPIES ?= 1
# Hold is repaired again with the fast corner alone before detailed route
A512_FAST_HOLD_REPAIR ?= 1
A512_SYNTH_MEMORIES := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
A512_MORE_CHECKS :=

$(eval $(call layout_variant,a512,A512,the long-reach derivative))

# The reset check's bad copies with the derivative's file names
$(eval $(call reset_x_patches,a512,A512,_a512))
-include tools/a512_proof.mk
-include tools/a512_names.mk
A512_MORE_CHECKS += prove-a512 prove-a512-bad prove-a512-copies prove-a512-copies-bad check-a512-names check-a512-names-bad

# Feed points, pin order, hand-off views, sign-off and release sums of the
# derivative. Its straps are 1.0's, and bist_addr[8] follows bist_dout[0].
A512_PIN_PITCHES := --added 'bist_addr[8]'
$(eval $(call own_outline,a512,A512,the long-reach derivative,xpic_cru_a512,a512/release))
A512_MORE_CHECKS += check-a512-feed-points check-a512-feed-points-bad check-a512-straps check-a512-straps-bad \
  check-a512-pins check-a512-pins-bad check-a512-pin-places check-a512-pin-places-bad

# Every pin of 1.2's abstract at its side, place and layer, bist_addr[8] added
A512_PINS_ABSTRACT := eco/baseline/xpic_cru.lef
.PHONY: check-a512-pin-places check-a512-pin-places-bad
check-a512-pin-places: a512-views
	python3 scripts/check_pin_places.py $(A512_VIEWS_DIR)/xpic_cru.lef $(A512_PINS_ABSTRACT) --added 'bist_addr[8]'

# bist_addr[0] moved one Metal2 track east must fail
check-a512-pin-places-bad: a512-views
	@mkdir -p $(A512_CHECKS)/pin_places_bad
	@python3 scripts/check_pin_places.py move $(A512_VIEWS_DIR)/xpic_cru.lef 'bist_addr[0]' \
	  -o $(A512_CHECKS)/pin_places_bad/xpic_cru.lef
	@$(call expect_failure,check-a512-pin-places-bad,\
	  python3 scripts/check_pin_places.py $(A512_CHECKS)/pin_places_bad/xpic_cru.lef $(A512_PINS_ABSTRACT) --added 'bist_addr[8]',\
	  $(A512_CHECKS)/pin_places_bad/check.log,FAIL bist_addr\[0\] moved)
	@echo "check-a512-pin-places-bad: PASS the moved pin failed"

# Clock arrivals at the alignment buffer's four clock pins and its read path,
# one corner a run, with the views' extracted wires
A512_CLOCKS := $(A512_CHECKS)/memory_clocks
A512_CLOCK_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
A512_MORE_CHECKS += check-a512-memory-clocks check-a512-memory-clocks-bad
.PHONY: a512-memory-clocks check-a512-memory-clocks check-a512-memory-clocks-bad

# $(1): folder, $(2): pin to delay, none for the layout as it is
define a512_memory_clocks
	@mkdir -p $(1)
	@for entry in $(A512_CLOCK_CORNERS); do \
	  IFS=: read corner view <<< "$$entry"; \
	  LAYOUT_SETTINGS='$(A512_SETTINGS)' CORNER=$$corner INPUT_DEF=$(A512_FINAL_DIR)/xpic_cru.def \
	    SPEF_FILE=$(A512_VIEWS_DIR)/xpic_cru_$$view.spef SDC_FILE=constraints/$(A512_MODE_SDC_PREFIX)func.sdc \
	    OUTPUT_TABLE=$(1)/$$corner.tsv DELAYED_PIN=$(2) \
	    $(PNR) flow/memory_clocks.tcl > $(1)/$$corner.log 2>&1 \
	    || { tail -n 20 $(1)/$$corner.log; echo "memory clocks: FAIL the $$corner run stopped"; exit 1; }; \
	  tail -n 1 $(1)/$$corner.log; \
	done
endef

a512-memory-clocks: a512-views
	$(call a512_memory_clocks,$(A512_CLOCKS),)

check-a512-memory-clocks: a512-memory-clocks
	python3 scripts/check_memory_clocks.py slow=$(A512_CLOCKS)/slow.tsv typ=$(A512_CLOCKS)/typ.tsv fast=$(A512_CLOCKS)/fast.tsv

# A delay cell ahead of B_BIST_CLK must fail the spread at every corner
check-a512-memory-clocks-bad: a512-views
	$(call a512_memory_clocks,$(A512_CLOCKS)/bad,B_BIST_CLK)
	@$(call expect_failure,check-a512-memory-clocks-bad,\
	  python3 scripts/check_memory_clocks.py slow=$(A512_CLOCKS)/bad/slow.tsv typ=$(A512_CLOCKS)/bad/typ.tsv fast=$(A512_CLOCKS)/bad/fast.tsv,\
	  $(A512_CLOCKS)/bad/check.log,FAIL  slow late: spread)
	@echo "check-a512-memory-clocks-bad: PASS the delayed BIST clock failed the spread"

# The registers of the copy groups on the routed layout
$(eval $(call copies_report,a512,A512))

# The placed build in a core 13% wider and taller falls to 54%, under the
# build's own range of 60 to 78%
A512_PLACED_DEF := $(A512_DIR)/place/xpic_cru_placed.def
A512_MORE_CHECKS += check-a512-floorplan-bad
$(eval $(call floorplan_bad,a512,A512,1.13,flow/a512_settings.tcl))
