# xpic_cru

`xpic_cru` is the cross-polar interference canceller and carrier recovery unit
of a split-mount microwave backhaul modem, hardened as one macro in IHP SG13G2
at 133 MHz. Each of the modem's two copies cancels the leakage of its sibling
polarization with LMS-adapted complex taps, recovers the carrier with a
decision-directed loop whose NCO table sits in an SRAM, removes the remaining
phase noise with a feedforward estimator over a centred window, and hands soft
symbols with a lock flag to the FEC decoder, one symbol per cycle at a fixed
latency of 160 cycles.

![Routed design](doc/xpic_cru_routed.png)

The picture is the routed design (`make final`): the alignment buffer in the
south-west corner, the symbol delay in the south-east, the phasor history in
the north-east and the NCO table on the north edge, with the TopMetal1 supply
straps running north to south.

## Status

The block is signed off. The whole sign-off (`signoff run
signoff/xpic_cru.toml`) gave SIGNOFF PASS on the layout rebuilt by
`make signoff` from commit `1270288`, and the project's own checks
(`make checks`) passed on the same layout; the record run is committed in
`runs/signoff.csv`. The RTL was frozen at `f0f522e`; one change followed, for
the fanout report (`1270288`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 symbol per cycle | 1.0000 | bench `workload` |
| Input to output latency | exactly 160 cycles | 160 at W 16, 64, 256 | bench `workload`, `make check-latency` |
| Phase loop latency | at most 13 cycles | 8 | `make check-latency` |
| Tap update latency | at most 15 cycles | 12 | `make check-latency` |
| Cells | about 33,000 (limit 66,000) | 41,687 with two taps | sign-off `size` |
| Core, 3:2 | 53% at the first synthesis | 1,559.04 x 1,039.50 um, die 1,579.20 x 1,062.18 um | `make floorplan` |
| Utilization, routed | | 62.6% | sign-off `placement` |
| Setup, slow corner | slack >= 0 | +0.790 ns (func), +1.507 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.043 ns (func and shift) | sign-off `slack` |
| Clock skew, insertion (clk) | | 0.097 ns, 1.26 ns at the slow corner | sign-off `clocks` |
| Port registers off their mean | 3% of the period or 0.5 ns | 0.041 ns | sign-off `clocks` |
| Stage balance in the loops | at least 45% of the period | least 55.3% (slicer, n+13) | `make check-stages` |
| Register fanout, latency-fixed paths | at most 20 loads | most 19 | `make check-fanout` |
| Static IR drop | 3% per rail | 0.10% (1.17 mV) | sign-off `ir` |
| Power at the workload | | 63.2 mW | sign-off `power` |
| Router markers, DRC, LVS | none | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Bench runs | all pass | 10 of 10, on RTL and netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.3% lines, 96.9% branches | sign-off `coverage` |
| Equivalence | proved | synthesized and final netlists proved | sign-off `equiv`, `rtl`; `make prove` |
| Scan | eight chains | 7 on clk, 1 of 81 on reg_clk; all shift | `make check-scan` |
| Four-state reset | no unknown control output | none | `make check-reset-x` |

## Open items

* Three mutants survive within the bars, and a fourth is equivalent:
  `u_canc.enable7` never reset (a clock-gate enable whose only effect is
  power), `u_est.count` never reset (cleared again at the first edge after
  reset by the history restart), one CORDIC direction bit in stage 3 that
  changes the output for about 44 in 200,000 random vectors and for no vector
  the bench produces, and `x < 0` against `x < 1` in the multiplier's rounding
  (equal at x = 0, where the result is zero either way).
* The fanout check counts loads through buffers and delay cells and takes an
  inverter as one load. Counted through inverters as well, about 250
  registers would exceed 20; that reading was not pursued.
* Hold slack at the fast corner is 43 ps, with no margin beyond that.
* Utilization is 62.6% routed, against the 53% at which the core was sized
  from the first synthesis, because of the register copies for fanout.
* The integration views (`make views`) hold the func constraints only; the
  shift constraints are not among them.
* The block LEF blocks TopMetal1 over the whole die, the supply straps
  included; how the chip's TopMetal2 grid joins them is not checked.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tb/` | self-checking top-level testbench and the check benches |
| `tests/cases/` | generated vectors of the ten bench runs (by `model/gen_cases.py`), and bad inputs of the checks |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS, and the timing reports |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the open items |
| `runs/` | table and records of the runs that decided something, and the sign-off record |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, the mutants and coverage through the sign-off command, the
reference model's self-test, synthesis to placement (`make layout`), the
floorplan and scan check, the equivalence proof of the placed netlist against
the RTL, and the early constraint check on the placed layout. It took 231 s on
this machine.

`make final` builds the routed database, DEF, GDS, LEF and netlist in
`build/final` in about two minutes, and `make views` the integration views in
`build/views`: Liberty and SPEF for each corner, the flat func constraints, the
pin order, and copies of the GDS, LEF and netlist. `make signoff` rebuilds the block from a
clean checkout to GDS, refreshes the feed points of the IR drop analysis, and
runs the whole sign-off (about 15 minutes) and the project's own checks
(`make checks`). The cases are regenerated with `python3 model/gen_cases.py`.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/xpic_cru.toml` is signed off. It also
needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3.11, and the tools
listed in `tools/README.rst`.
