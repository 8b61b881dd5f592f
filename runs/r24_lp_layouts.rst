r24 Low-power build: 1.2 over the window, and layouts for power
==============================================================

The low-power build ``xpic_cru_lp`` is revision 1.2 laid out anew in the 1.0
outline for power at 7.5 ns. Its power is taken over the ``workload`` run's
throughput window, 86,700 to 117,420 ns (edges 11,560 to 15,656), in mode
``func`` at the typical corner. This run measured 1.2 over that window, then
built the layouts below, each with the 1.0 flow (``make lp`` on a folder of
its own) and one change against an earlier one, and took sign-off's
``power`` on each routed layout (``signoff run signoff/xpic_cru_lp.toml
--only power -D layout=...``).

Revision 1.2 over the window
----------------------------

``signoff run signoff/measure/metal_window.toml --only power`` ran on the
layout of 1.2 rebuilt to its sums (``eco/metal/release``), with the build's
locked power settings. The whole-run figure is that of release 1.3's build
(run r23). ``scripts/power_breakdown.py`` summed ``power/instances.tsv`` of
each by group, unit and cell kind; the register clock pins are estimated from
each register's clock toggles and the Liberty energy of a clock edge with
the data held.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Window
     - Whole run
   * - Total
     - 94.58
     - 69.16
   * - Internal, switching, leakage
     - 72.13, 22.44, 0.010
     - 54.74, 14.41, 0.010
   * - Clock, sequential, combinational, macro
     - 10.94, 37.78, 20.45, 25.40
     - 9.44, 28.30, 11.55, 19.87
   * - Registers, of which clock pins with the data held
     - 25.73, 13.07 with the copies
     - 18.91, 11.18 with the copies
   * - Fanout copies (registers named ``*_c``)
     - 12.05
     - 9.38
   * - Clock network (tree buffers and clock gates)
     - 10.94
     - 9.44
   * - Logic
     - 18.47
     - 10.38
   * - Repair, port and hold buffers
     - 1.98
     - 1.17
   * - Memories
     - 25.40
     - 19.87
   * - Spares
     - 0.006
     - 0.006

By unit over the window, logic cells counted with the unit of the nets they
drive: ``u_canc`` 26.67 mW, ``u_est`` 24.94, ``u_carrier`` 20.70, the top
level (clock tree, port and repair buffers) 11.97, ``u_align`` 9.25 (its
memory included), ``u_bist`` 0.52, ``u_regif`` 0.26, ``u_regs`` 0.24. By
cell kind: 4,968 scan flip-flops 37.79 mW, the four memories 25.40, 3,680
buffers 10.60, 5,491 inverters 3.78, and no other kind over 3 mW. The
ranking that followed: registers and their clock pins (the RTL's clock gates
and the tree), the clock network (its cells and slew), logic switching
(placement and sizing), then repair buffers.

Layouts
-------

