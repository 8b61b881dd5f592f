r21 Release 1.2
===============

Release 1.2 is the metal-only ECO of run r20, built and signed off from a
clean clone together with versions 1.0 and 1.1. The repository was cloned at
commit ``413fdcd`` into a new folder beside the locked limits, with
``build`` a link to an empty folder under ``/var/cache``, and ``make
signoff`` ran there with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set. It rebuilt 1.0 from
synthesis to GDS and its views and ran its sign-off and ``make checks``,
built the 1.1 ECO on that layout and ran its sign-off and ``make
eco-checks``, then rebuilt 1.2 on the 1.1 layout and ran its sign-off and
``make metal-checks``. It took 85 minutes, 31 of them beside the release
bars of 1.2. Every step passed::

    eco: the rebuilt 1.0 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    checks: PASS
    metal: the rebuilt 1.1 DEF and netlist match the release's
    PASS  frozen       10 of 10 items passed, 121 s
    SIGNOFF PASS xpic_cru-eco: 33 passed; not applicable: levels
    checks: PASS
    SIGNOFF PASS xpic_cru-metal: 33 passed; not applicable: levels
    masks: PASS 7 masks changed, all among Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
    checks: PASS

The ``frozen`` line is the check that ``make metal`` runs right after
routing, on the spliced route database. The lock check passed in all three
sign-offs. The rebuilt 1.0 and 1.1 final DEFs have the committed sums
(``fa3a29b9...`` and ``07642ca8...``); the 1.2 final DEF and netlist have
the sums ``5dc0374a...`` and ``83a917f3...``. The 17 figures that the
sign-off record (``runs/signoff.csv``) holds for each of the three
configurations, written by runs r13, r18 and r20, equal this run's.

The release bar
---------------

``signoff run signoff/xpic_cru_metal.toml --release -j 5 --out
build/signoff/metal_release`` ran on the same build once ``make metal``
had finished, beside the 1.1 sign-off and checks, in 31 minutes, and its
report records ``"release": true``::

    PASS  rtl          7 of 7 items passed, 1678 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 144 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru-metal: 33 passed; not applicable: levels

Its figures equal those of the ``make signoff`` run above but for the
bench's simulation time. The release bars of 1.0 and 1.1 were not run again
here; they stand from runs r15 and r19, and the same layouts were rebuilt.

The three versions
------------------

All figures come from the reports of the ``make signoff`` run above
(``build/signoff/xpic_cru``, ``xpic_cru-eco`` and ``xpic_cru-metal``) and
from its project checks. Setup is read at the slow corner, hold at the fast
corner unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Sign-off
     - PASS, 30 checks
     - PASS, 33 checks
     - PASS, 33 checks; release bars PASS
   * - Cells at synthesis
     - 46,810
     - 47,021
     - 46,981 (the reference for ``equiv``)
   * - Cells placed, registers
     - 52,290; 4,913
     - 52,890; 4,914
     - 52,890; 4,915
   * - Cell area, utilization
     - 765,800 um2; 68.1%
     - 774,050 um2; 68.6%
     - 774,050 um2; 68.6%
   * - Cells added, removed, resized, moved
     - (new layout)
     - 625, 25, 0, 0
     - 0, 0, 0, 0
   * - Spares
     - none
     - 594 placed, none used
     - 5 used, 589 left
   * - Nets rerouted
     - (new layout)
     - 446
     - 19
   * - Masks changed against the version before
     - (new layout)
     - cell placements, Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal4, Via1 to Via3
   * - Wire length
     - 2,068,040 um
     - 2,077,491 um
     - 2,080,672 um
   * - Setup func, slow / typ / fast (ns)
     - +0.821 / +2.465 / +2.744
     - +0.823 / +2.455 / +2.739
     - +0.823 / +2.455 / +2.739
   * - Setup shift, slow / typ / fast (ns)
     - +1.455 / +3.731 / +5.036
     - +1.453 / +3.730 / +5.036
     - +1.307 / +3.730 / +5.036
   * - Hold func, slow / typ / fast (ns)
     - +0.201 / +0.158 / +0.055
     - +0.201 / +0.156 / +0.056
     - +0.201 / +0.164 / +0.056
   * - Hold shift, slow / typ / fast (ns)
     - +0.201 / +0.158 / +0.055
     - +0.201 / +0.156 / +0.056
     - +0.201 / +0.164 / +0.056
   * - Clock skew, insertion (clk, slow)
     - 0.1139 ns, 1.425 ns
     - 0.1172 ns, 1.425 ns
     - 0.1172 ns, 1.425 ns
   * - Worst clock slew
     - 57.9 ps
     - 81.5 ps
     - 81.5 ps
   * - Power at the workload
     - 69.13 mW
     - 69.15 mW
     - 69.16 mW
   * - IR drop
     - 0.068%
     - 0.068%
     - 0.068%
   * - Register fanout (latency-fixed paths)
     - most 19
     - most 19
     - most 19
   * - Latencies (phase loop, tap update, input to output)
     - 8, 12, 160
     - 8, 12, 160
     - 8, 12, 160
   * - Stage balance
     - least 47.7%
     - least 47.7%
     - least 47.7%
   * - Bench runs, gate-level items
     - 11 runs; 22 of 22
     - 12 runs; 24 of 24
     - 12 runs; 24 of 24
   * - Planted faults caught
     - (none planted)
     - 5 of 5
     - 10 of 10
   * - Mutants, of all and of control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.33%, 96.92%
     - 99.34%, 96.95%
     - 99.34%, 96.99%
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean

