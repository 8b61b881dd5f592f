r26 Three-tap derivative function
=================================

The derivative ``xpic_cru_t3`` is revision 1.2 with ``TAPS`` at 3. Its bench
is the locked bench of revision 1.2 with ``t3/bench.patch``, which changes
only the module that the benches instantiate (``xpic_cru_t3``) and the folder
that the top-level bench reads (``tests/cases/t3``). Its vectors come from the
1.2 model and generator run with three taps (``make t3-cases``). All figures
below are from commit ``7f5bed0``, on the source that ``make t3-src`` builds
with ``t3/rtl.patch`` of commit ``5b5451b``.

Case set
--------

``model/gen_cases.py`` takes ``--taps``. Every model of a set is then built
with that tap count, and its default (two, the model's) gives the earlier sets
as before. ``make check-cases`` regenerated all five sets and compared them
byte for byte::

    check-cases 1.0: 11 runs in tests/cases; 33 files and 10606887 bytes equal
    check-cases 1.1: 12 runs in tests/cases/eco; 36 files and 11636527 bytes equal
    check-cases 1.2: 12 runs in tests/cases/metal; 36 files and 12358113 bytes equal
    check-cases grade: 12 runs in tests/cases/grade; 36 files and 12151734 bytes equal
    check-cases t3: 12 runs in tests/cases/t3; 36 files and 12727314 bytes equal
    check-cases: PASS

``make check-cases-bad`` still fails on its changed byte and its missing
file. At three taps every run whose canceller is on differs from its 1.2
counterpart in the outputs, ``ID`` reads 0x58430303 and ``TAP2`` reads back
what is written. ``cordic``, with the canceller off, is equal line for line.

Leakage over three symbols
--------------------------

The new case was first meant as a run of its own. The sign-off's design check
allows twelve runs (``bench/runs: 12 runs (at most 12)``), and the 1.2 set
already holds twelve, so the case is a second part of ``bubbles``, as the
mask's cases of 1.2 are of ``lock_lost``. After edge 12599 a main reset
returns every register to its reset value, and the part sends QPSK with
leakage terms of 0.07 + 0.04j, -0.04 + 0.03j and 0.05 - 0.03j at delays of
0, 1 and 2 symbols. The set's description (Test cases of the three-tap
derivative, Leakage over three symbols) gives the part in full.
Sets made with fewer than three taps leave it out, unless
``--three-symbol-leakage`` is given. The generator stops unless each tap
settles within 0.02 of its term, and, with three taps, unless the error lies
10 dB below the third term::

    bubbles      clk 17400 reg  6525 accesses  419 outputs  8820 locked  8346 marks 2 tail error -40.6 dB (3.0 s)
      taps -0.080-0.050j 0.031-0.020j; after the reset taps -0.069-0.040j 0.041-0.031j -0.049+0.030j; error power -43.6 dB over edges 14400 to 17399

To see the check fail, the part was made with two taps and judged as if the
model had three. The third tap then reads 0, and the check stops with
``taps -0.069-0.045j 0.041-0.029j 0.000+0.000j miss the leakage ... at [2]``.

The same run was made with two taps (``gen_cases.py --taps 2
--three-symbol-leakage bubbles`` of the 1.2 copy, into ``build``). The two
taps settle on the first two terms, and the third term stays in the output::

      taps -0.080-0.050j 0.030-0.020j; after the reset taps -0.068-0.049j 0.042-0.030j; error power -24.6 dB over edges 14400 to 17399, leakage without a tap -24.7 dB

The 1.2 RTL, which has two taps, ran those vectors in the locked 1.2 bench
with ``+test=../../../build/t3_function/two_taps/cases/bubbles``, which the
bench appends to its own folder. It passed (``BENCH PASS``, no mismatch in
17,400 cycles). The bench was built with Verilator by hand, with the sign-off's
options, not by the sign-off. The same build run on the three-tap vectors
failed from line 6760 on, with 13,303 mismatches, so the vectors tell two taps
from three. The figures are taken from the outputs in ``clk.hex`` over the last
3,000 outputs of the part (edges 14400 to 17399):

.. list-table::
   :header-rows: 1

   * - Outputs after convergence
     - Two taps (1.2)
     - Three taps (derivative)
   * - Decision error power, against the symbol power
     - -24.6 dB
     - -43.6 dB
   * - RMS error per component
     - 60.5 LSB
     - 6.7 LSB
   * - Worst error per component
     - 118 LSB
     - 28 LSB
   * - Third leakage term
     - -24.7 dB, uncancelled
     - tap at -0.049 + 0.030j

The third tap removes 19.0 dB of error. What two taps leave is the third term
itself, within 0.1 dB.

