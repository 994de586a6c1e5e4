Run 9: the outline of RTL freeze and the trunk-register move
=============================================================

Run 9 builds every stage from a fresh clone with an empty build folder
(``make signoff``, 12 threads). Synthesis, floorplan and placement ran from
commit ``01520ed``; the clock tree and every later stage ran from
``90c7efb``, which changes only the clock-tree script. The RTL is run 8's
(``8647fa3``). ``runs/run9_excerpt.txt`` holds the tools' lines;
``runs/run9_final.png`` is the final layout.

What changed since run 8, and why
---------------------------------

- Outline (``01520ed``): 2,572 sites by 772 rows, the die of RTL freeze
  (141.588 x 211.140 um, 29,894.9 um2). Run 8's 2,573 sites failed the
  outline goal at 29,906 um2.
- Clock tree (``90c7efb``): a register that the tree builder leaves on a net
  with four or more tree-cell loads moves to the nearest leaf of its clock
  source. Run 8 had two (71.7 ps of clock slew at TT against 60); run 9 had
  one, ``u_key_norm.bank_cfg[70]_reg``, moved 0.9 um from its new leaf's
  registers. Sign-off's clock slew passes.

Results
-------

==================================  ===============  ===============
figure                              run 8            run 9
==================================  ===============  ===============
synthesized cells (Yosys count)     87,397           87,397
flip-flops                          18,359           18,359
die (W x N-S)                       141.642 x 211.14 141.588 x 211.14
placed cells                        86,072           86,161
setup at placement, SS, est. wires  0.0 ps           0.0 ps
clock and hold cells (tree)         3,462 / 2,365    3,521 / 2,481
``core_clk`` skew / insertion, TT   51.4 / 297.2     61.4 / 297.6 ps
setup after the tree, SS            -2.1 ps          -1.5 ps
setup after global route, SS        -8.8 ps          -16.6 ps
repair cells at global route        651              720
global route overflow               0                0
detailed-route violations           0                0
hold routed and extracted, FF       -3.9 ps          -3.1 ps
ECO                                 2 rounds, 88     2 rounds, 101
                                    nets, met        nets, met
==================================  ===============  ===============

The ECO's first round left hold at -5.8 ps (SS) and -7.4 ps (FF): the full
reroute moves paths by more than its 5 ps margin; the second round met both.

Own checks (``make signoff``): scan shift through all 16 chains of the final
netlist passes and fails on a cut chain; the four-state test passes 5 of 5;
``measure-floorplan`` and ``measure-place`` pass; ``measure-cts`` and
``measure-final`` fail the clock targets (skew 61.4 ps against 40) and loop
stage balance (spread 130 ps on the tree database and 178 ps on the final
one, against 100; on placement it passes at 83.6 ps: stage 6 388.6 ps, stage 7 472.2 ps).

Sign-off
--------

``make signoff``'s own whole sign-off on run 9 (the checkout's ``views/``
still held run 8's copies): ``SIGNOFF FAIL``, 27 checks passed; ``rebuilt``
(stale committed views), ``record`` (cell area 14,417 um2 against run 6's
14,742) and ``clocks`` failed. The run was recorded again with run 9's views
in the checkout (``signoff run ... -j 14 --record``); its lines are in the
excerpt.

``clocks`` fails port skew: ``u_ring.stage1_data[250]_reg`` is clocked 60.8
ps after the mean at SS (55.7 TT, 52.8 FF) against 46.9 ps, 28 of 875 port
registers over, all in ring stage 1. The clock-tree log already showed it:
gate balancing left the stage-1 gate's tap 29.7 ps late at SS at its
strongest buffer, with the next earlier tree net 55 ps earlier, and the port
register moves found no leaf of stage 1 within 30 um that lies nearer the
mean (worst 56.6 ps after the moves). On runs 7 and 8 (one site wider) the
same tree passed at 32.3 and 30.6 ps.

A trial on run 9's placement (clock tree only, 6 threads): a late tap at its
strongest size with no net near its target moves to the latest earlier net
and gets a series buffer in the next round. Ring stage 1 came to 4.2 ps, but
the moved taps crowded the earliest net, and lane 2's gate (3,814 registers)
ended 42.2 ps late against 13.5 before. The change was not kept.
