r28 Three-tap derivative: the earlier tap arrangements rebuilt
===============================================================

The four arrangements of the derivative's taps that were tried before the
adopted bands (run r27, Arrangement) are now named settings, so you can lay
each of them out again with ``T3_ARRANGEMENT``. This run rebuilt all four from
the committed files and replaces the figures of that table, which were read
in trial folders that were not kept. Every rerun figure below comes from one
checkout of commit ``e835c71`` on 2026-12-21, with ``build`` a link to an
empty folder, beside other runs on the machine.

Settings
--------

The layout settings are in commit ``a7e5756`` and the modules that synthesis
keeps for them in commit ``e835c71``. An arrangement other than the adopted
one is laid out in ``build/t3_<name>`` from the same source. The band script
(``flow/tap_regions.tcl``) now takes the kinds of cell that each band holds
from ``tap_region_members``, with the adopted update and error copies as the
default.

.. list-table::
   :header-rows: 1

   * - ``T3_ARRANGEMENT``
     - Synthesis keeps
     - Each band holds
     - Bands in force
   * - ``flat``
     - the units only, taps flat
     - no bands
     -
   * - ``bands_through_tree``
     - ``cru_tap_t3``
     - the tap's update and four error copies
     - from global placement until global route
   * - ``bands_products``
     - ``cru_tap_t3`` and ``cru_cmul_t3``
     - as adopted, and the tap's complex product ``u_canc.g_prod[k].u_cmul``
     - global placement
   * - ``bands_product_registers``
     - ``cru_tap_t3``
     - as adopted, and the product's first registers (``prod_*``, 116 a tap)
     - global placement
   * - ``bands`` (adopted)
     - ``cru_tap_t3``
     - the tap's update and four error copies
     - global placement

Every band keeps the adopted span, x = 10.08 to 600.0 um and y = 165.0 to
1,202.04 um, split into three bands from the south.

The adopted arrangement still gives r27's layout. ``make t3-layout`` and then
``make t3`` in the same checkout wrote the synthesis, placed DEF, final DEF and
final netlist of r27 byte for byte::

    8b817edc0747303f19e310731568661b4f23a1341490b4b8777a2c3e6a86554c  build/t3/synth/xpic_cru.v
    0c0b9b130c5bbf2a32262d3a5a9597329f9430c38b96ad7544b2c3449a24f4da  build/t3/place/xpic_cru_placed.def
    3e1a6d4a4c8916eec62e83777f65c880174a60e2782413a105437f9be4b2e51d  build/t3/final/xpic_cru.def
    e97c8b60a236b5685fff77becdc09608b766b318dfe198e5b32ce1c2a2bf5cfa  build/t3/final/xpic_cru.v

Commands
--------

At most two layouts ran at a time. Times are wall clock.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make t3-layout``
     - 61 s
     - placed DEF equal to r27's
   * - ``make t3``
     - 97 s
     - final DEF and netlist equal to r27's
   * - ``make t3 T3_ARRANGEMENT=flat``
     - 150 s
     - routed, no fault
   * - ``make t3-global-route T3_ARRANGEMENT=bands_through_tree``
     - 115 s
     - stopped at the clock tree report, 9 slew faults
   * - ``make -k t3-global-route T3_ARRANGEMENT=bands_through_tree``
     - 34 s
     - global route ran, its report failed on 5 antenna violations
   * - ``make t3-global-route T3_ARRANGEMENT=bands_products``
     - 111 s
     - global route, no fault
   * - ``make t3-global-route T3_ARRANGEMENT=bands_product_registers``
     - 105 s
     - global route, no fault
   * - ``make t3 T3_ARRANGEMENT=bands_products``
     - 77 s
     - routed, no fault
   * - ``make t3 T3_ARRANGEMENT=bands_product_registers``
     - 78 s
     - routed, no fault
   * - ``make t3-layout T3_ARRANGEMENT=<name>``, each of the four
     - 15 s each
     - placed report and picture from the placement above
   * - ``make check-fanout FANOUT_DEF=build/t3_<name>/place/xpic_cru_placed.def CHECKS_DIR=build/t3_<name>/checks``
     - seconds
     - see below

The record of r27's trials in commit ``80bd5aa`` says that they were taken
through the flow to the extracted report, so the two product arrangements
were routed here as well, past the global route that was planned for them.

Arrangement
-----------

