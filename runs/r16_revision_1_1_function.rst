r16 Revision 1.1 function
=========================

Revision 1.1 adds the sticky flag ``STATUS[4]`` (``lock_lost``) and reads
0x02 in ``ID[15:8]``. The bench compares ``reg_rdata`` with committed
vectors, so on the patched RTL the 1.0 bench fails at the first ``ID`` read.
Built by hand from the patched copy with the 1.0 bench, the three runs that
read ``ID``, or ``STATUS`` after a lock fall, fail, and ``workload``, run
beside them, passes::

    none registers: BENCH FAIL MISMATCH reg line 2322 at 46455000 ps: reg_rdata expected 58430102 got 58430202
    none resets: BENCH FAIL MISMATCH reg line 3948 at 78975000 ps: reg_rdata expected 58430102 got 58430202
    none staged: BENCH FAIL MISMATCH reg line 3156 at 63135000 ps: reg_rdata expected 00000006 got 00000016

The model, the generator and the model's self-test were patched from the
interface description (``eco/model.patch``) before the RTL patch was read.
The patched bench reads ``tests/cases/eco`` (``eco/bench.patch``), which
``make eco-cases`` fills with every 1.0 run and the new run ``lock_lost``.
The 1.0 vectors stay as they are. Against them, the 1.1 set differs only in
three ``ID`` reads (``resets`` and ``registers``) and seven ``STATUS`` reads
of ``staged``, where a set with both thresholds at 0 takes the lock down.
The 1.0 generator, run again at ``8207ad4``, gives the committed 1.0 set
byte for byte.

The lock_lost run
-----------------

The run is 13,400 cycles. ``tests/cases/eco/README.rst`` lists how each case
is made. The generator counts each case in the model and fails when one does
not happen::

      case fall by the detector                                 4
      case fall by an applied lower lock_off                    2
      case clearing write                                       4
      case write with bit 4 at 0, flag kept                     2
      case write with bit 4 to another address, flag kept       6
      case fall at the access edge of a clearing write          1
      case read at the edge of a fall, flag as before it        1
      case read with bit 4 on the data bus that does not clear  5
      case main reset with the flag set, read after it          1
      case register reset, clearing write performed             1
      case register reset, clearing write not performed         1
      case clearing write during BIST, read after BIST          1
      case fall kept out at the first edge of BIST              1
      case ID read of revision 1.1                              1
    lock_lost    clk 13400 reg  5025 accesses  344 outputs  5449 locked  3970 marks 5 tail error -12.8 dB (1.5 s)
      6 falls at edges 7268, 8056, 8856, 9568, 10468, 11068; 33 register accesses to STATUS

With the two register resets taken out of the run, the generator stops with
``cases that did not happen: register reset, clearing write performed,
register reset, clearing write not performed``. For a clearing write cut by
``reg_rst_n`` the model gives the exact outcome, and the bench compares it
like any other read. The model's self-test gains ``test_lock_lost``, which
checks the edges of two falls and five reads of the flag. It passes on the
patched copy (8 passed, 0 failed), and its broken input is caught with the
seven others (8 broken inputs, 8 caught).

Sign-off
--------

``signoff run signoff/xpic_cru_eco.toml --only
lock,design,bench,mutants,coverage -j 6 --out build/signoff/eco_function``
at ``8a271ee``, in 2 minutes 36 seconds::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 155 s
            note: survivor 5 (all): ../../var/cache/xpic_fn/eco/src/rtl/cru_cmul.sv:177: bit 0 of a constant inverted in 'x < 0', ...
            note: survivor 25 (all): ../../var/cache/xpic_fn/eco/src/rtl/cru_canceller.sv:185: u_canc.enable7 is never reset
            note: survivor 97 (control): ../../var/cache/xpic_fn/eco/src/rtl/cru_phase_est.sv:377: u_est.count is never reset

The survivors are the three of 1.0 under the same numbers, argued in r07.
The draw holds no mutant in the lines that the RTL patch adds, so the sign-off's count
says nothing of the flag. Nine faults were therefore put into copies of the
patched RTL by hand and built with the sign-off's bench command (in
``build/probe_flag``, not kept in the repository). Each fails ``lock_lost``,
and the copy without a fault passes it:

.. list-table::
   :header-rows: 1

   * - Fault
     - First mismatch in ``lock_lost``
   * - clearing write wins over a fall at the same edge
     - reg line 3333, expected 0x12, got 0x02
   * - flag not reset by ``rst_n``
     - reg line 3682, expected 0x00, got 0x10
   * - fall taken while BIST is active
     - reg line 4770, expected 0x0b, got 0x1b
   * - fall taken without a valid slot
     - reg line 4869, expected 0x01, got 0x11
   * - a read of ``STATUS`` clears
     - reg line 2751, expected 0x12, got 0x02
   * - any write to ``STATUS`` clears
     - reg line 2778, expected 0x12, got 0x02
   * - a write with bit 4 to any address clears
     - reg line 2841, expected 0x13, got 0x03
   * - clearing write ignored during BIST (ER-4)
     - reg line 4389, expected 0x0b, got 0x1b
   * - ``ID`` still 0x584301
     - reg line 2630, expected 0x58430202, got 0x58430102

``signoff run signoff/xpic_cru.toml --only lock,design,bench -j 6 --out
build/signoff/base_function`` at ``8a271ee`` passes the 1.0 configuration
on the 1.0 set (15 of 15 items, 14 s). The 1.0 coverage below comes from
``--only coverage`` at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 on the 1.0 set
     - 1.1 on the 1.1 set
   * - Bench runs passed
     - 11 of 11
     - 12 of 12
   * - RTL simulation, all runs
     - 1.45 s
     - 1.50 s
   * - Mutants caught, all
     - 28 of 30 (r15)
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20, 1 proved equivalent (r15)
     - 19 of 20, 1 proved equivalent
   * - Line coverage
     - 99.333% (1,042 of 1,049)
     - 99.337% (1,049 of 1,056)
   * - Branch coverage
     - 96.919% (346 of 357)
     - 96.953% (350 of 361)

The uncovered lines and branches are the same points in both. The seven lines
and four branches that the patch adds are all reached.

CI
--

``make ci`` now applies the patches, runs the patched model's self-test and
``signoff run signoff/xpic_cru_eco.toml --only lock,design,bench``. These
three steps took 17 s on this machine at ``-j 6``. The whole of ``make ci``
was not run, because its 1.0 function step asks for eight jobs.

Not run
-------

* Gate-level simulation (``gatesim``) of the 1.1 set, which needs the ECO
  netlist, and every check after the function group.
* The outcome of a cut clearing write is exact only for the bench's clock
  phases. Other phases between ``reg_clk`` and ``clk`` were not simulated.
* A lock fall at the first edge after BIST ends, and a fall at the access
  edge of a clearing write during BIST (the lock cannot fall then), are not
  in the run.
