xpic_cru design review
======================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each finding below held for the plan, and
the design was changed where the fix column says so. Runs named in the last
column are testbench runs (``+test=NAME``); the others are flow scripts or
sign-off checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With equal cables both copies see symbol n at the same edge, but the
       cross path is three cycles longer than the main path, so each copy
       needs its cross stream three cycles early at once.
     - high
     - A fixed main delay of six cycles ahead of the canceller. The block
       accepts a cross stream from 3 slots late to 251 symbols early.
     - run ``skew`` (offset 0 with the cross stream 3 late, offset 254)
   * - DR-2
     - At three symbols in four slots, a delay line that shifts every slot
       holds different symbol spacings at different slots, so no fixed taps
       cancel a two-tap leakage.
     - high
     - The tap delay line shifts on valid main symbols, and each slot's
       entries travel with it to the update.
     - run ``bubbles`` (V V V B, two-tap leakage)
   * - DR-3
     - After a restart the window sum adds history words written before it,
       so the sum and ``out_lock`` rest on stale data, and on X in four-state
       simulation.
     - high
     - A history restart counter; entering phasors are added only for slots
       captured after the restart, leaving phasors only once they were added,
       and ``out_lock`` stays low until a sum is available.
     - run ``resets``; the four-state reset simulation
   * - DR-4
     - After reset, BIST or an offset change the alignment buffer returns
       words not written since, with their valid and frame bits.
     - high
     - Write sequence numbers and a write count since the last restart decide
       each aligned symbol's validity.
     - runs ``offset_stop`` and ``resets``
   * - DR-5
     - On a 1,610 um core the NCO table centred on the north edge overlaps
       the phasor history by 106 um.
     - high
     - The table stands 40 um west of the phasor history, and the north-west
       edge is kept for the register, scan and BIST pins.
     - floorplan check script in CI
   * - DR-6
     - A register access steals the table read in a slot that crosses a
       quadrant; the rotator keeps the old word but applies the new
       quadrant, a 90 degree error. The index also truncated the phase.
     - medium
     - The quadrant is held with the word on a stolen slot, in the rotator
       and in the error back-rotation. The phase is rounded to the index.
     - run ``registers`` (a stolen read across a quadrant change)
   * - DR-7
     - A frame marker between two register writes applies half of a staged
       change.
     - medium
     - An apply bit, written last, arms the whole set.
     - run ``staged``
   * - DR-8
     - The loops integrate BIST patterns as symbols and are left outside
       their pull-in range.
     - medium
     - Every slot is a bubble during BIST; both fill counters restart after
       it, and the table is reloaded.
     - run ``bist``
   * - DR-9
     - Negating a saturated -2.0 input for the quadrant swap wraps to -2.0.
     - medium
     - The swapped rotator input is carried as 13 bits.
     - run ``fullscale``
   * - DR-10
     - A BIST read with a 7:1 select and a long route inside the SRAM read
       cycle has no slack at the slow corner.
     - medium
     - BIST read data come from the read register of each memory port and
       are selected in the following cycle. The plan put those registers at
       the pin edge, but on the 1.0 layout the registers of alignment port
       B and of the table stand a median 232 um and 186 um from it (run r17,
       and the floorplan document, Read registers).
     - routed timing at the slow corner (sign-off slack); the read
       registers to ``bist_dout`` are not reported as a stage of their own
   * - DR-11
     - A stage that holds only a register, a select and the table address
       cannot use 45% of the period.
     - medium
     - The NCO adder drives the table address directly.
     - stage balance script on routed timing (``make check-stages``)
   * - DR-12
     - The chip's own supply path drops voltage before the block's pins.
     - medium
     - No change. The 3% is the block's own figure, measured from its pins;
       the integration notes state the feed points and that the chip budgets
       its drop to the pins.
     - sign-off IR drop with feed points every 100 um on each TopMetal1 strap

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With three symbols in four slots and the cross stream two symbols
       early, a delay counted in slots pairs one main symbol in three with
       the wrong cross symbol.
     - high
     - The buffer is written on valid cross symbols only, the offset is
       counted in symbols, and each valid main symbol reads one entry.
     - run ``bubbles``
   * - SR-2
     - An asynchronous reset assertion near a clock edge moves the table's
       address and write controls inside the memory's setup and hold window,
       so a table word can be corrupted although the plan keeps the table.
     - high
     - Every register that drives a memory pin, and the NCO registers in the
       table address cone, are reset synchronously from a second
       synchronizer, so their reset paths are timed like data.
     - run ``resets`` (table kept across a reset); static timing of the
       synchronous reset paths
   * - SR-3
     - When the cross stream stops, the delay line holds its last entries
       and every main symbol gets the same stale product, and the taps train
       on it.
     - high
     - A valid main symbol without a valid cross symbol shifts zero into the
       delay line and does not update the taps.
     - run ``offset_stop`` (cross stream stopped for 600 slots)
   * - SR-4
     - The integration rule delayed the later polarization, which makes the
       earlier copy's cross stream later still.
     - medium
     - The integration notes tell the chip to delay the earlier
       polarization's main input until its cross stream is at most 3 slots
       late.
     - integration notes
   * - SR-5
     - Switching every stage at once slices older symbols with the new QAM
       order, and false errors reach the loop, the taps and the lock
       average.
     - medium
     - The new set travels with the marked slot, and each stage switches
       when that slot reaches it.
     - runs ``qam_window`` and ``staged``
   * - SR-6
     - A change of window length clears the sum, and over a hundred symbols
       leave derotated from an empty sum.
     - medium
     - On a change of W the entering phasors are added at once, and the
       CORDIC uses the last full sum until the new one is full.
     - run ``qam_window``

