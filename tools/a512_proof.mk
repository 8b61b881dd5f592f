# Units of the long-reach derivative against 1.2, unit by unit with gatesyn and eqcheck

A512_PROOF_DIR ?= $(A512_DIR)/proof
A512_PROOF_UNITS := u_regif u_canc u_carrier u_est
A512_PROOF_CLOCKS := clk
A512_PROOF_CLOCKS_u_regif := clk reg_clk
A512_PROOF_LIBS = $(PROOF_LIBS) $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
A512_PROOF_NAMING = --title 'a512 proof' --side 'the derivative'
A512_UNITS_SCRIPT = python3 scripts/a512_units.py

# Memories of the estimator, each with its 1.2 partner
# The derivative's memory wrapper picks its macro in a generate block, so
# both 256-entry instances of the estimator gained the block's name.
A512_PROOF_PAIRS := u_est.u_hist.g_256.u_macro=u_est.u_hist.u_macro u_est.u_sym.g_256.u_macro=u_est.u_sym.u_macro

# Folders of each side's cuts and of the proofs
A512_UNITS_GOLDEN ?= $(A512_PROOF_DIR)/reference/units
A512_UNITS_CANDIDATE ?= $(A512_PROOF_DIR)/derivative/units
A512_UNITS_PROOF_DIR ?= $(EQCHECK_DIR)/a512
A512_BAD_DIR ?= $(A512_PROOF_DIR)_bad

.PHONY: prove-a512 prove-a512-bad a512-proof-units a512-proof-hierarchy prove-a512-units

# Prove each unit that the patch only renames against its 1.2 synthesis
# make signoff and parallel builds may empty A512_PROOF_DEPS, as for the grade.
A512_PROOF_DEPS ?= rev12-synth
prove-a512: a512-synth $(A512_PROOF_DEPS)
	@$(MAKE) --no-print-directory a512-proof-units
	@$(MAKE) --no-print-directory prove-a512-units
	@echo "prove-a512: PASS $(A512_PROOF_UNITS) of $(A512_SYNTH_NETLIST) equal 1.2's, registers paired by name"

# Write each synthesis again with its hierarchy
# The run record holds the words of the synthesis that wrote the netlist.
# The same words write the same flat netlist byte for byte, and the design
# in memory is then written once more with the kept units as modules, whose
# ports the flat netlist does not show.
# $(1): side, $(2): flat netlist of that synthesis
define hierarchy_run
	@test -f $(2) || { echo "prove-a512: FAIL $(2) is missing"; exit 1; }
	@test -f $(dir $(2))run.json || { echo "prove-a512: FAIL $(dir $(2))run.json is missing"; exit 1; }
	@rm -rf $(A512_PROOF_DIR)/$(1)
	@mkdir -p $(A512_PROOF_DIR)/$(1)
	@echo "prove-a512: synthesis of $(2) again, with its units kept as modules"
	@record=$(dir $(2))run.json; \
	script=$$(jq -r '.settings.words[0]' $$record); \
	words=$$(jq -r --arg out 'out=$(A512_PROOF_DIR)/$(1)' \
	  '.settings.words[1:] | map(if startswith("out=") then $$out else . end) | map("{" + . + "}") | join(" ")' $$record); \
	start=$$(date +%s); \
	gatesyn -e "set argv [list $$words]" "source $$script" 'write_netlist $(A512_PROOF_DIR)/$(1)/hierarchy.v' \
	  > $(A512_PROOF_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(A512_PROOF_DIR)/$(1)/synth.log; echo "prove-a512: FAIL the synthesis of the $(1) stopped"; exit 1; }; \
	echo "prove-a512: the synthesis of the $(1) took $$(( $$(date +%s) - start )) s"
	@cmp -s $(A512_PROOF_DIR)/$(1)/xpic_cru.v $(2) \
	  || { echo "prove-a512: FAIL the same synthesis wrote another netlist than $(2), make its synthesis again"; exit 1; }
	@echo "prove-a512: $(A512_PROOF_DIR)/$(1)/xpic_cru.v is byte for byte $(2)"
endef

a512-proof-hierarchy:
	$(call hierarchy_run,derivative,$(A512_SYNTH_NETLIST))
	$(call hierarchy_run,reference,$(REV12_SYNTH_NETLIST))

# Cut each unit out of both hierarchies
# A unit's ports are named after their sources, found through buffers and
# inverters, because synthesis adds numbered ports where it moves loads
# across a unit and numbers them anew in every run.
A512_SPLIT = $(A512_UNITS_SCRIPT) split $(addprefix --lib ,$(A512_PROOF_LIBS)) $(addprefix --unit ,$(A512_PROOF_UNITS)) \
  --title 'a512 proof'
