r07 Mutant survivors
====================

The whole sign-off of ``1270288`` caught 27 of 30 mutants over all modules
and 19 of 20 in control logic. A run of the mutants alone at ``11e8e67``
(``signoff run signoff/xpic_cru.toml --only mutants -j 4 --out
build/so_mutants``, 197 s) drew the same four survivors::

    note: survivor 4 (all): rtl/cru_cmul.sv:155: bit 0 of a constant inverted in 'x < 0', in the logic of u_canc.g_tap[0].u_tap.u_step.biased_im
    note: survivor 24 (all): rtl/cru_canceller.sv:239: u_canc.enable7 is never reset
    note: survivor 29 (all): rtl/cru_cordic_stage.sv:49: u_est.g_cordic[3].u_stage.vy_mid[17] stuck at 1 as the condition of 'return base + $signed(~term) + $signed({17'd0, !carry});', in the logic of u_est.g_cordic[3].u_stage.vx_end
    note: survivor 99 (control): rtl/cru_phase_est.sv:373: u_est.count is never reset

One survivor now fails a new bench run. The other three change nothing that
the ports can show, and they stay listed.

CORDIC direction of iteration 7
-------------------------------

Mutant 29 makes the Vx update of the second iteration of CORDIC stage 3
(iteration 7) always subtract ``RND(Vy, 7)``. Vx then differs by
``2 RND(Vy, 7)``, a few LSBs, and the output changes only where that moves
the rounding of ``RND(Vx, i)`` in a later iteration just as Vy crosses zero.
The traffic runs never produced such a window sum.

The new run ``cordic`` drives such sums from the main input. The settings
set both loop gains to 2^-31 and leave the canceller off, so the NCO stays at
phase 0, the rotator output r equals the main input, and only table word 0
is loaded. The window is 256 slots. The generator (``model/gen_cases.py``,
case ``cordic``) draws sums from a fixed seed and keeps those whose output
in the reference model changes when iteration 7 is forced to subtract. It
then splits each sum into 255 QPSK symbols, whose phasors are exact, plus a
full-scale centre symbol. It checks in the model that the CORDIC of each
centre slot is given the designed sum, and that the forced update changes the
outputs::

    cordic       clk  1888 reg   708 accesses   15 outputs  1104 locked   133 marks 1 tail error -6.4 dB (9.0 s)
      window sums 9781+1336j at slot 736, 8267-916j at slot 1008, 9019-4380j at slot 1280, 8883-5289j at slot 1552; 6 outputs differ with the Vx update of iteration 7 forced to subtract

The sign-off now reports mutant 29 as ``caught,test=cordic``. Built by hand
against the sign-off's mutated netlist, the run fails with the mutant on
(``MISMATCH clk line 823 at 6180000 ps: out_i expected 000004b7 got
000004b8``) and passes with none. The run passed on the RTL in the sign-off,
and on the final netlist of ``1270288`` (``flat.sv`` of the gate-level folder of the
sign-off of ``1270288``, built by hand with its Verilator command) from
three random starts and from all ones. The sign-off's own ``gatesim`` was not
run, because this run had no netlist of its own.

Resets of ``u_canc.enable7`` and ``u_est.count``
------------------------------------------------

Both registers are cleared again at the first clk edge inside a reset.
``enable7`` takes ``canc_en``, which is reset asynchronously, and ``count``
is cleared by the history restart, which the reset sets. The main reset is
released through two synchronizer stages, so at least two edges fall inside
it. Until that first edge the lost reset shows only in the register itself:
the product clock gate is held open by ``~rst_n`` and the mark is held low by
``mark_ok6``. In test mode the reset follows its pin, and a pulse shorter
than a clock period would leave ``enable7`` high into the first edge after
it. By reasoning, that still shows nowhere: ``enable8`` pulses for one cycle
while ``main_vld[8]`` is low, so the canceller output stays zero, and the
products are clocked twice with ``canc_en`` high before ``enable8`` uses them.
A one-off simulation, which is not kept in the repository, ran the RTL beside
a copy with both patches below applied, in test mode with random traffic and
the canceller on. It gave 40 main resets of 1.0 to 1.4 ns between two clk
edges, and of 9 ns across one, each followed by CTRL rewritten. Both
registers differed between the copies after every reset, and every output
port was equal in all 24,940 cycles (10,758 valid outputs).

A bench that probes the registers cannot run in the sign-off. Its bench rules
exclude references inside ``dut``, and its mutant and gate-level runs build
the same bench against flattened netlists whose registers are numbered, not
named. The probes therefore sit in the four-state reset bench, which runs on
RTL alone (``make check-reset-x``). It reads both registers 1 ns after the
mid-traffic main reset is asserted, and again in the first cycle after the
reset ends. The first reading fails on a copy of the RTL with either reset
removed, as the mutant removes it (the register takes its next value at every
edge). The second reading passes on those copies too.

