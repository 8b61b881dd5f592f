r33 Long-reach derivative: early buffer clock, hold at the fast corner and closure
==================================================================================

The long-reach derivative ``xpic_cru_a512`` is revision 1.2's function with
the alignment buffer in ``RM_IHPSG13_2P_512x32_c2_bm_bist``, in 1.0's
outline with 1.2's pins and ``bist_addr[8]``. Its source is the 1.2 source
with ``a512/rtl.patch``: 46,973 cells at synthesis, 4,925 of them
registers, 1,035,905 um2 with the memories, 63.9% of the core. Unless a
figure says otherwise it comes from one checkout with ``make a512``,
``make a512-checks``, ``make a512-copies-report`` and ``signoff run
signoff/xpic_cru_a512.toml --record`` on the layout built at commit
``ea0af21``, and the flow's figures are laypnr's own reports with its
extraction. The floorplan document, section Long-reach derivative, states
each choice with its figure.

Function
--------

The derivative's own case set runs on the locked bench with the 1.1 and 1.2
patches and ``a512/bench.patch``: sign-off ``bench`` 16 of 16 and
``gatesim`` 24 of 24, so 12 of 12 runs on RTL and netlists. The eighteen
planted faults (eight of the depth, ten of 1.1 and 1.2) each fail the bench
(sign-off ``faults`` 18 of 18). Mutants gave 28 of 30 and 19 of 20, with the
three survivors of 1.0 (5, 25 and 97), and coverage 99.5% of lines and
97.5% of branches. ``make prove-a512`` proved ``u_regif``, ``u_canc``,
``u_carrier`` and ``u_est`` equal to 1.2's with registers paired by name,
and ``make prove-a512-bad`` saw a changed gate, missing memory pairs and a
rule naming no instance fail. The latency, reset and scan benches passed
(phase loop 8, tap update 12, input to output 160).

The case set samples the deep offsets (255, 256, 383 and 510 at full rate,
255, 384 and 510 with bubbles) rather than running every offset from 255
to 510. A live count that stops at 511 looks the same as one at 512, since
``b`` never exceeds 511, and a restart that failed to set the live count to
512 cannot be seen, since after a restart it is never below the fill count.
There is no traffic after the 512-word BIST session and no reset with
traffic at a deep offset.

Read path
---------

At placement, with ideal clocks, the buffer's read was the worst path of
the design at +0.047 ns (``u_align.u_mem.g_512.u_macro`` to
``u_align.align_a_rq[30]``, 6.915 ns from the clock to ``A_DOUT[30]`` at
11 fF). Three layouts decided the clock:

.. list-table:: Read path and clock, slow corner
   :header-rows: 1

   * - Layout
     - Buffer's clock pins against the read registers
     - Read slack
   * - Clock pins on the balanced tree (``flow/a512_trial_no_early_clock.tcl``),
       global route
     - 1.292 ns against 1.207 ns, 0.085 ns late
     - -0.005 ns
   * - First layout, read registers alone held, routed, sign-off extraction
     - 0.666 ns ahead of the mean, 0.472 ns after the derate
     - +0.562 ns (port A), +0.551 ns (port B)
   * - Adopted layout, routed, sign-off extraction
     - 0.750 ns ahead of the mean, 0.568 ns after the derate
     - +0.660 ns (port A), +0.664 ns (port B)

The leaf of the four clock pins is tapped from ``clknet_leaf_0_clk``, a
trunk net at 0.42 ns. ``make check-a512-memory-clocks`` on the adopted
layout::

    pass  slow late: spread 0.1 ps (at most 10 ps): A_CLK 0.6704, B_CLK 0.6705, A_BIST_CLK 0.6704, B_BIST_CLK 0.6705 ns
    pass  slow: offset 0.750 ns from the 64 read registers' mean, 0.568 ns from the earliest after the derate (at least 0.40 ns)
    info  slow: pins early 0.594 ns; read slack A 0.660, B 0.664 ns setup, 5.502, 5.496 ns hold; inputs setup 3.556 enables, 5.610 address, 5.490 data; hold 0.816, 0.422, 0.407 ns
    pass  typ late: spread 0.2 ps (at most 10 ps): A_CLK 0.4444, B_CLK 0.4446, A_BIST_CLK 0.4444, B_BIST_CLK 0.4446 ns
    pass  fast late: spread 0.1 ps (at most 10 ps): A_CLK 0.3148, B_CLK 0.3149, A_BIST_CLK 0.3148, B_BIST_CLK 0.3149 ns
    info  fast: pins early 0.275 ns; read slack A 4.890, B 4.890 ns setup, 1.921, 1.922 ns hold; inputs setup 5.835 enables, 6.593 address, 6.457 data; hold 0.305, 0.152, 0.141 ns
    check_memory_clocks: all passed

