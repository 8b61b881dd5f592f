r35 Revision 1.2 laid out anew, and every later build from its source
======================================================================

Five faults were found in revision 1.2 and in every build made from its
source. The clk side of the register handshake sat in the main reset, so a
write performed just before a main reset was performed again after it, and a
read in flight returned zero with its acknowledge. The slicer grid spanned
the whole input, so a 64-QAM corner turned by 45 degrees saturated the input
(3% of headroom). The register file took the canceller's mark only with BIST
inactive, so a set was not attached to the framed slot at the edge before
BIST started, nor with the canceller off during BIST. Mode func held
``bist_en`` by case analysis, and CI ran the early check and the placed
proof on two builds only.

Fix. ``rev12/rtl.patch`` puts the handshake on a clk copy of the register
reset and holds accesses from the fall of ``rst_n`` to edge j+4, moves the
grid to spacing 2^(10-k) with a clamp (the phase error, phasor and LMS step
scaled by four, the threshold resets halved), and takes the mark with no
BIST term. ``rev12/model.patch`` carries the same into the model and adds
scenarios to the runs ``resets``, ``qam_window`` and ``staged``
(``tests/cases/rev12``; the grade, t3 and a512 sets regenerated). Each
build's sign-off plants eight faults that undo one part each; all fail the
bench. On the un-mended RTL, with one mend undone at a time, ``resets``
failed at the table write and the ID reads, ``staged`` at the attach, and
all twelve runs with the 1.2 slicer. The constraints time ``bist_en`` in
func, and bound the register reset into clk with no hold relation. CI runs
bench, placement, fanout, placed proof and early check for all six builds.

Layout. The first layouts showed: the long-reach buffer's early clock tapped
a reg_clk tree (read setup -4.54 ns; the tap search now takes the clk tree
alone); the main reset chained 60 buffers deep in 1.2 (shift recovery
-0.427 ns; a hook cuts chains back to 30); the rotator's sign bit drove 23
loads and the QAM order 22 (symbol copies now 12 bits, a QAM copy per
slicer); the grade routed at 70.7% (its own bound of 72%); the grade missed
shift hold by 9.6 ps from ``reg_rst_n`` to the read gate (now a bounded
crossing); and timing repair after the tree left a reset buffer with nine
loads in t3 (the clock tree stage now repairs limits after timing).

Sign-off on the final layouts, ``--record``::

    SIGNOFF PASS xpic_cru-rev12: 31 passed        rev12-checks: PASS
    SIGNOFF PASS xpic_cru_150: 31 passed          grade-checks: PASS
    SIGNOFF PASS xpic_cru_compact: 31 passed      compact-checks: PASS
    SIGNOFF PASS xpic_cru_a512: 31 passed         a512-checks: PASS
    SIGNOFF FAIL xpic_cru_t3: 29 passed; failed: routing
    t3-checks: FAIL t3-checks-layout check-t3-names check-t3-names-bad t3-leakage

=======================  ==========  =========  ==========
Build                    Setup (ns)  Hold (ns)  Power (mW)
=======================  ==========  =========  ==========
1.2 (rev12)              +0.752      +0.081     68.46
grade (6.667 ns)         +0.398      +0.101     76.61
compact                  +0.545      +0.078     89.53
long-reach               +0.660      +0.106     93.48
three-tap                +0.865      +0.080     79.55
=======================  ==========  =========  ==========

Not done. The low-power build's final layout was not signed off; its
earlier layout of this run failed slack (-0.155 ns at a capture gate) and
its power goal (87.65 mW). The three-tap derivative's routing failure and
its failing checks were not investigated. No release run from a clean clone
was made; the sums in ``*/release`` are those of these layouts.
