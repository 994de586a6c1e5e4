# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing over a 16-point grid of carry-forward and incomplete-extension rates
on parallel lanes, refines the grid three times and returns the fitted rates.
It is one flat ASAP7 block with five SRAM macros and core_clk at 833 ps
(1,200 MHz). One RTL gives two products: `phe_engine` at three lanes and the
derivative `phe_engine_l4` at four.

<img src="runs/run29_final.png" width="240" alt="phe_engine final layout, run 29: macros, M2-M7 wires, M8-M9 straps">

## Targets and results

All figures are from run 29, the deciding run of release 1.5: one fresh
clone of `b00c9ec` with both products side by side (three lanes at 12
threads, the derivative at 8), signed off with the lock compared as the
run record says. Locked limits say so; the rest are the jobs' targets.

| target | limit | `phe_engine` | `phe_engine_l4` |
|---|---|---|---|
| core_clk, crossing bound | 833 ps, locked for the derivative (`phe_engine` is locked at 938 ps and set to 833 ps by `design.json`) | met | met |
| setup at SS, TT, FF | met | +17.1, +113.8, +161.4 ps | +18.4, +115.4, +154.9 ps |
| hold at SS and FF, both modes | at least +6 ps | +13.0, +9.6 ps | +29.6, +9.2 ps |
| passes a level, cycles a well | derivative 4 and at most 1,650 (locked) | 6, 1,799 | 4, 1,247 |
| loop, ring latency | at most 8, exactly 2 cycles | 8, 2 | 8, 2 |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 57.2 ps (missed), 276.4 ps | 47.1 ps (missed), 300.3 ps (missed) |
| port skew SS, clock-pin slew TT | 5% of the period, 60 ps | 29.3, 33.4 ps | 41.5 (of 41.65), 34.3 ps |
| power at TT, workload | 62.0; 70.0 mW | 54.40 mW | 64.27 mW |
| static IR drop | 3% (locked), block 2.0% | 0.635% | 0.651% |
| cell area; die | 13,900, 16,800 um2; 29,900, 32,540 um2 (locked) | 13,008.2; 27,501.5 um2 | 15,798.0; 32,539.1 um2 |
| placed cells (estimate about 50,000) | | 90,961 | 110,688 |
| SLVT share; hold cells in SLVT | at most 35%; none | 0.08%; none | 0.09%; none |
| DRC, LVS, routing | clean | pass | pass |
| function | sign-off | bench 16 of 16, mutants 86.7%, control 95.0% | bench 16 of 16, mutants 86.7%, control 95.0% |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

## Status

**Release 1.5 (`6156a2b`, tag `v1.5`) is signed off by its deciding run 29**, and its
release run, a fresh clone of the tag built in full with `--release`, has
not been made yet; release 1.4 (`78a1374`, tag `v1.4`) is the last release
with one. Release 1.5 lays out both products again from new RTL, with no
ECO:

- `rs_tvalid` and `ctl_ack` are their registers gated by the domain's
  reset, so neither is 1 in the cycle after the reset rises and no beat or
  request transfers in reset (block specification, Clocks, resets and
  modes). The result formatter's and the control unit benches fail on the
  1.4 RTL.
- The initial trial call scales flow `f` by 1 + (f / 2 + 1) x IE in place
  of 1 + f x IE (block specification, Trial calls). On the workload wells
  the true IE estimate now gives a mean IE error of 30 units, and the fitted
  IE fed back settles at 165 from 192 in place of running to the bound.
  The case files' expected results are regenerated from the model.

Sign-off with the committed views and the records written (`--record`):
`phe_engine` `SIGNOFF PASS`; `phe_engine_l4` `SIGNOFF PASS` (runs/run29.rst,
run 29's excerpt). The derivative's hold at FF, +9.2 ps, meets the
hand-off +6 ps without ECO 1, and the three-lane hold at FF is +9.6 ps.

Open (rows in `signoff/pending`, the run and release records in `runs/`):

- The release run of 1.5, and `--release` on it.
- Clock skew at TT: 57.2 ps (three lanes) and 47.1 ps with insertion
  300.3 ps (derivative) against the plan's 40 ps and 300 ps.
- The hold-critical guard of setup repair passes its 20 ps in seconds to a
  timer in ps; lane 1 uses part of the west strip. Both change the base
  databases; release 1.5 rebuilt them for its RTL mends alone.
- The core bench's port comparison with release 1.1 (`tests/core/diff.sh`)
  differs in 24 of 26 runs, since the trial call changed on purpose; the
  two `key2` runs (`ie_est` 0, where both factors agree) still match.
- The flow's ECO judges hold with `scan_en` free, where `scan_en` into
  `u_key_norm`'s late-clocked `SE` pins reads -14.6 ps on the derivative;
  sign-off holds `scan_en` constant in both modes, so the tester's
  `scan_en` timing is not signed off (run 29 record).
- Carried over: CF bias and the fitted IE's low bias (block specification,
  Known limitations), cells over the estimate, no abutment, the abstract
  obstructs M1 to M9, five surviving mutants in each product (four of the
  draw over all modules, one of control logic), one cell name for both
  products' views. ECO 1's DRT-1231 stops and its DRC sampling stay with
  release 1.4 (release record).

## Building a release

Each release builds from its tag; the thread count is part of the build.

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.5
    NUM_THREADS=12 make signoff            # phe_engine, build/flow/
    NUM_THREADS=8 make signoff LANES=4     # phe_engine_l4, build/l4/flow/
    signoff run signoff/phe_engine.toml --release
    signoff run signoff/phe_engine_l4.toml --release

Hold ECO 1, the derivative's hand-off in release 1.4, stays in `eco/`
outside the build and CI; it runs at `v1.4` (`78a1374`) with the commands
of that tag's README.

| release | tag, commit | content | `make signoff` time |
|---|---|---|---|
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
A fresh clone of `eea745b` with an empty HOME passed it in 978 s (12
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