The masks of 1.1 against 1.0 were compared with the same script as those of
1.2 (``scripts/gds_layers.py``, run by hand on this build): the 625 new
cells change the cell placements, and Metal1 to Metal5 and Via1 to Via4
differ. For 1.2 against 1.1 the placements, every base layer, Via4, Metal5,
TopVia1 and TopMetal1 are unchanged, and the seven changed masks differ by
20 to 77 polygons each (the integration notes, Revision 1.2 views).

Worst paths
-----------

Func, setup, slow corner. In 1.0 the alignment memory's port B read
(``u_align.u_mem.u_macro`` to ``u_align.align_b_rq[8]``, +0.821 ns); in 1.1
and 1.2 the NCO table read, unchanged by the metal ECO::

    0.0840    0.0173    1.4315 ^ u_carrier.u_mem.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
    0.0943    5.4801    6.9116 ^ u_carrier.u_mem.u_macro/A_DOUT[1] (RM_IHPSG13_1P_256x32_c2_bm_bist)
    0.5214    0.4700    7.3816 ^ rebuffer6439/X (sg13g2_buf_2)
    0.5292    0.0537    7.4353 ^ u_carrier.table_rq[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                              0.8233   slack (MET)

Cause: the memory's 5.48 ns access, then a repair buffer driving 162 fF to
read registers that stand away from the memory's pins (Open items, the read
registers).

Shift, setup, slow corner. In 1.0 and 1.1 the main reset's bound to the tap
step registers (``rst_n`` to ``u_canc.g_tap[0].u_tap.mu_c[9]``, +1.455 and
+1.453 ns). In 1.2 the bounded crossing from the register interface to read
bit 8, which now passes the spare MUX2 that revision 1.2 uses::

    0.3923    0.4371    3.1123 v rebuffer6599/X (sg13g2_buf_1)
    0.5396    0.6134    3.7257 ^ eco_16/Y (sg13g2_a22oi_1)
    0.1715    0.4315    4.1572 ^ spare_3_5_mux2/X (sg13g2_mux2_1)
    0.1335    0.2671    4.4243 ^ eco_15/X (sg13g2_and2_1)
    1.3215    1.1211    5.5454 v eco_14/Y (sg13g2_nand4_1)
                              1.3072   slack (MET)

Cause: the spare stands away from the 1.1 cone of ``u_regs.rd_hold[8]``, and
the spliced wires to and from it add 0.43 ns of gate and wire delay (run
r20). The path is bounded at one period of ``clk``.

Hold, fast corner, both modes and all three versions: the BIST write data
into the alignment memory (``u_bist.mem_din[12]`` to
``u_align.u_mem.u_macro/B_BIST_DIN[12]``), +0.055 and +0.056 ns. Cause: the
memory's 0.349 ns hold time, which two inverters and a buffer of the 1.0
repair meet with 56 ps to spare.

CI
--

``.ci/run`` (``make ci``) on a clean clone of commit ``a553038``, which adds
this record to ``413fdcd``, with an empty ``HOME`` and a bare ``PATH``,
passed in 393 seconds (``ci: 9 passed, 0 failed``): the 1.0 bench, mutants
and coverage, the model's self-test, the self-tests and benches of revisions
1.1 and 1.2 on their patched copies with the 1.2 configuration's lock,
design and bench checks, the four-state reset bench and its bad copies,
synthesis to placement, the floorplan and scan check, the proof of the
placed netlist and the early constraint check.
