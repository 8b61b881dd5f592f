r31 Compact build: outline, register copies and closure
======================================================

The compact build ``xpic_cru_compact`` is revision 1.2's function with the
top module renamed, laid out in the locked outline of 1,482.72 x 997.92 um
(1,479,636 um2, 88% of 1.0's die). Its source is the 1.2 source with
``compact/rtl.patch``, its benches take ``compact/bench.patch``, and its
synthesis keeps 1.2's unit names (``suffix=`` empty, commit ``2a7f051``), so
that the netlist is 1.2's with the top renamed: 46,985 cells, 4,915
registers, 980,972 um2 with the memories, 68.8% of the new core. Unless a
figure says otherwise it comes from one checkout at commit ``a62339d`` with
``make compact``, ``make compact-copies-report`` and ``make compact-signoff
SIGNOFF_FLAGS=--record``, and the flow's figures are laypnr's own reports
with its extraction. The floorplan document, section Compact build, states
each choice of the floorplan with its figure.

Floorplan
---------

Three 2P memories and the 1P table keep 1.0's corners and orientations. The
two south memories leave 56.90 um between them. With the gap open, the power
grid generator stopped (``PDN-0179``, a remaining channel on Metal1 for VDD
at x = 723.36 to 759.36 um), since no VDD strap on TopMetal1 crosses the
36.9 um of rows between the keep-outs. The gap is closed like a channel (a
new setting, off for the earlier builds), and the supply check of the grid
skips Metal5 straps that lie over no row. The table stands 20 um west of
the history, the two keep-outs, and the 174 north pins stand at 1.44 um
from x = 20 um to 269.1 um, west of the table's keep-out at 323.17 um.
Placement aims at a density of 0.75 with routing weights.

Register copies
---------------

The new stage after global placement (``flow/register_copies.tcl``) groups
equal latency-fixed registers, sizes each group that holds an RTL copy to
ceil(loads / 16), and assigns the loads by place with at most 20 a register.
Three ways of assigning were built, each a setting of the stage:

- ``place``: the registers that stay share the loads by place, and surplus
  copies are merged (0 clones, 431 merged);
- ``merged``: the registers that stay keep their own loads, and only the
  loads of merged registers move to the nearest register with room;
- ``clones`` (adopted): every copy is merged into its group's first register,
  and a clone of it, named after it, is made for each further cluster of
  loads (525 clones, 956 merged).

All three give 431 registers fewer than 1.2's RTL copies. Sign-off's
``equiv`` and the project's proof (``make prove-compact``) passed ``place``,
but sign-off's ``rtl`` check failed it: 232 registers of the carrier loop
and the table's address differed on the layout of commit ``26e80bc``, and
1,209 on the trial rebuilt at ``a62339d``. That check pairs registers by
name and does not prove two named copies equal, so a load moved between two
registers that both stay has no partner in the RTL. ``merged`` and
``clones`` passed ``rtl`` and ``equiv``. ``clones`` gives every load the
nearest register of its group, as ``place`` does, so it was adopted.

The table's read registers stay at the table's pins: its 96 copies of 1.2
(three of each read bit) became 32 registers, one a bit, beside the table's
own read register, so each read bit drives two register inputs instead of
four. Figures on the routed layouts, ``make compact-copies-report`` (slow
corner, the flow's extraction; the copy groups are the registers equal to an
RTL copy, ``flow/register_groups.tcl``):

.. list-table::
   :header-rows: 1

   * - Routed layout
     - 1.2's RTL copies (``COMPACT_REGISTER_COPIES=``)
     - Copies from placed loads (adopted)
   * - Registers of the copy groups
     - 1,533
     - 1,069
   * - Their cell area
     - 97,430 um2
     - 67,991 um2
   * - Routed wire on their outputs
     - 140,918 um
     - 79,252 um
   * - Table read registers
     - 96
     - 32
   * - Worst table read, memory to register
     - +1.284 ns (``table_sin_c2[12]``)
     - +1.443 ns (``table_rq[10]``)
   * - Worst path from a table read register
     - +0.717 ns, to ``u_rotator.prod_ri[27]``
     - +0.582 ns, to ``u_rotator.prod_ir[27]``
   * - Cells, cell area, utilization
     - 53,349, 778,777 um2, 78.4%
     - 53,341, 753,168 um2, 76.5%

The most loaded register after placement drives 20 loads (the fanout check
on the placed DEF: ``u_canc.carry_q15_c[0][11]``, 4,089 registers). On the
routed layout ``u_carrier.dec_i13_c[0][0]`` reads 23 behind inverters,
because timing repair after placement cloned load gates of it; the limit is
held after placement, as the specification states it.

Congestion
----------

The cells take about 72% of the free rows, against 62% for 1.2 in 1.0's
core. Every global-route overflow of the trials stood on Metal2 under a
TopMetal1 strap in the canceller (x = 485.08, 535.08 and 635.08 um), one
track over a gcell edge whose capacity the strap's via stacks cut to 7, with
free tracks beside it (``GRT-9010``). Placement weighs the routes, holds an
8 um column under each strap to a quarter density during global placement
(``flow/strap_columns.tcl``), and global route cuts Metal2 by 0.6. A slew
repair after the clock tree (``flow/tree_slew_repair.tcl``) takes the pins
that the tree's legalization left over the target, which the build's 1.0 ns
limit had caught at the enable of ``u_est``'s clock gate (1.05 ns) in the
clock-tree report of the ``clones`` trial.

Each trial is a settings file, run with ``make compact-global-route
COMPACT_EXTRA_SETTINGS=flow/compact_trial_NAME.tcl
COMPACT_DIR=build/compact_NAME`` (``make compact COMPACT_REGISTER_COPIES=
COMPACT_DIR=build/compact_rtl_copies`` for the layout without the stage),
all at commit ``a62339d``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers cloned, merged
     - Setup placed, global route
     - Overflow, tightest area
     - Finding
   * - Adopted
     - 525, 956
     - +0.493, +0.489 ns
     - 0, 99%
     - routed +0.564 ns, 0 markers
   * - ``place_loads``
     - 0, 431
     - +0.535, +0.533 ns
     - 0, 96%
     - ``rtl`` fails (1,209 registers)
   * - ``merged_loads``
     - 0, 431
     - +0.647, +0.539 ns
     - 0, 90%
     - ``rtl`` passed on the layout of commit ``26e80bc``; loads stay by RTL
       index
   * - ``reset_merges`` (no merge of registers without reset)
     - 878, 956
     - +0.661, +0.587 ns
     - 1, 103%
     - 25,600 um2 more cells
   * - ``timing_driven`` (no routing weights)
     - 525, 956
     - +0.749, +0.679 ns
     - 1, 106%
     -
   * - ``metal2_cut`` (Metal2 at 0.65)
     - 525, 956
     - +0.493, +0.489 ns
     - 0, 97%
     - the same placement; 0.6 is kept as margin
   * - ``no_columns``
     - 525, 956
     - +0.529, +0.456 ns
     - 0, 104%
     -
   * - ``half_columns``
     - 525, 956
     - +0.554, +0.547 ns
     - 1, 102%
     -
   * - no register-copies stage
     - 0, 0
     - +0.585, +0.602 ns
     - 0, 90%
     - routed 778,777 um2

The single edge comes and goes with small changes, so the columns are
adopted for the peak they take off (99% against 104%), not for a count that
one trial gives.

Sign-off
--------

``make compact-signoff SIGNOFF_FLAGS=--record`` on the layout of commit
``a62339d`` (the final DEF, netlist and synthesis whose sums stand in
``compact/release/xpic_cru.sha256``) gave::

    PASS  rtl          7 of 7 items passed, 1300 s
    PASS  goals        4 of 4 items passed, 0 s
      die_area_um2 : 1.4796e+06 (at most 1.48e+06)
    SIGNOFF PASS xpic_cru_compact: 31 passed; not applicable: frozen, levels, record

and ``make compact-checks`` passed every check of the project on it,
``prove-compact`` among them (``PASS the copies netlist equals 1.2's
synthesis with 525 clones and 956 merged registers paired``).

.. list-table::
   :header-rows: 1

   * - Target
     - 1.2 (runs r21, r24)
     - Compact build
     - Check
   * - Die
     - 1,579.20 x 1,062.18 um
     - 1,482.72 x 997.92 um = 1,479,636 um2
     - sign-off ``goals``
   * - Setup, slow corner, func and shift
     - +0.823, +1.307 ns
     - +0.687 ns (``u_back.prod_ii[1]`` to ``ec_i15_c[0][3]``), +0.792 ns
     - sign-off ``slack``
   * - Hold, fast corner, func and shift
     - +0.056 ns
     - +0.099 ns (``reg_wdata[24]``); memory inputs +0.1187 ns or more
       (no memory pin among the five worst of clock ``clk``, whose fifth
       is +0.1187 ns)
     - sign-off ``slack``
   * - Worst data slew, slow corner
     -
     - 0.92 ns (limit 1.0 ns of the build's constraints)
     - sign-off ``electrical``
   * - Load on a table read bit
     -
     - 20.4 fF at ``A_DOUT[7]`` (Liberty limit 64 fF)
     - sign-off ``electrical``
   * - Clock skew, insertion, slew (clk)
     - 0.117 ns, 1.42 ns, 81.5 ps
     - 0.140 ns, 1.33 ns, 65.8 ps
     - sign-off ``clocks``
   * - Latencies, stage balance
     - 8, 12, 160; 47.7%
     - 8, 12, 160; least 53.7% (slicer and error, n+13)
     - ``make compact-checks``
   * - Fanout after placement
     - most 19
     - most 20
     - ``make compact-checks``
   * - Scan
     - eight chains
     - 7 of 629 on clk, 1 of 81 on reg_clk
     - ``make compact-checks``
   * - Utilization, placed and routed
     - 68.6% routed
     - 75.1% placed, 76.5% routed (53,341 cells, 753,168 um2)
     - flow reports
   * - Power, whole run and window
     - 69.16, 94.58 mW
     - 65.62, 90.37 mW
     - ``signoff/measure/compact_run.toml``, sign-off ``power``
   * - Static IR drop
     - 0.07%
     - 0.106% (VDD), 0.095% (VSS)
     - sign-off ``ir``
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - sign-off ``routing``, ``drc``, ``lvs``
   * - Mutants, coverage, planted faults
     - 28 of 30, 19 of 20; 99.3%, 97.0%; 10 of 10
     - 28 of 30, 19 of 20; 99.3%, 97.0%; 10 of 10
     - sign-off ``mutants``, ``coverage``, ``faults``

The ``rtl`` check left 680 of 17,998 compare points, the canceller's
products among them, to 64 random runs of 20,000 cycles, which found no
difference. Power is 3.5 mW under 1.2's over the whole run and 4.2 mW
under it over the window; its parts were not compared with 1.2's.

Not run or open
---------------

- The release run from a clean clone, with the six earlier builds at their
  sums, is recorded in the release record.
- The ``rtl`` check cannot follow a load moved between two registers that
  both stay, so the stage merges every copy and rebuilds the clones.
- After routing one register reads 23 loads behind inverters, from gate
  cloning in timing repair.
- The stage made no clone for a register over 20 loads, since 1.2's
  synthesis has none; its clones rebuild the copies of merged groups.
