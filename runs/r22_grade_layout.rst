r22 Speed grade 150 MHz: layouts at 6.667 ns
============================================

The 150 MHz grade is revision 1.2 laid out anew in the 1.0 outline with
``clk`` at 6.667 ns. Each layout below ran the 1.0 flow (``make grade`` on
folders of its own) with one change added to the one before, and was judged
at placement and global route with the flow's slow-corner paths, then routed,
since every layout routed with no overflow and no router marker in under
two minutes. Placement uses estimated wires and ideal clocks, the clock tree
estimated wires and built trees, and the routed column the flow's
extraction. Sign-off figures come from ``signoff run
signoff/xpic_cru_150.toml --only timing`` on the routed layout (setup in
mode ``func`` at the slow corner, hold at the fast corner in both modes).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed
     - Clock tree
     - Global route
     - Routed
     - Routed hold
     - Sign-off setup
     - Sign-off hold
     - Utilization
   * - A0
     - the 1.0 flow, synthesis and constraints at 6.667 ns
     - +0.329
     - +0.303
     - +0.291
     - +0.227
     - +0.062
     - +0.365
     - +0.058
     - 68.5%
   * - A1
     - the 1.1 grid of 54 spare groups placed before detailed placement
     - +0.334
     - +0.370
     - +0.329
     - +0.391
     - +0.051
     - not run
     - not run
     - 68.9%
   * - A2
     - read registers held in front of their memory pins
     - +0.513
     - +0.326
     - +0.351
     - +0.392
     - +0.042
     - +0.468
     - +0.043
     - 69.2%
   * - A3
     - hold repaired against 0.1 ns of uncertainty at the memory clock pins
     - +0.513
     - +0.329
     - +0.355
     - +0.392
     - +0.096
     - +0.482
     - +0.104
     - 69.0%
   * - A4
     - port nets kept out of timing repair
     - +0.513
     - +0.312
     - +0.361
     - +0.417
     - +0.094
     - stopped
     - stopped
     - 69.3%
   * - A5
     - A4 with a region for the rotator's cones in front of the table
     - -0.536
     - +0.246
     - +0.266
     - not run
     -
     -
     -
     - 69.2%
   * - A6
     - A4 with synthesis at 6.667 ns building the 1.2 operator forms
     - +0.274
     - +0.322
     - +0.382
     - +0.443
     - +0.092
     - not run
     - not run
     - 69.3%
   * - A7
     - A4 with the 1.2 synthesis, netlist equal to 1.2's (adopted)
     - -0.126
     - +0.073
     - +0.164
     - +0.193
     - +0.093
     - +0.411
     - +0.105
     - 69.3%

A0 met 6.667 ns at once. Its worst sign-off path was a memory read,
``B_DOUT[15]`` of the alignment buffer to ``u_align.align_b_rq[15]`` at
+0.365 ns, and its least hold was at the memory input pins (``x_i0[3]`` to
the alignment buffer, +0.058 ns), where the flow had repaired to 0.1 ns.

Read registers
--------------

From A2 on, ``flow/read_registers.tcl`` takes every flip-flop whose D pin a
memory's ``A_DOUT`` or ``B_DOUT`` drives (320 of them) and puts it in the
rows in front of the memory's pin edge, past the 10 um keep-out, at the free
site nearest its pin, and holds it there before global placement. The first
version put two NCO table registers under the channel blockage between the
table and the phasor history, which detailed placement refused (DPL-9532);
blockages now count as taken sites. The worst read rose from +0.365 to
+0.468 ns in sign-off. The read is now the memory's access alone::

    1.3687 ^ u_est.u_sym.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    6.9457 ^ u_est.u_sym.u_macro/A_DOUT[8]   5.5769 ns, 7.2 fF
    6.9460 ^ u_est.sym_a_rq[8]$_DFF_P_/D
    -0.3213 library setup time, -0.2000 clock uncertainty
    0.4684 slack (MET)

