xpic_cru integration notes
==========================

The modem places two copies of ``xpic_cru``, one for each polarization (V and
H). Each copy takes its own equalized stream on ``main_*`` and its sibling's
stream on ``cross_*``, and hands soft symbols with a lock flag to the FEC
decoder on ``out_*``. The macro is 1,579.20 x 1,062.18 um, with signals on
Metal1 to Metal5 and its supply pins on TopMetal1. TopMetal2 is yours. This
guide lists what the chip must provide around the macro. Ports, registers and
the handshake are given in the *xpic_cru interface*, and behaviour in the
*xpic_cru specification*.

The figures below come from the layout of commit ``3f642e1``, which passed the
whole sign-off. Those of revision 1.1, the ECO that adds the lock-loss flag,
come from the ECO layout that ``make eco`` writes into ``build/eco/final``.
Each table names the run that made its figures, so that they can be renewed
from a later run.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the routed
database of ``make final``, and ``make signoff`` builds them as well. The
corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``xpic_cru.gds``
     - the layout, with the kit's cell and memory layouts merged
     - the chip's stream
   * - ``xpic_cru.lef``
     - the abstract: outline, signal pins on Metal2 and Metal3 at the die's
       edges, ``VDD`` and ``VSS`` as TopMetal1 pins with one port for each
       strap and openings over the straps in the TopMetal1 obstruction, and
       Metal1 to Metal5 obstructed outside the signal pins
     - placement, the chip's power grid and routing
   * - ``xpic_cru.v``
     - the final netlist, without fill cells
     - the chip's netlist, flat timing and equivalence
   * - ``xpic_cru_<corner>.lib``
     - a timing model of the block as one cell, one for each corner
     - the chip's timing with the block as a cell
   * - ``xpic_cru_<corner>.spef``
     - the block's parasitics as sign-off extracted them, one file for each
       corner
     - flat timing with the netlist
   * - ``xpic_cru_func.sdc``, ``xpic_cru_shift.sdc``
     - the constraints of each mode, written flat with the netlist's names
       and without the project's Tcl
     - flat timing of the block inside the chip
   * - ``xpic_cru.pins``
     - every signal pin with its direction, edge, layer and centre
     - the pin order of the neighbours and of the chip's routing
   * - ``xpic_cru_stages.rpt``
     - setup and hold slack and the share of the period of each stage of
       the phase loop and the tap update, and of each section of the input
       to output path, at the slow and fast corners
     - the record that the latency-fixed paths were closed in the block
   * - ``xpic_cru_chains.txt``
     - every scan chain as traced in the final database, with its scan
       ports, clock, length and flip-flops in shift order
     - the chip's scan test program

The ``Makefile`` takes the view targets from ``tools/layout.mk``.
``flow/final.tcl`` writes the database, the DEF, the netlist and the abstract
from the routed design, and ``flow/gds.py`` streams the DEF with the kit's
layouts. ``make views`` runs the sign-off's parasitics step on the final
layout and copies its SPEF of each corner. ``flow/views.tcl`` reads that
corner's SPEF and writes its timing model in a session of its own, with only
that corner's cell and memory libraries loaded. It reads the functional
constraints without their ``set_driving_cell`` lines, so that your own cells
drive the pins. The same script writes each mode's constraints flat with
every corner loaded, and takes the library name off the drivers.
``scripts/pin_order.py`` writes the pin order from the final DEF, and
``flow/chain_view.tcl`` traces the scan chains in the final database, as the
section Chain view below describes. The *xpic_cru floorplan*, section
Integration views, gives the details.

Revision 1.1
~~~~~~~~~~~~

``make eco-views`` writes the same set of views for revision 1.1 into
``build/eco/views``, from the ECO's own database. The abstract and the pin
order equal those of 1.0 byte for byte, which the ECO's sign-off checks, so
the chip's floorplan and pin order stand. Replace the netlist, the GDS, the
Liberty and SPEF files, the flat constraints, the stage report and the chain
view with those of 1.1. The flag and its cone are inside the block and no
port path goes through them, but the models are written anew from the ECO's
extraction, so compare your chip's timing with them rather than assume the
1.0 figures. What else changes for the chip:

* Chain 2 holds 691 flip-flops instead of 690, with the flag last (Chain
  view below). A scan program written for 1.0 must shift one more bit on it.
* ``ID[15:8]`` reads 0x02, and ``STATUS[4]`` is the lock-loss flag (the
  interface description, Lock-loss flag).
* 54 groups of spare cells stand over the core (Spare cells below). Their
  inputs are tied and their outputs open, so they draw leakage alone.

Revision 1.2
~~~~~~~~~~~~

``make metal-views`` writes the views of revision 1.2 into
``build/metal/views``, from its own database. Revision 1.2 changes only the
masks of Metal1 to Metal4 and their vias (Spare cells below lists every mask
that changed), so the abstract and the pin order again equal those of 1.0
byte for byte, and every cell of 1.1 stands where it stood. Replace the
netlist, the GDS, the Liberty and SPEF files, the flat constraints, the stage
report and the chain view with those of 1.2. What else changes for the chip:

* Chain 1 holds 691 flip-flops instead of 690, with the spare flip-flop
  ``spare_1_3_flop`` last (Scan below). A scan program written for 1.1 must
  shift one more bit on it.
* ``ID[15:8]`` reads 0x03, and a fall of the lock at the first valid slot of
  a newly applied set leaves ``STATUS[4]`` clear (the interface description,
  Lock-loss flag).
* Five spare cells are in use and 589 remain (Spare cells below).

Speed grade 150 MHz
~~~~~~~~~~~~~~~~~~~

``make grade-views`` writes the views of the 150 MHz grade into
``build/grade/views``, from its own database, with the timing views and flat
constraints at ``clk`` 6.667 ns. The grade has the function of revision 1.2
and drops into the place of 1.0 to 1.2: the outline, the pins and their
order, the TopMetal1 supply straps and the obstructions are those of 1.0,
and sign-off holds its abstract without antenna lines, and its pin order, to
1.0's. Everything inside the outline is new, so replace every view,
abstract included. What changes for the chip:

* The antenna figures of every signal pin in the abstract are the grade's
  own (``grade/baseline/xpic_cru.lef``). Repeat the chip's antenna check with
  the grade's abstract.
* Time the chip with the grade's models at 6.667 ns. The port budgets are
  those of 1.0 in ns, and the block's clock insertion delay is its own
  (Insertion delay and skew below gives the 1.0 figures).
