Release 1.2 trials
==================

Trials toward a core_clk period of 833 ps. Times are setup at SS in ps,
with clocks propagated after the tree, unless a line says otherwise.

Where the time goes at 833 ps
-----------------------------

Trial A takes release 1.1 as it stands (netlist of ``82d3e4b``, synthesized
for 700 ps, flow of 1.1) with the SDC's period alone changed to 833 ps,
through placement and the tree stage at 8 threads. Before it, 1.1's final
database was timed at 833 ps on its own extracted parasitics: WNS -87.5 ps,
TNS -23.7 ns, 591 failing endpoints (``u_trial_caller`` -87.5, ``u_argmin``
-84.0, ``u_grid_ctrl`` -83.1, ``u_key_norm`` -67.4, ``u_ws_if`` -63.1, the
lanes -20, ``u_res_fmt`` -18.6).

=======================  ==================  =========================================
stage (trial A)          setup WNS / TNS     note
=======================  ==================  =========================================
placement (ideal clock)  -74.6 / -5,495      84,275 cells, utilization 0.546
tree, before repair      -98.6 / -15,340     skew at TT 63.3 ps, insertion 299.4 ps
tree, after repair       -73.8 / -7,968      2,816 hold cells, 969 s
=======================  ==================  =========================================

Failing endpoints after the tree, by unit (``scripts/path_split.py`` on the
worst 400 core_clk paths, the tree stage's database timed at SS alone with
the tree's clock wire setting):

================  =========  =======  ===============  =====================================
unit              endpoints  worst    under -50 ps     worst path
================  =========  =======  ===============  =====================================
trial_caller      79         -73.8    54               ``s1_factor[17]`` to ``s2_pp2[22]``
grid_ctrl         50         -68.6    16               ``key_norm.bank_cfg[432]`` to ``center_cf[13]``
argmin            181        -40.7    0                ``win_well[1]`` to ``best_sse[122]``
ws_if             1          -14.7    0                ``key_norm.info_well[0]`` to ``beat_data[74]``
res_fmt           43         -12.1    0                ``rs_tready`` to ``rs_tdata[12]``
key_norm          15         -7.4     0                ``q7[0]`` to ``norm_m[12]``
lanes             2          -4.5     0                ``rst_sync_core.rst_q`` to lane 0's gate enable
================  =========  =======  ===============  =====================================

The worst path of each unit, split (ps; skew is the launch clock's arrival
less the capture's, before the reconvergence credit; derate is the 5% on
the branches beyond the two clock paths' common point):

================  ======  =======  =====  ====  ======  =====  =====
unit              launch  capture  skew   CRPR  derate  cells  wires
================  ======  =======  =====  ====  ======  =====  =====
trial_caller      424.0   362.4    61.6   28.8  15.3    817.5  5.5
grid_ctrl         437.5   364.1    73.4   28.8  16.0    791.5  8.0
argmin            445.9   387.3    58.6   39.9  9.0     792.0  11.1
ws_if             410.9   381.2    29.7   21.8  21.3    762.7  23.4
================  ======  =======  =====  ====  ======  =====  =====

Logic is most of every path: 760 to 820 ps of cells, against the 805 ps
that the period leaves after the 28 ps uncertainty. The clock costs 20 to
45 ps a path after the reconvergence credit: on placement parasitics the
wires sit inside the cell delays. The launch and capture registers of the
worst ``trial_caller`` path lie a few microns apart, 6.7 ps apart at TT, but
under different branches below ``clkbuf_1_1_0``, so the 5% derates act on
about 200 ps of separate tree at SS. At TT the tree's skew of 63.3 ps is set
by two ``res_fmt`` entry gates of 33 registers each (267.7 and 328.7 ps mean
arrival); without them the registers span 283.7 to 314.3 ps.

The failing products of ``trial_caller`` are ripple structures: the 16x7
partial product ``s2_pp2`` takes about 23 XOR and AND levels. ABC had met
its 700 ps target on them in its own model, which times no wires, no
clock and light loads, so the target did not bind. The same netlist
synthesized for 595 ps changes by 11.5 um2, and for 495 ps by 57.4 um2
(13,223.4 against 13,166.0 um2). Timed alone (SS, ideal clocks, no wires
and no repair), ``trial_caller``'s worst endpoint goes from -90.2 ps at 700
to -13.0 at 595, and at 495 none lies below +50 ps. Synthesis for 395 ps
costs 617.6 um2 and is not used.

Synthesis for 495 ps and SLVT in setup repair
---------------------------------------------

Trial C is the flow of ``7515d14``: the same RTL synthesized for 495 ps
(85,293 cells, 13,223.4 um2), SLVT open in setup repair after the tree and
global route, the outline sized from area (2,465 sites by 740 rows), at 12
threads. It became run 16.

========================  ==================  =========================================
stage (trial C)           setup WNS / TNS     note
========================  ==================  =========================================
placement (ideal clock)   0.0 / 0             83,917 cells, utilization 0.543
tree, before repair       -32.3 / -2,185      skew at TT 48.4 ps, insertion 292.7 ps
tree, after setup repair  0.0 / 0             1,165 cells of hold paths held LVT
tree, after hold repair   -1.3 / -2.1         2,822 hold cells, 713 s
global route, routed      -44.6 / -6,557      no overflow
global route, repaired    -1.9 / -2.2         502 repair cells, 17 cells held
========================  ==================  =========================================

Against trial A the tree stage ends 72.5 ps better. The resynthesis alone
takes placement from -74.6 to 0.0 ps, so no unit needs a register cut and
the 1.2 RTL freeze keeps the 1.1 RTL. The first detailed route stopped with
DPL-0050 (no fillers for the SLVT implant): the fill list now holds both
flavours.

Clock tree trials
-----------------

Each trial reruns the tree stage alone on trial C's placement and is judged
by setup at SS after the stage's repair, skew and insertion at TT and the
port registers' spread.

B1 adds ``-balance_levels`` to the tree builder. This build warns
CTS-0132 (the option is obsolete) and the tree comes out identical to trial
C's, at 4 threads as at 12. Not kept.

In trial C the latest registers at TT are eight ``res_fmt`` entry gates of
33 registers each (320 to 322 ps) and the earliest ``key_norm``'s key gate of
bank 1 (275.3 ps). The far-tap trim of 1.1 leaves the entry gates 26 to 29
ps late at SS: a mid buffer on the tap's parent net gains 15 ps, and raising
it a level, to the root net, gives -42 ps and is undone. The key gate's port
trim lands at -24 ps behind a mid buffer from the root net, and the sizes
move it by about 3 ps a step.

B2 lets the raise take a series buffer (``BUFx4``) at the tap, which gives
back about one buffer's delay. Both far taps land at -17.4 and -15.2 ps and
the sizes bring them to -1.3 and -9.6 ps.

B3 adds a series buffer at the tap of an early tap behind a mid buffer,
before any size step. The key gate's port trim lands at +0.8 ps (final +2.6
ps). B4 is B3 with the far-tap threshold at 15 ps in place of 30, so that
nine more taps of 17 to 29 ps at SS are trimmed; it balances SS better
(worst tap 24.1 against 28.7 ps) but moves TT the other way.

=====  ==============  ===============  =================  ===================  ==========  =====
trial  skew at TT      insertion at TT  port registers TT  setup after the      hold cells  kept
                                                           stage (SS)
=====  ==============  ===============  =================  ===================  ==========  =====
C      48.4 ps         292.7 ps         -17.2 to +10.8     -1.3 / -2.1          2,822       run 16
B1     48.4 ps         292.7 ps         -17.2 to +10.8     -1.3 / -2.1          2,822       no
B2     44.0 ps         292.6 ps         -16.6 to +10.9     -4.0 / -52.8         2,825       no
B3     41.9 ps         292.8 ps         -16.2 to +10.6     -3.8 / -49.8         2,821       run 17
B4     45.4 ps         293.1 ps         -16.5 to +17.6     -4.7 / -80.5         2,734       no
=====  ==============  ===============  =================  ===================  ==========  =====

B3 is taken for run 17. Its skew still misses the plan's 40 ps by 1.9 ps:
the latest registers at TT are ``res_fmt`` entry gates behind three shared
taps of 99 registers each (``gate_tap_0_25``, ``1_23``, ``0_27``, 24 to 25
ps late at SS, under the 30 ps threshold) and ``key_norm``'s configuration
gates (22 ps), and the earliest ``ring`` stage 2's gate (276.6 ps at TT).
Balanced at SS, a tap lands a few ps apart at TT, because the trims use
cells whose SS-to-TT ratios differ from the tree's, and B4's wider trim
moved TT's extremes out.

The bench's reset sweep at 833 ps (K6)
-------------------------------------

With design.json at 833 ps the released 1.1 bench passes 15 of its 16 runs
on the unchanged 1.1 RTL. The reset run fails (run 17):

::

   BENCH FAIL commit sweep reached cfg edges 0 to 7 and core edges -13 to 27
   with 1 core edges missed; it must reach cfg edges 0 to 5, one past the
   acknowledge

The 1.1 sweep starts each of its 42 steps at a falling cfg_clk edge, puts the
reset (step + 1) core_clk edges later, and raises the request three cfg_clk
cycles after that start. Three cfg_clk cycles hold 18.007 core_clk periods at
833 ps, so whether the request lands after the 18th or the 19th core edge
depends on a 6 ps window of the two clocks' phase, which drifts by 2 ps a
cfg_clk cycle. Across steps 13 to 15 the count changes, and the sweep's core
edges run -1, 1, 1: edge 0 is never reached.

The fix (``3c1f684``) changes ``swept_write`` alone. Before each step it reads
core_clk's phase and period off two rising edges, as the bench generates the
clock (834 ps in simulation at 833, since each half period rounds to 1 ps).
From them it computes the request's first core edge, strictly after the
raise, and puts the reset on edge ``step - L`` of the request, where L is the
number of whole core periods in the three cfg_clk cycles (18 at 833 ps). The
request's core-edge count is taken from the same arithmetic, so a core edge
that falls on the raise itself counts as before it, whatever order the
simulator runs the two processes in. Each step then moves the reset by
exactly one core edge at any period. The step counts (30 and 42), the lead of
three cfg_clk cycles and every check stay as they were. The diff against the
``v1.1`` bench is 36 lines added and 13 removed. Verilator rounds
``$realtime`` to whole ns inside an expression, so it is read into a real
variable first.

``tests/bench/reset_periods.sh`` runs the reset test over periods and seeds on
a bench binary that sign-off's ``bench`` item has built:

==========  ==================  ==================  ==============================
core_clk    1.1 bench, seeds    fixed bench, seeds  fixed bench, COMMIT sweep
            1 to 8              1 to 8              (seed 1)
==========  ==================  ==================  ==============================
750 ps      8 pass              8 pass              cfg 0 to 6, core -16 to 25
833 ps      8 fail              8 pass              cfg 0 to 7, core -13 to 28
882.4 ps    8 pass              8 pass              cfg 0 to 7, core -13 to 28
938 ps      8 pass              8 pass              cfg 0 to 8, core -11 to 30
1,000 ps    8 pass              8 pass              cfg 0 to 8, core -11 to 30
==========  ==================  ==================  ==============================

The KEY write sweep reaches cfg edges 0 to 4 at 750 ps and 0 to 6 at 1,000 ps
against the 0 to 3 it needs. The coverage check fails on a bad input: with
the sweep stepped two core edges at a time (a copy of the bench, not
committed), the reset run fails at 833 ps with "core edges -13 to 69 with 41
core edges missed", and at 938 ps with "-11 to 71 with 41 core edges missed".
The script itself reports a miss for a missing binary and for a log without
a verdict, and it reports all eight 833 ps runs of the 1.1 bench as misses.

Sign-off ``--only bench,coverage,mutants,gatesim`` with the fixed bench, on the
1.1 RTL and run 17's netlists: ``bench`` 16 of 16, ``coverage`` 3 of 3,
``gatesim`` 24 of 24, ``mutants`` passed (26 of 30 caught, 4 equivalent, 4
survived; control 19 of 20). The survivors are release 1.1's five, each caught
by a unit bench (release records, release 1.1), so no case was added.

Register cuts not taken
-----------------------

Before the resynthesis closed placement, four cuts were written beside the
main line for the units of the first section, each with no latency added
and each compared with 1.1 at every port in every cycle (``core-test``, 13
stimulus sets from two power-up states, 0 mismatches) and by a module-level
comparison of ``trial_caller``, ``argmin`` and ``ws_if`` with 1.1's copies
(four seeds of 300,000 cycles, 0 mismatches).

============  ==========================================================  ===========  ===================
unit          cut                                                         flip-flops   worst path alone
============  ==========================================================  ===========  ===================
ws_if         skid register loads whenever it is empty                    0            not timed
trial_caller  flow factor stepped by ``ie_sel`` a sample, five 16x4       +65 / -13    737 to 646 ps
              partial products; recall select and subtract ahead of x
argmin        the well's best SSE selected a cycle ahead                  +30          647 to 587 ps
grid_ctrl     the bank's bounds copied into registers every cycle         +56          735 to 689 ps
============  ==========================================================  ===========  ===================

The path figures are of each module synthesized alone with the flow's ABC
script and timed at SS with ideal clocks and no wires. The locked bench at
938 ps (a diagnostic, not sign-off) caught 26 of 30 mutants of the cut RTL,
the same survivors as 1.1's. The cuts add 138 flip-flops and reopen the
freeze, and run 16 met 833 ps without them, so 1.2 keeps the 1.1 RTL.
