# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing for a 16-point grid of carry-forward (CF) and incomplete-extension (IE)
rates on parallel lanes, refines the grid three times and returns the fitted
rates. It is one flat ASAP7 block at 1,066 MHz with five SRAM macros. Its
documents are in `doc/`: the block specification with the unit interfaces,
the implementation plan (floorplan, power, clocking) and the integration
notes.

<img src="runs/run14_final.png" width="320" alt="final layout, run 14: macros, M2-M7 wires, M8-M9 straps">

**Status: release 1.1 (`82d3e4b`, tag `v1.1`) is signed off: its release
run, one uninterrupted `make signoff` of that commit from a fresh clone with
an empty `build/`, gives `SIGNOFF PASS` (29 passed, `record` 21 of 21,
`rebuilt` 6 of 6), and `signoff run --release` beside it `SIGNOFF PASS`.
Release 1.0 (`169ab7c`, tag `v1.0`) stays signed off and buildable.** Release 1.1 recovers area and power with the
function of 1.0 bit for bit: 14,854 scan flip-flops against 18,353,
12,984.4 um2 of cells against 14,392.8, 50.24 mW against 80.11 on the same
workload, a die of 27,373.7 um2 against 29,894.9. Two of the job's
engineering targets are missed and listed in `signoff/pending`: clock skew
46.4 ps against 40 (`clock_skew`), and hold at SS +4.9 ps against 6 on a
`scan_in` port path (`hold_handoff`; between registers +28.2 ps at SS and
+9.3 ps at FF). The figures below are named by run and commit.

## RTL freeze

Release 1.1 froze its RTL at `cf03489`: the recovered RTL passes the locked
bench (16 of 16). Sized from area on its netlist, the floorplan gave 2,460
sites by 738 rows, which `6a4133b` fixes by 1.0's rule (implementation plan,
section Outline); run 13's placement on that outline has worst setup slack
0.0 ps at SS, within 5% of the period, so the freeze stands. A placement of
the same RTL before its last cut (the measurement delay line) read -2.0 ps. Two register cuts that came later (`bcast`'s history
valid bits as a count, 16 flip-flops, and a `trial_caller` clear condition)
are not in 1.1.

Release 1.0 froze its RTL at `7766bb4`; it changed twice after that, each
time from a sign-off report: `23a43ef` (registers that synthesis merged or
removed, from sign-off `rtl` on run 6) and `8647fa3` (`trial_caller`
registers the selected bank's `ie_est` a cycle ahead, from run 7's setup
miss, with the assertion `a_ie_sel`).

## Release 1.1 targets

The job's targets (area and power recovery, against release 1.0 on the same
workload and corners); every target of the statement of work and every
locked limit stays as it is.

| figure | 1.0 (runs 11 and 12, `169ab7c`) | 1.1 target | 1.1 (run 14, RTL `cf03489`, flow `71b2e5c`) |
|---|---|---|---|
| scan flip-flops | 18,353 | at most 15,000 | 14,854 in 16 chains (14,860 registers with the 6 synchroniser first stages), met; `measure-place`, `measure-final`, `tests/scan` |
| cell area (sign-off `cell_area_um2`) | 14,392.8 um2 | at most 13,240 | 12,984.4 um2, met |
| power at TT on the workload (`power_mw`) | 80.11 mW | at most 64.0 | 50.24 mW, met |
| logic power (`power_mw` less `macro_power_mw`) | 49.01 mW | at most 43.1 | 40.78 mW, met |
| macro power (`macro_power_mw`) | 31.10 mW | reported | 9.47 mW; macro clocks active 1.31 to 14.30% of cycles, 5.70% on average (1.0: 100%) |
| die area | 29,894.9 um2 | the outline at 54%, below 1.0's | 27,373.7 um2 (135.540 x 201.960 um), 54.0% at the floorplan, met |
| worst hold at SS and FF, both modes | +4.4 ps | at least +6 | +4.9 ps at SS (`scan_in[7]` port path), +7.2 ps at FF, both modes: missed at SS by 1.1 ps (`hold_handoff`); between registers +28.2 ps at SS, +9.3 ps at FF |
| clock skew at TT (plan) | 57.4 ps | 40 ps | 46.4 ps (run 14 tree), missed (`clock_skew`) |
| every other figure | `SIGNOFF PASS` | `SIGNOFF PASS`, limits and bench unchanged | `SIGNOFF PASS`, 29 passed, limits and bench unchanged |

