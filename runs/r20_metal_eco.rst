r20 Revision 1.2 in metal only on the routed 1.1 layout
=======================================================

``make metal`` rebuilt the 1.1 layout with the unchanged 1.0 flow and the 1.1
ECO, found its final DEF and netlist equal to the sums in
``eco/metal/baseline/xpic_cru.sha256`` (those of the layout of runs r18 and
r19), applied the patches of ``eco/`` and ``eco/metal/`` to a copy,
synthesized it with the 1.0 synthesis script, and mapped the change onto
the 1.1 spares. ``signoff run signoff/xpic_cru_metal.toml --record`` then gave
SIGNOFF PASS (32 checks), and ``make metal-checks`` passed, at commit
``d2d1b27`` (the record of the figures is commit ``31af301``). The patch took
33 s, routing, splice and check half a minute, and the frozen check right
after routing two minutes.

The patch
---------

``scripts/metal_patch.py`` simulates the 1.1 netlist and the 1.2 synthesis
from the same random words and finds exactly the registers that
``tools/metal.mk`` names::

    metal patch: registers added: u_est.lock_mark
    metal patch: registers whose next state differs: u_regs.lock_lost u_regs.rd_hold[8]
    metal patch: u_est.lock_mark: 1 gates of the new netlist become and or on spares
    metal patch: u_regs.lock_lost: eco_2/B takes a_and_not_b of net2099 and u_est.lock_mark
    metal patch: u_regs.rd_hold[8]: eco_15/A takes a_and_not_b of eco_16_y and u_regs._0144_
    metal patch: 5 spares used, 0 gates tied off, 21 pins joined, 5 new nets

For each changed register the script tries every pin of the gates that feed
only it and keeps the cheapest replacement, here one spare MUX2 with a tied
input each: the 1.1 fall strobe now passes the mark's inverse, and one term of
read bit 8 is gated by an address decode. The mark's own next state is an
AND2 and an OR2. No 1.1 gate lost its loads. A first version counted each
net's driver among its loads, so it saw only four leaves with room where 18
have one.

Clock leaf and chain
--------------------

A first choice took the spare nearest to any ``clk`` leaf with room:
``spare_3_1_flop`` on ``clknet_leaf_79_clk`` (11 um), appended to chain 0
at the nearest chain end. Sign-off passed, but the clock skew rose from
0.117186 to 0.117822 ns and the worst setup from +0.823 to +0.814 ns::

    u_canc.line_i_c[2][1][12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   slew 1.3315   delay 1.2767
    ...
    u_canc.g_prod[1].u_cmul.prod_ri[27]$_DFF_P_/D              slack 0.8141

The leaf's sinks arrive at 1.468 ns at the slow corner, among the latest of
the tree (1.474 ns the latest), so the new sink widened the spread. Chain 0
ends on a canceller register whose net also feeds four datapath gates; routed
again with a 1.1 mm branch to the spare, it carried 212 fF. Every chain end
lies by the scan outputs on the north edge, so any append costs two long
wires, and the fix is to choose where they hurt least.

``flow/clock_leaves.tcl`` now times the mean arrival at every leaf of the
1.1 layout with extracted wires. The leaf must lie within 20 ps of the lock
detector's ``u_est.lock_state`` (1.401 ns). Three of the 18 leaves with room
do, and of their nearest spares the one closest to the lock detector is
taken. The chain end is the net below Metal5 with the fewest other loads::

    metal patch: 381 leaves of clk reach it through buffers alone, most at depth 8; 18 have room, 3 of them at that depth with an arrival within 20 ps of u_est.lock_state$_DFFE_PN0P_'s 1.401 ns
    metal patch: spare_1_3_flop on clknet_leaf_130_clk (arrival 1.412 ns): 90 um from the leaf's driver, 623 um from u_est.lock_state$_DFFE_PN0P_
    metal patch: appended spare_1_3_flop to chain 1 (690 -> 691); scan_out_gate_1/A rewired from _0291_ to u_est.lock_mark

Chain 1 ends on ``u_bist.mem_din[1]``, whose net feeds one memory pin.

Routing
-------

The first scratch session kept each tapped net as it was and routed a branch
from its driver's pin, with the old wiring held as special wiring. The
router found no access point on ``rebuffer4384/Y`` (DRT-0073), because the
held via covered the small pin. The branch now starts from a wire of its own
net below Metal5 that reaches the driver through lower metal, made a pin of
the net for that session. With the old loads left off the net, their pins
under the held vias gave 76 violations between the held copies and the pins;
with the driver and old loads moved onto the held copy, only the six
overlaps of each tap with its own held wire and one spacing of the same net
remained, which are one net once spliced. The spliced layout then had none::

    metal: 13 nets to route whole, 6 to get a branch
    metal: 52819 nets held as special wiring, 778963 shapes
    splice: clknet_leaf_130_clk gets a branch of 101.5 um to spare_1_3_flop CLK
    splice: 8 nets routed again, 6 given a branch, 5 new, 52838 nets in build/metal/route/xpic_cru.def
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0199]   Number of violations = 0.
    PASS  frozen       10 of 10 items passed, 105 s

