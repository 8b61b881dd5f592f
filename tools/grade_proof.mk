# Equivalence with revision 1.2, with eqcheck

PROOF_BUDGET := 3600
PROOF_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
PROOF_SCRIPT = python3 scripts/grade_proof.py

# Claims read from the report
GRADE_PAIRED_CLAIM = .verdict == "EQUIVALENT" and .exit_code == 0 and .end == "pass" \
  and .mode.strictness == "strict" and .comparison.differences_found == 0 \
  and .registers.paired == $$paired and .registers.unpaired == [0, 0] and .registers.clones == 0 \
  and .registers.renamed_count == 0 and .registers.turned_count == 0 \
  and all(.designs[].compare_points; .open == 0 and .broken == 0 and .one_sided == 0)
RESET_CLAIM = .verdict == "EQUIVALENT" and .exit_code == 0 and .end == "pass" \
  and .comparison.differences_found == 0
GATE_FAULT = .verdict == "NOT-EQUIVALENT" and .exit_code == 1 \
  and any(.comparison.differences[]; .golden == $$point and .candidate == $$point)

# Prove one candidate netlist against the 1.2 synthesis
# With no register listed as moved, every register is paired by name and the
# proof is combinational. A listed register breaks the pairing, so the job
# then compares both designs from reset with registers free to move.
# $(1): target, $(2): candidate netlist, $(3): proof folder,
# $(4): options of the register sets, $(5): further job lines, quoted,
# $(6): name of the claim of a paired proof
# Only one verdict line may stand, and the report must hold the claim: every
# register paired by name and no point left open.
# Top module of both sides, which a build whose top is renamed on both names
PROOF_TOP ?= xpic_cru
define netlist_proof
	@test -f $(REV12_SYNTH_NETLIST) || { echo "$(1): FAIL $(REV12_SYNTH_NETLIST) is missing"; exit 1; }
	@test -f $(2) || { echo "$(1): FAIL $(2) is missing"; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@cp $(REV12_SYNTH_NETLIST) $(3)/in/golden.v
	@cp $(2) $(3)/in/candidate.v
	@echo "$(1): $(2) against $(REV12_SYNTH_NETLIST) in $(3)"

	@$(PROOF_SCRIPT) registers $(addprefix --lib ,$(PROOF_LIBS)) $(4) \
	  --summary $(3)/registers.txt --claims $(3)/claims.json $(3)/in/golden.v $(3)/in/candidate.v

	@listed=$$(awk '$$1 == "listed" {print $$2}' $(3)/registers.txt); \
	test -n "$$listed" || { echo "$(1): FAIL no register summary in $(3)"; exit 1; }; \
	libs=""; for lib in $(PROOF_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	{ \
	  echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(PROOF_TOP)'"; \
	  echo "verilog_design2_top: '$(PROOF_TOP)'"; \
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
	  $(if $(5),printf '%s\n' $(5);) \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(PROOF_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(3)/job.yaml

	@cd $(3) && if [ "$$(awk '$$1 == "listed" {print $$2}' registers.txt)" -eq 0 ]; then \
	  echo "$(1): equivalence with $$(awk '$$1 == "paired" {print $$2}' registers.txt) registers paired by name"; \
	else \
	  echo "$(1): equivalence from reset, with the listed registers free to move"; \
	fi
	@start=$$(date +%s); \
	cd $(3) && timeout $$(( $(PROOF_BUDGET) + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo "$(1): the checker took $$(( $$(date +%s) - start )) s and exited $$status"; \
	grep -v "search is at work" eqcheck.out | tail -n 5; \
	if [ $$status -ne 0 ]; then \
	  jq -r '.comparison.differences[]? | "  difference: \(.)"' report.json 2>/dev/null | head -n 20; \
	  echo "$(1): FAIL the checker gave no proof ($$status), see $(3)"; exit 1; \
	fi

	@cd $(3) && verdicts=$$(grep -c "Verdict:" eqcheck.out); \
	test "$$verdicts" -eq 1 || { echo "$(1): FAIL $$verdicts verdict lines in eqcheck.out"; exit 1; }; \
	paired=$$(awk '$$1 == "paired" {print $$2}' registers.txt); \
	listed=$$(awk '$$1 == "listed" {print $$2}' registers.txt); \
	if [ "$$listed" -eq 0 ]; then \
	  grep -q "Verdict: EQUIVALENT (exit 0): .*mode strict, register by register" eqcheck.out \
	    || { echo "$(1): FAIL the verdict is not a strict proof register by register"; exit 1; }; \
	  jq -e --argjson paired $$paired --slurpfile claims claims.json '$($(6))' report.json > /dev/null \
	    || { echo "$(1): FAIL the report does not show $$paired registers paired by name with no point open"; exit 1; }; \
	else \
	  grep -q "Verdict: EQUIVALENT (exit 0): .*mode reset" eqcheck.out \
	    || { echo "$(1): FAIL the verdict is not a proof from reset"; exit 1; }; \
	  jq -e '$(RESET_CLAIM)' report.json > /dev/null \
	    || { echo "$(1): FAIL the report does not show a pass"; exit 1; }; \
	fi; \
	jq -r '"$(1): \(.registers.paired) registers paired, \(.comparison.compare_points_compared) points compared, \(.counted.box_pins_compared) macro pins, \(.resources.wall_s | floor) s"' report.json
endef

# See the proof fail on a copy of the candidate with one register renamed
# The copy must fail the register sets before the checker runs.
# $(1): target, $(2): prefix of the variables of the proof, $(3): source
# netlist, $(4): bad folder, $(5): proof folder
define renamed_register_fault
	@mkdir -p $(4)
	@$(PROOF_SCRIPT) bad-register $($(2)_PROOF_NAMING) $(addprefix --lib ,$(PROOF_LIBS)) --golden $(REV12_SYNTH_NETLIST) \
	  $(3) -o $(4)/renamed.v
	@$(call expect_failure,$(1),\
	  $(MAKE) --no-print-directory $(1:-bad=-netlist) $(2)_CANDIDATE=$(4)/renamed.v $(2)_PROOF_DIR=$(5),\
	  $(4)/renamed.log,FAIL 2 register or macro differences are not allowed)
	@old=$$(sed -n 1p $(4)/renamed.v.expect); new=$$(sed -n 2p $(4)/renamed.v.expect); \
	grep -qF "$$old: only in 1.2, NOT LISTED" $(4)/renamed.log \
	  && grep -qF "$$new: only in $($(2)_SIDE), NOT LISTED" $(4)/renamed.log \
	  || { echo "$(1): FAIL the renamed register $$old is not the one listed"; exit 1; }; \
	echo "$(1): the renamed register failed the register sets"
endef

# See the proof fail on a copy of the candidate with an AND gate of a data
# path turned into an OR gate, at the register that the gate feeds
# $(1) to $(5) as for renamed_register_fault
define or_gate_fault
	@mkdir -p $(4)
	@$(PROOF_SCRIPT) bad-gate $($(2)_PROOF_NAMING) $(addprefix --lib ,$(PROOF_LIBS)) $(3) -o $(4)/or_gate.v
	@$(call expect_failure,$(1),\
	  $(MAKE) --no-print-directory $(1:-bad=-netlist) $(2)_CANDIDATE=$(4)/or_gate.v $(2)_PROOF_DIR=$(5),\
	  $(4)/or_gate.log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@register=$$(cat $(4)/or_gate.v.expect); \
	jq -e --arg point "$$register:data" '$(GATE_FAULT)' $(5)/report.json > /dev/null \
	  || { echo "$(1): FAIL the checker did not find the difference at $$register"; exit 1; }; \
	echo "$(1): the OR gate failed the proof at $$register"
endef

# 150 MHz grade

GRADE_MOVED ?= grade/moved_registers.txt
GRADE_PROOF_DIR ?= $(EQCHECK_DIR)/grade
GRADE_CANDIDATE ?= $(GRADE_SYNTH_NETLIST)
GRADE_SIDE = the grade
GRADE_PROOF_NAMING = --title 'grade proof' --side '$(GRADE_SIDE)'

.PHONY: prove-grade prove-grade-netlist prove-grade-bad

# Compare the sources, then prove the grade's synthesis against 1.2's
# make signoff builds the 1.2 synthesis before the grade and the revisions
# start side by side, and empties GRADE_PROOF_DEPS, so that neither build
# writes it while the other reads it.
GRADE_PROOF_DEPS ?= rev12-synth
prove-grade: grade-synth $(GRADE_PROOF_DEPS)
	@$(PROOF_SCRIPT) sources $(GRADE_PROOF_NAMING) $(REV12_SRC)/rtl $(GRADE_SRC)/rtl
	@$(MAKE) --no-print-directory prove-grade-netlist
	@echo "prove-grade: PASS"

prove-grade-netlist:
	$(call netlist_proof,prove-grade,$(GRADE_CANDIDATE),$(GRADE_PROOF_DIR),$(GRADE_PROOF_NAMING) --moved $(GRADE_MOVED),,GRADE_PAIRED_CLAIM)

# See the proof fail on bad copies of the grade's netlist
# A list naming a register that neither netlist holds must fail as well.
GRADE_BAD_DIR = build/proof/grade_bad
prove-grade-bad: grade-synth rev12-synth
	@test -f tools/checks.mk || { echo "prove-grade-bad: FAIL tools/checks.mk is missing"; exit 1; }
	$(call renamed_register_fault,prove-grade-bad,GRADE,$(GRADE_SYNTH_NETLIST),$(GRADE_BAD_DIR),$(EQCHECK_DIR)/grade_bad_renamed)

	@printf '# Registers moved by a patch of the grade\nu_regs.no_such_register kept for a test of the list\n' \
	  > $(GRADE_BAD_DIR)/stale_list.txt
	@$(call expect_failure,prove-grade-bad,\
	  $(MAKE) --no-print-directory prove-grade-netlist GRADE_MOVED=$(GRADE_BAD_DIR)/stale_list.txt \
	    GRADE_PROOF_DIR=$(EQCHECK_DIR)/grade_bad_list,\
	  $(GRADE_BAD_DIR)/stale_list.log,listed register u_regs.no_such_register is in neither netlist)
	@echo "prove-grade-bad: the list naming an absent register failed"

	$(call or_gate_fault,prove-grade-bad,GRADE,$(GRADE_SYNTH_NETLIST),$(GRADE_BAD_DIR),$(EQCHECK_DIR)/grade_bad_gate)
	@echo "prove-grade-bad: PASS the three bad inputs failed"

