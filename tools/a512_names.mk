# Names that the long-reach derivative and the 1.2 macro both define

A512_NAMES_CHECKS = $(A512_DIR)/checks/names
# The build's settings add the 512-entry memory's stream to the kit's cells
A512_CHECK_NAMES = LAYOUT_SETTINGS='$(A512_SETTINGS)' python3 scripts/check_names.py

# The derivative's final netlist and stream, and its views
A512_NAMES_DERIVATIVE = $(A512_FINAL_DIR)/xpic_cru.v $(A512_FINAL_DIR)/xpic_cru.gds \
  $(addprefix $(A512_VIEWS_DIR)/,xpic_cru.lef xpic_cru.v xpic_cru.gds \
  $(foreach corner,$(VIEW_CORNERS),xpic_cru_$(corner).lib xpic_cru_$(corner).spef))
A512_NAMES_DEF = $(A512_FINAL_DIR)/xpic_cru.def

# The 1.2 layout, with its Liberty and SPEF
A512_NAMES_RELEASE = $(addprefix $(REV12_FINAL_DIR)/,xpic_cru.v xpic_cru.gds xpic_cru.lef) \
  $(foreach corner,$(VIEW_CORNERS),$(REV12_VIEWS_DIR)/xpic_cru_$(corner).lib $(REV12_VIEWS_DIR)/xpic_cru_$(corner).spef)

# Stop on a missing file and name the target that builds it
# The check runs on layouts that are already built, so it never starts a
# layout of its own: the derivative's files come from make a512 and make
# a512-views, the 1.2 files from make rev12-views.
define names_inputs
	@missing=0; \
	for file in $(A512_NAMES_DERIVATIVE) $(A512_NAMES_DEF); do \
	  test -f $$file || { echo "$(1): FAIL $$file is missing, make a512 and make a512-views build the derivative's files"; \
	    missing=1; }; \
	done; \
	for file in $(A512_NAMES_RELEASE); do \
	  test -f $$file || { echo "$(1): FAIL $$file is missing, make rev12-views builds the 1.2 files"; \
	    missing=1; }; \
	done; \
	test $$missing -eq 0
endef

.PHONY: check-a512-names check-a512-names-bad

check-a512-names:
	$(call names_inputs,check-a512-names)
	@mkdir -p $(A512_NAMES_CHECKS)
	$(A512_CHECK_NAMES) --derivative $(A512_NAMES_DERIVATIVE) --two-tap $(A512_NAMES_RELEASE) \
	  | tee $(A512_NAMES_CHECKS)/names.txt; test $${PIPESTATUS[0]} -eq 0

# See the check fail on the 1.2 stream, on the derivative's stream without
# its prefix, and on an empty Liberty file, each in place of the derivative's
A512_NAMES_BAD = $(A512_NAMES_CHECKS)/bad
A512_NAMES_KEPT = $(filter-out %.gds,$(A512_NAMES_DERIVATIVE))
check-a512-names-bad:
	$(call names_inputs,check-a512-names-bad)
	@mkdir -p $(A512_NAMES_BAD)
	@echo "check-a512-names-bad: the 1.2 stream as the derivative's must clash on the top"
	@$(call expect_failure,check-a512-names-bad,\
	  $(A512_CHECK_NAMES) --derivative $(A512_NAMES_KEPT) $(REV12_FINAL_DIR)/xpic_cru.gds --two-tap $(A512_NAMES_RELEASE),\
	  $(A512_NAMES_BAD)/release.log,names: clash xpic_cru: derivative $(REV12_FINAL_DIR)/xpic_cru.gds)

	@echo "check-a512-names-bad: the derivative's stream without its prefix must clash on the vias"
	@printf 'set stream_cell_prefix {}\n' > $(A512_NAMES_BAD)/no_prefix.tcl
	@LAYOUT_SETTINGS='$(A512_SETTINGS) $(A512_NAMES_BAD)/no_prefix.tcl' klayout -zz -r flow/gds.py \
	  -rd def_file=$(A512_NAMES_DEF) -rd out=$(A512_NAMES_BAD)/unprefixed.gds > $(A512_NAMES_BAD)/unprefixed.log 2>&1 \
	  || { tail -n 20 $(A512_NAMES_BAD)/unprefixed.log; echo "check-a512-names-bad: FAIL the stream stopped"; exit 1; }
	@tail -n 1 $(A512_NAMES_BAD)/unprefixed.log
	@$(call expect_failure,check-a512-names-bad,\
	  $(A512_CHECK_NAMES) --derivative $(A512_NAMES_KEPT) $(A512_NAMES_BAD)/unprefixed.gds --two-tap $(A512_NAMES_RELEASE),\
	  $(A512_NAMES_BAD)/unprefixed_check.log,names: clash VIA_)

	@echo "check-a512-names-bad: an empty Liberty file must fail"
	@: > $(A512_NAMES_BAD)/empty.lib
	@$(call expect_failure,check-a512-names-bad,\
	  $(A512_CHECK_NAMES) --derivative $(A512_NAMES_DERIVATIVE) $(A512_NAMES_BAD)/empty.lib --two-tap $(A512_NAMES_RELEASE),\
	  $(A512_NAMES_BAD)/empty.log,empty.lib defines no libraries and cells)
	@echo "check-a512-names-bad: PASS the 1.2 stream, the unprefixed stream and the empty file failed the check"
