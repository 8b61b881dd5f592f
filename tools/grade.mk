# Speed grade 150 MHz: revision 1.2 laid out anew with gatesyn and laypnr

GRADE_PERIOD := 6.667
GRADE_CONFIG := signoff/xpic_cru_150.toml
GRADE_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/grade_settings.tcl
GRADE_SYNTH_NETLIST := $(GRADE_DIR)/synth/xpic_cru.v
GRADE_FINAL_DIR := $(GRADE_DIR)/final
GRADE_VIEWS_DIR := $(GRADE_DIR)/views

# The 1.0 flow on the grade's folders, period and settings
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=grade/design.json CLK_PERIOD=$(GRADE_PERIOD) \
  LAYOUT_SETTINGS='$(GRADE_SETTINGS)' SYNTH_DIR=$(GRADE_DIR)/synth FLOORPLAN_DIR=$(GRADE_DIR)/floorplan \
  PLACE_DIR=$(GRADE_DIR)/place CTS_DIR=$(GRADE_DIR)/cts ROUTE_DIR=$(GRADE_DIR)/route FINAL_DIR=$(GRADE_FINAL_DIR) \
  VIEWS_DIR=$(GRADE_VIEWS_DIR) SIGNOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade grade-synth grade-layout grade-global-route grade-views

# Synthesize the grade's source with the 1.0 script at the grade's period
grade-synth: grade-src
	@$(GRADE_MAKE) synth

# Floorplan to detailed placement, with its report, picture and checks
grade-layout: grade-src
	@$(GRADE_MAKE) layout

# Up to global routing, where layouts are judged before detailed routing
grade-global-route: grade-src
	@$(GRADE_MAKE) cts global-route

# The routed grade, its stream, abstract, report and picture
grade: grade-src
	@$(GRADE_MAKE) final

# The hand-off views of the grade
grade-views: grade
	@$(GRADE_MAKE) views
