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
repair adds buffers. The register copies that hold every register on the
latency-fixed paths to 20 loads, counted through buffers and inverters, came
after the first synthesis and added about 120,000 um2 (46,814 cells at
synthesis, 979,504 um2 with the memories, 60% of the core), so the placed
design sits at 66.1% and the routed one at 68.1% (``make final`` at commit
``3f1fd3c``). The outline is frozen by the die-area goal, so the core was not
resized for them. ``scripts/check_floorplan.py`` accepts 50% to 70%: the
lower bound catches a core that has grown away from its netlist, and the
upper bound leaves the clock tree and timing and hold repair a little room.
Global routing at 68.1% ends with no overflow.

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
it to routing. Its rows are removed as well, because no TopMetal1 strap
crosses them and their rails would hang free.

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
     - rails along the rows, VSS on the core's lower edge
     - 0.44 um
     - 7.56 um
   * - Metal5
     - east-west straps over the whole core, each over a rail of its own
       net; VSS and VDD alternate every 11.34 um (three rows)
     - 1.2 um
     - 22.68 um (six rows)
   * - TopMetal1
     - north-south straps, the block's VDD and VSS pins; VDD and VSS
       alternate every 50 um
     - 4.0 um
     - 100 um

Every rail reaches each TopMetal1 strap of its net through a via stack at the
crossing. A Metal5 strap of one net would block the stacks of the other net
if it ran across their rails, so the straps are set out in rows from the
core's lower edge: the first VSS strap covers the third rail (y = 18.90 um),
the first VDD strap the sixth (y = 30.24 um), and each strap covers a rail of
its own net. The stacks of the other net's rails then stand 3.78 um from a
strap's centre line and pass it with room to spare. The straps run the whole
width of the core, past the last TopMetal1 strap of their net. ``flow/pdn.tcl`` stops if
a strap covers no rail of its net, which it does when the offset is moved by
a row and a half.

A rail under a strap is tied to it by single stacked vias every 15.36 um (32
Metal2 tracks, on the tracks), not by one via array along the whole rail,
which would close Metal2 to Metal4 across the strap. The straps are 1.2 um
wide because the kit wants two cuts in any via on a wire of 1.4 um or more
(``MINIMUMCUT 2 WIDTH 1.4``). At 2.0 um every single via on a strap broke
that rule in the router's check.

Over each memory the same straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, and a macro grid adds the Metal4 to Metal5 vias. ``VDD!``
covers the 47 um periphery band and ``VDDARRAY!`` the array above it, so a
VDD pitch of 22.68 um crosses each band with at least two VDD straps. Every
supply pin is joined to VDD or VSS by ``global_connect``, and
``check_power_grid`` must pass on both nets before the grid is saved.
TopMetal2 carries nothing of the block. The static drop is judged by
sign-off, with the block fed every 100 um along each TopMetal1 strap.

Scan
----

After the floorplan and before the power grid, every flip-flop is replaced by
the scan flip-flop of the same drive from the kit (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbpq_2`` by ``sg13g2_sdfrbpq_2``, and the
``dfrbp`` pair likewise). Every scan enable is joined to ``scan_en``. Until
the chains are stitched, each scan data input shares the net of its own data
input, so the flip-flop captures the same value whatever ``scan_en`` does.

The chains are stitched by location after global placement
(``flow/scan_stitch.tcl``). The flip-flops are sorted by the clock that
reaches them, as the timer finds it through the clock gates. The ``clk``
flip-flops are cut into seven strips of equal count from west to east, one
chain each. A chain runs south through the west half of its strip and back
north through the east half, turning every four rows, so that both of its
ends lie near the north edge. Chain 7 holds the ``reg_clk`` domain in the
same way.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Scan ports
   * - 0 to 6
     - ``clk``
     - an equal share, 520 or 521
     - ``scan_in[0:6]``, ``scan_out[0:6]``
   * - 7
     - ``reg_clk``
     - 81
     - ``scan_in[7]``, ``scan_out[7]``

No chain ends on the first stage of a synchronizer. These are the flops named
``stage1`` inside the instances of ``cru_sync`` and ``cru_reset_sync``, whose
names all end in ``_sync``, five in all. A chain that would end on one has its
last two flip-flops swapped. Synthesis ties the scan outputs low and drops the
gate with ``test_mode``, so the stitching puts an ``sg13g2_and2_1`` of the
chain's last flip-flop and ``test_mode`` on each ``scan_out[i]``. The scan
outputs therefore stay low while ``test_mode`` is low.

The stitching writes ``build/place/xpic_cru_chains.txt`` for the scan shift
simulation: one line for each flip-flop with its chain, its place from the
scan input (0 first), its instance name as in the netlist, and its clock.
Later repairs may put buffers, delay cells and pairs of inverters between two
flip-flops of a chain, never logic.

Placement
---------

Global placement is timing-driven, at a target density of 0.55. Detailed
placement then puts a buffer on every port but the two clocks, because
sign-off wants a buffer between each port and the logic, and repairs slew,
capacitance and fanout. That repair also builds the buffer tree of
``scan_en``, which reaches every flip-flop and clock gate: no net of the tree
drives more than 8 pins. The placed design is timed at the slow corner for
setup and the fast corner for hold in mode ``func``, with wires estimated
from the placement, and the report must find no unconstrained endpoint, no
query of the constraints that matches nothing, no memory outside the core,
off the grid or overlapping another, and no supply pin left open.

Read registers
~~~~~~~~~~~~~~

Each memory output is registered in the cycle of its read, and the plan puts
these read registers along the memory's pin edge. The flow does not hold
them there. Nothing in the floorplan or the placement scripts names them, so
global placement decides where they stand, and a read register has one short
wire from its pin and one net to its loads, which makes its wire length the
same anywhere on the way between them. The table below gives their places in
the rebuild of commit ``c97755e`` (``build/final/xpic_cru.def``, run r17).

.. list-table::
   :header-rows: 1

   * - Memory port
     - Read registers
     - Within 50 um of the pin edge
     - Median distance (um)
     - Least setup slack (ns)
   * - Alignment buffer A
     - 32
     - 28
     - 16
     - +0.913
   * - Alignment buffer B
     - 32
     - 7
     - 232
     - +0.821
   * - NCO table (``table_rq`` and three copies)
     - 128
     - 18
     - 186
     - +0.823
   * - Phasor history A
     - 32
     - 28
     - 20
     - +0.913
   * - Phasor history B
     - 32
     - 13
     - 80
     - +0.856
   * - Symbol delay A
     - 32
     - 19
     - 24
     - +0.869
   * - Symbol delay B
     - 32
     - 31
     - 16
     - +1.034

The registers that moved are those whose words are used far away in the next
cycle. ``align_b_rq`` feeds the products of the canceller's first tap, about
730 um from the pins. The table copies feed the rotator, which the placer put
with the rest of the carrier loop under the phasor history, about 650 um from
the table's pins, and not under the table. The band along each pin edge is
filled to the placer's density like the rest of the core, so no room waits
there for the registers either. Where a register stands more than about
200 um from its pin, the repair puts a buffer after the memory output,
because the memory allows 64 fF on it. The later repairs size these buffers
down while the path meets (``rebuffer1286`` ends as ``sg13g2_buf_1``). In
the sign-off of the rebuild the registers within 50 um of their pins have
+1.333 ns or more, while the 125 worst setup endpoints of mode ``func`` are
read registers, down to +1.091 ns where the first other endpoint stands.

