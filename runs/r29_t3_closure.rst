r29 Three-tap derivative: closure in the locked outline
=======================================================

The derivative ``xpic_cru_t3`` was taken from its first pass (run r27) to a
layout closed in its locked outline, whose die-area goal of 2,194,000 um2 the
copied limits now carry (commit ``6c4581d``). The RTL did not change. The
adopted layout is the tap bands of r27 with one change in the flow, a data
slew limit for the repairs (commit ``487d088``). It was built at commit
``00251ac`` and its final DEF, netlist and synthesis are held to the sums in
``t3/release/xpic_cru.sha256`` (commit ``42e7b20``). Unless a figure says
otherwise it comes from one checkout on 2026-12-21 with ``build`` a link to
an empty folder, ``make t3-signoff SIGNOFF_FLAGS=--record`` (the rows of
``xpic_cru_t3`` in ``runs/signoff.csv``, commit ``6f4b113``) and ``make
t3-slew-report``.

The lock check passed with the new limits, and ``goals`` shows the die area
beside the throughput and latency goals::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
      bench_symbols_per_cycle | 1 (at least 1)
      bench_latency_cycles/min | 160 (at least 160)
      bench_latency_cycles/max | 160 (at most 160)
      die_area_um2 | 2.194e+06 (at most 2.194e+06)
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: frozen, rebuilt, levels, record

Data slew and mode shift
------------------------

The worst path of mode ``shift`` in r27 (+1.212 ns) was the bounded crossing
from the register interface into the read registers, through the register
file's read multiplexer, whose last two cells were of drive 1 with 77 and
65 fF of load and slews of 1.0 and 1.2 ns. Repair left them because nothing
asked for less. The cells' Liberty limit is 2.5 ns at the slow corner, the
constraints set no transition limit, and the repairs keep a tenth in hand,
so placement, the tree and global route acted only on pins above 2.26 ns.
The multiplexer stands at the register file near the centre of the core and
gathers words from across it, the taps' coefficients from the west third
among them, so its drivers see long wires. The same held everywhere: 262
data pins were above 1 ns.

The derivative's settings now set ``data_max_slew`` to 0.75 ns, a tenth of
the period, and ``flow/data_slew.tcl`` applies it as a design-wide
transition limit in the detailed placement, clock tree and global route
stages, before their repairs. The clock tree, whose slews stay under 0.11 ns
at the slow corner, is unaffected. ``make t3-slew-report`` writes the slews
of every data pin of the final layout at the slow corner with the sign-off
extraction, in each mode (``flow/slew_report.tcl``; clock nets and the 624
pins of the spare cells that lie on no net are left out). The figures before
come from the same report on r27's layout, rebuilt from commit ``9c8aa0f``
with the report's script and make target of commits ``9635731`` and
``1d11392`` copied in:

.. list-table::
   :header-rows: 1

   * - Slow corner, both modes
     - r27
     - Adopted
   * - Worst data slew
     - 1.617 ns (``u_bist._505_/B``)
     - 0.845 ns (``rebuffer1300/A``)
   * - Data pins over 1.0 ns
     - 262
     - 0
   * - Data pins over 0.75 ns
     - 1,377
     - 8
   * - Data pins over 0.5 ns, func and shift
     - 5,530 and 5,524
     - 126 and 121
   * - Setup, mode ``shift`` (sign-off)
     - +1.212 ns, ``u_regif.hold_addr[1]`` to ``u_regs.rd_hold[12]``
     - +1.668 ns, ``u_regif.hold_addr[1]`` to
       ``u_canc.g_tap[0].u_tap.coef_im_c[3][4]``
   * - Setup, mode ``func`` (sign-off)
     - +0.739 ns
     - +0.817 ns
   * - Cells, cell area routed (sign-off)
     - 66,387, 946,453 um2
     - 67,697, 961,514 um2 (+1.6%)
   * - Power over the workload (sign-off)
     - 79.49 mW
     - 79.80 mW

The eight pins above 0.75 ns are the drivers and loads of four nets, each
driven by a buffer of drive 1: one between two repair buffers, the input
buffer of ``bist_addr[4]`` into its BIST register, and two into hold buffers
that the hold repair at global route added after the slew repair. The read registers' crossing is no
longer the worst path of mode ``shift``; that is now the write of a tap's
coefficient from the register interface, under the same 7.5 ns bound.

A limit of 0.6 ns was tried as well, in the same flow. It left a worst slew
of 0.742 ns and gave +0.496 ns routed in the flow, but the stage from the
slicer to the error then took 3.343 ns, 44.6% of the period, below the 45%
that the stage check asks, so 0.75 ns was kept (48.1% for that stage).

Mode func
---------

The worst path of mode ``func`` in r27 (+0.739 ns) ran from tap 1's
coefficient copy to its complex product register. Three things set it. The
product is a 12 x 16 complex multiply of 35 cells, 5.75 ns of cell delay at
the slow corner. The coefficient leaves tap 1's band at x = 340 um for the
product registers at x = 935 um, about 0.4 ns of drivers and wire, with a
drive-2 buffer on 73 fF and a NOR of drive 1 at a slew of 0.45 ns. And the
coefficient registers sit behind the tap's accumulator gate, which the tree
feeds at a leaf and follows with three levels (clock at 1.63 ns), while the
products' gate hangs three levels from the root and is followed by four
(1.46 ns), so the capture comes 0.17 ns before the launch.