* The chains hold 690 or 691 flip-flops on ``clk`` and 81 on ``reg_clk``, in
  a new order (``xpic_cru_chains.txt`` of the grade). The 54 spare groups
  stand on the 1.1 grid, all unused.
* The slicer grid has half the scale of 1.0's (the outer 1024-QAM points
  at +-992/1024, not +-1984/1024, and 4-QAM at +-512/1024). Halve the
  equalizer's output scale and the lock thresholds that software writes.
  ``ID[15:8]`` reads 0x03 as in the metal-only 1.2, so it does not tell the
  two grids apart.

Low-power build
~~~~~~~~~~~~~~~

``make lp-views`` writes the views of the low-power build into
``build/lp/views``, from its own database, at ``clk`` 7.5 ns. It has the
function of revision 1.2 and drops into the place of 1.0 to 1.2 in the same
way as the grade, with its own abstract (``lowpower/baseline/xpic_cru.lef``).
What changes for the chip:

* Repeat the chip's antenna check with the build's abstract.
* Time the chip with the build's models. Its clock tree is built from small
  buffers, so the insertion delay of ``clk`` is its own and larger than
  1.0's, and the clock slew at its registers is up to 0.15 ns at the
  typical corner.
* Thirteen more clock gates stand in the tree, each with ``scan_en`` as its
  test enable, so every register shifts in scan mode as before. The chains
  hold 690 or 691 flip-flops on ``clk`` and 81 on ``reg_clk``, in a new
  order (``xpic_cru_chains.txt`` of the build). The 54 spare groups stand on
  the 1.1 grid, all unused.
* The slicer grid has half the scale of 1.0's (the outer 1024-QAM points
  at +-992/1024, not +-1984/1024, and 4-QAM at +-512/1024). Halve the
  equalizer's output scale and the lock thresholds that software writes.
  ``ID[15:8]`` reads 0x03 as in the metal-only 1.2, so it does not tell the
  two grids apart.

Three-tap derivative
~~~~~~~~~~~~~~~~~~~~

``make t3-handoff`` writes the views of the derivative ``xpic_cru_t3`` into
``build/t3/handoff``, every file named after it, from the layout that
``make t3`` builds: the GDS, the abstract with its supply pins, the netlist,
Liberty and SPEF at the three corners, the flat ``func`` and ``shift``
constraints, the pin order, the stage report (whose tap stages cover all
three taps) and the chain view. The derivative is a macro of its own with
the function of revision 1.2 and three taps. It does not drop into the place
of the two-tap macro. What differs for the chip:

.. list-table:: Derivative against the two-tap macro (release 1.5 layout, runs r29 and r30)
   :header-rows: 1

   * - Item
     - Two-tap macro (1.2)
     - Derivative
   * - Outline
     - 1,579.20 x 1,062.18 um
     - 1,808.16 x 1,213.38 um (2,193,985 um2)
   * - West pins, ``main_valid`` to ``cross_q[0]``
     - y = 635.88 to 425.88 um
     - y = 711.90 to 501.90 um
   * - East pins, ``out_valid`` to ``out_q[0]``
     - y = 585.48 to 480.48 um
     - y = 661.50 to 556.50 um
   * - North pins, ``reg_clk`` to ``bist_dout[0]``
     - x = 20.16 to 352.32 um
     - x = 20.16 to 352.32 um
   * - South pins ``rst_n`` and ``clk``
     - x = 780.00 and 789.60 um
     - x = 894.72 and 904.32 um
   * - ``ID``
     - 0x58430302
     - 0x58430303
   * - Tap registers
     - ``TAP0`` and ``TAP1`` (0x10, 0x11)
     - ``TAP0`` to ``TAP2`` (0x10 to 0x12)
   * - TopMetal1 straps
     - 15 ``VDD`` and 16 ``VSS``
     - 18 of each, x = 85.08 to 1,785.08 um (``VDD``) and 35.08 to
       1,735.08 um (``VSS``)
   * - Feed points of the drop analysis
     - 150 ``VDD``, 160 ``VSS``
     - 216 of each (``signoff/xpic_cru_t3.power.toml``)
   * - Power at 133 MHz, whole workload run
     - 69.16 mW
     - 79.80 mW (sign-off, typical corner)
   * - Power at 133 MHz, throughput window
     - 94.58 mW
     - 111.24 mW, of which the canceller 40.13 mW
   * - Scan chains on ``clk``
     - 690 or 691 flip-flops
     - six of 814 and one of 815
   * - Spare groups
     - 54
     - 78, all unused

The pins keep 1.2's sides, layers, order and pitch (``make check-t3-pins``
compares them), so only their positions move with the larger outline. The
streams stay centred on the west edge and the outputs on the east edge, the
north pins keep their place from the die's west corner, and clock and reset
stay at the centre of the south edge. Straps and feed points follow 1.0's
rules, a strap every 50 um with nets alternating, and a TopMetal2 crossing
assumed every 100 um along each strap. The static drop at those points is
0.062% (0.75 mV) on ``VDD`` and 0.068% (0.82 mV) on ``VSS``.

The register, scan and BIST ports are those of 1.2, with the same names,
widths and timing rules, so a register program written for 1.2 runs
unchanged, and ``TAP2`` presets and reads back the third tap as ``TAP0`` and
``TAP1`` do theirs. A scan program must take the derivative's chain view,
since every chain is longer and in a new order. The BIST selects the same
four memories. Time the derivative with its own models: its clock tree, its
insertion delay and its port budgets are its own.

To carry both macros on one chip, merge their streams as Merging with the
three-tap derivative below describes, and run ``make check-t3-names`` on the
two builds you merge.

Each model carries the insertion delay of each clock as clock tree path arcs,
and every setup, hold and output arc counts from the block's clock pin. An
input's setup time can therefore be negative and its hold time positive. Note
what the models leave out:

* Wires. The SPEF files and the models carry the parasitics that the block
  was signed off with, and no other RC corner. The kit's extraction rules
  hold one nominal corner, so the slow and fast files scale its capacitance
  by 1.12 and 0.88 and keep the nominal resistance. If your chip is timed at
  other RC corners, keep a margin at the block's pins or time the block
  flat.
* Crosstalk. No crosstalk analysis was run on the block or its models. The
  SPEF carries coupling capacitance, which the block's timing counted as
  grounded.
* Derates. The setup and hold arcs carry the block's 5% early and late
  derates, while the clock-to-output arcs and the clock tree paths carry
  none. A cell-delay derate at the chip then covers the arcs that lack it.
  Do not derate the model's checks again.
