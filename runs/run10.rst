Run 10: port taps trimmed alone, and the ECO's setup margin
===========================================================

Run 10 starts from run 9's placement (synthesis, floorplan and placement of
``01520ed``, RTL ``8647fa3``; stage inputs unchanged since, so their content
hashes match) and rebuilds from the clock tree at 12 threads. The clock tree
ran from ``e22242c``, which changes only ``gate_balance.tcl``; its database is
clock-tree trial 7 below, reproduced by the committed script (equal stage
input hash). Global route, detailed route and a first ECO ran from
``e22242c``; a second ECO, the final report, the views and the sign-off ran
from ``88ccdea`` and ``e914c1d`` (ECO setup margin; pending row removed).
``runs/run10_excerpt.txt`` holds the tools' lines; ``runs/run10_final.png``
is the final layout.

What changed since run 9, and why
---------------------------------

- Gate balancing (``e22242c``): after the rounds, each tap whose registers
  include port registers is trimmed alone, one change a step, each kept only
  if it brings the tap nearer (implementation plan, section Clocks). Run 9's
  sign-off failed port skew on ring stage 1 (60.8 ps at SS against 46.9).
- ECO (``88ccdea``): a setup margin of 5 ps at SS (``ECO_SETUP_MARGIN_PS``),
  after the first ECO of this run read -0.8 ps where sign-off read -3.8 ps.

Clock-tree trials on run 9's placement
--------------------------------------

Each trial rebuilds only the clock tree from run 9's ``3_place.odb`` (12
threads unless named) and reads the stage's own log: the worst port register's
offset from its clock's mean at SS or FF after the register moves (the flow's
estimate, placement parasitics; run 9 read 56.6 ps there and 60.8 ps at
sign-off) and the gate-balance report's final tap errors at SS.

==  ==================================================  ==========  ==================================
#   change to gate balancing                            worst port  taps after balancing
==  ==================================================  ==========  ==================================
0   none (run 9)                                        56.6 ps     ring stage 1 +29.7 ps, worst 33.4
1   one mid net per parent net, shared by every         74.6 ps     the mid net drew seven taps from
    late tap, and a candidate for all                               across the die, ended 50 ps after
                                                                    its parent; taps up to +64.0 ps
2   a mid buffer of its own for each late tap at        52.8 ps     worst 23.7 ps; ring stage 1
    its strongest size, one level                                   still +20.3 ps
3   as 2, and the mid buffer moves up a level while     35.8 ps     lanes 0 and 2 -31.1 and -23.8 ps;
    still late (three at most)                                      429 register moves
4   as 3, and the last three of eleven rounds only      75.5 ps     -38.2 to +32.5 ps
    change sizes and add series buffers
5   as 3, for taps with port registers only             not read    -25.2 to +38.2 ps (ring stage 1
                                                                    moved to clknet_0, -25.2 ps)
6   after the rounds, port taps trimmed alone, every    (stopped)   sizes moved a tap by -10 to +7
    step kept                                                       ps out of order; ring stage 1
                                                                    went from +4.6 to -41 ps
7   as 6, each step kept only if it brings the tap      25.0 ps     ring stage 1 +3.8 ps; port taps
    nearer, tolerance 10 ps (committed, ``e22242c``)                within 10 ps; three non-port
                                                                    group taps +32 to +38 ps
8   as 7, for every tap (3 threads; not committed)      33.0 ps     worst 21.3 ps: the group taps
                                                                    +4 to +7 ps, but the lanes drift
                                                                    to +15 to +19 ps as later mid
                                                                    buffers load the root nets;
                                                                    hold cells 2,219
==  ==================================================  ==========  ==================================

Trial 7's tree is run 10's: the committed script reproduces it at 12 threads
(the stage's input hash equals the trial's), and run 10 starts from it.

The tree builder's own options were read on the same placement, with the
tree alone (no gate balancing, 2 to 3 threads): register arrival spread at SS
behind ring stage 1's gate is 46.8 ps with the flow's options. It is 46.8 ps
with ``-balance_levels`` and ``-sink_clustering_levels 2``, 38.9 ps with
``-sink_clustering_max_diameter 25``, 33.6 ps with ``-sink_clustering_size
30 -sink_clustering_max_diameter 60``, 32.9 ps with
``-distance_between_buffers`` 60 or 100, and 26.5 ps with 30, where the
lanes' registers arrive 250 ps later (insertion far over the 300 ps target).
None was taken: the spread of stage 1 comes from two level-1 nets that each
feed ten leaf buffers over 90 um of the west edge, and the register-tree
spread (29.9 ps) and the lanes' (20 to 32 ps) do not improve with them.

Results
-------

==================================  ===============  ===============
figure                              run 9            run 10
==================================  ===============  ===============
placed cells                        86,161           86,161 (same)
clock and hold cells (tree)         3,521 / 2,481    3,521 / 2,325
worst gate tap after balancing, SS  33.4 ps          37.6 ps (no
                                                     port register)
