r34 Release 1.7: the long-reach derivative and all eight builds from a clean clone
===================================================================================

The release run cloned the repository at commit ``107dfa1`` into a fresh
folder, linked ``build`` to an empty folder under ``/var/cache``, and ran
``make signoff`` with an empty ``HOME``. It rebuilt all eight builds from
their committed files and finished with exit status 0 in 8,542 s. The log's
verdict lines::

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
    SIGNOFF PASS xpic_cru_a512: 31 passed; not applicable: lock, frozen, levels
    a512-checks: PASS
    figures: power_mw=67.065
    check-sums: PASS
    check-sums-bad: PASS the changed netlists failed their sums

The five ``figures`` lines are the power measurements that ``make
signoff`` runs beside the builds: the low-power build over the whole run,
1.2 over the window, the three-tap derivative over the window, and the
compact build and the long-reach derivative over the whole run. The
long-reach derivative's own sign-off gave 93.851 mW over the window. Every
figure of the derivative equals that of run r33, since the layout is the
same to the byte: ``check-sums`` held it to the sums committed in
``a512/release``, and the seven earlier builds to theirs. ``check-sums-bad``
saw a changed netlist of the grade, the low-power build, both derivatives
and the compact build fail.

The lock check does not apply in a clone outside the project's own folder.
In the project's checkout, with its ``build`` link pointed at the clean
clone's build folder, ``signoff run signoff/xpic_cru_a512.toml --release -j
8`` gave, with ``"release": true`` in its report::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        39 of 39 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_cru_a512: 32 passed; not applicable: frozen, levels

``make a512-handoff`` in the clean clone wrote 14 files named
``xpic_cru_a512``, each byte for byte the view that the abstract and
pin-order checks passed on. CI (``.ci/run``) on a clean clone of commit
``9364dd6`` with an empty ``HOME`` passed 20 of 20 steps in 850 s, with the
release run beside it on the same machine, and on one of ``a5de1b0`` in
715 s.

After the release run the stage report gained a table of the alignment
buffer's reads (port A +0.660 ns, port B +0.664 ns of setup at the slow
corner), which the derivative's settings name. The settings file is an
input of every layout stage, so the derivative was laid out again in the
project's checkout from that commit, to the same sums, and its hand-off was
written again there. The release run's own stage report carries the read of
port B as the worst path of its alignment section and no row of port A.

The project's proof that pairs each clone and merge of the copies stage with
its original came after the release run as well (``make prove-a512-copies``
and ``make prove-a512-copies-bad``, commit ``a5aab4f``). On the layout at
the release sums it proved the copies netlist equal to the derivative's
synthesis with 526 clones and 956 merged registers paired (5,468 registers,
17,585 points), and saw an absent clone, a clone that loads another bit and
a merged register with a bad partner fail. ``make a512-checks`` in the
project's checkout passed on the relaid layout at ``519487c``, and again at
``a5de1b0`` with the copies proof among its checks.