Every layout uses the grade's floorplan, memory places, spare groups and
read registers held at their pins, and repairs hold at the memory clock pins
against 0.1 ns. The estimate is ``make lp-estimate`` after the clock tree
(estimated wires, the window's activity on the stage's own netlist). Power
is sign-off's over the window; registers include the fanout copies. Setup
and hold in the flow are its routed report at the slow and fast corners;
sign-off's are ``slack`` where it ran.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Estimate (mW)
     - Power (mW)
     - Registers
     - Clock network
     - Logic
     - Repair buffers
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - A0
     - the grade's settings at 7.5 ns, 1.2's source
     - 97.67
     - 94.38
     - 37.48
     - 10.44
     - 18.45
     - 2.63
     - +0.560 / +0.097
     - not run
     - 53,578
     - 778,657
     - 68.9%
   * - A1
     - A0 with power recovery after the tree (floor 0.2 ns) and global route (0.05 ns), drive-2 clock leaves
     - 95.55
     - 92.35
     - 37.23
     - 9.01
     - 18.21
     - 2.52
     - +0.342 / +0.092
     - not run
     - 53,637
     - 772,261
     - 68.5%
   * - A2
     - A1 with the power patch's nine clock gates
     - 93.35
     - 90.08
     - 35.60
     - 8.58
     - 18.25
     - 2.26
     - +0.265 / +0.086
     - not run
     - 53,501
     - 772,423
     - 68.5%
   * - A3
     - A2 with placement density 0.7
     - 
     - 89.95
     - 35.61
     - 8.57
     - 18.29
     - 2.10
     - +0.148 / +0.091
     - +0.447 / +0.097
     - 53,486
     - 772,771
     - 68.6%
   * - A4
     - A2 with clock skew limit 0.3 ns
     - 
     - 90.39
     - 35.64
     - 8.91
     - 18.22
     - 2.24
     - +0.183 / +0.092
     - not run
     - 53,499
     - 771,800
     - 68.5%
   * - A5
     - A3 with power-priced placement and repair at every stage
     - 
     - stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - A6
     - A3 with the tree aimed at 0.18 ns of slew
     - 92.64
     - 89.66
     - 35.68
     - 8.36
     - 18.22
     - 2.02
     - +0.155 / +0.082
     - not run
     - 53,368
     - 769,944
     - 68.4%
   * - A7
     - A6 with recovery floors 0.1 and 0 ns
     - 
     - 89.65
     - 35.68
     - 8.36
     - 18.21
     - 2.02
     - +0.099 / +0.089
     - not run
     - 53,358
     - 769,522
     - 68.4%
   * - A8
     - A6 with drive-1 leaves aimed at 0.25 ns
     - 
     - 88.58
     - 35.39
     - 7.52
     - 18.20
     - 2.08
     - +0.140 / +0.087
     - +0.419 / +0.091
     - 53,551
     - 769,939
     - 68.4%
   * - A9
     - A6 with drive-1 leaves aimed at 0.2 ns
     - 
     - 91.26
     - 35.67
     - 10.00
     - 18.34
     - 1.86
     - +0.195 / +0.074
     - not run
     - 53,763
     - 775,422
     - 68.7%
   * - A10
     - A8 with drive-1 to drive-4 buffers above the leaves
     - 
     - 88.36
     - 35.39
     - 7.22
     - 18.22
     - 2.14
     - +0.109 / +0.071
     - not run
     - 53,709
     - 771,996
     - 68.5%
   * - A11
     - A8 with hold at the memory clock pins repaired against 0.05 ns
     - 
     - 88.61
     - 35.40
     - 7.51
     - 18.25
     - 2.06
     - +0.117 / +0.061
     - not run
     - 53,532
     - 770,358
     - 68.4%
   * - A12
     - A8 with placement density 0.85
     - 
     - 88.82
     - 35.58
     - 7.82
     - 18.23
     - 1.80
     - +0.151 / +0.068
     - not run
     - 53,104
     - 767,159
     - 68.2%
   * - A13
     - A8 without timing weights in placement
     - 
     - 88.41
     - 35.21
     - 7.62
     - 18.27
     - 1.92
     - +0.181 / +0.082
     - not run
     - 53,217
     - 769,333
     - 68.3%
   * - A14
     - A10 aimed at 0.23 ns
     - 
     - 89.10
     - 35.52
     - 7.93
     - 18.30
     - 1.96
     - +0.214 / +0.088
     - not run
     - 53,720
     - 773,002
     - 68.6%
   * - A15
     - A10 aimed at 0.22 ns
     - 
     - 89.02
     - 35.43
     - 7.77
     - 18.21
     - 2.22
     - +0.160 / +0.087
     - not run
     - 54,092
     - 775,654
     - 68.7%
   * - A16
     - A15 with the capture gates
     - 
     - 88.14
     - 34.77
     - 7.71
     - 18.23
     - 2.04
     - -0.385 / +0.077
     - not run
     - 54,170
     - 777,641
     - 68.9%
   * - A17
     - A6 with drive-1 leaves aimed at 0.24 ns, capture gates
     - 
     - 88.29
     - 34.59
     - 8.01
     - 18.23
     - 2.08
     - -0.187 / +0.080
     - not run
     - 54,005
     - 776,246
     - 68.8%
   * - A18
     - A17 without timing weights in placement
     - 90.33
     - 87.35
     - 34.51
     - 7.32
     - 18.39
     - 1.75
     - +0.066 / +0.091
     - +0.069 / +0.096
     - 53,054
     - 769,369
     - 68.3%
   * - A19
     - A18 with drive-1 to drive-4 buffers above the leaves
     - 
     - 87.33
     - 34.48
     - 7.28
     - 18.20
     - 1.98
     - -0.140 / +0.067
     - not run
     - 53,458
     - 775,124
     - 68.7%
   * - A20
     - A18 with placement density 0.6
     - 
     - 88.69
     - 34.63
     - 8.45
     - 18.35
     - 1.87
     - -0.105 / +0.086
     - not run
     - 53,408
     - 772,250
     - 68.5%
   * - A21
     - A18 with placement density 0.8
     - 
     - 87.41
     - 34.53
     - 7.52
     - 18.27
     - 1.69
     - +0.058 / +0.084
     - not run
     - 53,168
     - 770,273
     - 68.4%
   * - A22
     - A18 with power-priced global placement
     - 
     - 88.01
     - 34.55
     - 7.99
     - 18.19
     - 1.90
     - -0.079 / +0.072
     - not run
     - 53,419
     - 774,544
     - 68.7%
   * - A23
     - A18 with the tree builder's own leaf cells, drive 1 to 8
     - 
     - 87.51
     - 34.57
     - 7.43
     - 18.22
     - 1.90
     - -0.018 / +0.082
     - -0.028 / +0.099
     - 52,858
     - 771,320
     - 68.5%
   * - A24
     - A18 with clock skew limit 0.25 ns
     - 
     - 87.26
     - 34.51
     - 7.35
     - 18.25
     - 1.76
     - -0.010 / +0.071
     - -0.018 / +0.103
     - 53,199
     - 769,462
     - 68.4%
   * - A25
     - A18 with a buffer ahead of each port A capture gate's clock pin
     - 
     - 87.29
     - 34.52
     - 7.32
     - 18.28
     - 1.77
     - +0.044 / +0.093
     - +0.054 / +0.095
     - 53,078
     - 767,910
     - 68.3%

   * - B1
     - A18 with hold repaired against 0.05 ns of margin everywhere
     -
     - 87.36
     - 34.52
     - 7.31
     - 18.29
     - 1.85
     - +0.069 / +0.054
     - not run
     - 53,191
     - 769,890
     - 68.4%
   * - B3
     - B1 with clock skew limit 0.25 ns
     -
     - 87.73
     - 34.60
     - 7.32
     - 18.60
     - 1.82
     - +0.038 / +0.055
     - not run
     - 53,119
     - 773,818
     - 68.6%
   * - B4
     - A18 with placement density 0.75
     -
     - not run
     -
     -
     -
     -
     - -0.061 / +0.080
     - not run
     - 53,248
     - 773,045
     - 68.6%
   * - A26
     - A18 with the constellation in use on the free clock (adopted)
     - 90.50
     - 87.53
     - 34.60
     - 7.52
     - 18.28
     - 1.74
     - +0.051 / +0.073
     - +0.071 / +0.086
     - 53,027
     - 769,649
     - 68.4%