Fixing the registers beside their pins is not enough on its own. In the trial
of run r17 the read paths gained 0.46 ns, but the long wire moved into the
next stage, which lost 0.19 to 0.23 ns, and the block's worst routed path
fell from +0.777 to +0.600 ns with the flow's extraction. For the next layout
you should therefore do the following:

- Place the rotator and the products of the canceller's first tap beside the
  pin edges of the table and the alignment buffer, with regions filled from
  the fan-in cones of their product registers. Synthesis names their
  combinational cells after the parent module, so a region by name finds
  only the registers. A fence of the whole carrier loop made timing worse.
- Then fix each read register beside its own pin before global placement,
  from a query of the read data nets, in the first rows past the keep-out,
  and leave room at the east end of the table.
- Fix the ports whose words have room in the next cycle without waiting for
  the regions. These are the A ports of the two-port memories, ``table_rq``,
  the third table copy, ``hist_b_rq`` and ``sym_b_rq``.
- Keep the buffers on read data nets at drive 4 or more where a register
  still stands far from its pin.
- Judge the read stage together with the stage after it, on routed timing.

The placement of 1.0 is frozen, so this stays open on the current layout.
Its worst setup path is ``B_DOUT[8]`` to ``u_align.align_b_rq[8]`` through
``rebuffer1286``, at +0.821 ns in the sign-off of the rebuild (run r17).

Clock trees
-----------

``clk`` is built from its port at the centre of the south edge, with the
memories' clock pins as sinks of the same tree, and ``reg_clk`` from its port
on the north edge. The kit's cells allow a fanout of 8, clock nets included,
so each leaf buffer drives 8 sinks at most. The tree's skew is bounded at
150 ps. After the tree the constraints are read again with
``clock_tree_built`` set, because the port budgets count from the mean clock
arrival, and setup and hold are repaired at the slow and fast corners
together (``sg13g2_stdcell_slow_1p08V_125C`` and
``sg13g2_stdcell_fast_1p32V_m40C``, with each memory's ``slow_1p08V_125C`` and
``fast_1p32V_m55C`` views). Hold is repaired to 0.1 ns of slack, because the
memories' input pins need that margin to hold once the wires are extracted.
Detailed placement then legalizes the new cells.

Constraints
-----------

The constraints are in ``constraints/``, arranged by clock and interface.
``xpic_cru.sdc`` read alone is the flow's set: the functional clocks, with
``scan_en`` and ``test_mode`` left free so that placement and the clock tree
also repair the shift paths. ``func.sdc`` and ``shift.sdc`` name their mode
and source it, and sign-off times both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``clk``, ``reg_clk``
     - Held by case analysis
   * - flow
     - ``xpic_cru.sdc``
     - 7.5 ns, 20 ns
     - nothing
   * - func
     - ``func.sdc``
     - 7.5 ns, 20 ns
     - ``scan_en`` and ``test_mode`` low
   * - shift
     - ``shift.sdc``
     - 40 ns, 40 ns
     - ``scan_en`` and ``test_mode`` high

No mode holds ``bist_en``. It is timed against ``clk`` with the other BIST
inputs, because BIST starts and ends at the ``clk`` rate amid traffic.

Every port budget counts from the mean clock arrival at the registers of its
clock. The sign-off helper ``at_mean_arrival`` gives each input and output
delay a ``-reference_pin``, the clock pin of the register whose arrival lies
nearest that mean, once the tree is built. Before the tree it gives the clock
alone, and the budgets count from the ideal edge. Sign-off times one corner in
each session and so picks a register for each corner. In the whole sign-off
of commit ``3f642e1`` (run r13) it picked the registers below, the same in
both modes, and the mean arrival is the figure of its clocks check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference pin
     - Mean arrival
   * - ``clk``
     - slow
     - ``u_canc.carry_q[11][3]$_DFF_P_/CLK``
     - 1.425 ns
   * - ``clk``
     - typical
     - ``u_canc.past_i_c[1][1][6]$_DFF_PN0_/CLK``
     - 0.896 ns
   * - ``clk``
     - fast
     - ``u_canc.g_prod[1].u_cmul.prod_ri[24]$_DFF_P_/CLK``
     - 0.597 ns
   * - ``reg_clk``
     - slow
     - ``u_regif.hold_wdata[27]$_DFF_P_/CLK``
     - 0.632 ns
   * - ``reg_clk``
     - typical
     - ``u_regif.hold_addr[4]$_DFF_P_/CLK``
     - 0.391 ns
   * - ``reg_clk``
     - fast
     - ``u_regif.reg_rdata[6]$_DFFE_PN0P_/CLK``
     - 0.249 ns

A session that holds several corners together picks one register for all of
them. The flat constraints of the views, written so, name
``u_est.sum_i[10]$_DFFE_PN0P_/CLK`` for ``clk`` and
``u_regif.hold_wdata[17]$_DFF_P_/CLK`` for ``reg_clk`` (run r14).

Exceptions
~~~~~~~~~~

Each exception has its reason in the comment right above it. The table gives
its reach on the routed revision 1.2 layout of commit ``e78a54e``, from
``make report-exceptions`` with the sign-off's parasitics of run r36. The
endpoints are the distinct pins at which a late or early path that the
exception names ends, counted with the false and multicycle paths held back.
For a case analysis they are the timing endpoints in the fanout of the port.

