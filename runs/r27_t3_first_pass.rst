r27 Three-tap derivative: first synthesis, outline and first full pass
=====================================================================

The derivative ``xpic_cru_t3`` (revision 1.2 with ``TAPS`` at 3, ``t3/``)
was taken from its first synthesis through placement, the clock tree,
routing, the stream and its views to ``signoff run
signoff/xpic_cru_t3.toml``, with the project's checks on the layout. Unless
a figure says otherwise it comes from one run on 2026-12-21 in the project's
checkout at commit ``6691d2d``, with ``build`` a link to an empty folder:
``make t3-signoff SIGNOFF_FLAGS=--record`` (2,720 s, beside a clean clone
building the earlier releases), then ``signoff run
signoff/measure/t3_window.toml --only power``. The sign-off figures are the
rows of ``xpic_cru_t3`` in ``runs/signoff.csv`` (commit ``649adae``).

First synthesis
---------------

``make t3-synth`` synthesizes the derivative's source at the slow corner with
the technology LEF for wires, keeping each tap's update (``cru_tap_t3``)
whole so that placement can find each tap by name. Cells by unit, against
the first synthesis at three taps (run r01, before the register copies, the
read registers and the revisions) and against revision 1.2 at two taps:

.. list-table::
   :header-rows: 1

   * - Unit
     - r01, three taps
     - 1.2, two taps
     - Derivative
     - Derivative less r01
   * - Canceller ``u_canc``
     - 24,846
     - 21,663
     - 33,145
     - +8,299
   * - Carrier loop ``u_carrier``
     - 12,409
     - 15,017
     - 15,423
     - +3,014
   * - Estimator ``u_est``
     - 8,198
     - 8,302
     - 8,323
     - +125
   * - Rest (top, register file and interface, alignment, BIST)
     - 2,023
     - 2,003
     - 2,170
     - +147
   * - Total, memories included
     - 47,476
     - 46,985
     - 59,061
     - +11,585
   * - Registers
     - 4,156
     - 4,915
     - 5,780
     - +1,624

The plan's estimate with the copies is 57,000 cells: the derivative lies
2,061 cells (3.6%) above it, well inside the locked ceiling of 114,000
(sign-off ``size`` counts 58,573 without buffers and ties). The growth over
r01 has the same causes as 1.0's at two taps, where 39,118 cells became
1.2's 46,985 (+7,867): the register copies that hold every latency-fixed
register to 20 loads (runs r06, r09 and r13), with the logic that each copy
repeats, the read registers at the memories (run r17) and the revisions.
At three taps the copy groups of the canceller double (valid, shift and
token copies sized by ``TAPS``, ``t3/README.rst``), the carrier loop adds the
error copies of the third tap (+406 over 1.2), and keeping the three updates
whole costs 732 cells against the same source synthesized flat (58,329).
The 1.2 source synthesized at three taps gives 58,471 cells.

Outline
-------

By 1.0's rule (the floorplan document, Three-tap derivative): 1,129,626 um2
of cells and memories at 53% of the core give 2,131,369 um2; at 3:2 the
core is 3,725 sites by 315 rows, 1,788.00 x 1,190.70 um (2,128,972 um2,
53.1%), and with 1.0's margins the die is 1,808.16 x 1,213.38 um,
2,193,985 um2 (sign-off ``placement``: ``die_area_um2`` 2.194e6). The
configuration carries no die-area goal.

Arrangement
-----------

The memories, pins, straps and spare groups follow 1.0's rules over the new
outline (the floorplan document). The taps were judged at placement and
global route in trial runs before the adopted settings were committed;
their folders were not kept and their settings are not in the repository,
so the figures below are those read from the flow's reports at the time,
at the stage named, and cannot be rebuilt.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Setup at the slow corner (flow)
     - Finding
   * - No bands; taps where their nets are shortest (synthesis flat)
     - +0.515 ns routed
     - the three taps' registers interleaved over the west half
   * - Update and error copies in bands kept through the clock tree
     - not routed
     - clock arrivals spread 0.78 ns and a clock slew fault, since the
       regions barred the tree's buffers
   * - Each tap's update and complex products kept whole, in bands
     - +0.536 ns
     - the carrier's ``back_cos13_c[*][15]`` copies reached 24 to 27 loads,
       over the limit of 20
   * - Product registers in the bands as well
     - +0.216 ns
     - the product registers were drawn to the band edges, 0.3 ns lost
   * - Update and error copies in bands for global placement only (adopted)
     - +0.385 ns placed, +0.382 ns after the tree, +0.464 ns at global
       route, +0.510 ns routed
     - the taps stand in three bands, products east of them in the same
       order; the tables are in the floorplan document