Memories take 25.39 mW in every layout.

The estimate after the clock tree read 3.3 to 3.6% above sign-off in each
of the six layouts where both ran, and ranked them alike. ``make
power-estimate-bad`` saw the estimate stop on a wrong scope in the bench, on
a window past the run's end, on a bench that fails (vectors for 7.5 ns run
at 8 ns) and on the activity of another netlist (24.3% of the pins
annotated, under 95%). On the routed
1.2 layout it read 97.77 mW against 94.58 mW, nearly all of the difference
in wire switching on estimated wires.

Sizing and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

A0 shows that the grade's flow at 7.5 ns gives 1.2's power (94.38 mW). A1
recovers power after the repairs of the tree and of global route
(``repair_timing -recover_power 100``, which sized down 947 cells after the
tree) and builds the tree's leaves from drive-2 buffers: the clock network
fell from 10.44 to 9.01 mW. Recovery stops at a setup floor of 0.2 ns after
the tree and 0.05 ns after global route. In the grade's layouts (run r22)
the flow's routed setup read 0.076 to 0.218 ns below sign-off's, and here
ordinary paths read 0.28 to 0.30 ns below (A3, A8); lower floors (A7) gave
nothing. The leaves' cell and the slew that the tree aims at count most:
drive-1 leaves at 0.25 ns (A8) took the network to 7.52 mW, but sign-off's
``clocks`` check read 156 ps at the typical corner on eight register pins,
over its 150 ps. At 0.2 ns the drive-1 leaves held fewer sinks and the tree
grew to 1,253 leaves (A9, 10.00 mW); 0.24 ns keeps the typical slew within
the limit. A wider skew limit (A4, A24) and smaller buffers above the
leaves (A10, A14, A15, A19) moved the figure by less than 0.3 mW either way.

