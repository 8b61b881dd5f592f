# Equivalence of the 150 MHz grade with revision 1.2, with eqcheck

GRADE_MOVED ?= grade/moved_registers.txt
GRADE_PROOF_DIR ?= $(EQCHECK_DIR)/grade
GRADE_CANDIDATE ?= $(GRADE_SYNTH_NETLIST)
GRADE_PROOF_BUDGET := 3600
GRADE_PROOF_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
GRADE_PROOF_SCRIPT = python3 scripts/grade_proof.py

# Claims read from the report
GRADE_PAIRED_CLAIM = .verdict == "EQUIVALENT" and .exit_code == 0 and .end == "pass" \
  and .mode.strictness == "strict" and .comparison.differences_found == 0 \
  and .registers.paired == $$paired and .registers.unpaired == [0, 0] and .registers.clones == 0 \
  and .registers.renamed_count == 0 and .registers.turned_count == 0 \
  and all(.designs[].compare_points; .open == 0 and .broken == 0 and .one_sided == 0)
GRADE_RESET_CLAIM = .verdict == "EQUIVALENT" and .exit_code == 0 and .end == "pass" \
  and .comparison.differences_found == 0
GRADE_GATE_FAULT = .verdict == "NOT-EQUIVALENT" and .exit_code == 1 \
  and any(.comparison.differences[]; .golden == $$point and .candidate == $$point)

.PHONY: prove-grade prove-grade-netlist prove-grade-bad

# Compare the sources, then prove the grade's synthesis against 1.2's
# make signoff builds the 1.2 synthesis before the grade and the revisions
# start side by side, and empties GRADE_PROOF_DEPS, so that neither build
# writes it while the other reads it.
GRADE_PROOF_DEPS ?= metal-synth
prove-grade: grade-synth $(GRADE_PROOF_DEPS)
	@$(GRADE_PROOF_SCRIPT) sources $(METAL_SRC)/rtl $(GRADE_SRC)/rtl
	@$(MAKE) --no-print-directory prove-grade-netlist
	@echo "prove-grade: PASS"

