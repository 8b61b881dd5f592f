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
CHECK_DESIGN ?= design.json

.PHONY: checks check-reset-x check-reset-x-bad check-latency check-latency-netlist check-scan check-scan-test check-chains-bad \
  check-stages check-fanout report-clocks check-scan-inputs report-exceptions
.PHONY: check-views check-abstract check-abstract-bad check-view-sdc check-view-sdc-bad check-view-stages \
  check-stages-bad check-chain-view check-chain-view-bad

# Run each target of a list and fail at the end if one failed
# $(1): tag, $(2): targets
run_checks = failed=""; \
  for target in $(2); do \
    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
  done; \
  if [ -n "$$failed" ]; then echo "$(1): FAIL$$failed"; exit 1; fi; \
  echo "$(1): PASS"

# Run a check on a bad input, which passes only if the check fails on the expected fault
# $(1): tag, $(2): command, $(3): log, $(4): expected fault, an extended regular expression
expect_failure = mkdir -p $(dir $(3)); ( $(2) ) > $(3) 2>&1; status=$$?; sed 's/^/  /' $(3); \
  if [ $$status -eq 0 ]; then echo "$(1): FAIL the check passed a bad input"; exit 1; fi; \
  grep -Eq '$(4)' $(3) || { echo "$(1): FAIL the check failed, but not on '$(4)'"; exit 1; }

# Run every check and fail if one fails
# CHECKS_MORE adds targets to the list, such as the netlist's latency bench
CHECKS_MORE ?=
checks:
	@$(call run_checks,checks,check-reset-x check-reset-x-bad check-latency check-scan check-chains-bad check-scan-inputs check-stages \
	  check-fanout check-views $(CHECKS_MORE))

check-reset-x:
	python3 scripts/check_reset_x.py --simulate '$(SIMULATE)' --design $(CHECK_DESIGN) --work $(CHECKS_DIR)/reset_x

# The reset bench on copies of the RTL with a reset taken out
# A build whose source differs where a bad copy cuts gives its own copy of
# that patch in RESET_X_OWN_PATCHES.
# $(1): bad copy, $(2): expected fault
RESET_X_OWN_PATCHES ?=
reset_x_patch = $(or $(wildcard $(RESET_X_OWN_PATCHES)/$(1).patch),tests/cases/checks/reset_x/$(1).patch)
reset_x_bad = $(call expect_failure,check-reset-x-bad,python3 scripts/check_reset_x.py --simulate '$(SIMULATE)' \
  --design $(CHECK_DESIGN) --work $(CHECKS_DIR)/reset_x_$(1) --patch $(call reset_x_patch,$(1)),\
  $(CHECKS_DIR)/reset_x_$(1)/check.log,$(2))

check-reset-x-bad:
	@$(call reset_x_bad,tap_without_reset,unknown output samples after reset)
	@$(call reset_x_bad,enable7_without_reset,probed registers not cleared)
	@$(call reset_x_bad,count_without_reset,probed registers not cleared)
	@echo "check-reset-x-bad: PASS the three bad copies failed"

check-latency:
	python3 scripts/check_latency.py --simulate '$(SIMULATE)' --design $(CHECK_DESIGN) --work $(CHECKS_DIR)/latency

check-latency-netlist:
	python3 scripts/check_latency.py --simulate '$(SIMULATE_NETLIST)' --design $(CHECK_DESIGN) \
	  --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/latency_netlist

check-scan:
	python3 scripts/check_scan.py --simulate '$(SIMULATE_NETLIST)' --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan

# See the chain checks fail on a flip-flop off the chains
# The layout gains a twin of the first flip-flop of chain 0 on its clock net:
# outside the spare prefix it is unstitched, and with the prefix it is a spare
# on the clock tree. The shift check gets the list without its last line.
CHAINS_BAD_DIR = $(CHECKS_DIR)/chains_bad
check-chains-bad:
	@mkdir -p $(CHAINS_BAD_DIR)
	@like=$$(awk -F'\t' 'NR == 2 {print $$3}' $(CHECK_CHAINS)); \
	for name in u_regs.unstitched spare_unstitched; do \
	  python3 scripts/unstitched_flop.py $(CHECK_DEF) $$name --like "$$like" -o $(CHAINS_BAD_DIR)/$$name.def || exit 1; \
	done
	@echo "check-chains-bad: u_regs.unstitched, off the chains, must fail the chain check"
	@$(call expect_failure,check-chains-bad,\
	  python3 scripts/check_floorplan.py $(CHAINS_BAD_DIR)/u_regs.unstitched.def --chains $(CHECK_CHAINS),\
	  $(CHAINS_BAD_DIR)/unstitched.log,scan flip-flops on a chain.* missing u_regs.unstitched$$)
	@echo "check-chains-bad: spare_unstitched, on the clock tree, must fail the chain check"
	@$(call expect_failure,check-chains-bad,\
	  python3 scripts/check_floorplan.py $(CHAINS_BAD_DIR)/spare_unstitched.def --chains $(CHECK_CHAINS),\
	  $(CHAINS_BAD_DIR)/spare.log,spare flip-flops.* spare_unstitched is clocked from net)
	@head -n -1 $(CHECK_CHAINS) > $(CHAINS_BAD_DIR)/chains_short.txt
	@echo "check-chains-bad: $(CHECK_CHAINS) without $$(tail -n 1 $(CHECK_CHAINS) | cut -f 3) must fail the shift check"
	@$(call expect_failure,check-chains-bad,\
	  python3 scripts/check_scan.py --simulate '$(SIMULATE_NETLIST)' --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) \
	    --chains $(CHAINS_BAD_DIR)/chains_short.txt --work $(CHAINS_BAD_DIR)/scan,\
	  $(CHAINS_BAD_DIR)/scan.log,1 scan flip-flops outside .* are on no chain)
	@echo "check-chains-bad: PASS the three bad inputs failed"

# Try the shift bench on chains stitched by the script itself
check-scan-test:
	python3 scripts/check_scan.py --simulate '$(SIMULATE_NETLIST)' --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) \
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

# Hand-off views under check
VIEW_LEF ?= $(VIEWS_DIR)/xpic_cru.lef
VIEW_NETLIST ?= $(VIEWS_DIR)/xpic_cru.v
VIEW_STAGE_REPORT ?= $(VIEWS_DIR)/xpic_cru_stages.rpt
VIEW_LAYOUT ?= $(FINAL_DEF)
VIEW_CHAIN_LIST ?= $(CHAINS)

# Check the views, and see each of their checks fail on a bad input
check-views:
	@$(call run_checks,check-views,check-abstract check-abstract-bad check-view-sdc check-view-sdc-bad \
	  check-view-stages check-stages-bad check-chain-view check-chain-view-bad)

# Read an abstract back in a fresh session and hold it to the final layout
# $(1): LEF, $(2): work folder
read_abstract = mkdir -p $(2) && INPUT_LEF=$(1) OUTPUT_LISTING=$(2)/listing.txt $(CHECK_PNR) flow/abstract_check.tcl \
  > $(2)/read.log 2>&1 || { tail -n 5 $(2)/read.log; echo "check-abstract: FAIL $(1) was not read"; exit 1; }; \
  python3 scripts/check_abstract.py check $(VIEW_LAYOUT) $(2)/listing.txt --log $(2)/read.log

check-abstract:
	@echo "check-abstract: reading $(VIEW_LEF) back against $(VIEW_LAYOUT)"
	@$(call read_abstract,$(VIEW_LEF),$(CHECKS_DIR)/abstract)

# The written abstract is the layout tool's own, which covers the straps
check-abstract-bad:
	@mkdir -p $(CHECKS_DIR)/abstract_dropped
	@echo "check-abstract-bad: an abstract with one VDD strap left out must fail"
	@python3 scripts/check_abstract.py drop-strap $(VIEW_LEF) VDD -o $(CHECKS_DIR)/abstract_dropped/xpic_cru.lef
	@$(call expect_failure,check-abstract-bad,\
	  $(call read_abstract,$(CHECKS_DIR)/abstract_dropped/xpic_cru.lef,$(CHECKS_DIR)/abstract_dropped),\
	  $(CHECKS_DIR)/abstract_dropped/check.log,VDD: [0-9]+ straps in the abstract)
	@echo "check-abstract-bad: the written abstract, obstructed over the straps, must fail"
	@$(call expect_failure,check-abstract-bad,\
	  $(call read_abstract,$(FINAL_WRITTEN_LEF),$(CHECKS_DIR)/abstract_written),\
	  $(CHECKS_DIR)/abstract_written/check.log,TopMetal1: [0-9]+ obstructions cover pin shapes)
	@echo "check-abstract-bad: PASS both bad abstracts failed"