Hold repair at the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repairing hold at the memory clock pins against 0.05 ns instead of 0.1 ns
(A11 against A8) changed the window power by 0.03 mW, within the spread of
the layouts, and left the least hold at +0.061 ns in the flow. The build
keeps 0.1 ns. A hold margin of 0.05 ns everywhere (B1 against A18) changed
it by 0.01 mW. B1 to B4 ran on the first power patch, like A16 to A25.

Placement
~~~~~~~~~

A density of 0.7 (A3) gave 0.13 mW; 0.6 and 0.85 were worse. Placement
without timing weights (A13, A18) keeps every net short and puts fewer
repair buffers in: A18 has 3,563 of them against 5,409 in A17, and its clock
network is 0.69 mW lower. Power-priced placement and repair with random
input activity (``tools/power_hook.tcl``) stopped at an antenna fault after
global route when it ran at every stage (A5), and cost 0.65 mW when it ran
at global placement only (A22).

Clock gates in the RTL
~~~~~~~~~~~~~~~~~~~~~~

``scripts/register_enables.py`` counted, over the window, how often each of
1.2's 91 register enables is true: every valid is true at all 4,096 edges,
so the delay lines, products and loops load every edge, and 14 of the 17
gates of 1.0 are open throughout. ``lowpower/rtl.patch`` gates the groups of
four flip-flops or more that stay idle; A2 against A1 measured 2.27 mW for
it, registers 1.63 mW and the clock network 0.43 mW of that, with the
constellation in use still behind its gate (three flip-flops more than the
final patch, see below). By each group's flip-flops, idle edges and the
clock pin's energy, the hunks of the final patch save:

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops
     - Clock pins (mW)
   * - ``u_tap.u_mu_gate``, both taps
     - 80
     - 0.224
   * - ``u_carrier.u_active_gate``
     - 50
     - 0.141
   * - ``u_est.u_token_gate``
     - 52
     - 0.146
   * - ``u_est.u_count_gate``
     - 45
     - 0.126
   * - ``u_bist.u_dout_gate``
     - 32
     - 0.089
   * - ``u_align.u_count_gate``
     - 17
     - 0.046
   * - ``u_est.u_leave_gate``
     - 32
     - 0.043
   * - ``u_regif.u_rdata_gate``
     - 32
     - 0.031