Revision 1.1 review
-------------------

The plan of revision 1.1, the lock-loss flag made as an ECO on the 1.0
layout, was reviewed in the same way, against the rules for an ECO as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The testbench compares ``reg_rdata`` with committed vectors, so on the
       patched copy the first ``ID`` read returns 0x58430202 where the 1.0
       vectors hold 0x58430102, and every ``STATUS`` read after a lock fall
       differs in bit 4.
     - high
     - The patched model writes every case of the ECO into a set of its own
       (``tests/cases/eco``), which the patched bench reads. The 1.0 set
       stays as it is.
     - the ECO configuration's ``bench`` and ``gatesim`` checks on the
       ECO set, and the 1.0 configuration's on the 1.0 set
   * - ER-2
     - Sign-off counts every flip-flop as a clock-tree sink, so each spare
       flip-flop is an added sink, and the chain check fails on a scan
       flip-flop that is on no chain.
     - high
     - Every spare carries the prefix ``spare_``, which the frozen exceptions
       name with their reason. The specification and the chain check allow
       spare flip-flops off the chains by that prefix, and only those.
     - the ECO's ``frozen`` check, and the chain check failing on an
       unstitched flip-flop outside the prefix
   * - ER-3
     - Stitching the flag into a chain rewires an existing scan connection,
       the 1.0 chain list no longer matches, and a full leaf of the clock
       tree (eight sinks) breaks the fanout limit if the flag is hung on it.
     - medium
     - The flag is appended to a 690-flop chain by rewiring the input of
       that chain's scan output gate, which the configuration names. The ECO
       writes its own chain list, and the flag takes a leaf that had room.
     - ``make check-scan`` on the ECO netlist, and the ECO's ``frozen`` and
       ``electrical`` checks
   * - ER-4
     - If the flag is held during BIST like the lock state, a clearing write
       during BIST is acknowledged but lost, and the next poll counts the
       same loss again.
     - medium
     - Only the setting stops during BIST, because the lock state cannot
       fall then. A clearing write takes effect as other writes do.
     - run ``lock_lost``, the case that clears the flag during BIST and
       reads it after BIST ends

Revision 1.2 review
-------------------

