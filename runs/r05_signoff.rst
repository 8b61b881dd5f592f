r05 Whole sign-off of the first full pass
=========================================

``signoff run signoff/xpic_cru.toml -j 10`` ran every check on the layout of
``make final`` at commit ``c3b2b9c`` in 14 min 38 s (90 min of CPU). Every
check passed except ``record``, which had no row yet; the run with
``--record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func / shift, slow corner
     - 0.767 / 1.314 ns
   * - Hold slack, func / shift, fast corner
     - 0.063 / 0.063 ns
   * - Clock latency and skew (clk, slow)
     - 1.291 ns, 0.100 ns
   * - Port skew
     - 0.047 ns
   * - Clock slew at the typical corner
     - 62.7 ps
   * - Utilization
     - 59.3%
   * - Power at the workload, typical corner
     - 57.7 mW (memories 19.9 mW, clock 6.6 mW)
   * - Static IR drop, fed at the assumed TopMetal2 crossings
     - 0.08% (0.96 mV)
   * - Router markers, DRC, LVS
     - 0, 0, clean
   * - Mutants, all and control
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.2%, 96.7%

Some lines of the report::

    PASS  slack        39 of 39 items passed, 156 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  lvs          11 of 11 items passed, 702 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 871 s
            note: not a full proof: 699 of 12299 compare points rest on 20000 random cycles

The ``rtl`` comparison rests on random cycles for the multipliers' partial
products, which synthesis restructures; the equivalence checker proves the
synthesized netlist equal to the RTL, and ``equiv`` proves the final netlist
equal to the synthesized one. The decks ran without the extra rules, as a release does
above 10,000 cells.

The project's own checks on the same layout (``make checks`` with the final
DEF and netlist, stage balance with the sign-off's slow-corner SPEF) passed
except fanout: eight registers on the latency-fixed paths drive more than 20
loads, the worst 60. The IR drop is low because the TopMetal1 straps stand
every 50 um and each is fed every 100 um; the figure rests on the sign-off's
own grid model and was not checked by other means.