.. list-table::
   :header-rows: 1

   * - Modes
     - Exception
     - Endpoints
     - Registers reached
     - Reason
   * - func
     - ``scan_en`` held at 0
     - 4,931
     - the scan enable of every flip-flop and the test enable of every clock
       gate
     - scan shift is off
   * - func
     - ``test_mode`` held at 0
     - 1,619
     - the registers behind the reset bypasses, and the scan output gates
     - the reset synchronizers and scan outputs follow functional mode
   * - shift
     - ``scan_en`` held at 1
     - 4,931
     - as for func
     - every flip-flop takes its scan input
   * - shift
     - ``test_mode`` held at 1
     - 1,619
     - as for func
     - the resets follow their pins and the scan outputs are open
   * - func
     - multicycle 2 for setup from ``scan_in[0]`` to ``scan_in[6]``
     - 7
     - the first flip-flop of each ``clk`` chain: ``u_est.hist_a_rq``
       (two), ``u_regs.tbl_wdata`` (two), ``u_est.hist_b_addr``,
       ``u_canc.line_i_c``, ``u_canc.g_prod[1].u_cmul.prod_ri``
     - the scan input is never selected while ``scan_en`` is low; proved by
       ``make check-scan-inputs``
   * - func
     - multicycle 1 for hold, same paths
     - 7
     - as above
     - keeps the hold check at the launch edge
   * - all
     - bound into ``u_regif.u_req_sync.stage1``
     - 1
     - the request synchronizer
     - request level crossing into ``clk``
   * - all
     - hold cut, same paths
     - 1
     - the request synchronizer
     - no hold relation to ``clk``
   * - all
     - bound into ``u_regif.u_ack_sync.stage1``
     - 1
     - the acknowledge synchronizer
     - acknowledge level crossing into ``reg_clk``
   * - all
     - hold cut, same paths
     - 1
     - the acknowledge synchronizer
     - no hold relation to ``reg_clk``
   * - all
     - bound from the held request words (``hold_write``, ``hold_addr``,
       ``hold_wdata``) to ``clk``
     - 558
     - tap accumulators and coefficient copies (352), settings in ``u_regs``
       (79), ``u_regs.rd_hold`` and ``tbl_wdata`` (64), the alignment
       restart in ``u_align`` (31), ``u_carrier.loop_freq`` (24), clock gate
       enables (8)
     - words held stable while the request is pending, read two edges after
       the synchronized request
   * - all
     - hold cut, same paths
     - 558
     - as above
     - no hold relation to ``clk``
   * - all
     - bound from ``u_regs.rd_hold`` to ``u_regif.reg_rdata``
     - 32
     - ``u_regif.reg_rdata``
     - read data held stable, taken two edges after the synchronized
       acknowledge
   * - all
     - hold cut, same paths
     - 32
     - ``u_regif.reg_rdata``
     - no hold relation to ``reg_clk``
   * - all
     - bound from ``rst_n`` to the reset pins and ``u_srst_sync.stage1``
     - func 3, shift and flow 1,257
     - ``u_rst_sync.stage1``, ``stage2``, ``u_srst_sync.stage1``; in test
       mode also the reset pin of every flip-flop on ``rst_n``
     - asserted asynchronously, released through synchronizers
   * - all
     - hold cut, same paths
     - func 3, shift and flow 1,257
     - as above
     - no hold or removal relation to ``clk``
   * - all
     - bound from ``reg_rst_n`` to the reset pins
     - func 4, shift and flow 84
     - ``u_reg_rst_sync`` and ``u_port_rst_sync``, both stages; in test
       mode also the reset pins of the ``reg_clk`` registers in ``u_regif``
     - asserted asynchronously, released through a synchronizer
   * - all
     - hold cut, same paths
     - func 4, shift and flow 84
     - as above
     - no hold or removal relation to ``reg_clk``
   * - all
     - bound from ``reg_rst_n`` to ``clk``
     - func 2, shift and flow 45
     - ``u_port_rst_sync``; in test mode also the handshake registers of
       ``u_regs`` and ``u_regif.u_req_sync`` past the synchronizer's bypass,
       ``u_regs.rd_hold`` (32) and the read hold's clock gate
     - asserted asynchronously to ``clk``, released through
       ``u_port_rst_sync``
   * - all
     - hold cut, same paths
     - func 2, shift and flow 45
     - as above
     - no hold or removal relation to ``clk``
   * - flow
     - bound from ``scan_en`` and ``test_mode``
     - 6,550
     - every register and clock gate that the two ports feed
     - the tester sets them between shift and capture, never at functional
       speed
   * - flow
     - hold cut, same paths
     - 6,550
     - as above
     - no hold relation to either clock
   * - flow
     - false path from ``test_mode`` to ``scan_out``
     - 8
     - the scan output ports
     - timed by shift mode against its own budget

The bounds are 7.5 ns (one ``clk`` period) without clock latency. A bound
from a port counts the port's input delay, so the reset bounds are 17.5 ns in
shift mode, where the reset pins have the 10 ns test budget, and the reset
still has 7.5 ns from the pin.

The reset bounds and hold cuts name their endpoints: the reset synchronizers
and every ``RESET_B`` pin. The bound from ``reg_rst_n`` to ``clk`` names the
clock instead, because in test mode the pin reaches the handshake's data and
clock gate pins as well as reset pins. In test mode the reset pins also reach, through the
synchronizers' bypasses, the synchronous resets that otherwise follow
``u_srst_sync`` and the enables of the clock gates (273 endpoints from
``rst_n`` and one from ``reg_rst_n`` on the layout of commit ``1270288``, run
r08). These keep setup and hold against their clock and the pin's
budget. The read data bound starts at ``u_regs.rd_hold`` rather than at every
``clk`` register. In the flow mode the clock also launched ``scan_en`` and
``test_mode``, so the old form reached 96 pins of ``u_regif.reg_rdata``
instead of 32. The held request words reach 558 endpoints (429 before the
coefficient copies of commit ``3f1fd3c``), each a ``clk`` register or clock
gate that the words feed through logic alone, so every path that the
exception names is a crossing path. On the layout of commit ``1270288``
sign-off's crossing search listed the same 429 endpoints under the qualified
scheme (run r08), so no narrower form covers the crossing.

The multicycle path on the scan inputs rests on
``scripts/check_scan_inputs.py``. It follows each of ``scan_in[0]`` to
``scan_in[6]`` in the netlist through buffers and inverters and fails on any
load but the scan data pin (``SCD``) of a scan flip-flop. From each such
flip-flop it follows the scan enable (``SCE``) back to the ``scan_en`` port
through buffers and an even number of inverters, and it checks in Liberty that
the flip-flop's next state is its D input while ``SCE`` is low. Func mode
holds ``scan_en`` low by case analysis, so the chip must hold it low outside
scan test. ``make check-scan-inputs`` runs the proof on ``CHECK_NETLIST`` and
then on the two bad cases in ``tests/cases/checks/scan_inputs``, a scan input
that also feeds a NAND gate and a scan enable that comes through an OR gate,
each of which must fail.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 only inside the cells' pins.
Global routing cuts the capacity of Metal2 by 65%, of Metal3 by 50% and of
Metal4 and Metal5 by 15%, so that Metal2 stays free for pin access. Timing is
then repaired again on the global routes, hold to the same 0.1 ns, and
antennas are repaired with diodes (``sg13g2_antennanp``) and jumpers, 10%
below the kit's ratios. Before detailed routing every gap in the rows is
filled with plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``), since
the kit's decap cells break rule M1.b. The detailed router runs on 8 threads,
cures the antennas that remain, and must end with no marker.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Database
     - ``build/final/xpic_cru.odb``
     - the router
   * - Layout
     - ``build/final/xpic_cru.def``
     - the router
   * - Netlist, without fill cells
     - ``build/final/xpic_cru.v``
     - the router
   * - Abstract
     - ``build/final/xpic_cru.lef``
     - the router, with every used layer blocked over the die
   * - Stream
     - ``build/final/xpic_cru.gds``
     - KLayout, from the DEF with the kit's cell and memory layouts
       (``flow/gds.py``)
   * - Picture
     - ``build/final/xpic_cru.png``
     - OpenROAD

The stream takes the kit's layer map, so pins are drawn on datatype 2 and
their names on datatype 25, which is what the kit's LVS deck reads. The
memories' layouts contain empty frames of their bit-cell kit
(``RM_IHPSG13_1P_BITKIT_16x2_*`` and ``RM_IHPSG13_2P_BITKIT_16x2_*``), which
are allowed. Any other cell without a layout stops the stream.

Integration views
-----------------

``make views`` writes the views that chip integration needs into
``build/views``, and ``make signoff`` builds them too. The integration notes
list the files and their use; this section gives how the timing files are
made. Everything is made from the final database, with the clocks propagated
through the built trees.

The parasitics come from the sign-off's own extraction of the final layout
(its parasitics step, run by ``make views``), one SPEF for each corner, with
the resistance and capacitance that sign-off times at that corner. The
timing models are written by ``flow/views.tcl`` from those files.

Each timing model is written in a session that holds only its own corner's
cell and memory libraries (the fast memories are characterized at -55 C) and
its own corner's SPEF. The functional constraints are read without
``set_driving_cell``, because a model can count the driver of the clock port
into every arc, and your own cells drive the pins at the top. The model
carries the insertion delay of each clock as clock tree path arcs, and every
check and output delay counts from the clock pin of the block. An input's
setup time can therefore be negative and its hold time positive. The model
leaves out exceptions given with ``-to`` or ``-through``. Here these are the
bounds on the crossings inside the block, which no port arc passes, and the
bounds from the reset pins.