The plan of revision 1.2, the flag masked at a new set and made in metal only
from the 1.1 spares, was reviewed in the same way, against the specification,
the lock detector's RTL, the 1.1 patch and configuration and the spare cells.
The review also noted, without counting it as a finding, that a new
``lock_off`` drops the lock at once only when it lies below the slot's new
average. The interface description states that condition and how far to
lower ``lock_off``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - The 1.1 run ``lock_lost`` aims its falls by applying a low
       ``lock_off`` and puts a clearing write and a read at that edge. In 1.2
       such a fall is masked, so the run's case of a fall at the edge of a
       clearing write disappears, its ``ID`` read expects the 1.1 code, and
       the 1.1 faults of the clearing rule catch nothing.
     - high
     - ``lock_lost`` is revised for 1.2 to aim its clearing write and read at
       a fade's fall, timed by a first pass of the model. The aimed threshold
       fall stays as a case of the mask with the flag left clear, ``ID``
       expects 0x03, and the 1.1 faults are edited to the 1.2 code.
     - the 1.2 configuration's ``bench`` on ``tests/cases/metal``, every 1.1
       run included, and its ``faults``
   * - MR-2
     - With the canceller disabled on an idle stream, a set attaches to a
       bubble. A mark behind the estimator's clock gate, which opens only for
       the estimator's own stages, never sets, and a mark that does set is
       not cleared by an isolated valid slot.
     - high
     - The mark runs on the ungated ``clk``. The patch script takes only a
       leaf that reaches the clock port through buffers and inverters.
     - run ``lock_lost``, its mask part from edge 13400 (apply on an idle
       stream, then an isolated valid slot), the planted fault
       ``mark_gated_clock``, and ``equiv`` (clock source and edge)
   * - MR-3
     - Rerouting on the routed database moves neighbours and clock trunks,
       so Metal5 wires change. A branch that joins a net on its Metal5 run
       through a new Via4 puts lower metal on a gate with only Metal5 to its
       driver, which no jumper can mend with Metal5 held and diodes barred.
     - high
     - The new connections are routed in a session of their own from the
       DEF, with every other net held as special wiring and Metal4 as the top
       layer, and spliced into the 1.1 wiring. Each branch starts from a wire
       below Metal5 that reaches its driver through lower metal. A net that
       loses a load is routed again only if it lies below Metal5.
     - ``frozen`` with ``layers`` (right after routing and in sign-off),
       ``antenna``, and ``make check-masks``
   * - MR-4
     - In 1.1 the nearest leaf with room stood 506 um from the lock logic. A
       clock wire that long raised skew and clock slew, and a spare cannot
       move; a repair by a spare inverter pair adds cells to the clock tree.
     - medium
     - The leaf and the spare are chosen together: an ungated leaf at the
       tree's usual depth with room for a sink, whose clock arrival lies
       within 20 ps of the lock detector's register beside the logic, and
       the spare nearest its driver, within 250 um. The data wires run long
       instead.
     - the 1.2 configuration's ``clocks``, ``electrical``, ``slack`` and
       ``frozen``, and the clock branch length in the integration notes
   * - MR-5
     - The change taps the threshold load, the lock-stage valid, the reset,
       the scan enable and an address decode, and a shared select or a tie
       may already carry eight loads, the kit's fanout limit, while buffering
       is barred in metal only.
     - medium
     - The patch script takes each tap from a net below eight loads, among
       every net of the same function, buffer copies included, and stops if
       none has room.
     - the 1.2 configuration's ``electrical``, and ``make check-fanout`` on
       the 1.2 layout

Speed grade 150 MHz review
--------------------------

