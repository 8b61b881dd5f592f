# Equivalence of the compact build with the 1.2 synthesis, with eqcheck

# Netlist of the build to prove: copies (right after the copies stage), placed or final
COMPACT_PROOF_STAGE ?= copies
COMPACT_NETLIST_copies := $(COMPACT_DIR)/place/xpic_cru_copies.v
COMPACT_NETLIST_placed := $(COMPACT_DIR)/place/xpic_cru_placed.v
COMPACT_NETLIST_final := $(COMPACT_DIR)/final/xpic_cru.v
COMPACT_CANDIDATE ?= $(COMPACT_NETLIST_$(COMPACT_PROOF_STAGE))
COMPACT_RECORD ?= $(COMPACT_DIR)/place/xpic_cru_copies.tsv
COMPACT_PAIRS_DIR ?= $(COMPACT_DIR)/proof$(COMPACT_STITCHED:%=_%)
COMPACT_PROOF_DIR ?= $(EQCHECK_DIR)/compact$(COMPACT_STITCHED:%=_%)
COMPACT_BAD_DIR ?= $(COMPACT_DIR)/proof_bad
COMPACT_PROOF_NAMING = --title 'compact proof' --side 'the build'
COMPACT_REFERENCE ?= 1.2's synthesis
COMPACT_COPY_SCRIPT = python3 scripts/t3_copies.py --title 'compact copies'

# Stage options of the pairing
# The copies netlist must name each clone's net after its original's. Later
# netlists hold the spare groups, which nothing reads, and scan chains, whose
# outputs 1.2's synthesis only ties off.
COMPACT_SPARE_PREFIX := spare_
COMPACT_PAIRING_copies := --clone-nets
COMPACT_PAIRING_placed := --drop-unread $(COMPACT_SPARE_PREFIX)
COMPACT_PAIRING_final := --drop-unread $(COMPACT_SPARE_PREFIX)
COMPACT_STITCHED := $(filter-out copies,$(COMPACT_PROOF_STAGE))

# Hold scan_en low
# The build's flip-flops are scan flip-flops and 1.2's are not, so every
# register pair is compared in functional mode. Shift mode is left to the
# scan checks.
COMPACT_PROOF_JOB = 'constants: {scan_en: 0}'
COMPACT_PAIRED_CLAIM = $(GRADE_PAIRED_CLAIM) and (.assumes | length) == 3 \
  and any(.assumes[]; . == "inputs held at constants: scan_en=0") \
  and any(.assumes[]; startswith("control_rule: off")) \
  and any(.assumes[]; startswith("boxes, compared at their pins alone"))

.PHONY: prove-compact prove-compact-netlist prove-compact-paired prove-compact-bad

# Prove the netlist of the copies stage against the 1.2 synthesis
# The stage's record and netlist are taken as they are, never made here.
# make signoff and parallel builds may empty COMPACT_PROOF_DEPS, as for the grade.
COMPACT_PROOF_DEPS ?= rev12-synth
prove-compact: $(COMPACT_PROOF_DEPS)
	@$(MAKE) --no-print-directory prove-compact-netlist
	@echo "prove-compact: PASS the $(COMPACT_PROOF_STAGE) netlist equals $(COMPACT_REFERENCE) with $$(grep -c '^clone' \
	  $(COMPACT_PAIRS_DIR)/pairs.txt) clones and $$(grep -c '^merge' $(COMPACT_PAIRS_DIR)/pairs.txt) merged registers paired"

# Pair every clone and merged register of the record, then prove register by register
# 1.2 takes a copy of each clone's original under the clone's name, and the
# build's clones give their loads to their originals. The build takes a copy
# of the register that took each merged register's loads, under the merged
# register's name, and 1.2's merged registers give their loads to those
# registers. The copies' outputs stay open, so the proof compares each copy's
# data, clock and reset with those of its partner. Kept registers that 1.2
# holds as copies of one another are read through the first of them on both
# sides, because the stage moves loads between them as well. Both sides start
# from the same reset, so each clone holds its original's value, and each
# merged register held the value of the register that took its loads.
# Registers with no reset agree from their first clock edge on.
prove-compact-netlist:
	@test -n "$(COMPACT_CANDIDATE)" \
	  || { echo "prove-compact: FAIL COMPACT_PROOF_STAGE is $(COMPACT_PROOF_STAGE), not copies, placed or final"; exit 1; }
	@test -f $(COMPACT_RECORD) || { echo "prove-compact: FAIL $(COMPACT_RECORD) is missing, the copies stage has not run"; exit 1; }
	@test -f $(COMPACT_CANDIDATE) || { echo "prove-compact: FAIL $(COMPACT_CANDIDATE) is missing"; exit 1; }
	@test -f $(REV12_SYNTH_NETLIST) || { echo "prove-compact: FAIL $(REV12_SYNTH_NETLIST) is missing"; exit 1; }
	@echo "prove-compact: $(COMPACT_CANDIDATE) ($(COMPACT_PROOF_STAGE)) against $(REV12_SYNTH_NETLIST), paired by $(COMPACT_RECORD)"
	@rm -rf $(COMPACT_PAIRS_DIR)
	@mkdir -p $(COMPACT_PAIRS_DIR)
	@$(COMPACT_COPY_SCRIPT) record $(addprefix --lib ,$(PROOF_LIBS)) --record $(COMPACT_RECORD) \
	  $(COMPACT_PAIRING_$(COMPACT_PROOF_STAGE)) --golden-out $(COMPACT_PAIRS_DIR)/reference.v \
	  --candidate-out $(COMPACT_PAIRS_DIR)/compact.v --summary $(COMPACT_PAIRS_DIR)/pairs.txt \
	  $(REV12_SYNTH_NETLIST) $(COMPACT_CANDIDATE)

	$(if $(COMPACT_STITCHED),@for side in reference compact; do \
	  python3 tools/drop_ports.py scan_out $(COMPACT_PAIRS_DIR)/$$side.v $(COMPACT_PAIRS_DIR)/$$side.ports.v \
	    && mv $(COMPACT_PAIRS_DIR)/$$side.ports.v $(COMPACT_PAIRS_DIR)/$$side.v || exit 1; \
	done)
	@$(MAKE) --no-print-directory prove-compact-paired REV12_SYNTH_NETLIST=$(COMPACT_PAIRS_DIR)/reference.v

