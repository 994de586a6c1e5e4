# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing for a 16-point grid of carry-forward (CF) and incomplete-extension (IE)
rates on parallel lanes, refines the grid three times and returns the fitted
rates. It is one flat ASAP7 block at 1,066 MHz with five SRAM macros. Its
documents are in `doc/`: the block specification with the unit interfaces,
and the implementation plan, which gives the floorplan, power and clocking.

![final layout, run 6: macros, M4-M7 wires, M8-M9 straps](runs/run6_final.png)

**Status: not signed off.** The last complete run is run 6 (`SIGNOFF OPEN`,
27 checks passed, `rtl` and `clocks` open). Run 7, the closing run with this
round's fixes (RTL without merged or dead registers, tie cells at placement,
scan chains by clock group, the new clock tree and power grid), is routed
with no violation but stopped in the ECO: setup misses by 17.4 ps at SS on
three endpoints of one path (`u_key_norm.bank_cfg` to
`u_trial_caller.s1_factor`). On its routed database sign-off's `rtl`,
`equiv`, `clocks`, `ir` (1.043%) and `power` pass and `slack` fails
(`runs/run7.rst`). No release was made. The tables below give run 6's final
figures unless run 7 is named.

## RTL freeze

The RTL changed once after the freeze at `7766bb4`, in `23a43ef`: sign-off
`rtl` on run 6 reported 88 RTL registers with no partner (registers that
synthesis merges or removes as unloaded), and the RTL now writes each once.
The RTL is frozen again at `23a43ef`. The next change is planned from run 7's
timing report: register the selected bank's `ie_est` in `trial_caller` a
stage ahead.

## Targets against results

Figures name the run that made them (`runs/runs.rst`, one record a run).
Run 6 is the RTL at the freeze with the flow of commit `e02e45f`; its final
report, views and sign-off ran with the constraints of `7766bb4`.

| target | limit | result | source |
|---|---|---|---|
| core_clk | 938 ps (1,066 MHz) | setup +10.1 ps SS, +144.7 TT, +187.6 FF; hold +24.4 ps SS, +11.4 TT, +0.8 FF (func) | run 6, sign-off `slack` |
| shift mode | 10 ns on both clocks | setup +737.2 ps SS, hold +0.8 ps FF; all 36 slack items pass | run 6, sign-off `slack` |
| cfg_clk | 5 ns | met in both modes at every corner | run 6, sign-off `slack` |
| throughput | <= 1,650 cycles/well at 4 lanes | 1,799 at 3 lanes = 1,199 scaled (6 passes a level) | sign-off `goals`, bench `workload` |
| lane loop latency | <= 8 cycles | 8 (`LOOP_LAT`) | sign-off `goals` |
| ring latency | exactly 2 cycles | 2 | sign-off `goals` |
| die / core | 1.5:1, long edges W/E | die 141.6 x 211.1 um (29,895 um2), core 138.9 x 208.4 um (28,950 um2) | run 6, sign-off `placement` |
| utilization | 54% starting | 54.0% at the floorplan, 54.4% placed, 59.0% final (cells, taps, macros) | run 6 |
| cell count | ~50,000 placed (estimate) | 87,225 synthesized, 85,837 placed, 97,023 final (LANES = 3) | run 6 |
| power | on the sustained workload | 80.0 mW (clock 18.3, macros 31.1, leakage 0.77) at TT over 73.1 us | run 6, sign-off `power` |
| static IR drop | <= 3% per rail, 1.5 mW a macro | 2.87% (20.1 mV), fed over the M9 pins | run 6, sign-off `ir` |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS by trace passes | run 6, sign-off |
| signal layers | M2 to M7; M8, M9 power | met | run 6, sign-off `routing` |
| clock skew, insertion at TT | 40 ps, 300 ps (engineering targets) | 63.1 ps (miss), 311.1 ps (miss) after the tree; arrivals on the extracted layout in the integration notes | run 6 tree, `flow/scripts/clock_tt.tcl`; sign-off `clocks` |
| port skew, clock slew | sign-off `clocks` | 50.3 ps against 46.9 on one ring register; 81.2 ps slew on 8 pins against 60 (open) | run 6, sign-off `clocks` |
| SLVT share | <= 35% | 0% (LVT only) | run 6 final, `scripts/measure.tcl` |
| clone loads | <= 24 | worst 18 over 653 copies | run 6 final |
| loop stage balance | worst slacks within 100 ps | spread 49 ps (0: 422 ... 7: 422) | run 6 final |
| loop depth | 8 registers | 8 | run 6 final |
| scan | ~16 chains, per clock | 16 (15 core_clk, 1 cfg_clk), 18,339 flops; shift test passes on the final netlist | run 6, `tests/scan` |
| function | bench, gate simulation, coverage, mutants | bench 16 of 16; gatesim 24 of 24 (synthesized and final); lines 99.0%, branches 98.3%; mutants 96.7% and 90% | run 6, sign-off |
| equivalence | final against synthesized; final against RTL | equiv passes; rtl open (772 of 19,163 registers unproved) | run 6, sign-off |

The cell count stays above the 50,000 estimate with `LANES` at its minimum of
3; the implementation plan's section Size gives the count by unit. Nothing is
padded or cut.

## Sign-off

