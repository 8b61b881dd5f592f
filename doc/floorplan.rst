xpic_cru floorplan
==================

The block is a 3:2 rectangle, long side west to east, because its data flows
from the stream inputs on the west edge to the output on the east edge. The
four memories stand in the corners and on the north edge with their pins
facing the logic, the north-west edge holds the register, scan and BIST pins,
and ``clk`` enters at the centre of the south edge. The settings below are in
``flow/settings.tcl``, arranged by stage, and the stage scripts in ``flow/``
find the memories and ports by query.

Core and die
------------

The core is sized for 53% utilization (cells and memories over the core) from
the cell area of the first full synthesis (``make synth`` with ``TAPS`` = 2: 39,118 cells,
of them 3,710 registers, and 859,010 um2 with the memories).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area, synthesis
     - 520,722 um2
   * - Memory area, three 2P (702.83 x 136.97 um) and one 1P (416.64 x 118.78 um)
     - 338,288 um2
   * - Core area for 53%
     - 859,010 / 0.53 = 1,620,774 um2
   * - Width, sqrt(1.5 x area)
     - 1,559.2 um, taken as 3,248 sites of 0.48 um = 1,559.04 um
   * - Height, width / 1.5
     - 1,039.5 um, taken as 275 rows of 3.78 um = 1,039.50 um
   * - Core
     - 1,559.04 x 1,039.50 um = 1,620,622 um2, 53.0% at synthesis
   * - Margins, west and east
     - 10.08 um (21 sites)
   * - Margins, south and north
     - 11.34 um (3 rows)
   * - Die
     - 1,579.20 x 1,062.18 um

The margins only leave room for the pins, since the block has no power ring:
its supply pins are TopMetal1 straps that the chip's TopMetal2 straps cross.
The rows must start a whole number of rows from the die's corner. The west
margin is a whole number of sites and the south margin a whole number of rows
(nine tracks of 0.42 um each), so the routing tracks of Metal1 to Metal5,
laid from the die's corner at 0.48 um across and 0.42 um along the rows, line
up with the cells' pins. That makes the two margins differ.

Scan flip-flops replace the plain ones after the floorplan, and placement
repair adds buffers, so the placed design (601,671 um2 of cells) sits
near 58%. ``scripts/check_floorplan.py`` accepts 50% to 62%: the lower bound
catches a core that has grown away from its netlist, and the upper bound
keeps about ten points in hand for the clock tree and for timing and hold
repair below 70%.

Memories
--------

Every memory has its pins on one long edge, on Metal2, and blocks Metal1 to
Metal4, so nothing routes vertically across it. Each is placed flush with the
core's edges and faces its pins to the logic that uses it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - Alignment buffer
     - ``u_align.u_mem.u_macro``
     - 10.08, 11.34 (south-west corner)
     - MX
     - north
   * - Symbol delay
     - ``u_est.u_sym.u_macro``
     - 866.29, 11.34 (south-east corner)
     - MX
     - north
   * - Phasor history
     - ``u_est.u_hist.u_macro``
     - 866.29, 913.87 (north-east corner)
     - R0
     - south
   * - NCO table
     - ``u_carrier.u_mem.u_macro``
     - 409.65, 932.06 (north edge)
     - R0
     - south

The NCO table stands 40 um west of the phasor history, so with the core's
east edge at x = 1,569.12 um its west edge is at 1,569.12 - 702.83 - 40 -
416.64 = 409.65 um. That leaves 399.65 um of the north edge west of its
keep-out for the 174 register, scan and BIST pins, which fit at 1.92 um
(four Metal2 tracks) between x = 20.16 and 352.32 um. The two southern
memories are 153.38 um apart, and ``clk`` enters between them.

The rows are cut 10 um from every side of each memory. The keep-out gives the
Metal2 pin escapes room at the pin edge, and room at the other edges for the
routes that must turn along the memory because nothing crosses it
vertically. The 40 um channel between the NCO table and the phasor history
ends at the die edge, so a placement blockage closes it to cells and leaves
it to routing.

Pins
----

