# Equivalence of the three-tap derivative with revision 1.2 at three taps, with eqcheck

T3_REFERENCE_DIR ?= $(T3_DIR)/reference_synth
T3_REFERENCE := $(T3_REFERENCE_DIR)/xpic_cru.v
T3_TAPS2_DIR ?= $(T3_DIR)/synth_taps2
T3_CANDIDATE ?= $(T3_DIR)/synth/xpic_cru.v
T3_PROOF_DIR ?= $(EQCHECK_DIR)/t3
T3_BAD_DIR ?= $(T3_DIR)/proof_bad
T3_SIDE = the derivative
T3_PROOF_NAMING = --title 't3 proof' --side '$(T3_SIDE)'
T3_COPY_SCRIPT = python3 scripts/t3_copies.py

# Copies that the derivative adds, each with its original
# NAME/N: NAME[i] from N on copies NAME[i % N]; PATTERN=ORIGINAL: * stands for
# the index of a generate block.
T3_COPIES := u_canc.main_vld6_c/16 u_canc.shifted15_c/16 u_canc.token15_c/10 u_regs.applied_mu/4 \
  u_canc.g_shift_source[*].shifted14_c=u_canc.shifted[14]

.PHONY: t3-reference-synth t3-taps2-synth prove-t3 prove-t3-netlist prove-t3-paired prove-t3-bad \
  prove-t3-taps2 t3-loads

# Synthesize the 1.2 source at three taps, the reference of the proof
t3-reference-synth: rev12-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=rev12/design.json SYNTH_DIR=$(T3_REFERENCE_DIR) TAPS=3 CLK_PERIOD=

# Synthesize the derivative's source at two taps
t3-taps2-synth: t3-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(T3_DESIGN) SYNTH_DIR=$(T3_TAPS2_DIR) TAPS=2 CLK_PERIOD=

# Prove the derivative's synthesis against the reference
prove-t3: t3-synth t3-reference-synth
	@$(MAKE) --no-print-directory prove-t3-netlist
	@echo "prove-t3: PASS"

# Pair each copy with its original, then prove register by register
# The reference takes a copy of each original under the copy's name, and the
# derivative's copy of the netlist moves the loads of each copy onto its
# original. The paired proof then compares every copy's data with its
# original's, and every other point with the copies read as their originals.
# Both start from the same reset, so each copy holds its original's value.
# The shared proof reads its reference from REV12_SYNTH_NETLIST.
prove-t3-netlist:
	@test -f $(T3_REFERENCE) || { echo "prove-t3: FAIL $(T3_REFERENCE) is missing"; exit 1; }
	@test -f $(T3_CANDIDATE) || { echo "prove-t3: FAIL $(T3_CANDIDATE) is missing"; exit 1; }
	@echo "prove-t3: $(T3_CANDIDATE) against $(T3_REFERENCE), each copy paired with its original"
	@rm -rf $(T3_PROOF_DIR)_copies
	@mkdir -p $(T3_PROOF_DIR)_copies
	@$(T3_COPY_SCRIPT) fold $(addprefix --lib ,$(PROOF_LIBS)) $(foreach rule,$(T3_COPIES),--copy '$(rule)') \
	  --golden-out $(T3_PROOF_DIR)_copies/reference.v --candidate-out $(T3_PROOF_DIR)_copies/derivative.v \
	  --summary $(T3_PROOF_DIR)_copies/copies.txt $(T3_REFERENCE) $(T3_CANDIDATE)
	@$(MAKE) --no-print-directory prove-t3-paired REV12_SYNTH_NETLIST=$(T3_PROOF_DIR)_copies/reference.v

prove-t3-paired:
	$(call netlist_proof,prove-t3,$(T3_PROOF_DIR)_copies/derivative.v,$(T3_PROOF_DIR),$(T3_PROOF_NAMING),,GRADE_PAIRED_CLAIM)

# Prove the derivative's source at two taps equal to 1.2
# The copy counts at two taps are 1.2's, so no copy is added and the top's
# name is the only difference.
prove-t3-taps2: t3-taps2-synth rev12-synth
	@echo "prove-t3-taps2: $(T3_TAPS2_DIR)/xpic_cru.v against $(REV12_SYNTH_NETLIST)"
	@rm -rf $(T3_PROOF_DIR)_taps2_copies
	@mkdir -p $(T3_PROOF_DIR)_taps2_copies
	@$(T3_COPY_SCRIPT) fold $(addprefix --lib ,$(PROOF_LIBS)) \
	  --golden-out $(T3_PROOF_DIR)_taps2_copies/reference.v --candidate-out $(T3_PROOF_DIR)_taps2_copies/derivative.v \
	  $(REV12_SYNTH_NETLIST) $(T3_TAPS2_DIR)/xpic_cru.v
	@$(MAKE) --no-print-directory prove-t3-taps2-paired
	@echo "prove-t3-taps2: PASS"

prove-t3-taps2-paired:
	$(call netlist_proof,prove-t3-taps2,$(T3_PROOF_DIR)_taps2_copies/derivative.v,$(T3_PROOF_DIR)_taps2,$(T3_PROOF_NAMING),,GRADE_PAIRED_CLAIM)

