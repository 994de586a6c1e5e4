Run 11: hold-cell recovery in the ECO
=====================================

Run 11 starts from run 10's routed database (``5_2_route.odb``: run 9's
placement, the clock tree, global and detailed route of ``e22242c``) and
reruns the ECO, the final report and the views from ``4ee7902`` at 12
threads. Its sign-off ran from ``81206bb`` (pending row removed).
``runs/run11_excerpt.txt`` holds the tools' lines; ``runs/run11_final.png``
is the final layout.

Diagnosis of run 10's setup miss
--------------------------------

Run 10 failed sign-off on one item: setup at SS in ``func``, -3.8 ps from
``rs_tready`` to ``u_res_fmt.rs_tdata[27]_reg/D`` (3 of 37,227 endpoints).
Sign-off's path (``timing/func/SS/setup.rpt``) reads: input delay 470 ps
from the reference register's clock pin at 395.5 ps, then ``hold8016``
(``HB4xp67``, 77.3 ps), the input buffer (39.1 ps), ``INVx1`` (76.5 ps, 158
ps of slew), a ``BUFx2`` to 21 loads (92.0 ps), ``AND3x1`` and ``AO21x1``;
the capture register's clock arrives at 337.6 ps. Every one of the 17
endpoints below +7 ps at SS was an ``rs_tready`` path.

The hold cell at the port is no longer needed. Sign-off's hold slacks from
``rs_tready`` are +65.4 ps at FF (``u_res_fmt.sent_reg``), +97.3 ps at TT
and +151.4 ps at SS. A probe on run 10's final database (the flow's
extraction at SS and FF) reads the cell at 51.6 ps at SS and 34.0 ps at FF
on the worst hold path through it, and finds it the only one of 2,964 hold
cells whose path lies within 20 ps of setup. The global-route stage's hold
repair inserted it (it is absent from ``4_cts.odb`` and present in
``5_1_grt.odb``), on global-route parasitics; on the extracted routes the
path no longer needs it.

The ECO's earlier setup margin (``88ccdea``) could not reach the path: on
the routed database it read +22.2 ps, and the full reroutes of three hold
rounds moved it to -0.8 ps by the stage's extraction, with no round left.

Fix
---

- ``870898f``, ``d11133b``, ``4ee7902``: before the rounds, the ECO removes
  each hold cell whose path lies within 25 ps of setup at SS
  (``ECO_RECOVER_SETUP_PS``) and whose hold slack through it, less its own
  delay on that path, keeps the 5 ps hold margin plus a 5 ps guard
  (``ECO_RECOVER_HOLD_GUARD_PS``) at SS and FF. The cell's loads move to its
  input net, and a round follows. ``ECO_ROUNDS`` goes from 3 to 4, so that
  a setup miss left by a hold round's reroute gets a round of its own.
- The first try (guard 10 ps) kept ``hold8016``: 46.3 ps of hold at FF less
  33.8 ps leaves 12.5 ps against 15. It was stopped after the decision line.
  A second try was stopped before its decision: one path search for each
  of the 2,964 hold cells took about 0.3 s; the pin's setup slack now
  screens them first.

Results
-------

==================================  ===============  ===============
figure                              run 10           run 11
==================================  ===============  ===============
hold cells removed by the ECO       --               1 (``hold8016``)
ECO                                 3 rounds, 116    2 rounds, 110
                                    nets, -0.8 ps    nets, met
ECO time, 12 threads                2,943 s          2,241 s
detailed-route violations           0                0
final setup, SS (flow)              -0.8 ps          +6.1 ps
final hold, FF (flow)               met              +3.1 ps
sign-off setup, SS                  -3.8 ps          +6.1 ps
``rs_tready`` setup, SS             -3.8 ps          +81.4 ps
``rs_tready`` hold, FF              +65.4 ps         +29.6 ps
sign-off setup, TT / FF             +136.3 / +211.0  +188.9 / +246.0
sign-off hold, SS / TT / FF         +13.1 / +12.5 /  +16.2 / +12.7 /
                                    +3.6 ps          +4.4 ps
cell area                           14,393.2 um2     14,392.8 um2
power, TT, workload                 80.11 mW         80.11 mW
==================================  ===============  ===============

The worst setup path at SS is now
``u_trial_caller.s1_factor[10]_reg`` to ``s2_pp1[23]_reg`` (+6.1 ps; run
10 read it at +8.4 ps). The worst hold path at FF is the scan link
``u_cdc.stat_hold[49]_reg`` to ``u_grid_ctrl.groups_done[8]_reg/SI`` (+4.4
ps).

