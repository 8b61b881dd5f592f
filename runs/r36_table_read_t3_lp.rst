r36 A table read through a main reset, and every build laid out again
=====================================================================

A ``TABLE_DATA`` read whose access edge passed before ``rst_n`` fell was
acknowledged with zero in every build. The table read register
``table_rq`` and its load flags ``read_load`` and ``read_zero_c`` were
cleared by the main reset, while the memory's drivers (on the second,
synchronous reset) and the register file's read follow and read hold (on the
register reset) ran on, so the read hold took the cleared word at A+3. In the
same run the three-tap derivative's checks and the low-power build's
sign-off, left open by run r35, were taken up.

Fix. ``rev12/rtl.patch`` takes the reset off ``table_rq`` and puts
``read_load`` and ``read_zero_c`` on ``srst_n``. The model's copy of the read
path changes the same way (``rev12/model.patch``), and the ``resets`` run
gains 16 ``TABLE_DATA`` reads from edge 17,800: 12 cut by a main reset
falling 3.75, 11.25 or 18.75 ns after A with holds of 4 to 7 cycles, and 4
with the fall after A+3. Each must return the table word with its
acknowledge, ``TABLE_ADDR`` must read 0 after the reset, and the whole table
is read back at the end. On the source before the mend the bench failed
``resets`` with 41 mismatches (all 12 cut reads gave 0x00000000, word 160
for 0x3537238e) and passed after it, in every build. Every sign-off
configuration plants ``table_read_in_main_reset``, which undoes both parts,
and it fails the bench in all six (41 mismatches, 36 on the grade).

Three more causes were found on the way, each fixed in its own commit:

* The window sum added ``enter - leave`` and ``enter`` in two adders, and
  both loaded bit 7, where the 8-bit phasors' sign extension starts, from
  every carry above it. ``u_est.sum_i[7]`` drove 21 loads through
  inverters in 1.2 after the table-read change, and had done so in the
  three-tap derivative at r35. The net change is now formed on 9 bits and
  one adder serves both updates; the sum bits drive at most 10 loads.
* The leakage check decided outputs against +-1024, the 4-QAM points of the
  grid before run r35, so both designs read -6.0 dB and the three-tap margin
  0 dB. It now decides against +-512.
* The three-tap name check named the 1.2 files before ``tools/rev12.mk`` had
  set their folder, and looked for ``/xpic_cru.v``.

The three-tap latency bench does not measure the tap update from the main
input: its random streams are at full scale, twice the grid's, the three
taps sit at their rails (accumulators at 0x7fffff and 0x800000) and the
canceller output clips to +-2047 at the flipped slot in both copies. In a
copy of the bench with the streams at half scale it measured 8, 12, 12 and
160 cycles. The bench is locked, so ``check-latency`` and
``check-latency-netlist`` stand as listed misses of ``t3-checks``.

Layout. The grade stopped at its global-route report on one antenna
(``scan_in[1]`` to the delay cell 113 um away, ratio 202 against 200), where
``repair_antennas`` found no room for a diode. The detailed router repairs
antennas with jumpers and diodes (94 and one on that layout), so the report
now counts antennas as a fault on the routed design alone. The low-power
patch was rebased on the single adder, and one bad copy of the four-state
reset check (``count_without_reset.patch``) on the same lines.

Sign-off, ``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit
``e78a54e``::

    SIGNOFF PASS xpic_cru-rev12: 31 passed       rev12-checks: PASS (run again)
    SIGNOFF PASS xpic_cru_150: 31 passed         grade-checks: PASS (run again)
    SIGNOFF OPEN xpic_cru_lp: 30 passed; open: goals    lp-checks: PASS
    SIGNOFF PASS xpic_cru_t3: 30 passed          t3-checks: PASS, 2 listed misses
    SIGNOFF PASS xpic_cru_compact: 31 passed     compact-checks: PASS
    SIGNOFF PASS xpic_cru_a512: 31 passed        a512-checks: PASS

The first ``rev12-checks`` and ``grade-checks`` of the run failed on the bad
copy of the reset check, which no longer applied; both passed once it was
rebased, on the same layouts. ``make signoff`` was then run again whole at
commit ``3a55225`` on the same layouts, without ``--record``, and exited 0:
SIGNOFF PASS for 1.2, the grade, t3, compact and a512 (32 checks each, 31
for t3, the ``record`` comparison with these figures among them), SIGNOFF
OPEN for the low-power build on its power goal alone (31 checks passed),
every build's checks passing, and ``check-sums`` and ``check-sums-bad``
passing. CI from a clean clone of ``45e455c`` with an empty HOME passed 35
of 35 steps in 885 s.

=======================  ==========  =========  ==========
Build                    Setup (ns)  Hold (ns)  Power (mW)
=======================  ==========  =========  ==========
1.2 (rev12)              +0.895      +0.103     68.36
grade (6.667 ns)         +0.408      +0.097     77.27
low-power, window        +0.088      +0.086     87.27
three-tap                +0.614      +0.100     79.15
compact                  +0.786      +0.109     91.15
long-reach               +0.704      +0.093     93.42
=======================  ==========  =========  ==========

The low-power build's power over the window fell from 87.65 mW (r35) to
87.27 mW, below the 87.53 mW of release 1.4 and 0.27 mW above its goal of
87.0 mW; its whole run reads 62.38 mW, and 1.2 over the same window 93.93 mW.
The pending row carries the new figure. Its worst setup paths are again the
clock gates of the port A words, whose enables compare a memory's output with
its register: the phasor history's at +0.088 ns and the symbol delay's at
+0.094 ns. At placement the
most loaded register drives 20 loads in 1.2, the grade, t3, compact and
a512, and 19 in the low-power build.

Not done. No release run from a clean clone was made; the sums in
``*/release`` are those of these layouts.
