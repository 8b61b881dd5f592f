# Three-tap derivative at 133 MHz: revision 1.2 with TAPS at 3 in its own outline, with gatesyn and laypnr

T3_DESIGN := t3/design.json
T3_PERIOD := 7.5
T3_CONFIG := signoff/xpic_cru_t3.toml
T3_LIMITS := signoff/xpic_cru_t3.limits.toml
# Settings of a trial read last, none by default; give a trial its own T3_DIR
T3_EXTRA_SETTINGS ?=
T3_SETTINGS := flow/eco_settings.tcl flow/spares.tcl flow/read_registers.tcl flow/grade_settings.tcl \
  flow/t3_settings.tcl flow/t3_arrangement_$(T3_ARRANGEMENT).tcl $(T3_EXTRA_SETTINGS)
T3_HOOKS := flow/tap_regions.tcl flow/tap_regions_clear.tcl flow/data_slew.tcl flow/clock_delays.tcl
T3_BASELINE := t3/baseline/xpic_cru.lef
T3_OWN_OUTLINE := 1
# Modules that synthesis keeps whole for each arrangement of the taps: by
# default each tap's update, so that placement can set the taps apart. The
# earlier arrangements flatten the taps, or keep the complex multipliers
# whole beside them.
T3_KEEP_flat :=
T3_KEEP_bands_products := cru_tap_t3 cru_cmul_t3
T3_SYNTH_KEEP := $(if $(filter undefined,$(origin T3_KEEP_$(T3_ARRANGEMENT))),cru_tap_t3,$(T3_KEEP_$(T3_ARRANGEMENT)))
T3_MORE_CHECKS := check-t3-pins check-t3-pins-bad check-t3-feed-points check-t3-feed-points-bad \
  check-t3-names check-t3-names-bad \
  prove-t3 prove-t3-bad prove-t3-taps2 t3-leakage t3-leakage-bad

$(eval $(call layout_variant,t3,T3,the derivative))

# The reset check's bad copies with the derivative's file names
$(eval $(call reset_x_patches,t3,T3,_t3))

# Feed points, pin order, hand-off views, sign-off and release sums of the
# derivative in its own outline
$(eval $(call own_outline,t3,T3,the derivative,xpic_cru_t3,t3/release))

-include tools/t3_proof.mk
-include tools/t3_names.mk
-include tools/t3_leakage.mk