The plan of the 150 MHz grade, revision 1.2 laid out anew in the 1.0 outline
with ``clk`` at 6.667 ns, was reviewed in the same way, against the 1.0
limits, the constraints, the release records of 1.0 and 1.2, the
read-register run, the floorplan document, the memories' Liberty, the case
generator and the testbench. The review also noted, without counting it as a
finding, the time left at 6.667 ns in each part of the design before the
plan's fixes (about 0.5 ns for a memory read with its register at the pin,
0.05 ns short for the phase products). Run r22 gives what the layouts
measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The abstract copies each signal pin with the antenna areas of the
       routed wiring behind it (2,047 antenna lines in the 1.0 abstract), and
       reads the supply straps from the final DEF. A new layout routes every
       net anew, so the grade's abstract cannot equal 1.0's byte for byte.
     - high
     - The drop-in is held on the abstract's geometry without its antenna
       lines, written by ``scripts/abstract_geometry.py`` from both
       abstracts, and on the pin order. The grid script is unchanged, so the
       straps are those of 1.0. The grade's full abstract is committed as the
       baseline of its later changes, and the integration notes ask the chip
       to repeat its antenna check with it.
     - the grade configuration's ``rebuilt`` on the geometry view and the
       pin order, and ``make check-grade-geometry`` with its bad input
   * - SG-2
     - Every 1.2 case stores its 7,500 ps period, and the bench stops a run
       at any other period, while sign-off runs the bench and the power
       workload at the configuration's period. At 6.667 ns a register access
       lands on other ``clk`` edges, so the 1.2 vectors cannot be reused.
     - high
     - The generator takes the period as an option whose default rebuilds
       every 1.x set byte for byte. At 6,667 ps it times the edges from the
       bench's half period rounded to 1 ps, stops on a ``clk`` edge that
       falls on a ``reg_clk`` edge, and the 1.2 generator finds edges that a
       register access reaches at the 3:1 ratio. ``make grade-cases`` writes
       the twelve runs into ``tests/cases/grade``, and the grade's bench
       patch changes only the folder that the bench reads.
     - the grade configuration's ``bench``, ``gatesim``, ``power`` and
       ``ir`` at 6.667 ns, and ``make check-cases`` with
       ``check-cases-bad``
   * - SG-3
     - ``equiv`` and ``rtl`` compare the grade's netlist only with the
       grade's own source, so a patch of the grade that moves a settings
       register by one edge would pass them, and the bench may not reach it.
     - high
     - ``make prove-grade`` compares the grade's source with 1.2's and
       proves the grade's synthesized netlist equal to the 1.2 synthesis,
       registers paired by name. A register that a later patch moves is
       listed in ``grade/moved_registers.txt`` with its reason and proved
       from reset with the registers free.
     - ``make prove-grade`` in the grade's checks and in ``make signoff``,
       and ``make prove-grade-bad``

Low-power build review
----------------------

The plan of the low-power build, revision 1.2 laid out anew in the 1.0
outline for power with ``clk`` at 7.5 ns, was reviewed against the draft
limits, the release records of 1.2 and 1.3, the grade's layout record, the
case generator, the memories' Liberty and the grade's proof. The review also
noted, without counting them as findings, that the kit's fanout of eight
bounds the clock tree's leaves, that the grade's hold repair at the memory
pins costs power, and that activity without cell delays leaves glitches out,
so the multipliers' partial products count less than they cost. Runs r24 and
r25 give what the layouts measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The workload run carries traffic only from edge 6,600 on, with a gap
       at 11,000 to 11,200. Before that come the reset, the table load and
       the settings, so a figure over the whole run mixes idle and busy
       slots, and gating idle slots would meet a cut that saves nothing at
       133 Msym/s. The memories alone take about 25 mW at full traffic.
     - high
     - The figure is taken over the run's throughput window, edges 11,560
       to 15,656 (86,700 to 117,420 ns). Revision 1.2 is measured first over
       the same window on its layout rebuilt to its sums, and the goal is
       92% of that figure. The whole-run figure is recorded beside it.
     - the build's ``power`` and ``goals`` with the locked window,
       ``signoff/measure/metal_window.toml`` on 1.2 in ``make signoff``, and
       ``signoff/measure/lp_run.toml`` for the whole run
   * - LP-2
     - The draft limits fixed only the power mode and corner, so the
       build's own configuration could move the figure onto the table load.
     - medium
     - The locked limits fix the run, the window, the mode and the corner,
       and no included file can set them to other values.
     - ``signoff validate`` and the ``lock`` check of ``xpic_cru_lp``
   * - LP-3
     - The grade's proof pairs registers and reads the memories as boxes,
       so a memory enable or a held operand that changes a register's
       content cannot be proved equal to 1.2.
     - high
     - The power patch only adds clock gates whose enable is the group's own
       load condition in 1.2, or a wider one, so every next-state function
       stays 1.2's. ``make prove-lp`` compares the sources and proves the
       build's netlist equal to the 1.2 synthesis with registers paired by
       name and clock gates read as enables, with ``scan_en`` held low. No
       memory enable and no operand that changes a register is touched.
     - ``make prove-lp`` in the build's checks and in ``make signoff``, and
       ``make prove-lp-bad``
   * - LP-4
     - Only the 1.0 and 1.1 sums were committed, so a changed default in a
       script that the build shares with the grade could move the grade's or
       1.2's layout and still pass sign-off.
     - medium
     - The final DEF and netlist sums of 1.2 and of the grade from the
       release 1.3 build are committed and checked with 1.0's and 1.1's.
       Every layout script that the build changes takes the change as a
       setting whose default is the earlier behaviour, and the build has
       folders of its own.
     - ``make check-sums`` and ``make check-sums-bad`` in ``make signoff``