* Exceptions. The models leave out exceptions given with ``-to`` or
  ``-through``. These are the bounds on the crossings inside the block,
  which no port arc passes.
* Modes and power. The models are of mode ``func`` only, and carry no power.
  Time scan shift at the chip with the netlist, the SPEF and
  ``xpic_cru_shift.sdc``.
* Memory corner. The kit characterizes the fast memories at -55 C, so the
  fast model joins -40 C cells with -55 C memories.

Merging with the three-tap derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three-tap derivative ``xpic_cru_t3`` is a macro of its own, and a chip
can carry it beside ``xpic_cru``. Its netlist, abstract, timing views and
GDS must define the top ``xpic_cru_t3`` and no other module, cell or library
name that the two-tap macro defines, apart from the kit's. The names that both
streams share are those of the kit's cells (``sg13g2_*``) and of the memories
(``RM_IHPSG13_*``) with the sub-cells of their layouts. Both streams take
these from the same kit files, so each shared cell is equal in both.

The stream writer also makes a cell for every via of the routed DEF, with
names such as ``VIA_Via1_s`` that every build of the two-tap macro uses as
well. The derivative's stream gives each of these cells the prefix
``xpic_cru_t3_``, which the layout setting ``stream_cell_prefix`` sets, so
no via cell of one macro can take the place of the other's in the merged
stream. The setting is empty by default, and the 1.2 stream written with it
empty equals the released one record for record, apart from the dates in
its headers.

Keep one copy of each shared cell when you merge the two streams. KLayout,
for example, adds the shapes of a second cell of the same name to the first
by default, which doubles every shape of the kit's cells. Read the second
stream with the cell conflict resolution ``SkipNewCell`` instead, so that
its instances of the shared cells refer to the copy already read.

``make check-t3-names`` lists the names that each file defines (Verilog
modules, LEF macros, Liberty libraries and cells, the SPEF design and the
GDS cells) and fails on every name that both macros define outside the kit,
and on a file that it cannot read or that defines nothing. It reads the
derivative's final netlist and GDS and its views against the 1.2 netlist,
GDS, abstract, Liberty and SPEF files. The kit's names are those of the
cell and memory layouts that the stream merges. ``make check-t3-names-bad``
sees the check fail with the 1.2 GDS in place of the derivative's, with the
derivative's DEF streamed without the prefix, and with an empty Liberty
file. On the layout and views of release 1.5 (run r29), against the 1.2
layout of a clean build, it found 362 names of the derivative, 367 of the
two-tap macro and 327 kit names shared by both, and no clash. The
check brings the derivative's own layout and views up to date first, as
``make t3-views`` does. The 1.2 layout and views come from ``make metal``
and ``make metal-views``, which rebuild 1.0 and 1.1 first, so the check
never starts them. While one of their files is missing it stops and names
that file and the target that builds it.

Compact build
~~~~~~~~~~~~~

``make compact-handoff`` writes the views of the compact build
``xpic_cru_compact`` into ``build/compact/handoff``, every file named after
it, from the layout that ``make compact`` builds: the GDS, the abstract with
its supply pins, the netlist, Liberty and SPEF at the three corners (each
corner's model written in a session of its own), the flat ``func`` and
``shift`` constraints, the pin order, the stage report and the chain view.
The build is revision 1.2's function bit for bit in an outline 12% smaller,
as the *xpic_cru floorplan*, section Compact build, derives. It is a macro of
its own and does not drop into the place of the two-tap macro. Its macro, top
module and GDS top cell are ``xpic_cru_compact``, and the cells that the
stream writer generates carry the prefix ``xpic_cru_compact_``. What differs
for the chip:

.. list-table:: Compact build against the two-tap macro (1.2 from run r21, the compact build from run r31)
   :header-rows: 1

   * - Item
     - Two-tap macro (1.2)
     - Compact build
   * - Outline
     - 1,579.20 x 1,062.18 um
     - 1,482.72 x 997.92 um (1,479,636 um2)
   * - West pins, ``main_valid`` to ``cross_q[0]``
     - y = 635.88 to 425.88 um
     - y = 603.96 to 393.96 um
   * - East pins, ``out_valid`` to ``out_q[0]``
     - y = 585.48 to 480.48 um
     - y = 553.56 to 448.56 um
   * - North pins, ``reg_clk`` to ``bist_dout[0]``
     - x = 20.16 to 352.32 um, 1.92 um apart
     - x = 20.16 to 269.28 um, 1.44 um apart
   * - South pins ``rst_n`` and ``clk``
     - x = 780.00 and 789.60 um
     - x = 731.52 and 741.12 um
   * - TopMetal1 straps
     - 15 ``VDD`` and 16 ``VSS``
     - 14 ``VDD`` (x = 85.08 to 1,385.08 um) and 15 ``VSS`` (x = 35.08 to
       1,435.08 um)
   * - Feed points of the drop analysis
     - 150 ``VDD``, 160 ``VSS``
     - 140 ``VDD``, 150 ``VSS`` (``signoff/xpic_cru_compact.power.toml``)
   * - Transition limit in the flat constraints
     - none
     - 1.0 ns
   * - Scan chains on ``clk``
     - 690 or 691 flip-flops
     - seven of 629
   * - Spare groups
     - 54, five cells used
     - 47, all unused
   * - ``ID``
     - 0x58430302
     - 0x58430302
   * - Power, whole workload run, typical corner
     - 69.16 mW (run r24)
     - 65.62 mW (run r31)
   * - Power, throughput window of the workload run
     - 94.58 mW (run r24)
     - 90.37 mW (run r31)

Every pin keeps its side, its layer and its place in 1.2's order, so only the
positions move with the smaller outline. The streams stay centred on the west
edge and the outputs on the east edge, and clock and reset stay at the centre
of the south edge. The north pins start at the die's west corner as before but
stand at three Metal2 tracks instead of four, because at 1.92 um they would
run into the NCO table's keep-out. The pin order check (``make
check-compact-pins``) holds every edge to 1.2's order and layers, the west,
east and south edges to 1.2's steps and the north edge to its own 1.44 um.
Straps and feed points follow 1.0's rules, a strap
every 50 um with the nets alternating, and a TopMetal2 crossing assumed every
100 um along each strap. Your TopMetal2 straps must land on the compact
build's straps at those points.

A chip carries either this macro or the two-tap macro of 1.0 to 1.4, not
both. Only the top module is renamed, and the modules below it keep 1.2's
names, which would clash with the two-tap macro's in the chip's RTL and its
simulation.

