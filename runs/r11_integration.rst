r11 Clock and model figures for chip integration
================================================

The integration notes needed the clock insertion delay and skew of the
signed-off layout, and a check of the timing models against the parasitics
that sign-off timed. Every run here read the saved build of commit
``1270288``: the final DEF and database, the views of ``make views`` and the
parasitics of its whole sign-off (SIGNOFF PASS). Nothing was rebuilt. Below,
``SNAP`` stands for the folder that holds that build.

Clock report
------------

``make report-clocks`` timed the final DEF with the functional constraints
and propagated clocks, once with the sign-off's max-RC parasitics and once
with its min-RC parasitics::

    make report-clocks CHECK_DEF=$SNAP/final/xpic_cru.def \
      CHECK_SPEF=$SNAP/signoff_1270288/parasitics/slow_1p08V_125C.spef CHECKS_DIR=build/checks
    make report-clocks CHECK_DEF=$SNAP/final/xpic_cru.def \
      CHECK_SPEF=$SNAP/signoff_1270288/parasitics/fast_1p32V_m40C.spef CHECKS_DIR=build/checks_rcmin

The slow figures below come from the first run and the fast figures from the
second, so each corner has its own RC. The target reads one SPEF for both
corners, and the other half of each run was not used. Each run took about 5 s.

::

    report-clocks: .../xpic_cru.def at the slow corner
    Clock    Sinks             Count    Least     Mean     Most     Skew  Off mean
    clk      registers          4202    1.287    1.344    1.400    0.113     0.057
    clk      memories             14    1.278    1.299    1.324    0.046     0.025
    clk      port registers      164    1.294    1.329    1.374    0.081     0.045
    reg_clk  registers            81    0.633    0.639    0.644    0.011     0.006

    report-clocks: .../xpic_cru.def at the fast corner
    clk      registers          4202    0.552    0.583    0.621    0.069     0.038
    clk      memories             14    0.547    0.563    0.570    0.023     0.016
    clk      port registers      164    0.555    0.572    0.595    0.040     0.023
    reg_clk  registers            81    0.264    0.268    0.270    0.006     0.004

These arrivals carry the constraints' 5% late derate and the ``sg13g2_buf_2``
driver that the constraints put on each clock port. A third run with a copy
of the constraints without ``set_timing_derate`` (``CHECK_SDC`` pointed at
it, ``CHECKS_DIR=build/checks_noderate``) put the mean at the ``clk`` port
registers at 1.266 ns, against 1.260 ns in the sign-off's ``clocks`` check.
The sign-off counts 161 port registers on ``clk`` and this report 164. The
cause of that difference was not looked into.

Timing models against the sign-off's parasitics
-----------------------------------------------

``flow/views.tcl`` writes the SPEF with the layout tool's own extraction and
the platform's rules. It gives every corner the same nominal values, and the
timing models are made from it. Sign-off extracts again, with the kit's
resistances, and scales the capacitance by 1.12 for the slow corner and by
0.88 for the fast one. The two extractions differ in more than the scaling:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Wire capacitance, sum over nets
     - Resistors, sum of values
   * - Views, every corner
     - 294.0 pF
     - 1.53 MOhm (193,354 resistors)
   * - Sign-off, typical (nominal)
     - 284.6 pF
     - 7.55 MOhm (242,231 resistors)

``flow/views.tcl`` was run by the layout tool, as ``make views`` runs it, on
the final database with ``SPEF_FILE`` set to the sign-off's own parasitics,
once at the slow corner with max RC and once at the fast corner with min RC.
The models went to ``build/derate_test``. Each arc was compared with the
delivered model by the first value of its rise table (smallest transition
and load):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow, delivered to max RC
     - Fast, delivered to min RC
   * - ``clk`` clock tree path, min and max
     - +75 ps, +69 ps
     - +20 ps, +39 ps
   * - ``reg_clk`` clock tree path, min and max
     - +9 ps, +11 ps
     - +3 ps, +6 ps
   * - Clock to output, 91 arcs
     - +10 to +221 ps (most at ``bist_dout[5]``)
     - -9 to +19 ps
   * - Setup, 149 arcs
     - -76 to +93 ps
     - -52 to -3 ps
   * - Hold, 147 arcs
     - -72 to +85 ps
     - +4 to +56 ps
   * - ``clk`` minimum period
     - 6.671 to 6.735 ns
     - 2.957 to 2.910 ns

So the delivered models are up to 221 ps early on clock to output and up to
93 ps short on setup at the slow corner, and up to 56 ps short on hold at the
fast corner, against the parasitics that sign-off timed. The models were not
changed here. Writing them from the sign-off's parasitics, one corner to a
session as now, would remove the difference.

Derates in the models
---------------------

The same script wrote the slow model from a copy of the constraints without
``set_timing_derate``, with the delivered parasitics. Against the delivered
model, its setup arcs fell by 29 to 102 ps and its hold arcs by 33 to 103 ps.
Its clock-to-output arcs and clock tree paths did not move. The delivered
models therefore carry the block's 5% derate in their setup and hold arcs
only.

Not run
-------

No chip-level timing was run with the models or with the netlist and SPEF,
and the insertion delays were not compared with a tree at the chip. The
views were not rebuilt from this branch. The abstract with supply-strap
openings, the shift-mode flat constraints and the stage report, which
``make views`` will deliver, were not read in this run.

Later views
-----------

From commit ``3f642e1`` on, ``make views`` copies the sign-off's own SPEF of
each corner and writes the models from it. The model comparison above
describes only the views of ``1270288``. Run record r14 gives the figures of
the later layout.
