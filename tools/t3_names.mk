# Names that the derivative and the two-tap macro both define

T3_NAMES_CHECKS = $(T3_DIR)/checks/names
CHECK_NAMES = python3 scripts/check_names.py

# The derivative's final netlist and stream, and its views
T3_NAMES_DERIVATIVE = $(T3_DIR)/final/xpic_cru.v $(T3_DIR)/final/xpic_cru.gds \
  $(addprefix $(T3_DIR)/views/,xpic_cru.lef xpic_cru.v xpic_cru.gds \
  $(foreach corner,$(VIEW_CORNERS),xpic_cru_$(corner).lib xpic_cru_$(corner).spef))
T3_NAMES_DEF = $(T3_DIR)/final/xpic_cru.def

# The 1.2 layout, with its Liberty and SPEF
T3_NAMES_TWO_TAP_LAYOUT = $(addprefix $(REV12_FINAL_DIR)/,xpic_cru.v xpic_cru.gds xpic_cru.lef)
T3_NAMES_TWO_TAP_VIEWS = $(foreach corner,$(VIEW_CORNERS),\
  $(REV12_VIEWS_DIR)/xpic_cru_$(corner).lib $(REV12_VIEWS_DIR)/xpic_cru_$(corner).spef)
T3_NAMES_TWO_TAP = $(T3_NAMES_TWO_TAP_LAYOUT) $(T3_NAMES_TWO_TAP_VIEWS)

# Stop on a missing 1.2 file and name the target that builds it
# make rev12-views writes these files in a make of its own, so this make
# has no rule that could.
ifneq ($(FINAL_DIR),$(REV12_FINAL_DIR))
$(T3_NAMES_TWO_TAP_LAYOUT):
	@echo "names: FAIL $@ is missing, make rev12-views builds the 1.2 layout"; exit 1
endif
ifneq ($(VIEWS_DIR),$(REV12_VIEWS_DIR))
$(T3_NAMES_TWO_TAP_VIEWS):
	@echo "names: FAIL $@ is missing, make rev12-views builds the 1.2 views"; exit 1
endif

.PHONY: check-t3-names check-t3-names-bad

check-t3-names: $(T3_NAMES_TWO_TAP) t3-views
	@mkdir -p $(T3_NAMES_CHECKS)
	$(CHECK_NAMES) --derivative $(T3_NAMES_DERIVATIVE) --two-tap $(T3_NAMES_TWO_TAP) \
	  | tee $(T3_NAMES_CHECKS)/names.txt; test $${PIPESTATUS[0]} -eq 0

# See the check fail on the 1.2 stream, on the derivative's stream without
# its prefix, and on an empty Liberty file, each in place of the derivative's
T3_NAMES_BAD = $(T3_NAMES_CHECKS)/bad
T3_NAMES_KEPT = $(filter-out %.gds,$(T3_NAMES_DERIVATIVE))
check-t3-names-bad: $(T3_NAMES_TWO_TAP) t3-views
	@mkdir -p $(T3_NAMES_BAD)
	@echo "check-t3-names-bad: the 1.2 stream as the derivative's must clash on the top"
	@$(call expect_failure,check-t3-names-bad,\
	  $(CHECK_NAMES) --derivative $(T3_NAMES_KEPT) $(REV12_FINAL_DIR)/xpic_cru.gds --two-tap $(T3_NAMES_TWO_TAP),\
	  $(T3_NAMES_BAD)/release.log,names: clash xpic_cru: derivative $(REV12_FINAL_DIR)/xpic_cru.gds)

	@echo "check-t3-names-bad: the derivative's stream without its prefix must clash on the vias"
	@printf 'set stream_cell_prefix {}\n' > $(T3_NAMES_BAD)/no_prefix.tcl
	@LAYOUT_SETTINGS='$(T3_SETTINGS) $(T3_NAMES_BAD)/no_prefix.tcl' klayout -zz -r flow/gds.py \
	  -rd def_file=$(T3_NAMES_DEF) -rd out=$(T3_NAMES_BAD)/unprefixed.gds > $(T3_NAMES_BAD)/unprefixed.log 2>&1 \
	  || { tail -n 20 $(T3_NAMES_BAD)/unprefixed.log; echo "check-t3-names-bad: FAIL the stream stopped"; exit 1; }
	@tail -n 1 $(T3_NAMES_BAD)/unprefixed.log
	@$(call expect_failure,check-t3-names-bad,\
	  $(CHECK_NAMES) --derivative $(T3_NAMES_KEPT) $(T3_NAMES_BAD)/unprefixed.gds --two-tap $(T3_NAMES_TWO_TAP),\
	  $(T3_NAMES_BAD)/unprefixed_check.log,names: clash VIA_)

	@echo "check-t3-names-bad: an empty Liberty file must fail"
	@: > $(T3_NAMES_BAD)/empty.lib
	@$(call expect_failure,check-t3-names-bad,\
	  $(CHECK_NAMES) --derivative $(T3_NAMES_DERIVATIVE) $(T3_NAMES_BAD)/empty.lib --two-tap $(T3_NAMES_TWO_TAP),\
	  $(T3_NAMES_BAD)/empty.log,empty.lib defines no libraries and cells)
	@echo "check-t3-names-bad: PASS the 1.2 stream, the unprefixed stream and the empty file failed the check"