The register, scan and BIST ports are those of 1.2, with the same names,
widths and timing rules. ``ID`` reads 0x58430302, as in 1.2, so a register
program written for 1.2 runs unchanged. The chains are eight, seven on ``clk``
and one of 81 flip-flops on ``reg_clk``. The chains on ``clk`` are shorter,
because the layout merged register copies, and in a new order, so a scan
program must take the build's chain view. A full load takes 629 cycles (run
r31). The BIST selects the same four memories on the same port numbers. Time
the build with its own models and flat constraints. The port budgets are those
of 1.0 in ns, but the clock tree and its insertion delay are the build's own,
and the flat constraints carry the 1.0 ns transition limit that its sign-off
holds. Repeat the chip's antenna check with the build's abstract.

Long-reach derivative
~~~~~~~~~~~~~~~~~~~~~

The long-reach derivative ``xpic_cru_a512`` is revision 1.2 with a 512-word
alignment buffer, for a chip whose cross stream can arrive up to 507
symbols ahead of the main one. It drops into 1.2's slot. The outline is
1.0's, 1,579.20 x 1,062.18 um, with 1.0's rows, margins and TopMetal1
straps, and every pin of 1.2 keeps its side, position and layer. The one new
pin is ``bist_addr[8]``, on a free Metal2 track of the north edge between
the BIST group and the NCO table, and the pin-order view lists it where it
stands. A chip routed for 1.2 therefore takes the derivative with one more
BIST wire, which your BIST controller must drive. Do not leave it open,
because the alignment buffer takes it on both ports.

Every module of the netlist carries the suffix ``_a512``, the top included,
and the cells that the stream writer generates carry the prefix
``xpic_cru_a512_``, so a chip can carry the derivative beside a two-tap
macro. Merge the streams as Merging with the three-tap derivative above
describes. ``make check-a512-names`` compares the derivative's final netlist,
GDS and views with the 1.2 layout and views in the same way as the
three-tap derivative's check, and found no name outside the kit that both
macros define (run r33).

What differs for the chip:

.. list-table:: Derivative against revision 1.2
   :header-rows: 1

   * - Item
     - Revision 1.2
     - Long-reach derivative
   * - Alignment buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x 219.77 um
   * - Cross stream accepted
     - 3 slots late to 251 symbols early
     - 3 slots late to 507 symbols early
   * - ``OFFSET``
     - 8 bits, 0 to 255
     - 9 bits, 0 to 511
   * - ``bist_addr``
     - [7:0]
     - [8:0]
   * - ``ID``
     - 0x58430302
     - 0x58430302

The slicer grid has half the scale of 1.0's (the outer 1024-QAM points
at +-992/1024, not +-1984/1024, and 4-QAM at +-512/1024). Halve the
equalizer's output scale and the lock thresholds that software writes.
``ID[15:8]`` reads 0x03 as in the metal-only 1.2, so it does not tell the two
grids apart.

Software finds the depth from the width of ``OFFSET``, as the *xpic_cru
interface*, section Long-reach derivative, describes, since ``ID`` is 1.2's
and a driver written for 1.2 runs the derivative unchanged. Set the offset
from the cables' skew in the range 0 to 511. At offset 511 nothing pairs at
full rate, but a main symbol pairs with the cross symbol 508 valid symbols
earlier whenever a bubble falls among the four cross slots that the
*xpic_cru specification* names, so clear ``canc_en`` rather than writing 511
when you want cancellation off.

The BIST port selects the same memories on the same port numbers as 1.2.
The three 256-word memories (NCO table, phasor history and symbol delay)
ignore ``bist_addr[8]``, so addresses A and A + 256 reach the same word. A
BIST program that walks 512 addresses over every memory overwrites the
lower half of each 256-word memory with the words meant for the upper half.
Run the 512-word walk on selects 0 and 1 only, or expect the aliased word on
the other memories.

The alignment buffer's four clock pins take a leaf of their own that the
clock tree feeds early: at the slow corner they stand 0.750 ns ahead of the
buffer's read registers on average (0.479 ns typical, 0.327 ns fast), and
the BIST clocks with the functional ones, so an at-speed BIST read has the
same margin as a functional one. The offset lives inside the macro, and the
chip's clock sees the same single ``clk`` pin and insertion as for 1.2
(1.32 ns at the slow corner, skew 0.162 ns). Power over the workload run's
throughput window at the typical corner is 93.85 mW against 1.2's 94.58 mW,
and 67.07 mW against 69.16 mW over the whole run (run r33). The 512-word
buffer draws 2.51 mW more than 1.2's buffer, and the register copies made
from placed loads save more than that.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Sinks
   * - ``clk``
     - south edge, x = 789.60 um, beside ``rst_n``
     - 7.5 ns (133 MHz), 40 ns in scan shift
     - 4,832 flip-flops and the 14 clock pins of the memories
   * - ``reg_clk``
     - north edge, x = 20.16 um
     - 20 ns (50 MHz), 40 ns in scan shift
     - 81 flip-flops of the register interface

The two clocks are asynchronous to each other in functional mode. The block
was closed with 0.2 ns of setup and 50 ps of hold uncertainty on each clock,
and with an ``sg13g2_buf_2`` driving and 10 fF loading every port.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. An input budget is the time after that
edge by which your data must reach the pin. An output budget is the time that
your logic needs after the pin before its own edge. Every minimum is zero.

.. list-table:: Port budgets of the constraints
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``main_*``
     - ``clk``
     - 3.0 ns
     -
   * - ``cross_*``
     - ``clk``
     - 4.1 ns
     -
   * - ``out_*``
     - ``clk``
     -
     - 3.4 ns
   * - ``bist_*``
     - ``clk``
     - 3.0 ns
     - 3.4 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 10 ns
     - 10 ns
   * - ``scan_*``, and every port in scan shift
     - its chain's clock
     - 10 ns
     - 10 ns

Sign-off times each corner in a session of its own and refers the budgets to
the port register whose clock arrival lies nearest the mean. The flat
constraints in the views are written with every corner loaded, so they name
one register for all corners: ``u_est.sum_i[10]$_DFFE_PN0P_/CLK`` for ``clk``
and ``u_regif.hold_wdata[17]$_DFF_P_/CLK`` for ``reg_clk``.

