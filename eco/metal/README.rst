Revision 1.2
============

Revision 1.2 masks the lock-loss flag ``STATUS[4]`` at the first valid slot
of a newly applied set, and is made on the routed 1.1 layout in metal and
vias only. No cell is added, removed, moved or resized: the mark and its logic
are spare cells that 1.1 placed. The 1.0 RTL and scripts and the 1.1 patches
are not changed, so ``make eco`` still rebuilds the 1.1 layout. This folder
holds what differs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the RTL change on top of 1.1: the mark ``lock_mark`` in the lock
       detector, the masked fall strobe and the ``ID`` byte 0x03
   * - ``model.patch``, ``bench.patch``
     - the reference model, case generator and bench of revision 1.2, on top
       of those of 1.1
   * - ``design.json``
     - the design file of the patched copy, with the case set
       ``tests/cases/metal``
   * - ``baseline/xpic_cru.sha256``
     - sums of the 1.1 final DEF and netlist on which the ECO is made,
       written by ``make metal-baseline``

``make metal-src`` copies the RTL, model and bench to ``build/metal/src`` and
applies the patches of ``eco/`` and then those of this folder, each in the
order of their names. ``make metal`` then:

#. builds the 1.1 layout and checks its DEF and netlist against the sums,
#. synthesizes the patched copy with the 1.0 synthesis script,
#. maps the change onto spare cells (``scripts/metal_patch.py``),
#. routes the new connections in a session of their own
   (``flow/metal_route.tcl``) and splices them into the 1.1 DEF
   (``scripts/def_splice.py``),
#. checks the spliced layout's rules and antennas and writes its database
   (``flow/metal_check.tcl``), then runs the sign-off's ``frozen`` check on
   it at once,
#. writes the final database, DEF, GDS, netlist, abstract, report and
   picture with the 1.0 flow's later stages.

``make metal-views`` writes the hand-off views into ``build/metal/views``,
and ``make metal-checks`` runs the project's checks on them, with the mask
comparison of the 1.1 and 1.2 streams. The sign-off configuration is
``signoff/xpic_cru_metal.toml``.

How the change is mapped
------------------------

The patch script compares the next state of every register of the 1.1
netlist with that of the 1.2 synthesis by random simulation, with the same
random words at both netlists' registers and ports. It must find exactly the
registers that ``tools/metal.mk`` names: the added mark and the changed
``u_regs.lock_lost`` and ``u_regs.rd_hold[8]``.

For a changed register, the script tries every input pin of the gates that
feed only that register, and the register's own ``D`` pin. At each pin it
works out, from the simulation, which values the pin must take for the
register to get its new next state. It takes the cheapest replacement that
fits: an existing net, its inverse, or one spare gate (AND2, OR2, NAND2, NOR2,
or a MUX2 with one input tied) of the pin's old net and one other net. For
the added register it cuts the new netlist's cone at nets that the 1.1
layout already has, and searches the smallest network of spare gates, up to
three, that gives the same function. The sign-off's ``equiv`` and ``rtl``
checks prove the result.

Each new load taps a net below the fanout limit of eight. A net that only
gains loads keeps its wiring and gets a branch. A net that loses one is routed
again whole, so it must lie below Metal5, and the script only picks such pins.
A gate left without loads gets its inputs tied low.

The mark is a spare scan flip-flop. Its clock leaf is chosen among the
``clk`` leaves that reach the port through buffers and inverters alone (no
clock gate), at the tree's usual depth, with room for one more sink, and
whose mean clock arrival at the slow corner lies within 20 ps of that of
``u_est.lock_state``, the lock detector's register beside the mark's logic
(``flow/clock_leaves.tcl`` times every leaf of the 1.1 layout with
extracted wires). For each such leaf the spare nearest to its driver is
taken (at most 250 um), and of these pairs the one whose spare lies nearest
the lock detector. The first choice, the nearest spare to any leaf with room,
took a leaf among the latest of the tree and widened the sign-off's clock
skew by 0.6 ps. The mark's reset and scan enable come from the nearest
buffers with room. It is appended to one of the shortest ``clk`` chains at a
connection whose net lies below Metal5, and of those at the net with the
fewest other loads, because that net is routed again with a long branch to
the spare. The first choice, the nearest chain end, loaded a canceller net
and cost the block's worst setup path 9 ps.

How the change is routed
------------------------

The router moves neighbours and clock trunks when it routes in place, so the
new connections are routed in a scratch session read from the 1.1 DEF. There
every unchanged net is held as special wiring, which the router cannot
change, and Metal4 is the top routing layer. A branch starts from a wire of
its net below Metal5 that reaches the driver through lower metal only, made a
pin of the net for that session. The splice keeps every line of the 1.1 DEF
and appends the branches to their nets' wiring, so Metal5 and the layers
above keep every shape.
