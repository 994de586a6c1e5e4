# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing for a 16-point grid of carry-forward (CF) and incomplete-extension (IE)
rates on three parallel lanes, refines the grid three times and returns the
fitted rates. It is one flat ASAP7 block at 1,066 MHz with five SRAM macros.

<img src="runs/run14_final.png" width="320" alt="final layout, run 14: macros, M2-M7 wires, M8-M9 straps">

## Status

**Release 1.1 (`82d3e4b`, tag `v1.1`) is signed off.** Its release run (run
15), one uninterrupted `make signoff` of that commit from a fresh clone,
gives `SIGNOFF PASS` (29 passed, `record` 21 of 21, `rebuilt` 6 of 6), and
so does `signoff run --release`. It keeps the function of release 1.0 bit for
bit with less area and power. Two of its engineering targets are missed and
stand in `signoff/pending` (`clock_skew`, `hold_handoff`). Release 1.0
(`169ab7c`, tag `v1.0`) stays signed off and buildable.

Release 1.2 at 833 ps (1,200 MHz) is in work, and release 1.1 (`82d3e4b`,
tag `v1.1`) remains the signed-off design. The main line times `func` at
833 ps from `69fb7fc` on. The locked core_clk period is a longest bound, so a
block signed off at 833 ps also meets the statement of work's 938 ps.

## Targets and results

Every 1.1 figure is from run 14, the deciding run (RTL `cf03489`, flow
`a71d0c2` to detailed route, ECO `71b2e5c`), which run 15 reproduced from
`82d3e4b`. In the 1.2 column "unchanged" keeps the limit. The release record
in `runs/` holds release 1.0's figures and the release histories.

| target | limit | 1.1 (run 14) | 1.2 target |
|---|---|---|---|
| core_clk period (`period_ns`) | 938 ps, a longest bound | 0.938 ns | 0.833 ns |
| slack, both modes, SS, TT, FF | met | setup +17.5 ps SS, +158.8 TT, +224.9 FF | `SIGNOFF PASS` |
| worst hold at SS and FF | at least +6 ps (1.1) | +4.9 ps SS (`scan_in[7]` port path), +7.2 ps FF, missed | at least +6 ps |
| throughput | at most 1,650 cycles a well at 4 lanes | 1,799 at 3 lanes = 1,199 scaled (6 passes a level) | unchanged |
| loop and ring latency | at most 8, exactly 2 cycles | 8, 2 | unchanged |
| loop stage balance | within 100 ps | 90 ps placed, 88 after the tree, 88 final | unchanged |
| clock skew, insertion at TT (plan) | 40 ps, 300 ps | 46.4 ps (missed), 292.4 ps | at most 40 ps, 300 ps |
| port skew SS, clock slew TT | 5% of the period, 60 ps | 33.3 ps against 46.9, 49.8 ps | 41.7 ps, 60 ps |
| SLVT share of cells | at most 35% | 0% | at most 35% |
| clone loads | at most 24 | 19 | unchanged |
| scan flip-flops | at most 15,000 (1.1) | 14,854 in 16 chains | at most 15,500 |
| cell area | at most 13,240 um2 (1.1) | 12,984.4 um2 | at most 13,900 um2 |
| power at TT, workload | at most 64.0 mW (1.1) | 50.24 mW (logic 40.78, macros 9.47) | at most 62.0 mW at 833 ps |
| die | 1.5:1, 54% starting, at most 29,900 um2 | 27,373.7 um2, 54.0% at the floorplan | the outline at 54% from the 1.2 freeze |
| cell count | about 50,000 placed (estimate) | 83,499 placed, 90,839 final | |
| static IR drop | 3% a rail (block 2.0%) | 0.628% | unchanged |
| DRC, LVS, routing | clean | pass | unchanged |
| function, equivalence | sign-off | bench 16 of 16, mutants 86.7% and 95.0%, equiv 6 of 6, rtl 7 of 7 | locked bench unchanged |