Power by group (sign-off `power`, mW): 1.0 macro 31.10, clock 18.48,
sequential 23.40, combinational 7.12 (internal 58.36, switching 13.48,
leakage 0.77); run 14 macro 9.47, clock 15.34, sequential 18.39,
combinational 7.05 (internal 30.07, switching 11.91, leakage 0.76). 11,288
of 14,860 registers (75.96%) sit behind a clock gate in run 14
(`scripts/power_figures.py --run build/signoff/phe_engine`); 1.0: 13,902 of
18,359 (75.72%). The hold cells of the 12 and 10 ps margins are in these
figures.

## Targets against results

Figures name the run and commit that made them (`runs/runs.rst`, one record a run). Release 1.0's column is runs 11 and 12 (run 12, the release build, reproduces every run 11 figure; section Release); release 1.1's is run 14, its deciding run (`SIGNOFF PASS`). Sign-off figures of run 14 come from its `build/signoff/phe_engine/report.json` (`runs/run14_excerpt.txt`).

| target | limit | 1.0: result | 1.0: source | 1.1: run 14 (RTL `cf03489`; flow `a71d0c2` to detailed route, ECO `71b2e5c`) |
|---|---|---|---|---|
| core_clk | 938 ps (1,066 MHz) | setup +6.1 ps SS, +188.9 TT, +246.0 FF; hold +16.2 ps SS, +12.7 TT, +4.4 FF (func) | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `slack` | setup +17.5 ps SS, +158.8 TT, +224.9 FF; hold +4.9 ps SS, +6.8 TT, +7.2 FF (func; worst on `scan_in` port paths) |
| shift mode | 10 ns on both clocks | every shift-mode slack item passes | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `slack` | every shift-mode slack item passes (hold +4.9 ps at SS, +7.2 ps at FF) |
| cfg_clk | 5 ns | met in both modes at every corner | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `slack` | met in both modes at every corner |
| throughput | <= 1,650 cycles/well at 4 lanes | 1,799 at 3 lanes = 1,199 scaled (6 passes a level) | sign-off `goals`, bench `workload` on the RTL; the same counts in gate simulation of run 11's (`4ee7902`) final netlist | 1,799 at 3 lanes = 1,199 scaled (6 passes a level); gate simulation of the final netlist gives the same counts |
| lane loop latency | <= 8 cycles | 8 (`LOOP_LAT`) | sign-off `goals` | 8 |
| ring latency | exactly 2 cycles | 2 | sign-off `goals` | 2 |
| die / core | 1.5:1, long edges W/E; die <= 29,900 um2 | die 141.588 x 211.140 um (29,895 um2), core 138.888 x 208.440 um | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `placement`, `goals` | die 135.540 x 201.960 um (27,373.7 um2), core 132.840 x 199.260 um |
| utilization | 54% starting | 54.0% at the floorplan, 54.5% placed | run 11 (`4ee7902`; placement of run 9, `01520ed`) | 54.0% at the floorplan, 54.3% placed, 57.8% final |
| cell count | ~50,000 placed (estimate) | 87,397 synthesized, 86,161 placed (LANES = 3) | run 9 (`01520ed`), the placement of runs 10 and 11; run 12 rebuilt it with the same counts | 84,931 synthesized, 83,499 placed, 90,839 final (LANES = 3) |
| power | on the sustained workload | 80.11 mW at TT on the bench's `workload` run (its activity), 100% of pins annotated | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `power` | 50.24 mW at TT on the bench's `workload` run |
| static IR drop | <= 3% per rail (block share 2.0%) | 1.034% VDD, 1.040% VSS (7.28 mV), fed over the M9 pins | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `ir` | 0.628% (4.40 mV), fed over the M9 pins |
| DRC, LVS, routing | clean | drc, lvs and routing pass; 0 router violations | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off | drc, lvs and routing pass; 0 router violations |
| signal layers | M2 to M7; M8, M9 power | met | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `routing` | met |
| port skew, clock slew | sign-off `clocks` | port skew 36.3 ps at SS against 46.9 (`u_ring.stage1_data[155]_reg`, early; 0 of 875 over); slew 22.4 ps at TT against 60 | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off `clocks` | port skew 33.3 ps at SS against 46.9 (`u_ring.ring_out_data[165]_reg`); slew 49.8 ps at TT against 60 |
| clock skew, insertion at TT | 40 ps, 300 ps (engineering targets) | 57.4 ps (miss), 291.4 ps after the tree | run 10 tree (`e22242c`; runs 11 and 12 keep it), `flow/scripts/clock_tt.tcl` | 46.4 ps (miss), 292.4 ps after the tree |
| SLVT share | <= 35% | 0% (LVT only) | run 11 (`4ee7902`) final, `scripts/measure.tcl` | 0% |
| clone loads | <= 24 | worst 18 over 653 copies | run 11 (`4ee7902`) final | worst 19 over 647 copies |
| loop stage balance | worst slacks within 100 ps | 84 ps placed, 83 after the tree, 82 final (data pins, placement parasitics); 92.0 ps on sign-off's extracted timing at SS | run 11 (`4ee7902`; measured at `169ab7c`), `measure-place`, `measure-cts`, `measure-final` | 90 ps placed, 88 after the tree, 88 final |
| loop depth | 8 registers | 8 | run 11 (`4ee7902`) final | 8 |
| scan | ~16 chains, per clock | 16 (15 core_clk, 1 cfg_clk), 18,353 flops; shift test passes on the final netlist and fails on a cut chain | run 11 (`4ee7902`), `tests/scan` | 16 (15 core_clk, 1 cfg_clk), 14,854 flops; shift test passes on the placed netlist and fails on a cut chain |
| function | bench, gate simulation, coverage, mutants | bench 16 of 16; gatesim 24 of 24 (synthesized and final); coverage 3 of 3; mutants 96.7% and 90% | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off | bench 16 of 16; gatesim 24 of 24; coverage 3 of 3 (lines 99.6%, branches 97.9%); mutants 86.7% and 95.0% |
| equivalence | final against synthesized; final against RTL | equiv 6 of 6; rtl 6 of 6 | run 11 (`4ee7902`, sign-off at `81206bb`), sign-off | equiv 6 of 6; rtl 7 of 7 |