The machine's `signoff` command is the project's sign-off; only `SIGNOFF
PASS` is signed off. `signoff/pending` lists every item that fails, with its
figure and cause. The whole run on run 6 (`signoff run
signoff/phe_engine.toml --record`, both modes, every corner) gave:

| group | checks |
|---|---|
| passed (27) | lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions, rebuilt, goals |
| open (2) | rtl (772 of 19,163 registers and 17 macro inputs unproved; cause not found), clocks (port skew on one ring register, clock slew on 8 pins) |
| not applicable | frozen, antenna (ASAP7 has no antenna rules), levels (flat), faults, record (first recording) |

Own checks that stand beside it: the target judge on the final database
(`measure-final`: 7 of 8, the clock targets miss), the scan-shift test
through all 16 chains of the final netlist (passes, and fails on a cut
chain), the four-state test after reset on the RTL and run 6's synthesized
netlist (`xprop-test`: 5 passed, and it fails on a netlist with a removed
reset).

`runs/run6_signoff.txt` holds its lines, `runs/signoff.csv` its figures.

## Build and test

Tools: the machine's `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3. The ASAP7 platform is read where
it lies in `$FLOW_HOME/platforms/asap7`. Build results go under `build/`,
which may be a link to a cache folder.

    make ci          # the landing test: what .ci/run calls
    make place       # synthesis, floorplan, placement (about 25 minutes on 8 threads)
    make signoff     # every stage to GDS and views, own checks, whole sign-off

`make ci` runs the model's unit tests, the target judge's self-test and the
integration figures' self-test (`make figures-test`), then
`signoff run --only lock,design,bench,coverage,mutants` beside the flow
through global placement (`make global-place`: synthesis, floorplan, global
placement, scan stitching and the tie-cell split). On the globally placed
database it runs `signoff run --early` (constraints in both modes, taps) and
the scan targets (chains, pin sides), and on the floorplan the floorplan
targets (utilization, loop depth, pin sides, macros). The flow takes 6
threads and the sign-off checks 8 (`CI_FLOW_THREADS`, `CI_SIGNOFF_CORES`).
It closes with one `N passed, N failed` line. A fresh clone of commit
`2f880e3` with an empty build folder and an empty HOME (`.ci/run`, flow 6
threads, sign-off `-j 6`) took 1,107 s and gave `6 passed, 0 failed`: the
function checks took 454 s beside the flow's 968 s (global placement 735 s),
then early sign-off 100 s and the targets 35 s.

CI leaves out repair and legalization (`make place`) and every stage after
them, so it judges no legal placement, placed timing, slew or capacitance,
clone loads, loop stage balance or SLVT share; `make signoff` covers them.
The early tap rule judges only the cells that global placement leaves on a
row (85,243 of 85,342 in that run).

Stages after placement: `cts` (tree, clock-gate balancing, repair at SS and
FF), `grt`, `route` (fill, detailed route), `eco` (extraction, setup and
hold repair, full reroute, at most three rounds), `finish`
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

`build/flow/results/6_final.gds` (GDS, streamed with the platform's layer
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

Closed (run 6):

- RTL at full size with `LANES` = 3, every unit and all five macros; the bench
  matches the model bit for bit in all twelve runs; `ws_tlast` framing is
  checked and counted in `FRAME_ERRORS`.
- Loop stage balance met (49 ps spread) with the loop at exactly 8 cycles.
- Layout: placement on the designed L floorplan, clock trees with balanced
  clock gates (hold repair 6,243 cells, down from 29,305 in run 4), global
  route without overflow, detailed route and ECO with no violation, GDS.
- Timing met in `func` and `shift` at SS, TT and FF on extracted
  parasitics; power, IR drop, DRC, LVS, crossings, gate simulation and
  equivalence to the synthesized netlist pass.
- Hand-off views built and committed (`views/`), checked by `rebuilt`.

Open:

- Run 7 setup: 17.4 ps short at SS after the ECO's second round on
  `u_trial_caller.s1_factor[17..19]` (from `u_key_norm.bank_cfg`); the ECO
  stage then ended in an error whose log was lost (`runs/run7.rst`). No final
  database, GDS, views, whole sign-off or release for run 7.
- Clock skew 51.6 ps against the 40 ps target (run 7 tree; insertion 295.1
  ps meets 300); `signoff/pending` row `clock_skew`.
- Integration notes and views still carry run 6's figures. The notes'
  abutment counts, ring margin and port timing are generated from the views
  (`make integration-figures`, `INTEGRATION_VIEWS` and `INTEGRATION_RUN`
  name the views and their run), so they follow the views of the closing run.
- Carry-forward acts only on lagging strands, because strands ahead of the
  in-phase strand are not simulated. The fitted CF lies high on the model's
  synthetic wells: on the workload case (40 wells) the mean CF error is 299
  units of 2^-14, 35 of the 40 fits lie above the truth (mean +265), and the
  mean IE error is 30 units. The RTL matches the model bit for bit, so it
  has the same bias (specification, Known limitations).
- The cell count: 85,837 placed cells at `LANES` = 3, 72% over the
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
- Lane placement guides: the placer diverges with region guides (GPL-0304),
  so lanes are placed by connectivity (implementation plan, Placement by
  unit).
