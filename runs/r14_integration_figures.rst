r14 Integration figures of the release candidate
================================================

The integration notes still gave the figures of the layout of commit
``1270288``. Since then the register copies of run r09 grew the block to
4,913 flip-flops, the scan chains were stitched again, the exceptions were
narrowed, and the views took the sign-off's own extraction. Every figure in
the notes was renewed from the saved build of commit ``3f642e1``, whose
``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29 checks) with
``make checks`` passing. Nothing was rebuilt. Below, ``SNAP`` stands for the
folder that holds that build.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Figures
     - Read from
   * - Mean arrivals, port registers off their mean, skew, slew, IR drop,
       power, hold slack
     - ``report.json`` of the sign-off
   * - Reference registers of the port budgets
     - the ``-reference_pin`` of every input and output delay in
       ``effective.sdc`` of each ``timing/MODE/CORNER`` folder of the
       sign-off, and in the two flat SDC views
   * - Clock tree path arcs
     - the ``min_clock_tree_path`` and ``max_clock_tree_path`` rise tables
       of each Liberty view, at the index of 0.0966 ns
   * - Chain lengths
     - ``place/xpic_cru_chains.txt``
   * - Supply straps
     - the ``VDD`` and ``VSS`` ports of the abstract ``final/xpic_cru.lef``
   * - Arrivals at every sink
     - ``make report-clocks``, below

Clock report
------------

``make report-clocks`` timed the final DEF with the functional constraints
and propagated clocks, once with the slow SPEF of the views and once with
the fast one::

    make report-clocks CHECK_DEF=$SNAP/final/xpic_cru.def \
      CHECK_SPEF=$SNAP/views/xpic_cru_slow_1p08V_125C.spef CHECKS_DIR=build/checks
    make report-clocks CHECK_DEF=$SNAP/final/xpic_cru.def \
      CHECK_SPEF=$SNAP/views/xpic_cru_fast_1p32V_m40C.spef CHECKS_DIR=build/checks_rcmin

The notes take the slow corner from the first run and the fast corner from
the second. The other half of each run was not used. Each run took about
5 s. A third run with the typical SPEF (``build/checks_typspef``) only
confirmed which output belongs to which SPEF, and is not quoted.

::

    report-clocks: .../xpic_cru.def at the slow corner
    Clock    Sinks             Count    Least     Mean     Most     Skew  Off mean
    clk      registers          4832    1.446    1.516    1.568    0.122     0.069
    clk      memories             14    1.436    1.463    1.480    0.044     0.028
    clk      port registers      165    1.451    1.514    1.564    0.113     0.063
    reg_clk  registers            81    0.670    0.675    0.681    0.011     0.005
    reg_clk  port registers       79    0.670    0.675    0.681    0.011     0.005

    report-clocks: .../xpic_cru.def at the fast corner
    clk      registers          4832    0.610    0.640    0.668    0.057     0.030
    clk      memories             14    0.604    0.615    0.631    0.027     0.016
    clk      port registers      165    0.617    0.645    0.667    0.050     0.028
    reg_clk  registers            81    0.263    0.268    0.273    0.011     0.005
    reg_clk  port registers       79    0.263    0.268    0.273    0.011     0.006

A copy of the constraints without ``set_timing_derate``, with ``CHECK_SDC``
pointed at it, was timed the same way (``build/checks_noderate`` and
``build/checks_noderate_rcmin``). It puts the mean at the port registers
near the sign-off's own:

.. list-table::
   :header-rows: 1

   * - Mean at the port registers
     - ``make report-clocks``, no derate
     - Sign-off, check ``clocks``
   * - ``clk``, slow
     - 1.442 ns (165 registers)
     - 1.425 ns (162 registers)
   * - ``clk``, fast
     - 0.614 ns
     - 0.597 ns
   * - ``reg_clk``, slow
     - 0.643 ns (79 registers)
     - 0.632 ns (77 registers)
   * - ``reg_clk``, fast
     - 0.256 ns
     - 0.249 ns

