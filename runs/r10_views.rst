r10 Hand-off views: supply pins, shift constraints, stage report
================================================================

The views of the signed-off layout had three gaps. The block LEF, as the
layout tool writes it, lists the fifteen VDD and sixteen VSS straps on
TopMetal1 as one port each and covers TopMetal1 with one obstruction over the
whole die, so the chip's TopMetal2 grid had no open strap to land a via on.
The views held the func constraints only. No report gave the timing of the
latency-fixed paths stage by stage from the routed layout.

Fix
---

``scripts/abstract_lef.py`` now rewrites the written abstract from the final
DEF. Each TopMetal1 strap of the VDD and VSS special nets becomes one port of
its pin (``USE POWER`` and ``USE GROUND``), TopMetal1 is obstructed everywhere
but over the straps, and Metal1 to Metal5 stay obstructed outside the signal
pins. ``make check-abstract`` reads the result into an empty session of the
layout tool and compares every pin, port and obstruction with the DEF.
``make views`` also writes ``xpic_cru_shift.sdc`` beside
``xpic_cru_func.sdc`` (formerly ``xpic_cru.sdc``), and
``make check-view-sdc`` reads each with the views' netlist and the fast
Liberty corner. The stage report of ``make check-stages`` now times both
corners and the input-to-output sections, and ``make views`` writes it from
the final DEF and the extracted view parasitics as
``xpic_cru_stages.rpt``.

Every figure below comes from the final layout of ``1270288``, the one that
passed sign-off, copied into ``build/final`` and ``build/views``, with the
written abstract taken from that layout's ``xpic_cru.lef``. The runs were
``make views -o build/final/final.stamp -o build/final/report.stamp``, which
keeps make from rebuilding that layout, and ``make check-views``.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - VDD and VSS pins
     - one port each, 15 and 16 rectangles
     - 15 and 16 ports, one strap each
   * - TopMetal1 obstruction
     - 1 rectangle over the die
     - 53 rectangles, open over the 31 straps
   * - Metal2 and Metal3 obstructions
     - 1 rectangle each, over the pins
     - 179 and 80 rectangles, open over 176 and 77 pin shapes
   * - Flat constraints
     - ``xpic_cru.sdc`` (func)
     - ``xpic_cru_func.sdc`` (783 commands), ``xpic_cru_shift.sdc`` (780)
   * - Stage report
     - loop stages at the slow corner, in ``make check-stages`` only
     - 17 loop stages and 8 sections at the slow and fast corners

The read-back of the new abstract gives::

    TopMetal1: 53 obstructions, 31 pin shapes open
    253 signal pins, VDD 15 straps, VSS 16 straps in the abstract
    check-abstract: PASS every pin and strap of the layout is in the abstract, and every layer up to TopMetal1 is closed outside them

The same check on the written abstract lists 17 faults, among them
``TopMetal1: 31 obstructions cover pin shapes``. With the middle VDD strap
left out it fails with ``VDD: 14 straps in the abstract, 15 in the layout``
and 99.75% of TopMetal1 covered. The constraint check passes both flat files
without a message. It fails on ``constraints/func.sdc`` read as a flat file
(``set`` and ``source`` are no constraint commands), on a driver named in the
slow library (``no library is named sg13g2_stdcell_slow_1p08V_125C``) and on
a reference pin that the netlist lacks.

Stage report
------------

From ``build/views/xpic_cru_stages.rpt`` (delay and share at the slow corner,
then setup and hold slack at the slow and fast corners, in ns)::

    phase loop         8 cycles, from the register at n+9 to the capture at n+17, 0 edges without a stage
    tap update        12 cycles, from the register at n+6 to the capture at n+18, 0 edges without a stage
    input to output  160 cycles, from the input capture at n to the output at n+160, 0 edges without a section

    both  n+13  slicer and error              3.939  52.5%   2.846   0.579    1.622  21.6%   5.485   0.205
    phase n+14  phase product, products       6.061  80.8%   0.858   0.711    2.576  34.3%   4.573   0.261
    phase n+17  NCO and table address         6.035  80.5%   0.846   0.708    2.835  37.8%   4.543   0.259
    tap   n+18  tap accumulators              5.859  78.1%   0.969   0.736    2.485  33.1%   4.620   0.280

    n           input capture                 4.691  62.5%   2.119   0.413    4.339  57.8%   2.767   0.118
    n+13-n+149  symbol delay and window       5.982  79.8%   0.935   0.146    2.544  33.9%   4.606   0.060
    n+160       output                        5.938  79.2%   0.968   0.304    3.868  51.6%   3.392   0.093

The shortest loop stage is the slicer at n+13 with 52.5% of the period.
The README's 55.3% for the same stage came from ``make checks`` on the final
DEF with estimated wires and ideal clocks, and that run reproduces it. The
least hold slack of the report, 0.060 ns at the fast corner, is in the
estimator's memory section.

Left open
---------

* The latencies in the report are counted over the capture edges of its own
  stage list. ``make check-latency`` measures them in simulation, and neither
  run compares the two.
* The report reads the views' SPEF, one nominal extraction for every corner,
  and the project's func constraints. Sign-off extracts the slow corner at
  maximum and the fast corner at minimum RC, so its slacks differ. The
  report does not replace it, and ``check-view-stages`` judges only the 45%
  share, the groups and the latency count.
* The symbol delay section starts at n+13, because the symbol leaves the
  carrier at n+12 and the phasor at n+15. Its edges overlap those of the
  carrier loop section.
* The BIST read paths are not in the report.
* The Liberty views are still written from the func constraints only.
* That the chip's grid can use the openings was probed once, in a scratch
  session that was not kept: the power grid generator placed 326 vias from
  TopMetal2 straps onto the new abstract, and 316 with one strap left out.
  It placed 326 on the written abstract as well, since it does not honour a
  macro's obstruction, so the probe does not show the old fault. No chip
  route or DRC was run against either abstract.
* ``make signoff`` was not run. ``flow/final.tcl`` now writes the abstract
  under another name, so the next build reruns the final stage.
