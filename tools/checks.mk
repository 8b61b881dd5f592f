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
  check-stages check-fanout report-clocks check-scan-inputs report-exceptions

# Run every check and fail if one fails
checks:
	@failed=""; \
	for target in check-reset-x check-latency check-scan check-scan-inputs check-stages check-fanout; do \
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

# Prove the functional scan inputs on the netlist, then see the proof fail on each bad case
CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach memory,2P 1P,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(memory)_256x32_c2_bm_bist_typ_1p20V_25C.lib)
SCAN_INPUT_CASES := tests/cases/checks/scan_inputs
check-scan-inputs:
	python3 scripts/check_scan_inputs.py $(CHECK_NETLIST) --liberty $(CELL_LIBS)
	@for bad in "scan_in_functional.v scan_in[0] scan_in[1]" "scan_enable_gated.v scan_in[0]"; do \
	  set -- $$bad; file=$$1; shift; \
	  echo "check-scan-inputs: bad case $$file, which must fail"; \
	  if python3 scripts/check_scan_inputs.py $(SCAN_INPUT_CASES)/$$file --liberty $(CELL_LIBS) --ports "$$@"; then \
	    echo "check-scan-inputs: FAIL the bad case $$file passed"; exit 1; \
	  fi; \
	done
	@echo "check-scan-inputs: PASS the netlist passed and both bad cases failed"

# Count the endpoints and registers that each exception reaches, per mode, on a routed layout
EXCEPTION_DB ?= build/final/xpic_cru.odb
EXCEPTION_PARASITICS ?= build/signoff/xpic_cru/parasitics
EXCEPTION_MODES := func:constraints/func.sdc shift:constraints/shift.sdc flow:constraints/xpic_cru.sdc
report-exceptions:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(EXCEPTION_DB) || { echo "report-exceptions: FAIL $(EXCEPTION_DB) is missing"; exit 1; }
	@for entry in $(EXCEPTION_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  rm -f $(CHECKS_DIR)/exceptions_$$mode.rpt; \
	  echo "report-exceptions: mode $$mode on $(EXCEPTION_DB)"; \
	  INPUT_DB=$(EXCEPTION_DB) MODE=$$mode SDC_FILE=$$sdc \
	    SLOW_SPEF=$(EXCEPTION_PARASITICS)/slow_1p08V_125C.spef FAST_SPEF=$(EXCEPTION_PARASITICS)/fast_1p32V_m40C.spef \
	    OUTPUT_REPORT=$(CHECKS_DIR)/exceptions_$$mode.rpt $(CHECK_PNR) flow/exception_report.tcl \
	    > $(CHECKS_DIR)/exceptions_$$mode.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/exceptions_$$mode.log; echo "report-exceptions: FAIL mode $$mode"; exit 1; }; \
	  grep "^exceptions:" $(CHECKS_DIR)/exceptions_$$mode.log | tail -n 1; \
	done
