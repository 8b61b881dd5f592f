# Low-power build at 133 MHz: revision 1.2 laid out anew for power with gatesyn and laypnr

LP_DESIGN := lowpower/design.json
LP_PERIOD := 7.5
LP_CONFIG := signoff/xpic_cru_lp.toml
LP_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/lp_settings.tcl
LP_BASELINE := lowpower/baseline/xpic_cru.lef
LP_MORE_CHECKS := prove-lp prove-lp-bad
# The window count moved behind a clock gate, so the bad copy that takes
# its reset out is the build's own
LP_RESET_X_PATCHES := lowpower/checks

$(eval $(call layout_variant,lp,LP,the low-power build))

-include tools/lp_proof.mk

# Power of a stage of the build over the workload window, before routing
# LP_STAGE names the stage's folder and database: place/xpic_cru_placed,
# cts/xpic_cru_cts or route/xpic_cru_grouted.
LP_STAGE ?= cts/xpic_cru_cts
.PHONY: lp-estimate
lp-estimate: lp-src
	@$(MAKE) --no-print-directory power-estimate ESTIMATE_DB=$(LP_DIR)/$(LP_STAGE).odb \
	  ESTIMATE_OUT=$(LP_DIR)/estimate/$(notdir $(LP_STAGE)) ESTIMATE_BENCH=$(LP_SRC)/tb/xpic_cru_tb.sv
