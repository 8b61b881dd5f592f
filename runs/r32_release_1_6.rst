r32 Release 1.6
===============

Release 1.6 is the compact build ``xpic_cru_compact``, revision 1.2's
function in the locked outline of 1,479,636 um2 with its register copies
made from placed loads (run r31), built and signed off from a clean clone
together with the six earlier builds. The repository was cloned at commit
``bd83822`` into a new folder, with ``build`` a link to an empty folder
under ``/var/cache``, and ``make signoff`` ran there with an empty ``HOME``
and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR``
set. It took 7,795 s, the last 12 minutes beside the release bars below.
Every step passed, and the log holds no error line of make; the exit status
itself was not kept::

    eco: the rebuilt 1.0 DEF and netlist match the release's
    metal: the rebuilt 1.1 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    checks: PASS
    SIGNOFF PASS xpic_cru-eco: 32 passed; not applicable: lock, levels
    checks: PASS
    SIGNOFF PASS xpic_cru-metal: 32 passed; not applicable: lock, levels
    checks: PASS
    SIGNOFF PASS xpic_cru_150: 31 passed; not applicable: lock, frozen, levels
    grade-checks: PASS
    SIGNOFF OPEN xpic_cru_lp (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
    lp-checks: PASS
    figures: power_mw=62.799
    figures: power_mw=94.58
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: lock, frozen, rebuilt, levels
    t3-checks: PASS
    figures: power_mw=111.24
    SIGNOFF PASS xpic_cru_compact: 31 passed; not applicable: lock, frozen, levels
    compact-checks: PASS
    figures: power_mw=65.621
    check-sums: compact, build/compact/final against compact/release
    check-sums: PASS
    check-sums-bad: a blank put ahead of line 2 of the copied netlist of compact must fail the sums
    check-sums-bad: PASS the changed netlists failed their sums

The four ``figures`` lines are the power measurements that ``make signoff``
runs beside the builds: the low-power build over the whole run, 1.2 over the
window, the derivative over the window, and the compact build over the
whole run. The compact build's sign-off gave 90.367 mW over the window.

The lock check does not apply in a clone outside the project's own folder,
since it compares the project with the locked files beside it. In the
project's checkout at ``bd83822``, ``signoff run
signoff/xpic_cru_compact.toml --only lock`` gave ``PASS lock 3 of 3 items
passed``. Then, in the same checkout, holding the document changes of
``d441a5d`` as well, with its ``build`` link pointed at the clean clone's
build folder, ``signoff run signoff/xpic_cru_compact.toml --release -j 8``
gave, with ``"release": true`` in its report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1094 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 137 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru_compact: 32 passed; not applicable: frozen, levels

The commits after ``bd83822`` change documents only, which no build reads.

Sums
----

``make check-sums`` held all seven builds to their committed sums: 1.0
(``eco/baseline``), 1.1 (``eco/metal/baseline``), 1.2
(``eco/metal/release``), the grade, the low-power build, the derivative and
the compact build. The compact build's sums (``compact/release/xpic_cru.sha256``,
written by ``make compact-release-sums``, commit ``54f0551``) cover its
final DEF, its final netlist and its synthesis::

    3879eb3e53f2e672939dc72adde1cf74464d3ddd9fc57f8b461d77c1c0a8780a  xpic_cru.def
    6302606296acd07bb16a6452a6f82435c9e28b0f0e3392217b75be671e09b7b9  xpic_cru.v
    af0bf94d2adeb50a97c56ce5b0dff1792ce279fc9b943a3c2714052cbbe204c2  ../synth/xpic_cru.v

``make check-sums-bad`` copies the files that each sums file names for the
grade, the low-power build, the derivative and the compact build, and sees
each copy fail once a blank is put ahead of line 2 of its netlist::

    check-sums-bad: a blank put ahead of line 2 of the copied netlist of compact must fail the sums
      xpic_cru.def: OK
      xpic_cru.v: FAILED
      ../synth/xpic_cru.v: OK
      check-sums-bad compact: FAIL the layout in build/sums_bad/compact/final differs from the sums in compact/release

The release bars
----------------

``signoff run signoff/xpic_cru_compact.toml --release -j 6 --out
build/signoff/xpic_cru_compact_release`` ran on the same build once its
compact sign-off and checks had finished, in 22.5 minutes, and its report
records ``"release": true``::

    PASS  rtl          7 of 7 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 1020 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 114 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=46981 die_area_um2=1.4796e+06 core_area_um2=1.2107e+06
      cell_area_um2=7.5317e+05 wire_length_um=2.0696e+06 power_mw=90.367
      period_ns=7.5 setup_slack_ns=0.68655 hold_slack_ns=0.098886
    SIGNOFF PASS xpic_cru_compact: 31 passed; not applicable: lock, frozen, levels

Its figures equal those of the ``make signoff`` run above and of run r31, as
the ``record`` check holds 19 figures to the rows of ``xpic_cru_compact`` in
``runs/signoff.csv``. The release bars of the earlier builds were not run
again; their last passes are runs r23, r25 and r30.

The compact build's checks
--------------------------

Its project checks in the same run (``make compact-checks``)::

    check-latency: PASS phase loop 8, tap update 12, input to output 160 at windows 16, 64, 256
    check-scan: PASS 8 chains, 4484 flip-flops, every pattern leaves after its chain's length
    check-stages: PASS 17 stages use at least 45% of the period, the least 53.7% (slicer and error, n+13), and 8 sections are timed
    check-fanout: PASS 4089 registers, the most loaded drives 20 (u_canc.carry_q15_c[0][11]$_DFF_P_)
    check-abstract: PASS every pin and strap of the layout is in the abstract, and every layer up to TopMetal1 is closed outside them
    check_pin_order: PASS same pins, sides, layers, order and pitch
    check-compact-pitch-bad: PASS the moved north pin failed the build's pitch
    prove-compact: PASS the copies netlist equals 1.2's synthesis with 525 clones and 956 merged registers paired
    check-compact-rows-bad: PASS the rows failed the check with the gap open
    compact-checks: PASS

``make compact-handoff`` wrote the views into ``build/compact/handoff``,
each named ``xpic_cru_compact``: the GDS, the abstract (``MACRO
xpic_cru_compact``) with its ``VDD`` and ``VSS`` pins, the netlist, Liberty
and SPEF for each corner, the flat ``func`` and ``shift`` constraints, the
pin order, the stage report and the chain view. Each of the fourteen files
was compared with ``cmp`` against the view that the checks above read, and
each is the same byte for byte, under the build's name. The integration
notes give what differs from the two-tap macro (the integration notes,
Views, Compact build).

Open
----

The low-power build stays SIGNOFF OPEN on its power goal (87.53 mW against
87.0 mW), as in release 1.4, and its release bars fail on that goal alone.
The pending list holds no row of the compact build. The compact build left
no violation after detailed routing (run r31), so no ECO stage ran on it.
The open items of run r31 and of the earlier releases stand in the README.
