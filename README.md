# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing over a 16-point grid of carry-forward and incomplete-extension rates
on parallel lanes, refines the grid three times and returns the fitted rates.
It is one flat ASAP7 block with five SRAM macros and core_clk at 833 ps
(1,200 MHz). One RTL gives two products: `phe_engine` at three lanes and the
derivative `phe_engine_l4` at four.

<img src="runs/run30_final.png" width="240" alt="phe_engine final layout, run 30: macros, M2-M7 wires, M8-M9 straps">

## Targets and results

All figures are from run 31, the release run of release 1.6: one `make
signoff` for each product from a clean checkout of `v1.6` with an empty
`build/` (three lanes at 12 threads, the derivative at 8), which rebuilt run
30's layout byte for byte (run 31 record). Locked limits say so; the rest are
the jobs' targets.

| target | limit | `phe_engine` | `phe_engine_l4` |
|---|---|---|---|
| core_clk, crossing bound | 833 ps, locked for the derivative (`phe_engine` is locked at 938 ps and set to 833 ps by `design.json`) | met | met |
| setup at SS, TT, FF | met | +15.3, +104.6, +148.8 ps | +19.4, +85.5, +119.4 ps |
| hold at SS and FF, both modes | at least +6 ps | +22.2, +8.1 ps | +21.8, +7.1 ps |
| passes a level, cycles a well | derivative 4 and at most 1,650 (locked) | 6, 1,799 | 4, 1,247 |
| loop, ring latency | at most 8, exactly 2 cycles | 8, 2 | 8, 2 |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 39.3, 265.5 ps | 34.6, 292.7 ps |
| port skew SS, clock-pin slew TT | 5% of the period, 60 ps | 25.3, 28.6 ps | 26.5, 39.3 ps |
| power at TT, workload | 62.0; 70.0 mW | 54.30 mW | 64.35 mW |
| static IR drop | 3% (locked), block 2.0% | 0.642% | 0.665% |
| cell area; die | 13,900, 16,800 um2; 29,900, 32,540 um2 (locked) | 13,004.2; 27,501.5 um2 | 15,804.2; 32,539.1 um2 |
| placed cells (estimate about 50,000) | | 90,974 | 110,648 |
| SLVT share; hold cells in SLVT | at most 35%; none | 0.06%; none | 0.06%; none |
| DRC, LVS, routing | clean | pass | pass |
| function | sign-off | bench 16 of 16, mutants 86.7%, control 95.0% | bench 16 of 16, mutants 86.7%, control 95.0% |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

## Status

**Release 1.6 (`2abf6fb`, tag `v1.6`) is signed off.** Run 31 followed the
steps under Building a release: one `make signoff` for each product from a
fresh clone of `v1.6` with an empty `build/` built every stage from
synthesis to GDS, the ECO and the views, passed every own check and gave
`SIGNOFF PASS` with the lock compared, and `signoff run ... --release` gave
`SIGNOFF PASS` for both (run 31 record). Release 1.6 lays out both products
again:

- `ctl_rdata` is its register ANDed with the cfg reset, as `ctl_ack` is, so
  a read taken on the edge at which the reset rises returns no data (block
  specification, Clocks, resets and modes). The control unit bench fails on
  the 1.5 RTL.
- Both products balance their clock-gate taps at TT, and the tree stage then
  sizes trunk buffers against the spread of all register arrivals
  (implementation plan, section Clocks). Both trees now meet the plan's 40 ps
  and 300 ps at TT: 39.3 ps (57.2 in release 1.5) and 34.6 ps (47.1).
- The ECO judges hold without the paths that `scan_en` and `scan_mode`
  launch, which sign-off holds constant in both modes, so the derivative's
  ECO stops at the hand-off (two rounds, four in release 1.5).

Open (rows in `signoff/pending`, the run and release records in `runs/`):

- The derivative's hold at FF, +7.1 ps, keeps the hand-off +6 ps by 1.1 ps,
  on a scan link in `res_fmt`.
- The hold-critical guard of setup repair passes its 20 ps in seconds to a
  timer in ps; lane 1 uses part of the west strip. Both change the base
  databases, and release 1.6 left them out.
- The core bench's port comparison with release 1.1 (`tests/core/diff.sh`)
  differs in 24 of 26 runs, since the trial call changed on purpose in
  release 1.5; the two `key2` runs (`ie_est` 0, where both factors agree)
  still match.
- The trunk trim judges its steps by the TT spread alone, and re-estimates
  the placement parasitics at each: the tree stage took 2,473 and 3,054 s
  in run 31 against 744 and 1,893 s in run 29. Port skew and hold are judged
  after it, by the flow and sign-off.