prove-compact-paired:
	$(call netlist_proof,prove-compact,$(COMPACT_PAIRS_DIR)/compact.v,$(COMPACT_PROOF_DIR),$(COMPACT_PROOF_NAMING),$(COMPACT_PROOF_JOB),COMPACT_PAIRED_CLAIM)

# See the pairing and the proof fail on bad inputs made from the stage's files
# A record line that names a register absent from the build's netlist must
# stop the pairing. A clone whose data input takes a neighbour bit's data net
# must fail the proof at that clone's data, and so must a merged register
# once the register that took its loads takes such a net. Where the record
# holds no clone, the bad copy adds one with no loads, as the stage makes it.
COMPACT_MERGES = $(filter merge,$(shell cut -f1 $(COMPACT_RECORD) 2>/dev/null))
prove-compact-bad: $(COMPACT_PROOF_DEPS)
	@test -f tools/checks.mk || { echo "prove-compact-bad: FAIL tools/checks.mk is missing"; exit 1; }
	@test -f $(COMPACT_RECORD) || { echo "prove-compact-bad: FAIL $(COMPACT_RECORD) is missing, the copies stage has not run"; exit 1; }
	@test -f $(COMPACT_CANDIDATE) || { echo "prove-compact-bad: FAIL $(COMPACT_CANDIDATE) is missing"; exit 1; }
	@mkdir -p $(COMPACT_BAD_DIR)
	@original=$$(awk -F '\t' '!/^#/ && NF == 6 && $$1 != "action" {print $$3; exit}' $(COMPACT_RECORD)); \
	test -n "$$original" || { echo "prove-compact-bad: FAIL $(COMPACT_RECORD) has no line to copy"; exit 1; }; \
	{ cat $(COMPACT_RECORD); printf 'clone\t%s_clone999\t%s\t1\t0.00\t0.00\n' "$$original" "$$original"; } \
	  > $(COMPACT_BAD_DIR)/absent.tsv; \
	echo "$${original}_clone999" > $(COMPACT_BAD_DIR)/absent.tsv.expect
	@$(call expect_failure,prove-compact-bad,\
	  $(MAKE) --no-print-directory prove-compact-netlist COMPACT_RECORD=$(COMPACT_BAD_DIR)/absent.tsv \
	    COMPACT_PAIRS_DIR=$(COMPACT_BAD_DIR)/absent_pairs COMPACT_PROOF_DIR=$(COMPACT_PROOF_DIR)_bad_absent,\
	  $(COMPACT_BAD_DIR)/absent.log,the register is not in the netlist of the build)
	@register=$$(cat $(COMPACT_BAD_DIR)/absent.tsv.expect); \
	grep -qF "clone $$register: the register is not in the netlist of the build" $(COMPACT_BAD_DIR)/absent.log \
	  || { echo "prove-compact-bad: FAIL the pairing did not name $$register"; exit 1; }; \
	echo "prove-compact-bad: the record line naming the absent register $$register stopped the pairing"

	$(call compact_data_fault,clone,the clone that loads another bit)
	$(if $(COMPACT_MERGES),$(call compact_data_fault,merge,the merged register with a bad partner),@echo "prove-compact-bad: no merge to spoil")
	@echo "prove-compact-bad: PASS the bad inputs failed"

# Run the proof on a bad copy with one register's data on a neighbour bit
# $(1): action of the record line to spoil, $(2): what is wrong
define compact_data_fault
	@$(COMPACT_COPY_SCRIPT) bad-copy $(addprefix --lib ,$(PROOF_LIBS)) --record $(COMPACT_RECORD) --action $(1) \
	  --record-out $(COMPACT_BAD_DIR)/$(1).tsv --source-pin D -o $(COMPACT_BAD_DIR)/$(1).v $(COMPACT_CANDIDATE)
	@$(call expect_failure,prove-compact-bad,\
	  $(MAKE) --no-print-directory prove-compact-netlist COMPACT_CANDIDATE=$(COMPACT_BAD_DIR)/$(1).v \
	    COMPACT_RECORD=$(COMPACT_BAD_DIR)/$(1).tsv COMPACT_PAIRS_DIR=$(COMPACT_BAD_DIR)/$(1)_pairs \
	    COMPACT_PROOF_DIR=$(COMPACT_PROOF_DIR)_bad_$(1),\
	  $(COMPACT_BAD_DIR)/$(1).log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@register=$$(cat $(COMPACT_BAD_DIR)/$(1).v.expect); \
	jq -e --arg point "$$register:data" '$(GATE_FAULT)' $(COMPACT_PROOF_DIR)_bad_$(1)/report.json > /dev/null \
	  || { echo "prove-compact-bad: FAIL the checker did not find the difference at $$register"; exit 1; }; \
	echo "prove-compact-bad: $(2) failed the proof at $$register"
endef