Placed setup, with scan flip-flops, clock gates, derates and uncertainty,
is positive (+0.385 ns), within the 5% of the period (0.375 ns) asked of
it before routing, so no long path called for a change in the RTL. After
placement the most loaded register of the latency-fixed paths drives 20
(``u_canc.token[14]``), the third tap's included (``make check-fanout`` on
the placed DEF).

First full pass
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Placement (``build/t3/place``)
     - +0.385
     - -0.248 before repair
     - 65,199
     - 929,818
     - 59.6%
   * - Clock tree
     - +0.382
     - +0.101
     - 66,074
     - 945,720
     - 60.3%
   * - Global route (3 gcell edges over the adjusted capacity, all with
       free tracks)
     - +0.464
     - +0.098
     - 66,376
     - 946,393
     - 60.3%
   * - Routed (flow, extracted)
     - +0.510
     - +0.082
     - 66,398
     - 946,549
     - 60.4%
   * - Sign-off
     - +0.739
     - +0.087
     - 66,387 placed
     - 946,453
     - 60.3%

Utilization counts cells and memories over the core. The clock ``clk``
reaches its sinks in 1.29 to 1.63 ns at the slow corner after routing
(spread 0.33 ns; sign-off's clock skew figure 0.128 ns, port registers
within 0.070 ns of their mean),
with a worst slew of 62.5 ps at the typical corner. The router left no
marker, and 39 antenna diodes went in at global route.

Sign-off excerpt::

    signoff 1.6d: xpic_cru_t3 (block, ihp-sg13g2)
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=15800 bench_symbols_per_cycle=1 bench_latency_cycles=160
      synth_cells=59057 die_area_um2=2.194e+06 core_area_um2=2.129e+06
      cell_area_um2=9.4645e+05 wire_length_um=3.034e+06 power_mw=79.493
      period_ns=7.5 setup_slack_ns=0.73903 hold_slack_ns=0.087383 ...
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: frozen, rebuilt, levels, record

The checks that the excerpt leaves out (structure, grid, antenna,
crossings, coverage, parasitics, electrical, corners, constrained,
exceptions, sdc, macros) passed as well. ``frozen`` and ``rebuilt`` do not
apply, since the derivative has its own outline and no earlier layout;
``record`` compares nothing on a first run. The static drop is 0.065% of
VDD (0.78 mV) from the 216 feed points of each rail.

Worst paths
-----------

Mode ``func``, setup at the slow corner, +0.739 ns: from tap 1's coefficient
copy ``u_canc.g_tap[1].u_tap.coef_re_c[0][0]`` to its product register
``u_canc.g_prod[1].u_cmul.prod_rr[27]``. The stage is the filter's 12 x 16
complex product, 35 cells deep, and the path crosses from tap 1's band
(x about 340 um) to the product registers east of it (x about 935 um), so
wire adds to the multiplier. The coefficient register is clocked behind the
tap's accumulator gate at 1.63 ns and the product register behind the
products' gate at 1.46 ns, which costs 0.17 ns. The next paths are the alignment buffer's read register of port B into tap 0's
products (+0.768 ns).

Mode ``shift``, setup at the slow corner, +1.212 ns: the bounded crossing
from the register interface's held address ``u_regif.hold_addr[1]``
(``reg_clk``) to the read register ``u_regs.rd_hold[12]`` (``clk``), under
its 7.5 ns bound. The read multiplexer of the register file ends in two
cells of drive 1 with 77 and 65 fF of load, whose slews reach 1.0 and
1.2 ns: the multiplexer gathers words from across the core, the taps'
coefficients among them, into the register file at its centre
(x about 1,000 um).

Hold at the fast corner, both modes, +0.087 ns: the input ``bist_din[9]`` to
``u_bist.mem_din[9]``, a port straight into a register; the next is
``cross_i[2]`` into the delay line's first register (+0.091 ns). The
memories' input pins hold +0.102 ns or more (``u_est.sym_word[24]`` to the
symbol delay).

Power
-----

Typical corner, mode ``func``, the ``workload`` run:

.. list-table::
   :header-rows: 1

   * - Measure
     - 1.2 (run r24)
     - Derivative
   * - Whole run (sign-off ``power``)
     - 69.16 mW
     - 79.49 mW (+14.9%)
   * - Throughput window, 86,700 to 117,420 ns
       (``signoff/measure/t3_window.toml``)
     - 94.58 mW
     - 110.68 mW (+17.0%)
   * - Window, canceller ``u_canc``
     - 26.67 mW
     - 40.02 mW
   * - Window, estimator, carrier loop, top level
     - 24.94, 20.70, 11.97 mW
     - 24.76, 21.70, 13.91 mW

