Run 17: release 1.2's deciding run
==================================

Run 17 is one ``NUM_THREADS=12 make signoff`` of ``dc0849a`` from a fresh
clone with an empty build folder (18:04 to 19:21 UTC for the stages, 4,608 s
with the own checks). It carries run 16's flow with the clock tree of trial
B3 and the flow scripts' comment-only style pass. Synthesis, floorplan and
placement equal run 16's. The sign-off step of ``make signoff`` was stopped
after 56 s, and the sign-off ran once with ``--record`` on the same build
(``signoff run signoff/phe_engine.toml -j 12 --record``), with run 17's
views copied into ``views/`` and the pending rows of ``14e30df``.

=================  ==================================================================================
stage              result
=================  ==================================================================================
placement          83,917 cells, 12,237.8 um2, utilization 0.543; setup 0.0 ps at SS (ideal clock)
clock tree         setup -3.8 ps at SS after repair; skew at TT 41.9 ps, insertion 292.8 ps; clock-pin
                   slew 38.7 ps; port registers -16.2 to +10.6 ps about the mean; 2,830 hold cells,
                   573 s
global route       no overflow; setup -0.7 ps at SS after repair (454 repair cells)
detailed route     0 violations, 552 s
ECO                routed: setup +14.3 ps, hold -12.9 ps (``scan_in[3]`` to chain 3's first flip-flop,
                   read with the 4 ps port allowance); round 1: +13.6 / -8.8 ps, 13 slew misses;
                   round 2 kept: setup +15.5 ps, hold +7.2 ps, 246 nets changed, 1,723 s
=================  ==================================================================================

Sign-off gave ``SIGNOFF OPEN``, 24 passed, with ``bench``, ``coverage``,
``mutants`` and ``gatesim`` open on their pending rows. All four come from
one run of the locked bench: its reset run misses core_clk edge 0 of the
COMMIT sweep at 833 ps on the unchanged 1.1 RTL (release 1.2 trials,
section The bench's reset sweep at 833 ps (K6)). Without a passing reset run, sign-off
draws no mutant and measures no coverage. ``record`` wrote 19 figures.

==========================================  ===================  ===================
figure (sign-off)                           run 17 (833 ps)      run 14 (938 ps)
==========================================  ===================  ===================
setup at SS, TT, FF                         +15.5, +114.6,       +17.5, +158.8,
                                            +158.1 ps            +224.9 ps
hold, func and shift, SS and FF             +20.7 SS, +7.2 FF    +4.9 SS, +7.2 FF
clock skew at TT (plan, ``measure-final``)  41.9 ps              46.4 ps
port skew, clock-pin slew                   31.8 ps, 26.4 ps     33.3 ps, 49.8 ps
cell area                                   13,031.7 um2         12,984.4 um2
die                                         27,501.5 um2         27,373.7 um2
placed cells                                91,144               90,839
power at TT, workload                       54.98 mW             50.24 mW
IR drop                                     0.778%               0.628%
SLVT cells                                  45 of 91,144         0
==========================================  ===================  ===================

The worst setup path runs from ``u_grid_ctrl.pass_bank`` to
``rate_cf[18]`` (+15.5 ps). The worst hold at FF is the macro input
``u_key_norm.norm_m[4]`` to NSM0 (+7.2 ps), and at SS the ``scan_in[1]``
port path (+20.7 ps): the ECO's 4 ps port allowance carried the port paths
past the hand-off 6 ps, where run 14 left ``scan_in[7]`` at +4.9 ps.

Power by group at TT on the workload (sign-off ``power``):

=============  =================  ==================
group          run 17, 833 ps     run 14, 938 ps
=============  =================  ==================
macro          9.62 mW            9.47 mW
clock          16.87 mW           15.34 mW
sequential     20.60 mW           18.39 mW
combinational  7.88 mW            7.05 mW
internal       33.71 mW           30.07 mW
switching      13.01 mW           11.91 mW
leakage        0.76 mW            0.76 mW
total          54.98 mW           50.24 mW
=============  =================  ==================

The setup repair took 45 cells to SLVT (``make vt-share``): 0.05% of cells,
5.1 um2 (0.04% of cell area) and 0.95 uW of 142.5 uW leakage at TT (0.67%).
The resynthesis for 495 ps closed nearly every path before any repair, so
the swap had little left to do. A probe on the final database after the run
(worst hold through each SLVT cell, SS and FF, func mode) found one hold
cell among them, ``hold6690`` (``BUFx4_ASAP7_75t_SL``, +9.7 ps of hold at
FF): the setup repair's guard holds the cells of hold paths under 20 ps at
its own time, and a hold cell with more slack then can still be swapped. The
job keeps hold cells LVT, so this stands open (``slvt_hold_cell``); holding
every hold cell during setup repair changes the layout and needs a run. The
other 44 SLVT cells carry at least 9.7 ps of hold at SS and FF.

The own checks of ``make signoff`` passed but for ``measure-cts`` and
``measure-final``, which fail the plan's skew target alone (41.9 against 40
ps, pending row ``clock_skew``). Loop stage balance 61 ps (worst stage
slacks 50 to 111 ps), loop depth 8, clone loads 19, 16 chains of 381 to 965
flip-flops traced by ``scan-test``.

Not run: the release run (one ``make signoff`` of a release commit and
``--release``), since a sign-off with open rows cannot release; the lock
comparison, since the clone lies where no lock is (``lock`` not applicable).
