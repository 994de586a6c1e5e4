# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing for a 16-point grid of carry-forward (CF) and incomplete-extension (IE)
rates on three parallel lanes, refines the grid three times and returns the
fitted rates. It is one flat ASAP7 block with five SRAM macros, signed off at
1,066 MHz (release 1.1) and at 1,200 MHz (release 1.2). A four-lane
derivative, `phe_engine_l4`, is built from the same RTL beside it (release
1.3, in progress).

<img src="runs/run18_final.png" width="320" alt="final layout, run 18: macros, M2-M7 wires, M8-M9 straps">

## Status

**Release 1.2 (`25b1803`, tag `v1.2`) is the signed-off design, with
core_clk at 833 ps (1,200 MHz).** Its deciding run, run 18 (a fresh clone of
`f03dbeb` at 12 threads, sign-off with `--record`), gives `SIGNOFF PASS`
(28 passed). Its release run, run 19, is one uninterrupted `make signoff` of
`25b1803` from a fresh clone with an empty `build/`, then `signoff run
--release`: both give `SIGNOFF PASS` (29 passed, `record` 21 of 21,
`rebuilt` 6 of 6). The locked core_clk period of 938 ps is a longest bound,
so the same block also meets 1,066 MHz: each setup path and each core_clk
port path gains 105 ps there, and hold does not depend on the period. Run 18
was not timed at 938 ps; that follows from the timing at 833 ps.

Release 1.1 (`82d3e4b`, tag `v1.1`, 938 ps) and release 1.0 (`169ab7c`, tag
`v1.0`) stay signed off and buildable, each with its own bench; they were
not run again for 1.2.

**The four-lane derivative `phe_engine_l4` is not signed off.** It is the
same RTL at `LANES` = 4, built by `make ... LANES=4` into `build/l4/` and
judged by `signoff/phe_engine_l4.toml` under its own locked limits (833 ps,
four passes a level, at most 1,650 cycles a well). Its RTL freeze is release
1.2's RTL (`4be1c44`), its outline is fixed at 2,685 sites by 806 rows
(die 32,539.1 um2), and its first full passes are runs 20 and 21; the table
below and the section Open give their state. See the section The three-lane
product after 1.2 for what the derivative's work changed in files that the
three-lane build reads.

## Targets and results

Every 1.1 figure is from run 14, the deciding run (RTL `cf03489`, flow
`a71d0c2` to detailed route, ECO `71b2e5c`), which run 15 reproduced from
`82d3e4b`. Every 1.2 figure is from run 18 (`f03dbeb`, the 1.1 RTL), its
sign-off recorded in `runs/signoff.csv`, which run 19 reproduced from
`25b1803`. "unchanged" keeps the limit. The release record in `runs/` holds
release 1.0's figures and the release histories.

| target | limit | 1,066 MHz: 1.1 (run 14) | 1,200 MHz target | 1,200 MHz: 1.2 (run 18) |
|---|---|---|---|---|
| core_clk period (`period_ns`) | 938 ps, a longest bound | 0.938 ns | 0.833 ns | 0.833 ns |
| slack, both modes, SS, TT, FF | met | setup +17.5 ps SS, +158.8 TT, +224.9 FF | `SIGNOFF PASS` | setup +15.9 ps SS, +114.3 TT, +157.8 FF; `SIGNOFF PASS` |
| worst hold at SS and FF | at least +6 ps (1.1) | +4.9 ps SS (`scan_in[7]` port path), +7.2 ps FF, missed | at least +6 ps | +11.6 ps SS (`scan_in[4]` port path), +7.7 ps FF (NSM0 input) |
| throughput | at most 1,650 cycles a well at 4 lanes | 1,799 at 3 lanes = 1,199 scaled (6 passes a level) | unchanged | 1,799 = 1,199 scaled |
| loop and ring latency | at most 8, exactly 2 cycles | 8, 2 | unchanged | 8, 2 |
| loop stage balance | within 100 ps | 90 ps placed, 88 after the tree, 88 final | unchanged | 62 ps placed, 62 after the tree, 61 final |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 46.4 ps (missed), 292.4 ps | at most 40 ps, 300 ps | 41.9 ps (missed), 292.8 ps |
| port skew SS, clock slew TT | 5% of the period, 60 ps | 33.3 ps against 46.9, 49.8 ps | 41.7 ps, 60 ps | 32.1 ps, 29.2 ps |
| SLVT share of cells | at most 35% | 0% | at most 35%, no hold cell | 0.05% (44 cells; 0.04% of area, 0.65% of leakage at TT), 0 of 3,344 hold cells |
| clone loads | at most 24 | 19 | unchanged | 19 |
| scan flip-flops | at most 15,000 (1.1) | 14,854 in 16 chains | at most 15,500 | 14,854 in 16 chains |
| cell area | at most 13,240 um2 (1.1) | 12,984.4 um2 | at most 13,900 um2 | 13,027.2 um2 |
| power at TT, workload | at most 64.0 mW (1.1) | 50.24 mW (logic 40.78, macros 9.47) | at most 62.0 mW at 833 ps | 54.99 mW (logic 45.37, macros 9.62) |
| die | 1.5:1, 54% starting, at most 29,900 um2 | 27,373.7 um2, 54.0% at the floorplan | the outline at 54% from the 1.2 freeze | 27,501.5 um2, 54.0% at the floorplan |
| cell count | about 50,000 placed (estimate) | 83,499 placed, 90,839 final | | 83,917 placed, 91,099 final |
| static IR drop | 3% a rail (block 2.0%) | 0.628% | unchanged | 0.778% |
| DRC, LVS, routing | clean | pass | unchanged | pass |
| function, equivalence | sign-off | bench 16 of 16, mutants 86.7% and 95.0%, equiv 6 of 6, rtl 7 of 7 | bench unchanged but the reset sweep's placement of resets | bench 16 of 16, coverage 99.6% lines, mutants 86.7% and 95.0%, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 |

