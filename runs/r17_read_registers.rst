r17 Read registers away from the memory pins
============================================

The flow of commit ``c97755e`` (release 1.0) was rebuilt from a clean state
on 2026-12-20. ``make signoff`` gave SIGNOFF PASS with its record check
within 2% of ``runs/signoff.csv``, and ``make checks`` passed. In mode
``func`` at the slow corner the 125 worst setup endpoints of the block are
memory read registers, from +0.821 ns. The first other endpoint is
``u_carrier.ec_i15_c[2][4]`` at +1.091 ns. The two worst, from
``build/signoff/xpic_cru/timing/func/slow_1p08V_125C/setup.rpt``::

    1   17.8006    0.0845    5.6057    7.0715 ^ u_align.u_mem.u_macro/B_DOUT[8] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    1   66.1001    0.4232    0.3992    7.4707 ^ rebuffer1286/X (sg13g2_buf_1)
                   0.4239    0.0146    7.4853 ^ u_align.align_b_rq[8]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                       0.8210   slack (MET)

    1   25.7506    0.0943    5.4801    6.9121 ^ u_carrier.u_mem.u_macro/A_DOUT[1] (RM_IHPSG13_1P_256x32_c2_bm_bist)
    4  162.4416    0.5214    0.4699    7.3820 ^ rebuffer6439/X (sg13g2_buf_2)
                   0.5291    0.0537    7.4357 ^ u_carrier.table_rq[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       0.8235   slack (MET)

The plan puts every read register along its memory's pin edge. This run
measured where they stand in the final DEF of the rebuild, traced what placed
them there, and tried to hold them at the pins on a copy of the flow in the
build folder. The measuring and trial scripts stay out of the repository.

Where they stand
----------------

A read register is a flip-flop whose D pin is driven from ``A_DOUT`` or
``B_DOUT``, directly or through buffers. There are 320. The distance is from
the register's centre to the pin edge, and the slack is the sign-off's.

.. list-table::
   :header-rows: 1

   * - Memory port
     - Registers
     - Within 50 um of the edge
     - Median (um)
     - Farthest (um)
     - With a buffer
     - Least slack (ns)
   * - Alignment buffer A
     - 32
     - 28
     - 16
     - 326
     - 8
     - +0.913
   * - Alignment buffer B
     - 32
     - 7
     - 232
     - 402
     - 25
     - +0.821
   * - NCO table A (``table_rq`` and three copies of each bit)
     - 128
     - 18
     - 186
     - 246
     - 128
     - +0.823
   * - Phasor history A
     - 32
     - 28
     - 20
     - 292
     - 9
     - +0.913
   * - Phasor history B
     - 32
     - 13
     - 80
     - 330
     - 15
     - +0.856
   * - Symbol delay A
     - 32
     - 19
     - 24
     - 269
     - 13
     - +0.869
   * - Symbol delay B
     - 32
     - 31
     - 16
     - 130
     - 3
     - +1.034

``u_align.align_b_rq[8]`` stands 251 um north of the pin edge and 561 um from
its pin. ``u_carrier.table_rq[1]`` stands 227 um below the table and 560 um
from its pin. Slack follows the distance from the register's own pin:

.. list-table::
   :header-rows: 1

   * - Pin to register
     - Registers
     - Slack (ns)
     - With a buffer
   * - up to 50 um
     - 77
     - +1.333 to +1.475
     - 0
   * - 50 to 100 um
     - 22
     - +1.312 to +1.448
     - 0
   * - 100 to 200 um
     - 37
     - +1.088 to +1.443
     - 17
   * - 200 to 400 um
     - 95
     - +0.925 to +1.231
     - 95
   * - over 400 um
     - 89
     - +0.821 to +1.209
     - 89

Cause
-----

Nothing in the flow holds a read register at its pin. The floorplan places
the memories, the pins and the channel blockage, and global placement runs
timing-driven at one density over the whole core. Global placement sets
where the registers stand, and from it to the final layout the median one
moved 6 um. Detailed placement, with the scan chains stitched, moved 25 by more
than 20 um, the most ``align_b_rq[20]`` by 177 um.

A read register has one two-pin wire from its pin and one net to its loads, so
its wire length is the same anywhere on the way between them, and the loads
decide. The logic that takes the read words in the next cycle is far from the
pins. ``align_b_rq`` feeds, through the valid gating, the products of the
canceller's first tap, whose registers stand 726 um from the B pins (median).
The table copies feed the rotator and the back-rotation. The placer put the
carrier loop under the phasor history, centred at x = 1,122 um, and not under
the table (x = 410 to 826 um), so the rotator's registers stand 647 um from
the table's pins (median) and the copies 300 to 660 um from theirs (median of
each group). ``table_rq`` feeds the register file's read word. Every read
register also feeds the BIST read select, whose 128 cells the placer put near
the middle of the core (median at 746, 539 um). That pull is weak. The A ports
of the two-port memories, whose only functional load is that select, mostly
stayed at their pin edges.

The band along each pin edge is full of other logic. The placer raises the
target density from 0.55 to 0.58, because 0.55 is below what the cells need,
and fills the band 10 to 60 um from each pin edge to that target. Half of it
along the alignment buffer holds canceller cells.

Four global placements were run from the 1.0 floorplan with only the
placement options changed. The flow's own (timing-driven) gave the 1.0
placement again, to the last digit of the wire length (1,861,083 um).
Turning off the placer's spreading of registers along late paths gave the
same placement. Wire length alone, without timing, put the registers farther
away (``hist_b_rq`` median 312 um, ``sym_a_rq`` 245 um). Timing weights
without the repair that runs inside placement left ``align_b_rq`` at a
median of 199 um. Timing weights therefore help, but do not hold the
registers at the pins.