Three-tap derivative review
---------------------------

The plan of the three-tap derivative ``xpic_cru_t3``, revision 1.2 with
``TAPS`` = 3 in an outline of its own, was reviewed against the draft
limits, the first synthesis record, the floorplan and interface documents,
the RTL's tap-count parameter, the model and case generator, the benches,
the project's checks and the make rules of the grade and the low-power
build. No fault was found in the function, the ``ID`` and ``TAP2`` registers,
the latencies, scan, BIST or the resets. The review also noted, without
counting them as findings, that the canceller grows by half and not by a
third, that the shift and valid copies' loads double at three taps while the
token copies' grow by half, that the register file's step-size copies reach
30 loads outside the fanout check's register list, that the grade's read
registers stood at the pins with the logic behind them left to placement,
that the IR drop analysis needs feed points of the new straps, that renaming
the top touches the synthesis script and the latency check, that generated
via cells would clash between the two macros' streams, and that the
products are 13 x 16 and 12 x 13 bits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - The draft set ``cells`` to 114,000, twice the estimate of 57,000, but
       the size check allows 1.5 times the setting, so a synthesis of
       171,000 cells would have passed, and with it a runaway of the
       register copies.
     - high
     - The locked limits keep ``cells`` at 114,000 with a size ratio of
       1.0, so the check fails above twice the estimate.
     - sign-off ``size`` of ``xpic_cru_t3``
   * - TR-2
     - The draft put the derivative's die area into its configuration,
       which can be edited, so after a utilization or timing miss the core
       could grow and still sign off.
     - medium
     - The floorplan document states the die area from the first synthesis
       by 1.0's rule. The configuration carries no die-area goal, and the
       goal joins the locked limits when the derivative's RTL is frozen
       after its first full pass.
     - sign-off ``goals`` with the locked die-area goal, from the
       derivative's closure on
   * - TR-3
     - ``make signoff`` held 1.0, 1.1, 1.2 and the grade to their sums but
       not the low-power build, so a default changed for the derivative in a
       layout script that both read could move the low-power layout and
       still pass its sign-off.
     - medium
     - The final DEF and netlist sums of the low-power build from the
       release 1.4 build are committed before any shared script changed and
       checked with the other four. Every layout script that the derivative
       changes takes the change as a setting whose default is the earlier
       behaviour, and the derivative has folders of its own.
     - ``make check-sums`` and ``make check-sums-bad`` in ``make signoff``

Compact build review
--------------------