Throughput, both latencies and power are measured on the bench's sustained
workload.

## The four-lane derivative

Runs 20 and 21 are the derivative's first full passes, each a fresh clone
at 8 threads through `make signoff LANES=4`: run 20 of `48474ae` with
release 1.2's placer command, run 21 of `d3f0f1c` with seven timing-driven
reweights of the global placer, which placed the derivative at -3.3 ps where
the base placed it at -57.0 (release 1.3 trials record). Both are recorded in
`runs/run20.rst`. Targets are the derivative's job's, not the statement of
work's, except where the limit column says locked.

| figure | limit or target | 1.2 (run 18, three lanes) | run 20 | run 21 |
|---|---|---|---|---|
| core_clk, crossing bound | 833 ps (locked) | 833 ps | 833 ps | 833 ps |
| placed setup at SS | at least -41.7 ps | 0.0 ps | -57.0 ps (missed) | -3.3 ps |
| setup at SS, TT, FF (sign-off) | met | +15.9, +114.3, +157.8 ps | +15.6, +111.4, +152.8 ps | +18.8, +121.6, +157.8 ps |
| hold at SS and FF, both modes | at least +6 ps | +11.6, +7.7 ps | +24.6, +8.6 ps | +26.0, +9.4 ps |
| passes a level, cycles a well | 4 (locked), at most 1,650 (locked) | 6, 1,799 | 4, 1,247 | 4, 1,247 |
| loop, ring latency; stage balance | at most 8, exactly 2; 100 ps | 8, 2; 61 ps | 8, 2; 64 ps final | 8, 2; 85 ps placed, 86 after the tree, 40 final |
| synthesized cells | about 103,500; sign-off at most 150,000 | 85,293 | 104,186 | 104,186 |
| scan flip-flops | at most 18,500 | 14,854 | 17,872 | 17,872 |
| cell area | at most 16,800 um2 | 13,027.2 um2 | 15,824.0 um2 | 15,800.9 um2 |
| power at TT, workload | at most 70.0 mW | 54.99 mW | 65.25 mW | 65.43 mW (logic 55.60, macros 9.83) |
| SLVT share, hold cells in SLVT | at most 35%, none | 0.05%, none | 0.13%, none of 3,532 | 0.05% (51 cells), none of 3,508 |
| clone loads | at most 24 | 19 | 19 | 19 |
| static IR drop | within 2.0% (lock 3%) | 0.778% | 0.645% | 0.834% |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 41.9, 292.8 ps | 54.9, 300.7 ps (missed) | 50.8, 304.4 ps (missed) |
| clock-pin slew at TT | at most 60 ps | 29.2 ps | 60.4 ps (missed) | 33.2 ps |
| die | the 54% outline of the freeze | 27,501.5 um2 | 32,539.1 um2 | 32,539.1 um2 |
| sign-off | `SIGNOFF PASS` at closure | `SIGNOFF PASS` | `SIGNOFF FAIL`, 26 passed | `SIGNOFF OPEN`, 28 passed, open: `record` (at `da07b23`) |

The plan's Size and Outline sections give the derivative's cells by unit and
its outline; the review's release 1.3 rows (L1 to L5) name the check or run
that covers each fault found in the plan.

## The three-lane product after 1.2

