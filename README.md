# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing for a 16-point grid of carry-forward (CF) and incomplete-extension (IE)
rates on three parallel lanes, refines the grid three times and returns the
fitted rates. It is one flat ASAP7 block with five SRAM macros, signed off at
1,066 MHz (release 1.1) and at 1,200 MHz (releases 1.2 and 1.3). Release 1.3
adds a four-lane derivative, `phe_engine_l4`, built from the same RTL.

<img src="runs/run24_final.png" width="320" alt="final layout, run 24: macros, M2-M7 wires, M8-M9 straps">

## Status

**Release 1.3 (`f365c38`, tag `v1.3`) is the signed-off release: the
three-lane `phe_engine` and the four-lane derivative `phe_engine_l4`, both
with core_clk at 833 ps (1,200 MHz).** Each has a recorded deciding run
from a fresh clone of `13faaa8` beside the project's checkout, where
sign-off compares the lock: run 24 for `phe_engine` (12 threads) and run 25
for `phe_engine_l4` (8 threads), each `SIGNOFF PASS` with 29 passed. Run
26, the release run, is one fresh clone of `f365c38` with an empty
`build/`: `NUM_THREADS=12 make signoff` and `NUM_THREADS=8 make signoff
LANES=4` side by side, then `signoff run --release` for each. Both give
`SIGNOFF PASS` with 30 passed (`record` 21 of 21 and 20 of 20, `rebuilt` 6
of 6, `lock` 3 of 3), both `--release` runs pass, and each product's final
database and views equal its deciding run's byte for byte.
The derivative is the same RTL at `LANES` = 4, built by `make ... LANES=4`
into `build/l4/` and judged by `signoff/phe_engine_l4.toml` under its own
locked limits (833 ps, four passes a level, at most 1,650 cycles a well, a
die of at most 32,540 um2). The three-lane product's locked core_clk period
of 938 ps is a longest bound, so it also meets 1,066 MHz.

Releases 1.2 (`25b1803`, tag `v1.2`, 833 ps), 1.1 (`82d3e4b`, tag `v1.1`,
938 ps) and 1.0 (`169ab7c`, tag `v1.0`) stay signed off and buildable, each
with its own bench; they were not run again for 1.3.

## Targets and results

Every 1.1 figure is from run 14, the deciding run (RTL `cf03489`, flow
`a71d0c2` to detailed route, ECO `71b2e5c`), which run 15 reproduced from
`82d3e4b`. Every 1.2 figure is from run 18 (`f03dbeb`, the 1.1 RTL), its
sign-off recorded in `runs/signoff.csv`, which run 19 reproduced from
`25b1803`. Release 1.3's figures are in the sections The four-lane
derivative and The three-lane product in 1.3. "unchanged" keeps the limit. The release record in `runs/` holds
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

Run 25 is the derivative's deciding run: a fresh clone of `13faaa8` at 8
threads, the steps of `make signoff LANES=4`, then sign-off with `--record`
on its own views (`views_l4/`). Against run 21, the first full pass, it
balances the clock gates' taps at TT (release 1.3 trials record, section
Clock tree at four lanes) and places without `optimize_mirroring`; its
synthesis, floorplan and global placement equal run 21's byte for byte. Run 26,
the release run, built the same final database from a fresh clone of
`f365c38`. Runs 20 and 21 are recorded in `runs/run20.rst`, runs 22 to 25 in
`runs/run22.rst`, run 26 in the release record. Targets are
the derivative's job's, not the statement of work's, except where the limit
column says locked.

