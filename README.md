# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing over a 16-point grid of carry-forward and incomplete-extension rates
on parallel lanes, refines the grid three times and returns the fitted rates.
It is one flat ASAP7 block with five SRAM macros and core_clk at 833 ps
(1,200 MHz). One RTL gives two products: `phe_engine` at three lanes and the
derivative `phe_engine_l4` at four, whose hand-off from release 1.4 is the
hold ECO `phe_engine_l4_eco1` on its release 1.3 database.

<img src="runs/run24_final.png" width="240" alt="phe_engine final layout, run 24: macros, M2-M7 wires, M8-M9 straps">

## Targets and results

Three-lane figures are from run 24 (`13faaa8`, deciding run of 1.3); the
derivative's from run 27 (`b668e6b`), the ECO's deciding run on run 25's
database, with run 25 where the ECO changes nothing. Run 28, the release
run of `v1.4` (`78a1374`), reproduces all three. Locked limits say so; the
rest are the jobs' targets.

| target | limit | `phe_engine` (run 24) | `phe_engine_l4_eco1` (run 27) |
|---|---|---|---|
| core_clk, crossing bound | 833 ps, locked for the derivative (`phe_engine` is locked at 938 ps and set to 833 ps by `design.json`) | met | met |
| setup at SS, TT, FF | met; ECO at least +15 ps at SS | +17.8, +115.9, +161.1 ps | +19.8, +120.3, +158.7 ps |
| hold at SS and FF, both modes | at least +6 ps | +11.0, +6.3 ps | +21.7, +10.0 ps (1.3 database: +2.9 at FF) |
| passes a level, cycles a well | derivative 4 and at most 1,650 (locked) | 6, 1,799 | 4, 1,247 |
| loop, ring latency | at most 8, exactly 2 cycles | 8, 2 | 8, 2 |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 47.2 ps (missed), 290.2 ps | 40.3 ps (missed), 296.6 ps (run 25) |
| port skew SS, clock-pin slew TT | 5% of the period, 60 ps | 33.8, 29.9 ps | 31.2, 31.8 ps |
| power at TT, workload | 62.0; 70.0 mW | 54.78 mW | 64.98 mW |
| static IR drop | 3% (locked), block 2.0% | 0.705% | 0.545% |
| cell area; die | 13,900, 16,800 um2; 29,900, 32,540 um2 (locked) | 13,006.9; 27,501.5 um2 | 15,743.9; 32,539.1 um2 |
| placed cells (estimate about 50,000) | | 90,871 | 110,077 |
| SLVT share; hold cells in SLVT | at most 35%; none | 0.08%; none | 0.04%; none |
| ECO: cells added, moved, resized, removed | at most 50; 0, 0, 0 | | 22 delay cells (62 refill cells); 0, 0, 0 |
| ECO: nets rerouted; frozen | at most 200; seven keeps | | 36; `frozen` 7 of 7 |
| DRC, LVS, routing | clean | pass | pass |
| function | sign-off | bench 16 of 16, mutants 86.7%, control 95.0% | bench 16 of 16, mutants 90.0%, control 95.0% |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

## Status

**Release 1.4 (`78a1374`, tag `v1.4`) is the signed-off release** of both
products. It adds hold ECO 1 on the derivative: 22 `HB1xp67` delay cells in
fill sites beside the short loads, 36 nets rerouted incrementally, nothing
else changed (implementation plan, section Hold ECO on the derivative). Its
deciding run 27 gives `SIGNOFF PASS` for `phe_engine_l4_eco1` with the lock
compared. Release run 28, one fresh clone of `78a1374`, builds both
products side by side and gives `SIGNOFF PASS` and `--release` PASS for
`phe_engine`, `phe_engine_l4` and `phe_engine_l4_eco1`, each equal to its
deciding run in stage hashes, final database and views. The 1.3 database
keeps +2.9 ps of hold at FF and is not the derivative's hand-off from 1.4.

