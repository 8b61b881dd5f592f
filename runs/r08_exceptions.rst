r08 Timing exceptions counted and narrowed
==========================================

The whole sign-off of the layout of ``1270288`` (run r06) passed with 19
exceptions covering 4,580 endpoints out of 20,412 timed ones, but nothing in
the project said which exception covered which registers. Two of the bounds
reached further than their written reasons. The bounds and hold cuts on
``rst_n`` and ``reg_rst_n`` were given with ``-from`` alone, so in test mode
(shift and the flow mode) they also covered the synchronous resets and clock
gate enables that the pins reach through the synchronizers' bypasses. The
bound and hold cut on the read data started at the clock ``clk``, and in the
flow mode that clock also launched ``scan_en`` and ``test_mode``.

``make report-exceptions`` (``flow/exception_report.tcl``) now reads the
routed database with the sign-off's parasitics, holds the false and multicycle
paths back, and writes for each exception its endpoints, the registers they
belong to and the slack of its paths without it. It was run on the routed
layout of ``1270288`` with the constraints before (``11e8e67``) and after
this change:

.. code-block:: text

   make report-exceptions EXCEPTION_DB=/var/cache/xpic_snap/final/xpic_cru.odb \
     EXCEPTION_PARASITICS=/var/cache/xpic_snap/signoff_1270288/parasitics CHECKS_DIR=build/exceptions

Before, in mode shift:

.. code-block:: text

   == xpic_cru.sdc:162 set_max_delay
      set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
   endpoints: 1308, worst setup 1.457 ns, hold 0.284 ns

and in the flow mode:

.. code-block:: text

   == xpic_cru.sdc:154 set_max_delay
      set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $read_capture
   endpoints: 96, worst setup 4.758 ns, hold 0.439 ns
         96  u_regif.reg_rdata[*]

The path exceptions of func (956 endpoints) and shift (3,624) add up to the
sign-off's 4,580, so the report counts as sign-off does. Three of the bounds
had no comment right above them, only one above the line that named their
pins.

The reset bounds and hold cuts now end at the reset synchronizers and the
``RESET_B`` pins. The other 273 paths from ``rst_n`` and one from
``reg_rst_n`` keep setup and hold against their clock. In shift mode the sdc
check then holds the reset pins to the 10 ns test budget
(``fail input_delay/shift: reg_rst_n, rst_n: [0, 0] ns``, first attempt), so
the pins take that budget there, and their bound grows by the same 10 ns to
17.5 ns, because a bound from a port counts the port's input delay. The read
data exceptions start at ``u_regs.rd_hold``. Every exception has its own
comment right above it. The held request words were not narrowed: all 429
endpoints are ``clk`` registers and clock gates that the words feed through
logic alone, and the sign-off's crossing search lists the same 429 under the
qualified scheme.

The multicycle path on the scan inputs now names its proof.
``make check-scan-inputs`` passed on the routed netlist of ``1270288``
(``scan_in[0]`` to ``scan_in[6]`` each reach one ``SCD`` pin through one or two
repeaters, and every such flip-flop's ``SCE`` comes from ``scan_en`` through 5
to 12 repeaters with an even number of inverters) and on the placed one, and
failed on both bad cases in ``tests/cases/checks/scan_inputs``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Path exception endpoints, func
     - 956
     - 950
   * - Path exception endpoints, shift
     - 3,624
     - 3,076
   * - Path exception endpoints, flow
     - 15,064
     - 14,388
   * - Excepted endpoints (sign-off)
     - 4,580
     - 4,026
   * - Timed endpoints (sign-off)
     - 20,412
     - 20,409
   * - Exceptions (sign-off)
     - 19
     - 19
   * - Sum of distinct bounds (sign-off ``max_delays_ns``)
     - 7.5 ns
     - 25 ns
   * - Setup slack, func, slow
     - +0.790 ns
     - +0.790 ns
   * - Setup slack, shift, slow
     - +1.507 ns (``rst_n`` to a clock gate enable)
     - +1.624 ns (``hold_addr[6]`` to a tap coefficient)
   * - Recovery slack, shift, slow
     - +1.638 ns
     - +1.638 ns
   * - Hold slack, func and shift, fast
     - +0.043 ns
     - +0.043 ns
   * - Early run on the placed DEF, excepted and timed endpoints
     - 4,580 of 20,412
     - 4,026 of 20,409

The before column of the sign-off figures is the report of the whole run
r06. The after column is
``signoff run signoff/xpic_cru.toml --only slack,constrained,sdc,exceptions,crossings -D layout=/var/cache/xpic_snap/final/xpic_cru -j 4 --out build/so_timing``,
whose five checks passed, and
``signoff run signoff/xpic_cru.toml --early /var/cache/xpic_snap/place/xpic_cru_placed.def -j 4 --out build/so_early``,
whose sdc, constrained and exceptions checks passed. The early run before
the change was made alike, on an export of ``11e8e67`` into
``build/before_tree`` with ``--out build/so_early_before``, and passed the
same three checks. Every other slack item
of the timing run equals r06, but for the pulse width at the slow corner, now
at the NCO table's BIST clock pin (3.353 ns against 3.357 ns).

Synthesis (``make synth SYNTH_DIR=build/synth``) read the new flow
constraints without a warning and gave 41,972 cells (910,165 um2, the
estimate met with 0.22 ns to spare), against 41,691 cells (906,941 um2,
0.16 ns) from the old constraints on the same RTL (``build/before_build``).
The netlist therefore changes, and the cause of the difference was not traced.

Not run or not checked: the layout was not rebuilt with these constraints, so
the flow mode was only read on the placed layout of ``1270288`` by the layout tool (no
query matched nothing, no endpoint was unconstrained, and the slacks equalled
those with the old file), and on the routed layout by the exception report
(setup +0.765 ns at the slow corner and hold +0.028 ns at the fast one, the
same as with the old file). The timing views were not rebuilt; their model now leaves
out the reset bounds as well, since these name their endpoints. The
sign-off's ``record`` check will see the excepted endpoints 12% lower and the
sum of bounds at 25 ns until ``runs/signoff.csv`` is renewed by the next
whole run. The case analysis counts are this report's own measure (the
endpoints in the port's fanout), which sign-off does not count. The scan input
proof is structural, and it holds only while the chip keeps ``scan_en`` low
outside scan test.