Own checks (``make signoff``, stopped at its sign-off step): target judge
self-test 15 of 15, scan shift through all 16 chains of the final netlist
(fails on a cut chain), four-state test 5 of 5, ``measure-floorplan`` and
``measure-place`` pass (loop stage spread 84 ps); ``measure-cts`` and
``measure-final`` fail the clock skew target (57.4 ps against 40, the tree
is run 10's) and the loop stage balance (130 ps on the tree database, 165 ps
on the final one: stage 5 at 307 ps, stage 7 at 471 ps).

The loop stage figures after the tree came from scan links. Sign-off's
setup slacks at SS (``timing/func/SS/sta.tsv``) give the worst path of
stages 1, 3 and 5 as a scan link from a ``scan_in`` port into a stage
register's ``SI`` pin (stage 5: ``scan_in[2]`` to
``gen_lane[0].u_lane.g_bin[2].u_bin.q5[9]_reg/SI``, 283.9 ps), slowed by
the hold cells of the tree stage's repair; the stage's worst data path reads
369.3 ps. Over the data pins alone the eight stages read 358.2 to 450.3 ps
at sign-off, a spread of 92.0 ps. ``scripts/measure.tcl`` now times the
paths to the stage registers' data pins (``169ab7c``); on run 11's databases
it reads 84 ps placed, 83 ps after the tree and 82 ps final (placement
parasitics), and the ``loop_stage_balance`` row is removed.

Sign-off
--------

First pass (``4ee7902``; built views copied into the checkout;
``signoff run signoff/phe_engine.toml -j 8 --record``): ``SIGNOFF FAIL``,
28 passed; ``slack`` failed only on its pending row
``phe_engine:slack:setup/func/SS``, under which nothing failed any more.
The row was removed (``81206bb``). A ``--release`` run started beside it
was stopped, since it read the same row.

Second pass (``81206bb``, same build; ``signoff run signoff/phe_engine.toml
-j 8 --record``): ``SIGNOFF PASS``, 29 passed; not applicable: frozen,
antenna (the kit has no antenna rules), levels (flat), faults, record
(written by this run). ``clocks`` reads port skew 36.3 ps at SS against 46.9
(``u_ring.stage1_data[155]_reg``, early; 32.2 TT, 29.5 FF) and clock-pin
slew 22.4 ps at TT against 60; ``ir`` 1.034% on VDD and 1.040% on VSS;
``power`` 80.11 mW at TT on the workload run. ``runs/signoff.csv`` is this
run's record.

The pending list keeps two rows of the project's own targets, which sign-off
does not judge: ``clock_skew`` (57.4 ps at TT against 40) and
``loop_stage_balance`` (165 ps at final against 100).

Hold at FF stands at +4.4 ps (a scan link inside the block,
``u_cdc.stat_hold[49]_reg`` to ``u_grid_ctrl.groups_done[8]_reg/SI``).
The sign-off command's notes on closing (``signoff help closing``, asap7)
give a block's inner hold as reading 4 to 6 ps worse in flat top-level timing
than alone; no flat top-level timing was run here, so that margin is not
shown.

Clock-tree trial 9 (not committed)
----------------------------------

Beside run 12, a clock-tree trial on run 9's placement (3 threads, clock
tree only) changed the port-tap trim of ``e22242c``: every tap beyond the 10
ps tolerance is trimmed, port taps first, in two sweeps. A first form kept a
step only if no other tap ended beyond its own error before; every step
moved a lane tap by 1 to 4 ps, so nothing was kept. The second form (9b)
keeps a step if the tap comes nearer and the worst tap error over all taps
does not grow by more than 0.5 ps.

==================================  ===============  ===============
figure (clock-tree stage)           run 10 tree      trial 9b
==================================  ===============  ===============
``core_clk`` skew / insertion, TT   57.4 / 291.4 ps  50.9 / 294.3 ps
worst tap error after trim, SS      37.6 ps          29.1 ps
port registers off the mean, flow   25.0 ps          31.6 ps
hold cells (tree)                   2,325            2,248
==================================  ===============  ===============

The worst tap is ``gate_tap_1_19`` in run 10's tree and
``u_key_norm.u_gate`` in trial 9b. Trial 9b misses the 40 ps target, and it leaves ``u_key_norm.u_gate`` (a
port tap) 29.1 ps late where run 10's trim held it at -0.7 ps: a mid buffer
on ``clknet_0_core_clk`` for it raised the worst tap error (29.9 to 31.2
ps), so it was undone. It was not taken into the flow.
