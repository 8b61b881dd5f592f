# xpic_cru

`xpic_cru` is the cross-polar interference canceller and carrier recovery unit
of a split-mount microwave backhaul modem, hardened as one macro in IHP SG13G2
at 133 MHz. Each of the modem's two copies cancels the leakage of its sibling
polarization with LMS-adapted complex taps, recovers the carrier with a
decision-directed loop whose NCO table sits in an SRAM, removes the remaining
phase noise with a feedforward estimator over a centred window, and hands soft
symbols with a lock flag to the FEC decoder, one symbol per cycle at a fixed
latency of 160 cycles.

![Placed design](doc/xpic_cru_placed.png)

The picture is the placed design of commit `40fd4d5` (`make layout`): the
alignment buffer in the south-west corner, the symbol delay in the south-east,
the phasor history in the north-east and the NCO table on the north edge, with
the TopMetal1 supply straps running north to south.

## Status

The block is built at full size (two taps) and placed; it is not routed and
not signed off yet. Figures below come from commit `40fd4d5`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 symbol per cycle | 1.0000 | bench `workload` |
| Input to output latency | exactly 160 cycles | 160 | bench `workload` |
| Phase loop latency | at most 13 cycles | 8 (by design) | stage table; check script pending |
| Tap update latency | at most 15 cycles | 12 (by design) | stage table; check script pending |
| Cells | about 33,000 (limit 66,000) | 39,118 with two taps | `make synth` |
| Core, 3:2, 53% at synthesis | 53% | 1,559.04 x 1,039.50 um, 53.0% | `make floorplan` |
| Placed utilization | | 58.0% | `make layout` |
| Setup at the slow corner, placed, func | WNS >= -0.375 ns | +0.754 ns, TNS 0 | `make layout` |
| Hold at placement (before the tree) | | -0.623 ns | `make layout` |
| Bench runs | all pass | 10 of 10 | `signoff --only design,bench` |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.2% lines, 96.6% branches | `signoff --only coverage` |
| Equivalence, synthesized and placed netlists | proved | proved | `make prove prove-placed` |
| Constraints on the placed layout | pass | PARTIAL (lock, sdc, constrained, exceptions pass) | `signoff --early` |
| Routing, DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | not run yet | |

Open items are listed in `signoff/pending` once the full sign-off has run.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated vectors of the ten bench runs (by `model/gen_cases.py`) |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, power grid, scan, placement, reports |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench and the mutants through the sign-off command, the reference
model's self-test, synthesis to placement (`make layout`), the floorplan check,
the equivalence proof of the placed netlist against the RTL, and the early
constraint check on the placed layout. It takes about ten minutes on 15 cores.

`make synth`, `make layout` and `make prove` run the single steps; the cases
are regenerated with `python3 model/gen_cases.py`.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/xpic_cru.toml` is signed off. It also
needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform files in
`$FLOW_HOME`, OpenROAD, Verilator and Python 3.11, and the tools listed in
`tools/README.rst`.
