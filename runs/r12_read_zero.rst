r12 Table read-zero mutant
==========================

The mutant run at ``828d219`` (``signoff run signoff/xpic_cru.toml --only
design,bench,mutants,coverage -j 4 --out build/so_before``, mutants 216 s)
caught 27 of 30 mutants. Three survivors are those of r07 under new numbers.
The fourth was new::

    note: survivor 28 (all): rtl/cru_carrier.sv:264: '!tbl_wr' inverted, in the logic of u_carrier.read_zero_c

The interface description (*Where requests meet*, ``TABLE_DATA`` access while
BIST is active) says that a write during BIST has no effect, a read returns
zero and ``TABLE_ADDR`` still increments. The access counts as during BIST
when BIST is active at the edge that takes the table (A+1). The mutant
updates the read-zero flag on table writes instead of reads. The bist run
wrote and read the table during BIST, and then reloaded it with writes
outside BIST before any other read, so every flag the mutant left behind was
cleared before it could show.

Test
----

The bist run (``model/gen_cases.py``, case ``bist``) now makes the table
accesses below. BIST is active at edges 8601 to 9000. The end of the BIST
window moved two lines earlier, from 9000 to 8998, so that the last active
edge can be an access edge. With the clock phases of the bench only three
``clk`` edges in eight can be access edges, so a table taken at the last
edge before BIST (A = 8599) or at the last active edge (A = 8999) cannot be
reached.

.. list-table::
   :header-rows: 1

   * - Access edge A
     - Access
     - Table taken at A+1
     - Expected
   * - 8427
     - read of word 30
     - before BIST
     - the loaded word
   * - 8600
     - read of word 31
     - first active edge
     - zero
   * - 8696 to 8792
     - read of 20, write of 21, read of 22, write of 23, read of ``TABLE_ADDR``
     - during BIST
     - zero, no effect, zero, no effect, 24
   * - 9000
     - read of word 24
     - first edge after BIST
     - the loaded word
   * - 9072 to 9168
     - reads of words 20 to 24, before the table is reloaded
     - after BIST
     - the loaded words

The generator checks each expected value against the reference model as it
runs and aims the two reads at 8600 and 9000 at their edges::

    bist         clk 17800 reg  6675 accesses  598 outputs  3981 locked  3864 marks 1 tail error -39.7 dB (1.7 s)
      94 accesses on all seven ports, 6 cycles of bist_dout masked; 3 table reads taken during BIST (edges 8601, 8697, 8745)

The run still lasts 17,800 cycles. No other case changed when the whole set
was generated again.

Result
------

The mutant run now reports ``28,all,caught,test=bist``. The bench log of
that mutant prints the first 12 of its mismatches::

    MISMATCH reg line 3378 at 67575000 ps: reg_rdata expected 09643f4f got 00000000
    ...
    BENCH ERROR 24 mismatches against the vectors

Each read holds ``reg_rdata`` for four lines of ``reg.hex``, so the 24
mismatches are six reads. They are the read at 9000 (word 24, 0x09643f4f)
and the five reads after BIST. All six return zero, because the write of
word 23 during BIST set the flag and no write outside BIST cleared it before
the reload. The reads taken during BIST match, the first two although the
mutant leaves the flag low for them. Read from the RTL, the cause is that the register file
zeroes a table read by its own copy of the BIST flag, delayed to the read
data, so the carrier's flag matters only where it is set wrongly. A copy of
the RTL with ``read_zero_c`` held at zero, built by hand in the simulator the
sign-off uses (in ``build/probe_read_zero``, not kept in the repository),
passed all 11 bench runs. The same hand build with survivor 28's change
failed the bist run with the line above and passed the registers run.

Figures
-------

Before is the run at ``828d219`` above. After is ``signoff run
signoff/xpic_cru.toml --only design,bench,mutants,coverage -j 4 --out
build/so_r12`` at ``e1935b2`` (bench 32 s, coverage 34 s,
mutants 213 s). The list of uncovered lines and branches is the same
in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passed
     - 11 of 11
     - 11 of 11
   * - Mutants caught, all
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)
   * - Line coverage
     - 99.333% (1,042 of 1,049)
     - 99.333% (1,042 of 1,049)
   * - Branch coverage
     - 96.919% (346 of 357)
     - 96.919% (346 of 357)
   * - Longest run
     - 17,800 cycles (``bist``)
     - 17,800 cycles (``bist``)

Open
----

* Survivors 5 (``x < 0`` in the multiplier's rounding), 25
  (``u_canc.enable7`` never reset) and 97 (``u_est.count`` never reset)
  remain, as recorded in r07.
* A change that holds ``read_zero_c`` at zero cannot be seen at the ports,
  as the hand build shows. The sign-off's draw does not contain it.
* No table write is taken at the first or the last active edge, and no read
  at the last edge before BIST or the last active edge. The reads cannot be
  aimed there with the bench's clock phases, and the writes were not added.
* The sign-off's ``gatesim`` was not run on the new case.
