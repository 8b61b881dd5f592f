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

Revision 1.1 adds a sticky lock-loss flag, `STATUS[4]`, as an ECO on the
signed-off 1.0 layout (see [Revision 1.1](#revision-11)). Revision 1.2 leaves
out of that flag the fall that a newly applied set causes, and is made on the
1.1 layout in metal only, from its spare cells (see
[Revision 1.2](#revision-12)). The speed grade `xpic_cru_150` is revision 1.2
laid out anew in the same outline with `clk` at 6.667 ns (150 MHz), and drops
into the chip in place of 1.0 to 1.2 with the equalizer's output scale halved
(see [Speed grade 150 MHz](#speed-grade-150-mhz)). The low-power build
`xpic_cru_lp` is revision 1.2 laid out anew for power at 133 MHz, with
clock gates added where registers would reload their own value, and drops
in the same way (see [Low-power build](#low-power-build)). The three-tap
derivative `xpic_cru_t3` is revision 1.2 with a third tap in an outline of
its own, a macro beside the two-tap one, closed in its locked outline and
released as version 1.5 (see [Three-tap derivative](#three-tap-derivative)
and [Release 1.5](#release-15)). The compact build `xpic_cru_compact` is
revision 1.2 in an outline 12% smaller, with its register copies made from
placed loads, a macro of its own released as version 1.6 (see
[Compact build](#compact-build) and [Release 1.6](#release-16)). The
long-reach derivative `xpic_cru_a512` is revision 1.2 with a 512-word
alignment buffer in 1.2's slot with the equalizer's output scale halved and
one more BIST address pin, for a cross stream up to 507 symbols early (see
[Long-reach derivative](#long-reach-derivative)).

## Status

Revision 1.2 is laid out anew from a source that mends the register port's
reset domains, a table read cut by a main reset, the slicer grid's headroom
and the set attach before BIST, with `bist_en` timed in mode `func`, and
every later build is laid out again from it. The figures come from `make
signoff SIGNOFF_FLAGS=--record` on the layouts of commit `e78a54e` (run
r36), with the window and whole-run figures from the measurement
configurations in `signoff/measure`. `make signoff` run again whole on the
same layouts at commit `3a55225` exited 0 with the same verdicts, every
build's checks and the release sums passing:

| Build | Sign-off | Setup, slow | Hold, fast | Power, whole run | Power, window |
| --- | --- | --- | --- | --- | --- |
| Revision 1.2 (`rev12`) | PASS, 31 checks, `rev12-checks` PASS | +0.895 ns | +0.103 ns | 68.36 mW | 93.93 mW |
| 150 MHz grade | PASS, 31 checks, `grade-checks` PASS | +0.408 ns | +0.097 ns | 77.27 mW | |
| Low-power build | OPEN on its power goal alone, 30 checks passed, `lp-checks` PASS | +0.088 ns | +0.086 ns | 62.38 mW | 87.27 mW (goal 87.0) |
| Three-tap derivative | PASS, 30 checks, `t3-checks` PASS | +0.614 ns | +0.100 ns | 79.15 mW | 110.65 mW |
| Compact build | PASS, 31 checks, `compact-checks` PASS | +0.786 ns | +0.109 ns | 66.15 mW | 91.15 mW |
| Long-reach derivative | PASS, 31 checks, `a512-checks` PASS | +0.704 ns | +0.093 ns | 66.63 mW | 93.42 mW |

The low-power build's power goal stands open (Open items). The latency
bench draws its symbols at the slicer grid's scale; on the r36 layouts the
checks of every build, run again with it (run r37), pass, and the RTL and
netlist latency runs of each build give 8 cycles for the phase loop, 12 for
the tap update from the cross and from the main input, and 160 from input
to output at windows 16, 64 and 256. The sections below give each build's figures
from the run that closed it, before this layout. The 1.0 and 1.1 layouts and
the 1.2 metal-only ECO are no longer rebuilt; `make signoff` at commit
`f6cd92c` rebuilds them to their release sums. The paragraphs below record
the earlier releases.


Version 1.0 is signed off, and so are revisions 1.1 and 1.2, the 150 MHz
grade, the three-tap derivative (version 1.5), the compact build
(version 1.6) and the long-reach derivative (version 1.7). The low-power build is
closed but for its power goal, which it misses by 0.53 mW. `make signoff
SIGNOFF_FLAGS=--record` at commit `3f642e1` gave SIGNOFF PASS (29 checks)
from `signoff run signoff/xpic_cru.toml`, and the project's own checks
(`make checks`) passed on the same layout (run record r13). The release run
of version 1.0, from a clean clone of commit `2720484`, gave SIGNOFF PASS (30
checks) from `make signoff`, `make checks` passing, and SIGNOFF PASS from
`signoff run signoff/xpic_cru.toml --release` on the same build (run record
r15). The figures below come from these runs, which agree to the last digit;
the mutant count is that of the clean clones, which have the test of run r12.
The release run of version 1.1, from a clean clone of commit `4e4f719`,
rebuilt 1.0 with every figure below unchanged, and signed off the ECO as
well (run record r19, and [Revision 1.1](#revision-11)). The release run
of version 1.2, from a clean clone of commit
`413fdcd`, rebuilt 1.0 and 1.1 with every recorded figure unchanged, gave
SIGNOFF PASS for all three configurations with the project's checks passing
on each layout, and passed the release bars of 1.2 (run record r21, and
[Release 1.2](#release-12)). The release run of version 1.3, the 150 MHz
grade, from a clean clone of commit `a88cc94`, rebuilt 1.0, 1.1 and 1.2 to
their recorded sums, gave SIGNOFF PASS for all four configurations with the
project's checks passing on each layout, and passed the release bars of the
grade (run record r23, and [Release 1.3](#release-13)). The release run of version 1.4, the low-power build, from a clean
clone of commit `8153f53`, rebuilt 1.0 to 1.3 to their recorded sums with
SIGNOFF PASS and their checks passing, and gave the low-power build SIGNOFF
OPEN with only its power goal open (87.53 mW against 87.0 mW) and its checks
passing; its release bars fail on that goal alone (run record r25, and
[Release 1.4](#release-14)). The three-tap derivative's first full pass, on the
layout of commit `6691d2d`, gave SIGNOFF PASS (30 checks) from `signoff run
signoff/xpic_cru_t3.toml` (run record r27). Its closed layout, with the
die-area goal in its locked limits, gave SIGNOFF PASS (30 checks, lock and
goals among them) at commit `00251ac` (run record r29), and the release run
of version 1.5 is run record r30 ([Release 1.5](#release-15)). The release
bars of 1.0, 1.1, 1.2 and the grade passed again on a clean build of those
layouts at their release sums (run record r30). The compact build, in its
locked outline of 1,479,636 um2 with its register copies made from placed
loads, gave SIGNOFF PASS (31 checks) on the layout of commit `a62339d`, with
the project's checks passing (run record r31, and [Compact
build](#compact-build)). The release run of version 1.6, from a clean clone
of commit `bd83822`, rebuilt the six earlier builds to their recorded sums
and the compact build to its new sums, gave SIGNOFF PASS for 1.0 to 1.3, the
derivative and the compact build with their checks passing and SIGNOFF OPEN
for the low-power build on its power goal alone, and passed the compact
build's release bars (run record r32, and [Release 1.6](#release-16)).
The long-reach derivative, in 1.0's outline with a 512-word alignment
buffer, gave SIGNOFF PASS (31 checks) on the layout of commit `ea0af21`,
with the project's checks passing (run record r33, and [Long-reach
derivative](#long-reach-derivative)). The release run of version 1.7, from a
clean clone of commit `107dfa1`, rebuilt the seven earlier builds to their
recorded sums and the derivative to its new sums, gave SIGNOFF PASS for 1.0
to 1.3, both derivatives and the compact build with their checks passing
and SIGNOFF OPEN for the low-power build on its power goal alone, and passed
the derivative's release bars (run record r34, and
[Release 1.7](#release-17)).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 symbol per cycle | 1.0000 | bench `workload` |
| Input to output latency | exactly 160 cycles | 160 at W 16, 64, 256 | bench `workload`, `make check-latency` |
| Phase loop latency | at most 13 cycles | 8 | `make check-latency` |
| Tap update latency | at most 15 cycles | 12 | `make check-latency` |
| Cells | about 33,000; the limits set 66,000, and the size check allows 1.5 times that (99,000) | 46,810 at synthesis with two taps | sign-off `size` |
| Die area | at most 1,677,400 um2 | 1,677,395 um2 (1,579.20 x 1,062.18 um) | sign-off `goals` |
| Core, 3:2 | 53% at the first synthesis | 1,559.04 x 1,039.50 um | `make floorplan` |
| Utilization, routed | | 68.1% | sign-off `placement` |
| Setup, slow corner | slack >= 0 | +0.821 ns (func), +1.455 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.055 ns (func and shift) | sign-off `slack` |
| Clock skew, insertion (clk) | | 0.114 ns, 1.42 ns at the slow corner | sign-off `clocks` |
| Port registers off their mean | 3% of the period or 0.5 ns | 0.060 ns | sign-off `clocks` |
| Stage balance in the loops | at least 45% of the period | least 47.7% (slicer and error, n+13), sign-off extraction | `make check-stages` |
| Register fanout, latency-fixed paths | at most 20 loads | most 19, counted through inverters | `make check-fanout` |
| Static IR drop | 3% per rail | 0.07% (0.82 mV) | sign-off `ir` |
| Power at the workload | | 69.1 mW (estimate, see below) | sign-off `power` |
| Router markers, DRC, LVS | none | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Bench runs | all pass | 11 of 11, on RTL and netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.3% lines, 96.9% branches | sign-off `coverage` |
| Equivalence | proved | synthesized, placed and final netlists | sign-off `equiv`, `rtl`; `make prove-placed` |
| Scan | eight chains | 7 of 690 or 691 on clk, 1 of 81 on reg_clk; all shift | `make check-scan` |
| Four-state reset | no unknown control output | none | `make check-reset-x` |

Power and IR drop rest on the memories' single-valued power data and their
abstracts, so they are estimates.

## Revision 1.1

Revision 1.1 adds the sticky flag `STATUS[4]` (`lock_lost`), which is set
when the lock falls and cleared by software, and reads 0x02 in `ID[15:8]`
(the interface description, Lock-loss flag). The chip holds the 1.0 abstract,
pins and timing views, so the change is an ECO on the routed 1.0 database.
The 1.0 RTL and scripts are unchanged, and `make final` still builds 1.0. The
RTL, model and bench changes are patches in `eco/`, which `make eco-src`
applies to a copy. `make eco` rebuilds 1.0, checks it against the sums of
the layout the ECO was made on, synthesizes the patched copy with the 1.0
script, replaces the fan-in cones of the four changed registers (25 gates
out, 30 in), adds the flag as a scan flip-flop at the end of chain 2 on a
clock leaf that had room, places 54 groups of spare cells, and routes the
touched nets again. `signoff/xpic_cru_eco.toml` signs it off with the same
limits, a frozen table and its own goals.

![ECO layout](doc/xpic_cru_eco.png)

The picture marks the spare groups in yellow and the patch and the flag in
red (`make eco`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Frozen | ports, pins, pin order, outline, placement, clock tree of 1.0 | unchanged, with the 25 removed gates, the flag and the spare flip-flops named | sign-off `frozen` |
| Cells moved | 0 | 0 | sign-off `goals` |
| Cells added | at most 800 | 625 (patch 31, spares 594) | sign-off `goals` |
| Cells removed, resized, nets rerouted | recorded | 25, 0, 446 | sign-off `goals` |
| Abstract and pin order | equal to 1.0 | equal | sign-off `rebuilt` |
| Setup, slow corner | slack >= 0 | +0.823 ns (func), +1.453 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.056 ns (func and shift) | sign-off `slack` |
| Clock skew (clk) | | 0.117 ns | sign-off `clocks` |
| Bench runs | all pass | 12 of 12, on RTL and netlists, on the ECO's vectors | sign-off `bench`, `gatesim` |
| Faults of the flag | each caught | 5 of 5 | sign-off `faults` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.3% lines, 97.0% branches | sign-off `coverage` |
| Equivalence | proved | ECO netlist against the patched synthesis and RTL | sign-off `equiv`, `rtl` |
| Latencies, stage balance, fanout | as 1.0 | 8, 12, 160; least 47.7%; most 19 | `make eco-checks` |
| Scan | eight chains | chain 2 grows to 691; all shift; 54 spare flip-flops off the chains | `make eco-checks` |

The figures come from `signoff run signoff/xpic_cru_eco.toml --record` and
`make eco-checks` at commit `0c0b24e` (run record r18), and the faults from
`--only faults` at commit `cc59a98`.

## Revision 1.2

Revision 1.2 masks the flag at a newly applied set: a fall of the lock at the
first valid slot that the lock detector processes with a new set leaves
`STATUS[4]` clear, so software can retune `lock_off` without clearing a flag
that no fade set, and `ID[15:8]` reads 0x03 (the interface description,
Lock-loss flag).

Revision 1.2 is laid out anew in the 1.0 outline, pins and straps, as the
build `rev12`, and every later build starts from its source. That source is
the 1.0 RTL with the patches of `eco/` and `eco/metal/` and then those of
`rev12/`, which `make rev12-src` applies to a copy:

* The `clk` side of the register handshake takes the register reset through
  a synchronizer of its own and not the main reset, and the register file
  performs no access from the fall of `rst_n` until edge j+4. An access
  performed before a main reset is acknowledged once and keeps its read data
  (the interface description, Where requests meet).
* The table read register has no reset and its load flags take the second,
  synchronous reset, as the memory's drivers do, so a `TABLE_DATA` read
  performed before a main reset returns the table word with its
  acknowledge.
* The slicer grid has spacing 2^(10-k), so the outer 1024-QAM points stand at
  +-992/1024 and a point at any carrier phase fits the 12-bit input with room
  for leakage. The phase error, phasor and LMS step are scaled so that kp, ki
  and mu keep their meaning, and the lock thresholds' reset values halve
  with the metric (the specification, Carrier loop).
* The armed set attaches with no BIST condition, so a framed slot at the
  canceller input at the edge before BIST starts takes it, and with the
  canceller off a set attaches during BIST (the specification, Settings and
  the frame marker).
* Mode `func` times `bist_en` with the BIST input budget instead of holding
  it at 0.

The vectors of these cases are in `tests/cases/rev12` (`make rev12-cases`),
and each build's sign-off plants nine faults, each of which undoes one part
of this change and must fail the bench. The window sum forms its net change
first and updates through one adder, which keeps its bits under the fanout
limit. The layout takes the grade's settings and `flow/rev12_settings.tcl`,
whose hook cuts the main reset's buffer chain back to 30 stages after the
clock tree (runs r35 and r36).

![Revision 1.2 layout](doc/xpic_cru_rev12_routed.png)

The figures below come from `make signoff SIGNOFF_FLAGS=--record` on the
layout of commit `e78a54e` (run r36).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 31 checks | `signoff run signoff/xpic_cru_rev12.toml` |
| Setup, slow corner | slack >= 0 | +0.895 ns | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.103 ns | sign-off `slack` |
| Cells at synthesis | | 47,202 | sign-off `size` |
| Power at the workload | | 68.36 mW | sign-off `power` |
| Bench runs | all pass | 12 of 12, on RTL and netlists | sign-off `bench`, `gatesim` |
| Faults of 1.1, 1.2 and this change | each caught | 19 of 19 | sign-off `faults` |
| Register fanout after placement | at most 20 | most 20 (`u_carrier.u_rotator.p_re[11]`) | `make check-fanout` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | pass | sign-off `mutants`, `coverage` |
| Project checks | pass | pass | `make rev12-checks` |

Revision 1.2 was first made on the routed 1.1 database in metal and vias
only, from five spare cells (`eco/metal/README.rst`, run r20), and released
from a clean clone of commit `413fdcd` (run r21). That layout, with 1.0 and
the 1.1 ECO below it, is no longer rebuilt: `make signoff` at commit
`f6cd92c` rebuilds all three to their release sums, and
`signoff/xpic_cru_metal.toml` signs off the metal-only ECO there.

## Speed grade 150 MHz

The grade `xpic_cru_150` has the function of revision 1.2 bit for bit,
`ID` included, at the same latencies in cycles, with `clk` at 6.667 ns. It
keeps the 1.0 outline, pins, pin order, TopMetal1 supply straps and
obstructions, so the chip can take it in place of 1.0 to 1.2, and lays out
everything inside anew: placement, clock tree, routing and every mask. Only
the antenna figures of its abstract are its own, so the chip must repeat its
antenna check with `grade/baseline/xpic_cru.lef`. `make grade-views` builds
it in `build/grade`, `make grade-checks` runs the project's checks on it,
and `signoff/xpic_cru_150.toml` signs it off against the locked limits of
the grade (`signoff/xpic_cru_150.limits.toml`).

The source is that of 1.2 with no patch of the grade's own, and its
synthesis runs at the 1.2 period, which gives the 1.2 netlist byte for
byte: synthesized at 6.667 ns, the back rotation's phasor copies read 27 to
30 loads, over the fanout limit of 20. The layout holds each memory read
register in front of its pin, places the 1.1 grid of 54 spare groups before
detailed placement, repairs hold at the memory clock pins against 0.1 ns of
uncertainty, and keeps timing repair off the port nets (the floorplan
document, Speed grade 150 MHz). The testbench is that of 1.2 on twelve runs
that the 1.2 model generates at 6,667 ps (`tests/cases/grade`); the
generator's default rebuilds every 1.x set byte for byte (`make
check-cases`). Run r22 records the eight layouts that led here.

![Grade layout](doc/xpic_cru_150_routed.png)

The picture is the routed grade (`make grade`), with the memories where 1.0
has them and their read registers in the rows along the pin edges.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, slow corner | slack >= 0 at 6.667 ns | +0.411 ns (func), +0.915 ns (shift) | sign-off `slack` |
| Setup, typical and fast corners | slack >= 0 | +1.609 / +1.893 ns (func), +3.088 / +4.284 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0; 0.1 ns aimed at the memory input pins | +0.105 ns (func and shift), memory input pins +0.113 ns or more | sign-off `slack` |
| Drop-in | abstract geometry without antenna lines and pin order equal to 1.0's | equal | sign-off `rebuilt` |
| Die area | at most 1,677,400 um2 | 1,677,395 um2 | sign-off `goals` |
| Function | the 1.2 bench at 6.667 ns; source proved equal to 1.2's | 12 of 12 runs, on RTL and netlists; sources and netlists equal, 4,932 registers paired | sign-off `bench`, `gatesim`; `make prove-grade` |
| Spares | the 1.1 grid, before detailed placement, off chains and trees | 54 groups (594 cells), none on a chain or tree | `make grade-checks` |
| Scan | eight chains | 7 of 690 or 691 on clk, 1 of 81 on reg_clk; all shift | `make grade-checks` |
| Latencies | 8, 12, 160 | 8, 12, 160 | `make grade-checks` |
| Stage balance | at least 45% of 6.667 ns | least 61.7% (slicer and error, n+13) | `make grade-checks` |
| Register fanout | at most 20 after placement | most 20 (`u_est.slot[0]`) | `make grade-checks` |
| Cells, utilization | | 54,023 placed, 784,115 um2, 69.3% | sign-off `placement` |
| Clock skew, insertion, slew (clk, slow) | | 0.085 ns, 1.269 ns, 61.0 ps | sign-off `clocks` |
| Power at the workload | | 78.4 mW at 150 MHz, 69.7 mW at 133 MHz (1.2: 69.2 mW) | sign-off `power` |
| Static IR drop | 3% per rail | 0.08% (0.98 mV) | sign-off `ir` |
| Router markers, DRC, LVS | none | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.3% lines, 97.0% branches | sign-off `coverage` |
| Planted faults of 1.1 and 1.2 | each caught | 10 of 10 | sign-off `faults` |

The figures come from `signoff run signoff/xpic_cru_150.toml --record`
(SIGNOFF PASS, 31 checks) and `make grade-checks` on the layout of commit
`d12f2c3` (run record r22), and the release run from a clean clone of
`a88cc94` gave the same figures and the same final DEF (run record r23). The
power at 133 MHz is the 1.2 workload at 7.5 ns on the grade's layout
(`signoff run signoff/xpic_cru_metal.toml --only power`, run record r23). The worst path of mode func is the coefficient
update of the canceller's first tap, from the LMS step register
`u_step.p_im[14]` to `coef_im_c[3][8]`, whose last gate drives the four
coefficient copies; that of mode shift is the bound on `rst_n` into the
reset pins in test mode, one functional period plus the pin's 10 ns budget.

## Low-power build

The low-power build `xpic_cru_lp` has the function of revision 1.2 bit for
bit, `ID` included, at the same latencies, with `clk` at 7.5 ns, and drops
into the chip in place of 1.0 to 1.2 as the grade does, with its own
abstract (`lowpower/baseline/xpic_cru.lef`). Its power is measured over the
`workload` run's throughput window, 86,700 to 117,420 ns (edges 11,560 to
15,656), in mode `func` at the typical corner, where the pipeline is full
and every unit active; the whole run averages the reset, the table load and
idle slots in. Its goal is 92% of revision 1.2's figure over the same
window, 87.0 mW. `make lp-views` builds it in `build/lp`, `make lp-checks`
runs the project's checks on it, and `signoff/xpic_cru_lp.toml` signs it off
against its locked limits (`signoff/xpic_cru_lp.limits.toml`).

The source is 1.2's with two power patches (`lowpower/`): nine clock gates
ahead of register groups whose enable stays low at full traffic, each opened
by the group's own load condition, and four ahead of words that only BIST
reads or writes, opened when the word's input changes. Every register keeps
1.2's next-state function and name, and `make prove-lp` proves the build's
synthesis equal to 1.2's with registers paired by name and the gates read
as enables. The layout keeps the grade's floorplan, memory places, spare
groups, read registers at the pins and hold repair at the memories, places
without timing weights at a density of 0.7, builds the clock tree's leaves
from drive-1 buffers, and recovers power after the repairs down to a setup
floor (the floorplan document, Low-power build). Run r24 records the 1.2
measurement and the 30 layouts that led here.

![Low-power layout](doc/xpic_cru_lp_routed.png)

The picture is the routed build (`make lp`), with the grade's floorplan.

| Target | Specification | 1.2 | Build | Run |
| --- | --- | --- | --- | --- |
| Power over the window | at most 87.0 mW (92% of 1.2's) | 94.58 mW | 87.53 mW, missed by 0.53 mW (pending) | sign-off `power`, `goals` |
| Registers, clock network, logic, memories | | 37.78, 10.94, 18.47, 25.40 mW | 34.60, 7.52, 18.28, 25.39 mW | `scripts/power_breakdown.py` |
| Internal, switching, leakage | | 72.13, 22.44, 0.010 mW | 66.86, 20.66, 0.010 mW | sign-off `power` |
| Power over the whole run | | 69.16 mW | 62.80 mW | `signoff/measure/lp_run.toml` |
| Setup, slow corner | slack >= 0 at 7.5 ns | +0.823 ns (func), +1.307 ns (shift) | +0.071 ns (func), +1.016 ns (shift) | sign-off `slack` |
| Setup, typical and fast | slack >= 0 | +2.455 / +2.739 ns (func) | +2.333 / +2.665 ns (func), +3.505 / +4.938 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0; 0.1 ns aimed at the memory input pins | +0.056 ns | +0.086 ns (func and shift), memory input pins +0.098 ns or more | sign-off `slack` |
| Clock skew, insertion, slew (clk) | slew at most 150 ps at typical | 0.117 ns, 1.42 ns, 81.5 ps | 0.272 ns, 1.46 ns, 136.9 ps | sign-off `clocks` |
| Port registers off their mean | 3% of the period | | 0.172 ns | sign-off `clocks` |
| Drop-in | abstract geometry without antenna lines and pin order equal to 1.0's | equal | equal | sign-off `rebuilt` |
| Function | the 1.2 bench at 7.5 ns; source proved equal to 1.2's | 12 of 12 | 12 of 12 runs on RTL and netlists; 4,915 registers paired, 13 gates read as enables | sign-off `bench`, `gatesim`; `make prove-lp` |
| Spares, scan | 54 groups off chains and trees; eight chains | | 54 groups, 8 chains of 690, 691 and 81 | `make lp-checks` |
| Latencies, stage balance | 8, 12, 160; at least 45% | 8, 12, 160; 47.7% | 8, 12, 160; least 55.0% | `make lp-checks` |
| Register fanout | at most 20 after placement | most 19 | most 19 (`u_carrier.qam_active[2]`) | `make lp-checks` |
| Cells, cell area, utilization | | 52,890, 774,050 um2, 68.6% | 53,027, 769,649 um2, 68.4% | sign-off `placement` |
| Static IR drop | 3% per rail | 0.07% | 0.10% (1.24 mV) | sign-off `ir` |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.3%, 97.0% | 99.2%, 94.1% | sign-off `coverage` |
| Planted faults of 1.1 and 1.2 | each caught | 10 of 10 | 10 of 10 | sign-off `faults` |

The build's figures come from `signoff run signoff/xpic_cru_lp.toml
--record` (SIGNOFF OPEN: 30 checks passed and the power goal open) and
`make lp-checks` on the layout of commit `5eb21a7` (run record r24); 1.2's
from run r23 and, over the window, from `signoff run
signoff/measure/metal_window.toml --only power` (run r24). The power goal is
missed after three kinds of attempt, sizing and the clock tree, clock gates
in the RTL and placement, and stands on the pending list (`tb/pending`) with
its figure: the memories take 25.39 mW for one access per port per slot,
the registers 34.60 mW, most of them loading at every edge of full traffic,
and the logic 18.28 mW of data switching. The worst setup path of mode func
is the clock gate of the symbol memory's port A word, whose enable compares
the memory's output with its register (+0.071 ns, `u_est.u_sym.u_macro` to
`u_est.u_sym_a_gate`); that of mode shift is the bound on `rst_n` into the
reset pins in test mode (+1.016 ns).

## Three-tap derivative

The derivative `xpic_cru_t3` is revision 1.2 with three cross-polar taps
(`TAPS` = 3) in an outline of its own, for a chip that needs the third tap
and can carry both macros. `ID` reads 0x58430303, `TAP2` presets and reads
back the third tap, and the latencies stay 8, 12 and 160 cycles. Its source
is the 1.2 source with one more patch (`t3/rtl.patch`): the top's name, the
tap count, a suffix `_t3` on every module so that no module name clashes
with the two-tap macro's, and the register copies whose loads grow with the
tap count sized by `TAPS` (`t3/README.rst`). `make t3-src` writes it to
`build/t3/src`, `make t3` lays it out in `build/t3`, `make t3-handoff`
writes its views under the name `xpic_cru_t3`, `make t3-checks` runs the
project's checks on it, and `make t3-signoff` signs it off against its
locked limits (`signoff/xpic_cru_t3.limits.toml`). The outline comes from
its own first synthesis by 1.0's rule, with the memories at 1.0's places and
each tap's update held in a band of the west third for global placement
(the floorplan document, Three-tap derivative), and its repairs aim at
0.75 ns of data slew. Run r26 records its function, run r27 its first
synthesis, outline and first full pass, run r28 the earlier arrangements of
the taps rebuilt from their settings (`T3_ARRANGEMENT`), run r29 its closure
and run r30 its release.

![Three-tap derivative layout](doc/xpic_cru_t3_routed.png)

The picture is the routed derivative of release 1.5 (`make t3`),
1,808.16 x 1,213.38 um.

**RTL freeze.** The derivative's RTL is frozen at `t3/rtl.patch` of commit
`5b5451b`, which the first full pass (run r27) and the closure (run r29)
left unchanged, since no path called for a change. A later change needs a
reason from a report, a review or a failing test. The die area of this
outline, 2,193,985 um2, is held by the die-area goal of the derivative's
locked limits, at most 2,194,000 um2. The source copy names each RTL file
after its module (`cru_tap_t3.sv`), with the text of the patch unchanged.

| Target | Specification | 1.2 | Derivative | Run |
| --- | --- | --- | --- | --- |
| Function | 1.2 at three taps; twelve runs and a leakage spread over three symbols | 12 of 12 | 12 of 12 runs on RTL and netlists; the three-symbol case in `bubbles`, where three taps leave -43.6 dB and two -24.6 dB | sign-off `bench`, `gatesim`; `make t3-leakage` |
| Proof | synthesis equal to 1.2's source at three taps, copies paired | | 5,799 registers and 47 copies paired, 18,574 points; at two taps equal to 1.2 | `make prove-t3`, `make prove-t3-taps2` |
| Cells at synthesis | at most 114,000 (twice the plan's 57,000) | 46,985 | 59,061, 3.6% over the plan (sign-off `size`: 58,573 without buffers and ties) | `make t3-synth`; run r27 |
| Outline | die area at most 2,194,000 um2 (53% at the first synthesis, 3:2) | 1,579.20 x 1,062.18 um | core 1,788.00 x 1,190.70 um, die 1,808.16 x 1,213.38 um = 2,193,985 um2 | sign-off `goals` |
| Placed setup, slow corner | within 5% of 7.5 ns before routing | | +0.333 ns | `make t3-layout` |
| Setup, slow corner | slack >= 0 | +0.823 ns (func), +1.307 ns (shift) | +0.817 ns (func), +1.668 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0; memory inputs +0.1 ns, ports no less than at r27 (+0.087 ns) | +0.056 ns | +0.088 ns (func and shift); memory inputs +0.109 ns or more | sign-off `slack` |
| Worst data slew, slow corner | | | 0.845 ns in both modes (r27: 1.617 ns) | `make t3-slew-report` |
| Clock skew, insertion, slew (clk) | slew at most 150 ps at typical | 0.117 ns, 1.42 ns, 81.5 ps | 0.133 ns, 1.41 ns, 62.1 ps | sign-off `clocks` |
| Power, whole run | | 69.16 mW | 79.80 mW | sign-off `power` |
| Power, throughput window | | 94.58 mW | 111.24 mW, the canceller 40.13 mW of it | `signoff/measure/t3_window.toml` |
| Cells, cell area, utilization, placed | | | 65,871, 936,225 um2, 59.9% | `make t3-layout` |
| Cells, cell area, utilization, routed | | 52,890, 774,050 um2, 68.6% | 67,697, 961,514 um2, 61.1% | sign-off `placement` |
| Latencies, stage balance | 8, 12, 160; at least 45% of 7.5 ns | 8, 12, 160; 47.7% | 8, 12, 160; least 48.1% | `make t3-checks` |
| Register fanout | at most 20 after placement, the third tap's included | most 19 | most 20 (`u_canc.token[14]`) | `make t3-checks` |
| Scan | eight chains | | 6 of 814 and 1 of 815 on clk, 1 of 81 on reg_clk | `make t3-checks` |
| Names | none shared with the two-tap macro outside the kit | | 0 clashes | `make check-t3-names` |
| Pin order | 1.2's sides, order and pitch | | equal | `make check-t3-pins` |
| Static IR drop | 3% per rail | 0.07% | 0.068% (0.82 mV) | sign-off `ir` |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Mutants, coverage | 85% and 70%; 90% | 28 of 30, 19 of 20; 99.3%, 97.0% | 28 of 30, 19 of 20; 99.3%, 97.0% | sign-off `mutants`, `coverage` |
| Planted faults of 1.1 and 1.2 | each caught | 10 of 10 | 10 of 10 | sign-off `faults` |

The derivative's figures come from `make t3-signoff SIGNOFF_FLAGS=--record`
on the layout built at commit `00251ac` (SIGNOFF PASS, 30 checks; the rows
of `xpic_cru_t3` in `runs/signoff.csv`, commit `6f4b113`), the window run,
`make t3-slew-report` and `make t3-checks` on the same layout (run r29), and
the release run from a clean clone rebuilt that layout to the same sums
(run r30); 1.2's come from runs r23 and r24. The worst path of mode func
runs from the canceller's delay line copy into tap 1's complex product, and
that of mode shift is the write of a tap's coefficient from the register
interface, under its 7.5 ns bound (run r29).

## Compact build

The compact build `xpic_cru_compact` is revision 1.2's function bit for bit
in an outline 12% smaller, for a chip whose floorplan is short of room. It
is a macro of its own: its macro, top module and GDS top cell are
`xpic_cru_compact`, every other module keeps 1.2's name, so a chip carries
either this macro or the two-tap one, not both, and `ID` reads 0x58430302 as
in 1.2. Its source is the 1.2 source with the top renamed
(`compact/rtl.patch`, the benches' instances in `compact/bench.patch`).
`make compact-src` writes it to `build/compact/src`, `make compact-synth`
synthesizes it with the units kept under 1.2's names (the netlist is 1.2's
with the top renamed), `make compact` lays it out in `build/compact`, `make
compact-handoff` writes its views under its name, `make compact-checks` runs
the project's checks on it, and `make compact-signoff` signs it off against
its locked limits (`signoff/xpic_cru_compact.limits.toml`, with the die-area
goal of at most 1,480,000 um2 and the power figure over the workload run's
throughput window). Its own constraints (`constraints/compact_func.sdc`,
`compact_shift.sdc`) add a 1.0 ns data transition limit that the earlier
builds never read.

The outline is the 3:2 die with 1.0's margins whose core holds 1.2's routed
cells and the memories at 78%: core 1,462.56 x 975.24 um, die 1,482.72 x
997.92 um = 1,479,636 um2. The memories keep 1.0's corners, the 56.9 um gap
between the south memories is closed, the table stands 20 um from the
history, and the north pins stand 1.44 um apart (the floorplan document,
Compact build). The register copies are made in the layout, from placed
loads: a stage after global placement (`flow/register_copies.tcl`) merges
every RTL copy of a group of equal latency-fixed registers into its first
register and makes the clones that the loads need from it, named after it,
with each load on the nearest register and at most 20 a register. On this
build it merged 956 registers and made 525 clones, 431 registers and
29,400 um2 fewer than 1.2's copies, with the copies' output wire down from
140,918 to 79,252 um. Run r31 records the outline, the copies, the
congestion under the supply straps, the trials and the closure.

![Compact build layout](doc/xpic_cru_compact_routed.png)

The picture is the routed compact build (`make compact`), 1,482.72 x
997.92 um: the alignment buffer and the symbol delay on the south edge, the
NCO table and the phasor history on the north edge, and the closed gap
between the south memories where `clk` enters.

| Target | Specification | 1.2 | Compact build | Run |
| --- | --- | --- | --- | --- |
| Function | 1.2's bit for bit | 12 of 12 | 12 of 12 runs on RTL and netlists; 10 of 10 planted faults | sign-off `bench`, `gatesim`, `faults` |
| Proof | the layout's netlists equal to 1.2's synthesis, each clone and merge paired | | 525 clones and 956 merges paired; sign-off `equiv` and `rtl` pass | `make prove-compact`; sign-off `equiv`, `rtl` |
| Outline | die area at most 1,480,000 um2, 3:2 | 1,579.20 x 1,062.18 um | 1,482.72 x 997.92 um = 1,479,636 um2 | sign-off `goals` |
| Utilization | recorded against 1.2's 68.6% routed | 68.6% | 68.8% at synthesis, 75.1% placed, 76.5% routed | flow reports, run r31 |
| Placed setup, slow corner | within about 5% of 7.5 ns | | +0.389 ns (ideal clocks) | `make compact-layout` |
| Global route | no overflow | 0 | 0, tightest area 99% | `make compact` |
| Setup, slow corner | slack >= 0 | +0.823 ns (func), +1.307 ns (shift) | +0.687 ns (func), +0.792 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0; memory inputs +0.1 ns | +0.056 ns | +0.099 ns (func and shift); memory inputs +0.1187 ns or more | sign-off `slack` |
| Data slew | 1.0 ns in the build's constraints, repairs at 0.75 ns | | worst 0.92 ns | sign-off `electrical` |
| Latencies, stage balance | 8, 12, 160; at least 45% of 7.5 ns | 8, 12, 160; 47.7% | 8, 12, 160; least 53.7% | `make compact-checks` |
| Register fanout | at most 20 after placement | most 19 | most 20 | `make compact-checks` |
| Scan | eight chains, clones on them | | 7 of 629 on clk, 1 of 81 on reg_clk | `make compact-checks` |
| Pin order | 1.2's sides and order | | equal; north at its own 1.44 um | `make check-compact-pins` |
| Power, whole run and window | recorded against 1.2 | 69.16, 94.58 mW | 65.62, 90.37 mW | `signoff/measure/compact_run.toml`, sign-off `power` |
| Static IR drop | 3% per rail | 0.07% | 0.106% | sign-off `ir` |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Mutants, coverage | 85% and 70%; 90% | 28 of 30, 19 of 20; 99.3%, 97.0% | 28 of 30, 19 of 20; 99.3%, 97.0% | sign-off `mutants`, `coverage` |

The figures come from `make compact-signoff SIGNOFF_FLAGS=--record` on the
layout built at commit `a62339d` (SIGNOFF PASS, 31 checks; the rows of
`xpic_cru_compact` in `runs/signoff.csv`, commit `54f0551`), `make
compact-checks`, `make compact-copies-report` and the whole-run measurement
on the same layout (run r31); 1.2's come from runs r21 and r24. The release
run of version 1.6 rebuilt this layout to the same sums and gave the same
figures (run r32).

## Long-reach derivative

The long-reach derivative `xpic_cru_a512` is revision 1.2's function with a
512-word alignment buffer, `RM_IHPSG13_2P_512x32_c2_bm_bist`, for a chip
whose cross stream can arrive up to 507 symbols ahead of the main one
(3 slots late to 507 symbols early, against 251 for 1.2). It drops into
1.2's slot: 1.0's outline, rows, margins and TopMetal1 straps, every pin of
1.2 at its side, place and layer, and one more pin, `bist_addr[8]`, on the
next Metal2 track east of `bist_dout[0]`. `OFFSET` has nine bits, `ID`
reads 0x58430302 as in 1.2, and software finds the depth from `OFFSET`'s
width (0x1FF written reads back 0x1FF). Every module carries the suffix
`_a512`, the top included, and the cells that the stream writer generates
carry the build's name, so a chip can carry it beside a two-tap macro. Its
source is the 1.2 source with `a512/rtl.patch`, which changes the alignment
buffer, the register file, the BIST collar, the two-port memory wrapper and
the top and only renames the other modules; its model, case set
(`tests/cases/a512`) and benches take `a512/model.patch` and
`a512/bench.patch`. `make a512-src`, `make a512-synth`, `make a512`, `make
a512-handoff`, `make a512-checks` and `make a512-signoff` build, lay out,
hand off, check and sign it off against its locked limits
(`signoff/xpic_cru_a512.limits.toml`, with the die-area goal of 1.0's
outline and the power figure over the workload run's throughput window).

The new memory's read is what this build had to close: its clock-to-output
time at the slow corner is 6.62 ns at 0.19 ns of clock slew and 5 fF, 6.95
ns with the constraints' 5% derate, which leaves 0.01 to 0.06 ns with the
clocks balanced. The buffer's four clock pins (`A_CLK`, `B_CLK`,
`A_BIST_CLK`, `B_BIST_CLK`) take a leaf of their own, tapped early from the
clock tree (`flow/early_memory_clock.tcl`), 0.750 ns ahead of the read
registers' mean at the slow corner and 0.568 ns after the derate from the
earliest one, and within 0.2 ps of one another at every corner, which
`make check-a512-memory-clocks` holds to 10 ps and 0.4 ns. The read
registers and the registers on the buffer's address and data pins stand at
its pins. Without the early leaf the read missed by 0.005 ns in global
route. The flow's hold repair reads both corners at once, where laypnr's fast
view takes slow delays for some cells, so this build repairs hold once more
with the fast libraries alone before detailed routing (the floorplan
document, Long-reach derivative). The register copies are made from placed
loads by the compact build's stage in its clones mode.

![Long-reach derivative layout](doc/xpic_cru_a512_routed.png)

The picture is the routed derivative (`make a512`), in 1.0's outline: the
512-word alignment buffer in the south-west corner, taller than 1.2's by 83
um, the symbol delay in the south-east, the phasor history in the north-east
and the NCO table on the north edge.

| Target | Specification | 1.2 | Long-reach derivative | Run |
| --- | --- | --- | --- | --- |
| Function | 1.2's with a 512-word buffer | 12 of 12 | 12 of 12 runs of its own case set on RTL and netlists; 18 of 18 planted faults (8 of the depth, 10 of 1.1 and 1.2) | sign-off `bench`, `gatesim`, `faults` |
| Unchanged units | each proved equal to 1.2's | | `u_regif`, `u_canc`, `u_carrier`, `u_est` equal, registers paired by name; a changed gate fails | `make prove-a512`, `prove-a512-bad` |
| Register copies | made from placed loads; sign-off `equiv` and `rtl`; each clone and merge paired | 1,533 registers, 97,620 um2, 139,780 um of wire (without the copies stage) | 1,069 registers, 67,987 um2, 79,740 um; 526 clones and 956 merges paired with their originals, bad pairings fail; `equiv` and `rtl` pass | `make a512-copies-report`, `prove-a512-copies`, `prove-a512-copies-bad`; sign-off `equiv`, `rtl` |
| Outline | 1.0's die, at most 1,677,400 um2 | 1,579.20 x 1,062.18 um | 1,579.20 x 1,062.18 um = 1,677,395 um2 | sign-off `goals` |
| Pins | 1.2's at their places, `bist_addr[8]` added | | 253 of 253 at their places, one added | `make check-a512-pin-places`, `check-a512-pins` |
| Utilization | recorded against 1.2's 68.6% routed | 60.4% at synthesis, 68.6% routed | 63.9% at synthesis, 69.4% placed, 71.0% routed | flow reports, run r33 |
| Placed setup, slow corner | within about 5% of 7.5 ns | | +0.047 ns with ideal clocks, the read at balanced clocks | `make a512-layout` |
| Global route | no overflow | 0 | 0, tightest area 99% | `make a512` |
| Setup, slow corner | slack >= 0 | +0.823 ns (func), +1.307 ns (shift) | +0.676 ns (func), +0.908 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0; memory inputs +0.1 ns | +0.056 ns | +0.111 ns (func and shift), so memory inputs +0.111 ns or more | sign-off `slack` |
| Buffer read, slow corner | slack >= 0 | | +0.660 ns (port A), +0.664 ns (port B) | `make check-a512-memory-clocks` |
| Buffer clock offset | at least 0.4 ns at the slow corner, four pins within 10 ps | | 0.750 ns mean, 0.568 ns after the derate; spread 0.2 ps or less | `make check-a512-memory-clocks` |
| Latencies, stage balance | 8, 12, 160; at least 45% of 7.5 ns | 8, 12, 160; 47.7% | 8, 12, 160; least 49.6% | `make a512-checks` |
| Register fanout | at most 20 after placement | most 19 | most 20 | `make a512-checks` |
| Scan | eight chains, clones on them | | 7 of 630 or 631 on clk, 1 of 81 on reg_clk | `make a512-checks` |
| Power, whole run and window | recorded against 1.2 | 69.16, 94.58 mW | 67.07, 93.85 mW | `signoff/measure/a512_run.toml`, sign-off `power` |
| Static IR drop | 3% per rail | 0.07% | 0.12% | sign-off `ir` |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | sign-off `routing`, `drc`, `lvs` |
| Mutants, coverage | 85% and 70%; 90% | 28 of 30, 19 of 20; 99.3%, 97.0% | 28 of 30, 19 of 20; 99.5%, 97.5% | sign-off `mutants`, `coverage` |

The figures come from `signoff run signoff/xpic_cru_a512.toml --record` on
the layout built at commit `ea0af21` (SIGNOFF PASS, 31 checks; the rows of
`xpic_cru_a512` in `runs/signoff.csv`, commit `107dfa1`), `make
a512-checks`, `make a512-copies-report` and the whole-run measurement on
the same layout (run r33); 1.2's come from runs r21 and r24. The release
run of version 1.7 rebuilt this layout to the same sums and gave the same
figures (run r34).

## Open items

* No vector covers a register reset together with a main reset or BIST on
  the handshake. The bench changes `rst_n` only at falling `clk` edges, so
  the table reads cut by a main reset fall 3.75, 11.25 or 18.75 ns after
  the access edge, and none falls near a clock edge.
* Of the table read mend, moving only the load flags back to the main reset
  passes the bench, because the read register's clock gate is open while
  `rst_n` is low and the word still arrives. The planted fault undoes both
  parts.
* An assertion of `rst_n` within the setup window of an access edge can
  leave the register file's access and the table access registers on
  different sides of it; the reset is asynchronous, so this is not timed.
* The release sums in `*/release` hold the layouts of run r36; they are not
  the sums of a release run from a clean clone.
* `rev12-checks` and `grade-checks` both run `check-cases`, and both write
  into the same folder, `build/cases_check`. Run side by side, as `make
  signoff` runs them, one can delete the other's generated cases, and its
  comparison then fails on files that were not generated; this happened once
  in run r37, and `rev12-checks` run again alone passed.

* Three mutants survive within the bars. `x < 0` against `x < 1` in the
  multiplier's rounding is equivalent while the shift copies are equal (run
  r07 checks every sum and shift). `u_canc.enable7` and `u_est.count` never
  reset are cleared at the first clock edge inside the reset and show at no
  port; the four-state reset bench (`make check-reset-x`) catches both, and
  CI runs it with its bad copies (`make check-reset-x-bad`) on revision 1.2,
  though the sign-off's mutant check still lists them.
* The table read-zero flag of the carrier can be held at zero with no effect
  at the ports, because the register file also zeroes table reads during BIST
  (run r12). The logic is redundant, not wrong.
* Hold slack at the fast corner is 55 ps, with no margin beyond that.
* Utilization is 68.1% routed, against the 53% at which the core was sized
  from the first synthesis, because of the register copies for fanout. The
  outline is frozen by the die-area goal.
* Every register copy is written in the RTL; none was made from placed
  timing. The count at synthesis and after placement agreed.
* The Liberty views are written with the func constraints only, and leave out
  the exceptions given with `-to` (the reset bounds). Scan capture with
  `test_mode` high and `scan_en` low is not a timed mode, and no test patterns
  were generated.
* The abstract opens TopMetal1 over the supply straps, but no chip route or
  DRC shows the chip's TopMetal2 vias landing on them.
* The stage report of the views counts the loop latencies over its own stage
  list; only `make check-latency` measures them in simulation. The BIST read
  paths are not in the stage report.
* The testbenches repeat the design's port list in four files.
* The read registers of alignment port B and of the NCO table stand a median
  232 um and 186 um from their memories' pins, behind repair buffers, and
  bound setup (+0.821 ns in 1.0, +0.823 ns in 1.1). Pinning them beside the
  pins alone moved the long wire into the next stage (run r17); the fix for
  the next layout is in the floorplan document, Read registers. Placement
  is frozen for revisions 1.1 and 1.2; the 150 MHz grade holds its read
  registers at the pins (run r22).
* In revision 1.1 the flag's clock leaf stands 506 um from its cone, the
  nearest leaf with room whose sinks are all flip-flops. The flag sits
  halfway, so its clock wire runs 253 um and the worst clock slew rose from
  58 to 82 ps (run r18).
* The drawn mutants miss the lines that revisions 1.1 and 1.2 add; ten
  planted faults of the flag and the mark stand for them in 1.2.
* In revision 1.2 the mark's data wires run long: the threshold load and the
  lock-stage valid reach its spare group over 551 and 567 um, and the mark's
  own net is 1,045 um, since every chain end lies by the scan outputs on the
  north edge. The bounded crossing from the register interface to read bit 8
  passes the new MUX2 and lost 0.67 ns (+1.307 ns, the worst path of mode
  shift; run r20).
* The patch script takes every tap from a net below the fanout limit and
  stops if none has room. The plan's remedies for that case, moving a load
  behind a spare inverter pair or tapping the driver of the buffer tree, are
  not written; revision 1.2 did not need them.
* The mark's clear at a main reset is not visible at the pins, because the
  valid slot that relocks the detector also clears it; the bench only shows
  that the flag still works after such a reset.
* The 1.0 and 1.1 models end a set's travel at edge n+160, where the RTL and
  the interface description end it at n+161; none of their runs reaches the
  difference. The 1.2 model and the specification follow the RTL.

* The testbench, which the grade may not change, toggles `clk` every
  `period_ns / 2`, and both simulators round 3.3335 ns up to 3.334 ns, so at
  `+period_ns=6.667` the bench runs `clk` at 6.668 ns (the sign-off's bench
  check reports the same). The generator times the grade's vectors from
  these edges while the cases state 6,667 ps, so every run passes, but the
  bench's power workload runs 0.015% slow, and its comment that the rising
  edges of the two clocks stay 1.25 ns apart does not hold at this period
  (they come within 2 ps every 5,001 cycles).
* To generate the grade's vectors, the generator's own check of the
  `fullscale` run was widened from the real half of tap 0 to either half of
  any tap in the last three reads, because the reads fall at other times at
  6.667 ns. It is a check of the stimulus, not of the design, and the 1.x
  sets are unchanged.
* The grade is synthesized at the 1.2 period, so its netlist is 1.2's and
  timing repair in layout closes 6.667 ns. A synthesis at 6.667 ns, with or
  without the 1.2 operator forms, broke the fanout limit (run r22). The most
  loaded register drives exactly 20 loads, and placed utilization is 69.3%,
  against the 70% that the floorplan check allows.
* The phasor and error copies keep their loads by RTL index, no useful skew
  is used, and the logic after the memory reads has no region, since none of
  these paths limits the grade; a region for the rotator lost 0.1 ns (run
  r22).
* The branch of `make prove-grade` for registers that a patch of the grade
  moves, a proof from reset with the registers free, has run only on equal
  netlists, and in it an unlisted register that keeps its name is matched by
  name alone. The grade has no such patch.

* The low-power build misses its power goal: 87.27 mW over the window on
  its run r36 layout (87.53 mW at release 1.4) against 87.0 mW, 92.3% of
  1.2's 94.58 mW, after three kinds of attempt (run r24). It stands on the
  pending list, so the build's sign-off is SIGNOFF OPEN, not PASS.
* The clock gates of the low-power build's port A words compare a memory's
  output with the register, so their enable comes 5.6 ns after the memory's
  clock at the slow corner. These gating checks are the worst paths of the
  build (+0.088 ns at sign-off in run r36, and +0.071 ns in run r24, where
  the flow read +0.051 ns), the flow's repair after the clock tree does not
  mend them when they miss, and six of
  the eleven layouts with these gates missed by 0.01 to 0.39 ns (run r24).
* The low-power build's setup floor for power recovery rests on the flow's
  routed slack reading 0.28 to 0.30 ns below sign-off's on ordinary paths;
  on the capture gates' checks the two agree within 0.02 ns.
* The proof of the low-power build holds `scan_en` low, so shift mode is
  left to the scan checks; every new gate takes `scan_en` as its test
  enable.
* The power estimate before routing reads 3.3 to 3.6% above sign-off on
  the build's layouts and ran on six of them (run r24).
* The low-power build's branch coverage is 94.1% (1.2: 97.0%), since the
  patches add branches that the 1.2 runs do not all take.
* Sign-off's `rtl` check proves the final netlist against the RTL except for
  701 to 707 of 16,520 compare points in the multipliers' products, which
  rest on 20,000 random cycles, in 1.2, the grade and the low-power build
  alike (runs r23 and r24). The project's own proofs of the grade and the
  build against the 1.2 synthesis cover every point, with registers paired.
* The constellation in use stays on the free clock in the low-power build,
  because behind its gate synthesis gave one bit 21 loads; which register
  comes nearest the fanout limit follows synthesis, with three at 19.

* The derivative's products are not banded, and the worst path of mode
  func (+0.817 ns) still runs from the west third to the product registers
  east of it. Placing the products with their taps (no bands) gave
  +0.983 ns but took the alignment buffer's BIST inputs to +0.089 ns of
  hold, and the margin that mended that cost more setup than it gained
  (run r29). The tree builder declined useful skew (`CTS-0925`).
* The derivative's ports hold +0.0879 ns at the fast corner, 0.5 ps above
  the first pass's figure, with no margin added (run r29).
* Keeping each tap's update whole in the derivative's synthesis costs 732
  cells over a flat synthesis of the same source (59,061 against 58,329).
* The derivative's three-symbol leakage case runs as the second part of
  `bubbles`, since the bench takes twelve runs; `make t3-leakage` makes its
  figures at two and three taps from committed files (run r26).
* Two of the earlier arrangements' figures in run r27 were not reproduced
  by their rebuilt settings: the flat arrangement's +0.515 ns came from a
  core 4.32 um narrower, and the 0.78 ns clock spread of the bands kept
  through the tree came out 0.61 ns (run r28). Layouts that differ little
  scatter by 0.1 to 0.2 ns of routed setup.
* The derivative's name check reads the 1.2 layout and views that `make
  metal` and `make metal-views` build, so `make t3-checks` passes it only
  after 1.2 is built, as `make signoff` does. Alone it stops at the first
  missing 1.2 file and names the target that builds it.
* The floorplan check traces a clock through buffers, inverters and clock
  gates only, so a delay cell in a clock path fails it (run r29).
* The compact build's register-copies stage can also move loads between
  two copies that both stay, which gave shorter wires, but sign-off's `rtl`
  check pairs registers by name and failed that layout, so every copy is
  merged and the clones are rebuilt from each group's first register (run
  r31).
* On the compact build one global-route edge under a supply strap comes and
  goes one track over its adjusted capacity with small changes; the
  adopted layout has none (run r31). After routing, one register reads 23
  loads behind inverters, from gate cloning in timing repair; the limit of
  20 holds after placement.
* The compact build's copies stage made no clone for a register over 20
  loads, since 1.2's synthesis has none; its clones rebuild the merged
  groups.
* The long-reach derivative's case set samples the deep offsets (255, 256,
  383 and 510 at full rate, 255, 384 and 510 with bubbles) rather than every
  offset from 255 to 510. A live count that stops at 511 behaves as one at
  512, and a restart that failed to set the live count to 512 cannot be
  seen, so neither fault can be planted to fail. No traffic follows the
  512-word BIST session, and no reset comes with traffic at a deep offset
  (run r33).
* The flow repairs hold with both corners loaded, where laypnr's fast view
  takes slow delays for some cells (+0.319 ns read as +0.146 ns on one
  path of the long-reach derivative). Only the derivative repairs hold again
  with the fast corner alone; the earlier builds keep their 0.1 ns of hold
  uncertainty at the memories' clock pins and their released layouts
  (run r33).
* The long-reach derivative's trials are judged by the flow's timing; the
  project's early-clock check reads the views' extraction, which the
  sign-off configuration takes from `build/a512/final`, so it is valid only
  on the main folder's layout, not in a trial's folder (run r33).
* The unit proof of the long-reach derivative takes each unit as connected
  in its own top, with inputs on one net merged, and leaves the five
  changed units and the top to the bench (run r33).
* On the long-reach derivative the most loaded register after routing
  drives 21 loads behind inverters; the limit of 20 holds after placement
  (run r33).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, floorplan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its self-test, the case generator and the rounding check |
| `tb/` | self-checking top-level testbench and the check benches |
| `tests/cases/` | generated vectors of the eleven bench runs (by `model/gen_cases.py`), those of the twelve runs of revision 1.1 in `tests/cases/eco` (by `make eco-cases`), of revision 1.2 as first released in `tests/cases/metal` (by `make metal-cases`) and as laid out anew in `tests/cases/rev12` (by `make rev12-cases`), of the 150 MHz grade in `tests/cases/grade` (by `make grade-cases`), of the three-tap derivative in `tests/cases/t3` (by `make t3-cases`) and of the long-reach derivative in `tests/cases/a512` (by `make a512-cases`), and bad inputs of the checks |
| `eco/` | the patches, design files and baselines of revision 1.1, and of revision 1.2 in `eco/metal` |
| `rev12/` | the RTL, model and bench patches that revision 1.2 takes after those of `eco/metal`, its design file, abstract baseline and sums |
| `grade/` | the bench patch, design file, moved-register list and baselines of the 150 MHz grade |
| `lowpower/` | the power patches, design file, reset bench patch and abstract baseline of the low-power build |
| `t3/` | the RTL and bench patches, design file and release sums of the three-tap derivative |
| `compact/` | the RTL and bench patches, design file, abstract baseline and release sums of the compact build |
| `a512/` | the RTL, model and bench patches, design file, abstract baseline and release sums of the long-reach derivative |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS, the views and the timing reports |
| `scripts/` | the project's own checks, the abstract and the pin order |
| `signoff/` | sign-off configuration, the locked limits and the feed points |
| `runs/` | table and records of the runs that decided something, and the sign-off record |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs its steps as make jobs, five at a time, each with a log in
`build/signoff/ci/logs`, and ends with a count of the steps that passed. For
revision 1.2 (`rev12`) it runs the lock, design, bench, mutant and coverage
checks through the sign-off command, the model's self-test, and the
four-state reset bench with its bad copies. For each of the six builds
(`rev12`, `grade`, `lp`, `t3`, `compact`, `a512`) it runs the bench on the
build's vectors, synthesis to placement with the floorplan and scan targets,
the fanout check after placement, the proof of the placed netlist against the
build's RTL (`make prove-NAME-placed`; in two steps through the build's own
synthesis for the compact build and the long-reach derivative, whose copies
stage clones and merges registers), and the early constraint check on the
placed layout (`signoff run CONFIG --early`). `make prove-placed-bad` and
`make prove-compact-placed-bad` see the proofs fail on bad inputs.

`make rev12-views` builds revision 1.2's routed database, DEF, GDS,
abstract and netlist in `build/rev12/final`, and its hand-off views in
`build/rev12/views`: Liberty and the sign-off's SPEF for each corner, flat
constraints for the func and shift modes, the pin order, the stage report,
and copies of the GDS, abstract and netlist (`doc/integration.rst` describes
each). `make signoff` rebuilds from a clean checkout revision 1.2 with its
views and runs its whole sign-off and the project's checks (`make
rev12-signoff`, `make rev12-checks`). Beside it, it builds the 150 MHz grade
(`make grade-signoff`, in `build/grade`) and the low-power build (`make
lp-signoff`, in `build/lp`, with its whole-run power). Then it measures 1.2
over the low-power build's window, builds the three-tap derivative with its
views (`make t3-signoff`, in `build/t3`), measures it over the same window,
beside it builds the compact build (`make compact-signoff`) and the
long-reach derivative (`make a512-signoff`) and measures their power over
the whole run, and holds every layout to its committed sums (`make
check-sums`). The logs are in `build/signoff`. The 1.0 and 1.1 layouts and
the 1.2 metal-only ECO, whose scripts and patches stay in the tree (`eco/`,
`tools/eco.mk`, `tools/metal.mk`), are no longer rebuilt; `make signoff` at
commit `f6cd92c` rebuilds them to their release sums.
`make
check-a512-memory-clocks` times the long-reach derivative's buffer clock and
read path one corner at a time, and a trial of `flow/a512_trial_*.tcl` takes
`A512_EXTRA_SETTINGS` and an `A512_DIR` of its own. `make compact-copies-report` writes
the copy groups' figures and the table read paths of the routed compact
build, and a trial of `flow/compact_trial_*.tcl` takes
`COMPACT_EXTRA_SETTINGS` and a `COMPACT_DIR` of its own.
`make t3-leakage` simulates the three-symbol leakage part at two and three
taps and prints the error that each leaves, `make t3-slew-report` writes
the derivative's data slews at the slow corner in both modes, and `make t3
T3_ARRANGEMENT=flat` (or another setting in `flow/t3_arrangement_*.tcl`)
lays out an earlier arrangement of its taps in a folder of its own; a trial
of `flow/t3_trial_*.tcl` takes `T3_EXTRA_SETTINGS` and a `T3_DIR` of its
own. `make lp-estimate LP_STAGE=cts/xpic_cru_cts` estimates a
stage's power over the window before routing. The cases are regenerated with
`python3 model/gen_cases.py`, and those of revisions 1.1 and 1.2, of the
grade and of the derivatives with `make eco-cases`, `make rev12-cases`, `make
grade-cases`, `make t3-cases` and `make a512-cases` (`make metal-cases` keeps
the set of 1.2 as first released);
`make check-cases` regenerates every set and compares it with the committed
one byte for byte. The build stops at once if `PDK_ROOT` or `FLOW_HOME` is
unset.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/xpic_cru_rev12.toml` for revision 1.2,
and from `signoff/xpic_cru_150.toml`, `signoff/xpic_cru_t3.toml`,
`signoff/xpic_cru_compact.toml` and `signoff/xpic_cru_a512.toml` for the
grade and the derivatives, is signed off; the low-power build's `signoff run
signoff/xpic_cru_lp.toml` gives SIGNOFF OPEN with its power goal on the
pending list. `signoff/xpic_cru.toml`, `signoff/xpic_cru_eco.toml` and
`signoff/xpic_cru_metal.toml` sign off 1.0, 1.1 and the 1.2 metal-only ECO
at commit `f6cd92c`. It also
needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3.11, and the tools
listed in `tools/README.rst`.

## Release 1.0

Version 1.0 delivers the hardened `xpic_cru` with two taps: the GDS, the
abstract with supply pins, the netlist, Liberty and SPEF at the slow, typical
and fast corners, flat func and shift constraints, the pin order and the stage
report, all built by `make views`, with the integration notes in
`doc/integration.rst`. Everything in the table above is signed off: the whole
sign-off and its release bars passed on the layout that `make signoff`
rebuilt from a clean clone of commit `2720484`, and the project's own checks
passed on it (run record r15). Commit `c97755e` (tagged `v1.0` where tags
reach you) adds only that record, its row in the table of runs and this
account to commit `2720484`. What stays open is listed under
[Open items](#open-items): three mutant survivors that no port shows, 55 ps
of hold slack, 68.1% utilization in the frozen outline, func-only Liberty
views, and no chip-level check of the supply openings.

To rebuild it, clone the repository and check out commit `c97755e`, make
`build` a link to an empty folder, and run `make signoff`; `signoff run
signoff/xpic_cru.toml --release` then holds the same build to the release
bars. That commit's Makefile still falls back to fixed install folders for
the kit and the flow when `PDK_ROOT` or `FLOW_HOME` is unset.

## Release 1.1

Version 1.1 delivers revision 1.1 as an ECO on the 1.0 layout: the GDS,
netlist, Liberty and SPEF at the three corners, flat constraints, the stage
report and the chain view of the ECO, built by `make eco-views` into
`build/eco/views`, with the 1.0 abstract and pin order unchanged. Everything
in the table of [Revision 1.1](#revision-11) is signed off: `make signoff`
from a clean clone of commit `4e4f719` rebuilt 1.0 and the ECO and gave
SIGNOFF PASS for both configurations, with the project's own checks passing
on both layouts, and the release bars passed on the same build for both
(run record r19). Both final DEFs equal those of run r18 byte for byte.
Commit `d3269b9` (tagged `v1.1` where tags reach you) adds only that record,
its row in the table of runs and this account to commit `4e4f719`. What stays open is listed under [Open items](#open-items): the read
registers away from their memories' pins, the flag's 253 um clock wire, the
planted faults in place of drawn mutants on the flag's lines, and the items
of 1.0.

To rebuild it, clone the repository and check out commit `d3269b9`, make
`build` a link to an empty folder, and run `make signoff`; `signoff run
signoff/xpic_cru_eco.toml --release` then holds the ECO to the release bars.
The 1.1 layout that revision 1.2 is made on is this release's: `make metal`
holds its rebuilt DEF and netlist to the sums in
`eco/metal/baseline/xpic_cru.sha256`.

## Release 1.2

Version 1.2 delivers revision 1.2, made on the 1.1 layout in metal and vias
only: the GDS, netlist, Liberty and SPEF at the three corners, flat
constraints, the stage report and the chain view, built by `make
metal-views` into `build/metal/views`, with the 1.0 abstract and pin order
unchanged and the 1.1 cell placements, base layers, Metal5, TopVia1 and
TopMetal1 untouched. Everything in the table of
[Revision 1.2](#revision-12) is signed off: `make signoff` from a clean
clone of commit `413fdcd` rebuilt 1.0 and 1.1 to their committed sums and
gave SIGNOFF PASS for `xpic_cru`, `xpic_cru-eco` and `xpic_cru-metal` (30, 33
and 33 checks, the lock check passing in each), with `make checks`, `make
eco-checks` and `make metal-checks` passing, in 85 minutes; `signoff run
signoff/xpic_cru_metal.toml --release` on the same build gave SIGNOFF PASS
(run record r21, which also tables the three versions side by side and
gives the worst path of each mode with its cause). Commit `413fdcd` built it;
the commit that adds run record r21, its row in the table of runs and this
account changes no file that the build reads. What stays open is listed
under [Open items](#open-items): the mark's long data wires and the 0.67 ns
that the read-bit-8 crossing lost in mode shift, the remedies for a full
net that are not written, the mark's reset clear not visible at the pins,
the planted faults in place of drawn mutants on the lines of 1.1 and 1.2,
and the items of 1.0 and 1.1.

To rebuild it, clone the repository and check out commit `413fdcd` or any
later commit that leaves the build's files alone, make `build` a link to an
empty folder, set `PDK_ROOT` and `FLOW_HOME`, and run `make signoff`;
`signoff run signoff/xpic_cru_metal.toml --release` then holds the 1.2
layout to the release bars. The final 1.2 DEF then has the SHA-256 sum
`5dc0374aecb3a37700bcd5248f7e502632de38211f008f3da0105c764b6856bc` (run
record r21).

## Release 1.3

Version 1.3 delivers the 150 MHz grade: the GDS, netlist, Liberty and SPEF
at the three corners, flat constraints, the pin order, the stage report and
the chain view, built by `make grade-views` into `build/grade/views` at
6.667 ns, with an abstract whose geometry and pin order are those of 1.0 and
whose antenna figures are the grade's own (`grade/baseline/xpic_cru.lef`).
Everything in the table of [Speed grade 150 MHz](#speed-grade-150-mhz) is
signed off: `make signoff` from a clean clone of commit `a88cc94` rebuilt
1.0, 1.1 and 1.2 to their committed sums and gave SIGNOFF PASS for
`xpic_cru`, `xpic_cru-eco`, `xpic_cru-metal` and `xpic_cru_150`, with `make
checks`, `make eco-checks`, `make metal-checks` and `make grade-checks`
passing, in 72 minutes; `signoff run signoff/xpic_cru_150.toml --release`
on the same build gave SIGNOFF PASS (run record r23, which also tables 1.2
and the grade side by side and gives the worst path of each mode with its
cause). The grade's figures in this README come from that run and equal
those of run r22 at commit `d12f2c3`. Commit `a88cc94` built it; the commits
after it up to `037561a` change no file that the build reads, and release
1.4 rebuilt the grade to the same final DEF. What stays open is listed
under [Open items](#open-items).

To rebuild a release, clone the repository, check out its commit, make
`build` a link to an empty folder, set `PDK_ROOT` and `FLOW_HOME`, and run
`make signoff`, then the release bars with `signoff run` on the release's
configuration:

| Release | Commit | Configuration | Final DEF (SHA-256) |
| --- | --- | --- | --- |
| 1.0 | `2720484` | `signoff/xpic_cru.toml` | `fa3a29b9...` |
| 1.1 | `4e4f719` | `signoff/xpic_cru_eco.toml` | `07642ca8...` |
| 1.2 | `413fdcd` | `signoff/xpic_cru_metal.toml` | `5dc0374a...` |
| 1.3 (150 MHz grade) | `a88cc94` | `signoff/xpic_cru_150.toml` | `a64b633a...` |

Commit `a88cc94` and later rebuild all four, each to the sum above. The
grade's final DEF has the SHA-256 sum
`a64b633ab5f642663d2bbbe52d9a73a33cd6b5891cdb33c2f43995c7428462cc` (run
record r23).

## Release 1.4

Version 1.4 delivers the low-power build: the GDS, netlist, Liberty and
SPEF at the three corners, flat constraints, the pin order, the stage report
and the chain view, built by `make lp-views` into `build/lp/views` at
7.5 ns, with an abstract whose geometry and pin order are those of 1.0 and
whose antenna figures are the build's own (`lowpower/baseline/xpic_cru.lef`).
`make signoff` from a clean clone of commit `8153f53` rebuilt 1.0, 1.1, 1.2
and the grade to their committed sums (`make check-sums`) and gave SIGNOFF
PASS for `xpic_cru`, `xpic_cru-eco`, `xpic_cru-metal` and `xpic_cru_150`,
with `make checks`, `make eco-checks`, `make metal-checks` and `make
grade-checks` passing, and SIGNOFF OPEN for `xpic_cru_lp`, with 30 checks
passed, the power goal open on the pending list and `make lp-checks`
passing, in 90 minutes. `signoff run signoff/xpic_cru_lp.toml --release`
on the same build failed on the power goal alone, since the release bars
allow nothing open (run record r25, which tables 1.2 and the build side by
side, gives the worst path of each mode and where the power went). The
build's figures in this README come from that run and equal those of run
r24 at commit `5eb21a7`; commit `8153f53` built it. The commits after it
change no file that the layouts read; `f4d0625` moves the check scripts'
streaming of simulator output into one function, and `make check-latency`
and the power estimate give the same results with it. What stays open is listed under
[Open items](#open-items).

| Release | Commit | Configuration | Final DEF (SHA-256) |
| --- | --- | --- | --- |
| 1.0 | `2720484` | `signoff/xpic_cru.toml` | `fa3a29b9...` |
| 1.1 | `4e4f719` | `signoff/xpic_cru_eco.toml` | `07642ca8...` |
| 1.2 | `413fdcd` | `signoff/xpic_cru_metal.toml` | `5dc0374a...` |
| 1.3 (150 MHz grade) | `a88cc94` | `signoff/xpic_cru_150.toml` | `a64b633a...` |
| 1.4 (low-power build) | `8153f53` | `signoff/xpic_cru_lp.toml` | `dc4e866e...` |

Commit `8153f53` and later rebuild all five, each to the sum above, and
`make check-sums` compares the first four with the sums committed under
`eco/baseline`, `eco/metal/baseline`, `eco/metal/release` and
`grade/release`. The build's final DEF has the SHA-256 sum
`dc4e866ec113dc511c05a887b2861325be1118785809c45c9b795aea8810553d` (run
record r25).


## Release 1.5

Version 1.5 delivers the three-tap derivative `xpic_cru_t3`: the GDS, the
abstract with its supply pins, the netlist, Liberty and SPEF at the three
corners, flat func and shift constraints, the pin order, the stage report
with all three taps and the chain view, built by `make t3-handoff` into
`build/t3/handoff` at 7.5 ns, each file named after the derivative. It is a
macro of its own, with its own outline, beside the two-tap macro (the
integration notes, Views, Three-tap derivative). `make signoff` from a clean
clone of commit `00251ac` rebuilt 1.0, 1.1, 1.2, the grade and the
low-power build to their committed sums and the derivative to its new sums
(`make check-sums`, with `make check-sums-bad` failing a changed derivative
netlist too), and gave SIGNOFF PASS for `xpic_cru`, `xpic_cru-eco`,
`xpic_cru-metal`, `xpic_cru_150` and `xpic_cru_t3` with their checks
passing, and SIGNOFF OPEN for `xpic_cru_lp` with only its power goal open,
in 7,075 s. `signoff run signoff/xpic_cru_t3.toml --release` on the same
build gave SIGNOFF PASS, and so did the release bars of 1.0 to 1.3 (run
record r30). The derivative's figures in this README come from
that run and equal those of run r29. What stays open is listed under
[Open items](#open-items).

| Release | Commit | Configuration | Final DEF (SHA-256) |
| --- | --- | --- | --- |
| 1.0 | `2720484` | `signoff/xpic_cru.toml` | `fa3a29b9...` |
| 1.1 | `4e4f719` | `signoff/xpic_cru_eco.toml` | `07642ca8...` |
| 1.2 | `413fdcd` | `signoff/xpic_cru_metal.toml` | `5dc0374a...` |
| 1.3 (150 MHz grade) | `a88cc94` | `signoff/xpic_cru_150.toml` | `a64b633a...` |
| 1.4 (low-power build) | `8153f53` | `signoff/xpic_cru_lp.toml` | `dc4e866e...` |
| 1.5 (three-tap derivative) | `00251ac` | `signoff/xpic_cru_t3.toml` | `a3e76724...` |

Commit `00251ac` and later rebuild all six, each to the sum above, and
`make check-sums` compares each with the sums committed under
`eco/baseline`, `eco/metal/baseline`, `eco/metal/release`, `grade/release`,
`lowpower/release` and `t3/release`. The derivative's final DEF has the
SHA-256 sum
`a3e76724e85576210aa6b81447255a781d2024170db65a669d7af51e7e94476c`, and
its sums file holds those of its final netlist and synthesis as well (run
record r30).

## Release 1.6

Version 1.6 delivers the compact build `xpic_cru_compact`: the GDS, the
abstract with its supply pins, the netlist, Liberty and SPEF at the three
corners, flat func and shift constraints, the pin order, the stage report
and the chain view, built by `make compact-handoff` into
`build/compact/handoff` at 7.5 ns, each file named after the build. It is a
macro of its own, in an outline of 1,482.72 x 997.92 um, and a chip carries
either it or the two-tap macro, not both (the integration notes, Views,
Compact build). `make signoff` from a clean clone of commit `bd83822`
rebuilt 1.0, 1.1, 1.2, the grade, the low-power build and the derivative to
their committed sums and the compact build to its new sums (`make
check-sums`, with `make check-sums-bad` failing a changed compact netlist
too), and gave SIGNOFF PASS for `xpic_cru`, `xpic_cru-eco`,
`xpic_cru-metal`, `xpic_cru_150`, `xpic_cru_t3` and `xpic_cru_compact` with
their checks passing, and SIGNOFF OPEN for `xpic_cru_lp` with only its power
goal open, in 7,795 s. `signoff run signoff/xpic_cru_compact.toml
--release` on the same build gave SIGNOFF PASS (31 checks), and in the
project's checkout, reading that build, it gave SIGNOFF PASS with the lock
check as well (32 checks, run record r32). The compact build's
figures in this README come from run r31 and equal those of run r32. What
stays open is listed under [Open items](#open-items).

| Release | Commit | Configuration | Final DEF (SHA-256) |
| --- | --- | --- | --- |
| 1.0 | `2720484` | `signoff/xpic_cru.toml` | `fa3a29b9...` |
| 1.1 | `4e4f719` | `signoff/xpic_cru_eco.toml` | `07642ca8...` |
| 1.2 | `413fdcd` | `signoff/xpic_cru_metal.toml` | `5dc0374a...` |
| 1.3 (150 MHz grade) | `a88cc94` | `signoff/xpic_cru_150.toml` | `a64b633a...` |
| 1.4 (low-power build) | `8153f53` | `signoff/xpic_cru_lp.toml` | `dc4e866e...` |
| 1.5 (three-tap derivative) | `00251ac` | `signoff/xpic_cru_t3.toml` | `a3e76724...` |
| 1.6 (compact build) | `bd83822` | `signoff/xpic_cru_compact.toml` | `3879eb3e...` |

Commit `bd83822` and later rebuild all seven, each to the sum above, and
`make check-sums` compares each with the sums committed under
`eco/baseline`, `eco/metal/baseline`, `eco/metal/release`, `grade/release`,
`lowpower/release`, `t3/release` and `compact/release`. The compact build's
final DEF has the SHA-256 sum
`3879eb3e53f2e672939dc72adde1cf74464d3ddd9fc57f8b461d77c1c0a8780a`, and
its sums file holds those of its final netlist and synthesis as well (run
record r32).

## Release 1.7

Version 1.7 delivers the long-reach derivative `xpic_cru_a512`: the GDS,
the abstract with its supply pins, the netlist, Liberty and SPEF at the
three corners, flat func and shift constraints, the pin order, the stage
report with the alignment buffer's reads of both ports, and the chain view,
built by `make a512-handoff` into `build/a512/handoff` at 7.5 ns, each file
named after the build. It drops into 1.2's slot with one more BIST address
wire (the integration notes, Long-reach derivative). `make signoff` from a
clean clone of commit `107dfa1`, with `build` linked to an empty folder and
an empty `HOME`, rebuilt 1.0, 1.1, 1.2, the grade, the low-power build, the
three-tap derivative and the compact build to their committed sums and the
long-reach derivative to its new sums (`make check-sums`, with `make
check-sums-bad` failing a changed netlist of the derivative too), and gave
SIGNOFF PASS for `xpic_cru`, `xpic_cru-eco`, `xpic_cru-metal`,
`xpic_cru_150`, `xpic_cru_t3`, `xpic_cru_compact` and `xpic_cru_a512` with
their checks passing, and SIGNOFF OPEN for `xpic_cru_lp` with only its power
goal open, in 8,542 s. In the project's checkout, reading that build,
`signoff run signoff/xpic_cru_a512.toml --release` gave SIGNOFF PASS with
the lock check (32 checks, run record r34). The hand-off's stage report
gained its table of the buffer's reads at commit `519487c`, after the
release run; the derivative was laid out again from that commit to the
same sums. The derivative's figures in this README come from run r33 and
equal those of run r34. What stays open is listed under
[Open items](#open-items).

| Release | Commit | Configuration | Final DEF (SHA-256) |
| --- | --- | --- | --- |
| 1.0 | `2720484` | `signoff/xpic_cru.toml` | `fa3a29b9...` |
| 1.1 | `4e4f719` | `signoff/xpic_cru_eco.toml` | `07642ca8...` |
| 1.2 | `413fdcd` | `signoff/xpic_cru_metal.toml` | `5dc0374a...` |
| 1.3 (150 MHz grade) | `a88cc94` | `signoff/xpic_cru_150.toml` | `a64b633a...` |
| 1.4 (low-power build) | `8153f53` | `signoff/xpic_cru_lp.toml` | `dc4e866e...` |
| 1.5 (three-tap derivative) | `00251ac` | `signoff/xpic_cru_t3.toml` | `a3e76724...` |
| 1.6 (compact build) | `bd83822` | `signoff/xpic_cru_compact.toml` | `3879eb3e...` |
| 1.7 (long-reach derivative) | `107dfa1` | `signoff/xpic_cru_a512.toml` | `b75ad737...` |

Commit `107dfa1` and later rebuild all eight, each to the sum above, and
`make check-sums` compares each with the sums committed under
`eco/baseline`, `eco/metal/baseline`, `eco/metal/release`, `grade/release`,
`lowpower/release`, `t3/release`, `compact/release` and `a512/release`. The
long-reach derivative's final DEF has the SHA-256 sum
`b75ad7370f4eccb13d48b8acd9c602bf57204122da6211da0a1a87912509dc44`, and
its sums file holds those of its final netlist and synthesis as well (run
record r34).
