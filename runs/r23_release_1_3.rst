r23 Release 1.3: the 150 MHz grade
===================================

Release 1.3 is the speed grade ``xpic_cru_150`` of run r22, built and signed
off from a clean clone together with versions 1.0, 1.1 and 1.2. The
repository was cloned at commit ``a88cc94`` into a new folder, with
``build`` a link to an empty folder under ``/var/cache``, and ``make
signoff`` ran there with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set. It built the 1.2 synthesis
first, then the grade from synthesis to its views, its sign-off and
``make grade-checks`` in the background, beside the chain of 1.0, 1.1 and
1.2 with their sign-offs and checks. It took 72 minutes; the grade's
part took 32 minutes. Every step passed::

    eco: the rebuilt 1.0 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    checks: PASS
    metal: the rebuilt 1.1 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru-eco: 33 passed; not applicable: levels
    checks: PASS
    SIGNOFF PASS xpic_cru-metal: 33 passed; not applicable: levels
    masks: PASS 7 masks changed, all among Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
    checks: PASS
    SIGNOFF PASS xpic_cru_150: 32 passed; not applicable: frozen, levels
    prove-grade: 4932 registers paired, 15973 points compared, 1078 macro pins, 0 s
    check-cases: PASS
    grade-checks: PASS

The rebuilt 1.0, 1.1 and 1.2 final DEFs have the sums of their releases
(``fa3a29b9...``, ``07642ca8...`` and ``5dc0374a...``), so the grade's
settings left them as they were. The lock check passed in all four
sign-offs, and the figures of each configuration lie within the record
check's 2% of ``runs/signoff.csv``; those of the grade equal the ones that
run r22 recorded. The grade's final DEF has the SHA-256 sum
``a64b633ab5f642663d2bbbe52d9a73a33cd6b5891cdb33c2f43995c7428462cc``.

The release bar
---------------

``signoff run signoff/xpic_cru_150.toml --release -j 6 --out
build/signoff/grade_release_beside`` ran on the same build once the grade's
part of ``make signoff`` had finished, beside the sign-offs of 1.1 and 1.2,
in 22 minutes, and its report records ``"release": true``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  rtl          7 of 7 items passed, 1184 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 109 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru_150: 32 passed; not applicable: frozen, levels

The release bars of 1.0, 1.1 and 1.2 were not run again; they stand from
runs r15, r19 and r21, and the same layouts were rebuilt.

Version 1.2 and the grade
-------------------------

The figures come from the reports of the ``make signoff`` run above
(``build/signoff/xpic_cru-metal`` and ``build/signoff/xpic_cru_150``) and
from ``make metal-checks`` and ``make grade-checks``. Setup is read at the
slow corner and hold at the fast corner unless a corner is named. The
grade's power at 133 MHz comes from ``signoff run
signoff/xpic_cru_metal.toml --only power`` on the grade's layout (the 1.2
workload at 7.5 ns), run in the working build of commit ``67a3fac``, whose
grade layout has the same final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Grade
   * - Period of ``clk``
     - 7.5 ns
     - 6.667 ns
   * - Sign-off
     - PASS, 33 checks
     - PASS, 32 checks; release bars PASS
   * - Setup func, slow / typ / fast (ns)
     - +0.823 / +2.455 / +2.739
     - +0.411 / +1.609 / +1.893
   * - Setup shift, slow / typ / fast (ns)
     - +1.307 / +3.730 / +5.036
     - +0.915 / +3.088 / +4.284
   * - Hold func, slow / typ / fast (ns)
     - +0.201 / +0.164 / +0.056
     - +0.324 / +0.192 / +0.105
   * - Hold shift, slow / typ / fast (ns)
     - +0.201 / +0.164 / +0.056
     - +0.324 / +0.192 / +0.105
   * - Hold at the memory input pins (fast)
     - +0.056
     - +0.113
   * - Cells at synthesis
     - 46,981
     - 46,981 (the same netlist)
   * - Cells placed, registers
     - 52,890; 4,915
     - 54,023; 4,915
   * - Cell area, utilization
     - 774,050 um2; 68.6%
     - 784,115 um2; 69.3%
   * - Spares
     - 594 placed by the 1.1 ECO; 5 used, 589 left
     - 594 placed before detailed placement; none used
   * - Wire length
     - 2,080,672 um
     - 2,104,701 um
   * - Clock skew, insertion (clk, slow)
     - 0.1172 ns, 1.425 ns
     - 0.0846 ns, 1.269 ns
   * - Worst clock slew
     - 81.5 ps
     - 61.0 ps
   * - Useful skew
     - none
     - none
   * - Power at the workload, 133 MHz
     - 69.16 mW
     - 69.71 mW
   * - Power at the workload, 150 MHz
     - (does not meet 6.667 ns)
     - 78.36 mW
   * - IR drop
     - 0.068%
     - 0.081% (0.98 mV)
   * - Register fanout (latency-fixed paths)
     - most 19
     - most 20
   * - Latencies (phase loop, tap update, input to output)
     - 8, 12, 160
     - 8, 12, 160
   * - Stage balance
     - least 47.7% of 7.5 ns
     - least 61.7% of 6.667 ns
   * - Bench runs, gate-level items
     - 12 runs; 24 of 24
     - 12 runs; 24 of 24
   * - Planted faults caught
     - 10 of 10
     - 10 of 10
   * - Mutants, of all and of control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.34%, 96.99%
     - 99.34%, 96.99%

The stage balance rises because the loops' stages keep their length in ns
while the period shrinks. Hold in the grade is higher at every corner,
because hold at the memory clock pins was repaired against 0.1 ns of
uncertainty.

Worst paths
-----------

In mode ``func`` the grade's worst setup path is the coefficient update of
the canceller's first tap, from the LMS step register
``u_canc.g_tap[0].u_tap.u_step.p_im[14]`` to ``coef_im_c[3][8]``
(+0.411 ns). It adds the rounded step into the coefficient through 26
cells, and its last gate, an ``sg13g2_a21oi_1``, drives the four coefficient
copies (46 fF, 0.54 ns). The memory reads follow at +0.46 ns and more, each
limited by the memory's own access of 5.58 ns with its register at the pin.
In 1.2 the worst path was a read, ``B_DOUT[8]`` of the alignment buffer to
``align_b_rq[8]`` through 433 um of wire and a repair buffer (+0.823 ns at
7.5 ns).

In mode ``shift`` the grade's worst path is the bound on ``rst_n``, which
reaches the reset pins directly in test mode, to
``u_canc.past_q_c[1][1][8]`` (+0.915 ns). The bound is one functional
``clk`` period plus the pin's 10 ns shift budget, so it shrank with the
period from 17.5 to 16.667 ns. In 1.2 it was the crossing from the
register interface to read bit 8 through the mark's multiplexer
(+1.307 ns).

Not run
-------

The grade's power at 133 MHz is the only figure taken from outside the
release build. The release bars of the three earlier versions were not
rerun. No timing at the chip with the grade's views was run.
