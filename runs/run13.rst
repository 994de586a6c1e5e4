Run 13: release 1.1, the first full run of the recovered RTL
==============================================================

Run 13 builds release 1.1's RTL freeze (``cf03489``) on the outline fixed
at the freeze (``6a4133b``) in ``/work``'s main checkout at 12 threads, from
synthesis to the timing ECO, from commit ``2ca6cae`` (the commits after
``6a4133b`` up to it change documents only). The ECO of ``2ca6cae`` ended
in an error after its fourth round; the ECO was fixed (``6240712``) and run
again on run 13's routed database (run 13b below).

Stages
------

=================  ==================================================================================
stage              result
=================  ==================================================================================
synthesis          84,936 cells, 14,860 flip-flops (1.0: 87,402 and 18,359)
floorplan          14,854 flip-flops swapped to scan, 6 synchroniser first stages plain; 12,093.2 um2
                   of cells, 2,200.4 um2 of macros, core 132.840 x 199.260 um, utilization 0.540
global placement   16 chains, 14,854 flops in 35 clock groups (15 on ``core_clk``, 1 on ``cfg_clk``)
placement          83,499 cells, 2,524 buffers, 12,179.9 um2, utilization 0.543; setup 0.0 ps at SS
``measure-place``  8 of 8 pass: scan flip-flops 14,860 (target 15,000); loop stage slacks 168, 140,
                   212, 206, 169, 194, 194, 122 ps (spread 90 against 100); clone loads worst 19
clock tree         2,920 clock cells, 3,501 repair cells (2,595 hold cells); setup -8.8 ps at SS
                   after repair, hold met at SS and FF with the 12 ps margin; 679 s
tree at TT         ``core_clk`` skew 61.7 ps, insertion 294.2 ps (269.9 to 331.6); worst clock-pin
                   slew 65.9 ps at ``u_rsm0.u_clk_gate.u_icg/CLK``; 1,149 port registers -21.7 to
                   +17.7 ps about the mean
tree, own judge    stage slacks 165, 139, 209, 202, 168, 193, 194, 121 ps (spread 88); clock skew
                   fails (61.7 against 40); 8 of 9 pass (a probe run of ``scripts/measure.tcl`` on
                   ``4_cts.odb``)
global route       no overflow; setup -47.7 ps at SS routed, -40.7 ps after repair (695 repair
                   cells); hold met
detailed route     0 violations, 651 s
ECO (``2ca6cae``)  routed and extracted: setup -5.8 ps at SS, hold -6.6 ps at FF; rounds 1 to 4 read
                   setup -4.9, -0.1, -1.1 and -0.6 ps at SS after each full reroute; after round 4
                   ``check_placement`` failed (DPL-0033: ``u_trial_caller.s1_m[13]_reg`` over a
                   ``NOR2x2`` that setup repair had sized up), and the stage stopped (5,755 s with the
                   stages before it)
=================  ==================================================================================

Worst paths
-----------

Global route's worst setup path at SS is ``u_trial_caller.s1_factor[17]_reg``
to ``s2_pp2[22]_reg`` (-40.7 ps). Its launch clock arrives at 469.3 ps and
its capture clock at 367.3 ps: both registers are on the ungated tree, under
different level-3 trunk buffers (``clkbuf_3_5_0_core_clk`` with 41.3 fF on
its net, 76.3 ps, then ``clkbuf_5_20_0`` with 14 loads, 81.8 ps; against
``clkbuf_3_4_0`` with 17.0 fF, 63.1 ps, then ``clkbuf_5_17_0``, 43.5 ps).
Every tree buffer is a ``BUFx12``, and the gate taps and macro gates that
the tree stage hangs on trunk nets load them unevenly. On ``4_cts.odb``
(placement parasitics, SS) the ungated registers' mean arrivals by level-3
trunk buffer run from 439.1 ps (``clkbuf_3_4_0``) to 478.2 ps
(``clkbuf_3_5_0``), and the whole tree's registers from 407.1 to 529.6 ps.
This is the cause of both the clock skew miss and the setup path: the
extracted routes bring the path to -5.8 ps, and the ECO's sizing to within
1 ps.

