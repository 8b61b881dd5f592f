# Synthesis and equivalence with gatesyn and eqcheck

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/xpic_cru.v
# The top module comes from the design file; a derivative's netlist keeps the file name
SYNTH_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
PLACED_NETLIST ?= build/place/xpic_cru_placed.v
# Modules kept whole besides the units, where a build names them
SYNTH_KEEP ?=
# Suffix of the units' module names, taken from the top's name unless a build
# defines it (empty where the modules keep 1.2's names)
SYNTH_UNIT_SUFFIX_SETTING = $(if $(filter undefined,$(origin SYNTH_UNIT_SUFFIX)),,suffix=$(SYNTH_UNIT_SUFFIX))
# Memories whose timing synthesis reads, where a build names them
SYNTH_MEMORIES ?=

# eqcheck refuses paths through the build link, so its runs use the real folder
EQCHECK_DIR = $(shell readlink -f build)/eqcheck

# Reference options, with TAPS only where make is given one
REF_OPTIONS = --top $(SYNTH_TOP) $(if $(TAPS),-G TAPS=$(TAPS)) \
  --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  --lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth eqcheck eqcheck-placed

synth: $(SYNTH_NETLIST)

# Synthesize at the slow corner
# The stamp of the inputs' contents decides, as for the layout stages.
$(SYNTH_DIR)/synth.stamp: tools/synth.tcl constraints/xpic_cru.sdc $(DESIGN_JSON) $(RTL_FILES)
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_TOP) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl out=$(SYNTH_DIR) \
	  sdc=constraints/xpic_cru.sdc taps=$(TAPS) top=$(SYNTH_TOP) $(if $(SYNTH_KEEP),"keep=$(SYNTH_KEEP)") $(SYNTH_UNIT_SUFFIX_SETTING) \
	  $(if $(SYNTH_MEMORIES),"memories=$(SYNTH_MEMORIES)") $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Prove the synthesized netlist equal to the RTL
eqcheck: $(SYNTH_NETLIST)
	@echo "equivalence: $(SYNTH_NETLIST) against the RTL"
	@rm -rf $(EQCHECK_DIR)/synth
	@mkdir -p $(EQCHECK_DIR)/synth/in
	gatesyn ref $(REF_OPTIONS) -o $(EQCHECK_DIR)/synth/in/reference.v \
	  --findings $(EQCHECK_DIR)/synth/reference.findings $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/xpic_cru.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/in/stages
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@NETLIST@|xpic_cru.v|' -e "s|'xpic_cru'|'$(SYNTH_TOP)'|" tools/eqcheck.yaml > $(EQCHECK_DIR)/synth/job.yaml
	cd $(EQCHECK_DIR)/synth && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck.out; echo "equivalence failed: $(EQCHECK_DIR)/synth"; exit 1; }
	@grep "Verdict" $(EQCHECK_DIR)/synth/eqcheck.out

# Prove the placed netlist equal to the RTL in functional mode
# Scan outputs exist in the RTL only as a tied stub, so they are taken off both
# designs, and scan_en is held low. A build gives its own folder and
# memories, and empties EQCHECK_PLACED_DEPS to take its netlists as they are.
# The time-out lies beyond the job's own budget, so that the checker ends
# first and writes its report.
EQCHECK_PLACED_DIR ?= $(EQCHECK_DIR)/placed
EQCHECK_PLACED_NETLIST ?= $(PLACED_NETLIST)
EQCHECK_PLACED_DEPS ?= $(PLACED_NETLIST) $(SYNTH_NETLIST)
EQCHECK_MEMORIES ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EQCHECK_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(EQCHECK_MEMORIES),$(KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
eqcheck-placed: $(EQCHECK_PLACED_DEPS)
	@test -f $(EQCHECK_PLACED_NETLIST) || { echo "equivalence: FAIL $(EQCHECK_PLACED_NETLIST) is missing"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence: FAIL $(SYNTH_DIR)/stages is missing"; exit 1; }
	@echo "equivalence: $(EQCHECK_PLACED_NETLIST) against the RTL in $(EQCHECK_PLACED_DIR)"
	@rm -rf $(EQCHECK_PLACED_DIR)
	@mkdir -p $(EQCHECK_PLACED_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(if $(TAPS),-G TAPS=$(TAPS)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out -o $(EQCHECK_PLACED_DIR)/in/reference.v \
	  --findings $(EQCHECK_PLACED_DIR)/reference.findings $(RTL_FILES)
	python3 tools/drop_ports.py scan_out $(EQCHECK_PLACED_NETLIST) $(EQCHECK_PLACED_DIR)/in/xpic_cru_placed.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_PLACED_DIR)/in/stages
	@libs=""; for lib in $(EQCHECK_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	sed -e "s|^liberty_files:.*|liberty_files: [$$libs]|" -e 's|@NETLIST@|xpic_cru_placed.v|' \
	  -e "s|'xpic_cru'|'$(SYNTH_TOP)'|" tools/eqcheck.yaml > $(EQCHECK_PLACED_DIR)/job.yaml
	echo "constants: {scan_en: 0}" >> $(EQCHECK_PLACED_DIR)/job.yaml
	@start=$$(date +%s); \
	cd $(EQCHECK_PLACED_DIR) && timeout 4200 eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo "equivalence: the checker took $$(( $$(date +%s) - start )) s and exited $$status"; \
	if [ $$status -ne 0 ]; then \
	  tail -n 20 eqcheck.out; echo "equivalence: FAIL no proof ($$status), see $(EQCHECK_PLACED_DIR)"; exit 1; \
	fi
	@cd $(EQCHECK_PLACED_DIR) && test "$$(grep -c 'Verdict:' eqcheck.out)" -eq 1 \
	  && grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out \
	  || { echo "equivalence: FAIL eqcheck.out holds no single verdict of equivalence"; exit 1; }
	@grep "Verdict" $(EQCHECK_PLACED_DIR)/eqcheck.out

# Tool-neutral names for the equivalence proofs
.PHONY: prove prove-placed
prove: eqcheck
prove-placed: eqcheck-placed