The plan of the compact build ``xpic_cru_compact``, revision 1.2's function
in an outline 12% smaller, was reviewed in the same way, against the draft
limits, the floorplan document, the records of the register copies, the
release of 1.2, the grade's layout and the derivative's closure, and the
flow, synthesis and check scripts. The outline arithmetic, the window of the
power figure and the sums of the six earlier builds were found right. The
review also noted, without counting them as findings, that the die goal
leaves 364 um2 over the derived outline (less than one column of sites),
that the 66.1% placed figure quoted for 1.2 is 1.0's, that the 174 north
pins fit in 249 um at three Metal2 tracks, that no layout of the project has
routed above 69.3%, and that the flow's placement density and the feed
points of the IR drop analysis were 1.0's and needed the build's own. The
table says what covers each finding, and the build's run record gives the
results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The cos and sin copies of the NCO table (``u_carrier.table_cos_c*``
       and ``table_sin_c*``) take the table's read word at their D inputs,
       so they are read registers. Placed at their loads in the rotator,
       about 650 um away, they would put that wire back into the 5.48 ns
       table read, 1.2's worst path at +0.823 ns, and every added clone
       would load a read bit against the memory's 64 fF limit.
     - high
     - A register whose D input is a memory output stays at the memory's
       pins. Its clones stand in the rows at the pin edge and take their
       loads by place, so that the long wire falls in the next stage, and
       the load on each read bit stays within the memory's limit.
     - the register-copies stage's rule for read registers, the build's
       worst table-read paths in its run record, and sign-off
       ``electrical`` and ``slack`` of ``xpic_cru_compact``
   * - CR-2
     - The first synthesis with the memories (979,504 um2) takes 68.7% of
       the compact core and placement about 75%, but the floorplan check
       held every build to 50% to 70%, so it would fail the build's first
       placement.
     - high
     - The 53% start holds for the block and its drop-in builds. The
       compact build's start follows from its locked die, so its settings
       give a utilization range of its own (65% to 80%) with the reason,
       and the earlier builds keep 50% to 70%. The check prints the range
       and the settings file that set it.
     - the floorplan check on the build (``make compact-layout`` and
       ``make compact-checks``), and ``make check-compact-floorplan-bad``
   * - CR-3
     - Sign-off holds the constraints' transition limit with its own
       extraction. The derivative's repairs aimed at 0.75 ns and still left
       eight data pins above it at sign-off (worst 0.845 ns, two behind
       hold buffers added after the slew repair), while a 0.6 ns target
       took the slicer stage to 44.6%, under the 45% rule. A limit in the
       constraints at the repairs' target fails sign-off.
     - medium
     - Two values. The repairs aim at 0.75 ns, a tenth of the period, in
       the build's layout settings, and the build's own constraints
       (``compact_func.sdc`` and ``compact_shift.sdc``) hold 1.0 ns, the
       memories' Liberty limit, above what the flow leaves after the last
       hold repair. The constraints that the earlier builds read carry no
       such limit.
     - sign-off ``electrical`` of ``xpic_cru_compact``, and the earlier
       builds rebuilt to their sums by ``make signoff``
   * - CR-4
     - The synthesis script built the names of the units that it keeps
       whole from the top module's name, so a top of ``xpic_cru_compact``
       would ask for ``cru_regs_compact`` and its siblings. These do not
       exist, because the build keeps 1.2's module names, and the units
       would lose the prefixes that the project's scripts select by.
     - medium
     - The suffix is a synthesis setting, empty for this build, whose
       default rebuilds 1.0 to 1.5 byte for byte.
     - the build's synthesis keeping its units under 1.2's names
       (``make compact-synth``), and ``make signoff`` holding the earlier
       builds to their sums
   * - CR-5
     - The plan let the flow start from a synthesis that merges the
       register copies. The project's synthesis keeps every register on
       purpose, sign-off's ``rtl`` check cannot follow registers that
       synthesis joins and would rest them on random runs, the setting
       reaches every register, and the fanout check's named copy groups
       would vanish.
     - medium
     - The flow starts from 1.2's synthesis with its kept copies and makes
       every clone and merge in the layout, where ``equiv`` pairs clones
       with their originals. Each clone is named after its original.
     - sign-off ``equiv`` and ``rtl`` of ``xpic_cru_compact``,
       ``make prove-compact`` pairing each clone with its original, and
       the fanout check

Long-reach derivative review
----------------------------