.. list-table::
   :header-rows: 1

   * - Run
     - Design it simulates
     - What it checks
   * - Sign-off ``bench``, 11 runs
     - RTL
     - every output port against the model's vectors
   * - Sign-off ``gatesim``
     - synthesized and final netlists, flattened
     - the same 11 runs from random starts and all ones
   * - Sign-off ``mutants``
     - flattened netlist with one mutant on
     - the same 11 runs; a failure or hang catches the mutant
   * - ``make check-reset-x``
     - RTL, four states
     - no unknown control output after reset, and ``enable7`` and ``count``
       at 0 after the mid-traffic main reset is asserted and after it ends

The bad inputs are ``tests/cases/checks/reset_x/enable7_without_reset.patch``
and ``count_without_reset.patch``::

    reset: before the main reset, u_canc.enable7 1, u_est.count 64
    reset: u_canc.enable7 is 1 1 ns after the main reset is asserted at 56521000 ps
    check-reset-x: FAIL 1 probed registers not cleared by the main reset (exit code 1)

    reset: u_est.count is 64 1 ns after the main reset is asserted at 56521000 ps
    check-reset-x: FAIL 1 probed registers not cleared by the main reset (exit code 1)

The register values that the bench reads back after the reset are the same
with and without either patch.

Sign test of the LMS step rounding
----------------------------------

Mutant 4 changes ``x < 0`` to ``x < 1`` in the rounding offset of the
multiplier, in the LMS step of tap 0. The offset is
``x + 2^(s-1) - [x < 0]``, shifted right by s, for a 27-bit sum x and a step
shift s of 0 to 15. The two tests differ only at x = 0, where the offset is
``2^(s-1)`` against ``2^(s-1) - 1``. For s of at least 1 both shift to 0.
At s = 0 the sum passes through and the offset is not used. The argument needs
the offset and the shifters to take the same shift. They take separate copies
(``mu_c4`` for the offset, ``mu_c5`` to ``mu_c7`` for the result bits), which
are reset to 8 and loaded together from ``mu_next`` on copies of one token,
so they are equal in every cycle.

``model/check_rounding.py`` evaluates the offset and shift over all 2^27 sums
and 16 shifts, for ``x < 1`` and for ``x < 2`` (bit 1 of the constant
inverted, which is not equivalent), and for ``x < 1`` with the offset copy at
shift 0 while the shifter's copy is not::

    PASS: x < 1, shift copies equal: 0 of 2147483648 inputs differ (68.5 s)
    PASS: x < 2, shift copies equal: 1 of 2147483648 inputs differ, first at x = 1, shift 1 (68.4 s)
    PASS: x < 1, offset copy at shift 0: 15 of 2147483648 inputs differ, first at x = 0, shift 1 (70.0 s)
    3 passed, 0 failed

The check evaluates a Python transcription of ``offset`` and ``shifted`` in
``cru_cmul.sv``, not the RTL itself. It shows that the change is equivalent
only while the copies agree, so a proof must carry their equality as an
invariant to show it.

Figures
-------

The figures after come from ``signoff run signoff/xpic_cru.toml --only
design,bench,mutants,coverage -j 4 --out build/so_after`` at ``d8bb81b``
(design 2 s, bench 26 s, coverage 27 s, mutants 194 s). The coverage
figures before are those of the whole sign-off of ``1270288``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs
     - 10
     - 11
   * - Mutants caught, all
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)
   * - Line coverage
     - 99.337%
     - 99.337%
   * - Branch coverage
     - 96.936%
     - 96.936%
   * - Shortest run
     - 10,400 cycles
     - 1,888 cycles (``cordic``)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Result
   * - 29, CORDIC direction of iteration 7
     - bench run ``cordic``
     - caught in the sign-off
   * - 24, ``u_canc.enable7`` never reset
     - ``make check-reset-x``, probe after reset assertion
     - fails on the patched RTL; survives in the sign-off
   * - 99, ``u_est.count`` never reset
     - ``make check-reset-x``, probe after reset assertion
     - fails on the patched RTL; survives in the sign-off
   * - 4, ``x < 0`` against ``x < 1``
     - ``model/check_rounding.py``
     - equivalent while the shift copies agree; survives in the sign-off

Open
----

* Mutants 4, 24 and 99 still count as survivors in the sign-off, within its
  bars.
* ``check-reset-x`` runs in ``make checks`` and ``make signoff``, not in CI.
* The two patches edit ``cru_canceller.sv`` and ``cru_phase_est.sv`` and must
  be refreshed if those lines move.
* The test-mode reset shorter than a clock period rests on the argument and
  the one-off simulation above, which is not repeatable from the repository.
* The sign-off's ``gatesim`` did not run on the new case; the netlist run
  above was built by hand from the sign-off of ``1270288``.
