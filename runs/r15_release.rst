r15 Release 1.0
===============

The release run started from a clean clone of commit ``2720484``, with
``build`` a link to an empty folder and an empty ``HOME``. ``make signoff``
rebuilt the block from synthesis to GDS and the views, ran the whole
sign-off and then ``make checks`` on the final layout, in 22 minutes.
``signoff run signoff/xpic_cru.toml --release`` then judged the same build
against the release bars, in 16 minutes. The tag ``v1.0`` adds only this
record and the README's account of it to that commit.

``make signoff``::

    PASS  slack        39 of 39 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 794 s
            note: survivor 5 (all): rtl/cru_cmul.sv:177: bit 0 of a constant inverted in 'x < 0', ...
            note: survivor 25 (all): rtl/cru_canceller.sv:185: u_canc.enable7 is never reset
            note: survivor 97 (control): rtl/cru_phase_est.sv:376: u_est.count is never reset
    PASS  drc          3 of 3 items passed, 932 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-fanout: PASS 4519 registers, the most loaded drives 19 (u_carrier.dec_i13_c[1][11]$_DFF_P_)
    check-stages: PASS 17 stages use at least 45% of the period, the least 47.7% (slicer and error, n+13), ...
    checks: PASS

``signoff run signoff/xpic_cru.toml --release``::

    PASS  drc          3 of 3 items passed, 813 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs give the figures of the record run r13 to the last digit (setup
+0.821 ns, hold +0.055 ns, power 69.1 mW, 46,810 cells at synthesis), and the
final DEF is the same file, byte for byte, as that of r13. The mutant count
is 28 of 30, 19 of 20 in control logic, with the test of run r12. The
README's table was compared line by line with both runs, and no figure
differed.

Stage report
------------

``build/views/xpic_cru_stages.rpt`` of the release build, with the sign-off
extraction of each corner and propagated clocks::

    Latency, counted over the capture edges of the stages and sections below
      phase loop         8 cycles, from the register at n+9 to the capture at n+17, 0 edges without a stage
      tap update        12 cycles, from the register at n+6 to the capture at n+18, 0 edges without a stage
      input to output  160 cycles, from the input capture at n to the output at n+160, 0 edges without a section

    Loop  Edge  Stage                         Delay  Share   Setup    Hold    Delay  Share   Setup    Hold
    both  n+10  table read                    6.021  80.3%   0.783   5.127    2.195  29.3%   4.927   1.841
    both  n+13  slicer and error              3.579  47.7%   3.182   0.619    1.398  18.6%   5.699   0.186
    phase n+14  phase product, products       6.109  81.5%   0.779   0.655    2.563  34.2%   4.560   0.235
    phase n+17  NCO and table address         6.706  89.4%   0.937   0.669    2.801  37.3%   4.569   0.242
    tap   n+16  LMS product, products         5.889  78.5%   0.947   0.534    2.449  32.7%   4.666   0.174

    Edges       Section                       Delay  Share   Setup    Hold    Delay  Share   Setup    Hold
    n           input capture                 4.890  65.2%   1.877   0.344    4.362  58.2%   2.700   0.096
    n+1-n+6     alignment and main delay      6.028  80.4%   0.800   0.186    2.162  28.8%   4.946   0.058
    n+10-n+15   carrier loop                  6.109  81.5%   0.779   0.441    2.563  34.2%   4.560   0.146
    n+13-n+149  symbol delay and window       6.028  80.4%   0.837   0.203    2.443  32.6%   4.677   0.060
    n+160       output                        5.821  77.6%   0.999   0.328    3.836  51.1%   3.458   0.089

The first group of columns is the slow corner, the second the fast one. The
least share in the loops is the slicer stage at 47.7%, against the 45% that
the specification asks; the NCO stage, which holds the table address, uses
the most at 89.4%.

Not run: the kit's extra DRC rules (left out by a release above 10,000
cells), metal fill and density, and any chip-level check of the views.

Worst paths
-----------

The paths below come from a rebuild of the flow of commit ``c97755e`` on
2026-12-20, from a clean state. ``make signoff`` gave SIGNOFF PASS with its
record check within 2% of ``runs/signoff.csv``, and ``make checks`` passed.
The other figures in this record are those of the original release run. The
lines are taken from the sign-off's reports in
``build/signoff/xpic_cru/timing``.

Setup in mode ``func`` at the slow corner (``func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: u_align.u_mem.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_align.align_b_rq[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                       0.1098    0.0006    1.4657 ^ u_align.u_mem.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
        1   17.8006    0.0845    5.6057    7.0715 ^ u_align.u_mem.u_macro/B_DOUT[8] (RM_IHPSG13_2P_256x32_c2_bm_bist)
        1   66.1001    0.4232    0.3992    7.4707 ^ rebuffer1286/X (sg13g2_buf_1)
                       0.4239    0.0146    7.4853 ^ u_align.align_b_rq[8]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                           8.3063   data required time
                                           0.8210   slack (MET)

The read register stands 251 um from the alignment buffer's pin edge, on the
way to the canceller products that it feeds, so the 5.61 ns read is followed
by a drive-1 repair buffer and a long wire (run r17).

Setup and recovery in mode ``shift`` at the slow corner
(``shift/slow_1p08V_125C/setup.rpt``)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_canc.g_tap[0].u_tap.mu_c[9]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
                                10.0000   11.4959 ^ input external delay
        3   15.2373    0.0744    0.2142   12.4712 ^ _1207_/X (sg13g2_mux2_2)
        7   45.5396    0.2951    0.3570   15.7375 ^ rebuffer3690/X (sg13g2_buf_1)
                       0.2952    0.0045   15.7420 ^ u_canc.g_tap[0].u_tap.mu_c[9]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                17.5000   17.5000   max_delay
                                -0.3031   17.1969   library recovery time
                                           1.4549   slack (MET)

In test mode the reset takes its pin's 10 ns budget, counted from the mean
clock arrival, and then 4.2 ns through the synchronizer's bypass multiplexer
and 17 buffers to the step-size registers of the canceller's first tap,
which leaves 1.45 ns of the 17.5 ns bound. The worst check on a data pin in
this mode is +2.030 ns, from ``u_regif.hold_addr[3]`` to
``u_canc.g_tap[1].u_tap.coef_im_c[1][15]`` under the bound of the held
request words.

Hold in mode ``func`` at the fast corner (``func/fast_1p32V_m40C/hold.rpt``),
the same path in mode ``shift``::

    Startpoint: u_bist.mem_din[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_align.u_mem.u_macro (rising edge-triggered flip-flop clocked by clk)
                       0.0356    0.0014    0.5898 ^ u_bist.mem_din[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   12.8531    0.0459    0.1431    0.7329 ^ u_bist.mem_din[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2   31.3413    0.0519    0.1215    1.0343 ^ rebuffer1037/X (sg13g2_buf_2)
                       0.0701    0.0043    1.0387 ^ u_align.u_mem.u_macro/B_BIST_DIN[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                       0.0442    0.0005    0.6081 ^ u_align.u_mem.u_macro/B_BIST_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                 0.3490    0.9832   library hold time
                                           0.0554   slack (MET)

The memory wants 0.349 ns of hold on its BIST data inputs at the fast corner,
more than the BIST register's clock-to-output, so the path rests on the
0.31 ns of the two inverters and the buffer that carry the word to the
memories. The flow repairs hold to 0.1 ns of slack on its estimated wires,
and the sign-off extraction leaves this path at 0.055 ns.
