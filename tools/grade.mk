# Speed grade 150 MHz: revision 1.2 laid out anew with gatesyn and laypnr

GRADE_PERIOD := 6.667
GRADE_CONFIG := signoff/xpic_cru_150.toml
GRADE_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl
GRADE_SYNTH_NETLIST := $(GRADE_DIR)/synth/xpic_cru.v
GRADE_FINAL_DIR := $(GRADE_DIR)/final
GRADE_VIEWS_DIR := $(GRADE_DIR)/views

# The 1.0 flow on the grade's folders, period and settings
# The synthesized netlist is made once, by grade-synth, and taken as it is.
GRADE_MAKE = $(MAKE) --no-print-directory -o $(GRADE_SYNTH_NETLIST) DESIGN_JSON=grade/design.json \
  CLK_PERIOD=$(GRADE_PERIOD) LAYOUT_SETTINGS='$(GRADE_SETTINGS)' SYNTH_DIR=$(GRADE_DIR)/synth \
  FLOORPLAN_DIR=$(GRADE_DIR)/floorplan PLACE_DIR=$(GRADE_DIR)/place CTS_DIR=$(GRADE_DIR)/cts \
  ROUTE_DIR=$(GRADE_DIR)/route FINAL_DIR=$(GRADE_FINAL_DIR) VIEWS_DIR=$(GRADE_VIEWS_DIR) SIGNOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade grade-synth grade-layout grade-global-route grade-views

# Synthesize the grade's source with the 1.0 script at the 1.2 period
# At 6.667 ns synthesis built the back rotation's products in radix 4, whose
# phasor copies then read 27 to 30 loads, over the fanout limit of 20. With
# the 1.2 netlist the layout meets 6.667 ns with at most 20 loads.
grade-synth: grade-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=grade/design.json SYNTH_DIR=$(GRADE_DIR)/synth CLK_PERIOD=

# Floorplan to detailed placement, with its report, picture and checks
grade-layout: grade-synth
	@$(GRADE_MAKE) layout

# Up to global routing, where layouts are judged before detailed routing
grade-global-route: grade-synth
	@$(GRADE_MAKE) cts global-route

# The routed grade, its stream, abstract, report and picture
grade: grade-synth
	@$(GRADE_MAKE) final

# The hand-off views of the grade, with the abstract's geometry for the drop-in
GRADE_GEOMETRY := $(GRADE_VIEWS_DIR)/xpic_cru_geometry.lef
$(GRADE_GEOMETRY): $(GRADE_VIEWS_DIR)/xpic_cru.lef scripts/abstract_geometry.py
	python3 scripts/abstract_geometry.py $< -o $@

grade-views: grade
	@$(GRADE_MAKE) views $(GRADE_GEOMETRY)

# The project's own checks on the grade's RTL, netlist, layout and views
GRADE_CHAINS := $(GRADE_DIR)/place/xpic_cru_chains.txt
GRADE_CHECKS := $(GRADE_DIR)/checks
.PHONY: grade-checks check-grade-geometry check-grade-geometry-bad
grade-checks:
	@$(call run_checks,grade-checks,grade-checks-layout check-grade-geometry check-grade-geometry-bad \
	  check-grade-straps check-grade-straps-bad prove-grade prove-grade-bad check-cases check-cases-bad)

.PHONY: grade-checks-layout
grade-checks-layout:
	@$(MAKE) --no-print-directory CLK_PERIOD=$(GRADE_PERIOD) CHECKS_DIR=$(GRADE_CHECKS) CHECK_DESIGN=grade/design.json \
	  CHECK_DEF=$(GRADE_FINAL_DIR)/xpic_cru.def CHECK_NETLIST=$(GRADE_FINAL_DIR)/xpic_cru.v CHECK_CHAINS=$(GRADE_CHAINS) \
	  CHECK_SPEF=$(GRADE_VIEWS_DIR)/xpic_cru_slow_1p08V_125C.spef FANOUT_DEF=$(GRADE_DIR)/place/xpic_cru_placed.def \
	  VIEWS_DIR=$(GRADE_VIEWS_DIR) FINAL_DIR=$(GRADE_FINAL_DIR) CHAINS=$(GRADE_CHAINS) checks check-latency-netlist
	@$(GRADE_MAKE) check-final

# The committed geometry is the one that the script writes from the 1.0 abstract
check-grade-geometry:
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/abstract_geometry.py eco/baseline/xpic_cru.lef -o $(GRADE_CHECKS)/geometry_1_0.lef
	@cmp grade/baseline/xpic_cru_geometry.lef $(GRADE_CHECKS)/geometry_1_0.lef \
	  || { echo "check-grade-geometry: FAIL grade/baseline/xpic_cru_geometry.lef is not the 1.0 abstract's"; exit 1; }
	@echo "check-grade-geometry: PASS the committed geometry is the 1.0 abstract's"

# A 1.0 abstract with the first pin shape moved by one grid step must give another geometry
check-grade-geometry-bad:
	@mkdir -p $(GRADE_CHECKS)/geometry_bad
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"RECT +([-0-9.]+) ", lambda m: "RECT %.3f " % (float(m.group(1)) + 0.005), text, count=1); \
	  open(sys.argv[2], "w").write(moved)' eco/baseline/xpic_cru.lef $(GRADE_CHECKS)/geometry_bad/xpic_cru.lef
	@$(call expect_failure,check-grade-geometry-bad,\
	  python3 scripts/abstract_geometry.py $(GRADE_CHECKS)/geometry_bad/xpic_cru.lef \
	    -o $(GRADE_CHECKS)/geometry_bad/geometry.lef && cmp grade/baseline/xpic_cru_geometry.lef $(GRADE_CHECKS)/geometry_bad/geometry.lef,\
	  $(GRADE_CHECKS)/geometry_bad/check.log,differ)
	@echo "check-grade-geometry-bad: PASS the moved pin gave another geometry"

-include tools/grade_proof.mk

# The grade's supply straps give the feed points of 1.0, which its sign-off reads
.PHONY: check-grade-straps check-grade-straps-bad
check-grade-straps:
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/power_sources.py $(GRADE_FINAL_DIR)/xpic_cru.def -o $(GRADE_CHECKS)/power.toml
	@cmp signoff/xpic_cru.power.toml $(GRADE_CHECKS)/power.toml \
	  || { echo "check-grade-straps: FAIL the grade's straps differ from 1.0's"; exit 1; }
	@echo "check-grade-straps: PASS the grade's straps give the feed points of 1.0"

# The first feed point moved by 1 nm must fail the comparison
check-grade-straps-bad:
	@mkdir -p $(GRADE_CHECKS)/straps_bad
	@sed '0,/\["TopMetal1", \([0-9]*\)\.\([0-9]*\)0,/s//["TopMetal1", \1.\21,/' signoff/xpic_cru.power.toml \
	  > $(GRADE_CHECKS)/straps_bad/power.toml
	@$(call expect_failure,check-grade-straps-bad,\
	  cmp $(GRADE_CHECKS)/straps_bad/power.toml $(GRADE_CHECKS)/power.toml,$(GRADE_CHECKS)/straps_bad/check.log,differ)
	@echo "check-grade-straps-bad: PASS the moved feed point failed the comparison"

# The grade's abstract, committed as the baseline of its later changes
.PHONY: grade-baseline
grade-baseline: grade-views
	cp $(GRADE_VIEWS_DIR)/xpic_cru.lef grade/baseline/xpic_cru.lef
