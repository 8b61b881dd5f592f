r37 The latency bench at the slicer grid's scale
================================================

The locked latency bench drew every main and cross symbol as a full-scale
12-bit value, twice the scale of the slicer grid mended in run r35 (outer
points at +-992). On the three-tap derivative the taps then sat at their
rails and the canceller output clipped at the flipped main slot, so the tap
update from the main input was not measured, and ``check-latency`` and
``check-latency-netlist`` stood as listed misses of ``t3-checks`` (run r36).

Change. The locked copy of ``tb/latency_tb.sv`` now draws the four parts as
sign-extended 11-bit values within +-1024, and nothing else in it changed;
it was copied into the project unchanged. ``T3_LISTED_MISSES`` was removed,
and with it the listed-miss exemption of the checks lists
(``CHECKS_LISTED_MISSES``) and of CI (``CI_LISTED_MISSES``), so a failing
check or CI step fails its list or run again. No RTL, constraint or layout
changed: the layouts of run r36 (commit ``e78a54e``) stand, and their
committed sums still hold them.

Run, at commit ``052af29`` on the r36 layouts, after ``make rev12-src
grade-src lp-src t3-src compact-src a512-src`` had copied the new bench into
every build's source:

* ``signoff run --only lock`` on each of the six sign-off configurations:
  PASS, 0 of 52 locked files missing or changed.
* ``make t3-checks``, ``make rev12-checks``, ``make grade-checks``, ``make
  lp-checks``, ``make compact-checks`` and ``make a512-checks``, side by
  side. Each runs ``check-latency`` on the build's RTL and
  ``check-latency-netlist`` on its routed netlist.
* ``make check-latency`` on the 1.0 RTL (``design.json``).

Results, the same in all thirteen latency runs (six builds, RTL and netlist,
and the 1.0 RTL)::

    Path                                                                     Cycles  Limit
    phase loop, z to the latched table address                                    8  at most 13  ok
    tap update, cross symbol at the canceller input to the tap accumulators      12  at most 15  ok
    tap update, main symbol at the canceller input to the tap accumulators       12  at most 15  ok
    input to output at window 16                                                160  exactly 160  ok
    input to output at window 64                                                160  exactly 160  ok
    input to output at window 256                                               160  exactly 160  ok

Verdicts::

    t3-checks: PASS        rev12-checks: PASS (run again alone)
    grade-checks: PASS     lp-checks: PASS
    compact-checks: PASS   a512-checks: PASS

The first ``rev12-checks`` failed ``check-cases``: the rev12 set's
``clk.hex``, ``info.hex`` and ``reg.hex`` were not generated, because
``grade-checks`` ran ``check-cases`` at the same time into the same folder
(``build/cases_check``) and removed the set while it was written. Every
other check of that run passed, and ``rev12-checks`` run again alone, on the
same layout, passed whole. The shared folder stands in the README's open
items, since ``make signoff`` runs the two lists side by side.

Not run: the sign-off checks other than ``lock`` (the layouts, their views
and the sign-off benches did not change, so the r36 verdicts stand), and
``make signoff`` whole.

CI (``.ci/run``) on a clean clone of commit ``6edfe5c`` with an empty HOME
passed 35 of 35 steps in 449 s, with no listed misses.