The cell count stays above the 50,000 estimate with `LANES` at its minimum of
3; the implementation plan's section Size gives the count by unit. Nothing is
padded or cut.

The sustained workload (bench run `workload`, 40 wells) measures throughput
and both latencies on the RTL: 73,168 cycles, 1,799 cycles a well, loop
latency 8, ring latency 2. Sign-off's gate simulation runs the same bench on
run 11's synthesized and final netlists (four start states each) and prints
the same counts (1,799 cycles a well, loop 8, ring 2). The power figure uses
that run's switching activity.

## Sign-off

Release 1.1, run 14 (`signoff run signoff/phe_engine.toml -j 12 --record`
on the build of `71b2e5c`'s ECO, both modes, every corner): `SIGNOFF PASS`,
29 passed; not applicable: frozen (nothing frozen), antenna (ASAP7 has no
antenna rules), levels (flat), faults (none listed), record (written by this
run). `runs/signoff.csv` holds its 19 figures and `views/` its views; the
run's lines are in `runs/run14_excerpt.txt` and its record in
`runs/run14.rst`. `signoff/pending` keeps two own rows for the job's missed
engineering targets (`clock_skew`, `hold_handoff`); no sign-off item is
pending.

Own checks of run 14 (the step runner of `make signoff`): `judge-test`,
`power-test`, `scan-test` (16 of 16 chains shifted, 1,221 cycles, and a cut
chain fails), `xprop-test`, `measure-floorplan` and `measure-place` pass;
`measure-cts` and `measure-final` fail on the plan's clock skew alone (46.4
ps against 40).