The window's units come from ``scripts/power_breakdown.py`` on the power
run's instance table with the final netlist. The third tap adds half of the
canceller's power, as it adds half of its cells; the rest of the design is
within 2 mW of 1.2's.

Project checks
--------------

``make t3-checks`` in the same run passed the reset, latency, scan, chain,
stage, fanout, view, abstract, feed-point, proof and two-tap checks::

    check-latency: PASS phase loop 8, tap update 12, input to output 160 at windows 16, 64, 256
    check-scan: PASS 8 chains, 5780 flip-flops, every pattern leaves after its chain's length
    check-stages: PASS 17 stages use at least 45% of the period, the least 50.3% (slicer and error, n+13)
    check-fanout: PASS 5389 registers, the most loaded drives 20 (u_canc.token[14]$_DFF_PN0_)
    check-abstract: PASS every pin and strap of the layout is in the abstract ...
    check_floorplan: all passed
    prove-t3: 5799 registers paired, 18574 points compared, 1078 macro pins, 21 s
    prove-t3-taps2: PASS

It failed on three targets, ``check-t3-names``, ``check-t3-names-bad`` and
``prove-t3-bad``, because they read the 1.2 layout and synthesis, which a
checkout that has built only the derivative lacks; ``make signoff`` builds
1.2 first. ``prove-t3-bad`` now names the 1.2 synthesis as a prerequisite
(commit ``acca762``). Run again in the same checkout, with the 1.2 layout of
a clean clone of commit ``6691d2d``::

    names: 362 names of the derivative, 367 of the two-tap macro, 326 kit names shared, 0 clashes
    names: PASS no name outside the kit is defined by both macros
    check-t3-names-bad: PASS the 1.2 stream, the unprefixed stream and the empty file failed the check
    prove-t3-bad: PASS the four bad inputs failed

The pin order check (``scripts/check_pin_order.py``, commit ``a6bb6c1``)
holds the derivative's pins to 1.0's order on each side, layer and pitch,
and failed as it must with two west pins exchanged::

    check_pin_order: PASS same pins, sides, layers, order and pitch
    check-t3-pins-bad: PASS the exchanged pins failed

Clean build
-----------

A clean clone of commit ``6691d2d``, with ``build`` a link to an empty
folder, an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set, ran ``make signoff`` in 7,543 s beside
the run above. It rebuilt 1.0, 1.1 and 1.2, the grade and the low-power
build to their recorded sums after the shared scripts had taken the
derivative's settings, and the derivative to the same final DEF, netlist
and synthesis as the checkout, byte for byte::

    eco: the rebuilt 1.0 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    metal: the rebuilt 1.1 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru-eco: 32 passed; not applicable: lock, levels
    SIGNOFF PASS xpic_cru-metal: 32 passed; not applicable: lock, levels
    SIGNOFF PASS xpic_cru_150: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF OPEN xpic_cru_lp (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
    figures: power_mw=94.58
    SIGNOFF FAIL xpic_cru_t3 (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels
    t3-checks: PASS
    figures: power_mw=110.68
    check-sums: PASS
    check-sums-bad: PASS the changed netlists failed their sums

Every project check of the five earlier builds passed. The derivative's
``record`` check failed there because that commit has no row of
``xpic_cru_t3`` in ``runs/signoff.csv``, which the run above wrote and
commit ``649adae`` holds; its checks passed in full, the name check and the
proof's bad inputs among them. ``make check-cases`` regenerated all five
case sets equal byte for byte.

The same clone, brought to commit ``ebfaea3``, which holds the row, ran
``make t3-signoff`` on its unchanged layout (2,185 s)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: lock, frozen, rebuilt, levels
    t3-checks: PASS

with the pin order check and its bad case among the checks.

Misses and open items
---------------------

Sign-off passed, and no project check missed on the layout, so the pending
list gains no row. Left open from this pass:

* The products are not banded: their registers follow their nets, and the
  worst path of mode ``func`` runs from a tap's band to its products.
* Keeping each tap's update whole costs 732 cells over a flat synthesis.
* The three-symbol leakage case runs as the second part of ``bubbles``,
  since the bench takes twelve runs (run r26).
* The arrangements tried before the adopted one cannot be rebuilt (above).
* The die-area goal, 2,193,985 um2, is not yet in the locked limits.
