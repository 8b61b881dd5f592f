# Low-power build at 133 MHz: revision 1.2 laid out anew for power with gatesyn and laypnr

LP_DESIGN := lowpower/design.json
LP_PERIOD := 7.5
LP_CONFIG := signoff/xpic_cru_lp.toml
LP_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/lp_settings.tcl
LP_BASELINE := lowpower/baseline/xpic_cru.lef
LP_MORE_CHECKS := prove-lp prove-lp-bad

$(eval $(call layout_variant,lp,LP,the low-power build))

-include tools/lp_proof.mk
