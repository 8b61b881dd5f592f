r30 Release 1.5
===============

Release 1.5 is the three-tap derivative ``xpic_cru_t3`` closed in its
locked outline (run r29), built and signed off from a clean clone together
with the five earlier builds. The repository was cloned at commit
``00251ac`` into a new folder, with ``build`` a link to an empty folder
under ``/var/cache``, and ``make signoff`` ran there with an empty ``HOME``
and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR``
set. It took 7,075 s beside other runs, and every step passed (exit 0)::

    eco: the rebuilt 1.0 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    checks: PASS
    SIGNOFF PASS xpic_cru-eco: 32 passed; not applicable: lock, levels
    checks: PASS
    metal: the rebuilt 1.1 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru-metal: 32 passed; not applicable: lock, levels
    checks: PASS
    SIGNOFF PASS xpic_cru_150: 31 passed; not applicable: lock, frozen, levels
    grade-checks: PASS
    SIGNOFF OPEN xpic_cru_lp (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
    lp-checks: PASS
    figures: power_mw=94.58
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: lock, frozen, rebuilt, levels
    t3-checks: PASS
    figures: power_mw=111.24
    check-sums: t3, build/t3/final against t3/release
    check-sums: PASS
    check-sums-bad: a blank put ahead of line 2 of the copied netlist of t3 must fail the sums
    check-sums-bad: PASS the changed netlists failed their sums

The lock check does not apply in a clone outside the project's own folder,
since it compares the project with the locked files beside it. In the
project's checkout the same configuration passed it with the die-area goal
(run r29). The commits after ``00251ac`` change documents and
``tools/README.rst`` only, which no build reads.

Sums
----

``make check-sums`` held all six builds to their committed sums. The
derivative's are new (``t3/release/xpic_cru.sha256``, written by ``make
t3-release-sums`` and committed in ``42e7b20``), and cover its final DEF,
its final netlist and its synthesis::

    a3e76724e85576210aa6b81447255a781d2024170db65a669d7af51e7e94476c  xpic_cru.def
    5d98d553d4c22b771cf33d96902b0965254c8c0c7679c5181598cee0b05346fd  xpic_cru.v
    8b817edc0747303f19e310731568661b4f23a1341490b4b8777a2c3e6a86554c  ../synth/xpic_cru.v

``make check-sums-bad`` copies the files that each sums file names for the
grade, the low-power build and the derivative, sees each unchanged copy
pass, and then sees each fail once a blank is put ahead of line 2 of its
netlist. The synthesis is the one of the first pass; the closure changed
only the layout.

The release bars
----------------

``signoff run signoff/xpic_cru_t3.toml --release -j 6 --out
build/signoff/xpic_cru_t3_release`` ran on the same build once ``make
signoff`` had finished, in about 26 minutes, and its report records
``"release": true``::

    PASS  rtl          7 of 7 items passed, 1133 s
    PASS  mutants      2 of 2 items passed, 1159 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 121 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its figures equal those of the ``make signoff`` run above.

The release bars of 1.0, 1.1, 1.2 and the grade, not run since their own
releases, ran on the same clean build once ``make signoff`` had built each
layout, with their own ``--out``, and each gave SIGNOFF PASS with
``"release": true`` in its report:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release bars (clean clone of ``00251ac``)
     - Release bars (clean clone of ``ebfaea3``)
   * - ``signoff/xpic_cru.toml`` (1.0)
     - PASS, 29 checks
     - PASS, 29 checks
   * - ``signoff/xpic_cru_eco.toml`` (1.1)
     - PASS, 32 checks
     - PASS, 32 checks
   * - ``signoff/xpic_cru_metal.toml`` (1.2)
     - PASS, 32 checks
     - PASS, 32 checks
   * - ``signoff/xpic_cru_150.toml`` (1.3, grade)
     - PASS, 31 checks
     - PASS, 31 checks

The second column comes from the clean clone of run r27 (brought to commit
``ebfaea3``), whose layouts had the same sums, run earlier the same day.

The derivative
--------------

The derivative's figures in this build equal those of run r29 to the last
digit, as the ``record`` check holds 19 figures of each configuration to
``runs/signoff.csv``. Sign-off excerpt::

    PASS  lock         3 of 3 items passed, 1 s   (project checkout, run r29)
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  slack        39 of 39 items passed, 299 s
    PASS  clocks       16 of 16 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 818 s
    PASS  routing      6 of 6 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 128 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=59057 die_area_um2=2.194e+06 cell_area_um2=9.6151e+05
      wire_length_um=3.0489e+06 power_mw=79.798 period_ns=7.5
      setup_slack_ns=0.81683 hold_slack_ns=0.087894
    SIGNOFF PASS xpic_cru_t3: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its project checks in the same run::

    check-latency: PASS phase loop 8, tap update 12, input to output 160 at windows 16, 64, 256
    check-scan: PASS 8 chains, 5780 flip-flops, every pattern leaves after its chain's length
    check-stages: PASS 17 stages use at least 45% of the period, the least 48.1% (slicer and error, n+13), and 8 sections are timed
    check-fanout: PASS 5389 registers, the most loaded drives 20 (u_canc.token[14]$_DFF_PN0_)
    check-abstract: PASS every pin and strap of the layout is in the abstract, and every layer up to TopMetal1 is closed outside them
    check_pin_order: PASS same pins, sides, layers, order and pitch
    names: 362 names of the derivative, 367 of the two-tap macro, 327 kit names shared, 0 clashes
    prove-t3: 5799 registers paired, 18574 points compared, 1078 macro pins, 48 s
    t3-leakage: PASS three taps leave -43.6 dB, 19.1 dB below two taps' -24.6 dB (at least 10.0 dB)
    t3-checks: PASS

``make t3-handoff`` wrote the views into ``build/t3/handoff``, each named
``xpic_cru_t3``: the GDS, the abstract with its ``VDD`` and ``VSS`` pins,
the netlist, Liberty and SPEF for each corner (each corner's model written
in a session of its own), the flat ``func`` and ``shift`` constraints, the
pin order, the stage report, whose tap stages cover all three taps, and the
chain view. The abstract and pin order checks above ran on these files. The
integration notes give what differs from the two-tap macro (the integration
notes, Views, Three-tap derivative).

Rebuildable figures
-------------------

* The four arrangements tried before the adopted one are settings
  (``T3_ARRANGEMENT``), rebuilt in run r28.
* ``make t3-leakage`` makes the three-symbol figures at two and three taps
  from committed files (run r26).
* The derivative's files are named after their modules in the source copy.
  Verilator's lint with ``-Wall`` on the design's files warned
  ``DECLFILENAME`` 17 times before and never after, and the synthesis gave
  the same netlist byte for byte. The sign-off's own lint leaves style
  warnings out, so it showed neither.
* ``check-t3-names`` and ``check-t3-names-bad`` name the 1.2 layout and
  views and the derivative's views as prerequisites. In a checkout that had
  built only the derivative, the check stopped on the first missing file::

      names: FAIL build/metal/final/xpic_cru.v is missing, make metal builds the 1.2 layout

Open
----

The low-power build stays SIGNOFF OPEN on its power goal (87.53 mW against
87.0 mW), as in release 1.4, and its release bars fail on that goal alone.
The pending list holds no row of the derivative. The open items of run r29
and of the earlier releases stand in the README.