Release 1.0:

The machine's `signoff` command is the project's sign-off; only `SIGNOFF
PASS` is signed off. `signoff/pending` lists every item that fails, with its
figure and cause. The whole run on run 11 (`signoff run
signoff/phe_engine.toml -j 8 --record` at `81206bb`, both modes, every
corner) gave `SIGNOFF PASS`:

| group | checks |
|---|---|
| passed (29) | lock, rebuilt, size, structure, placement, design, grid, bench, coverage, crossings, equiv, lvs, parasitics, electrical, corners, slack, rtl, power, macros, gatesim, drc, ir, exceptions, constrained, clocks, sdc, routing, mutants, goals |
| not applicable | frozen (nothing frozen), antenna (ASAP7 has no antenna rules), levels (flat), faults (none listed), record (written by this run) |

The first sign-off of run 11 (`4ee7902`) failed `slack` only on the pending
row of run 10's setup miss, under which nothing failed any more; that row is
removed. `runs/run11_excerpt.txt` holds the flow's and sign-off's lines,
`runs/signoff.csv` the figures.

Own checks beside it (in `make signoff`): the target judge fails the clock
skew target after the tree (`measure-cts`, `measure-final`) and passes at the floorplan and placement; the scan-shift
test through all 16 chains of the final netlist passes and fails on a cut
chain; the four-state test after reset passes 5 of 5 on the RTL and the
synthesized netlist and fails on a netlist with a removed reset.

## Release

Release 1.0 is commit `169ab7c` (tag `v1.0`), and stays buildable from it:

    git clone <repository> phe_engine && cd phe_engine
    git checkout 169ab7c        # or: git checkout v1.0
    make signoff                # every stage, own checks, sign-off (about 3 hours at 12 threads)
    signoff run signoff/phe_engine.toml --release

Run 12 cloned the repository into a fresh checkout with an empty `build/`
and ran `make signoff` at 12 threads. The step runner was stopped and run
again, and the checkout moved forward before the ECO, before sign-off and
once more after it, each time over commits that change no input of a stage
already run, so the content of every stage's inputs is that of `169ab7c`
(`runs/run12.rst` gives the order). No uninterrupted single `make signoff`
of one commit was run for 1.0.

| command (run 12) | result |
|---|---|
| `make signoff` at `79ff33f`, sign-off step (`signoff run signoff/phe_engine.toml -j 12`) | `SIGNOFF PASS`, 30 passed; not applicable: frozen, antenna, levels, faults |
| `signoff run ... -j 12 --release` at `79ff33f` | `SIGNOFF PASS`, 30 passed (`record` 21 of 21, `rebuilt` 6 of 6) |
| `make signoff SIGNOFF_CORES=8` at `169ab7c` (flow stages skipped by hash), step runner | `8 passed, 2 failed`: `measure-cts` and `measure-final` fail the plan's clock skew target alone |
| the same, sign-off step | `SIGNOFF PASS`, 30 passed |
| `signoff run signoff/phe_engine.toml -j 7 --release --out build/signoff/release` at `169ab7c` | `SIGNOFF PASS`, 30 passed (`record` 21 of 21, `rebuilt` 6 of 6) |