# Read one flat SDC back with the views' netlist and judge it
# The fast corner is read, because a driver named in the slow library stops that session.
# $(1): SDC, $(2): work folder
read_view_sdc = mkdir -p $(2) && CORNER=fast INPUT_NETLIST=$(VIEW_NETLIST) SDC_FILE=$(1) $(CHECK_PNR) flow/sdc_check.tcl \
  > $(2)/read.log 2>&1; python3 scripts/check_view_sdc.py check $(1) --log $(2)/read.log --expect LPN-0068

check-view-sdc:
	@failed=""; \
	for mode in $(VIEW_MODES); do \
	  echo "check-view-sdc: reading the $$mode constraints back with $(VIEW_NETLIST)"; \
	  $(call read_view_sdc,$(VIEWS_DIR)/xpic_cru_$$mode.sdc,$(CHECKS_DIR)/view_sdc_$$mode) || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-view-sdc: FAIL$$failed"; exit 1; fi

# The project's own func constraints are a bad input too: they hold project Tcl and the sign-off helper
check-view-sdc-bad:
	@mkdir -p $(CHECKS_DIR)/view_sdc_bad
	@echo "check-view-sdc-bad: the project's func constraints must fail as a flat file"
	@$(call expect_failure,check-view-sdc-bad,$(call read_view_sdc,constraints/func.sdc,$(CHECKS_DIR)/view_sdc_project),\
	  $(CHECKS_DIR)/view_sdc_project/check.log,is no constraint command)
	@for fault in slow-driver missing-pin disabled-leaf; do \
	  echo "check-view-sdc-bad: the func constraints with $$fault must fail"; \
	  python3 scripts/check_view_sdc.py break $(VIEWS_DIR)/xpic_cru_func.sdc $$fault \
	    -o $(CHECKS_DIR)/view_sdc_bad/xpic_cru_$$fault.sdc || exit 1; \
	  $(call expect_failure,check-view-sdc-bad,\
	    $(call read_view_sdc,$(CHECKS_DIR)/view_sdc_bad/xpic_cru_$$fault.sdc,$(CHECKS_DIR)/view_sdc_$$fault),\
	    $(CHECKS_DIR)/view_sdc_$$fault/check.log,no library is named|not found|unclocked register); \
	done
	@echo "check-view-sdc-bad: PASS the four bad constraint files failed"

# Judge the views' stage report: every group timed, the loop stages long enough
check-view-stages:
	python3 scripts/check_stages.py $(VIEW_STAGE_REPORT)

check-stages-bad:
	@echo "check-stages-bad: a report with a short stage and a stage not found must fail"
	@$(call expect_failure,check-stages-bad,python3 scripts/check_stages.py tests/cases/checks/stages/short_stage.rpt,\
	  $(CHECKS_DIR)/stages_bad.log,38.0% of the period.*matches nothing)
	@echo "check-stages-bad: PASS"

# Hold the chain view to the flow's chain list
check-chain-view:
	python3 scripts/check_chain_view.py check $(VIEW_CHAINS) --chains $(VIEW_CHAIN_LIST)

check-chain-view-bad:
	@mkdir -p $(CHECKS_DIR)/chain_view_bad
	@echo "check-chain-view-bad: the chain view with two flip-flops swapped must fail"
	@python3 scripts/check_chain_view.py break $(VIEW_CHAINS) swap -o $(CHECKS_DIR)/chain_view_bad/swap.txt
	@$(call expect_failure,check-chain-view-bad,\
	  python3 scripts/check_chain_view.py check $(CHECKS_DIR)/chain_view_bad/swap.txt --chains $(VIEW_CHAIN_LIST),\
	  $(CHECKS_DIR)/chain_view_bad/swap.log,FAIL +chain 0: flip-flops in the order of the list, but position)
	@echo "check-chain-view-bad: the chain view with chain 0 cut short must fail"
	@python3 scripts/check_chain_view.py break $(VIEW_CHAINS) cut -o $(CHECKS_DIR)/chain_view_bad/cut.txt
	@$(call expect_failure,check-chain-view-bad,\
	  python3 scripts/check_chain_view.py check $(CHECKS_DIR)/chain_view_bad/cut.txt --chains $(VIEW_CHAIN_LIST),\
	  $(CHECKS_DIR)/chain_view_bad/cut.log,FAIL +chain 0: length [0-9]+ with)
	@echo "check-chain-view-bad: PASS both bad views failed"

# Prove the functional scan inputs on the netlist, then see the proof fail on each bad case
CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach memory,2P_256x32 1P_256x32 2P_512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(memory)_c2_bm_bist_typ_1p20V_25C.lib)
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