Run r17 saw the long wire move into the stage after the read. Here the
stages after the reads (the table copies to the rotator's products, and
``align_b_rq`` to the products of the canceller's first tap) never became
the block's worst paths in the sign-off timing of A2, A3 and A7.

A5 tried the plan's region for that stage: the fan-in cones of the 116
rotator product registers (3,940 cells, 43,355 um2) in an inclusive region
of the table's width in front of its read registers. It lost 0.1 ns at
global route, because the carrier's phase products, which share the
decisions with the rotator, were pulled apart (``dec_i13_c[0][2]`` to
``u_phase.prod_rr[23]`` at +0.266 ns). The region script stays out of the
repository.

Hold at the memories and the port buffers
-----------------------------------------

Sign-off's extraction gave the memory input pins 0.04 to 0.05 ns less hold
than the flow, so A3 repairs hold at the memories' 14 clock pins against
0.1 ns of uncertainty instead of 0.05 ns (``memory_hold_uncertainty``). The
least hold rose to +0.104 ns, on a register port input, and every memory
input pin has more. In A2 and A3 sign-off's ``electrical`` check failed:
``reg_rst_n`` met ``u_reg_rst_sync.stage1`` with no buffer, because setup
repair after the clock tree had moved that load ahead of the buffer that
placement gave the port. A4 keeps the port nets out of the timing repairs
(``keep_port_nets``) and frees them for antenna repair, which had left five
violations on them at the first try.

Synthesis and fanout
--------------------

A4 failed the fanout check: 20 registers of the back rotation's phasor
copies (``u_carrier.back_cos13_c`` and ``back_sin13_c``, bits 3, 5, 11, 13
and 15) read 27 to 30 loads each, counted through inverters, where 1.0 has
4 to 8. At 6.667 ns synthesis built the back rotation's products in radix 4,
whose encoders read each multiplier bit several times. Assigning the loads
between the two copies by place cannot help, since each bit has about 58
loads in all. A6 built the operators as the 1.2 synthesis did (152 of 152),
which put the copies back under the limit, but the window sum's
``u_est.sum_i[7]`` then read 22 loads (18 in 1.0), through a different
normalizing mux. A7 takes the 1.2 synthesis itself, byte for byte: the
grade's source is 1.2's, so the grade's synthesis at the 1.2 period gives
the same netlist, which ``make prove-grade`` shows. Its most loaded register
drives 20 after placement. Repair after the clock tree closes the period, at
+0.193 ns in the flow and +0.411 ns in sign-off, against +0.443 ns in the
flow for A6.

A7's worst sign-off paths in mode ``func`` are the coefficient update of the
canceller's first tap (``u_step.p_im[14]`` to ``coef_im_c[3][8]``,
+0.411 ns) and the back rotation's product to the error copies
(``u_back.prod_ri[0]`` to ``ec_q15_c[0][3]``, +0.433 ns).

The adopted layout
------------------

The adopted flow (A7) is that of commit ``d12f2c3``. ``signoff run
signoff/xpic_cru_150.toml --record`` on its layout gave SIGNOFF PASS
(31 checks; ``frozen``, ``levels`` and ``record`` not applicable) and wrote
the grade's 17 figures into ``runs/signoff.csv``, and ``make grade-checks``
passed::

    SIGNOFF PASS xpic_cru_150: 31 passed; not applicable: frozen, levels, record
    figures: ... power_mw=78.358 period_ns=6.667 setup_slack_ns=0.41102 hold_slack_ns=0.10548 ...
    check-stages: PASS 17 stages use at least 45% of the period, the least 61.7% (slicer and error, n+13)
    check-fanout: PASS 4520 registers, the most loaded drives 20 (u_est.slot[0]$_DFF_PN0_)
    prove-grade: 4932 registers paired, 15973 points compared, 1078 macro pins, 1 s
    grade-checks: PASS

Every memory input pin keeps +0.113 ns of hold or more. The final DEF of a
rebuild of the same flow in another folder had the same SHA-256 sum.

Not done
--------

- The phasor and error copies keep their loads by RTL index. The copies'
  paths are not the block's worst, and with the 1.2 netlist none is over 20
  loads, so no load was moved by place.
- No useful skew was used. The memory reads keep +0.46 ns and more.
- No RTL patch of the grade was needed, so the grade's source equals 1.2's.
- Sign-off of A1, A4, A5 and A6 was not run to the end (A4's was stopped
  when the synthesis changed), and that of A0, A2 and A3 covered timing
  only.