``make check-a512-memory-clocks-bad`` put a delay cell ahead of
``B_BIST_CLK`` and saw the check fail at every corner (601 ps of spread at
the slow corner). The path did not need a second or third attempt, so the
banked alternative was not costed further than the plan does.

Hold at the fast corner
-----------------------

Holding the address and data registers at the buffer moved the BIST
collar's ``mem_din`` registers, which serve all four memories, and the
project's check on a trial then read a hold miss into the buffer's
``B_BIST_DIN``. That trial's views had been extracted from the main
folder's layout, because the sign-off configuration names
``build/a512/final``, so its figures were void. Timing the trial's own
layout in laypnr showed the cause that mattered: the flow repairs hold with
the slow and fast corners loaded together, and the fast view then takes
slow delays for some cells. On ``u_bist.mem_din[16]`` into ``B_BIST_DIN[16]``
it read +0.319 ns with both corners loaded, and on the same layout with the
fast libraries alone +0.146 ns, the inverters after the register taking
0.098 ns in place of 0.021 ns. The derivative therefore repairs hold once
more after global route with the fast libraries alone (a stage of its own,
``flow/fast_hold.tcl``), which found +0.080 ns and left +0.102 ns with the
grade's 0.1 ns of uncertainty at the memories' clock pins. A trial that
raised that uncertainty to 0.3 ns instead was left, since its figures came
from the same void views. Sign-off then gave +0.111 ns of hold at the fast
corner in both modes, and the buffer's inputs keep +0.141 ns or more.

Closure
-------

.. list-table:: Layouts of run r33
   :header-rows: 1

   * - Layout
     - Placed setup
     - Global route setup, hold
     - Overflow, tightest area
     - Routed setup, hold (flow)
   * - Read registers alone held (``flow/a512_trial_no_write_registers.tcl``)
     - +0.047 ns
     - +0.480, +0.096 ns
     - 0, 90%
     - +0.505, +0.088 ns
   * - Buffer clock on the balanced tree (``flow/a512_trial_no_early_clock.tcl``)
     - +0.047 ns
     - -0.005, +0.100 ns
     - 0, 98%
     - not routed
   * - Adopted, with the hold repair at the fast corner alone
     - +0.047 ns
     - +0.498, +0.101 ns
     - 0, 99%
     - +0.508, +0.098 ns

On the first layout sign-off passed 30 checks and failed ``rebuilt`` and
``record``, because the baseline abstract and the recorded figures did not
exist yet (setup +0.571 ns, hold +0.108 ns, 94.08 mW over the window). On
the adopted layout ``signoff run signoff/xpic_cru_a512.toml --record``
gave::

    PASS  slack        39 of 39 items passed, 187 s
    PASS  faults       18 of 18 items passed, 150 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  lvs          12 of 12 items passed, 1037 s
    figures: ... power_mw=93.851 period_ns=7.5 setup_slack_ns=0.67603 hold_slack_ns=0.11128 ...
    SIGNOFF PASS xpic_cru_a512: 31 passed; not applicable: frozen, levels, record

``make a512-checks`` passed: latencies 8, 12 and 160, stage balance least
49.6% (slicer and error, n+13), fanout most 20 after placement, eight
chains, the abstract, view and pin checks, the pin places against 1.2's
abstract, the feed points and 1.0's straps, the early clock, the unit proof
and the name check against the 1.2 layout, each with its bad case.

.. list-table:: The derivative against 1.2
   :header-rows: 1

   * - Figure
     - 1.2 (runs r21, r24)
     - Derivative
   * - Utilization at synthesis, placed, routed
     - 60.4%, 66.1% (1.0), 68.6%
     - 63.9%, 69.4%, 71.0%
   * - Setup func, shift (slow corner)
     - +0.823, +1.307 ns
     - +0.676, +0.908 ns
   * - Hold (fast corner)
     - +0.056 ns
     - +0.111 ns
   * - Clock skew, insertion (clk, slow corner)
     - 0.114, 1.42 ns
     - 0.162, 1.32 ns
   * - Power, whole run
     - 69.16 mW
     - 67.07 mW
   * - Power, window (internal, switching; memories)
     - 94.58 mW (72.13, 22.44; 25.40)
     - 93.85 mW (72.00, 21.84; 27.91)
   * - Static IR drop
     - 0.07%
     - 0.12%
   * - Register copies, area, output wire
     - 1,533, 97,620 um2, 139,780 um (derivative without the copies stage)
     - 1,069, 67,987 um2, 79,740 um

The larger buffer draws 2.51 mW more than 1.2's over the window. The
registers and the clock network draw 3.98 mW less (34.44 against 37.78 mW
and 10.30 against 10.94 mW), most of it from the copies made from placed
loads, and the logic 0.76 mW more, so the window power falls by 0.73 mW.

Not checked here
----------------

The release bars (``--release``) and the clean rebuild of all eight builds
are run record r34. The name check ran against the 1.2 layout and views
rebuilt in this checkout to 1.2's release sums.