Run 13b: the ECO again
----------------------

The ECO of ``6240712`` differs in two points, and reran on run 13's routed
database (``5_2_route.odb``), followed by the final report, the GDS and the
views, at 12 threads:

- A round whose legalization with every unchanged cell locked leaves
  overlaps legalizes again with every cell free. Without it, run 13's ECO
  stopped with DPL-0033.
- The ECO's setup margin goes from 5 to 8 ps: run 13's reroutes took paths
  repaired to +5 ps down to -0.1 to -1.1 ps.

=========  =======================================================================
round      result (setup at SS after the round's full reroute, the stage's extraction)
=========  =======================================================================
routed     setup -5.8 ps at SS, hold -6.6 ps at FF
1          free legalization after the locked one left overlaps; 129 nets; setup -17.2
           ps, hold -4.3 ps SS, -8.7 ps FF
2          free legalization again; 60 nets; setup -8.4 ps, hold met
3          locked legalization; 22 nets; setup -9.6 ps
4          locked legalization; 8 nets; setup -10.6 ps at SS (``u_trial_caller.s1_factor[11]_reg``
           to ``s2_pp1[23]_reg``; the next path -1.8 ps), hold met (worst +6.5 ps at FF,
           ``u_grid_ctrl.rsm_wdata[32]_reg`` to RSM0)
stage      1 hold cell removed, 4 rounds, 219 nets changed, 0 router violations, 3,048 s
=========  =======================================================================

The free legalization moves cells that no repair touched, and their nets
reroute with them: round 1's setup fell from -5.8 to -17.2 ps, and the
rounds after it did not win it back. Run 13's first ECO, with the locked
legalization alone, had reached -0.6 ps when it stopped. The fallback
needs to free only the cells next to an overlap. The setup paths are the
``trial_caller`` product paths whose launch and capture registers sit under
the early and the late trunk branches (section Worst paths).

Clock tree trials for the next run
----------------------------------

Both trials rebuild the tree on run 13's placement; neither run 13 nor 13b
uses them. Trial figures come from the tree stage alone (placement
parasitics), not from routed timing.

- Macro clock gates on the leaf net (branch ``j-cts``, ``c61d2da``, 2
  threads): each macro clock gate joins the leaf net of the ungated register
  nearest its macro pin, in place of the trunk net above it. The worst
  clock-pin slew at TT goes from 65.9 ps (``u_rsm0.u_clk_gate.u_icg/CLK``)
  to 48.4 ps (a ring register), the macro inputs' hold at FF from 3.9 to 8.9
  ps, their setup at SS from 292.2 to 242.2 ps; skew stays 61.7 ps; hold
  cells 2,766 against 2,595 (the thread count differs, so the cell counts
  are not strictly comparable).
- Far taps (trial B1 of ``runs/trials_1_1.rst``, ``bc1d8e7``, 3 threads):
  every clock-gate tap still more than 30 ps off after the balancing rounds
  is trimmed like a port tap. Skew at TT 46.4 ps against 61.7, insertion
  292.5 ps, port registers within 26.1 ps, hold cells 2,767.