ring stage 1's tap, SS              +29.7 ps         +3.8 ps
port registers off the mean, flow   56.6 ps          25.0 ps
``core_clk`` skew / insertion, TT   61.4 / 297.6     57.4 / 291.4 ps
setup after the tree, SS            -1.5 ps          -1.5 ps
setup after global route, SS        -16.6 ps         -18.1 ps
repair cells at global route        720              625
global route overflow               0                0
detailed-route violations           0                0
ECO                                 2 rounds, 101    3 rounds, 116
                                    nets, met        nets, -0.8 ps
sign-off setup, SS                  +2.9 ps          -3.8 ps (3
                                                     endpoints)
sign-off hold, FF                   +5.5 ps          +3.6 ps
sign-off port skew, SS              60.8 ps (fail)   36.8 ps (pass)
sign-off clock slew, TT             31.7 ps          22.4 ps
power, TT, workload                 80.15 mW         80.11 mW
static IR drop, VSS                 1.040%           1.040%
==================================  ===============  ===============

The port taps' trim (clock-tree log, ``gate_balance.tsv``): lane 2 +13.5 to
-1.6 ps, ``u_key_norm`` gates +15.4/+24.1 to -9.2/-4.1 ps, ring stage 1
+33.8 to +4.1 ps, ring stage 2 +11.7 to -2.0 ps, each by one mid buffer
(``clkport_1`` to ``clkport_5``). Sign-off's port skew on ``core_clk`` is now
bound by an early register, ``u_ring.stage1_data[140]_reg``, 36.8 ps before
the mean at SS (32.6 TT, 29.8 FF), against 46.9 ps; every one of the 875
port registers lies within it.

Three gate groups of ``res_fmt``'s entry gates (``gate_tap_0_22``,
``0_24``, ``1_19``) hold no port register and stay 32 to 38 ps late at SS;
with the lanes' own spread they set the 57.4 ps skew at TT. Trial 8 shows
that trimming them too brings them within 7 ps but moves the lanes.

Setup. The ECO's rounds ran for hold (the routed database read -8.0 ps at SS
and -4.4 ps at FF), and each round's setup repair found no path below the
5 ps margin (``RSZ-0098``, in all three rounds); the last round's reroute
then left ``rs_tready`` to ``u_res_fmt.rs_tdata[27]_reg`` at -0.8 ps by the
stage's extraction, which sign-off reads at -3.8 ps (3 endpoints, -10.4 ps
in all). The margin therefore changed nothing: the second ECO reproduced the
first to the same database. The path is the ``rs_tready`` input: a 77 ps
hold cell (``HB4xp67``) at the pin, then ``INVx1`` driving 12.3 fF at 158
ps of slew and a ``BUFx2`` driving 21 loads into the 64 output-register
selects. The fix lies in the ECO's order: a setup repair after the last
reroute, or sizing of that fan-out before it.

Own checks (``make signoff``): target judge self-test, scan shift through all
16 chains of the final netlist (fails on a cut chain), four-state test 5 of 5,
``measure-floorplan`` and ``measure-place`` pass (loop stage spread 84 ps on
placement); ``measure-cts`` and ``measure-final`` fail the skew target (57.4
ps against 40) and the loop stage balance (130 ps on the tree database, 165
ps on the final one).

The first ``measure-cts`` of this run read run 9's ``clock_tt.tsv``: the
clock-tree database and its reports were copied from trial 7 without its TT
report, which trial 8 had overwritten by then. ``clock_tt.tcl`` was run
again on run 10's tree database before the second pass of ``make signoff``;
the skew and insertion above come from that report.

Sign-off
--------

First pass (after the first ECO, ``e22242c``; ``signoff run ... -j 14
--record``): ``SIGNOFF FAIL``, 27 passed; ``slack`` failed setup at SS
(-3.8 ps, above) and ``clocks`` failed only on the pending row of run 9's
port skew, which nothing failed under any more. The row was removed
(``e914c1d``).

Second pass (ECO margin ``88ccdea``; the ECO, final report and views came
out identical to the first, so ``views`` did not rerun): ``make signoff`` was
stopped at its sign-off step, the built views copied into the checkout, and
``signoff run signoff/phe_engine.toml -j 8 --record`` and ``... -j 6
--release --out build/signoff/release`` ran side by side. Record: ``SIGNOFF
FAIL``, 28 passed, ``slack`` failed (35 of 36 items), the same figures as the
first pass (``runs/signoff.csv`` unchanged between them). Release:
``SIGNOFF FAIL``, 29 passed (``record`` 21 of 21), ``slack`` failed.

The setup miss now stands in ``signoff/pending`` under
``phe_engine:slack:setup/func/SS``; clock skew and loop stage balance stay
under their own rows with run 10's figures.
