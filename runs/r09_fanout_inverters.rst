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

The 75 registers
----------------

Each register over 20 loads on the placed layout of commit ``1270288``, by
group, with its load count and the repeater on its output that carries most
of them (the loads behind that cell, through any further repeaters). An
inverter carries the most loads for 54 of the 75 registers, a buffer with
inverters behind it for the other 21::

    CORDIC direction
       140  u_est.start_vy[16]                            sg13g2_inv_2      66
        86  u_est.g_cordic[0].u_stage.vy_out[17]          sg13g2_inv_4      54
        80  u_est.g_cordic[1].u_stage.vy_out[17]          sg13g2_inv_4      80
        64  u_est.g_cordic[2].u_stage.vy_out[17]          sg13g2_inv_4      64
        41  u_est.g_cordic[3].u_stage.vy_out[17]          sg13g2_buf_2      12
        24  u_est.g_cordic[4].u_stage.vy_out[17]          sg13g2_inv_4      14

    delay-line entries
        28  u_canc.carry_i15_c0[11]                       sg13g2_inv_1      28
        28  u_canc.carry_i15_c1[11]                       sg13g2_inv_1      27
        28  u_canc.carry_q15_c0[11]                       sg13g2_inv_1      21
        28  u_canc.carry_q15_c1[11]                       sg13g2_inv_1      28
        28  u_canc.past_i_c0[1][11]                       sg13g2_inv_1      28
        28  u_canc.past_i_c1[1][11]                       sg13g2_inv_1      20
        28  u_canc.past_q_c0[1][11]                       sg13g2_inv_1      20
        28  u_canc.past_q_c1[1][11]                       sg13g2_inv_1      28
        21  u_canc.line_i_c0[1][11]                       sg13g2_buf_1      20
        21  u_canc.line_q_c0[1][11]                       sg13g2_buf_1      16

    phasor, symbol and coefficients
        27  u_carrier.back_cos13_c0[15]                   sg13g2_inv_1      21
        27  u_carrier.back_sin13_c1[15]                   sg13g2_buf_1      23
        27  u_carrier.sym_i13_c0[11]                      sg13g2_inv_1      21
        27  u_carrier.sym_i13_c1[11]                      sg13g2_buf_1      23
        27  u_carrier.sym_q13_c0[11]                      sg13g2_inv_1      27
        27  u_carrier.sym_q13_c1[11]                      sg13g2_buf_1      24
        26  u_carrier.back_cos13_c1[15]                   sg13g2_buf_1      23
        26  u_carrier.back_sin13_c0[15]                   sg13g2_inv_1      26

    selects and enables
        46  u_carrier.quadrant12[0]                       sg13g2_buf_1      46
        33  u_carrier.read_zero                           sg13g2_inv_1      14
        28  u_canc.enable8                                sg13g2_inv_1      17
        26  u_align.aligned                               sg13g2_inv_4      18
        26  u_carrier.quadrant9_c1[0]                     sg13g2_inv_1      19
        25  u_carrier.quadrant9_c0[0]                     sg13g2_inv_1      18
        24  u_canc.main_vld6_c0                           sg13g2_buf_1      21
        24  u_canc.main_vld6_c1                           sg13g2_inv_1      18
        24  u_canc.main_vld6_c2                           sg13g2_inv_1      12
        24  u_canc.main_vld6_c3                           sg13g2_inv_1      12
        24  u_canc.main_vld6_c4                           sg13g2_buf_1      22
        24  u_canc.main_vld6_c5                           sg13g2_inv_1      12
        24  u_canc.main_vld6_c6                           sg13g2_inv_1      12
        24  u_canc.main_vld6_c7                           sg13g2_inv_1      13
        24  u_canc.shifted15_c0                           sg13g2_inv_1      17
        24  u_canc.shifted15_c1                           sg13g2_buf_1      24
        24  u_canc.shifted15_c2                           sg13g2_inv_1      12
        24  u_canc.shifted15_c3                           sg13g2_buf_1      15
        21  u_carrier.tok14                               sg13g2_inv_1      10

    step size and loop gains
        40  u_carrier.ki_active[2]                        sg13g2_inv_1      14
        39  u_carrier.kp_active[1]                        sg13g2_inv_2      26
        38  u_carrier.kp_active[2]                        sg13g2_inv_1      17
        37  u_carrier.kp_active[0]                        sg13g2_inv_2      19
        34  u_carrier.ki_active[1]                        sg13g2_inv_1      28
        32  u_carrier.ki_active[0]                        sg13g2_buf_2      26
        31  u_canc.g_tap[0].u_tap.mu_c5[3]                sg13g2_inv_1      31
        30  u_canc.g_tap[1].u_tap.mu_c5[3]                sg13g2_inv_1      30
        29  u_canc.g_tap[0].u_tap.mu_c2[3]                sg13g2_inv_1      29
        29  u_canc.g_tap[0].u_tap.mu_c6[3]                sg13g2_inv_1      25
        29  u_canc.g_tap[1].u_tap.mu_c1[3]                sg13g2_buf_1      21
        28  u_canc.g_tap[1].u_tap.mu_c6[3]                sg13g2_inv_1      28
        27  u_canc.g_tap[0].u_tap.mu_c1[3]                sg13g2_inv_1      27
        27  u_canc.g_tap[1].u_tap.mu_c2[3]                sg13g2_buf_1      20
        26  u_canc.g_tap[0].u_tap.mu_c2[2]                sg13g2_buf_1      26
        26  u_canc.g_tap[0].u_tap.mu_c6[2]                sg13g2_buf_1      19
        26  u_canc.g_tap[1].u_tap.mu_c2[2]                sg13g2_buf_1      19
        26  u_canc.g_tap[1].u_tap.mu_c6[2]                sg13g2_buf_1      19
        25  u_canc.g_tap[0].u_tap.mu_c5[2]                sg13g2_inv_1      13
        25  u_canc.g_tap[1].u_tap.mu_c5[2]                sg13g2_buf_1      12
        25  u_carrier.kp_active[4]                        sg13g2_buf_1      20
        24  u_canc.g_tap[1].u_tap.mu_c1[2]                sg13g2_inv_1      12
        22  u_canc.g_tap[0].u_tap.mu_c1[1]                sg13g2_inv_1      11
        22  u_canc.g_tap[0].u_tap.mu_c1[2]                sg13g2_inv_1      11
        22  u_canc.g_tap[0].u_tap.mu_c2[1]                sg13g2_inv_1      12
        22  u_canc.g_tap[0].u_tap.mu_c5[1]                sg13g2_inv_1      14
        22  u_canc.g_tap[0].u_tap.mu_c6[1]                sg13g2_inv_1      16
        22  u_canc.g_tap[1].u_tap.mu_c1[1]                sg13g2_inv_1      18
        22  u_canc.g_tap[1].u_tap.mu_c2[1]                sg13g2_inv_1      11
        22  u_canc.g_tap[1].u_tap.mu_c5[1]                sg13g2_inv_1      10
        22  u_canc.g_tap[1].u_tap.mu_c6[1]                sg13g2_inv_1      11
        22  u_carrier.ki_active[4]                        sg13g2_inv_1      11