Throughput, both latencies and power are measured on the bench's sustained
workload.

## Building a release

Each release builds from its tag. The commit after a tag records its release
run.

Release 1.1 (`82d3e4b`, tag `v1.1`):

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.1
    NUM_THREADS=12 make signoff     # about 2 h 15 min at 12 threads
    signoff run signoff/phe_engine.toml --release

The thread count is part of the build, because detailed route and repair
give other results at another count.

Release 1.0 (`169ab7c`, tag `v1.0`):

    git clone <repository> phe_engine && cd phe_engine
    git checkout 169ab7c        # or: git checkout v1.0
    make signoff                # every stage, own checks, sign-off (about 3 hours at 12 threads)
    signoff run signoff/phe_engine.toml --release

## Build and test

The project needs the machine's `signoff` command, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform
is read from the installed flow (`FLOW_HOME`), and results go under `build/`.
Only the `signoff` command's `SIGNOFF PASS` counts as signed off.

`make ci` is the landing test that `.ci/run` calls. It runs the model tests
and the scripts' self-tests, `signoff run --only
lock,design,bench,coverage,mutants` beside the flow through global placement,
then `signoff run --early` and the floorplan and scan targets. The flow takes
6 threads and the sign-off checks 8 (`CI_FLOW_THREADS`, `CI_SIGNOFF_CORES`). A
fresh clone of `b9bf69f` passed in 885 s (`8 passed, 0 failed`). Placed
timing, slew, clone loads and the SLVT share are judged by `make signoff`
alone.

`make signoff` builds every stage to GDS and views and runs the own checks and
the whole sign-off. A stage reruns when the content of its inputs changes.

| target | runs |
|---|---|
| `place` | synthesis, floorplan, placement |
| `cts`, `grt`, `route`, `eco`, `finish`, `views` | one stage and those before it |
| `model-test`, `lane-test`, `ctl-test`, `front-test`, `core-test` | model and unit benches |
| `scan-test`, `xprop-test` | shift through every chain (`SCAN_ODB`), four-state test after reset |
| `measure-floorplan`, `measure-place`, `measure-cts`, `measure-final` | the plan's targets that sign-off does not measure |
| `integration-figures`, `unit-image` | view figures, placement picture by unit |
| `vt-share`, `vt-test` | SLVT share of the final netlist by cells, area and leakage; its self-test |

## Hand-off

`make signoff` builds the hand-off from the final database:

- GDS, `build/flow/results/6_final.gds`
- in `build/flow/views/`, `phe_engine.lef`, `phe_engine.v`, `phe_engine.spef`,
  `phe_engine_{func,shift}.sdc` and `phe_engine_{ss,tt,ff}.lib`
- the RTL, the reference model, the bench and the flow

`views/` holds run 14's abstract, Liberty models and SDC, which sign-off's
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

Release 1.1, run 14 (figures in the release record):

- Hold at SS is +4.9 ps against 6 ps on the `scan_in[7]` port path
  (`hold_handoff`). The ECO read it 2.2 ps better, because it picks the port
  budgets' reference pin over both corners and sign-off at each alone.
- Clock skew is 46.4 ps at TT against the plan's 40 ps (`clock_skew`).
- The tree and global route stages read the SDC before any parasitics, so
  their port budgets ignore wires.
- An incremental ECO round stopped the detailed router (signal 11), so each
  round reroutes every signal net.
- Five mutants survive the locked bench (`mutants` 86.7% of 30, control
  95.0% of 20), and a unit bench catches each.
- The fitted CF lies high, since strands ahead of phase are not simulated
  (block specification, section Known limitations).
- The cell count stays above the estimate of 50,000 at `LANES` = 3
  (implementation plan, section Size).
- The instances cannot abut, since the streams share the ring's edges, and
  the abstract obstructs M1 to M9 over the whole outline (integration notes).
- Two register cuts that came after the 1.1 freeze (16 flip-flops in `bcast`,
  a `trial_caller` clear condition) are not in 1.1.