``xpic_cru_func.sdc`` and ``xpic_cru_shift.sdc`` are the constraint sets of
the two modes (``constraints/func.sdc`` and ``constraints/shift.sdc``)
written out flat, so that they need neither the project's Tcl nor the
sign-off helper that the constraints source, and they name the pins of the
netlist in the folder. The port budgets count from the register nearest the
mean clock arrival. A flat file fixes one register for all three corners,
chosen with all three loaded, where the sign-off run chooses one for each
corner.

``xpic_cru.pins`` lists every signal pin with its direction, edge, layer and
the centre of its shape in um from the die's lower left corner, edge by edge
in the order of the pin table above. The supply pins are the TopMetal1 straps
of the abstract. The script stops without writing a file when the DEF has no
signal pins, or when a pin touches no edge or two edges of the die.

``xpic_cru_chains.txt`` gives each chain with its scan ports, clock and
length, and then its flip-flops in shift order from the scan input. The
chains are traced in the database from each scan output gate back to the
scan input, not copied from the stitching's list, and ``make
check-chain-view`` holds the two to each other. The *xpic_cru integration
notes*, section Chain view, give the format.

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
     - ``build/place/xpic_cru_global.odb``, then the stitched
       ``xpic_cru_stitched.odb`` and the chain list ``xpic_cru_chains.txt``
   * - ``make place``
     - ``build/place/xpic_cru_placed.odb``, ``.def``, ``.v`` and the report
       ``xpic_cru_placed.rpt``
   * - ``make place-picture``
     - ``build/place/xpic_cru_placed.png``
   * - ``make check-floorplan``
     - the floorplan check on the placed DEF
   * - ``make layout``
     - all of the above, as CI runs it
   * - ``make cts``
     - ``build/cts/xpic_cru_cts.odb`` and the report ``xpic_cru_cts.rpt``
   * - ``make global-route``
     - ``build/route/xpic_cru_grouted.odb`` and the report
       ``xpic_cru_grouted.rpt``; ``xpic_cru_congestion.rpt`` where routes
       overflow
   * - ``make route``
     - ``build/route/xpic_cru_routed.odb`` and the router's markers
       ``xpic_cru_drc.rpt``
   * - ``make final``
     - all of the above, the hand-off views in ``build/final``, the report
       ``xpic_cru.rpt`` and the floorplan check on the final DEF
   * - ``make views``
     - the integration views in ``build/views``

Each stage starts from the database that the previous one saved. A stage runs
again only when the content of one of its inputs, the tools' versions or the
thread counts change, so touching a file does nothing. The router runs on 8
threads and every other stage on 4.

Each report times the design in mode ``func``, setup at the slow corner and
hold at the fast one, and stops the flow on an unconstrained endpoint, a
query of the constraints that matches nothing, a misplaced memory, an open
supply pin, a broken grid, or a pin over its slew, capacitance or fanout
limit. Once the tree is built it gives each clock's insertion delay at the
register and memory clock pins, and their spread, at both corners. From
global routing on it counts antenna violations, and on the final design the
router's markers, both of which must be zero. The final report extracts the
wires with the kit's extraction rules.

``scripts/check_floorplan.py`` holds the placed or final DEF to the
settings: die and core, utilization without fill cells, memory places,
orientations and pin edges, channels of at least 40 um, keep-outs and
blockages, pin sides, order and pitch, routing and supply layers against the
limits, and scan flip-flops. It also traces each chain in the DEF from its
scan output back through the gate with ``test_mode`` to its scan input, and
holds it to the chain list: eight chains, each flip-flop on exactly one, every
flip-flop of chains 0 to 6 clocked from ``clk`` and of chain 7 from
``reg_clk`` (traced through the clock tree and the clock gates), the chains of
one clock within one flip-flop of each other in length, and no chain ending
on a synchronizer's first stage. Spare flip-flops, named with the prefix that
the ECO settings give (``spare_``), are the only ones allowed off the chains,
and each must be on none and have its clock pin on a tie cell. It fails when
the last flip-flop of chain 7 is renamed to ``u_reg_rst_sync.stage1``, when a
chain 0 flip-flop is moved to ``reg_clk``, and when the list names the wrong
clock. ``make check-chains-bad`` sees it fail on an added flip-flop off the
chains, once outside the prefix and once as a spare on the clock tree.

Results
-------

The figures below come from ``make final`` on the synthesis netlist of 38,995
cells with 3,722 registers. Setup is at the slow corner and hold at the fast
one, in mode ``func``. Wires are estimated from the placement up to the clock
tree, from the global routes after global routing, and extracted with the
kit's rules on the final design. Insertion delay is taken at the slow corner,
over the register and memory clock pins of ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Final
   * - Cells, without fill
     - 42,913
     - 44,139
     - 44,439
     - 44,444
   * - Utilization
     - 58.3%
     - 59.5%
     - 59.6%
     - 59.6%
   * - Setup WNS (TNS 0)
     - 0.451 ns
     - 0.806 ns
     - 0.743 ns
     - 0.808 ns
   * - Hold WNS
     - -0.265 ns, ideal clocks
     - 0.099 ns
     - 0.100 ns
     - 0.056 ns
   * - ``clk`` insertion delay and spread
     -
     - 1.18 to 1.43 ns, 0.25 ns
     - 1.13 to 1.42 ns, 0.29 ns
     - 1.09 to 1.36 ns, 0.27 ns
   * - Global route overflow
     -
     -
     - 0
     -
   * - Router markers, antenna violations
     -
     -
     -
     - 0, 0
   * - Run time
     - 15 s
     - 15 s
     - 7 s
     - 5 s route, 2 s views, 9 s stream

The spread includes the 5% early and late derates. ``reg_clk`` reaches its 81
flip-flops in 0.53 to 0.62 ns. Global routing repaired no setup path and
added hold buffers, and antenna repair added 4 diodes; the detailed router
added 77 jumpers and 2 more diodes. The placed run time covers floorplan,
scan swap, grid, global placement, stitching, detailed placement and report.

Speed grade 150 MHz
-------------------

The 150 MHz grade (``make grade``) keeps this floorplan as it is: the core,
the memories, the pins and the power grid, so that its abstract has the
geometry of 1.0 and its straps give the same feed points (``make
check-grade-straps``). Its layout runs the same stage scripts with ``clk`` at
6.667 ns, and reads ``flow/eco_settings.tcl``, ``flow/spares.tcl``,
``flow/read_registers.tcl`` and ``flow/grade_settings.tcl`` after
``flow/settings.tcl`` (make passes them in ``LAYOUT_SETTINGS``). Each setting
that the grade turns on is off for 1.0 to 1.2, which still build to their
recorded sums.

At 6.667 ns a memory read leaves little room. At the slow corner the access
takes 5.58 ns with the 5% derate, the read register's setup 0.32 ns and the
uncertainty 0.2 ns, so a register at the pin keeps about 0.5 ns, less the
skew between the memory's clock pin and the register's. In 1.0 the reads
reached their registers through up to 560 um of wire and a repair buffer
(Read registers above).