- Carried over: CF bias and the fitted IE's low bias (block specification,
  Known limitations), cells over the estimate, no abutment, the abstract
  obstructs M1 to M9, five surviving mutants in each product (four of the
  draw over all modules, one of control logic), one cell name for both
  products' views. ECO 1's DRT-1231 stops and its DRC sampling stay with
  release 1.4 (release record).

## Building a release

Each release builds from its tag; the thread count is part of the build.

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.6
    NUM_THREADS=12 make signoff            # phe_engine, build/flow/
    NUM_THREADS=8 make signoff LANES=4     # phe_engine_l4, build/l4/flow/
    signoff run signoff/phe_engine.toml --release
    signoff run signoff/phe_engine_l4.toml --release

Hold ECO 1, the derivative's hand-off in release 1.4, stays in `eco/`
outside the build and CI; it runs at `v1.4` (`78a1374`) with the commands
of that tag's README.

| release | tag, commit | content | `make signoff` time |
|---|---|---|---|
| 1.6 | `v1.6`, `2abf6fb` | both products laid out again: `ctl_rdata` in reset, clock trees balanced at TT with trunk sizing, the ECO's hold reading | run 31, side by side in one clone from an empty `build/`: 7,259 s (12 threads), 10,484 s (`LANES=4`, 8 threads); `--release` 783 s and 1,213 s |
| 1.5 | `v1.5`, `6156a2b` | both products laid out again: reset of `rs_tvalid` and `ctl_ack`, the trial call's IE factor | run 29, side by side: 16,914 s (`LANES=4`, 8 threads); three lanes at 12 threads 5,282 s to a memory stop in the ECO stage, then 5,420 s from the ECO stage on |
| 1.4 | `v1.4`, `78a1374` | 1.3 and hold ECO 1 | run 28, side by side: 6,634 s (12 threads), 18,208 s (`LANES=4` with the ECO, 8 threads) |
| 1.3 | `v1.3`, `f365c38` | both products at 833 ps | side by side: 6,651 s (12 threads), 13,669 s (`LANES=4`, 8 threads) |
| 1.2 | `v1.2`, `25b1803` | three lanes at 833 ps | 5,346 s |
| 1.1 | `v1.1`, `82d3e4b` | three lanes at 938 ps | about 2 h 15 min |
| 1.0 | `v1.0`, `169ab7c` | three lanes at 938 ps | about 3 h |

Releases 1.0 to 1.2 build the three-lane product alone. Their figures,
histories and the README's earlier tables are in the release record.

## Build and test

The project needs the machine's `signoff` command (only its `SIGNOFF PASS`
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3; the ASAP7 platform is read from `FLOW_HOME`.
Results go under `build/`, and a stage reruns when its inputs' content
changes.

`make ci` is the landing test that `.ci/run` calls with an empty HOME: the
model tests and the scripts' self-tests; beside the flow through global
placement, sign-off's function checks with the reset run at five periods,
the derivative's lock, design and bench, the unit benches at four lanes;
then `signoff run --early` and the floorplan and scan targets (utilization,
loop depth, pin sides, macro places and keep-outs, chains, routing layers).
A fresh clone of `bf0047c` with an empty HOME passed it in 671 s (12
passed, 0 failed). `make ci LANES=4` runs the derivative's share in full.

| target | runs |
|---|---|
| `place`, `cts`, `grt`, `route`, `eco`, `finish`, `views` | a stage and those before it |
| `signoff` | every stage to GDS and views, the own checks, sign-off |
| `model-test`, `lane-test`, `ctl-test`, `front-test`, `core-test` | model and unit benches |
| `scan-test`, `xprop-test`, `measure-*`, `vt-share` | chain flush, four-state test, the plan's targets, SLVT share |
| `integration-figures`, `integration-figures-l4` | the integration notes' figures from the views |

## Hand-off

GDS, netlist, SPEF and views are built in `build/flow/` (three lanes) and
`build/l4/flow/` (derivative); `views/` and `views_l4/` hold
the committed abstract, Liberty models at SS, TT and FF and SDC by mode,
which `rebuilt` compares. The integration notes tell a top how to place,
clock, reset, test and power the instances.

| folder | contents |
|---|---|
| `doc/` | specification, units, plan, interface, design review, integration notes |
| `rtl/`, `model/`, `tb/`, `tests/` | RTL, reference model, bench, unit and scan tests, `tests/cases/` |
| `constraints/`, `flow/`, `eco/` | SDC by mode, flow scripts, ECO 1 (release 1.4, runs at `v1.4`) |
| `scripts/`, `signoff/` | own measurements; sign-off configurations, locked limits, open items |
| `views*/`, `runs/` | committed views (`views_l4_eco1/` is release 1.4's); run table, run and release records, pictures |
