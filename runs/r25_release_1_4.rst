r25 Release 1.4: the low-power build
====================================

Release 1.4 is the low-power build ``xpic_cru_lp`` of run r24, built and
signed off from a clean clone together with versions 1.0, 1.1, 1.2 and the
150 MHz grade. The repository was cloned at commit ``8153f53`` into a new
folder, with ``build`` a link to an empty folder under ``/var/cache``, and
``make signoff`` ran there with an empty ``HOME`` and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set. It built the
1.2 synthesis first, then the grade and the low-power build, each from
synthesis to its views, its sign-off and its checks in the background,
beside the chain of 1.0, 1.1 and 1.2 with their sign-offs and checks; then
it measured 1.2 over the build's window and compared every layout with its
recorded sums. It took 90 minutes; the low-power build's part took
39 minutes. Every step passed but the build's power goal, which stands on
the pending list::

    eco: the rebuilt 1.0 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    checks: PASS
    metal: the rebuilt 1.1 DEF and netlist match the release's
    SIGNOFF PASS xpic_cru-eco: 32 passed; not applicable: lock, levels
    checks: PASS
    SIGNOFF PASS xpic_cru-metal: 32 passed; not applicable: lock, levels
    masks: PASS 7 masks changed, all among Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
    checks: PASS
    SIGNOFF PASS xpic_cru_150: 31 passed; not applicable: lock, frozen, levels
    grade-checks: PASS
    SIGNOFF OPEN xpic_cru_lp (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels
    prove-lp: 4915 registers paired, 15973 points compared, 1078 macro pins, 2 s
    lp-checks: PASS
    figures: power_mw=62.799
    figures: power_mw=94.58
    check-sums: PASS
    check-sums-bad: PASS the changed netlist failed its sum
    make signoff exit 0 after 5390 s

The two power figures are the build over the whole run and 1.2 over the
build's window. The lock check is not applicable in a clone outside the project folder, and
passed in the project's checkout (run r24). The five final DEFs have these
SHA-256 sums, the first four equal to those of their releases:

.. list-table::
   :header-rows: 1

   * - Build
     - Final DEF (SHA-256)
   * - 1.0
     - ``fa3a29b9f7834fec73c91b0b5551475174bb9ac7466fbbbcf72a18beb72afa66``
   * - 1.1
     - ``07642ca81833bb54fae3c5b5a567f057e0433d358a76e8e9fa8141b59c0f4be6``
   * - 1.2
     - ``5dc0374aecb3a37700bcd5248f7e502632de38211f008f3da0105c764b6856bc``
   * - 150 MHz grade
     - ``a64b633ab5f642663d2bbbe52d9a73a33cd6b5891cdb33c2f43995c7428462cc``
   * - Low-power build
     - ``dc4e866ec113dc511c05a887b2861325be1118785809c45c9b795aea8810553d``

The low-power build's DEF equals that of run r24's working build.

The release bar
---------------

``signoff run signoff/xpic_cru_lp.toml --release -j 6 --out
build/signoff/lp_release_beside`` ran on the same build once the build's
part of ``make signoff`` had finished, beside the sign-offs of 1.1 and 1.2,
in 20 minutes. Its report records ``"release": true``, and every check
passed but ``goals``: the release bars allow nothing open, so the power goal
that the pending list holds fails there::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 87.528 (at most 87) [open: missed after three attempts ...]
    PASS  faults       10 of 10 items passed, 241 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL xpic_cru_lp (not signed off): 30 passed; failed: goals; not applicable: lock, frozen, levels

The same run in the project's checkout gave 31 passed, the lock among them,
and the same single failure. The release bars of 1.0 to 1.3 were not run
again; they stand from runs r15, r19, r21 and r23, and the same layouts were
rebuilt.

Revision 1.2 and the low-power build
------------------------------------

The figures come from the reports of the ``make signoff`` run above
(``build/signoff/xpic_cru-metal``, ``xpic_cru-metal-window``,
``xpic_cru_lp`` and ``xpic_cru_lp-run``) and from ``make metal-checks`` and
``make lp-checks``. Power over the window is ``power`` under the build's
locked settings; over the whole run it is ``power`` under 1.0's. Setup is
read at the slow corner and hold at the fast corner unless a corner is
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Low-power build
   * - Sign-off
     - PASS, 33 checks
     - OPEN, 30 checks passed, the power goal open; release bars fail on it alone
   * - Power over the window (mW)
     - 94.58
     - 87.53 (goal 87.0)
   * - Window: clock, sequential, combinational, macro (mW)
     - 10.94, 37.78, 20.45, 25.40
     - 7.52, 34.60, 20.02, 25.39
   * - Window: internal, switching, leakage (mW)
     - 72.13, 22.44, 0.010
     - 66.86, 20.66, 0.010
   * - Power over the whole run (mW)
     - 69.16
     - 62.80
   * - Whole run: clock, sequential, combinational, macro (mW)
     - 9.44, 28.30, 11.55, 19.87
     - 6.28, 25.35, 11.31, 19.86
   * - Whole run: internal, switching, leakage (mW)
     - 54.74, 14.41, 0.010
     - 49.69, 13.10, 0.010
   * - Setup func, slow / typ / fast (ns)
     - +0.823 / +2.455 / +2.739
     - +0.071 / +2.333 / +2.665
   * - Setup shift, slow / typ / fast (ns)
     - +1.307 / +3.730 / +5.036
     - +1.016 / +3.505 / +4.938
   * - Hold func, slow / typ / fast (ns)
     - +0.201 / +0.164 / +0.056
     - +0.281 / +0.167 / +0.086
   * - Hold shift, slow / typ / fast (ns)
     - +0.201 / +0.164 / +0.056
     - +0.280 / +0.167 / +0.086
   * - Hold at the memory input pins (fast)
     - +0.056
     - +0.098
   * - Cells at synthesis
     - 46,981
     - 47,019
   * - Cells placed, registers
     - 52,890; 4,915
     - 53,027; 4,915
   * - Cell area, utilization
     - 774,050 um2; 68.6%
     - 769,649 um2; 68.4%
   * - Spares
     - 594 placed by the 1.1 ECO; 5 used, 589 left
     - 594 placed before detailed placement; none used
   * - Clock gates
     - 17
     - 30
   * - Wire length
     - 2,080,672 um
     - 1,996,130 um
   * - Clock skew, insertion (clk, slow)
     - 0.1172 ns, 1.425 ns
     - 0.2717 ns, 1.460 ns
   * - Worst clock slew (typical)
     - 81.5 ps
     - 136.9 ps
   * - Port registers off their mean (clk, slow)
     - 
     - 0.172 ns
   * - IR drop
     - 0.068%
     - 0.103% (1.24 mV)
   * - Register fanout (latency-fixed paths)
     - most 19
     - most 19
   * - Latencies (phase loop, tap update, input to output)
     - 8, 12, 160
     - 8, 12, 160
   * - Stage balance
     - least 47.7% of 7.5 ns
     - least 55.0% of 7.5 ns
   * - Bench runs, gate-level items
     - 12 runs; 24 of 24
     - 12 runs; 24 of 24
   * - Planted faults caught
     - 10 of 10
     - 10 of 10
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.3%, 97.0%
     - 99.2%, 94.1%

Worst paths
-----------

The worst setup path of mode ``func`` is the clock gate of the symbol
memory's port A word: its enable compares the memory's output with the
register, so it starts at the memory's clock pin, takes the access time
and an XOR and OR tree, and ends at the gate, which the tree builds ahead of
the word's leaves (``u_est.u_sym.u_macro`` to ``u_est.u_sym_a_gate.u_cell``,
+0.071 ns); the history's and the alignment buffer's come next (+0.090 and
+0.130 ns). In 1.2 the worst was the NCO table's read register (+0.823 ns).
The worst of mode ``shift`` is the bound on ``rst_n`` into the reset pins in
test mode, one functional period plus the pin's 10 ns budget
(``rst_n`` to ``u_canc.past_q_c[1][1][11]``, +1.016 ns). The least hold is
+0.086 ns, at the fast corner in both modes.

Where the power went
--------------------

Over the window the build takes 7.05 mW (7.5%) less than 1.2. The clock
network gives 3.42 mW of it: its leaves are drive-1 buffers aimed at
0.24 ns of slew and the gates stop the leaves behind them. The registers and
copies give 3.18 mW, of which 1.24 mW is the clock pins of the 476
flip-flops now behind gates and the rest their data. Logic gives 0.19 mW
and repair buffers 0.24 mW, from placement without timing weights, density
0.7 and power recovery. The memories are unchanged. Over the whole run the
build takes 6.36 mW (9.2%) less.

.. image:: ../doc/xpic_cru_lp_routed.png

The picture is the routed build, with the memories where 1.0 has them and
the grade's read registers along their pin edges.

CI
--

``.ci/run`` (``make ci``) now also runs the low-power build's lock, design
and bench checks on the 1.2 vectors and its synthesis to placement with the
fanout check. It passed, 13 of 13, on a clean clone of ``d62a310`` with an
empty ``HOME`` in 521 s, and on one of ``1df5f32`` in 587 s (470 s for the
11 steps of release 1.3).