This table replaces the Arrangement table of run r27. Setup is the flow's
figure at the slow corner in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - r27 trial
     - Rerun
     - Finding in the rerun
   * - No bands, taps where their nets are shortest (synthesis flat)
     - +0.515 ns routed
     - +0.716 ns routed
     - the three taps' update registers interleave over x = 55 to 1,057 um
       of the die's 1,808 um (tap 0 at y = 306 to 590 um, tap 1 at 370 to
       771 um, tap 2 at 431 to 945 um, 10 to 90% of each)
   * - Update and error copies in bands kept through the clock tree
     - not routed, clock arrivals spread 0.78 ns and a clock slew fault
     - not routed, clock arrivals spread 0.606 ns, the tree's largest slew at
       a register 206.4 ps
     - the flow stopped at the tree's report on 9 slew faults at the
       alignment buffer's memory pins. Global route left 370 gcell edges over
       capacity and 5 antenna violations
   * - Each tap's update and complex products kept whole, in bands
     - +0.536 ns
     - +0.629 ns routed, +0.596 ns at global route
     - ``u_carrier.back_cos13_c[0][15]`` drives 27 loads, ``back_cos13_c[1][15]``
       and ``back_sin13_c[1][15]`` 26, ``back_sin13_c[0][15]`` 24, over the
       limit of 20
   * - Product registers in the bands as well
     - +0.216 ns
     - +0.250 ns routed, +0.365 ns at global route
     - the product registers stand at the bands' east edge, and the worst path
       runs from tap 2's coefficient copy to its product register. Against
       the adopted bands 0.260 ns is lost routed, 0.099 ns at global route
   * - Update and error copies in bands for global placement only (adopted)
     - +0.385 ns placed, +0.382 ns after the tree, +0.464 ns at global
       route, +0.510 ns routed
     - the same figures, and the same files
     - the taps stand in three bands, products east of them in the same
       order (the floorplan document, Three-tap derivative)

The figures of every stage:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Setup placed (ns)
     - Setup after the tree (ns)
     - Setup at global route (ns)
     - Setup routed (ns)
     - Hold, fast, last stage (ns)
     - Cells, last stage
     - Utilization, last stage
   * - No bands
     - +0.441
     - +0.643
     - +0.643
     - +0.716
     - +0.094
     - 66,360
     - 60.4%
   * - Bands through the tree
     - -0.250
     - +0.096
     - +0.193
     -
     - +0.092
     - 67,198
     - 60.6%
   * - Products whole, in bands
     - +0.609
     - +0.478
     - +0.596
     - +0.629
     - +0.107
     - 67,078
     - 60.7%
   * - Product registers in bands
     - +0.354
     - +0.326
     - +0.365
     - +0.250
     - +0.104
     - 66,806
     - 60.7%
   * - Adopted bands
     - +0.385
     - +0.382
     - +0.464
     - +0.510
     - +0.082
     - 66,398
     - 60.4%

Placed hold is before its repair, from -0.239 to -0.271 ns in every
arrangement. The clock tree of ``clk`` and the router's view of it:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Tree builder's skew and largest slew at a register (ps)
     - Arrival spread at slow after the tree (ns)
     - Gcell edges over capacity, first pass of global route
     - Placed fanout (``make check-fanout``)
   * - No bands
     - 89.5, 92.7
     - 0.280
     - 0
     - PASS, most 20 (``u_canc.token[14]``)
   * - Bands through the tree
     - 342.8, 206.4
     - 0.606
     - 370
     - PASS, most 20
   * - Products whole, in bands
     - 129.2, 108.5
     - 0.300
     - 0
     - FAIL, 4 registers over 20
   * - Product registers in bands
     - 92.8, 93.6
     - 0.287
     - 19
     - PASS, most 20
   * - Adopted bands
     - 109.4, 106.7
     - 0.293
     - 4
     - PASS, most 20

The fanout failure of the products kept whole is in the check's reading
through inverters::

    check-fanout: 0 registers exceed 20 in the buffered reading, 4 through inverters too
    check-fanout: FAIL 4 of 5389 registers drive more than 20 loads; u_carrier.back_cos13_c[0][15]$_DFF_P_
    drives 27 loads; u_carrier.back_cos13_c[1][15]$_DFF_P_ drives 26 loads; ...

Keeping ``cru_cmul_t3`` whole keeps every instance of it, the carrier's three
multipliers among them, and ``back_cos13_c`` and ``back_sin13_c`` feed the
carrier's back rotation (``u_back``). The same copies stay within 20 in every
other arrangement.

The adopted bands' first pass of global route has 4 edges over capacity,
and its congestion report after the repairs lists 3, the figure of run r27.
That report lists 229 for the bands kept through the tree, 19 for the
product registers and 2 for the products kept whole. For the arrangement
without bands the flow wrote no congestion report, and its first pass had
no edge over capacity. Every routed
arrangement left no router marker and no antenna violation.