Synthesis in run 12 named two equal clone registers' outputs the other way
round from run 9 (`u_bcast.gen_clone[0].cl_sel[1]` and
`gen_clone[1].cl_sel[1]`); every later figure, the views and the final
picture equal run 11's.

Release 1.1 is the commit tagged `v1.1`. Its release run is one
uninterrupted `make signoff` at 12 threads (`NUM_THREADS=12`, sign-off at
`-j 12`) of that commit from a fresh clone with an empty `build/`, which
must reproduce run 14's record and views (`record`, `rebuilt`), and
`signoff run signoff/phe_engine.toml --release` beside its sign-off step.
The thread count is part of the build: detailed route and repair give other
results at another count. The commit after the tag records the release run
(`runs/runs.rst`). To build release 1.1:

    git clone <repository> phe_engine && cd phe_engine
    git checkout v1.1
    NUM_THREADS=12 make signoff     # about 2 h 15 min at 12 threads
    signoff run signoff/phe_engine.toml --release

Run 14, the deciding run, ran in a checkout whose earlier stages came from
run 13 by hash (synthesis and floorplan of `cf03489`); its ECO ran twice on
one routed database (`cc3cab3`, then `71b2e5c`), and finish, views and
sign-off once after the second. The ECO of `71b2e5c` wrote its database and
summary and then exited with status 1: a comment of `eco.tcl` was edited in
place while the stage ran (and put back a minute later), and OpenSTA's
`include_file`, which reads a script as it runs it, read the edited file's
last 181 bytes past the old end and stopped on the fragment
(`runs/run14.rst`, section Second ECO). The stage's inputs were unchanged,
so `make finish` went on from its database. The release commit carries that
comment edit; the flow from it keeps each stage's terminal output in
`build/flow/logs/<stage>.out`.

Run 15 is that release run: `git clone` of the repository into
`/var/cache/phe_engine/rel14`, `git checkout 82d3e4b`, `build/` a link to an
empty folder, `NUM_THREADS=12 make signoff` (12:50 to 14:46 UTC, 6,960 s),
and `signoff run signoff/phe_engine.toml -j 6 --release --out
build/signoff/release` started beside the sign-off step. Every stage summary
equals run 14's (the ECO: 2 rounds, 185 nets, setup +17.5 ps, hold +7.1 ps;
the ECO exited 0), and the six views equal the committed ones byte for byte.

| command (run 15, `82d3e4b`) | result |
|---|---|
| `make signoff`, step runner | `9 passed, 2 failed`: `measure-cts` and `measure-final` fail the plan's clock skew target alone (46.4 ps against 40) |
| the same, sign-off step (`signoff run signoff/phe_engine.toml -j 12`) | `SIGNOFF PASS`, 29 passed (`record` 21 of 21, `rebuilt` 6 of 6); not applicable: lock, frozen, antenna, levels, faults |
| `signoff run signoff/phe_engine.toml -j 6 --release --out build/signoff/release` | `SIGNOFF PASS`, 29 passed (`record` 21 of 21, `rebuilt` 6 of 6); not applicable: lock, frozen, antenna, levels, faults |
| `signoff run signoff/phe_engine.toml --only lock` in a clone of `82d3e4b` beside the lock | `PASS lock 3 of 3` |

The clone of run 15 lies where the sign-off command finds no lock to
compare (`lock` not applicable there); the lock check on a second clone of
the same commit passes.

## Build and test

Tools: the machine's `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3. The ASAP7 platform is read where
it lies in `$FLOW_HOME/platforms/asap7`. Build results go under `build/`,
which may be a link to a cache folder.

    make ci          # the landing test: what .ci/run calls
    make place       # synthesis, floorplan, placement (about 25 minutes on 8 threads)
    make signoff     # every stage to GDS and views, own checks, whole sign-off