.. list-table:: Reference registers and mean arrivals at the port registers (sign-off of commit ``3f642e1``, both modes)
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

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Balance your tree with the insertion delay that the timing models give,
because your timer reads those. Your tree must reach the block's ``clk`` pin
earlier than the sinks that exchange data with it (the equalizer, the FEC
decoder and the sibling copy) by that delay, so that both sides see the same
edge. Both copies are the same macro, so their ``clk`` pins must be balanced
to each other as well, because each one's cross stream comes from the other
across the die. The insertion delay grows by a factor of 2.3 from the fast to
the slow corner, so a tree of other cells or longer wires at the chip will
show skew at one corner or the other.

.. list-table:: Clock tree path arcs of the timing models, rise, at an input transition of 0.097 ns (views of commit ``3f642e1``)
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``reg_clk`` min
     - ``reg_clk`` max
   * - slow_1p08V_125C
     - 1.331 ns
     - 1.482 ns
     - 0.519 ns
     - 0.547 ns
   * - typ_1p20V_25C
     - 0.848 ns
     - 0.953 ns
     - 0.338 ns
     - 0.357 ns
   * - fast_1p32V_m40C
     - 0.574 ns
     - 0.651 ns
     - 0.225 ns
     - 0.244 ns

The arrivals at the sinks were measured on the same layout with
``make report-clocks``. These include the ``sg13g2_buf_2`` driver of the
clock port and the 5% late derate. The slow figures use the sign-off's
max-RC parasitics and the fast figures its min-RC parasitics. Skew is the
spread from the earliest to the latest sink, and the last column is the
largest distance of a port register from their mean.

.. list-table:: Clock arrivals at the sinks (``make report-clocks`` on the layout of commit ``3f642e1``, run record r14)
   :header-rows: 1

   * - Clock, corner
     - Flip-flops, earliest to latest
     - Skew
     - Memories
     - Port registers, mean
     - Port registers off their mean
   * - ``clk``, slow
     - 1.446 to 1.568 ns
     - 0.122 ns
     - 1.436 to 1.480 ns
     - 1.514 ns
     - 0.063 ns
   * - ``clk``, fast
     - 0.610 to 0.668 ns
     - 0.057 ns
     - 0.604 to 0.631 ns
     - 0.645 ns
     - 0.028 ns
   * - ``reg_clk``, slow
     - 0.670 to 0.681 ns
     - 0.011 ns
     -
     - 0.675 ns
     - 0.005 ns
   * - ``reg_clk``, fast
     - 0.263 to 0.273 ns
     - 0.011 ns
     -
     - 0.268 ns
     - 0.006 ns

Sign-off judges how far the port registers lie from their mean. Its means
are given with the reference registers above.

.. list-table:: Port registers off their mean (sign-off of commit ``3f642e1``, check ``clocks``, mode ``func``)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``clk``
     - 0.056 ns
     - 0.035 ns
     - 0.027 ns
     - 0.5 ns
   * - ``reg_clk``
     - 0.005 ns
     - 0.003 ns
     - 0.005 ns
     - 0.6 ns

The same sign-off gave 0.114 ns of ``clk`` skew at the slow corner and 57.9 ps
of clock slew at the typical corner. With the derates taken out of the
constraints, ``make report-clocks`` puts the mean at the ``clk`` port
registers at 1.442 ns at the slow corner, 17 ps above the sign-off's mean
(run record r14).

Streams and the cross-stream skew
---------------------------------

Each copy pairs a main symbol with a cross symbol by the ``OFFSET`` register,
counted in valid symbols. The main stream passes a fixed delay of six cycles
before the canceller, so a copy accepts a cross stream from 3 slots late
(``OFFSET`` = 0) to 251 symbols early (``OFFSET`` = 254). Set ``OFFSET`` to 3
plus the number of symbols by which the cross stream leads main.

The two outdoor units' cables make one polarization arrive earlier than the
other. In the copy of the earlier polarization, the cross stream is then late.
If it is more than 3 slots late, the chip must delay that earlier
polarization's main input until its cross stream is at most 3 slots late. For
example, with 13 slots of extra cable delay on H, the V copy sees H 13 slots
late, so V's main input needs a delay of at least 10 slots ahead of the V
copy. The H copy then sees V between 3 and 13 symbols early, which the offset
covers. Delaying the later polarization instead does not help, because it
makes the earlier copy's cross stream later still.

Both copies must see the same valid pattern on main and cross, shifted by
whole symbols. Bubbles inside a symbol stream are allowed, and a stopped
cross stream only removes cancellation (missing cross symbols contribute
zero and do not train the taps). The stream pins follow the equalizer's bit
order along the west edge, as the *xpic_cru interface*, section Ports, lists
them.

Scale each equalizer's output so that the constellation falls on the slicer
grid of the QAM order in use, as the *xpic_cru specification*, section Carrier
loop, defines it. The outer points of 1024-QAM then stand at +-992/1024, not
at full scale. The rest of the 12-bit range carries the carrier phase and the
cross-polar leakage ahead of the canceller, and the same section gives how much
leakage fits at the worst phase.

Reset and start-up
------------------

Each domain has its own reset, asserted asynchronously and released inside
the macro through two-stage synchronizers. The register reset covers the
register port on both of its clocks, and the main reset covers everything
else. A main reset therefore neither drops nor repeats a register access. A
request held during it is performed afterwards, and an access performed before
it is acknowledged once. A reset of one domain leaves the other running, and
no port accepts a transfer while the logic behind it is in reset. The exact
edges are in the *xpic_cru specification*, section Clocks, resets and
crossings.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What you must do
     - After release
   * - ``rst_n``
     - ``clk`` (data path, loops, settings)
     - hold it low for at least four ``clk`` cycles with ``clk`` running,
       because the registers on the memory pins are reset synchronously
     - the block captures inputs from the third ``clk`` edge after the
       release, apart from the BIST port, which it captures at every edge,
       and performs a register request held during the reset, and a BIST
       request, from the fifth
   * - ``reg_rst_n``
     - ``reg_clk`` and ``clk`` (register port)
     - release it with ``reg_clk`` and ``clk`` running, because the release
       passes a synchronizer on each clock
     - the port captures a request from the third ``reg_clk`` edge after the
       release