.. list-table::
   :header-rows: 1

   * - Setting
     - Grade
     - Why
   * - ``read_register_ports``
     - ``A_DOUT B_DOUT``
     - Every flip-flop that a read pin drives (320) is put at the free site
       nearest its pin in the rows in front of the memory, past the keep-out,
       and held there before global placement.
   * - ``place_spares``
     - 1
     - The 1.1 grid of 54 spare groups is placed before detailed placement,
       after the chains are stitched, so the spares stay off the chains and
       the clock trees and leave room for metal-only changes.
   * - ``memory_hold_uncertainty``
     - 0.1 ns
     - Hold repair at the memories' clock pins counts 0.1 ns of uncertainty
       instead of 0.05 ns, because sign-off's extraction gave the memory
       input pins 0.04 to 0.05 ns less than the flow.
   * - ``keep_port_nets``
     - 1
     - Timing repair leaves the port nets alone, so that each port keeps its
       buffer. Antenna repair may still add diodes on them.

The logic that takes the read words stays where global placement puts it.
A region for the rotator's cones in front of the table pulled the carrier's
phase products apart and cost 0.1 ns at global route (run r22), and the
stages after the reads keep more slack than the reads themselves.

The grade's synthesis is that of 1.2, at 7.5 ns. Synthesized at 6.667 ns,
the back rotation's products came out in radix 4, and its phasor copies
read 27 to 30 loads each, over the fanout limit of 20. Timing repair after
the clock tree closes 6.667 ns with the 1.2 netlist.

Low-power build
---------------

