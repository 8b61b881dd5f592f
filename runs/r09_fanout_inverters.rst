r09 Register fanout counted through inverters
=============================================

The fanout check followed buffers and delay cells from a register's output
but took an inverter as one load. Synthesis moves inversions freely, and a
multiplexer select or a multiplier operand reaches its cells in both
polarities, so an inverter often carries half of a register's loads. The
check (``scripts/check_fanout.py``) now follows every single-input repeater,
inverters included and through chains of them, and keeps the older reading as
a second column. A bad input with 12 direct loads and 9 behind two inverters
(``tests/cases/checks/fanout/inverter_over_limit.def``) fails with 21 loads
and reads 13 in the older column.

Before
------

On the placed layout of commit ``1270288``, 75 of the 3,889 registers on the
latency-fixed paths drove more than 20 loads under the new reading, and none
under the old one::

    140  6  7  u_est.start_vy[16]$_DFF_P_
     86  3  4  u_est.g_cordic[0].u_stage.vy_out[17]$_DFF_P_
     46 19  2  u_carrier.quadrant12[0]$_DFF_P_
     40  3  4  u_carrier.ki_active[2]$_DFFE_PN1P_
     31  1  2  u_canc.g_tap[0].u_tap.mu_c5[3]$_DFF_PN1_
     28  1  2  u_canc.past_i_c0[1][11]$_DFF_PN0_
     27  2  3  u_carrier.sym_i13_c0[11]$_DFF_P_

The columns are loads through inverters, loads through buffers only, and the
pins on the output net.

Causes and fixes by group
-------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Over 20, before
     - Worst before
     - Cause
     - Fix
     - Worst after
   * - CORDIC direction
     - 6
     - 140 (``u_est.start_vy[16]``)
     - the sign of Vy selects add or subtract in all four sums of a stage
     - each stage registers eight copies of the new sign, two for each sum
       (one per half of the term)
     - 17
   * - selects and enables
     - 19
     - 46 (``u_carrier.quadrant12[0]``)
     - one register selects or enables a whole word, and each bit's
       multiplexer takes the select in both polarities
     - one copy per half word: quadrants, table read zero, alignment valid,
       output select, delay-line shifts, settings tokens
     - 17
   * - step size and loop gains
     - 32
     - 40 (``u_carrier.ki_active[2]``)
     - a barrel shifter's first level takes one shift bit for every bit of
       the word, whatever group of result bits a copy was meant for
     - the shifters are written one level per shift bit, and each quarter of
       the bits at every level takes its own copy; the rounding offset has
       its own copy
     - 17
   * - delay-line entries
     - 10
     - 28 (``u_canc.past_i_c0[1][11]``)
     - the narrower operand of a multiplier is its multiplicand, and each of
       its bits feeds every Booth row in both polarities
     - the LMS products are built in quarter products, each from its own
       copies of both operands
     - 18
   * - phasor, symbol and coefficients
     - 8
     - 27 (``u_carrier.sym_i13_c0[11]``)
     - as above, in the phase detector and the back-rotation
     - quarter products in the phase detector and the canceller products;
       the loop error's sign comes with two registered copies from the
       multiplier
     - 19
   * - decision error, others
     - 0
     - 20, 19
     - none
     - none (the decision error now has four copies per tap for the quarter
       products)
     - 12, 19

Three attempts decided the multipliers. Holding the sign bit of the
multiplicand twice (one more bit of sign extension) left synthesis using the
lower copy for nearly all of the sign extension (25 loads on bit 11, 4 on
bit 12). Splitting the multiplier operand in halves, each with its own copy
of the other operand, made each half the narrower operand and so the
multiplicand again (24 to 26 loads). Quarter products, with both operands
split and a copy of each for each quarter, closed the group (18 at most).
The phase detector and the canceller products then took the same form when
the decision and coefficient copies reached 29 and 21.

After
-----

Commit ``3f1fd3c``, ``make final`` and ``make check-fanout``: 4,519
registers on the latency-fixed paths, the most loaded drives 19
(``u_carrier.dec_i13_c[1][11]``), none over 20 in either reading.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1270288``
     - ``3f1fd3c``
   * - Cells at synthesis
     - 41,691
     - 46,814
   * - Registers
     - 4,283
     - 4,913
   * - Registers over 20 loads through inverters
     - 75
     - 0
   * - Most loaded register
     - 140
     - 19
   * - Utilization placed, routed
     - 61.6%, 62.6%
     - 66.1%, 68.1%
   * - Routed setup, slow corner, flow estimate
     - +0.829 ns
     - +0.777 ns
   * - Routed hold, fast corner, flow estimate
     - +0.047 ns
     - +0.048 ns
   * - Loop latencies (``make check-latency``)
     - 8, 12, 160
     - 8, 12, 160
   * - Least stage share (``make check-stages``, placed)
     - 55.3%
     - 56.5%

The outline stays frozen, so the floorplan check's upper bound on
utilization rose from 66% to 70%. Every copy is a register of the RTL, so
the placed netlist is proved equal to the RTL by the equivalence checker as
before (``make prove-placed``), and the bench passes unchanged.

Not done: no copy was made from placed timing; every copy is in the RTL.
The count at synthesis and after placement agreed to within one load on
every register looked at, so the copies were judged on the synthesized
netlist between runs and on the placed layout at the end.