The bands kept through the tree fail on data slew, not on a clock pin. The
report lists the alignment buffer's address and BIST data pins at 0.60 to
0.67 ns against a limit of 0.60 ns. The memory lies just south of the bands,
and the bands keep every other cell, the repairs' buffers included, out of
the west third until global route, which most likely starves its drivers.
The fullest gcells of global route lie at the bands' south-east corner (576
to 605 um by 144 to 173 um, demand at 102% of capacity). Synthesis keeping the products whole gives
59,947 cells against 59,061, and the bands then fill 65% of their area
against 39 to 40% with the adopted members.

The stock placed picture draws every cell alike, so the findings were
confirmed with ``scripts/unit_places.py`` on each placed DEF and a plot of
the same DEF with the taps coloured, made outside the repository. The
product registers of the fourth arrangement stand at x means of 580, 581 and
577 um for taps 0, 1 and 2, with 70%, 84% and 61% of them within 40 um west
of the bands' edge at 600 um. The adopted bands leave the same registers at
x means of 879 to 924 um.

Differences from r27
--------------------

The rerun lays every arrangement out in the present outline, a core of
1,788.00 x 1,190.70 um. Until commit ``80bd5aa`` the derivative's core was
1,783.68 um wide (3,716 sites), sized from the flat synthesis. A probe set
``core_width`` to 1,783.68 um in a settings file outside the repository and
read it after the arrangement's own, in a folder of its own (``make t3
t3-layout T3_ARRANGEMENT=<name> T3_DIR=build/t3_<name>_narrow
T3_SETTINGS='...'``, 148 to 181 s each, the bands kept through the tree with
``make -k t3-global-route``). It gave these figures, routed unless the row
says otherwise:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - r27 trial
     - Rerun, present core
     - Probe, 1,783.68 um core
   * - No bands
     - +0.515 ns, hold +0.089 ns
     - +0.716 ns, hold +0.094 ns
     - +0.515 ns, hold +0.089 ns
   * - Bands through the tree (after the tree)
     - spread 0.78 ns
     - spread 0.606 ns, 9 slew faults
     - spread 0.509 ns, 5 slew faults, 469 gcell edges over at global route
   * - Products whole, in bands
     - +0.536 ns
     - +0.629 ns
     - +0.513 ns
   * - Product registers in bands
     - +0.216 ns
     - +0.250 ns
     - +0.491 ns

The hold figure of the trial without bands is the one that commit ``80bd5aa``
records. The probe gives both figures of that trial to the picosecond, so
that trial almost certainly ran in the narrower core of its time, and the
0.201 ns between r27's figure and the rerun is the outline's, not the
arrangement's. For the two product trials the present core lies 0.093 and
0.034 ns above r27's figures and the narrower core 0.023 ns below and
0.275 ns above, so neither core gives both, and the outline of those trials
is not known. A change of 4.32 um in the core's width moved the routed
figures by 0.12 to 0.24 ns, so a difference of that size between two
arrangements does not rank them.

The spread of 0.78 ns was not reproduced in either core. The trial's other
settings are not known, such as the stage at which its bands were dropped
or their span.

Assumptions
-----------

* Bands kept through the clock tree are dropped before global route, as the
  hook of that stage, and hold the adopted members.
* Products kept whole means the module ``cru_cmul_t3`` kept in synthesis, so
  every multiplier of the design is kept, and each band holds every cell of
  its tap's product as well as the update and error copies. The bands act
  during global placement only, as the adopted ones do.
* Product registers means the first registers of each product (``prod_rr``,
  ``prod_ri``, ``prod_ir`` and ``prod_ii``, 116 a tap). The 28 output
  registers of each product (``p_re``, ``p_im``) follow their nets. A trial
  that banded all 144 registers of a product was not rerun.
* Every band arrangement keeps the adopted span and count.

Misses and open items
---------------------

* The bands kept through the tree were not routed. The flow stops at the
  tree's report, and global route, forced on with ``make -k``, failed its
  report on 5 antenna violations.
* r27's spread of 0.78 ns and its clock slew fault were not reproduced. The
  rerun found a tree slew of 206.4 ps at a register and data slew faults
  instead.
* The scripts that a stage's hook reads (``flow/tap_regions.tcl``,
  ``flow/tap_regions_clear.tcl``) are not inputs of the stages' stamps, so a
  change to them alone reruns no stage. Every run here started from an empty
  folder, so none of its figures depends on this.
* No arrangement was signed off, and only the fanout check and the flow's
  floorplan check were run on them.
* The probe in the narrower core ran from a settings file that is not
  committed, and only the figures above were read from it.
