r13 Whole sign-off with the copies counted through inverters
============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``3f642e1`` rebuilt the
block from synthesis to GDS and the views, ran the whole sign-off and then
``make checks`` on the final layout. It took 19 minutes on this machine.
The run renewed ``runs/signoff.csv``, since the copies move the recorded
figures by more than 2%::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 20 s
    PASS  slack        39 of 39 items passed, 212 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS xpic_cru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: PASS

The die-area goal of the limits (at most 1,677,400 um2) holds with the frozen
outline, 1,579.20 x 1,062.18 um (1,677,395 um2). ``make checks`` ran the
four-state reset bench, the loop latencies, the scan shift, the proof of the
functional scan inputs, the stage balance (now with the slow corner's
sign-off extraction), the fanout count and the checks of the hand-off views,
each with its bad inputs.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - ``1270288`` (r06)
     - ``3f642e1``
   * - Cells at synthesis, placed
     - 41,687, 46,396
     - 46,810, 52,290
   * - Registers
     - 4,283
     - 4,913
   * - Utilization, routed
     - 62.6%
     - 68.1%
   * - Setup, func, slow, typical, fast
     - +0.790, +2.579, +2.810 ns
     - +0.821, +2.465, +2.744 ns
   * - Setup, shift, slow
     - +1.507 ns
     - +1.455 ns
   * - Hold, func, fast, slow, typical
     - +0.043, +0.169, +0.120 ns
     - +0.055, +0.201, +0.158 ns
   * - Hold, shift, fast
     - +0.043 ns
     - +0.055 ns
   * - Clock skew, insertion (clk, slow)
     - 0.097 ns, 1.260 ns
     - 0.114 ns, 1.425 ns
   * - Port registers off their mean
     - 0.041 ns
     - 0.060 ns
   * - Power at the workload
     - 63.2 mW
     - 69.1 mW
   * - Static IR drop
     - 0.10%
     - 0.07%
   * - Most loaded register through inverters (``make check-fanout``)
     - 140
     - 19
   * - Timed and excepted endpoints
     - 20,412 and 4,580
     - 23,465 and 5,122
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.3%, 96.9%
     - 99.3%, 96.9%
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Power rose by 5.9 mW, nearly all of it in the sequential and clock power
of the 630 more registers. The copies moved the insertion delay of clk by
0.17 ns and its skew by 17 ps; the port registers stay within 0.060 ns of
their mean, against the 0.5 ns that the limits allow.

The mutant run drew other mutants from the changed RTL: the CORDIC
direction mutant that r07 caught no longer appears, and a new survivor,
``'!tbl_wr' inverted`` in the table read-zero flag, did. Run r12 adds the
test that catches it; the release run counts it.

Not run here: the sign-off's ``--release`` bars (run r14), and the clean
clone (this run used the working folder's build, rebuilt from its stamps).