Closed in 1.4 (runs 27 and 28): the derivative's hand-off hold, +10.0 ps
at FF in both modes against +6 ps, by an ECO within its cell, net and setup
targets; one release run of all three configurations.

Open (rows in `signoff/pending`, the release record in `runs/`):

- Clock skew at TT: 47.2 ps (three lanes) and 40.3 ps (derivative) against
  the plan's 40 ps.
- Three-lane hold at FF +6.3 ps, 0.3 ps over the target; not in the ECO's
  job, since it changes the three-lane database.
- The hold-critical guard of setup repair passes its 20 ps in seconds to a
  timer in ps; lane 1 uses part of the west strip. Both change the base
  databases and wait for a release that rebuilds both products.
- The ECO's two DRT-1231 stops on untouched scan-enable pins (the same in
  runs 27 and 28), whose cause in the router is not known, cost two route
  attempts and two nets; OpenROAD issue 6344 reports the same stop. Sign-off's
  DRC reads a fifth of the die; its draws in run 27 and seeds 1 to 14 held
  11 of the 22 delay cells, not the eleven beside `u_nsm0` (run 27 record).
- The ECO's `shift` reading leaves registers behind open clock gates
  untimed; `func` times the same checks (run 27 record).
- Carried over: CF bias (block specification, Known limitations), cells
  over the estimate, no abutment, the abstract obstructs M1 to M9, five
  mutants only unit benches catch, one cell name for both products' views.

## Building a release

Each release builds from its tag; the thread count is part of the build.

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.4
    NUM_THREADS=12 make signoff            # phe_engine, build/flow/
    NUM_THREADS=8 make signoff LANES=4     # phe_engine_l4 in build/l4/flow/, then ECO 1 in build/l4/eco1/
    signoff run signoff/phe_engine.toml --release
    signoff run signoff/phe_engine_l4.toml --release
    signoff run signoff/phe_engine_l4_eco1.toml --release   # from 1.4

| release | tag, commit | content | `make signoff` time |
|---|---|---|---|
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
the derivative's lock, design and bench, the ECO level's lock and design, the unit
benches at four lanes; then `signoff run --early` and the floorplan and scan
targets (utilization, loop depth, pin sides, macro places and keep-outs,
chains, routing layers). A fresh clone of `2d26dce` with an empty HOME
passed it in 1,105 s (13 passed, 0 failed). `make ci LANES=4` runs the
derivative's share in full.

| target | runs |
|---|---|
| `place`, `cts`, `grt`, `route`, `eco`, `finish`, `views` | a stage and those before it |
| `signoff` | every stage to GDS and views, the own checks, sign-off; at `LANES=4` then ECO 1 |
| `eco1`, `eco1-finish`, `eco1-report`, `eco1-sites`, `eco1-paths`, `eco1-image` (`LANES=4`) | the ECO, its GDS and views, its hold readings, empty row sites, paths for the record, picture |
| `model-test`, `lane-test`, `ctl-test`, `front-test`, `core-test` | model and unit benches |
| `scan-test`, `xprop-test`, `measure-*`, `vt-share` | chain flush, four-state test, the plan's targets, SLVT share |
| `integration-figures`, `integration-figures-l4` | the integration notes' figures from the views |

## Hand-off

GDS, netlist, SPEF and views are built in `build/flow/` (three lanes) and,
from 1.4, `build/l4/eco1/` (derivative); `views/` and `views_l4_eco1/` hold
the committed abstract, Liberty models at SS, TT and FF and SDC by mode,
which `rebuilt` compares. The integration notes tell a top how to place,
clock, reset, test and power the instances.

| folder | contents |
|---|---|
| `doc/` | specification, units, plan, interface, design review, integration notes |
| `rtl/`, `model/`, `tb/`, `tests/` | RTL, reference model, bench, unit and scan tests, `tests/cases/` |
| `constraints/`, `flow/`, `eco/` | SDC by mode, flow scripts, ECO 1 |
| `scripts/`, `signoff/` | own measurements; sign-off configurations, locked limits, open items |
| `views*/`, `runs/` | committed views; run table, run and release records, pictures |
