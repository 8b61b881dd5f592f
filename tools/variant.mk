# Builds of revision 1.2 laid out anew, with gatesyn and laypnr
# Each build sets NAME_DIR, NAME_DESIGN, NAME_PERIOD, NAME_CONFIG and
# NAME_SETTINGS, then calls the rules below with its target prefix, its
# variable prefix and its name in messages.

# $(1): target prefix, $(2): variable prefix, $(3): name in messages
define layout_variant
$(2)_SYNTH_NETLIST := $$($(2)_DIR)/synth/xpic_cru.v
$(2)_FINAL_DIR := $$($(2)_DIR)/final
$(2)_VIEWS_DIR := $$($(2)_DIR)/views
$(2)_CHECKS := $$($(2)_DIR)/checks
$(2)_CHAINS := $$($(2)_DIR)/place/xpic_cru_chains.txt
$(2)_GEOMETRY := $$($(2)_VIEWS_DIR)/xpic_cru_geometry.lef

# The 1.0 flow on the build's folders, period and settings
# The synthesized netlist is made once, by $(1)-synth, and taken as it is.
$(2)_MAKE = $$(MAKE) --no-print-directory -o $$($(2)_SYNTH_NETLIST) DESIGN_JSON=$$($(2)_DESIGN) \
  CLK_PERIOD=$$($(2)_PERIOD) LAYOUT_SETTINGS='$$($(2)_SETTINGS)' LAYOUT_HOOKS='$$($(2)_HOOKS)' SYNTH_DIR=$$($(2)_DIR)/synth \
  FLOORPLAN_DIR=$$($(2)_DIR)/floorplan PLACE_DIR=$$($(2)_DIR)/place CTS_DIR=$$($(2)_DIR)/cts \
  ROUTE_DIR=$$($(2)_DIR)/route FINAL_DIR=$$($(2)_FINAL_DIR) VIEWS_DIR=$$($(2)_VIEWS_DIR) \
  SIGNOFF_CONFIG=$$($(2)_CONFIG) FLOORPLAN_LIMITS=$$(or $$($(2)_LIMITS),signoff/xpic_cru.limits.toml) \
  $$(if $$($(2)_REGISTER_COPIES),REGISTER_COPIES=1) $$(if $$($(2)_MODE_SDC_PREFIX),MODE_SDC_PREFIX=$$($(2)_MODE_SDC_PREFIX)) \
  $$(if $$($(2)_FAST_HOLD_REPAIR),FAST_HOLD_REPAIR=1)

.PHONY: $(1) $(1)-synth $(1)-layout $(1)-global-route $(1)-views $(1)-slew-report $(1)-checks $(1)-checks-layout $(1)-baseline
.PHONY: check-$(1)-geometry check-$(1)-geometry-bad check-$(1)-straps check-$(1)-straps-bad

# Synthesize the build's source with the 1.0 script at the 1.2 period
$(1)-synth: $(1)-src
	@$$(MAKE) --no-print-directory synth DESIGN_JSON=$$($(2)_DESIGN) SYNTH_DIR=$$($(2)_DIR)/synth CLK_PERIOD= \
	  SYNTH_KEEP='$$($(2)_SYNTH_KEEP)' $$(if $$(filter undefined,$$(origin $(2)_UNIT_SUFFIX)),,SYNTH_UNIT_SUFFIX='$$($(2)_UNIT_SUFFIX)') \
	  $$(if $$($(2)_SYNTH_MEMORIES),SYNTH_MEMORIES='$$($(2)_SYNTH_MEMORIES)')

# Floorplan to detailed placement, with its report, picture and checks
$(1)-layout: $(1)-synth
	@$$($(2)_MAKE) layout

# Up to global routing, where layouts are judged before detailed routing
$(1)-global-route: $(1)-synth
	@$$($(2)_MAKE) cts global-route

# The routed build, its stream, abstract, report and picture
$(1): $(1)-synth
	@$$($(2)_MAKE) final

# The hand-off views, with the abstract's geometry for the drop-in
$$($(2)_GEOMETRY): $$($(2)_VIEWS_DIR)/xpic_cru.lef scripts/abstract_geometry.py
	python3 scripts/abstract_geometry.py $$< -o $$@

$(1)-views: $(1)
	@$$($(2)_MAKE) views $$($(2)_GEOMETRY)

# Data slews on the final layout with the views' parasitics
$(1)-slew-report: $(1)-views
	@$$($(2)_MAKE) slew-report

