# Power estimate of a stage database over the workload window

ESTIMATE_DB ?= build/grade/cts/xpic_cru_cts.odb
ESTIMATE_NAME ?= $(notdir $(basename $(ESTIMATE_DB)))
ESTIMATE_OUT ?= build/estimate/$(ESTIMATE_NAME)
ESTIMATE_THREADS := 4
ESTIMATE_BENCH := build/metal/src/tb/xpic_cru_tb.sv
ESTIMATE_SDC := constraints/func.sdc
ESTIMATE_PERIOD := 7.5
ESTIMATE_CLOCKS ?= auto
ESTIMATE_PARASITICS ?= auto

.PHONY: power-estimate power-estimate-bad

# The router writes the netlist, a DEF and the global routes where the stage has them. OpenROAD
# estimates the power from the DEF, because the router's report_power gave each scan flop of 1.2
# about 2.4 uW less internal power than OpenROAD, which sign-off runs.
power-estimate: $(ESTIMATE_DB) $(ESTIMATE_BENCH)
	@mkdir -p $(ESTIMATE_OUT)
	@echo "estimate: writing the netlist and DEF of $(ESTIMATE_DB)"
	@rm -f $(ESTIMATE_OUT)/stage.guide
	@{ printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $(ESTIMATE_DB) $(ESTIMATE_OUT)/netlist.v $(ESTIMATE_OUT)/stage.def; \
	  printf 'foreach net [[ord::get_db_block] getNets] {\n  if {[llength [$$net getGuides]]} {\n'; \
	  printf '    write_guides %s\n    break\n  }\n}\n' $(ESTIMATE_OUT)/stage.guide; } > $(ESTIMATE_OUT)/export.tcl
	@laypnr -no_init -no_splash -exit -threads $(ESTIMATE_THREADS) $(ESTIMATE_OUT)/export.tcl \
	  > $(ESTIMATE_OUT)/export.log 2>&1 || { tail -n 20 $(ESTIMATE_OUT)/export.log; exit 1; }
	@start=$$(date +%s); \
	python3 scripts/window_activity.py --netlist $(ESTIMATE_OUT)/netlist.v --work $(ESTIMATE_OUT)/sim \
	  --output $(ESTIMATE_OUT)/activity.tcl --bench $(ESTIMATE_BENCH) --period $(ESTIMATE_PERIOD) \
	  --threads $(ESTIMATE_THREADS) && \
	echo "estimate: activity took $$(( $$(date +%s) - start )) s"
	@echo "estimate: power"
	@start=$$(date +%s); \
	INPUT_DB=$(ESTIMATE_OUT)/stage.def GUIDE_FILE=$(ESTIMATE_OUT)/stage.guide SDC_FILE=$(ESTIMATE_SDC) CLK_PERIOD=$(ESTIMATE_PERIOD) \
	  CLOCKS=$(ESTIMATE_CLOCKS) PARASITICS=$(ESTIMATE_PARASITICS) ACTIVITY_FILE=$(ESTIMATE_OUT)/activity.tcl \
	  OUTPUT_DIR=$(ESTIMATE_OUT) openroad -no_init -no_splash -exit -threads $(ESTIMATE_THREADS) \
	  flow/power_estimate.tcl > $(ESTIMATE_OUT)/estimate.log 2>&1 \
	  || { tail -n 20 $(ESTIMATE_OUT)/estimate.log; echo "estimate: FAIL, see $(ESTIMATE_OUT)/estimate.log"; exit 1; }; \
	grep "^estimate:" $(ESTIMATE_OUT)/estimate.log; sed -n '/^== Power by group/,$$p' $(ESTIMATE_OUT)/estimate.log; \
	echo "estimate: power took $$(( $$(date +%s) - start )) s"
	@python3 scripts/power_breakdown.py $(ESTIMATE_OUT)/instances.tsv --activity $(ESTIMATE_OUT)/activity.tcl \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  -o $(ESTIMATE_OUT)/breakdown.md

# Expect failures: the design looked for under the wrong instance of the bench, a window past
# the run's end, a bench that fails (vectors for 7.5 ns run at 8 ns), and the activity of the
# grade's placed netlist on 1.2's routed layout
power-estimate-bad:
	@mkdir -p build/estimate/bad
	@printf 'read_db %s\nwrite_verilog %s\n' build/grade/place/xpic_cru_placed.odb build/estimate/bad/grade_netlist.v \
	  > build/estimate/bad/export.tcl
	@laypnr -no_init -no_splash -exit -threads $(ESTIMATE_THREADS) build/estimate/bad/export.tcl > build/estimate/bad/export.log 2>&1
	@if python3 scripts/window_activity.py --netlist build/estimate/bad/grade_netlist.v --work build/estimate/bad/scope \
	  --output build/estimate/bad/scope.tcl --scope chip --threads $(ESTIMATE_THREADS); then \
	  echo "estimate: the wrong scope was taken"; exit 1; else echo "estimate: the wrong scope failed, as it must"; fi
	@python3 scripts/window_activity.py --netlist build/estimate/bad/grade_netlist.v --work build/estimate/bad/sim \
	  --output build/estimate/bad/activity.tcl --threads $(ESTIMATE_THREADS)
	@if python3 scripts/window_activity.py --netlist build/estimate/bad/grade_netlist.v --work build/estimate/bad/sim \
	  --output build/estimate/bad/late.tcl --end 200000 --threads $(ESTIMATE_THREADS); then \
	  echo "estimate: a window past the run's end was taken"; exit 1; else echo "estimate: a window past the run's end failed, as it must"; fi
	@if python3 scripts/window_activity.py --netlist build/estimate/bad/grade_netlist.v --work build/estimate/bad/sim \
	  --output build/estimate/bad/period.tcl --period 8 --threads $(ESTIMATE_THREADS); then \
	  echo "estimate: a failing bench was taken"; exit 1; else echo "estimate: a failing bench failed, as it must"; fi
	@if INPUT_DB=build/metal/final/xpic_cru.def SDC_FILE=$(ESTIMATE_SDC) CLK_PERIOD=$(ESTIMATE_PERIOD) \
	  ACTIVITY_FILE=build/estimate/bad/activity.tcl OUTPUT_DIR=build/estimate/bad openroad -no_init -no_splash -exit \
	  -threads $(ESTIMATE_THREADS) flow/power_estimate.tcl > build/estimate/bad/estimate.log 2>&1; then \
	  echo "estimate: activity of another netlist was taken"; exit 1; \
	else grep "^estimate:" build/estimate/bad/estimate.log; echo "estimate: activity of another netlist failed, as it must"; fi
