r18 Revision 1.1 ECO on the routed 1.0 layout
==============================================

``make eco`` rebuilt the 1.0 layout with the unchanged 1.0 flow, found its
final DEF and netlist equal to the sums in ``eco/baseline/xpic_cru.sha256``
(written from that same rebuild, whose sign-off gave SIGNOFF PASS with the
record check of r15 within 2%), applied the patches of ``eco/`` to a copy,
synthesized the copy with the 1.0 synthesis script and ran the ECO on the
routed 1.0 database. The ECO stage took 5 seconds, and the final database, stream and report
less than half a minute.
``signoff run signoff/xpic_cru_eco.toml --record`` then gave SIGNOFF PASS,
and ``make eco-checks`` passed, at commit ``0c0b24e`` (the configuration's
fault entries came a commit later, see below).

The patch
---------

``scripts/eco_patch.py`` simulates the routed 1.0 netlist and the patched
synthesis from the same random values on every register, memory output and
input port, keyed by name, with register addresses drawn mostly below 0x20
so that decodes are exercised. Registers whose next state differs, and
registers that are new, must be exactly the four named in ``tools/eco.mk``::

    eco patch: 4913 registers in the base, 4914 in the new netlist
    eco patch: registers added: u_regs.lock_lost
    eco patch: registers whose next state differs: u_regs.rd_hold[4] u_regs.rd_hold[8] u_regs.rd_hold[9]
    eco patch: 99 gates in the old cones, 25 feed only the changed registers, 0 antenna diodes on their nets
    eco patch: 30 new cells, 31 new nets, 25 gates and 0 diodes removed

The 25 gates that fed only the changed registers are removed. The new cones
are copied gate by gate from the patched synthesis until a net of the 1.0
layout carries the same function and has room for one more load under the
kit's fanout limit of eight. A first version took the nearest such net
regardless of its load; four repair buffers then drove 9 or 10 loads and the
flow's report failed on them. The copied gates are placed at the mean of the
pins they join, so that the reused nets gain little wire. A first version
put every copied gate beside the register it feeds; the lock detector's
nets then ran 500 um to them, and the flag's path and ``lock_state`` missed
setup by 2.087 and 1.353 ns in the flow's report.

The flag
--------

``flow/eco.tcl`` adds ``u_regs.lock_lost`` as a ``sg13g2_sdfrbpq_1``. Of the
388 leaves of the ``clk`` tree, 26 have fewer than eight sinks, and only the
leaves whose sinks are all flip-flops have the insertion delay of the
flip-flops around the flag. The nearest of those is ``clknet_leaf_70_clk``,
with seven sinks, 506 um from the flag's cone::

    eco: clknet_leaf_70_clk has 7 sinks, 506 um from the cone; the new register goes 253 um from its sinks
    eco: rewired scan_out_gate_2/A from u_regs.tbl_wdata\[16\]$_SDFF_PP0_ through 1 buffers to u_regs.lock_lost$_DFFE_PN0P_; chain 2 now holds 691 flip-flops

With the flag beside its cone, the 510 um clock wire raised the sign-off's
clock skew from 0.114 to 0.161 ns and the worst clock slew from 58 to
112 ps. Placed beside the leaf's sinks, its data wires cost 0.11 ns of setup
slack in the flow's report. Halfway, the flow's report equals that of 1.0
(worst setup +0.776 ns, clock spread 0.291 ns), and sign-off gives a skew
of 0.117 ns. The flag's worst setup path, from the lock average through the
lock detector, has +0.84 ns at the slow corner, and its output reaches the
read hold register with +4.01 ns (the flow's timing with the sign-off's
SPEF).

The chain's last flip-flop reaches the scan output gate through a repair
buffer, so the flag takes the gate's input net as it is, and only the gate's
input ``A`` is rewired. The signoff configuration names it.

Spares
------

