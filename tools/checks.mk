# Project checks with Poppy and laypnr

CHECKS_DIR ?= build/checks
CHECK_THREADS := 4

# Simulator command templates; the scripts fill in the file list and the top
# Netlists run without the cells' specify blocks: the benches check function
# at zero delay, and timing is judged by sign-off.
SIMULATE := poppy sim -f {files} --top {top} --seed 1 --threads 1
SIMULATE_NETLIST := poppy sim -nospecify -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS)
CHECK_PNR := laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Layout under check: the placed design until a routed one is given
CHECK_DEF ?= build/place/xpic_cru_placed.def
CHECK_NETLIST ?= build/place/xpic_cru_placed.v
CHECK_CHAINS ?= build/place/xpic_cru_chains.txt
CHECK_SPEF ?=
CHECK_CLOCKS ?= $(if $(CHECK_SPEF),propagated,ideal)
CHECK_SDC ?= constraints/func.sdc

.PHONY: checks check-reset-x check-latency check-latency-netlist check-scan check-scan-test \
  check-stages check-fanout report-clocks

# Run every check and fail if one fails
checks:
	@failed=""; \
	for target in check-reset-x check-latency check-scan check-stages check-fanout; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

check-reset-x:
	python3 scripts/check_reset_x.py --simulate '$(SIMULATE)' --work $(CHECKS_DIR)/reset_x

check-latency:
	python3 scripts/check_latency.py --simulate '$(SIMULATE)' --work $(CHECKS_DIR)/latency

check-latency-netlist:
	python3 scripts/check_latency.py --simulate '$(SIMULATE_NETLIST)' --netlist $(CHECK_NETLIST) \
	  --work $(CHECKS_DIR)/latency_netlist

check-scan:
	python3 scripts/check_scan.py --simulate '$(SIMULATE_NETLIST)' --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan

# Try the shift bench on chains stitched by the script itself
check-scan-test:
	python3 scripts/check_scan.py --simulate '$(SIMULATE_NETLIST)' --netlist $(CHECK_NETLIST) \
	  --stitch-test --work $(CHECKS_DIR)/scan_test

# Time the loop stages and judge the table
check-stages:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/stages.rpt
	@test -f $(CHECK_DEF) || { echo "check-stages: FAIL $(CHECK_DEF) is missing"; exit 1; }
	@echo "check-stages: timing the loop stages of $(CHECK_DEF)"
	@INPUT_DEF=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) CLOCKS=$(CHECK_CLOCKS) SDC_FILE=$(CHECK_SDC) \
	  OUTPUT_REPORT=$(CHECKS_DIR)/stages.rpt $(CHECK_PNR) flow/stage_report.tcl > $(CHECKS_DIR)/stages.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/stages.log; echo "check-stages: FAIL the stage report did not run"; exit 1; }
	python3 scripts/check_stages.py $(CHECKS_DIR)/stages.rpt

# Fanout is judged after placement, whatever layout the other checks read
FANOUT_DEF ?= build/place/xpic_cru_placed.def
check-fanout:
	python3 scripts/check_fanout.py $(FANOUT_DEF) --report $(CHECKS_DIR)/fanout.rpt

# Report insertion delay and skew of each clock at both corners, for a layout with its tree
report-clocks:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_DEF) || { echo "report-clocks: FAIL $(CHECK_DEF) is missing"; exit 1; }
	@for corner in slow fast; do \
	  rm -f $(CHECKS_DIR)/clocks_$$corner.rpt; \
	  echo "report-clocks: $(CHECK_DEF) at the $$corner corner"; \
	  INPUT_DEF=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) CORNER=$$corner SDC_FILE=$(CHECK_SDC) \
	    OUTPUT_REPORT=$(CHECKS_DIR)/clocks_$$corner.rpt $(CHECK_PNR) flow/clock_report.tcl \
	    > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/clocks_$$corner.log; echo "report-clocks: FAIL at the $$corner corner"; exit 1; }; \
	  sed -n '/^Clock /,/^$$/p' $(CHECKS_DIR)/clocks_$$corner.rpt; \
	done