# Prove one candidate netlist against the 1.2 synthesis
# With no register listed as moved, every register is paired by name and the
# proof is combinational. A listed register breaks the pairing, so the job
# then compares both designs from reset with registers free to move.
prove-grade-netlist:
	@test -f $(METAL_SYNTH_NETLIST) || { echo "prove-grade: FAIL $(METAL_SYNTH_NETLIST) is missing"; exit 1; }
	@test -f $(GRADE_CANDIDATE) || { echo "prove-grade: FAIL $(GRADE_CANDIDATE) is missing"; exit 1; }
	@rm -rf $(GRADE_PROOF_DIR)
	@mkdir -p $(GRADE_PROOF_DIR)/in
	@cp $(METAL_SYNTH_NETLIST) $(GRADE_PROOF_DIR)/in/golden.v
	@cp $(GRADE_CANDIDATE) $(GRADE_PROOF_DIR)/in/candidate.v
	@echo "prove-grade: $(GRADE_CANDIDATE) against $(METAL_SYNTH_NETLIST) in $(GRADE_PROOF_DIR)"

	@$(GRADE_PROOF_SCRIPT) registers $(addprefix --lib ,$(GRADE_PROOF_LIBS)) --moved $(GRADE_MOVED) \
	  --summary $(GRADE_PROOF_DIR)/registers.txt $(GRADE_PROOF_DIR)/in/golden.v $(GRADE_PROOF_DIR)/in/candidate.v

	@listed=$$(awk '$$1 == "listed" {print $$2}' $(GRADE_PROOF_DIR)/registers.txt); \
	test -n "$$listed" || { echo "prove-grade: FAIL no register summary in $(GRADE_PROOF_DIR)"; exit 1; }; \
	libs=""; for lib in $(GRADE_PROOF_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	{ \
	  echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: 'xpic_cru'"; \
	  echo "verilog_design2_top: 'xpic_cru'"; \
	  echo "liberty_files: [$$libs]"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  if [ "$$listed" -eq 0 ]; then \
	    echo "registers: paired"; \
	  else \
	    echo "registers: free"; \
	    echo "mode: reset"; \
	    echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	    echo "reset_cycles: 4"; \
	  fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(GRADE_PROOF_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(GRADE_PROOF_DIR)/job.yaml

	@cd $(GRADE_PROOF_DIR) && if [ "$$(awk '$$1 == "listed" {print $$2}' registers.txt)" -eq 0 ]; then \
	  echo "prove-grade: equivalence with $$(awk '$$1 == "paired" {print $$2}' registers.txt) registers paired by name"; \
	else \
	  echo "prove-grade: equivalence from reset, with the listed registers free to move"; \
	fi
	@start=$$(date +%s); \
	cd $(GRADE_PROOF_DIR) && timeout $$(( $(GRADE_PROOF_BUDGET) + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo "prove-grade: the checker took $$(( $$(date +%s) - start )) s and exited $$status"; \
	grep -v "search is at work" eqcheck.out | tail -n 5; \
	if [ $$status -ne 0 ]; then \
	  jq -r '.comparison.differences[]? | "  difference: \(.)"' report.json 2>/dev/null | head -n 20; \
	  echo "prove-grade: FAIL the checker gave no proof ($$status), see $(GRADE_PROOF_DIR)"; exit 1; \
	fi

# Hold the verdict to the claim that was asked for
# Only one verdict line may stand, and the report must show every register
# paired by name, none renamed or inverted, and no point left open.
	@cd $(GRADE_PROOF_DIR) && verdicts=$$(grep -c "Verdict:" eqcheck.out); \
	test "$$verdicts" -eq 1 || { echo "prove-grade: FAIL $$verdicts verdict lines in eqcheck.out"; exit 1; }; \
	paired=$$(awk '$$1 == "paired" {print $$2}' registers.txt); \
	listed=$$(awk '$$1 == "listed" {print $$2}' registers.txt); \
	if [ "$$listed" -eq 0 ]; then \
	  grep -q "Verdict: EQUIVALENT (exit 0): .*mode strict, register by register" eqcheck.out \
	    || { echo "prove-grade: FAIL the verdict is not a strict proof register by register"; exit 1; }; \
	  jq -e --argjson paired $$paired '$(GRADE_PAIRED_CLAIM)' report.json > /dev/null \
	    || { echo "prove-grade: FAIL the report does not show $$paired registers paired by name with no point open"; exit 1; }; \
	else \
	  grep -q "Verdict: EQUIVALENT (exit 0): .*mode reset" eqcheck.out \
	    || { echo "prove-grade: FAIL the verdict is not a proof from reset"; exit 1; }; \
	  jq -e '$(GRADE_RESET_CLAIM)' report.json > /dev/null \
	    || { echo "prove-grade: FAIL the report does not show a pass"; exit 1; }; \
	fi; \
	jq -r '"prove-grade: \(.registers.paired) registers paired, \(.comparison.compare_points_compared) points compared, \(.counted.box_pins_compared) macro pins, \(.resources.wall_s | floor) s"' report.json

# See the proof fail on bad copies of the grade's netlist
# One copy has an AND gate of a data path turned into an OR gate, and must
# fail the checker at the register it feeds. Another has a register renamed,
# and must fail the register sets before the checker runs. A list naming a
# register that neither netlist holds must fail as well.
GRADE_BAD_DIR = build/proof/grade_bad
prove-grade-bad: grade-synth metal-synth
	@test -f tools/checks.mk || { echo "prove-grade-bad: FAIL tools/checks.mk is missing"; exit 1; }
	@mkdir -p $(GRADE_BAD_DIR)
	@$(GRADE_PROOF_SCRIPT) bad-register $(addprefix --lib ,$(GRADE_PROOF_LIBS)) $(GRADE_SYNTH_NETLIST) \
	  -o $(GRADE_BAD_DIR)/renamed.v
	@$(call expect_failure,prove-grade-bad,\
	  $(MAKE) --no-print-directory prove-grade-netlist GRADE_CANDIDATE=$(GRADE_BAD_DIR)/renamed.v \
	    GRADE_PROOF_DIR=$(EQCHECK_DIR)/grade_bad_renamed,\
	  $(GRADE_BAD_DIR)/renamed.log,FAIL 2 register or macro differences are not allowed)
	@old=$$(sed -n 1p $(GRADE_BAD_DIR)/renamed.v.expect); new=$$(sed -n 2p $(GRADE_BAD_DIR)/renamed.v.expect); \
	grep -qF "$$old: only in 1.2, NOT LISTED" $(GRADE_BAD_DIR)/renamed.log \
	  && grep -qF "$$new: only in the grade, NOT LISTED" $(GRADE_BAD_DIR)/renamed.log \
	  || { echo "prove-grade-bad: FAIL the renamed register $$old is not the one listed"; exit 1; }; \
	echo "prove-grade-bad: the renamed register failed the register sets"

	@printf '# Registers moved by a patch of the grade\nu_regs.no_such_register kept for a test of the list\n' \
	  > $(GRADE_BAD_DIR)/stale_list.txt
	@$(call expect_failure,prove-grade-bad,\
	  $(MAKE) --no-print-directory prove-grade-netlist GRADE_MOVED=$(GRADE_BAD_DIR)/stale_list.txt \
	    GRADE_PROOF_DIR=$(EQCHECK_DIR)/grade_bad_list,\
	  $(GRADE_BAD_DIR)/stale_list.log,listed register u_regs.no_such_register is in neither netlist)
	@echo "prove-grade-bad: the list naming an absent register failed"

	@$(GRADE_PROOF_SCRIPT) bad-gate $(addprefix --lib ,$(GRADE_PROOF_LIBS)) $(GRADE_SYNTH_NETLIST) \
	  -o $(GRADE_BAD_DIR)/or_gate.v
	@$(call expect_failure,prove-grade-bad,\
	  $(MAKE) --no-print-directory prove-grade-netlist GRADE_CANDIDATE=$(GRADE_BAD_DIR)/or_gate.v \
	    GRADE_PROOF_DIR=$(EQCHECK_DIR)/grade_bad_gate,\
	  $(GRADE_BAD_DIR)/or_gate.log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@register=$$(cat $(GRADE_BAD_DIR)/or_gate.v.expect); \
	jq -e --arg point "$$register:data" '$(GRADE_GATE_FAULT)' $(EQCHECK_DIR)/grade_bad_gate/report.json > /dev/null \
	  || { echo "prove-grade-bad: FAIL the checker did not find the difference at $$register"; exit 1; }; \
	echo "prove-grade-bad: the OR gate failed the proof at $$register"
	@echo "prove-grade-bad: PASS the three bad inputs failed"
