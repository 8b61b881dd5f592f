Revision 1.1
============

Revision 1.1 adds the sticky lock-loss flag ``STATUS[4]`` to the signed-off
1.0 layout as an ECO. The 1.0 RTL, model, bench and scripts are not changed,
so that ``make final`` still rebuilds the 1.0 layout. This folder holds what
differs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the RTL change: the lock-fall strobe, the flag and the new read values
   * - ``model.patch``, ``bench.patch``
     - the reference model, case generator and bench of revision 1.1
   * - ``design.json``
     - the design file of the patched copy, with the case set
       ``tests/cases/eco``
   * - ``baseline/xpic_cru.lef``, ``baseline/xpic_cru.pins``
     - the 1.0 abstract and pin order, which the chip holds and the ECO must
       keep; written by ``make views`` on the 1.0 layout and copied by
       ``make eco-baseline``
   * - ``baseline/xpic_cru.sha256``
     - sums of the 1.0 final DEF and netlist on which the ECO was made,
       written by ``make eco-baseline``

``make eco-src`` applies the patches in the order of their names to a copy
in ``build/eco/src``. ``make eco`` builds the 1.0 layout, checks it against
the sums, synthesizes the patched copy with the 1.0 synthesis script, finds
the changed cones (``scripts/eco_patch.py``), and runs ``flow/eco.tcl`` on the
routed 1.0 database. ``make eco-views`` writes the ECO's hand-off views into
``build/eco/views``, and ``make eco-checks`` runs the project's checks on
them. The sign-off configuration is ``signoff/xpic_cru_eco.toml``.