Bring up each copy in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Reason
   * - 1
     - Run both clocks, hold ``scan_en``, ``test_mode`` and ``bist_en`` low,
       and assert both resets.
     - Every register takes its reset value.
   * - 2
     - Release both resets.
     - The register port opens, and the streams are captured.
   * - 3
     - Write 0 to ``TABLE_ADDR``, then write the 256 words of the NCO table
       to ``TABLE_DATA``, which steps the address.
     - The table memory holds no defined contents after power-up.
   * - 4
     - Write ``OFFSET`` for the measured cross-stream skew, and ``FREQ`` and
       ``TAP<k>`` if you preset them.
     - These take effect at once.
   * - 5
     - Write ``STAGE_LOOP``, ``STAGE_WIN`` and ``STAGE_LOCK``, then 1 to
       ``APPLY``, and poll ``APPLY`` until it reads 0.
     - While the canceller is disabled the set applies at once, without a
       frame marker.
   * - 6
     - Set ``canc_en`` and ``adapt_en`` in ``CTRL``.
     - The canceller starts and its taps adapt.
   * - 7
     - Wait for ``STATUS`` bit 0 or ``out_lock``.
     - The outputs are meaningful once the loops have locked.

A table word holds cos in bits [15:0] and sin in bits [31:16], each in Q1.14,
for the angle i x 2 pi / 1024 of index i. The *xpic_cru interface*, section
Register handshake, gives the exact sequence of each access. Each access
crosses the two synchronizers in each direction twice, so plan on about ten
``reg_clk`` cycles for each, and about 50 us for the table.

A main reset alone returns every setting and tap to its reset value and keeps
the table, so repeat steps 4 to 7 after it. BIST leaves the settings but not
the table, so repeat step 3 after it.

Changing settings in service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software stages a change of modulation or window in both copies, then writes
``APPLY`` in both. Each copy applies its set on the first aligned cross symbol
that carries ``cross_frame``, so both polarizations change on the same frame.
Poll ``APPLY`` until it reads zero before you stage the next change.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. ``flow/pdn.tcl`` builds them with the Metal1 rails and
the east-west Metal5 straps below, as the *xpic_cru floorplan*, section Power
grid, describes.

.. list-table:: TopMetal1 supply straps (abstract of commit ``3f642e1``)
   :header-rows: 1

   * - Net
     - Straps
     - Centre lines
     - Width
     - Pitch
   * - ``VDD``
     - 15
     - x = 85.08 to 1,485.08 um
     - 4.0 um
     - 100 um
   * - ``VSS``
     - 16
     - x = 35.08 to 1,535.08 um
     - 4.0 um
     - 100 um

``VDD`` and ``VSS`` alternate every 50 um, and each strap runs from
y = 11.12 um to about y = 1,051 um. Your TopMetal2 straps run east to west
over the block and must join each TopMetal1 strap of their net by a via at
least every 100 um along it. The block's static drop was analysed with the
block fed only at those assumed crossings, at y = 61.12 um + k x 100 um (k
from 0 to 9) on every strap, 150 points on ``VDD`` and 160 on ``VSS``.
``scripts/power_sources.py`` places them from the final DEF into the
sign-off's power settings (``make power-sources``). If your grid lands on the
straps less often, the figures below no longer hold.

The specification's limit of 3% static drop on each rail is the block's own,
measured from its pins. Your drop down to the TopMetal1 straps is the chip's
budget, and it adds to the block's.

.. list-table:: Supply figures (sign-off of commit ``3f642e1``, workload run at the typical corner)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Static drop on ``VDD``
     - 0.068% (0.82 mV), estimate
     - 3%
   * - Static drop on ``VSS``
     - 0.066% (0.79 mV), estimate
     - 3%
   * - Power at the workload
     - 69.1 mW, of which 19.9 mW in the memories, estimate
     -
   * - Mean supply current at 1.2 V
     - about 58 mA
     -

Each copy draws this much. The drop and the power are estimates, as the last
section explains. Dynamic drop and current density were not analysed.

Test
----

Scan
~~~~

Every flip-flop is a scan flip-flop, stitched by placement into eight chains.
No chain crosses clocks, and each chain runs from ``scan_in[i]`` to
``scan_out[i]``. Revision 1.1 appends its flag flip-flop
``u_regs.lock_lost$_DFFE_PN0P_`` to the end of chain 2, so that it drives
``scan_out[2]`` through the gate with ``test_mode``, and leaves every other
chain as it was. Its spare flip-flops are on no chain (see Spare cells below).
Revision 1.2 takes the spare flip-flop ``spare_1_3_flop`` as its mark
``u_est.lock_mark`` and appends it to the end of chain 1, one of the shortest
``clk`` chains, so that it drives ``scan_out[1]``. Of those chains, chain 1
ends on the net with the fewest other loads that lies below Metal5 (the
``Q`` of ``u_bist.mem_din[1]$_DFF_P_``, which feeds one memory pin). The
other 53 spare flip-flops stay off the chains.

.. list-table:: Scan chain lengths (1.0: chain list of commit ``3f642e1``; 1.1: ``make eco`` at commit ``2baf73a``; 1.2: ``make metal``, run r20)
   :header-rows: 1

   * - Chain
     - Clock
     - 1.0
     - 1.1
     - 1.2
   * - 0
     - ``clk``
     - 690
     - 690
     - 690
   * - 1
     - ``clk``
     - 690
     - 690
     - 691
   * - 2
     - ``clk``
     - 690
     - 691
     - 691
   * - 3
     - ``clk``
     - 691
     - 691
     - 691
   * - 4
     - ``clk``
     - 690
     - 690
     - 690
   * - 5
     - ``clk``
     - 690
     - 690
     - 690
   * - 6
     - ``clk``
     - 691
     - 691
     - 691
   * - 7
     - ``reg_clk``
     - 81
     - 81
     - 81
   * - All
     -
     - 4,913
     - 4,914
     - 4,915

To shift, drive ``test_mode`` and ``scan_en`` high, hold ``rst_n`` and
``reg_rst_n`` high and ``bist_en`` low, and run both clocks at 25 MHz (40 ns,
the period of mode ``shift``). In ``test_mode`` the reset synchronizers are
bypassed, so the resets follow their pins, and a low reset would clear the
chains. A full load takes 691 cycles, about 28 us. The scan outputs are held
low while ``test_mode`` is low. The clock gates open while ``scan_en`` is
high. Shift was signed off at every corner with the 10 ns scan budgets, and a
shift simulation of the netlist passes through every chain
(``make check-scan``). Capture with ``scan_en`` low and ``test_mode`` high is
not a mode of the constraints and was not timed. No test patterns were
generated, and the memories are not in the chains, so your test program must
treat them as black boxes. A full load of revision 1.1 also takes 691
cycles. Its shift simulation passed through every chain of the ECO netlist
with the ECO's chain list, the lengths in the table above (``make
check-scan`` at commit ``2baf73a``).
A full load of revision 1.2 also takes 691 cycles, and its shift simulation
passed through every chain of the 1.2 netlist with the chain list that the
patch script writes (``build/metal/patch/xpic_cru_chains.txt``; ``make
metal-checks``, run r20).