Release 1.2's figures stand, but the three-lane product needs a new recorded
sign-off at release 1.3 (design review, L4), since the derivative's work
changed files that its build reads: `rtl/phe_engine.sv` (the `PHE_LANES`
define that sets `LANES`, 3 when unset), `flow/flow.mk` and
`flow/scripts/global_place.tcl` (the placer options `GPL_ARGS` and
`UNIT_GUIDES`, empty for the three-lane product), the Makefile and the
project's own checks. On `d3f0f1c` the three-lane synthesis, floorplan,
global placement, placement and tree stage equal run 18's byte for byte
(`cmp` of `1_synth.v`, `2_floorplan.odb`, `3_1_place_gp.odb`,
`3_place.odb` and `4_cts.odb`, at 12 threads); the stages after the tree
were not rerun, and the three-lane sign-off was not run again.

## Building a release

Each release builds from its tag, with its own bench. The commit after a tag
records its release run. The thread count is part of the build, because
detailed route and repair give other results at another count.

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.2               # release 1.2, 833 ps; or v1.1 (938 ps), or v1.0
    NUM_THREADS=12 make signoff     # every stage, own checks, sign-off
    signoff run signoff/phe_engine.toml --release

| release | tag, commit | core_clk | `make signoff` at 12 threads |
|---|---|---|---|
| 1.2 | `v1.2`, `25b1803` | 833 ps | about 1 h 30 min, sign-off included (run 19: 5,346 s) |
| 1.1 | `v1.1`, `82d3e4b` | 938 ps | about 2 h 15 min |
| 1.0 | `v1.0`, `169ab7c` | 938 ps | about 3 h |

The four-lane derivative builds from main with `NUM_THREADS=8 make signoff
LANES=4` (run 21: 8,565 s at 8 threads beside another 8-thread run), then
`signoff run signoff/phe_engine_l4.toml`; it has no release yet.

## Build and test

The project needs the machine's `signoff` command, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform
is read from the installed flow (`FLOW_HOME`), and results go under `build/`.
Only the `signoff` command's `SIGNOFF PASS` counts as signed off.

`make ci` is the landing test that `.ci/run` calls. It runs the model tests
and the scripts' self-tests, then beside the flow through global placement:
`signoff run --only lock,design,bench,coverage,mutants` and the reset run at
five core_clk periods (`tests/bench/reset_periods.sh`), the derivative's
`signoff run signoff/phe_engine_l4.toml --only lock,design,bench`, and the
control and core unit benches at four lanes; then `signoff run --early` and
the floorplan and scan targets. The flow takes 6 threads and the sign-off
checks 8 (`CI_FLOW_THREADS`, `CI_SIGNOFF_CORES`). A fresh clone of `13a8c03`
with an empty HOME passed in 858 s (`12 passed, 0 failed`, reset run 40 of
40); the later commits change documents only. Placed timing, slew, clone loads and the SLVT share are
judged by `make signoff` alone.

CI leaves out the derivative's coverage and mutants, its flow through
global placement and `--early` and its floorplan and scan targets, which
would take it past 20 minutes: `make ci LANES=4` runs them. A fresh clone
of `832291a` passed it at 4 flow threads and 4 sign-off cores beside run 21
(`12 passed, 0 failed`, 1,458 s; mutants 27 of 30, control 19 of 20, reset
run 40 of 40 at four lanes). The three-lane unit benches `lane-test`,
`front-test`, `ctl-test` and `core-test` are not in CI either. Every `make` target takes `LANES=4` for
the derivative, which builds in `build/l4/` and is judged by
`signoff/phe_engine_l4.toml`; plain targets build the three-lane product.

`make signoff` builds every stage to GDS and views and runs the own checks and
the whole sign-off. A stage reruns when the content of its inputs changes.

| target | runs |
|---|---|
| `place` | synthesis, floorplan, placement |
| `cts`, `grt`, `route`, `eco`, `finish`, `views` | one stage and those before it |
| `model-test`, `lane-test`, `ctl-test`, `front-test`, `core-test` | model and unit benches |
| `scan-test`, `xprop-test` | shift through every chain (`SCAN_ODB`), four-state test after reset |
| `measure-floorplan`, `measure-place`, `measure-cts`, `measure-final` | the plan's targets that sign-off does not measure |
| `integration-figures`, `integration-figures-l4`, `unit-image` | view figures of each product, placement picture by unit |
| `vt-share`, `vt-test` | SLVT share of the final netlist by cells, area and leakage, hold cells in SLVT; its self-test |
| `signoff-function` | sign-off's function checks on the RTL, then the reset run at 750 to 1,000 ps |
| `signoff-function-l4`, `ctl-test-l4`, `core-test-l4` | the derivative's lock, design and bench; the control and core unit benches at four lanes |
| `tree-paths`, `ring-channels` | worst setup paths after the tree split by unit (review, K2); ring-stage cells in the macro pin channels |