- Both together (``2c0648e``'s tree stage on run 13's placement, 12
  threads, the flow's margins): skew at TT 46.4 ps, insertion 292.4 ps
  (270.1 to 316.4); worst clock-pin slew at TT 48.4 ps; port registers -21.2
  to +19.3 ps about the mean at TT, within 26.1 ps at SS or FF; macro clock
  pins +50.1 to +60.7 ps after the register mean at SS; macro inputs' hold
  +8.9 ps at FF and setup +241.9 ps at SS; setup -8.4 ps at SS after the
  stage's repair (run 13: -8.8); 3,804 repair cells, 2,914 of them hold cells
  (run 13: 3,501 and 2,595); 761 s.
- Trunk balance (not run in the flow): a probe on ``4_cts.odb`` that sized
  trunk buffers against the spread of the register arrivals read arrivals
  after each swap without new parasitics, so its figures are not used.
  The cause it aimed at stands (section Worst paths): every tree buffer is
  a ``BUFx12`` and the trunk nets carry unequal loads.

Sign-off of run 13b
-------------------

``signoff run signoff/phe_engine.toml -j 12 --out build/signoff/run13b`` at
``6240712`` (not ``--record``: the run does not pass, so ``views/`` and
``runs/signoff.csv`` stay release 1.0's) gives ``SIGNOFF FAIL``: 26 passed;
failed ``slack``, ``electrical``, ``rebuilt`` and ``record``.
``runs/run13_excerpt.txt`` holds the lines.

- ``slack``: setup at SS in ``func`` -10.6 ps,
  ``u_trial_caller.s1_factor[11]_reg`` to ``s2_pp1[23]_reg``, 2 of 30,294
  endpoints (-12.5 ps in all). Every other item of the 36 passes: setup
  +125.0 ps at TT and +190.5 ps at FF; hold +25.7 ps at SS, +17.8 ps at TT
  and +6.5 ps at FF, the same in both modes.
- ``electrical``: slew at SS, 6 pins at 387.7 ps against 320 ps in both
  modes, on two nets of the logic behind ``u_trial_caller.rc_lane[8]`` and
  ``rc_lane[9]``. No stage after global route repairs design rules.
- ``rebuilt`` and ``record``: the build against release 1.0's committed
  views and figures (cell area, core and die area, power, synthesized cells,
  endpoints and wire length move by more than their tolerance).
- Passed: lock, size, structure, placement, grid, bench, design, crossings,
  equiv, coverage (lines 99.6%, branches 97.9%), lvs, macros, parasitics,
  corners, power, gatesim (24 of 24), drc, ir, rtl (7 of 7), mutants
  (86.7% of 30, control 95.0% of 20), exceptions, clocks (port skew 32.5 ps,
  clock slew 55.9 ps at TT against 60), constrained, sdc, goals.

=================================  ===============  ===============  ================
figure (sign-off)                  1.0 (run 11)     1.1 target       run 13b
=================================  ===============  ===============  ================
registers                          18,359           --               14,860
scan flip-flops (chains)           18,353           at most 15,000   14,854
cell area                          14,392.8 um2     at most 13,240   12,971.4 um2
power at TT, workload              80.11 mW         at most 64.0     50.14 mW
logic power (less macros)          49.01 mW         at most 43.1     40.67 mW
macro power                        31.10 mW         reported         9.47 mW
clock power                        18.48 mW         --               15.24 mW
sequential power                   23.40 mW         --               18.39 mW
combinational power                7.12 mW          --               7.04 mW
internal / switching / leakage     58.36 / 13.48    --               30.05 / 11.83 /
                                   / 0.77 mW                         0.76 mW
die                                29,894.9 um2     below 1.0        27,373.7 um2
worst hold, SS and FF, both modes  +4.4 ps          at least +6      +6.5 ps (FF)
clock skew at TT (flow)            57.4 ps          40 ps            61.7 ps
IR drop                            1.040%           --               0.734% (5.1 mV)
placed cells (final)               93,554           --               90,701
utilization (final)                --               --               57.8%
=================================  ===============  ===============  ================

Each macro clock's active share on the workload (``scripts/power_figures.py``
on the run's activity): NSM0 ``rclk`` 14.30%, ``wclk`` 1.97%; NSM1
``rclk`` 9.53%, ``wclk`` 1.31%; TCM ``rclk`` 8.42%, ``wclk`` 3.49%; RSM0
and RSM1 ``clk`` 3.29% each; 5.70% on average, against 100% in 1.0. 11,288 of
the 14,860 registers (75.96%) sit behind a clock gate, and ``core_clk``
registers see 76.96% of a free clock's pulses.