The rest of the 2.27 mW is the leaves and wires of the tree behind the
gates. ``lowpower/rtl_capture.patch`` gates four words of 1.2 that have no
enable and hold a constant word in normal operation (the port A read words,
which only BIST reads, and the BIST port's address and data), on a change
of their input; A16 against A15 measured 0.88 mW, of which the 96 memory
words' flip-flops take about 0.28 mW of clock pins and the 40 BIST
flip-flops 0.11 mW.

Each gate on a port A word compares the memory's output with the register,
so its enable comes 5.6 ns after the memory's clock at the slow corner, and
the tree builds the gate ahead of its 32 flip-flops' leaves. This gating
check is the worst path of every layout from A16 on, and the flow's repair
does not mend it when it misses after the tree: A16, A17, A19, A20, A23 and
A24 missed by 0.01 to 0.39 ns. A25 put a buffer ahead of each gate's clock
pin, which left the check at +0.023 ns after the tree, and sign-off gave
+0.054 ns at the same power as A18, which needs no such step.

Adopted layout and the goal
---------------------------

A18's settings are adopted (``flow/lp_settings.tcl``). Its source failed
the project's fanout check: behind the settings gate, synthesis gave
``u_carrier.qam_active[2]`` 21 loads counted through inverters, where 1.2
has 19, because it moved that bit into the D inputs of the eight
decision copies through an inverter pair. The final power patch keeps the
constellation in use on the free clock (three flip-flops), which gives a
most loaded register of 19; A26 is A18's settings on that source. It gave
87.53 mW over the window, against the goal of 87.0 mW (92% of 94.58 mW),
so the goal is missed by 0.53 mW after three kinds of attempt (sizing and
the clock tree, clock gates in the RTL, placement). The lowest figure of
any layout was A24's 87.26 mW, which missed setup at a capture gate.

``signoff run signoff/xpic_cru_lp.toml --record`` on A26 (commit
``5eb21a7``'s source and settings) gave SIGNOFF OPEN, with every check
passed but ``goals``, whose power goal stands on the pending list, and
``make lp-checks`` passed::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 87.528 (at most 87) [open: missed after three attempts ...]
    PASS  faults       10 of 10 items passed, 163 s
    SIGNOFF OPEN xpic_cru_lp (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record
    figures: ... power_mw=87.528 period_ns=7.5 setup_slack_ns=0.071055 hold_slack_ns=0.085697 ...
    check-fanout: PASS 4520 registers, the most loaded drives 19 (u_carrier.qam_active[2]$_DFFE_PN0P_)
    prove-lp: 4915 registers paired, 15973 points compared, 1078 macro pins, 2 s
    lp-checks: PASS

Against 1.2 it saves 7.05 mW (7.5%) over the window:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.2
     - Build
   * - Registers and fanout copies
     - 37.78
     - 34.60
   * - of which clock pins with the data held
     - 13.07
     - 11.83
   * - Clock network
     - 10.94
     - 7.52
   * - Logic
     - 18.47
     - 18.28
   * - Repair, port and hold buffers
     - 1.98
     - 1.74
   * - Memories
     - 25.40
     - 25.39
   * - Internal, switching, leakage
     - 72.13, 22.44, 0.010
     - 66.86, 20.66, 0.010
   * - Total over the window
     - 94.58
     - 87.53
   * - Whole run
     - 69.16
     - 62.80

What remains is bound by the function: the memories take 25.39 mW for one
access per port per slot, the 4,915 registers 34.60 mW, most of it at
registers that load at every edge of full traffic, and the logic 18.28 mW,
most of it switching that the data cause. The goal stands on the pending
list with this figure. The whole-run figure is ``signoff run
signoff/measure/lp_run.toml --only power`` on the same layout.

What was not run
----------------

The estimate ran on the layouts named in its column only. Sign-off timing
ran on A3, A8, A18, A23, A24 and A25 only, and ``clocks`` on A8 and from
A14 on. The settings of A5 to A25 were tried in folders of their own with
settings files that stay out of the repository; only the adopted ones are
committed.