The slew limit took the worst path to +0.817 ns, in the same stage, from
the canceller's delay line copy ``u_canc.line_i_c[0][1][0]`` into tap 1's
product. Four further fixes were tried, each from a
committed setting, to the stage that the table names, and none was kept:

.. list-table::
   :header-rows: 1

   * - Trial (command)
     - Setup, flow
     - Sign-off
     - Finding
   * - Adopted: bands and slew limit (``make t3``)
     - +0.592 tree, +0.390 global route, +0.456 routed; hold +0.078
     - setup +0.817, hold +0.088; memory inputs +0.109 or more
     - stages least 48.1%, fanout 20
   * - Useful skew in the tree, skew limit 0.3 ns (``make t3
       T3_DIR=build/t3_useful_skew
       T3_EXTRA_SETTINGS=flow/t3_trial_useful_skew.tcl``)
     - +0.548 tree, +0.432 global route, +0.499 routed; hold +0.068
     - not run
     - the tree builder spent no skew on purpose (``CTS-0925``: hold at a
       clock gate or a port is not checked or cannot be mended); the wider
       skew limit alone moved the tree
   * - A delay cell (``sg13g2_dlygate4sd1_1``) at the products' gate after
       the tree (``make -k t3 T3_DIR=build/t3_product_delay
       T3_EXTRA_SETTINGS=flow/t3_trial_product_delay.tcl``)
     - +0.670 tree, +0.418 global route, +0.486 routed; hold +0.076
     - not run
     - 0.03 ns at routing, within the scatter between layouts, for worse
       hold; the floorplan check cannot trace the clock through the delay
       cell and fails the chains that hold the product registers
   * - No bands, taps and products placed together (``make t3
       T3_ARRANGEMENT=flat``)
     - +0.659 tree, +0.668 global route, +0.719 routed; hold +0.082
     - setup +0.983 (tap 2's coefficient into its product), hold +0.0886 at
       the alignment buffer's ``B_BIST_DIN[0]``
     - a memory input below +0.1 ns; stages least 46.4%, fanout 20,
       worst data slew 0.675 ns
   * - No bands, with 0.15 ns of hold uncertainty at the memories in the
       repairs (``make t3 T3_ARRANGEMENT=flat
       T3_DIR=build/t3_flat_memory_hold
       T3_EXTRA_SETTINGS=flow/t3_trial_memory_hold.tcl``)
     - +0.418 tree, +0.395 global route, +0.430 routed; hold +0.082
     - setup +0.721 (the NCO's address into the table), hold +0.098 at
       ``reg_wdata[16]``; memory inputs +0.109 or more
     - setup below the adopted layout's; stages least 45.7%, fanout 20

The sign-off figures of the two trials without bands come from ``signoff
run signoff/xpic_cru_t3.toml --only slack,electrical`` on layouts built in
scratch checkouts, whose final DEFs equal those of the commands above byte
for byte. Placing the products with their taps gave the best setup, so the
crossing was a real part of the path, but it moved hold into the alignment
buffer's BIST inputs below the 0.1 ns asked of memory pins, and the margin
that mended that cost more setup on the NCO's address than the layout had
gained. The products in the bands (run r28) broke the fanout limit or drew
their registers to the band edges. Since the adopted layout holds every
target, its arrangement stays.

Hold
----

At the fast corner the worst hold in both modes is +0.0879 ns, from the
port ``main_i[8]`` into ``m_i0[8]`` (r27: +0.0874 ns, ``bist_din[9]``), so
no port-to-register path lies below r27's figure. The sign-off lists the
five worst endpoints of group ``clk``, and no memory pin is among them in
either mode. The fifth is +0.1086 ns, so every memory input holds at least
that (r27: +0.1023 ns at the symbol delay's ``A_DIN[24]``).

Fanout and stages
-----------------

After placement the most loaded latency-fixed register drives 20
(``u_canc.token[14]``, ``make check-fanout`` on the placed DEF), the third
tap's copies included. Placed setup is +0.333 ns (r27: +0.385 ns). In routed
timing every stage uses at least 45% of the period; the least is the slicer
and error, 3.605 ns or 48.1% (r27: 50.3%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Placement
     - +0.333
     - -0.244 before repair
     - 65,871
     - 936,225
     - 59.9%
   * - Clock tree
     - +0.592
     - +0.091
     - 67,362
     - 961,140
     - 61.0%
   * - Global route
     - +0.390
     - +0.100
     - 67,695
     - 961,503
     - 61.1%
   * - Routed (flow, extracted)
     - +0.456
     - +0.078
     - 67,699
     - 961,529
     - 61.1%
   * - Sign-off
     - +0.817
     - +0.088
     - 67,697 placed
     - 961,514
     - 61.1%

Stage scripts
-------------

The hook scripts that a variant's settings name (the tap bands, the slew
limit and the clock delays) were not inputs of the stage stamps, so a change
to one of them alone reran nothing. They are now (commit ``00251ac``), and
the derivative rebuilt with them to the same final DEF.

Open
----

* The adopted layout's ports hold +0.0879 ns at the fast corner, only 0.5 ps
  above r27's figure, with no margin added.
* The floorplan check follows a clock only through buffers, inverters and
  clock gates, so a delay cell in a clock path fails it.
* Layouts that differ little in their settings scatter by 0.1 to 0.2 ns of
  routed setup (run r28), so the trials above rank only by their larger
  differences.