`make ci` runs the model's unit tests, the target judge's self-test, the
integration figures' self-test (`make figures-test`), the power figures'
self-test (`make power-test`) and the SLVT share script's self-test
(`make vt-test`), then
`signoff run --only lock,design,bench,coverage,mutants` beside the flow
through global placement (`make global-place`: synthesis, floorplan, global
placement, scan stitching and the tie-cell split). On the globally placed
database it runs `signoff run --early` (constraints in both modes, taps) and
the scan targets (chains, pin sides), and on the floorplan the floorplan
targets (utilization, loop depth, pin sides, macros). The flow takes 6
threads and the sign-off checks 8 (`CI_FLOW_THREADS`, `CI_SIGNOFF_CORES`).
It closes with one `N passed, N failed` line. A fresh clone of commit
`d312395` with an empty build folder and an empty HOME (`.ci/run`) took
1,006 s and gave `7 passed, 0 failed`: the function checks took 577 s beside
the flow's 888 s, then early sign-off 79 s and the targets. The landing CI
passed again on `787e22b` in 1,015 s and on `e042f55` in 924 s. A fresh
clone of `7bd0354` with an empty HOME and an empty build folder passed
`.ci/run` in about 870 s (`7 passed, 0 failed`; flow 801 s, function checks
493 s beside it).

A fresh clone of `db67d97` (release 1.1's RTL and flow) with an empty HOME
and an empty build folder passed `.ci/run` in 989 s (`8 passed, 0 failed`,
`power-test` included); the commits after it change documents, pending
rows and the step runner's count after a halt.
A fresh clone of `b9bf69f` (release 1.1 and its release record) with an
empty HOME and an empty build folder passed `.ci/run` in 885 s (`8 passed,
0 failed`; flow 769 s, function checks 408 s beside it).

CI leaves out repair and legalization (`make place`) and every stage after
them, so it judges no legal placement, placed timing, slew or capacitance,
clone loads, loop stage balance or SLVT share; `make signoff` covers them.
The early tap rule judges only the cells that global placement leaves on a
row (85,243 of 85,342 in that run).

Stages after placement: `cts` (tree, clock-gate balancing, repair at SS and
FF), `grt`, `route` (fill, detailed route), `eco` (extraction, design-rule, setup and
hold repair, full reroute, at most four rounds, the best round kept; hold cells that setup-critical paths no longer need go
first), `finish`
(final timing, GDS, picture), `views` (LEF abstract, netlist, SPEF, SDC,
Liberty at SS, TT and FF, one session a corner). Each stage reruns when the
content of its inputs changes.

Other targets: `model-test`, `lane-test`, `ctl-test`, `front-test`,
`core-test` (unit benches), `scan-test` (shift through every chain of a
netlist; `SCAN_ODB` picks the database), `xprop-test` (four-state outputs
after reset), `measure-floorplan`, `measure-place`, `measure-cts`,
`measure-final` (the plan's targets that sign-off does not measure),
`unit-image` (the placement picture by unit, from `UNIT_IMAGE_DEF`, by
default the build's placed DEF; it is no stage's input).

## Hand-off

Built by `make signoff` from the final database; the committed copies in
`views/` are release 1.1's (run 14). `build/flow/results/6_final.gds` (GDS, streamed with the platform's layer
map), `build/flow/views/` (`phe_engine.lef` abstract, `phe_engine.v` netlist,
`phe_engine.spef`, `phe_engine_{func,shift}.sdc`, `phe_engine_{ss,tt,ff}.lib`), the RTL,
the reference model, the bench and the flow. `views/` holds committed copies
of the abstract, the Liberty models and the SDC; sign-off's `rebuilt` check
compares them with the ones just built, and the hand-off views' notes say
what they leave out. The integration notes give the placement of eight
instances, the port budgets and clock arrivals, reset, scan, power and what
was not checked at the top level.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | block specification, unit interfaces, implementation plan (floorplan, power, clocks), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file; `rtl/mem/` macro models |
| `model/` | bit-exact Python reference model, its tests, the case generator |
| `tb/` | top-level testbench |
| `tests/` | unit benches, scan and four-state tests, `tests/cases/` generated inputs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make files |
| `scripts/` | own measurements and the target judge |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed hand-off views, compared by sign-off with the built ones |
| `runs/` | run table, records, pictures and report excerpts |

## Closed and open

Release 1.1 (run 14 unless named):

- Closed: `SIGNOFF PASS` on run 14 (29 passed), recorded with its views;
  the locked limits and the locked bench unchanged (`signoff lock` 3 of 3).
- Closed: the recovered RTL at full size, bit for bit the function of 1.0
  (locked bench 16 of 16; `core-test` compares 13 stimulus sets from two
  power-up states with release 1.0 port by port, 0 mismatches); 14,854 scan
  flip-flops (target 15,000); cell area 12,984.4 um2 (13,240); power 50.24
  mW (64.0), logic power 40.78 mW (43.1), macro power 9.47 mW with each macro
  clock pin gated by its port's access; the outline at 54% (die 27,373.7
  um2); loop stage balance 90 ps placed, 88 after the tree and final; loop
  depth 8; clone loads 19; lane guides that converge (not used: about -100
  ps of setup); coverage and mutants pass (survivors below).