The plan of the long-reach derivative ``xpic_cru_a512``, revision 1.2 with a
512-word alignment buffer in 1.0's outline, was reviewed against the
requirements, the specification's alignment rule, the interface, floorplan
and constraints, the alignment, BIST and register RTL, and the kit's views of
the 512-word and 256-word two-port memories and of the scan flip-flop. The
macro areas, the utilization figures and the clock-to-output ranges of the
two memories were found right. The review also noted, without counting them
as findings, that the buffer's ``MEN``, ``WEN`` and ``REN`` need up to
+0.97 ns of setup at the slow corner and arrive from the BIST collar in the
north, so the early clock costs that path too, that the case set's offsets
255 to 510 stand for a cross stream 252 to 507 symbols early, and that the
memories' input pins hold a Liberty transition limit of 0.5952 ns, below the
compact build's repair target of 0.75 ns. All three were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The read path's budget took 7.5 ns less 0.2 ns uncertainty and the
       derated clock-to-output time, and left 0.1 to 0.3 ns. The read
       register is a scan flip-flop with a D setup of about 0.29 ns at the
       slow corner, so at a clock slew of 0.19 ns and 5 fF (6.62 ns, 6.95 ns
       derated) the slack is +0.06 ns before the clock paths' derate and the
       wire, and -0.20 ns at the worst point of the Liberty table. A branch
       of its own for the memory's clock adds unshared clock path, which the
       derate charges.
     - high
     - The budget counts the flip-flop's setup and the derate. The buffer's
       clock runs at least 0.4 ns ahead of its read registers at the slow
       corner after the derate of the branches that diverge, and the offset
       is stated at every corner.
     - sign-off ``slack`` of ``xpic_cru_a512`` on the read path at every
       corner, and the clock offset in the run record (run r33)
   * - LR-2
     - The memory wrapper ties ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
       ``B_BIST_CLK`` to ``clk``. The Liberty times ``A_DOUT`` and ``B_DOUT``
       from ``A_CLK`` and ``B_CLK`` alone, while the macro launches a BIST
       read from its BIST clock. With only the functional pins 0.4 ns early,
       sign-off credits a BIST read of port B with an offset that its real
       launch lacks, and at-speed BIST fails good parts with no check showing
       it.
     - high
     - The four clock pins share one leaf. A project check holds their
       arrivals within 10 ps of one another at every corner.
     - ``make check-a512-memory-clocks`` on the routed layout, and
       ``make check-a512-memory-clocks-bad`` on a layout where the arrivals
       differ
   * - LR-3
     - Since ``b = (w(n+4) - w(n)) + O - 3``, offset 511 gives b = 512 at full
       rate and nothing pairs, but with one bubble among cross slots n to n+3
       b is 511, inside both bounds, and the main symbol pairs with the cross
       symbol 508 valid symbols earlier. 1.2 does the same at offset 255. A
       driver that writes 511 to turn cancellation off feeds misaligned
       symbols into the taps.
     - medium
     - The plan and the specification state the rule, and the case set runs
       offset 511 at full rate and with a bubble in the four slots.
     - the ``skew`` run of the derivative's case set on RTL and netlists,
       whose parts at offset 511 pair none of 300 main symbols at full rate
       and 128 of 300 with one slot in eight a bubble
   * - LR-4
     - The interface tells software to read ``ID[15:8]`` first and defines
       0x01 to 0x03. An ``ID`` of 0x58430402 in 1.2's slot would read 0x04,
       so a 1.2 driver could not tell whether ``STATUS[4]`` exists or is
       masked, and 0x04 is the code that a later revision of 1.2's function
       would take.
     - medium
     - ``ID`` stays 0x58430302. Software finds the depth from the width of
       ``OFFSET`` (0x1FF written reads back 0x1FF, against 0x0FF on 1.2),
       which the interface document states.
     - the ``registers`` run of the derivative's case set, which reads
       ``ID`` and writes and reads back 0x1FF in ``OFFSET``
   * - LR-5
     - The fallback of two 256-word banks chosen by address bit 8 needs
       2,108.5 um of a south edge 1,559.04 um wide with the symbol delay,
       and the north edge west of the history holds the pins. The banks then
       stack in the south-west to y = 315 um, 157 um more of the west third,
       the lower bank's 372 signal pins face the upper bank across a slot
       703 um long, utilization reaches about 74.6% routed, and the bank
       select lands in the stage of the 730 um wire to tap 0 that lost 0.19
       to 0.23 ns in run r17. The plan had priced it at 41,883 um2 and a
       select.
     - medium
     - The plan states these costs. If the read path misses after three
       attempts, its best figure goes on the pending list and the release
       goes on. The banked build is then a later job with a plan and review
       of its own, with the bank chosen by ``bist_addr[8]`` so that the BIST
       map stays.
     - the pending list and the README if the read path misses, and no run
       otherwise

Revision 1.2 laid out anew
--------------------------