``make t3-leakage`` (commits ``25e3a07`` and ``cfa0d3e``) now makes both
columns from committed files: it generates the two-tap vectors, runs 1.2's
bench on them and the derivative's bench on its own ``bubbles`` in the
simulator, records the outputs that each bench compares, and computes the
figures from the simulated outputs. It gave the table above to the last
digit (``t3-leakage: PASS three taps leave -43.6 dB, 19.1 dB below two
taps' -24.6 dB``, the difference taken before rounding) and fails unless the
third tap takes 10 dB off. ``make t3-leakage-bad`` sees it fail with 1.2's
outputs judged as the three-tap side and with the derivative run on the
two-tap vectors (13,303 mismatches, as above).

Sign-off
--------

``signoff run signoff/xpic_cru_t3.toml --only lock,design,bench -j 6 --out
build/signoff/t3_function``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 13 s
    figures: bench_cycles=15800 bench_symbols_per_cycle=1 bench_latency_cycles=160

The first mutant run drew one survivor that 1.2 does not have::

    note: survivor 104 (control): ../../var/cache/xpic_build/t3/src/rtl/cru_tap.sv:67: u_canc.token15_c[14] stuck at 0 as the condition of 'mu_c[c] <= mu_next;', in the logic of u_canc.g_tap[2].u_tap.mu_c

The token copy loads one of the ten step-size copies of the third tap, the
one that sets the top quarter of the shifter bits of the real part of its LMS
step. Stuck, that copy keeps its reset value of 8. ``qam_window`` and
``staged`` change the step size while the third tap stays near zero, and its
small steps never reach the top quarter. ``fullscale`` presets the taps far
off, but steps with 8 and then with 0, which bypasses the shifter. The
three-symbol part first started with the tap at zero and the reset step
size. It now applies a step size of 7 and presets ``TAP2`` to
0.5 + 0.5j, so the first steps are large. With the sign-off's mutated bench,
the new ``bubbles`` fails with mutant 104 on and passes with none. A preset of
0.25 + 0.25j, a preset without the new step size, and the new step size
without a preset each let it pass. ``signoff run signoff/xpic_cru_t3.toml
--only mutants,coverage -j 6 --out build/signoff/t3_mutants``::

    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 163 s
            note: survivor 5 (all): ../../var/cache/xpic_build/t3/src/rtl/cru_cmul.sv:177: bit 0 of a constant inverted in 'x < 0', in the logic of u_canc.g_tap[0].u_tap.u_step.biased_im
            note: survivor 25 (all): ../../var/cache/xpic_build/t3/src/rtl/cru_canceller.sv:195: u_canc.enable7 is never reset
            note: survivor 97 (control): ../../var/cache/xpic_build/t3/src/rtl/cru_phase_est.sv:378: u_est.count is never reset

Mutant 104 is now ``caught,test=bubbles``. The three survivors are those of
1.0 (numbers 4, 24 and 99 there), argued in run r07: mutants 25 and 97 are
caught by ``make check-reset-x``, whose bad copies of them fail on the
derivative's RTL below, and mutant 5 changes nothing while the shift copies
agree.

The ten planted faults of 1.1 and 1.2 are those of the low-power build, with
their paths in ``build/t3/src``. Each ``sed`` changes exactly one line of the
derivative's source. ``signoff run signoff/xpic_cru_t3.toml --only faults -j 6
--out build/signoff/t3_faults``::

    PASS  faults       10 of 10 items passed, 173 s

``old_id`` is caught by ``resets``, ``mark_clear_wins`` by ``staged`` and the
other eight by ``lock_lost``, as in the low-power build.

Latency and reset benches
-------------------------

The check scripts took their benches from ``tb/``, whose benches instantiate
``xpic_cru``, and ``make check-latency CHECK_DESIGN=t3/design.json
CHECKS_DIR=build/t3/checks`` stopped with ``no module ... is named
xpic_cru``. They now take each bench from the folder of the design's own
bench, which for the earlier designs holds a copy equal to ``tb/``::

    check-latency: RTL, 17 files, 3 taps
    check-latency: PASS phase loop 8, tap update 12, input to output 160 at windows 16, 64, 256
    check-reset-x: PASS no control output unknown after reset, no data unknown while valid, probed registers cleared
    check-reset-x-bad: PASS the three bad copies failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 on the 1.2 set (runs r20, r21)
     - Derivative on its own set
   * - Bench runs passed
     - 12 of 12
     - 12 of 12, with the three-symbol part in ``bubbles``
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20, 1 proved equivalent
   * - Line coverage
     - 99.3%
     - 99.348% (1,066 of 1,073)
   * - Branch coverage
     - 97.0%
     - 97.003% (356 of 367)
   * - Planted faults caught
     - 10 of 10
     - 10 of 10
   * - Latencies (phase loop, tap update, input to output)
     - 8, 12, 160
     - 8, 12, 160
   * - Error after convergence, three-symbol leakage
     - -24.6 dB (model and RTL at two taps)
     - -43.6 dB

Not run
-------

* ``make check-scan``, which has no RTL form, and the netlist forms of the
  latency check and of the bench (``gatesim``). They need the derivative's
  layout. ``scripts/check_scan.py`` still takes ``tb/scan_shift_tb.sv``,
  which instantiates ``xpic_cru``, so it must take the derivative's copy
  before it can run on the derivative's netlist.
* The three-symbol case is not a run of its own, because of the twelve-run
  limit above.
* The first line of each generated file names the 1.2 generator and ``make
  metal-cases``, as the generator writes it. The third line gives ``--taps
  3``, and the set's description names ``make t3-cases``.
* The two-tap comparison on the RTL was built and run by hand, outside the
  sign-off, and its vectors are not committed.
* Mutants 5, 25 and 97 stay survivors, within the sign-off's bars.