The low-power build (``make lp``) keeps the grade's floorplan, memory
places, spare groups, read registers and hold repair at the memories, and
reads ``flow/lp_settings.tcl`` last. Each of its settings is off for the
earlier builds, which still build to their recorded sums (``make
check-sums``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Low-power build
     - Why
   * - ``place_timing_driven``
     - 0
     - Without timing weights every net is kept short and fewer repair
       buffers go in; at 7.5 ns the paths that the weights served have slack.
   * - ``place_density``
     - 0.7
     - A denser placement shortens the nets, whose switching is most of the
       logic's power.
   * - ``clock_leaf_buffer``, ``clock_buffers``
     - drive 1 at the leaves, drive 2 to 8 above
     - The leaves' buffers are the tree's largest cost; at most eight
       register pins hang on a leaf.
   * - ``clock_max_slew``
     - 0.24 ns
     - The slew that the tree aims at on register pins at the slow corner,
       which keeps the typical corner within 0.15 ns. A register's clock pin
       costs about the same energy up to 0.3 ns of slew.
   * - ``power_recovery``, ``power_setup_floor``
     - 100%, 0.2 ns after the tree and 0.05 ns after global route
     - Cells that the repairs made larger than their paths need are sized
       down until setup slack reaches the floor of the stage.


Three-tap derivative
--------------------

The derivative ``xpic_cru_t3`` (``make t3``) is laid out with the grade's
flow and settings in an outline of its own, sized by the rule of 1.0 from
its own first synthesis (``make t3-synth``: 59,061 cells, 5,780 of them
registers, with each tap's update ``cru_tap_t3`` kept whole so that
placement can find it). ``flow/t3_settings.tcl`` sets the design's name, the
core, the repairs' data slew limit and the stream's cell prefix, and the
arrangement's own settings, the tap bands below by default, are read last.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells and memories, first synthesis
     - 1,129,626 um2 (791,338 um2 of cells and the same four memories,
       338,288 um2)
   * - Core area for 53%
     - 1,129,626 / 0.53 = 2,131,369 um2
   * - Width, sqrt(1.5 x area)
     - 1,788.0 um, taken as 3,725 sites of 0.48 um = 1,788.00 um
   * - Height, width / 1.5
     - 1,192.0 um, taken as 315 rows of 3.78 um = 1,190.70 um
   * - Core
     - 1,788.00 x 1,190.70 um = 2,128,972 um2, 53.1% at synthesis
   * - Margins
     - 10.08 um west and east, 11.34 um south and north, as in 1.0
   * - Die
     - 1,808.16 x 1,213.38 um = 2,193,985 um2

The die area is a goal of the derivative's locked limits, at most
2,194,000 um2. Synthesis with the taps flattened
gave 58,329 cells and 1,123,918 um2, which would have sized the core 9 sites
narrower; the outline follows the synthesis that the layout reads.

The memories take 1.0's places relative to the corners and the north edge:
the alignment buffer at (10.08, 11.34) in the south-west corner, the symbol
delay at (1,095.25, 11.34) in the south-east corner, the phasor history at
(1,095.25, 1,065.07) in the north-east corner, and the NCO table at
(638.61, 1,083.26), 40 um west of the history. The read registers of each
memory stand at its pins, as in 1.1. The pins keep 1.2's sides, order and
pitch. The streams are centred on the west edge and the output on the east
edge, and the north pins run from x = 20 um to 352 um, west of the table.
Clock and reset stand at the centre of the south edge. The supply straps
follow the pitch rules of 1.0 over the larger core, and ``make
t3-power-sources`` writes the feed points of the IR drop analysis from the
derivative's own TopMetal1 straps at the 100 um rule into
``signoff/xpic_cru_t3.power.toml`` (433 points, against 311 for 1.0).
The spare groups stand on 1.1's 150 um grid over the new core, 78 groups
against 54, placed before detailed placement and off the chains and trees.

Tap bands
~~~~~~~~~

The canceller takes the west half of the core, between the input pins and
the carrier loop. For global placement only, ``flow/tap_regions.tcl`` holds
each tap's update (``u_canc.g_tap[k]``, about 5,600 cells) and the four
error copies that feed it (``u_carrier.ec_i15_c`` and ``ec_q15_c``, entries
4k to 4k + 3) in a band of the west third, x = 10 to 600 um, tap 0 in the
south band above the alignment buffer, whose read word feeds its product.
The bands are dropped again before detailed placement
(``flow/tap_regions_clear.tcl``), because a region bars every other cell,
the clock tree's buffers included. Each tap's products follow their nets
east of its update, in the same order from the south. ``scripts/unit_places.py``
tables where each group stands; on the placed layout of the first full pass
(run r27):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - x mean, 10-90% (um)
     - y mean, 10-90% (um)
   * - Tap 0 update
     - 5,563
     - 339, 151-534
     - 350, 215-461
   * - Tap 0 error copies
     - 96
     - 382, 196-565
     - 489, 472-503
   * - Tap 0 products
     - 144
     - 911, 816-1,008
     - 167, 23-291
   * - Tap 1 update
     - 5,675
     - 339, 147-528
     - 688, 556-820
   * - Tap 1 error copies
     - 96
     - 342, 186-577
     - 767, 714-843
   * - Tap 1 products
     - 144
     - 935, 815-1,019
     - 488, 378-639
   * - Tap 2 update
     - 5,655
     - 321, 122-498
     - 1,015, 892-1,142
   * - Tap 2 error copies
     - 96
     - 337, 188-512
     - 937, 858-1,028
   * - Tap 2 products
     - 144
     - 947, 817-1,051
     - 830, 696-934

The arrangement is a setting of the derivative's flow, ``T3_ARRANGEMENT``,
with these bands (``flow/t3_arrangement_bands.tcl``) as the default. The
four arrangements tried before it are settings as well, and run r28 rebuilt
each from them. Without bands the taps' registers come out interleaved, since
the three taps share the delay line and the error copies. Bands kept through
the clock tree bar the tree's buffers, spread the clock's arrivals by
0.6 ns and break slew limits at the memories. Keeping each tap's products
whole in its band took the carrier's back-rotation copies over 20 loads, and
a band for the product registers alone drew them to the band's edge and cost
0.26 ns of setup.

Repairs of the derivative aim at 0.75 ns of data slew, a tenth of the
period, where the cells allow 2.5 ns (``data_max_slew`` in
``flow/t3_settings.tcl``). Without that limit the register file's read
multiplexer and other long nets kept slews of up to 1.6 ns (run r29). With
this layout the flat arrangement, which lets each tap's products stand with
their tap, gave 0.17 ns more setup but took the alignment buffer's BIST
inputs below 0.1 ns of hold, so the bands stay (run r29).

Compact build
-------------

The compact build ``xpic_cru_compact`` (``make compact``) is revision 1.2's
function bit for bit, with the top module renamed, in an outline 12% smaller
than 1.0's. It is laid out with the grade's flow and settings, the spares and
the read registers, and reads ``flow/compact_settings.tcl`` last, which no
earlier build reads.

The outline is sized from what 1.2's layout actually used, not from a first
synthesis. The die-area goal in the build's locked limits is the 3:2 die with
1.0's margins whose core holds 1.2's routed cells and the memories at 78%.

.. list-table:: Outline of the compact build (1.2's routed layout, run r21)
   :header-rows: 1

   * - Item
     - Value
   * - Cells, 1.2 routed
     - 774,050 um2
   * - Memories, three 2P and one 1P
     - 338,288 um2
   * - Core area for 78%
     - 1,112,338 / 0.78 = 1,426,074 um2
   * - Width, sqrt(1.5 x area)
     - 1,462.6 um, taken as 3,047 sites of 0.48 um = 1,462.56 um
   * - Height, width / 1.5
     - 975.0 um, taken as 258 rows of 3.78 um = 975.24 um
   * - Core
     - 1,462.56 x 975.24 um = 1,426,347 um2
   * - Margins
     - 10.08 um west and east, 11.34 um south and north, as in 1.0
   * - Die
     - 1,482.72 x 997.92 um = 1,479,636 um2, under the goal of
       1,480,000 um2, 88% of 1.0's die (1,579.20 x 1,062.18 um)

The block's 53% start does not hold for this build. Its first synthesis
with the memories (``make compact-synth``: 46,985 cells, 4,915 of them
registers, 980,972 um2 with the memories) already takes 68.8% of the core.
The floorplan check therefore takes the build's own range, 65% to 80%
(``utilization_range`` in ``flow/compact_settings.tcl``), while the earlier
builds keep 50% to 70%. ``make check-compact-floorplan-bad`` sees the check
fail on the placed build in a core 13% wider and taller.

.. list-table:: Utilization, cells and memories over the core
   :header-rows: 1

   * - Layout
     - Cell area
     - Utilization
   * - Compact build, first synthesis (run r31)
     - 642,684 um2
     - 68.8%
   * - Compact build, placed (run r31)
     - 732,477 um2
     - 75.1%
   * - Compact build, routed, 53,341 cells (run r31)
     - 753,168 um2
     - 76.5%
   * - Revision 1.2, routed in 1.0's core (run r21)
     - 774,050 um2
     - 68.6%

The memories keep 1.0's corners and orientations, each with its pins facing
the logic, so the two south memories are mirrored to face north. Three 2P
memories cannot share one edge (3 x 702.83 um is more than the core's
1,462.56 um), so two stand on the south edge and the phasor history shares
the north edge with the NCO table, as in 1.0. The places below are those of
run r31.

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
     - 769.81, 11.34 (south-east corner)
     - MX
     - north
   * - Phasor history
     - ``u_est.u_hist.u_macro``
     - 769.81, 849.61 (north-east corner)
     - R0
     - south
   * - NCO table
     - ``u_carrier.u_mem.u_macro``
     - 333.17, 867.80 (north edge)
     - R0
     - south

The two south memories leave 56.90 um between them, against 153.38 um in
1.0. Between their keep-outs that is a strip of rows 36.9 um wide (x = 722.91
to 759.81 um). The TopMetal1 straps of the two nets alternate every 50 um,
so such a strip is crossed by one strap at most. Here a VSS strap crosses it
at x = 735.08 um, and the nearest VDD straps stand at 685.08 and 785.08 um.
With the gap open, the power grid generator could not tie those rows into
the grid and stopped on the gap (run r31). The gap is therefore closed like
the channel. ``memory_gap_closed`` (60.0 um) puts a placement blockage over
any narrower gap between two memories on one edge, from the core's edge to
10 um past the memories, and removes its rows, 39 in this floorplan (run
r31). ``clk`` and ``rst_n`` enter there at the centre of the south edge, at
x = 741.12 and 731.52 um, and only route through the gap.
``make check-compact-rows-bad`` sees the floorplan check fail with the gap
open.

The NCO table stands 20 um west of the phasor history instead of 40 um
(``memory_channel``). The channel is closed to cells in 1.0 as well, so it
needs only the two memories' 10 um keep-outs. With the core's east edge at
x = 1,472.64 um, the table's west edge is at 1,472.64 - 702.83 - 20 -
416.64 = 333.17 um, and its keep-out begins at 323.17 um.

The pins keep 1.2's sides, order and layers. The 174 register, scan and BIST
pins would reach x = 352.32 um at 1.92 um from x = 20 um, past the table's
keep-out, so they stand at 1.44 um (three Metal2 tracks, ``pin_pitch_north``)
from x = 20.16 to 269.28 um. The west and east pins keep 4.2 um and stay
centred, at y = 603.96 to 393.96 um on the west edge and 553.56 to
448.56 um on the east edge (run r31). ``make check-compact-pins`` holds the
pin file to 1.2's with the north pitch named as the build's own
(``--pitch north=1.44``): every edge has 1.2's pins, order and layers, the
west, east and south edges 1.2's steps, and every north step is 1.44 um.
``make check-compact-pitch-bad`` sees it fail with one north pin moved by a
track.

The supply straps follow 1.0's rules over the smaller core. The TopMetal1
straps are 4 um wide at 100 um for each net, and the Metal5 straps are as in
1.0. That gives 14 VDD straps (x = 85.08 to 1,385.08 um) and 15 VSS straps
(x = 35.08 to 1,435.08 um). ``make compact-power-sources`` writes the feed
points of the IR drop analysis from the build's own straps into
``signoff/xpic_cru_compact.power.toml``, every 100 um along each strap from
y = 61.12 um, 140 on VDD and 150 on VSS (run r31).

The spare groups stand on 1.1's 150 um grid over the new core, 47 groups
against 54 in 1.0, which is about 33 groups per mm2 of core in both. They
are placed before detailed placement, off the chains and trees (run r31). As
in the grade, the read registers of each memory stand at its pins, 320 in
all (run r31).

Placement aims at a density of 0.75, where the earlier builds take 0.55 or
0.7. The cells take about 72% of the free rows once repaired (run r31), so
the target stands just above that. Every overflow that global routing left
in the trials of run r31 stood on Metal2 under a TopMetal1 strap in the
canceller (x = 485.08, 535.08 and 635.08 um), where the strap's via stacks
to the rails take Metal2 tracks. Three settings answer that, each off for
the earlier builds:

- placement weighs the routes as well as timing (``place_routability_driven``);
- for global placement only, a column of 8 um under each TopMetal1 strap,
  the strap and 2 um on each side, is held to a quarter of the placement
  density (``strap_column_width``, ``strap_column_density``,
  ``flow/strap_columns.tcl``), and the columns are dropped again before
  detailed placement;
- global routing keeps 60% of Metal2 back instead of 65%
  (``route_adjustments``).

With all three, global routing ends with no overflow, its tightest area at
99% of what the detailed router can fill, and the detailed router with no
marker. The single edge comes and goes with small changes: in the trials of
run r31 it stayed one track over with timing weights alone and with the
columns at half density, and not without the columns, whose tightest area
was 104%.

Repairs aim at 0.75 ns of data slew (``data_max_slew``), as in the
derivative. The build's own constraints (``constraints/compact_func.sdc``
and ``constraints/compact_shift.sdc``) set a 1.0 ns transition limit, the
memories' Liberty default, and sign-off holds it. The derivative's flow left
up to 0.845 ns at sign-off with the same target (run r29), so a limit at the
target would fail.

Register copies
~~~~~~~~~~~~~~~

In 1.0 to 1.2 every register copy is written in the RTL and its loads are
assigned by index. The compact build sizes the copies from the global
placement instead, in a stage of its own (``flow/register_copies.tcl``)
between global placement and scan stitching, so that every register it keeps
or clones is stitched. ``COMPACT_REGISTER_COPIES`` empty leaves 1.2's copies as
synthesis wrote them. The stage lists every register that it keeps, clones or
merges in ``xpic_cru_copies.tsv`` beside the placement.

The stage groups equal latency-fixed registers. Two registers are equal when
they have the same cell function and the same nets drive their data, clock
and reset, traced back past the buffers and inverters that placement added.
Loads are counted through buffers, delay cells and inverters, without scan
data inputs. A group that holds an RTL copy (a name ending in ``_c``,
``_cN`` or ``_copy``) is sized to ceil(loads / 16) registers, or kept at the
count it has where that count already holds 20 loads each. Every copy of the
group is then merged into the group's first register (its original where it
has one), the loads are clustered by place with at most 20 for each
cluster, and the first register takes the cluster nearest it while a clone
of it, named after it (``u_canc.main_vld[6]$_DFF_PN0__clone3``), takes each
other cluster and stands at its centre. Each load thus goes to the nearest
register of its group. A further original of the group keeps its own loads.
A read register, whose data input is a memory output, stays at its memory's
pins, and its clones stand beside it in the rows at the pin edge, where
detailed placement finds them a site.