Chain view
~~~~~~~~~~

``xpic_cru_chains.txt`` in the views gives every chain as it stands in the
final database. ``flow/chain_view.tcl`` traces each chain backwards from the
gate on ``scan_out[i]``, from each flip-flop's scan data input to the ``Q`` of
the one before it, through buffers, delay cells and pairs of inverters, until
it reaches ``scan_in[i]``. It stops without writing the file when a chain
ends anywhere else, meets a flip-flop twice or passes an odd number of
inverters, so no chain inverts the data it shifts. ``make check-chain-view``
holds the view to the chain list that the stitching wrote, and fails on any
difference of port, clock, length or order.

Lines that begin with ``#`` are comments. Each chain begins with a line of
this form, followed by exactly ``length`` lines of a position and an instance
name, the name of ``xpic_cru.v`` without its escape::

   chain 2 in scan_in[2] out scan_out[2] clock clk length 691
   0 u_regs.tbl_wdata[3]$_SDFF_PP0_
   ...
   690 u_regs.lock_lost$_DFFE_PN0P_

Position 0 takes its scan data from the scan input, and the last position
drives the scan output. At each shift edge every flip-flop takes the value of
the position before it. To load a chain, present the value for the last
position first. After ``length`` shift edges every flip-flop holds its value.
To unload, read the last position on the scan output at once, and position
``p`` after ``length - 1 - p`` shift edges. ``make views`` writes the view of
1.0 into ``build/views``, and ``make eco-views`` writes that of 1.1 into
``build/eco/views`` from the ECO's own database. The view of 1.1 matched the
ECO's chain list, ``build/eco/route/xpic_cru_chains.txt``, at commit
``2baf73a``. ``make metal-views`` writes that of 1.2
into ``build/metal/views``, and it matched the 1.2 chain list with
``spare_1_3_flop`` at position 690 of chain 1 (``make metal-checks``, run
r20).

Memory BIST
~~~~~~~~~~~

The BIST port gives your memory test controller direct access to every port
of the four memories through the macros' own BIST pins, at the ``clk`` rate.
Raise ``bist_en`` and wait three cycles before the first request, choose the
memory port with ``bist_sel`` (0 to 6) and present ``bist_men`` with
``bist_wen`` or ``bist_ren``, ``bist_addr`` and ``bist_din``. A read returns
its data on ``bist_dout`` four cycles after you present it, so the controller
must be pipelined. The collar keeps every access away from the cycles around
a change of the macros' BIST enables. While BIST is active the data path
takes no symbols and no loop, tap or window state changes. After it, the
alignment and the window restart by themselves, and the NCO table must be
loaded again. The cycle rules and the port numbers are in the *xpic_cru
interface*, section BIST.

``bist_en`` is timed in mode ``func`` like the other BIST inputs, against
``clk`` with their 3.0 ns input budget (Clocks above), because your controller
raises and drops it at the ``clk`` rate while traffic runs.

Spare cells
-----------

Revision 1.1 holds 54 groups of spare cells for later fixes in metal only.
Each group stands on a point of a 150 um grid over the core wherever that
point is at least 20 um clear of the memories. Every spare is named
``spare_<column>_<row>_<role>``, with the grid's columns counted from the west
and its rows from the south. Each group holds the eleven cells below, with
every input tied and every output open.