## Hand-off

`make signoff` builds the hand-off from the final database:

- GDS, `build/flow/results/6_final.gds`
- in `build/flow/views/`, `phe_engine.lef`, `phe_engine.v`, `phe_engine.spef`,
  `phe_engine_{func,shift}.sdc` and `phe_engine_{ss,tt,ff}.lib`
- the RTL, the reference model, the bench and the flow

The derivative's hand-off is built the same way in `build/l4/flow/`, and
`views_l4/` holds run 21's copies, which its `rebuilt` check compares.

`views/` holds run 18's abstract, Liberty models and SDC, which sign-off's
`rebuilt` check compares with the ones just built, and the hand-off views'
notes say what they leave out. The integration notes
tell the top level how to place, clock, reset, test and power eight instances.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, unit interfaces, plan, interface, design review, integration notes |
| `rtl/` | SystemVerilog, macro models in `rtl/mem/` |
| `model/` | bit-exact Python reference model and case generator |
| `tb/`, `tests/` | testbench, unit benches, scan and four-state tests, `tests/cases/` |
| `constraints/`, `flow/` | SDC by mode, Yosys and OpenROAD scripts |
| `scripts/` | own measurements and the target judge |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed hand-off views |
| `runs/` | run table, run records, release record, pictures |

## Open

The four-lane derivative, run 21 (`signoff/pending` rows under
`phe_engine_l4`, run record `runs/run20.rst`):

- Not signed off: sign-off gives `SIGNOFF OPEN` with `record` open, since
  no run of the derivative is recorded (`phe_engine_l4:record`); runs 20 and 21 are first passes, and
  release 1.3's closing run is to be recorded with `--record`. The
  derivative's die is not yet a locked goal.
- Clock skew 50.8 ps and insertion 304.4 ps at TT against the plan's 40 and
  300 ps (`phe_engine_l4/clock_tree`): the earliest registers sit behind
  `key_norm`'s bank configuration gates (276.3 ps), the latest behind its
  `u_norm_gate` (327.1 ps), whose tap the gate balance leaves 25.3 ps late
  at SS. No tree trial has been run on the derivative.
- Lane 1 also fills the west strip's south half beside TCM and the RSMs;
  lane guides were not tried at four lanes (implementation plan, section
  Placement by unit).
- The three-lane product needs a new recorded sign-off at the release (see
  The three-lane product after 1.2).
- CI runs the derivative's lock, design and bench only; `make ci LANES=4`
  runs the rest of its landing test.

Release 1.2, run 18 (`signoff/pending`, run records in `runs/`):

- Clock skew is 41.9 ps at TT against the plan's 40 ps (`clock_skew`),
  after three tree trials (44.0, 41.9 and 45.4 ps).
- The flow reads port hold paths up to 0.7 ps above sign-off (run 18's
  `scan_in[4]`: 12.3 ps in the ECO, 11.6 ps at sign-off), within the ECO's
  10 ps hold margin.
- An incremental ECO round stopped the detailed router (signal 11), so each
  round reroutes every signal net.
- Register cuts for `ws_if`, `trial_caller`, `argmin` and `grid_ctrl` were
  tried beside the main line and are not in 1.2, since the resynthesis closed
  833 ps without them (release 1.2 trials, section Register cuts not taken).
- The five mutants that survive release 1.1's bench survive 1.2's (26 of 30
  caught, control 19 of 20), and a unit bench catches each.

Closed in 1.2: the bench's reset sweep at 833 ps (design review, K6), the
hold cell in SLVT of run 17, and the port budgets of the tree and
global-route stages, which now count from wired clock arrivals.

Release 1.1, run 14 (figures in the release record):

- Hold at SS is +4.9 ps against 6 ps on the `scan_in[7]` port path
  (`hold_handoff`, closed in 1.2).
- Five mutants survive the locked bench (`mutants` 86.7% of 30, control
  95.0% of 20), and a unit bench catches each.
- Two register cuts that came after the 1.1 freeze (16 flip-flops in `bcast`,
  a `trial_caller` clear condition) are not in 1.1.

Both releases:

- The fitted CF lies high, since strands ahead of phase are not simulated
  (block specification, section Known limitations).
- The cell count stays above the estimate of 50,000 at `LANES` = 3, and
  the derivative places 110,552 cells at four lanes, the count at which the
  statement of work makes that estimate (implementation plan, section Size).
- The instances cannot abut, since the streams share the ring's edges, and
  the abstract obstructs M1 to M9 over the whole outline (integration notes).
