# Revision 1.2 laid out anew at 133 MHz in the 1.0 outline, with gatesyn and laypnr

REV12_DESIGN := rev12/design.json
REV12_PERIOD := 7.5
REV12_CONFIG := signoff/xpic_cru_rev12.toml
REV12_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/rev12_settings.tcl
REV12_HOOKS := flow/reset_chain.tcl
REV12_BASELINE := rev12/baseline/xpic_cru.lef
REV12_MORE_CHECKS := check-cases check-cases-bad

$(eval $(call layout_variant,rev12,REV12,revision 1.2))