# The project's own checks on the build's RTL, netlist, layout and views
# A build in an outline of its own leaves out the comparisons with 1.0's
$(1)-checks:
	@$$(call run_checks,$(1)-checks,$(1)-checks-layout $$(if $$($(2)_OWN_OUTLINE),,check-$(1)-geometry \
	  check-$(1)-geometry-bad check-$(1)-straps check-$(1)-straps-bad) $$($(2)_MORE_CHECKS))

$(1)-checks-layout:
	@$$(MAKE) --no-print-directory CLK_PERIOD=$$($(2)_PERIOD) LAYOUT_SETTINGS='$$($(2)_SETTINGS)' \
	  LAYOUT_HOOKS='$$($(2)_HOOKS)' CHECKS_DIR=$$($(2)_CHECKS) \
	  CHECK_DESIGN=$$($(2)_DESIGN) CHECK_DEF=$$($(2)_FINAL_DIR)/xpic_cru.def \
	  CHECK_NETLIST=$$($(2)_FINAL_DIR)/xpic_cru.v CHECK_CHAINS=$$($(2)_CHAINS) \
	  CHECK_SPEF=$$($(2)_VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef FANOUT_DEF=$$($(2)_DIR)/place/xpic_cru_placed.def \
	  VIEWS_DIR=$$($(2)_VIEWS_DIR) FINAL_DIR=$$($(2)_FINAL_DIR) CHAINS=$$($(2)_CHAINS) \
	  RESET_X_OWN_PATCHES=$$($(2)_RESET_X_PATCHES) CHECKS_MORE=check-latency-netlist checks
	@$$($(2)_MAKE) check-final

# The committed geometry is the one that the script writes from the 1.0 abstract
check-$(1)-geometry:
	@mkdir -p $$($(2)_CHECKS)
	python3 scripts/abstract_geometry.py eco/baseline/xpic_cru.lef -o $$($(2)_CHECKS)/geometry_1_0.lef
	@cmp grade/baseline/xpic_cru_geometry.lef $$($(2)_CHECKS)/geometry_1_0.lef \
	  || { echo "check-$(1)-geometry: FAIL grade/baseline/xpic_cru_geometry.lef is not the 1.0 abstract's"; exit 1; }
	@echo "check-$(1)-geometry: PASS the committed geometry is the 1.0 abstract's"

# A 1.0 abstract with the first pin shape moved by one grid step must give another geometry
check-$(1)-geometry-bad:
	@mkdir -p $$($(2)_CHECKS)/geometry_bad
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"RECT +([-0-9.]+) ", lambda m: "RECT %.3f " % (float(m.group(1)) + 0.005), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' eco/baseline/xpic_cru.lef $$($(2)_CHECKS)/geometry_bad/xpic_cru.lef
	@$$(call expect_failure,check-$(1)-geometry-bad,\
	  python3 scripts/abstract_geometry.py $$($(2)_CHECKS)/geometry_bad/xpic_cru.lef \
	    -o $$($(2)_CHECKS)/geometry_bad/geometry.lef && cmp grade/baseline/xpic_cru_geometry.lef $$($(2)_CHECKS)/geometry_bad/geometry.lef,\
	  $$($(2)_CHECKS)/geometry_bad/check.log,differ)
	@echo "check-$(1)-geometry-bad: PASS the moved pin gave another geometry"

# The build's supply straps give the feed points of 1.0, which its sign-off reads
check-$(1)-straps:
	@mkdir -p $$($(2)_CHECKS)
	python3 scripts/power_sources.py $$($(2)_FINAL_DIR)/xpic_cru.def -o $$($(2)_CHECKS)/power.toml
	@cmp signoff/xpic_cru.power.toml $$($(2)_CHECKS)/power.toml \
	  || { echo "check-$(1)-straps: FAIL the straps of $(3) differ from 1.0's"; exit 1; }
	@echo "check-$(1)-straps: PASS the straps of $(3) give the feed points of 1.0"

# The first feed point moved by 1 nm must fail the comparison
check-$(1)-straps-bad:
	@mkdir -p $$($(2)_CHECKS)/straps_bad
	@sed '0,/\["TopMetal1", \([0-9]*\)\.\([0-9]*\)0,/s//["TopMetal1", \1.\21,/' signoff/xpic_cru.power.toml \
	  > $$($(2)_CHECKS)/straps_bad/power.toml
	@$$(call expect_failure,check-$(1)-straps-bad,\
	  cmp $$($(2)_CHECKS)/straps_bad/power.toml $$($(2)_CHECKS)/power.toml,$$($(2)_CHECKS)/straps_bad/check.log,differ)
	@echo "check-$(1)-straps-bad: PASS the moved feed point failed the comparison"

# The build's abstract, committed as the baseline of its later changes
$(1)-baseline: $(1)-views
	cp $$($(2)_VIEWS_DIR)/xpic_cru.lef $$($(2)_BASELINE)
endef

# Targets of a build in an outline of its own: the feed points of its own
# straps, 1.2's pin order at its positions, the hand-off views under its
# name, its sign-off with the project's checks, and the sums of its release
# $(1): target prefix, $(2): variable prefix, $(3): name in messages,
# $(4): macro name, $(5): folder of the release sums
define own_outline
$(2)_POWER := signoff/$(4).power.toml
$(2)_PINS_REFERENCE := eco/baseline/xpic_cru.pins
$(2)_HANDOFF := $$($(2)_DIR)/handoff
$(2)_SIGNOFF_OUT ?= build/signoff/$(4)
.PHONY: $(1)-power-sources check-$(1)-feed-points check-$(1)-feed-points-bad check-$(1)-pins check-$(1)-pins-bad
.PHONY: $(1)-handoff $(1)-signoff $(1)-release-sums

# The committed file is rewritten only when its content changes.
$(1)-power-sources: $(1)
	@mkdir -p $$($(2)_DIR)/power
	python3 scripts/power_sources.py $$($(2)_FINAL_DIR)/xpic_cru.def -o $$($(2)_DIR)/power/$(4).power.toml
	@cmp -s $$($(2)_DIR)/power/$(4).power.toml $$($(2)_POWER) || cp $$($(2)_DIR)/power/$(4).power.toml $$($(2)_POWER)

# The committed feed points are those of the build's final straps
check-$(1)-feed-points:
	@mkdir -p $$($(2)_CHECKS)
	python3 scripts/power_sources.py $$($(2)_FINAL_DIR)/xpic_cru.def -o $$($(2)_CHECKS)/power.toml
	@cmp $$($(2)_POWER) $$($(2)_CHECKS)/power.toml \
	  || { echo "check-$(1)-feed-points: FAIL $$($(2)_POWER) is not the straps of $(3)"; exit 1; }
	@echo "check-$(1)-feed-points: PASS $$($(2)_POWER) holds the feed points of the straps of $(3)"

# The first feed point moved by 1 nm must fail the comparison
check-$(1)-feed-points-bad:
	@mkdir -p $$($(2)_CHECKS)/straps_bad
	@sed '0,/\["TopMetal1", \([0-9]*\)\.\([0-9]*\)0,/s//["TopMetal1", \1.\21,/' $$($(2)_POWER) \
	  > $$($(2)_CHECKS)/straps_bad/power.toml
	@$$(call expect_failure,check-$(1)-feed-points-bad,\
	  cmp $$($(2)_CHECKS)/straps_bad/power.toml $$($(2)_CHECKS)/power.toml,$$($(2)_CHECKS)/straps_bad/check.log,differ)
	@echo "check-$(1)-feed-points-bad: PASS the moved feed point failed the comparison"

# The pin order: 1.2's pins, sides, layers and order at the outline's
# positions, and 1.2's pitch unless the build names its own for an edge
check-$(1)-pins: $(1)-views
	python3 scripts/check_pin_order.py $$($(2)_VIEWS_DIR)/xpic_cru.pins $$($(2)_PINS_REFERENCE) $$($(2)_PIN_PITCHES)

# Two neighbouring west pins exchanged must fail
check-$(1)-pins-bad: $(1)-views
	@mkdir -p $$($(2)_CHECKS)/pins_bad
	@python3 scripts/check_pin_order.py swap $$($(2)_VIEWS_DIR)/xpic_cru.pins -o $$($(2)_CHECKS)/pins_bad/xpic_cru.pins
	@$$(call expect_failure,check-$(1)-pins-bad,\
	  python3 scripts/check_pin_order.py $$($(2)_CHECKS)/pins_bad/xpic_cru.pins $$($(2)_PINS_REFERENCE) $$($(2)_PIN_PITCHES),\
	  $$($(2)_CHECKS)/pins_bad/check.log,FAIL west: order differs)
	@echo "check-$(1)-pins-bad: PASS the exchanged pins failed"

# The hand-off views under the build's name
$(1)-handoff: $(1)-views
	@rm -rf $$($(2)_HANDOFF); mkdir -p $$($(2)_HANDOFF)
	@for file in $$($(2)_VIEWS_DIR)/xpic_cru.* $$($(2)_VIEWS_DIR)/xpic_cru_*; do \
	  case $$$$file in *.stamp|*.log|*_geometry.lef) continue;; esac; \
	  test -f $$$$file || continue; \
	  name=$$$$(basename $$$$file); cp $$$$file $$($(2)_HANDOFF)/$(4)$$$${name#xpic_cru}; \
	done
	@ls $$($(2)_HANDOFF)

$(1)-signoff: $(1)-power-sources $(1)-handoff
	@status=0; \
	signoff run $$($(2)_CONFIG) -j 6 $$(SIGNOFF_FLAGS) --out $$($(2)_SIGNOFF_OUT) || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	exit $$$$status

# The final DEF and netlist and the synthesis, named from the final folder
$(1)-release-sums:
	@mkdir -p $(5)
	cd $$($(2)_FINAL_DIR) && sha256sum xpic_cru.def xpic_cru.v ../synth/xpic_cru.v > $$(CURDIR)/$(5)/xpic_cru.sha256
	@cat $(5)/xpic_cru.sha256
endef

# The placed build in a core scaled up on each side must fail the build's
# own utilization range, which its settings file names
# $(1): target prefix, $(2): variable prefix, $(3): scale of each side,
# $(4): settings file that sets the range
define floorplan_bad
$(2)_FLOORPLAN_BAD := $$($(2)_CHECKS)/floorplan_bad
.PHONY: check-$(1)-floorplan-bad
check-$(1)-floorplan-bad: $$($(2)_PLACED_DEF)
	@mkdir -p $$($(2)_FLOORPLAN_BAD)
	@printf 'set core_width [expr {$$$$core_width * $(3)}]\nset core_height [expr {$$$$core_height * $(3)}]\n' \
	  > $$($(2)_FLOORPLAN_BAD)/core_enlarged.tcl
	@echo "check-$(1)-floorplan-bad: the placed build in a core $$$$(python3 -c 'print(round(($(3) - 1) * 100))')% wider and taller must fail its utilization range"
	@$$(call expect_failure,check-$(1)-floorplan-bad,\
	  LAYOUT_SETTINGS='$$($(2)_SETTINGS) $$($(2)_FLOORPLAN_BAD)/core_enlarged.tcl' \
	    python3 scripts/check_floorplan.py $$< --limits $$($(2)_LIMITS),\
	  $$($(2)_FLOORPLAN_BAD)/check.log,FAIL  utilization [0-9.]+% .* by $(4)$$$$)
	@echo "check-$(1)-floorplan-bad: PASS the enlarged core failed the build's utilization range"
endef

# The bad copies of the reset check name the files of 1.0, which a build
# whose modules take a suffix holds under their names, so its checks take
# copies of them with the suffix added to each file name
# $(1): target prefix, $(2): variable prefix, $(3): suffix
define reset_x_patches
$(2)_RESET_X_PATCHES := $$($(2)_CHECKS)/reset_x_patches
.PHONY: $(1)-reset-x-patches
$(1)-checks-layout: $(1)-reset-x-patches
$(1)-reset-x-patches:
	@mkdir -p $$($(2)_RESET_X_PATCHES)
	@for patch in tests/cases/checks/reset_x/*.patch; do \
	  sed -E 's#^(---|\+\+\+) ([ab]/rtl/[A-Za-z0-9_]+)\.sv#\1 \2$(3).sv#' $$$$patch > $$($(2)_RESET_X_PATCHES)/$$$$(basename $$$$patch); \
	  echo "$(1)-reset-x-patches: $$$$(basename $$$$patch) patches $$$$(sed -n 's#^+++ b/##p' $$($(2)_RESET_X_PATCHES)/$$$$(basename $$$$patch))"; \
	done
endef

# The registers of the copy groups on the routed layout: count, area, wire
# of their outputs, the most loaded, and the table read paths
# $(1): target prefix, $(2): variable prefix
define copies_report
$(2)_COPIES_REPORT := $$($(2)_FINAL_DIR)/xpic_cru_copies.rpt
.PHONY: $(1)-copies-report
$(1)-copies-report: $(1)
	@INPUT_DB=$$($(2)_FINAL_DIR)/xpic_cru.odb SDC_FILE=constraints/$$($(2)_MODE_SDC_PREFIX)func.sdc \
	  LAYOUT_SETTINGS='$$($(2)_SETTINGS)' $$(PNR) flow/copies_report.tcl > $$($(2)_COPIES_REPORT) 2>&1 \
	  || { tail -n 20 $$($(2)_COPIES_REPORT); exit 1; }
	@grep "^copies" $$($(2)_COPIES_REPORT)
endef
