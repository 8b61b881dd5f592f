# Speed grade 150 MHz: revision 1.2 laid out anew with gatesyn and laypnr

GRADE_DESIGN := grade/design.json
GRADE_PERIOD := 6.667
GRADE_CONFIG := signoff/xpic_cru_150.toml
GRADE_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/grade_period_settings.tcl
GRADE_BASELINE := grade/baseline/xpic_cru.lef
GRADE_MORE_CHECKS := prove-grade prove-grade-bad check-cases check-cases-bad

# At 6.667 ns synthesis built the back rotation's products in radix 4, whose
# phasor copies then read 27 to 30 loads, over the fanout limit of 20. With
# the 1.2 netlist, which grade-synth makes at the 1.2 period, the layout
# meets 6.667 ns with at most 20 loads.
$(eval $(call layout_variant,grade,GRADE,the grade))

-include tools/grade_proof.mk
