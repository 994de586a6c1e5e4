# phe_engine

`phe_engine` is the signal-normalization and phasing-estimator engine of a DNA
sequencing accelerator. For every well it normalizes 64 flows of raw signal
from the key flows, makes trial base calls, simulates the strand population's
phasing for a 16-point grid of carry-forward (CF) and incomplete-extension (IE)
rates on parallel lanes, refines the grid three times and returns the fitted
rates. It is one flat ASAP7 block at 1,066 MHz with five SRAM macros. The block
specification is `spec/phe_engine.rst`; the physical plan is `doc/plan.rst`.

![placed layout, run 4](runs/run4_place.png)

**Status: not signed off.** The design is placed at full size on the planned
floorplan and globally routed with no overflow; detailed routing, GDS and the
full sign-off run are open.

## Targets against results

Figures name the run that made them (`runs/`); "run 4" is the placed database
of commit `5dc42e8`.

| target | limit | result | source |
|---|---|---|---|
| core_clk | 938 ps | placed WNS +6.4 ps at SS, estimated wires | run 4 placement |
| cfg_clk | 5 ns | met at placement | run 4 placement |
| throughput | <= 1,650 cycles/well at 4 lanes | 1,799 at 3 lanes = 1,199 scaled (6 passes a level) | bench `workload` |
| lane loop latency | <= 8 cycles | 8 (`LOOP_LAT`) | bench `workload` |
| ring latency | exactly 2 cycles | 2, 26,198 frames | bench `workload` |
| starting utilization | 54% | 54.39% at the floorplan | run 4 floorplan, `scripts/measure.tcl` |
| outline | 1.5:1, long edges W/E | 142.0 x 213.0 um core | run 4 floorplan |
| pins by edge | W: ring in, ws; E: ring out, rs; N: ctl, clocks, scan | all 825 on their edge; ring bits level | run 4 placement |
| SLVT share | <= 35% | 0% (LVT only) | run 4 placement |
| clone loads | <= 24 | worst 18 over 653 copies | run 4 placement |
| loop stage balance | worst slacks within 100 ps | spread 464 ps (miss) | run 4 placement |
| loop depth | 8 registers | 8 | run 4 placement |
| scan | ~16 chains, per clock | 16: 15 core_clk, 1 cfg_clk | run 4 placement, scan-shift test |
| size | ~50,000 placed cells (estimate) | 87,468 placed at LANES = 3 (78% over) | run 4 placement |
| clock skew, insertion at TT | 40 ps, 300 ps | 78.9 ps (miss), 285.6 ps | run 4 clock tree |
| setup and hold after the tree and global route | met at SS and FF | setup -16.0 ps at SS (TNS -85.3), hold met at SS and FF; no overflow | run 4 global route, estimated parasitics |
| setup/hold at SS and FF after routing, IR drop, DRC, LVS | sign-off | not run: no routed database of the current RTL | |
| bench, coverage, mutants | sign-off function checks | pass (bench 16 of 16, coverage 3 of 3, mutants 2 of 2) | `signoff run --only lock,design,bench,coverage,mutants` at `5dc42e8` |

The cell count is above the estimate with `LANES` at its minimum of 3; the
specification's section Size gives the measured breakdown. Nothing is padded
or cut.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a
link to a cache folder.

    make ci          # the landing test: what .ci/run calls
    make place       # synthesis, floorplan, placement (about 25 minutes on 8 threads)
    make signoff     # every stage to GDS and views, own scripts, whole sign-off

`make ci` runs the model's unit tests, the target judge's self-test,
`signoff run --only lock,design,bench,mutants`, the flow through placement,
`signoff run --early` on the placed database, and the floorplan and scan
targets. It closes with one `N passed, N failed` line.

Other targets: `model-test`, `lane-test`, `ctl-test`, `front-test`,
`core-test` (unit benches), `scan-test` (shift through every chain of the
placed netlist), `xprop-test` (four-state outputs after reset, RTL and
netlist), `measure-floorplan`, `measure-place`, `measure-cts`,
`measure-final`, `cts`, `grt`, `route`, `finish`, `views`.

## Layout of the repository

| folder | contents |
|---|---|
| `spec/` | block specification, unit interfaces |
| `doc/` | plan (floorplan, power, clocks), interface, design review |
| `rtl/` | SystemVerilog, one module a file; `rtl/mem/` macro models |
| `model/` | bit-exact Python reference model, its tests, the case generator |
| `tb/` | top-level testbench |
| `tests/` | unit benches, scan and four-state tests, `tests/cases/` generated inputs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make files |
| `scripts/` | own measurements and the target judge |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Closed and open

Closed (commit `5dc42e8`):

- RTL at full size with `LANES` = 3, every unit and all five macros; the bench
  matches the model bit for bit in all twelve runs; coverage passes.
- Placement on the designed floorplan with setup met at SS on estimated wires.
- Starting utilization, pins, macro orientation, scan chains, SLVT share and
  loop depth measured and met.

Open:

- Loop stage balance misses (`runs/run3.rst` gives the cause and the planned
  moves).
- Detailed routing, GDS, LEF abstract and Liberty views, and the full
  sign-off run in both modes: the back-end scripts exist (`flow/backend.mk`);
  run 4 reached global routing (setup -16.0 ps at SS, no overflow).
- Clock skew 78.9 ps against 40: branches behind clock gates are clocked
  late, which also costs 29,305 hold buffers (`runs/run4.rst`).
- Lane placement guides: the placer diverges with region guides (GPL-0304),
  so lanes are placed by connectivity.
- The cell count stays 78% over the estimate at the minimum lane count.
- RTL freeze is not declared.
