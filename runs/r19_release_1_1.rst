r19 Release 1.1
================

Release 1.1 is the revision 1.1 ECO of run r18, built and signed off from a
clean clone. The repository was cloned at commit ``4e4f719`` into a new
folder, with ``build`` a link to an empty folder under ``/var/cache`` and an
empty ``HOME``, and ``make signoff`` ran there. It rebuilt 1.0 from
synthesis to GDS and its views, ran the 1.0 sign-off and ``make checks``,
built the ECO on that layout with its views, and ran the ECO's sign-off and
``make eco-checks``, in 52 minutes beside a CI run. Every step passed::

    SIGNOFF PASS xpic_cru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    checks: PASS
    PASS  frozen       7 of 7 items passed, 384 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 50 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru-eco: 32 passed; not applicable: lock, levels
    checks: PASS

The lock check has nothing to compare in a clone outside the project's
folder, and passes in the project's own checkout (runs r18 and this day's
1.0 rebuild). The rebuilt 1.0 DEF and netlist matched the sums in
``eco/baseline``, both final DEFs equal those of run r18 byte for byte, and
the ECO's abstract equals the committed baseline. Every figure of both
sign-offs equals that of run r18 and of this day's 1.0 rebuild, except the
bench's simulation time.

A first release run, from a clean clone of commit ``44848d8``, passed every
step and both release bars in the same way. It was repeated because the
committed 1.0 abstract in ``eco/baseline`` still carried the layout tool's
own header line; ``scripts/abstract_lef.py`` now leaves it out, and the
repeat also carries the reset bench in CI.

The release bars
----------------

``signoff run signoff/xpic_cru.toml --release`` and ``signoff run
signoff/xpic_cru_eco.toml --release`` ran side by side on the same build,
with six jobs each, in 25 and 31 minutes::

    PASS  rtl          7 of 7 items passed, 1477 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  rtl          7 of 7 items passed, 1782 s
    PASS  faults       5 of 5 items passed, 82 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru-eco: 32 passed; not applicable: lock, levels

CI
--

``.ci/run`` (``make ci``) on another clean clone of ``4e4f719``, with an
empty ``HOME``, passed in 319 seconds: the 1.0 bench, mutants and coverage,
the model's self-test, the revision 1.1 model's self-test and bench on the
patched copy, the four-state reset bench and its bad copies on both,
synthesis to placement, the floorplan and scan check, the proof of the
placed netlist and the early constraint check.

Worst paths of revision 1.1
---------------------------

The lines are taken from the ECO sign-off's reports in
``build/signoff/xpic_cru-eco/timing``.

Setup in mode ``func`` at the slow corner (``func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: u_carrier.u_mem.u_macro
    Endpoint: u_carrier.table_rq[1]$_DFF_PN0_
                        0.0840    0.0173    1.4315 ^ u_carrier.u_mem.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
         1   25.7478    0.0943    5.4801    6.9116 ^ u_carrier.u_mem.u_macro/A_DOUT[1] (RM_IHPSG13_1P_256x32_c2_bm_bist)
         4  162.4624    0.5214    0.4700    7.3816 ^ rebuffer6439/X (sg13g2_buf_2)
                        0.5292    0.0537    7.4353 ^ u_carrier.table_rq[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            8.2586   data required time
                                            0.8233   slack (MET)

The table's read register and its three copies stand away from the table's
pin edge, so the 5.48 ns read drives four loads through a repair buffer, as
in 1.0 (run r17), where this path had +0.8235 ns. The worst path of 1.0,
into ``u_align.align_b_rq[8]`` (+0.8210 ns), now has at least +0.8233 ns;
the ECO touched neither path, but rerouted some of their neighbours.

Setup and recovery in mode ``shift`` at the slow corner
(``shift/slow_1p08V_125C/setup.rpt``)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_canc.g_tap[0].u_tap.mu_c[9]$_DFF_PN0_
                                 10.0000   11.4957 ^ input external delay
         3   15.2374    0.0744    0.2142   12.4710 ^ _1207_/X (sg13g2_mux2_2)
                        0.2952    0.0045   15.7436 ^ u_canc.g_tap[0].u_tap.mu_c[9]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                 17.5000   17.5000   max_delay
                                 -0.3031   17.1969   library recovery time
                                            1.4533   slack (MET)

As in 1.0, the reset takes its pin's budget in test mode and then the
synchronizer's bypass and its buffer tree to the canceller's first tap. The
flag's own reset pin hangs on a reset buffer near it and is not on this
path.

Hold in mode ``func`` at the fast corner (``func/fast_1p32V_m40C/hold.rpt``),
the same path in mode ``shift``::

    Startpoint: u_bist.mem_din[12]$_DFF_P_
    Endpoint: u_align.u_mem.u_macro (rising edge-triggered flip-flop clocked by clk)
                        0.0356    0.0014    0.5899 ^ u_bist.mem_din[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   12.8531    0.0459    0.1431    0.7330 ^ u_bist.mem_din[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         2   31.3413    0.0519    0.1215    1.0346 ^ rebuffer1037/X (sg13g2_buf_2)
                        0.0701    0.0043    1.0389 ^ u_align.u_mem.u_macro/B_BIST_DIN[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0442    0.0005    0.6079 ^ u_align.u_mem.u_macro/B_BIST_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.3490    0.9830   library hold time
                                            0.0559   slack (MET)

The memory's hold of 0.349 ns on its BIST data inputs rests on the two
inverters and the buffer that carry the word to it, as in 1.0. The ECO left
this path as it was, and its slack rose by 0.5 ps.

Open
----

As in run r18: the read registers of alignment port B and the table stand
away from their pins (+0.823 ns), the flag's clock wire runs 253 um from its
leaf (worst clock slew 82 ps against 58 ps), and the flag's lines hold no
drawn mutant, so five planted faults stand for them. The kit's extra DRC
rules, fill and density were not run, as in 1.0.