54 groups of eleven cells (two inverters, NAND2, NOR2, AND2, OR2, MUX2, a
scan flip-flop and three tie cells, with at most eight loads on a tie) stand
on the points of a 150 um grid that are at least 20 um clear of the
memories; 594 cells, 1.1% of the 52,890 placed cells. The integration notes
list them. Every 1.0 cell stayed locked while the new cells were legalized;
the cells of one group (``spare_5_4``) were legalized up to 38.5 um from
its point.

Routing
-------

281 nets were routed again. Incremental global routing left an overflow of
53, which its rerouting passes cleared; antenna repair added 11 jumpers, and
detailed routing ended with no marker. Sign-off counts 446 nets rerouted,
the touched nets and their neighbours.

Sign-off
--------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  frozen       7 of 7 items passed, 352 s
            note: placement: frozen.except allows 25 changes
            note: clock_tree: frozen.except allows 55 changes
    PASS  gatesim      24 of 24 items passed, 419 s
    PASS  goals        6 of 6 items passed, 0 s
            note: cells_removed = 25, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 446, with no bound
    SIGNOFF PASS xpic_cru-eco: 31 passed; not applicable: levels, faults, record

.. list-table:: 1.0 and the ECO (sign-off figures of this day's runs)
   :header-rows: 1

   * - Figure
     - 1.0 (rebuild)
     - 1.1 ECO
   * - Cells placed, added, removed, moved
     - 52,290
     - 52,890, 625, 25, 0
   * - Registers
     - 4,913
     - 4,914
   * - Utilization, routed
     - 68.1%
     - 68.6%
   * - Setup, func, slow, typical, fast
     - +0.821, +2.465, +2.744 ns
     - +0.823, +2.455, +2.739 ns
   * - Setup, shift, slow
     - +1.455 ns
     - +1.453 ns
   * - Hold, fast, func and shift
     - +0.055 ns
     - +0.056 ns
   * - Clock skew, worst clock slew
     - 0.114 ns, 58 ps
     - 0.117 ns, 82 ps
   * - Port registers off their mean
     - 0.060 ns
     - 0.060 ns
   * - Power at the workload
     - 69.1 mW
     - 69.1 mW
   * - Coverage, lines and branches
     - 99.3%, 96.9%
     - 99.3%, 97.0%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The abstract and the pin order equal the committed 1.0 views byte for byte
(``rebuilt``). ``make eco-checks`` passed on the ECO: four-state reset and
latencies on the patched RTL (8, 12, 160), latencies on the ECO netlist, the
scan shift through the eight chains (4,914 flip-flops), the proof of the
functional scan inputs, the stage balance (least 47.7%), the fanout (most
19, now read from the routed DEF) and the view checks, each with its bad
inputs, and the floorplan check with the spare flip-flops off the chains.

Two project checks failed on the first ECO layout and were mended. The
fanout count took routed points of the DEF for connections and crashed; it
now reads connections up to a net's first option. The flat constraint check
counted the spare flip-flops' tied clock pins as unclocked; it now allows a
group of unclocked pins that holds spare clock pins alone, and a copy of the
constraints with a clock leaf disabled still fails it.

The flag's own lines hold no drawn mutant, so five faults of the flag are
planted by the configuration's ``[[fault]]`` entries in the patched copy:
the clear winning over a fall, any write to ``STATUS`` clearing, a clear
lost during BIST, the old ``ID`` code and reads clearing. Each must make the
bench fail, and each did (``signoff run signoff/xpic_cru_eco.toml --only
faults``, 96 s): four in run ``lock_lost``, reads clearing in ``staged`` and
the old code in ``resets``::

    PASS  faults       5 of 5 items passed, 96 s

Open
----

The read registers of alignment port B and the table still stand away from
their memories' pins (+0.823 ns, now ``u_carrier.table_rq[1]``), since
placement is frozen (run r17). The flag's clock wire runs 253 um from its
leaf, and the worst clock slew rose from 58 to 82 ps.
