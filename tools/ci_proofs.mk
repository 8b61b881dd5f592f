# Placed netlists of the builds against their RTL, with eqcheck

# Libraries of the standard cells and of a list of memories
# $(1): memories, the default list if empty
proof_libraries = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(or $(1),$(EQCHECK_MEMORIES)),$(KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

# Run the placed proof on one netlist of a build, against the build's RTL
# $(1): variable prefix, $(2): netlist, $(3): proof folder
placed_against_rtl = $(MAKE) --no-print-directory eqcheck-placed DESIGN_JSON=$($(1)_DESIGN) SYNTH_DIR=$($(1)_DIR)/synth \
  EQCHECK_PLACED_NETLIST=$(2) EQCHECK_PLACED_DIR=$(3) EQCHECK_PLACED_DEPS= \
  $(if $($(1)_SYNTH_MEMORIES),EQCHECK_MEMORIES='$($(1)_SYNTH_MEMORIES)')

# Prove a build's placed netlist, scan stitched, against its RTL
# The build's synthesis and placement are taken as they are, never made here.
# $(1): target prefix, $(2): variable prefix
define placed_proof
.PHONY: prove-$(1)-placed
prove-$(1)-placed:
	@$$(call placed_against_rtl,$(2),$$($(2)_DIR)/place/xpic_cru_placed.v,$$(EQCHECK_DIR)/$(1)_placed)
	@echo "prove-$(1)-placed: PASS the placed netlist equals the RTL"
endef

# Run the compact build's proof on a build's placed netlist against its synthesis
# $(1): target prefix, $(2): variable prefix, $(3): target of the proof
placed_against_synthesis = $(MAKE) --no-print-directory $(3) COMPACT_PROOF_STAGE=placed \
  COMPACT_CANDIDATE=$($(2)_DIR)/place/xpic_cru_placed.v COMPACT_RECORD=$($(2)_DIR)/place/xpic_cru_copies.tsv \
  COMPACT_COPY_SCRIPT="python3 scripts/t3_copies.py --title '$(1) placed copies'" \
  REV12_SYNTH_NETLIST=$($(2)_SYNTH_NETLIST) PROOF_TOP=$$(jq -r .top $($(2)_DESIGN)) \
  PROOF_LIBS='$(call proof_libraries,$($(2)_SYNTH_MEMORIES))' COMPACT_PROOF_DEPS= \
  COMPACT_PAIRS_DIR=$($(2)_DIR)/placed_proof COMPACT_BAD_DIR=$($(2)_DIR)/placed_proof_bad \
  COMPACT_PROOF_DIR=$(EQCHECK_DIR)/$(1)_placed COMPACT_REFERENCE="the build's synthesis" \
  COMPACT_PROOF_NAMING="--title '$(1) placed proof' --side 'the build'"

# Prove a build with register copies in two steps
# The clones and merged registers of the layout are not in the synthesis that
# guides the search, which then finds no relation between the registers, so
# the proof against the RTL ends undecided. The build's synthesis is proved
# against its RTL instead, and the placed netlist against that synthesis by
# the compact build's proof, which pairs every clone and merged register of
# the copies stage with its original and every other register by name.
# The bad inputs of that proof are the compact build's, made from the placed
# netlist: a record line naming an absent register, a clone that loads
# another bit and a merged register with a bad partner.
# $(1): target prefix, $(2): variable prefix
define copies_placed_proof
.PHONY: prove-$(1)-placed prove-$(1)-placed-bad
prove-$(1)-placed:
	@$$(call placed_against_rtl,$(2),$$($(2)_SYNTH_NETLIST),$$(EQCHECK_DIR)/$(1)_synth)
	@echo "prove-$(1)-placed: the synthesis equals the RTL"
	@$$(call placed_against_synthesis,$(1),$(2),prove-compact)
	@echo "prove-$(1)-placed: PASS the placed netlist equals the synthesis, which equals the RTL"

prove-$(1)-placed-bad:
	@$$(call placed_against_synthesis,$(1),$(2),prove-compact-bad)
endef

$(eval $(call placed_proof,rev12,REV12))
$(eval $(call placed_proof,grade,GRADE))
$(eval $(call placed_proof,lp,LP))
$(eval $(call placed_proof,t3,T3))
$(eval $(call copies_placed_proof,compact,COMPACT))
$(eval $(call copies_placed_proof,a512,A512))

# See the placed proof fail on a copy of the placed netlist of revision 1.2
# with one AND gate of a data path turned into an OR gate
PLACED_BAD_DIR ?= $(REV12_DIR)/placed_proof_bad
.PHONY: prove-placed-bad
prove-placed-bad:
	@test -f tools/checks.mk || { echo "prove-placed-bad: FAIL tools/checks.mk is missing"; exit 1; }
	@rm -rf $(PLACED_BAD_DIR)
	@mkdir -p $(PLACED_BAD_DIR)
	@$(PROOF_SCRIPT) bad-gate --title 'prove-placed-bad' --side 'the placed netlist' \
	  $(addprefix --lib ,$(call proof_libraries)) $(REV12_DIR)/place/xpic_cru_placed.v -o $(PLACED_BAD_DIR)/xpic_cru_placed.v
	@$(call expect_failure,prove-placed-bad,\
	  $(call placed_against_rtl,REV12,$(PLACED_BAD_DIR)/xpic_cru_placed.v,$(EQCHECK_DIR)/rev12_placed_bad),\
	  $(PLACED_BAD_DIR)/check.log,Verdict: NOT-EQUIVALENT \(exit 1\))
	@jq -e '.verdict == "NOT-EQUIVALENT" and .exit_code == 1 and .comparison.differences_found > 0' \
	  $(EQCHECK_DIR)/rev12_placed_bad/report.json > /dev/null \
	  || { echo "prove-placed-bad: FAIL the report shows no difference"; exit 1; }
	@jq -r '"prove-placed-bad: the changed gate failed the proof, first at \(.comparison.differences[0].golden)"' \
	  $(EQCHECK_DIR)/rev12_placed_bad/report.json
	@echo "prove-placed-bad: PASS"