# See the proof fail on bad copies of the derivative's netlist
# A copy that loads another bit and a copy with its data inverted must fail
# at that copy's data, and a copy rule that matches no register must stop
# the pairing.
T3_BAD_COPY := u_canc.token15_c[15]$$_DFF_PN0_
T3_BAD_SOURCE := u_canc.token[13]$$_DFF_PN0_
T3_BAD_INVERTED := u_canc.main_vld6_c[20]$$_DFF_PN0_

# Run the proof on one bad copy and find the difference at its register
# $(1): name of the bad copy, $(2): register, $(3): what is wrong with it
define copy_fault
	@$(call expect_failure,prove-t3-bad,\
	  $(MAKE) --no-print-directory prove-t3-netlist T3_CANDIDATE=$(T3_BAD_DIR)/$(1).v T3_PROOF_DIR=$(T3_PROOF_DIR)_bad_$(1),\
	  $(T3_BAD_DIR)/$(1).log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@jq -e --arg point '$(2):data' '$(GATE_FAULT)' $(T3_PROOF_DIR)_bad_$(1)/report.json > /dev/null \
	  || { echo 'prove-t3-bad: FAIL the checker did not find the difference at $(2)'; exit 1; }
	@echo 'prove-t3-bad: $(3) failed the proof at $(2)'
endef

# The renamed register is drawn from those of the 1.2 synthesis (rev12-synth).
prove-t3-bad: t3-synth t3-reference-synth rev12-synth
	@test -f tools/checks.mk || { echo "prove-t3-bad: FAIL tools/checks.mk is missing"; exit 1; }
	@mkdir -p $(T3_BAD_DIR)
	@$(T3_COPY_SCRIPT) bad-copy $(addprefix --lib ,$(PROOF_LIBS)) --register '$(T3_BAD_COPY)' \
	  --source '$(T3_BAD_SOURCE)' -o $(T3_BAD_DIR)/other_bit.v $(T3_CANDIDATE)
	$(call copy_fault,other_bit,$(T3_BAD_COPY),the copy that loads another bit)

	@$(T3_COPY_SCRIPT) bad-inverted $(addprefix --lib ,$(PROOF_LIBS)) --register '$(T3_BAD_INVERTED)' \
	  -o $(T3_BAD_DIR)/inverted.v $(T3_CANDIDATE)
	$(call copy_fault,inverted,$(T3_BAD_INVERTED),the copy with its data inverted)

	@$(call expect_failure,prove-t3-bad,\
	  $(MAKE) --no-print-directory prove-t3-netlist T3_COPIES='$(T3_COPIES) u_canc.no_such_copy/4' \
	    T3_PROOF_DIR=$(T3_PROOF_DIR)_bad_rule,\
	  $(T3_BAD_DIR)/stale_rule.log,rule u_canc.no_such_copy/4 matches no register of the derivative)
	@echo "prove-t3-bad: the copy rule that matches no register failed"

	$(call renamed_register_fault,prove-t3-bad,T3,$(T3_CANDIDATE),$(T3_BAD_DIR),$(T3_PROOF_DIR)_bad_renamed)
	@echo "prove-t3-bad: PASS the four bad inputs failed"

# Count the loads of every register of the three synthesized netlists
# laypnr writes each netlist as an unplaced DEF, which the fanout check reads.
T3_LOADS_DIR ?= $(T3_DIR)/loads
t3-loads: t3-synth t3-taps2-synth t3-reference-synth
	@mkdir -p $(T3_LOADS_DIR)
	@for pair in derivative:$(T3_CANDIDATE):xpic_cru_t3 taps2:$(T3_TAPS2_DIR)/xpic_cru.v:xpic_cru_t3 \
	  reference:$(T3_REFERENCE):xpic_cru; do \
	  IFS=: read name netlist top <<< "$$pair"; \
	  NETLIST=$$netlist TOP=$$top OUTPUT_DEF=$(T3_LOADS_DIR)/$$name.def \
	    laypnr -no_init -no_splash -exit -threads 4 tools/netlist_def.tcl > $(T3_LOADS_DIR)/$$name.log 2>&1 \
	    || { tail -n 20 $(T3_LOADS_DIR)/$$name.log; exit 1; }; \
	  echo "t3-loads: $$name, $$netlist"; \
	  python3 scripts/check_fanout.py $(T3_LOADS_DIR)/$$name.def --report $(T3_LOADS_DIR)/$$name.rpt \
	    > $(T3_LOADS_DIR)/$$name.out 2>&1; \
	  tail -n 1 $(T3_LOADS_DIR)/$$name.out; \
	  for group in main_vld6_c shifted15_c 'shifted\[14\]' shifted14_c token15_c 'token\[14\]' applied_mu; do \
	    grep -E "  u_(canc|regs)\.(g_shift_source\[[0-9]+\]\.)?$$group" $(T3_LOADS_DIR)/$$name.rpt \
	      | awk -v group="$${group//\\/}" 'NR == 1 {low = $$1; high = $$1} {if ($$1 < low) low = $$1; if ($$1 > high) high = $$1} \
	        END {if (NR) printf "  %-14s %3d registers, %2d to %2d loads\n", group, NR, low, high}'; \
	  done; \
	done