The report counts three more port registers on ``clk`` and two more on
``reg_clk`` than the sign-off, as in run r11. The cause of that difference
and of the remaining 7 to 17 ps was not looked into.

The ``checks`` folder of the saved build also holds ``clocks_slow.rpt`` and
``clocks_fast.rpt``, but their log shows a DEF of 44,624 nets and 3,641
``clk`` registers, against 52,665 nets in the final DEF. They come from an
earlier layout, because ``make checks`` does not run ``report-clocks``, and
were not used.

Timing models
-------------

The views no longer carry an extraction of their own. Each SPEF in
``views/`` was compared with the file of the same corner in the sign-off's
``parasitics/`` folder by ``cmp`` past the header. Every pair matched, and
only the ``*DATE`` line differed. The three corners share one body of
nominal values and differ only in ``*C_UNIT`` (1.12, 1 and 0.88 PF), with
``*R_UNIT`` at 1 ohm in each. The models are written from those files, so
the comparison of run r11 between delivered models and models written from
the sign-off's parasitics has nothing left to measure, and was not repeated.

The ``clk`` clock tree path of the slow model (1.482 ns at the latest) lies
near the latest flip-flop of the report without derates (1.494 ns), not near
the derated one (1.568 ns). The clock tree paths therefore still carry no
derate. The setup and hold arcs were not measured again. ``flow/views.tcl``
has changed since run r11 only in how it gets its SPEF.

.. list-table:: Clock tree path arcs, rise, at 0.0966 ns
   :header-rows: 1

   * - Corner
     - ``clk`` min, max
     - ``reg_clk`` min, max
     - ``clk`` minimum period
   * - slow
     - 1.331, 1.482 ns
     - 0.519, 0.547 ns
     - 6.721 ns
   * - typical
     - 0.848, 0.953 ns
     - 0.338, 0.357 ns
     - 4.351 ns
   * - fast
     - 0.574, 0.651 ns
     - 0.225, 0.244 ns
     - 2.940 ns

Changes in the notes
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``1270288``
     - Commit ``3f642e1``
   * - ``clk`` flip-flops
     - 4,202
     - 4,832
   * - Scan chains on ``clk``
     - 600 and 601
     - 690 and 691
   * - Full scan load
     - 601 cycles, 24 us
     - 691 cycles, 28 us
   * - ``clk`` clock tree path of the slow model, min and max
     - 1.123, 1.268 ns
     - 1.331, 1.482 ns
   * - ``clk`` flip-flops at the slow corner, ``make report-clocks``
     - 1.287 to 1.400 ns
     - 1.446 to 1.568 ns
   * - ``clk`` mean at the port registers, sign-off, slow
     - 1.260 ns
     - 1.425 ns
   * - ``clk`` port registers off their mean, sign-off, slow
     - 0.041 ns
     - 0.056 ns
   * - ``clk`` skew, sign-off, slow
     - 0.097 ns
     - 0.114 ns
   * - Clock slew, sign-off, typical
     - 69.6 ps
     - 57.9 ps
   * - Static drop on ``VDD`` and ``VSS``
     - 0.097% and 0.056%
     - 0.068% and 0.066%
   * - Power at the workload
     - 63.2 mW
     - 69.1 mW
   * - Hold slack, fast corner
     - +0.043 ns
     - +0.055 ns

The straps (15 ``VDD`` and 16 ``VSS`` at a 100 um pitch, 4.0 um wide), the
150 and 160 feed points, the memory power of 19.9 mW and the clock pins are
unchanged. The abstract now gives every strap as a port of its own.

Not run
-------

No chip-level timing was run with the models or with the netlist and SPEF.
The setup, hold and clock-to-output arcs of the models were not compared
with anything. The stage report of the views was not read. The sign-off's
means and reference registers are the same in modes ``func`` and ``shift``,
and only ``func`` is quoted for the spread of the port registers.