| figure | limit or target | 1.2 (run 18, three lanes) | run 21 | run 25 (deciding) |
|---|---|---|---|---|
| core_clk, crossing bound | 833 ps (locked) | 833 ps | 833 ps | 833 ps |
| placed setup at SS | at least -41.7 ps | 0.0 ps | -3.3 ps | -4.1 ps |
| setup at SS, TT, FF (sign-off) | met | +15.9, +114.3, +157.8 ps | +18.8, +121.6, +157.8 ps | +19.8, +120.3, +158.7 ps |
| hold at SS and FF, both modes | at least +6 ps | +11.6, +7.7 ps | +26.0, +9.4 ps | +21.8, +2.9 ps (missed at FF) |
| passes a level, cycles a well | 4 (locked), at most 1,650 (locked) | 6, 1,799 | 4, 1,247 | 4, 1,247 |
| loop, ring latency; stage balance | at most 8, exactly 2; 100 ps | 8, 2; 61 ps | 8, 2; 40 ps final | 8, 2; 84 ps placed, 40 after the tree, 40 final |
| synthesized cells | about 103,500; sign-off at most 150,000 | 85,293 | 104,186 | 104,186 |
| scan flip-flops | at most 18,500 | 14,854 | 17,872 | 17,872 |
| cell area | at most 16,800 um2 | 13,027.2 um2 | 15,800.9 um2 | 15,742.6 um2 |
| power at TT, workload | at most 70.0 mW | 54.99 mW | 65.43 mW (logic 55.60, macros 9.83) | 64.98 mW (logic 55.15, macros 9.83) |
| SLVT share, hold cells in SLVT | at most 35%, none | 0.05%, none | 0.05% (51 cells), none of 3,508 | 0.04% (47 cells), none of 3,053 |
| clone loads | at most 24 | 19 | 19 | 19 |
| static IR drop | within 2.0% (lock 3%) | 0.778% | 0.834% | 0.545% |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 41.9, 292.8 ps | 50.8, 304.4 ps (missed) | 40.3 ps (missed), 296.6 ps |
| clock-pin slew at TT | at most 60 ps | 29.2 ps | 33.2 ps | 31.8 ps |
| die | at most 32,540 um2 (locked) | 27,501.5 um2 | 32,539.1 um2 | 32,539.1 um2 |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF OPEN` (`record`) | `SIGNOFF PASS`, 29 passed, lock compared |

The plan's Size and Outline sections give the derivative's cells by unit and
its outline; the review's release 1.3 rows (L1 to L5) name the run that
closed each fault found in the plan.

## The three-lane product in 1.3

The derivative's work changed files that the three-lane build reads
(`rtl/phe_engine.sv`, `flow/flow.mk`, `flow/backend.mk` and the tree and
placer scripts, each with options that keep the three-lane settings), so
review L4 asks for its sign-off again at the release.

- **Run 22** (`97b1dc9`, 12 threads, fresh clone beside the checkout):
  `make signoff` gave `record` 21 of 21 against run 18, and `rebuilt`
  failed. Its placement differed from run 18's by one cell that
  `optimize_mirroring` flipped, since that command's flips follow the
  session's memory layout (the working folder, the thread count). The
  placement stage now legalizes without it.
- **Run 24** (`13faaa8`, 12 threads, fresh clone beside the checkout) is the
  three-lane product's new deciding run. `make signoff` gave 29 passed,
  `record` 21 of 21 against run 18 and `rebuilt` failed on the new
  placement's views; with its views committed, sign-off with `--record`
  gives `SIGNOFF PASS`, 29 passed. Its figures replace run 18's.
- **Run 26** (`f365c38`, tag `v1.3`, 12 threads), the release run, built
  the same final database and views as run 24: `SIGNOFF PASS`, 30 passed
  (`record` 21 of 21), and `--release` passes.

| figure | limit or target | 1.2 (run 18) | 1.3 (run 24) |
|---|---|---|---|
| setup at SS, TT, FF | met | +15.9, +114.3, +157.8 ps | +17.8, +115.9, +161.1 ps |
| hold at SS and FF, both modes | at least +6 ps | +11.6, +7.7 ps | +11.0, +6.3 ps |
| loop stage balance | within 100 ps | 62 placed, 62 after the tree, 61 final | 62, 61, 83 ps |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 41.9 (missed), 292.8 ps | 47.2 (missed), 290.2 ps |
| port skew SS, clock-pin slew TT | 41.7 ps, 60 ps | 32.1, 29.2 ps | 33.8, 29.9 ps |
| SLVT share, hold cells in SLVT | at most 35%, none | 0.05%, none of 3,344 | 0.08% (69 cells), none of 3,154 |
| cell area | at most 13,900 um2 | 13,027.2 um2 | 13,006.9 um2 |
| power at TT, workload | at most 62.0 mW | 54.99 mW | 54.78 mW (logic 45.16, macros 9.62) |
| static IR drop | block 2.0% | 0.778% | 0.705% |
| placed cells, final | | 91,099 | 90,871 |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed | `SIGNOFF PASS`, 29 passed, lock compared |

## Building a release

Each release builds from its tag, with its own bench. The commit after a tag
records its release run. The thread count is part of the build, because
detailed route and repair give other results at another count.

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.3                     # release 1.3, both products at 833 ps
    NUM_THREADS=12 make signoff           # phe_engine: every stage, own checks, sign-off
    NUM_THREADS=8 make signoff LANES=4    # phe_engine_l4, in build/l4/
    signoff run signoff/phe_engine.toml --release
    signoff run signoff/phe_engine_l4.toml --release

Releases 1.0 to 1.2 build the three-lane product alone: check out their tag
and leave out the two lines of the derivative.

| release | tag, commit | core_clk | `make signoff` |
|---|---|---|---|
| 1.3 | `v1.3`, `f365c38` | 833 ps | side by side, sign-off included: 12 threads, about 1 h 50 min (run 26: 6,651 s); `LANES=4` at 8 threads, about 3 h 50 min (13,669 s) |
| 1.2 | `v1.2`, `25b1803` | 833 ps | 12 threads: about 1 h 30 min, sign-off included (run 19: 5,346 s) |
| 1.1 | `v1.1`, `82d3e4b` | 938 ps | 12 threads: about 2 h 15 min |
| 1.0 | `v1.0`, `169ab7c` | 938 ps | 12 threads: about 3 h |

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
checks 8 (`CI_FLOW_THREADS`, `CI_SIGNOFF_CORES`). A fresh clone of `a7db7c1`
with an empty HOME passed in 949 s (`12 passed, 0 failed`); the later
commits change documents only. Placed timing, slew, clone loads and the SLVT share are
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
| `hold-eco` | trial hold ECO on the final database, written as `6_hold.odb`; not part of `make signoff` (release 1.3 trials, section Hold at FF on the derivative) |

## Hand-off

`make signoff` builds the hand-off from the final database:

- GDS, `build/flow/results/6_final.gds`
- in `build/flow/views/`, `phe_engine.lef`, `phe_engine.v`, `phe_engine.spef`,
  `phe_engine_{func,shift}.sdc` and `phe_engine_{ss,tt,ff}.lib`
- the RTL, the reference model, the bench and the flow

The derivative's hand-off is built the same way in `build/l4/flow/`, and
`views_l4/` holds run 25's copies, which its `rebuilt` check compares.

`views/` holds run 24's abstract, Liberty models and SDC, which sign-off's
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

Release 1.3 (runs 24 to 26, `signoff/pending`, run records `runs/run22.rst`
and the release record):

- The derivative's hold at FF is +2.9 ps against the job's +6 ps
  (`phe_engine_l4/hold_handoff`), on `u_key_norm.info_well[1]` into
  `u_nsm0`'s write mask (`wmask_in[37]` to `[47]`), an estimate since the
  macro has a typical view only. Repair's hold pass stops with RSZ-0064 in
  every ECO round, and the ECO judged its rounds on `scan_en` paths that
  sign-off never times. Trial h2 on run 25's database (`make hold-eco`,
  a delay cell ahead of each failing load) reads +9.1 ps at FF by sign-off;
  it is not in 1.3 (release 1.3 trials record, section Hold at FF on the
  derivative).
- The flow's guard on hold-critical cells during setup repair
  (`hold_critical_insts`) passes its 20 ps guard in seconds to a timer that
  takes ps, so it holds only the cells of failing hold paths. Found after
  the release commit. With the guard in ps (trial g1 on run 25's placement)
  the tree stage gave run 25's database byte for byte, and global route 5
  more repair cells and 0.2 ps less TNS; the fix changes the databases from
  global route on, for both products, and waits for the next deciding run
  (release 1.3 trials record, section Hold at FF on the derivative).
- The derivative's clock skew is 40.3 ps at TT against the plan's 40 ps
  (`phe_engine_l4/clock_tree`; insertion 296.6 ps meets 300), after three
  tree trials on run 21's placement (48.4, 54.2 and 39.0 ps). Without
  `optimize_mirroring` the earliest registers are ring stage 1's and the
  latest lane 2's south-east leaf.
- The three-lane skew is 47.2 ps at TT (`clock_skew`; insertion 290.2 ps),
  up from run 18's 41.9 ps once the placement dropped mirroring; the
  derivative's balance on it gave 45.3 ps (trial t4) and is not taken.
- The three-lane hold at FF is +6.3 ps, 0.3 ps over the target, on the
  `u_nsm0` write data, whose macro has a typical view only.
- Lane 1 still fills part of the west strip; the one trial that kept the
  strip for ring stage 1, `ws_if` and `trial_caller` (p1) placed 10.3 ps
  worse and was not kept.
- Folder dependence was tested at the placement and tree stages only. Run
  26 built both products in a third folder and equalled runs 24 and 25
  from synthesis to the views, which covers one more folder, not every
  stage.
- Both products' views name the cell `phe_engine`; a top that uses both
  renames one (integration notes).
- CI runs the derivative's lock, design and bench only; `make ci LANES=4`
  runs the rest of its landing test.

Closed in 1.3: the derivative's recorded sign-off (run 25) and its tree
insertion (296.6 ps at TT), the three-lane product's new recorded sign-off
after the derivative's changes (run 24, review L4), the placement that
followed the working folder, and the release run of both products from
one clone of the tag (run 26).

Release 1.2, run 18 (run records in `runs/`):

- Clock skew was 41.9 ps at TT against the plan's 40 ps, after three tree
  trials (44.0, 41.9 and 45.4 ps).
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