Scan stitching runs after global placement, and until then each scan data
input shares the net of its own D pin, so the chains do not pull in global
placement. Chain neighbours of the read registers stand 13 to 21 um apart
(median of each group).

Repair buffers
--------------

The memories allow 64 fF on each read data pin at both corners, and the
repairs keep 10% of that in hand. At 0.173 fF/um that is about 300 um of wire,
so every register more than 200 um from its pin has a buffer (184 of 184),
and none within 100 um has one.

``rebuffer1286`` was added by the repair inside timing-driven global placement
as ``sg13g2_buf_4`` at (156.5, 163.8) um, beside ``B_DOUT[8]``. The setup
repair after the clock tree moved it to (153.6, 275.9) um and sized it to
``sg13g2_buf_2``, and the repair after global routing sized it to
``sg13g2_buf_1``, while the path met. It drives the register 433 um away
(66 fF) in 0.40 ns. ``rebuffer6439`` was added by the setup repair after the clock
tree as ``sg13g2_buf_4`` at (543.4, 899.6) um and sized to ``sg13g2_buf_2``
after global routing. It carries ``A_DOUT[1]`` to ``table_rq[1]`` and the
three copies of cosine bit 1, which stand 453 to 791 um from the pin (162 fF,
0.47 ns).

The sizes cost time. On the routed 1.0 database, with the flow's extraction,
sizing these two buffers up in place (``sg13g2_buf_4`` and ``sg13g2_buf_8``,
neither legalized nor routed again) takes ``align_b_rq[8]`` from +0.856 to
+1.097 ns and ``table_rq[1]`` from +0.893 to +1.235 ns. Sizing all 105
drive-1 and drive-2 buffers on the read data nets to ``sg13g2_buf_4`` takes
the worst read path from +0.852 to +0.957 ns.

Trials
------

Each trial ran a copy of the global placement with a script before
``global_placement``, and then the flow's own scan stitching, detailed
placement and reports.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - a region along each pin edge, sized for its registers at half fill
     - all within 50 um of the edge, but they slide along it toward their
       loads, up to 342 um from their own pin, and ``align_b_rq[2]`` keeps
       three buffers and +0.821 ns at placement
   * - each register fixed beside its own pin before global placement, in
       the first rows past the keep-out, within 20 um of the pin along the
       edge (pinned)
     - 317 of 320 placed, run to detailed routing (below), and
       ``table_sin_c0[15]``, ``table_sin_c1[15]`` and ``table_sin_c2[15]``
       found no room at the table's east end and were left to the placer
   * - pinned, and a fence for the whole carrier loop under the table
       (x = 400 to 1,100 um, y = 300 to 920 um)
     - worse, since at the clock tree the table copies to the rotator fell
       to +0.572 ns and the block to +0.288 ns

The table gives the pinned trial against 1.0, setup at the slow corner in
mode ``func``. Placement uses
estimated wires and ideal clocks, the clock tree estimated wires and built
trees, and routing the flow's extraction, not the sign-off's. The read paths
leave out the three registers that were not pinned (+0.888 ns routed).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.0 placed
     - Pinned placed
     - 1.0 clock tree
     - Pinned clock tree
     - 1.0 routed
     - Pinned routed
   * - Worst read path
     - +0.983
     - +1.426
     - +0.909
     - +1.304
     - +0.852
     - +1.313
   * - ``align_b_rq`` to the canceller's tap products
     - +0.738
     - +0.997
     - +0.974
     - +0.712
     - +1.005
     - +0.815
   * - Table copies 0 and 1 to the rotator
     - +0.986
     - +0.702
     - +0.934
     - +0.712
     - +0.949
     - +0.723
   * - Other read registers to their loads
     - +1.675
     - +1.607
     - +1.563
     - +1.370
     - +1.546
     - +1.647
   * - Block
     - +0.738
     - +0.645
     - +0.779
     - +0.563
     - +0.777
     - +0.600
   * - Hold at the fast corner
     -
     -
     -
     -
     - +0.048
     - +0.021

Pinning gains 0.46 ns on the read paths and moves the long wire into the next
stage, which loses 0.19 to 0.23 ns. The block's worst routed path is then the
carrier's phase products at +0.600 ns (+0.777 ns in 1.0). The trial routed
with no overflow and no router marker, and has 52,759 cells (768,003 um2)
against 52,290 (765,800 um2).

Proposed fix
------------

Holding the registers at their pins is right only with the logic that takes
the read words placed beside the pins as well. For the next layout:

- Place the rotator and the products of the canceller's first tap beside the
  pin edges of the table and the alignment buffer. Synthesis names their
  combinational cells after the parent module, so the regions must be filled
  from the fan-in cones of their product registers, not by name. A fence of
  the whole carrier loop did not do it.
- Then fix each read register beside its own pin from a query of the read
  data nets, as in the pinned trial, with room at the east end of the table.
- Ports whose read words have room in the next cycle can be pinned at once:
  the A ports of the two-port memories, ``table_rq``, the third table copy,
  ``hist_b_rq`` and ``sym_b_rq`` kept +1.647 ns or more to their loads in the
  routed pinned trial.
- Keep the buffers on read data nets at drive 4 or more wherever a register
  still stands over 200 um from its pin.
- Judge the read stage together with the stage after it, on routed timing.

The 1.0 placement is frozen, so the finding stays open on this layout with
+0.821 ns at ``u_align.align_b_rq[8]``.

Not run were the sign-off on any trial, the floorplan and scan checks on the
pinned layout, and a trial of the proposed regions for the rotator and the
tap products. Hold on the pinned layout was read only from the flow's routed
report.