Moving loads between two registers that both stay, which the stage can also
do (``copy_assignment place``), gave the shorter wires, and sign-off's
``equiv`` check and the project's proof passed it, but sign-off's ``rtl``
check pairs registers by name and does not prove two named copies equal, so
it failed 232 registers of the carrier loop (run r31). Merging every copy and
rebuilding the clones gives each load the same nearest register, and the
``rtl`` check follows merges and clones.

.. list-table::
   :header-rows: 1

   * - Setting
     - Compact build
     - Use
   * - ``copy_registers``
     - the stream input registers and ``u_align``, ``u_canc``,
       ``u_carrier`` and ``u_est``
     - the registers that may be grouped
   * - ``copy_repeaters``
     - ``sg13g2_buf``, ``sg13g2_dlygate`` and ``sg13g2_inv`` cells
     - cells whose loads count as the register's
   * - ``copy_load_limit``
     - 20
     - the fanout limit of the latency-fixed paths
   * - ``copy_load_target``
     - 16
     - loads for each register when a group is sized, so that uneven
       clusters still hold the limit
   * - ``copy_assignment``
     - ``clones``
     - every copy merged and the clones made from the group's first
       register (``place`` and ``merged`` are trials)

On run r31 the stage sized 274 groups, 32 of them on memory reads. It merged
956 registers and made 525 clones, 431 registers fewer than 1.2's RTL
copies, and the most loaded register drives 20 loads.

Long-reach derivative
---------------------

The long-reach derivative ``xpic_cru_a512`` (``make a512``) is revision
1.2's function with the alignment buffer in ``RM_IHPSG13_2P_512x32_c2_bm_bist``
(685.49 x 219.77 um) in 1.0's outline, rows, margins and TopMetal1 straps.
It is laid out with the grade's flow, the spares and the read registers, the
compact build's repairs and register copies, and reads
``flow/a512_settings.tcl`` last, which sets 1.0's core, channel and pitch
back and adds what the larger buffer needs.

Utilization
~~~~~~~~~~~

The buffer adds 54,384 um2 of macro area to 1.2's. The derivative's first
synthesis with the memories takes 63.9% of 1.0's core, against 60.4% for
1.2, so the block's 50% to 70% would leave the clock tree and repair little
room. The floorplan check takes the build's own range, 60% to 78%
(``utilization_range``), and ``make check-a512-floorplan-bad`` sees it fail
on the placed build in a core 13% wider and taller (54%).

.. list-table:: Utilization, cells and memories over the core (1,620,622 um2)
   :header-rows: 1

   * - Layout
     - Cell and memory area
     - Utilization
   * - Derivative, first synthesis (``make a512-synth``, 46,973 cells)
     - 1,035,905 um2
     - 63.9%
   * - Derivative, placed, 52,230 cells (run r33)
     - 1,125,009 um2
     - 69.4%
   * - Derivative, routed, 53,514 cells (run r33)
     - 1,151,314 um2
     - 71.0%
   * - Revision 1.2, routed (run r21)
     - 1,112,338 um2
     - 68.6%

Memories and pins
~~~~~~~~~~~~~~~~~

The memories keep 1.0's corners and orientations. The buffer stands in the
south-west corner at (10.08, 11.34) um, mirrored so that its pins face north,
and its north edge is at y = 231.11 um, 83 um above 1.0's. The symbol delay
stays at (866.29, 11.34) um, the phasor history at (866.29, 913.87) um and
the NCO table at (409.65, 932.06) um. The buffer is 17.34 um narrower than
1.2's, so the south gap widens from 153.38 um to 170.72 um. It keeps 150.7
um of rows between the keep-outs, which the VDD straps at 785.08 um and the
VSS strap at 735.08 um cross, so the gap stays open to cells
(``memory_gap_closed`` 0) and ``clk`` enters through it as in 1.0.

Every pin of 1.2 keeps its side, place and layer. ``bist_addr[8]`` takes the
next Metal2 track east of ``bist_dout[0]``, at x = 354.24 um on the north
edge, 45 um short of the table's keep-out at 399.65 um, and the pin-order
view lists it last on the north edge. ``make check-a512-pin-places`` holds
every pin of 1.2's abstract to its layer and shapes with ``bist_addr[8]``
added, and ``make check-a512-pin-places-bad`` sees it fail with
``bist_addr[0]`` moved one Metal2 track. ``make check-a512-pins`` holds the
pin order to 1.2's, with the added pin last on its edge at the edge's pitch.

Rows, density and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The taller buffer takes rows from the west third, where the canceller's taps
stand. The canceller keeps free placement, as in 1.0, and the rows above the
buffer are filled by the density target. The placed cells take 61.6% of the
free rows (732,337 of 1,189,553 um2), so ``place_density`` is 0.65, just
above that share, as the compact build's 0.75 stands above its 72%. The
compact build's columns under the TopMetal1 straps and its global-route
adjustments stay. On run r33 global route closed with no overflow, 31% of
the capacity in use, and its tightest area, 99% of what the detailed router
can fill, at x = 705.6 to 734.4 um and y = 273.6 to 302.4 um, just north-east
of the buffer where its address and data registers stand. The detailed
router left no marker.

Registers at the buffer
~~~~~~~~~~~~~~~~~~~~~~~