.. list-table:: Cells of each spare group
   :header-rows: 1

   * - Role
     - Cell
     - Inputs
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - ``A`` on ``tie_low0``
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - ``A`` and ``B`` on ``tie_high``
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - ``A`` and ``B`` on ``tie_low0``
   * - ``and2``
     - ``sg13g2_and2_1``
     - ``A`` and ``B`` on ``tie_high``
   * - ``or2``
     - ``sg13g2_or2_1``
     - ``A`` and ``B`` on ``tie_low0``
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - ``A0``, ``A1`` and ``S`` on ``tie_low1``
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` on ``tie_low1``, ``RESET_B`` on
       ``tie_high``
   * - ``tie_low0``, ``tie_low1``
     - ``sg13g2_tielo``
     -
   * - ``tie_high``
     - ``sg13g2_tiehi``
     -

The table below gives the grid point of each group, from the die's lower left
corner, as the ECO's log states it (``build/eco/route/eco.log``, ``make eco``
at commit ``2baf73a``). The cells were legalized around that point, and the
spread is the largest distance in x or in y of a cell's lower left corner
from it in the final DEF of the same run. Take each cell's exact place from
that DEF.

=============  =======  ======  ===========
Group          x (um)   y (um)  Spread (um)
=============  =======  ======  ===========
``spare_0_1``  85.1     236.3   9.5
``spare_0_2``  85.1     386.3   16.9
``spare_0_3``  85.1     536.3   22.2
``spare_0_4``  85.1     686.3   10.2
``spare_0_5``  85.1     836.3   30.9
``spare_0_6``  85.1     986.3   21.5
``spare_1_1``  235.1    236.3   7.8
``spare_1_2``  235.1    386.3   9.0
``spare_1_3``  235.1    536.3   17.4
``spare_1_4``  235.1    686.3   21.0
``spare_1_5``  235.1    836.3   10.4
``spare_1_6``  235.1    986.3   10.2
``spare_2_1``  385.1    236.3   19.5
``spare_2_2``  385.1    386.3   8.5
``spare_2_3``  385.1    536.3   8.0
``spare_2_4``  385.1    686.3   6.6
``spare_2_5``  385.1    836.3   13.1
``spare_2_6``  385.1    986.3   15.4
``spare_3_1``  535.1    236.3   10.2
``spare_3_2``  535.1    386.3   10.6
``spare_3_3``  535.1    536.3   8.0
``spare_3_4``  535.1    686.3   10.0
``spare_3_5``  535.1    836.3   9.7
``spare_4_1``  685.1    236.3   28.0
``spare_4_2``  685.1    386.3   4.7
``spare_4_3``  685.1    536.3   7.8
``spare_4_4``  685.1    686.3   15.2
``spare_4_5``  685.1    836.3   10.4
``spare_5_0``  835.1    86.3    19.5
``spare_5_1``  835.1    236.3   9.5
``spare_5_2``  835.1    386.3   8.5
``spare_5_3``  835.1    536.3   13.8
``spare_5_4``  835.1    686.3   38.5
``spare_5_5``  835.1    836.3   16.0
``spare_6_1``  985.1    236.3   7.3
``spare_6_2``  985.1    386.3   15.9
``spare_6_3``  985.1    536.3   24.6
``spare_6_4``  985.1    686.3   17.4
``spare_6_5``  985.1    836.3   10.4
``spare_7_1``  1,135.1  236.3   9.4
``spare_7_2``  1,135.1  386.3   9.0
``spare_7_3``  1,135.1  536.3   7.3
``spare_7_4``  1,135.1  686.3   13.5
``spare_7_5``  1,135.1  836.3   12.3
``spare_8_1``  1,285.1  236.3   20.7
``spare_8_2``  1,285.1  386.3   12.1
``spare_8_3``  1,285.1  536.3   7.1
``spare_8_4``  1,285.1  686.3   12.1
``spare_8_5``  1,285.1  836.3   8.5
``spare_9_1``  1,435.1  236.3   9.0
``spare_9_2``  1,435.1  386.3   7.3
``spare_9_3``  1,435.1  536.3   9.0
``spare_9_4``  1,435.1  686.3   9.7
``spare_9_5``  1,435.1  836.3   8.5
=============  =======  ======  ===========

To use a spare, take the input off its tie net and route your nets to it. A
spare flip-flop that you put to use must take its clock from a leaf of the
``clk`` tree with room for one more sink (the kit allows eight) and join a
chain. The chain checks allow a spare flip-flop off the chains only with its
clock pin tied, and on a chain only with its clock pin on the tree.

Spares used by revision 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.2 uses five spares, which keep their names and places. The nets
are named in the 1.2 netlist.

.. list-table:: Spares in use (``make metal``, run r20)
   :header-rows: 1

   * - Spare
     - Becomes
     - Inputs
   * - ``spare_1_3_flop``
     - the mark ``u_est.lock_mark``
     - ``D`` from ``spare_1_3_or2``, ``CLK`` on ``clknet_leaf_130_clk``,
       ``RESET_B`` on ``net3564`` (main reset), ``SCE`` on ``net4796``
       (``scan_en``), ``SCD`` from ``u_bist.mem_din[1]$_DFF_P_``, the last
       flip-flop of chain 1; its ``Q`` drives ``scan_out_gate_1/A``,
       ``spare_1_3_and2`` and ``spare_4_4_mux2``
   * - ``spare_1_3_and2``
     - the mark held while no valid slot reaches the lock detector
     - the mark and ``net4384``
   * - ``spare_1_3_or2``
     - the mark's next state: set when the thresholds load, else held
     - ``net2028`` (thresholds load) and ``spare_1_3_and2``
   * - ``spare_4_4_mux2``
     - the 1.1 fall strobe, masked by the mark
     - ``S`` the mark, ``A0`` ``net2099``, ``A1`` its tie low; drives input
       ``B`` of ``eco_2``, the strobe's gate in the flag's cone
   * - ``spare_3_5_mux2``
     - read data bit 8, now also high at address 0x00 (``ID``)
     - ``S`` ``u_regs._0144_``, ``A0`` ``eco_16_y``, ``A1`` its tie low;
       drives input ``A`` of ``eco_15``

No gate lost all its loads, so none had its inputs tied. Left for later
fixes are 589 spares: 53 flip-flops, 108 inverters, 54 each of NAND2 and
NOR2, 53 each of AND2 and OR2, and 52 MUX2, with the 162 tie cells. The
groups ``spare_1_3``, ``spare_3_5`` and ``spare_4_4`` have lost the cells
above.

The mark takes its clock from ``clknet_leaf_130_clk``, a leaf of the
ungated ``clk`` tree at the tree's usual depth (eight buffers from the
port), which had seven sinks. Its mean arrival at the slow corner, 1.412 ns,
lies 11 ps from that of ``u_est.lock_state``, the lock detector's register
beside the mark's logic, and inside the spread of the tree's other leaves.
The spare stands 90 um from the leaf's buffer. Its clock branch is 101.5 um
of Metal2, Metal3 and Metal4, starting from a Metal3 wire of the leaf beside
the buffer. The data wires run long instead: the threshold load and the
lock-stage valid reach the spare group from the lock detector over 551 and
567 um of new wire, and the mark's own net is 1,045 um.

Revision 1.2 changes the masks below, compared shape by shape between the
1.1 and 1.2 streams (``make check-masks``, run r20). Every other drawing layer,
Via4, Metal5, TopVia1 and TopMetal1 included, is the same, and so is every
placed cell.

.. list-table:: Masks changed from 1.1 to 1.2 (``make check-masks``, run r20)
   :header-rows: 1

   * - Mask
     - Polygons that differ
     - Area that differs
   * - Metal1
     - 20
     - 1.23 um2
   * - Via1
     - 27
     - 0.74 um2
   * - Metal2
     - 76
     - 44.18 um2
   * - Via2
     - 77
     - 2.73 um2
   * - Metal3
     - 61
     - 406.15 um2
   * - Via3
     - 53
     - 1.91 um2
   * - Metal4
     - 26
     - 310.46 um2

Memory models and estimates
---------------------------

The four memories are the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (three)
and ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (one). The kit supplies for both
their abstract, layout, netlist, behavioural model, and Liberty at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``. Sign-off reads
each memory's Liberty at every corner, so no figure rests on a typical-only
view, and no memory instance needed the larger derate that such a view takes.
The figures below, from the sign-off of commit ``3f642e1``, rest on the
memories' abstracts or on their single-valued power data, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - What it rests on
   * - Power (69.1 mW, memories 19.9 mW)
     - the memories' typical Liberty, which gives one energy value for each
       access and one leakage value, with activity from a run without cell
       delays
   * - Static drop (0.068% and 0.066%)
     - that power, with each memory's current entering at its Metal4 supply
       pins. The grid inside a memory is not in its abstract, so its own drop
       is not included.
   * - DRC and LVS (clean)
     - the memories as black boxes. Their pins and the spacing and shorts to
       their metal were checked, not their inside.
   * - Function of the netlist (every bench run passes)
     - the kit's behavioural model of each memory
   * - Fast-corner timing (hold slack +0.055 ns)
     - the memories' views at -55 C beside the cells' at -40 C

Not checked
-----------

* No chip-level timing was run with the timing models, or with the netlist
  and the SPEF.
* The TopMetal2 vias onto the block's straps were not drawn or checked at a
  chip.
* The block holds no metal fill, and the density rules were not checked. The
  kit's extra DRC rules were not run, as at a release above 10,000 cells.