- Closed: run 13b's setup miss (-10.6 ps) and slew misses (6 pins): run 14's
  tree (far taps, macro clock gates on leaf nets) and an ECO with a
  design-rule round, neighbours-only release on a failed locked
  legalization and the best round kept close setup at +17.5 ps at SS with no
  slew or capacitance miss.
- Open: hold at SS +4.9 ps against the job's 6 ps (`hold_handoff`), on the
  `scan_in[7]` port path; FF +7.2 ps; between registers +28.2 ps at SS and
  +9.3 ps at FF. The ECO times port budgets from a reference pin chosen over
  SS and FF together, sign-off from one chosen at each corner alone, and
  read the path 2.2 ps better than sign-off.
- Open: clock skew 46.4 ps against the plan's 40 ps (`clock_skew`; run 13:
  61.7 ps, release 1.0: 57.4 ps).
- Open: the tree and global route stages read the SDC before any parasitics,
  so their port budgets count from a reference pin chosen without wires (run
  14's first ECO, which did the same, read a `scan_in` hold path 14.5 ps
  better than sign-off). Only the ECO reads the SDC after extraction.
- Open: an incremental ECO round (only the touched nets rerouted) stopped the
  detailed router with signal 11 on run 13's routed database, so every round
  reroutes every signal net.
- Mutants of the 1.1 RTL that survive the locked bench (sign-off `mutants`:
  86.7% of 30, control 95.0% of 20), each caught by a unit bench: RSM1's
  `read_done` stuck at 1 (`tests/front`, memory bench), a square row select
  stuck at 1, a carry bit of bin 0's `q` add stuck at 1 and bin 3's tie
  parity with `p6[0]` stuck at 0 (`tests/lane`, its `slots` case), and lane
  1's `busy` stuck at 1 in its clock-gate enable (`tests/lane`, the idle
  gated-clock check).
- Release 1.0's surviving mutant in `grid_ctrl`'s second queue entry is
  gone in 1.1: the entry is removed, and the assertion `a_queue` stands for
  it.
- Two register cuts that came after the freeze (16 flip-flops in `bcast`, a
  `trial_caller` clear condition) are not in 1.1.

Release 1.0 (run 11 unless named):


Closed:

- Sign-off: `SIGNOFF PASS` on run 11 (section Sign-off) and on the release
  build, run 12, with `--release` (section Release); the locked limits
  unchanged.

- RTL at full size with `LANES` = 3, every unit and all five macros; the bench
  matches the model bit for bit in all twelve runs; `ws_tlast` framing is
  checked and counted in `FRAME_ERRORS`.