Every port is placed by the floorplan script, in the order below, on a routing
track. The pitches are whole numbers of tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Pitch
     - Span (um)
   * - West, north to south
     - ``main_valid``, ``main_i[11:0]``, ``main_q[11:0]``, ``cross_valid``,
       ``cross_frame``, ``cross_i[11:0]``, ``cross_q[11:0]``
     - Metal3
     - 4.2 um
     - y = 635.88 to 425.88, centred
   * - East, north to south
     - ``out_valid``, ``out_lock``, ``out_i[11:0]``, ``out_q[11:0]``
     - Metal3
     - 4.2 um
     - y = 585.48 to 480.48, centred
   * - North, west to east
     - register port, then ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, then the BIST port, each in the order of the
       *xpic_cru interface* (174 pins)
     - Metal2
     - 1.92 um
     - x = 20.16 to 352.32
   * - South, west to east
     - ``rst_n``, ``clk``
     - Metal2
     - 9.6 um
     - ``clk`` at the die's centre, x = 789.60

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch of each net
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um
   * - TopMetal1
     - north-south straps, the block's VDD and VSS pins; VDD and VSS
       alternate every 50 um
     - 4.0 um
     - 100 um
   * - Metal5
     - east-west straps over each memory; VDD and VSS alternate every 10 um
     - 2.0 um
     - 20 um

Each rail reaches every TopMetal1 strap of its net through a via stack at the
crossing. Over the logic, Metal5 carries no supply: a Metal5 strap of one net
would block the via stacks from the rails of the other net beneath it, and
the routing needs Metal5 for long east-west nets. Over each memory the Metal5
straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the
TopMetal1 straps that pass over it. ``VDD!`` covers the 47 um periphery band
and ``VDDARRAY!`` the array above it, so a 20 um pitch crosses each band with
at least two straps of VDD (counted on the placed design). Every supply pin is joined to VDD or VSS by
``global_connect``, and ``check_power_grid`` must pass on both nets before the
grid is saved. TopMetal2 carries nothing of the block. The static drop is
judged by sign-off, with the block fed every 100 um along each TopMetal1
strap.

Scan
----

After the floorplan and before the power grid, every flip-flop is replaced by
the scan flip-flop of the same drive from the kit (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbpq_2`` by ``sg13g2_sdfrbpq_2``, and the
``dfrbp`` pair likewise). Every scan enable is joined to ``scan_en``. Until
the chains are stitched, each scan data input shares the net of its own data
input, so the flip-flop captures the same value whatever ``scan_en`` does.
The eight chains are stitched by location between global and detailed
placement.

Placement
---------

Global placement is timing-driven, at a target density of 0.55. The
design is then repaired for slew, capacitance and fanout and placed in
detail. The placed design is timed at the slow corner in mode ``func``, with
wires estimated from the placement, and the report must find no unconstrained
endpoint, no query of the constraints that matches nothing, no memory outside
the core, off the grid or overlapping another, and no supply pin left open.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make floorplan``
     - ``build/floorplan/xpic_cru_floorplan.odb`` and ``.def``
   * - ``make scan-swap``
     - ``build/floorplan/xpic_cru_scan.odb``
   * - ``make pdn``
     - ``build/floorplan/xpic_cru_pdn.odb``
   * - ``make global-place``
     - ``build/place/xpic_cru_global.odb``
   * - ``make place``
     - ``build/place/xpic_cru_placed.odb``, ``.def``, ``.v`` and the report
       ``xpic_cru_placed.rpt``
   * - ``make place-picture``
     - ``build/place/xpic_cru_placed.png``
   * - ``make check-floorplan``
     - the floorplan check on the placed DEF
   * - ``make layout``
     - all of the above

Each stage starts from the database that the previous one saved. A stage runs
again only when the content of one of its inputs changes, so touching a file
does nothing. ``scripts/check_floorplan.py`` holds the placed DEF to the
settings: die and core, utilization, memory places, orientations and pin
edges, channels of at least 40 um, keep-outs and blockages, pin sides, order
and pitch, routing and supply layers against the limits, and scan flip-flops.

Results
-------

The figures below come from ``make layout`` on the first full synthesis
netlist, with 4 threads. Timing is at the slow corner in mode ``func``, with
ideal clocks and wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed design
   * - Cells, with scan flip-flops and repair buffers
     - 51,280 (709,111 um2)
   * - Utilization
     - 58.0%
   * - Setup WNS and TNS
     - 0.634 ns and 0 ns, on the CORDIC stage 3 to stage 4 path
   * - Hold WNS
     - -0.685 ns, into the memories' data pins, before the clock tree and hold
       repair
   * - Run time, floorplan to report
     - 14 s (floorplan, scan swap and grid 1 s, global placement 8 s,
       detailed placement 4 s, report 1 s)