a512-proof-units: a512-proof-hierarchy
	@$(A512_SPLIT) --top xpic_cru_a512 $(addprefix --pair ,$(A512_PROOF_PAIRS)) \
	  --flat $(A512_PROOF_DIR)/derivative/xpic_cru.v --out $(A512_PROOF_DIR)/derivative/units \
	  $(A512_PROOF_DIR)/derivative/hierarchy.v
	@$(A512_SPLIT) --top xpic_cru --flat $(A512_PROOF_DIR)/reference/xpic_cru.v --out $(A512_PROOF_DIR)/reference/units \
	  $(A512_PROOF_DIR)/reference/hierarchy.v

prove-a512-units:
	@for unit in $(A512_PROOF_UNITS); do \
	  $(MAKE) --no-print-directory prove-a512-unit-$$unit || exit 1; \
	done

# Prove one unit register by register
# Both cuts must have the same ports, and every register and macro of the
# unit is paired by name.
prove-a512-unit-%:
	@test -f $(A512_UNITS_GOLDEN)/$*.v || { echo "prove-a512: FAIL $(A512_UNITS_GOLDEN)/$*.v is missing"; exit 1; }
	@test -f $(A512_UNITS_CANDIDATE)/$*.v || { echo "prove-a512: FAIL $(A512_UNITS_CANDIDATE)/$*.v is missing"; exit 1; }
	@$(A512_UNITS_SCRIPT) ports --title 'a512 proof' --unit $* \
	  $(A512_UNITS_GOLDEN)/$*.ports.json $(A512_UNITS_CANDIDATE)/$*.ports.json
	@rm -rf $(A512_UNITS_PROOF_DIR)_$*
	@mkdir -p $(A512_UNITS_PROOF_DIR)_$*/in
	@cp $(A512_UNITS_GOLDEN)/$*.v $(A512_UNITS_PROOF_DIR)_$*/in/golden.v
	@cp $(A512_UNITS_CANDIDATE)/$*.v $(A512_UNITS_PROOF_DIR)_$*/in/candidate.v
	@echo "prove-a512: $* of $(A512_UNITS_CANDIDATE) against $(A512_UNITS_GOLDEN) in $(A512_UNITS_PROOF_DIR)_$*"

	@python3 scripts/grade_proof.py registers $(A512_PROOF_NAMING) $(addprefix --lib ,$(A512_PROOF_LIBS)) \
	  --summary $(A512_UNITS_PROOF_DIR)_$*/registers.txt --claims $(A512_UNITS_PROOF_DIR)_$*/claims.json \
	  $(A512_UNITS_PROOF_DIR)_$*/in/golden.v $(A512_UNITS_PROOF_DIR)_$*/in/candidate.v

	@clocks=""; for clock in $(or $(A512_PROOF_CLOCKS_$*),$(A512_PROOF_CLOCKS)); do clocks="$$clocks$${clocks:+, }'$$clock'"; done; \
	libs=""; for lib in $(A512_PROOF_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	{ \
	  echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$*_unit'"; \
	  echo "verilog_design2_top: '$*_unit'"; \
	  echo "liberty_files: [$$libs]"; \
	  echo "clock: [$$clocks]"; \
	  echo "control_rule: off"; \
	  echo "registers: paired"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(PROOF_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(A512_UNITS_PROOF_DIR)_$*/job.yaml

	@start=$$(date +%s); \
	cd $(A512_UNITS_PROOF_DIR)_$* && timeout $$(( $(PROOF_BUDGET) + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo "prove-a512: $*: the checker took $$(( $$(date +%s) - start )) s and exited $$status"; \
	grep -v "search is at work" eqcheck.out | tail -n 2; \
	if [ $$status -ne 0 ]; then \
	  jq -r '.comparison.differences[]? | "  difference: \(.)"' report.json 2>/dev/null | head -n 20; \
	  echo "prove-a512: FAIL $* has no proof ($$status), see $(A512_UNITS_PROOF_DIR)_$*"; exit 1; \
	fi

	@cd $(A512_UNITS_PROOF_DIR)_$* && verdicts=$$(grep -c "Verdict:" eqcheck.out); \
	test "$$verdicts" -eq 1 || { echo "prove-a512: FAIL $$verdicts verdict lines in eqcheck.out of $*"; exit 1; }; \
	grep -q "Verdict: EQUIVALENT (exit 0): .*mode strict, register by register" eqcheck.out \
	  || { echo "prove-a512: FAIL the verdict on $* is not a strict proof register by register"; exit 1; }; \
	paired=$$(awk '$$1 == "paired" {print $$2}' registers.txt); \
	jq -e --argjson paired $$paired --slurpfile claims claims.json '$(GRADE_PAIRED_CLAIM)' report.json > /dev/null \
	  || { echo "prove-a512: FAIL the report on $* does not show $$paired registers paired by name with no point open"; exit 1; }; \
	jq -r '"prove-a512: $* equal, \(.registers.paired) registers paired, \(.comparison.compare_points_compared) points compared, \(.counted.box_pins_compared) macro pins, \(.resources.wall_s | floor) s"' report.json

# See the proof fail on bad cuts of the derivative
# A canceller with one AND gate turned into an OR gate must fail at the
# register that the gate feeds. An estimator cut without the pairing of its
# memories, and a pairing that names no instance, must stop before the
# checker runs.
prove-a512-bad: a512-synth $(A512_PROOF_DEPS)
	@test -f tools/checks.mk || { echo "prove-a512-bad: FAIL tools/checks.mk is missing"; exit 1; }
	@$(MAKE) --no-print-directory a512-proof-units
	@rm -rf $(A512_BAD_DIR)
	@mkdir -p $(A512_BAD_DIR)/gate

	@cp $(A512_UNITS_CANDIDATE)/u_canc.ports.json $(A512_BAD_DIR)/gate/
	@python3 scripts/grade_proof.py bad-gate $(A512_PROOF_NAMING) $(addprefix --lib ,$(A512_PROOF_LIBS)) --unit '' \
	  $(A512_UNITS_CANDIDATE)/u_canc.v -o $(A512_BAD_DIR)/gate/u_canc.v
	@$(call expect_failure,prove-a512-bad,\
	  $(MAKE) --no-print-directory prove-a512-unit-u_canc A512_UNITS_CANDIDATE=$(A512_BAD_DIR)/gate \
	    A512_UNITS_PROOF_DIR=$(EQCHECK_DIR)/a512_bad_gate,\
	  $(A512_BAD_DIR)/gate.log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@register=$$(cat $(A512_BAD_DIR)/gate/u_canc.v.expect); \
	jq -e --arg point "$$register:data" '$(GATE_FAULT)' $(EQCHECK_DIR)/a512_bad_gate_u_canc/report.json > /dev/null \
	  || { echo "prove-a512-bad: FAIL the checker did not find the difference at $$register"; exit 1; }; \
	echo "prove-a512-bad: the OR gate in the canceller failed the proof at $$register"

	@$(A512_UNITS_SCRIPT) split $(addprefix --lib ,$(A512_PROOF_LIBS)) --unit u_est --title 'a512 proof' --top xpic_cru_a512 \
	  --flat $(A512_PROOF_DIR)/derivative/xpic_cru.v --out $(A512_BAD_DIR)/unpaired $(A512_PROOF_DIR)/derivative/hierarchy.v
	@$(call expect_failure,prove-a512-bad,\
	  $(MAKE) --no-print-directory prove-a512-unit-u_est A512_UNITS_CANDIDATE=$(A512_BAD_DIR)/unpaired \
	    A512_UNITS_PROOF_DIR=$(EQCHECK_DIR)/a512_bad_unpaired,\
	  $(A512_BAD_DIR)/unpaired.log,macro u_hist.g_256.u_macro is in one netlist only)
	@echo "prove-a512-bad: the estimator without its memory pairs failed the register sets"

	@$(call expect_failure,prove-a512-bad,\
	  $(A512_UNITS_SCRIPT) split $(addprefix --lib ,$(A512_PROOF_LIBS)) --unit u_est --title 'a512 proof' --top xpic_cru_a512 \
	    $(addprefix --pair ,$(A512_PROOF_PAIRS)) --pair u_est.u_hist.u_macro=u_est.u_hist.u_macro \
	    --flat $(A512_PROOF_DIR)/derivative/xpic_cru.v --out $(A512_BAD_DIR)/stale $(A512_PROOF_DIR)/derivative/hierarchy.v,\
	  $(A512_BAD_DIR)/stale.log,pair u_est.u_hist.u_macro=u_est.u_hist.u_macro: no instance)
	@echo "prove-a512-bad: the pairing that names no instance stopped the cut"
	@echo "prove-a512-bad: PASS the three bad inputs failed"

# Each clone and merge of the copies stage paired with its original, by the
# compact build's proof, against the derivative's own synthesis
A512_COPIES_PROOF = $(MAKE) --no-print-directory PROOF_TOP=xpic_cru_a512 COMPACT_DIR=$(A512_DIR) \
  REV12_SYNTH_NETLIST=$(A512_SYNTH_NETLIST) PROOF_LIBS='$(A512_PROOF_LIBS)' \
  COMPACT_PAIRS_DIR=$(A512_DIR)/copies_proof COMPACT_BAD_DIR=$(A512_DIR)/copies_proof_bad \
  COMPACT_PROOF_DIR=$(EQCHECK_DIR)/a512_copies COMPACT_PROOF_DEPS= COMPACT_REFERENCE="the derivative's synthesis" \
  COMPACT_PROOF_NAMING="--title 'a512 copies proof' --side 'the derivative'" \
  COMPACT_COPY_SCRIPT="python3 scripts/t3_copies.py --title 'a512 copies'"
.PHONY: prove-a512-copies prove-a512-copies-bad
prove-a512-copies:
	@$(A512_COPIES_PROOF) prove-compact
	@echo "prove-a512-copies: PASS every clone and merge of $(A512_DIR)/place/xpic_cru_copies.tsv paired with its original"

prove-a512-copies-bad:
	@$(A512_COPIES_PROOF) prove-compact-bad
	@echo "prove-a512-copies-bad: PASS"