The frozen check right after routing also failed once, as it should, when the
configuration still named the first choice's spare. Sign-off counts 19 nets
rerouted. ``make check-masks`` found changes in Metal1 to Metal4 and Via1 to
Via3 only, and fails on the comparison of 1.0 with 1.1.

The first views failed the ``rebuilt`` check: the abstract held the same
pins, but the supply pins came first, because a database read from a DEF
keeps its pins in the DEF's order. ``scripts/abstract_lef.py`` now writes
the supply pins last, and the 1.0, 1.1 and 1.2 abstracts equal the baseline
byte for byte.

Bench
-----

The mask's cases first ran as a thirteenth run, ``lock_mask``, which the
sign-off's limit of twelve runs refused. They now form the second part of
``lock_lost`` (22,800 cycles, 26 counted cases). The model of 1.2 ended a
set's travel at edge n+160; the bench's poll of ``APPLY`` at n+161 read 1 on
the RTL, as the interface description has it (until the marked slot leaves
the outputs). The 1.2 model and the specification were corrected. The 1.0
and 1.1 models still end the travel at n+160, which none of their runs
reaches.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 28 s
    PASS  slack        39 of 39 items passed, 269 s
    PASS  frozen       10 of 10 items passed, 392 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 152 s
    SIGNOFF PASS xpic_cru-metal: 32 passed; not applicable: levels, record

.. list-table:: 1.1 and 1.2 (sign-off figures of this day's runs)
   :header-rows: 1

   * - Figure
     - 1.1 (run r18)
     - 1.2
   * - Cells added, removed, moved, resized
     - 625, 25, 0, 0
     - 0, 0, 0, 0
   * - Spares used, nets rerouted
     - none, 446
     - 5, 19
   * - Setup, func, slow
     - +0.823 ns
     - +0.823 ns
   * - Setup, shift, slow
     - +1.453 ns
     - +1.307 ns
   * - Hold, fast, func and shift
     - +0.056 ns
     - +0.056 ns
   * - Clock skew, worst clock slew
     - 0.117186 ns, 81.532 ps
     - 0.117226 ns, 81.544 ps
   * - Power at the workload
     - 69.1 mW
     - 69.2 mW
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 99.3%, 97.0%
     - 28 of 30, 19 of 20; 99.3%, 97.0%

The shift mode's worst path is now the bounded crossing from the register
interface's address to read bit 8, through the new MUX2 of ``spare_3_5``
(+1.307 ns, +1.979 ns in 1.1); the spare's output runs 120 um to the gate it
feeds. Clock skew is 0.04 ps and the worst clock slew 0.012 ps above 1.1's,
both within the stated 0.117 ns and 82 ps.

Not run here: the clean clone of the release (run r21).