The five cases below failed on revision 1.2 as made in metal on the 1.1
layout, and on every build made from its source: the 150 MHz grade, the
low-power build and the three-tap, compact and long-reach derivatives. They
were found on the built design, not in a review of a plan. The first three are fixed in one change of the 1.2 source, which
every build now starts from, and revision 1.2 is laid out anew in the 1.0
outline. The last two are fixed in the constraints and in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - The ``clk`` side of the register handshake was in the main reset,
       while the ``reg_clk`` side held its request until the acknowledge. A
       write to ``TABLE_DATA`` or ``CTRL`` performed at A, with ``rst_n``
       falling before ``reg_ack`` rose, was taken as a new request at edge
       j+4 after the release, so it wrote table word 0 or left ``CTRL`` set
       with no write after the reset. A read of ``ID`` with ``rst_n`` falling
       between F and F+2 ended with ``reg_ack`` high and ``reg_rdata`` zero,
       because the reset cleared the read hold under an acknowledge already
       on its way.
     - high
     - The ``clk`` side of the handshake takes the register reset through a
       ``clk`` synchronizer of its own, and the register file performs an
       access only from edge j+4, so a request in flight is still held
       through a main reset. An access performed before the reset is
       acknowledged once and keeps its read data. The table's read register
       has no reset and its load flags take the second, synchronous reset, so
       a ``TABLE_DATA`` read performed before the reset returns the table
       word with its acknowledge.
     - the planted faults ``handshake_in_main_reset``,
       ``read_hold_in_main_reset`` and ``access_during_main_reset`` in every
       build's configuration, each of which must make the bench fail
   * - RS-2
     - The slicer's grid spanned the whole input (``s = 11 - k``, outer
       1024-QAM points at +-1984/1024), which left 3% of headroom. A 64-QAM
       corner (1792, 1792) at a carrier phase of 45 degrees is (0, 2534),
       beyond 2047, and a 1024-QAM corner clips from a phase of 1.9 degrees,
       or at any phase once the leakage exceeds 3%. Saturated inputs then
       give wrong decisions.
     - high
     - Spacing 2^s with ``s = 10 - k`` and the outer points at
       +-(1024 - 2^(s-1))/1024, with the decision clamped to them. A 1024-QAM
       corner reaches 1,403 (68.5% of full scale) at the worst phase, which
       leaves room for leakage up to 46% of its magnitude. The phase error,
       the phasor and the LMS step are scaled by four, so that kp, ki and mu
       keep their gains, and the lock thresholds reset to half, as the
       metric stays in input units.
     - the planted faults ``grid_without_headroom``,
       ``phase_error_unscaled`` and ``lms_step_unscaled`` in every build's
       configuration, each of which must make the bench fail
   * - RS-3
     - With ``canc_en`` high, a framed slot at the canceller input at edge X
       and BIST active from X+1, the canceller marked the slot but the
       register file took the mark only outside BIST. The slot's token
       travelled without the set, reloading the old set at each stage and
       setting the lock mark, and the set stayed armed until the first
       framed slot after BIST. With ``canc_en`` low, a set armed during BIST
       attached only when BIST ended.
     - medium
     - Arming and taking the mark have no BIST term. With ``canc_en`` high
       no slot can take a set during BIST, because BIST clears the aligned
       cross symbol. With ``canc_en`` low the set attaches one edge after the
       arming write, during BIST as well.
     - the planted faults ``attach_blocked_in_bist`` and
       ``take_blocked_in_bist`` in every build's configuration, each of
       which must make the bench fail
   * - RS-4
     - Mode ``func`` held ``bist_en`` at 0 by case analysis, so its path to
       the first BIST register (``u_bist.q1``) had no setup or hold check in
       sign-off or in the timing models, although BIST starts at the ``clk``
       rate amid traffic and the limits give the BIST inputs a 3.0 ns budget
       in ``func``.
     - medium
     - ``func`` holds only ``scan_en`` and ``test_mode``. ``bist_en`` is
       timed against ``clk`` with the 3.0 ns budget of the other BIST inputs.
     - sign-off ``slack`` in mode ``func`` of every build, and the timing
       models written from the same constraints
   * - RS-5
     - CI placed the low-power build and the three-tap, compact and
       long-reach derivatives, but ran the early sign-off check only for 1.0
       and the grade, and proved the placed netlist only for 1.0. The compact
       and long-reach builds clone and merge registers after placement, which
       only a proof holds to the RTL.
     - medium
     - CI runs the early check on the placed layout and proves the last
       placed netlist against the RTL for every build that it places.
     - ``make ci``, with one early check and one proof for each build that it
       places
