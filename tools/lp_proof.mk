# Equivalence of the low-power build with revision 1.2, with eqcheck

LP_DIR ?= build/lp
LP_PROOF_SRC ?= $(LP_DIR)/src
LP_CANDIDATE ?= $(LP_DIR)/synth/xpic_cru.v
LP_PROOF_DIR ?= $(EQCHECK_DIR)/lp
LP_BAD_DIR ?= $(LP_DIR)/proof_bad
LP_SIDE = the build
LP_PROOF_NAMING = --title 'lp proof' --side '$(LP_SIDE)'

# Read clock gates as enables
# A register behind a clock gate of the power patch is paired with its 1.2
# namesake, whose enable is a feedback multiplexer. scan_en is held low,
# because a register without its 1.2 multiplexer loads its data input while
# scan_en opens the gate. Shift mode is left to the scan checks.
LP_PROOF_JOB = 'clock_gates: as_enables' 'constants: {scan_en: 0}'
LP_ASSUMED = (.assumes | length) == 4 \
  and any(.assumes[]; . == "inputs held at constants: scan_en=0") \
  and any(.assumes[]; startswith("control_rule: off")) \
  and any(.assumes[]; startswith("clock_gates: as_enables")) \
  and any(.assumes[]; startswith("boxes, compared at their pins alone"))

# Every flip-flop paired by name, and the opened clock gates exactly those
# that the register sets found
# An opened clock gate leaves the pairs and takes its compare point along.
LP_PAIRED_CLAIM = .verdict == "EQUIVALENT" and .exit_code == 0 and .end == "pass" \
  and .mode.strictness == "strict" and .comparison.differences_found == 0 and $(LP_ASSUMED) \
  and .registers.paired == $$paired and .registers.clones == 0 \
  and .registers.renamed_count == 0 and .registers.turned_count == 0 \
  and (.opened | map(sort)) == $$claims[0].opened \
  and .registers.unpaired == (.opened | map(length)) \
  and [.designs[].compare_points.one_sided] == (.opened | map(length)) \
  and all(.designs[].compare_points; .open == 0 and .broken == 0)
ENABLE_FAULT = .verdict == "NOT-EQUIVALENT" and .exit_code == 1 \
  and any(.comparison.differences[]; .golden == .candidate \
  and ((.golden | sub("\\$$_[A-Z]+_[A-Z0-9]+_:data$$"; "")) as $$name | any($$registers[]; . == $$name)))

.PHONY: prove-lp prove-lp-netlist prove-lp-bad

# Compare the sources, then prove the build's synthesis against 1.2's
# A run beside another build that writes the 1.2 synthesis empties
# LP_PROOF_DEPS, as make signoff does for the grade.
LP_PROOF_DEPS ?= lp-synth rev12-synth
prove-lp: $(LP_PROOF_DEPS)
	@$(PROOF_SCRIPT) sources $(LP_PROOF_NAMING) $(REV12_SRC)/rtl $(LP_PROOF_SRC)/rtl
	@$(MAKE) --no-print-directory prove-lp-netlist
	@echo "prove-lp: PASS"

prove-lp-netlist:
	@echo "prove-lp: clock gates read as enables, with scan_en held low"
	$(call netlist_proof,prove-lp,$(LP_CANDIDATE),$(LP_PROOF_DIR),$(LP_PROOF_NAMING) --enables --paired-copy $(LP_PROOF_DIR)/in/candidate.v,$(LP_PROOF_JOB),LP_PAIRED_CLAIM)

# See the proof fail on bad copies of the build's netlist
# A clock gate whose enable drops a term must fail the checker at a register
# behind the gate.
prove-lp-bad: $(LP_PROOF_DEPS)
	@test -f tools/checks.mk || { echo "prove-lp-bad: FAIL tools/checks.mk is missing"; exit 1; }
	$(call renamed_register_fault,prove-lp-bad,LP,$(LP_CANDIDATE),$(LP_BAD_DIR),$(LP_PROOF_DIR)_bad_renamed)

	$(call or_gate_fault,prove-lp-bad,LP,$(LP_CANDIDATE),$(LP_BAD_DIR),$(LP_PROOF_DIR)_bad_gate)

	@$(PROOF_SCRIPT) bad-enable $(LP_PROOF_NAMING) $(addprefix --lib ,$(PROOF_LIBS)) --golden $(REV12_SYNTH_NETLIST) \
	  $(LP_CANDIDATE) -o $(LP_BAD_DIR)/enable.v
	@$(call expect_failure,prove-lp-bad,\
	  $(MAKE) --no-print-directory prove-lp-netlist LP_CANDIDATE=$(LP_BAD_DIR)/enable.v LP_PROOF_DIR=$(LP_PROOF_DIR)_bad_enable,\
	  $(LP_BAD_DIR)/enable.log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@registers=$$(sed -E 's/\$$_[A-Z]+_[A-Z0-9]+_$$//' $(LP_BAD_DIR)/enable.v.expect | jq -R . | jq -sc .); \
	jq -e --argjson registers "$$registers" '$(ENABLE_FAULT)' $(LP_PROOF_DIR)_bad_enable/report.json > /dev/null \
	  || { echo "prove-lp-bad: FAIL the checker did not find the difference behind the clock gate"; exit 1; }; \
	points=$$(jq -r '[.comparison.differences[].golden] | join(", ")' $(LP_PROOF_DIR)_bad_enable/report.json); \
	echo "prove-lp-bad: the clock gate with a term of its enable dropped failed the proof at $$points"
	@echo "prove-lp-bad: PASS the three bad inputs failed"