- Layout on the outline of RTL freeze: placement, clock trees with balanced
  clock gates, global route without overflow, detailed route and ECO with no
  violation, GDS, hand-off views (`views/`, checked by `rebuilt`).
- Port skew (sign-off `clocks`): ring stage 1, 60.8 ps after the mean in run
  9, is within 10 ps of it since run 10; every port register lies within 36.3 ps at SS
  against 46.9. Clock-pin slew 22.4 ps at TT against 60.
- Setup and hold met in `func` and `shift` at SS, TT and FF on extracted
  parasitics (setup +6.1 ps at SS, hold +4.4 ps at FF); `rs_tready`'s hold
  cell, which run 10's only setup miss ran through, is removed by the ECO; power, IR drop (block share 2.0% met),
  DRC, LVS, crossings, gate simulation, equivalence to the synthesized netlist
  and to the RTL (`rtl` 6 of 6) pass.
- Integration notes with run 11's figures (`doc/integration.rst`; the view
  figures generated by `make integration-figures`).
- Loop stage balance within 100 ps at every stage: 84 ps placed, 83 after
  the tree, 82 final (`measure-*`, data pins, placement parasitics), 92.0 ps
  on sign-off's extracted timing at SS (run 11). Runs 9 to 11 had read 130
  to 178 ps after the tree because the measurement counted the scan links
  into the stage registers' SI pins, which hold repair slows; they belong to
  shift mode and to no loop stage (`169ab7c`).

Open:

- Clock skew 57.4 ps against the 40 ps target (insertion 291.4 ps meets
  300): three `res_fmt` entry-gate groups stay 32 to 38 ps late; a fifth
  balancing scheme (trial 9, `runs/run11.rst`) reached 50.9 ps and was not
  taken; row `clock_skew`.
- Hold at FF is +4.4 ps inside the block (a scan link). The sign-off
  command's closing notes give flat top-level timing on this kit as reading
  a block's inner hold 4 to 6 ps worse than alone; no flat top-level timing
  was run here.
- Carry-forward acts only on lagging strands, because strands ahead of the
  in-phase strand are not simulated. The fitted CF lies high on the model's
  synthetic wells: on the workload case (40 wells) the mean CF error is 299
  units of 2^-14, 35 of the 40 fits lie above the truth (mean +265), and the
  mean IE error is 30 units. The RTL matches the model bit for bit, so it
  has the same bias (specification, Known limitations).
- The cell count: 86,161 placed cells at `LANES` = 3 (runs 9 to 11), 72% over the
  statement of work's estimate of about 50,000. The three lanes alone are
  55,645 synthesized cells, so no lane count from 3 to 6 comes near the
  estimate (implementation plan, Size).
- Mutants that survive the bench: NSM0's model read data bit 16 inverted on
  idle edges, which no port can see because every reader takes read data
  only in the cycle its request marks (specification, Memories), and which
  the memory unit bench (`tests/front`) catches, since it checks that a
  model's output holds between reads; a lane
  clock gate held open (caught only by the lane unit bench, `tests/lane`);
  and `grid_ctrl`'s second queue entry, which is unreachable (specification,
  Known limitations).
- The instances cannot abut. The statement of work puts each stream on the
  ring's edge (`ws_` west, `rs_` east), so an abutted neighbour covers the
  stream pins, and 34 `ws_` pins face an `rs_` pin across the boundary. The integration notes place the instances with a channel of
  about 6 um (an estimate, not routed), which the ring crosses on M4.
- The abstract obstructs M1 to M9 over the whole outline, so the top can
  route nothing over the block.
- Lane placement guides: the placer diverged with region guides (GPL-0304),
  so lanes were placed by connectivity. On the 1.1 netlist the cause was
  found (bands too small for their lanes once the placer charges each with
  the pin-channel blockage) and the guides converge, but they cost about 100
  ps of setup outside the lanes (implementation plan, Placement by unit).