Nothing but its read register loads a read bit of the buffer. The 64 read
registers and the 43 registers that drive its address and data pins
(``write_count``, ``target4`` and the cross stream's input registers) are
placed in the rows in front of its pins before global placement and held
there (``write_register_ports``), 107 registers in all. Its enables come
through gates from the BIST collar and the cross stream, whose registers
serve every memory and the canceller, so they stay free.

Read path and early clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The read of the 512-word buffer is the path that this build has to close.
The budget below is taken from the Liberty views at the slow corner.

.. list-table:: Read path budget at the slow corner
   :header-rows: 1

   * - Item
     - Value
   * - Period less setup uncertainty
     - 7.5 - 0.2 = 7.3 ns
   * - Clock to ``A_DOUT`` or ``B_DOUT``, clock slew 0.19 ns, 5 fF
     - 6.62 ns (6.56 to 6.86 ns over the table)
   * - The same with the constraints' 5% late derate
     - 6.95 ns
   * - Setup of the read register (``sg13g2_sdfrbpq_1``, D)
     - 0.29 to 0.34 ns
   * - Left with the clocks balanced
     - +0.01 to +0.06 ns, before the clock paths' derate and the wire
   * - Clock offset needed, after the derate
     - at least 0.4 ns

The buffer's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK``) take a leaf of their own. After the tree is built,
``flow/early_memory_clock.tcl`` moves them onto one buffer
(``early_clock_buffer``, ``sg13g2_buf_8``) in front of the pins and taps its
input from the latest net of the tree whose arrival leaves them at least
``early_clock_offset`` (0.6 ns) ahead of the read registers' mean. The leaf
that the pins leave empty goes with its buffer. All four pins share the leaf
because the Liberty times both read ports from ``A_CLK`` and ``B_CLK`` alone
while the macro launches a BIST read from its BIST clock. On run r33 the tap
is ``clknet_leaf_0_clk``, a trunk net at 0.42 ns.

``make check-a512-memory-clocks`` times the routed layout one corner at a
time with sign-off's extraction, holds the four pins within 10 ps of one
another at every corner, and holds the offset from the earliest read
register's early arrival to the pins' late one, which credits no common
clock path, at 0.4 ns or more at the slow corner.
``make check-a512-memory-clocks-bad`` sees it fail with a delay cell ahead of
``B_BIST_CLK``, by 601 ps at the slow corner. The hand-off's stage report times the
read of each port as well (``stage_memory_reads``), from the views'
extraction.

.. list-table:: Early clock and the buffer's paths on run r33
   :header-rows: 1

   * - Corner
     - Slow
     - Typical
     - Fast
   * - Four clock pins, late arrival
     - 0.670 ns
     - 0.444 ns
     - 0.315 ns
   * - Spread of the four pins
     - 0.1 ps
     - 0.2 ps
     - 0.1 ps
   * - Offset to the read registers' mean
     - 0.750 ns
     - 0.479 ns
     - 0.327 ns
   * - Offset after the derate, earliest register
     - 0.568 ns
     - 0.346 ns
     - 0.225 ns
   * - Read setup, port A (BIST) and port B (functional and BIST)
     - +0.660, +0.664 ns
     - +3.358, +3.361 ns
     - +4.890, +4.890 ns
   * - The same with the pins at the registers' mean, derived by taking
       the mean offset off
     - -0.090, -0.086 ns
     - +2.879, +2.882 ns
     - +4.563, +4.563 ns
   * - Setup into the enables, address and data pins
     - +3.556, +5.610, +5.490 ns
     - +5.034, +6.247, +6.164 ns
     - +5.835, +6.593, +6.457 ns
   * - Hold into the enables, address and data pins
     - +0.816, +0.422, +0.407 ns
     - +0.489, +0.250, +0.237 ns
     - +0.305, +0.152, +0.141 ns

Without the leaf of its own (``flow/a512_trial_no_early_clock.tcl``), the
tree put the buffer's clock pins 0.085 ns after its read registers, and the
read missed by 0.005 ns at the slow corner in global route (run r33), so the
offset gains the read about 0.67 ns. The enables (``MEN``, ``WEN`` and
``REN``) need up to +0.97 ns of setup and come from the BIST collar in the
north and the cross stream's valid, and they keep +3.556 ns with the
offset. The early clock eases hold into the buffer, and the inputs keep
+0.141 ns or more at the fast corner.

Hold repair at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold at both corners loaded together, and with the slow
libraries beside them the fast view takes slow delays for some cells. On a
hold path from the BIST collar's ``mem_din`` into the buffer's
``B_BIST_DIN`` the two corners together read +0.319 ns where the fast corner
alone reads +0.146 ns (run r33). The derivative therefore repairs hold once
more after global route with the fast libraries alone
(``flow/fast_hold.tcl``, ``A512_FAST_HOLD_REPAIR``), against the grade's
0.1 ns of hold uncertainty at the memories' clock pins. On run r33 it found
the worst hold at +0.080 ns and left it at +0.102 ns.

Repairs and transition limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repairs aim at 0.75 ns of data slew, as in the compact build, and the
build's constraints (``constraints/a512_func.sdc`` and
``constraints/a512_shift.sdc``) hold 1.0 ns, which is the 512-word buffer's
default Liberty limit as of the other memories. Its outputs drive about
0.08 ns into their read registers. The memories' input pins have a Liberty
limit of their own, 0.5952 ns, which binds under both. The repairs keep
their 10% margin under each limit, so they aim at 0.536 ns at those pins.

Copies, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~

The register copies are made from placed loads by the compact build's stage
in its clones mode, from the derivative's own synthesis. It sized 274
groups, 32 of them on memory reads, made 526 clones and merged 956
registers, and the most loaded register drives 20 loads (run r33).

.. list-table:: Copy groups on the routed layout (``make a512-copies-report``)
   :header-rows: 1

   * - Layout
     - Registers
     - Area
     - Wire on their outputs
   * - Without the copies stage (``A512_REGISTER_COPIES`` empty)
     - 1,533
     - 97,620 um2
     - 139,780 um
   * - With it
     - 1,069
     - 67,987 um2
     - 79,740 um

``make prove-a512-copies`` proves the stage's netlist equal to the
derivative's synthesis with every clone and merge paired with its original,
and ``make prove-a512-copies-bad`` sees bad pairings fail.

The spare groups stand on 1.1's 150 um grid, 49 groups of 539 cells with
their ties, off the chains and trees. The chains are eight: seven of 630 or
631 flip-flops on ``clk`` and one of 81 on ``reg_clk``.

Trials
~~~~~~

Each trial is a settings file read last (``A512_EXTRA_SETTINGS``) in a
folder of its own (``A512_DIR``), judged at global route.

.. list-table:: Trials of run r33, timing of the flow
   :header-rows: 1

   * - Trial
     - Global route setup, hold
     - Tightest area
     - Outcome
   * - Read registers alone at the buffer
       (``flow/a512_trial_no_write_registers.tcl``)
     - +0.480, +0.096 ns
     - 90%
     - routed with +0.505 ns setup, and sign-off passed 30 checks on it
       (record and baseline then missing)
   * - The buffer's clock on the balanced tree
       (``flow/a512_trial_no_early_clock.tcl``)
     - -0.005, +0.100 ns
     - 98%
     - the read misses by 0.005 ns, not routed
   * - Adopted: address and data registers held as well, hold repaired
       at the fast corner alone
     - +0.498, +0.101 ns
     - 99%
     - routed with +0.508 ns setup and no marker
