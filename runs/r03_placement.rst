r03 Placement on the designed floorplan
=======================================

``make layout`` took the synthesized netlist through floorplan, scan swap,
power grid, timing-driven global placement and detailed placement in about a
minute on four threads, and timed the placed design at the slow corner in
mode ``func`` with wires estimated from the placement and ideal clocks.

With three taps the core had been sized for 619,816 um2 of cells (1,646.40 x
1,096.20 um); setup WNS was +0.600 ns, TNS 0, utilization 58.0%. After the
move to two taps the core was sized again from 520,722 um2 to 1,559.04 x
1,039.50 um. The NCO table's west edge then moved to x = 409.65 um, which left
too little of the north edge for the 174 pins at 2.4 um, so the north pitch
became 1.92 um (four Metal2 tracks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Three taps
     - Two taps
   * - Core (um)
     - 1,646.40 x 1,096.20
     - 1,559.04 x 1,039.50
   * - Utilization, placed
     - 58.0%
     - 58.0%
   * - Setup WNS / TNS (ns)
     - +0.600 / 0
     - +0.754 / 0
   * - Hold WNS before the tree (ns)
     - -0.684
     - -0.623

The worst setup path at two taps is the recovery path from the reset
synchronizer through its buffer tree; the worst data path has more slack. Hold
misses are into the memories' data pins and are repaired after the clock tree.
The floorplan check (``scripts/check_floorplan.py``) passed every item; run on
a copy of the DEF with ``main_i[3]`` moved, it failed on pin order and pitch.
