Run 27: hold ECO 1 on the derivative
====================================

Run 27 is the deciding run of hold ECO 1 (``phe_engine_l4_eco1``,
implementation plan, section Hold ECO on the derivative): a fresh clone of
``b668e6b`` in ``/work/r27`` beside the project's checkout, so that sign-off
compares the lock, with ``build/l4/`` a copy of run 25's derivative build.
``NUM_THREADS=8 make signoff LANES=4`` ran from 19:58 to 21:14 UTC (4,584 s), then
``signoff run signoff/phe_engine_l4_eco1.toml --record``. Run 27's excerpt
holds the step runner, the stage hashes, the ECO's log lines, the readings
and the sign-off lines.

Start
-----

Every stage of the derivative up to its views took the copied database: the
input hash of each of the ten stages equals run 25's, and no stamp of the
derivative was rewritten, so ``finish`` and ``views`` passed in one second each and the
ECO read run 25's final database. ``phe_engine_l4``'s sign-off in the same
run gave ``SIGNOFF PASS`` with 30 passed (``record`` 20 of 20, ``rebuilt``
6 of 6, ``lock`` 3 of 3), so the ECO starts from the database that run 25 recorded.

Steps and sign-off
------------------

==========================================  ============================================================
step (``make signoff LANES=4``, 8 threads)  result
==========================================  ============================================================
``finish``, ``views``                       PASS, 1 s each: no stage rebuilt
own checks on the 1.3 database              ``measure-cts`` and ``measure-final`` FAIL on the plan's skew
                                            alone (40.3 ps against 40), the rest PASS, as in run 25
``signoff`` (``phe_engine_l4``)             ``SIGNOFF PASS``, 30 passed, 1,298 s
``eco1``                                    PASS, 912 s: three attempts, the last 456 s
``eco1-finish``                             PASS, 516 s: final report, GDS, picture, views
``eco1-report``                             PASS, 89 s: both modes' readings of the ECO's database
``eco1-measure``                            FAIL on the plan's skew alone (40.3 ps, the frozen tree);
                                            flops, SLVT, clones, balance, depth, pins, macros, chains pass
``eco1-vt-share``                           PASS: 0.04% SLVT (47 of 110,077 cells), no ``hold<N>`` cell
                                            in SLVT; the 22 delay cells are ``HB1xp67_ASAP7_75t_L``
``eco1-scan``                               PASS: 16 of 16 chains shift through the ECO's netlist, and
                                            the damaged copy fails
``eco1-signoff``                            ``SIGNOFF FAIL``, 30 passed, failed ``record`` alone
                                            ("runs/signoff.csv has no row for phe_engine_l4_eco1")
``--record`` after it                       ``SIGNOFF PASS``, 30 passed, 18 figures written to
                                            ``runs/signoff.csv``, lock compared
==========================================  ============================================================

Step runner: 16 passed, 4 failed (``cts``, ``final``, ``eco1-measure``,
``eco1-signoff``). The ECO's steps took 2,958 s after the derivative's
sign-off. ``eco1-sites`` joined the steps after run 27; run on the trial's
database, equal to run 27's byte for byte, it finds 0 of 1,978,400 row sites
without a cell, and 6 with ``eco1_fill_0`` taken out.

The ECO's database equals the trial's on run 26's database byte for byte
(another checkout and build folder), its six views equal the
committed ``views_l4_eco1/`` byte for byte, and its GDS differs from the
trial's only in its library and structure dates (1 ``BGNLIB`` and 133
``BGNSTR`` records of 14,425,965).

Cause and fix
-------------

Run 25's hold at FF, +2.9 ps in both modes, is on
``u_key_norm.info_well[1]_reg`` into ``u_nsm0``'s write mask through one
``BUFx10`` that drives eleven macro pins (``wmask_in[37]`` to ``[47]``, +2.9
to +4.9 ps at FF). The flow's hold repair stops there with RSZ-0064 in every
ECO round (release 1.3 trials, section Hold at FF on the derivative). The
ECO's readings, one session a mode on run 25's final extraction, give 22
loads under 10 ps in ``func`` and 2 in ``shift`` (both also in ``func``);
its worst, from run 25's database at FF::

    u_nsm0.u_macro/wmask_in[47]   2.90 ps  ff  setup 477.92 ps  from u_key_norm.info_well[1]_reg/QN
    u_nsm0.u_macro/wmask_in[46]   3.94 ps  ff  setup 476.71 ps
    u_ring.ring_out_data[151]_reg/D  8.32 ps  ff  setup 640.26 ps  from u_ring.stage1_data[151]_reg/QN
    u_grid_ctrl.rate_cf[27]_reg/SI   8.39 ps  ff  (func and shift)

Each of the 22 loads takes its own ``HB1xp67_ASAP7_75t_L`` in the sites of
the nearest LVT fill cell of 8 sites or more, 2 sites in from each end; the
sites left are filled again as ``eco1_fill_0`` to ``eco1_fill_61``. Only the
split nets lose their wires, and the detailed router keeps every other net.

=====================  ======================================================================
attempt                result
=====================  ======================================================================
1                      34 split nets without wires; DRT-1231 on
                       ``u_ring.ring_out_data[42]_reg/SE`` at 30% of iteration 0
2                      and that pin's net (``net14722``, a scan-enable leaf); DRT-1231 on
                       ``gen_lane[0].u_lane.g_bin[5].u_bin.h6[13]_reg/SE``
3                      and ``net14734``: 36 nets, detailed route 437 s, 0 violations
=====================  ======================================================================

Both stops are on scan-enable pins of untouched flip-flops, 14 um and more
from the nearest delay cell. A trial of a second method on run 26's
database, the same ECO with every other net's guides cleared before the
detailed route (236 guides in place of 1,008,660), stopped on the same pin
in its first attempt, so the stop does not come from the other nets'
guides; it was not pursued. No attempt routed the block in full.

Where the delay cells stand
---------------------------

.. image:: run27_eco1_cells.png
   :width: 200
   :alt: die with the 22 delay cells marked red over the macros and M8 straps

.. image:: run27_eco1_cells_zoom.png
   :width: 200
   :alt: close view of the eleven write-mask delay cells beside u_nsm0's west edge

The ECO's cell list (``build/l4/eco1/reports/eco1_cells.tsv``) gives each
delay cell's load, its hold before the ECO (the worse of the two modes), the
fill cell whose sites it took and its place:

================  ==========================================================  =======  =========  ================
cell              load                                                        hold     host       at x, y (um)
                                                                              ps       fill
================  ==========================================================  =======  =========  ================
``eco1_hold_0``   ``gen_lane[1].u_lane.g_bin[0].u_bin.len3[1]_reg/SI``        9.97     DECAPx10   49.356, 135.000
``eco1_hold_1``   ``gen_lane[1].u_lane.g_bin[0].u_bin.zero2_reg/SI``          9.92     DECAPx6    7.290, 61.290
``eco1_hold_2``   ``gen_lane[1].u_lane.g_bin[1].u_bin.h5[13]_reg/SI``         9.65     DECAPx4    4.158, 85.860
``eco1_hold_3``   ``gen_lane[1].u_lane.g_bin[4].u_bin.h6[10]_reg/SI``         9.66     DECAPx6    57.996, 50.760
``eco1_hold_4``   ``gen_lane[2].u_lane.sse[21]_reg/D``                        9.55     DECAPx4    106.218, 4.590
``eco1_hold_5``   ``gen_lane[3].u_lane.g_bin[0].u_bin.len7[2]_reg/D``         9.86     DECAPx6    87.480, 105.570
``eco1_hold_6``   ``gen_lane[3].u_lane.g_bin[4].u_bin.ext_src7[3]_reg/SI``    9.79     DECAPx4    114.966, 69.930
``eco1_hold_7``   ``u_cdc.committed[77]_reg/SI``                              9.75     DECAPx4    28.134, 173.880
``eco1_hold_8``   ``u_grid_ctrl.rate_cf[27]_reg/SI``                          8.39     DECAPx6    75.654, 188.190
``eco1_hold_9``   ``u_nsm0.u_macro/wmask_in[37]``                             4.85     DECAPx10   26.136, 138.780
``eco1_hold_10``  ``u_nsm0.u_macro/wmask_in[38]``                             4.83     DECAPx10   26.514, 139.050
``eco1_hold_11``  ``u_nsm0.u_macro/wmask_in[39]``                             4.79     DECAPx10   26.136, 139.590
``eco1_hold_12``  ``u_nsm0.u_macro/wmask_in[40]``                             4.74     DECAPx10   26.136, 139.860
``eco1_hold_13``  ``u_nsm0.u_macro/wmask_in[41]``                             4.65     DECAPx10   26.136, 140.130
``eco1_hold_14``  ``u_nsm0.u_macro/wmask_in[42]``                             4.55     DECAPx10   26.136, 140.400
``eco1_hold_15``  ``u_nsm0.u_macro/wmask_in[43]``                             4.43     DECAPx10   26.136, 140.670
``eco1_hold_16``  ``u_nsm0.u_macro/wmask_in[44]``                             4.29     DECAPx10   26.676, 139.320
``eco1_hold_17``  ``u_nsm0.u_macro/wmask_in[45]``                             4.12     DECAPx10   26.136, 141.210
``eco1_hold_18``  ``u_nsm0.u_macro/wmask_in[46]``                             3.94     DECAPx10   26.568, 140.940
``eco1_hold_19``  ``u_nsm0.u_macro/wmask_in[47]``                             2.90     DECAPx10   27.324, 140.400
``eco1_hold_20``  ``u_ring.ring_out_data[151]_reg/D``                         8.32     DECAPx6    78.192, 130.140
``eco1_hold_21``  ``u_ring.ring_out_data[162]_reg/D``                         9.72     DECAPx10   123.120, 140.130
================  ==========================================================  =======  =========  ================

The eleven write-mask cells stand in a column of rows beside ``u_nsm0``'s
west edge, 1.6 to 2.6 um from their pins (the distance from the cell's
centre); the others 0.1 to 0.9 um from theirs. The 22 fill cells taken out
are 13 ``DECAPx10``, 5 ``DECAPx6`` and 4 ``DECAPx4``; the 62 refill cells
(``eco1_fill_0`` to ``eco1_fill_61``) fill the sites left on both sides.

Before and after
----------------

Sign-off figures of run 25 (the 1.3 database) and of run 27's ECO
(``phe_engine_l4_eco1``, ``--record``):

==============================  ==================  ==================
figure                          run 25 (1.3)        run 27 (ECO 1)
==============================  ==================  ==================
setup at SS, func               +19.8 ps            +19.8 ps
setup at TT, func               +120.3 ps           +120.3 ps
setup at FF, func               +158.7 ps           +158.7 ps
hold at SS, func and shift      +21.8 ps            +21.7 ps
hold at FF, func                +2.9 ps             +10.0 ps
hold at FF, shift               +2.9 ps             +10.0 ps
hold at TT, func                +16.6 ps            +16.6 ps
placed cells                    110,055             110,077
cell area                       15,742.6 um2        15,743.9 um2
wire length                     547,022 um          547,056 um
power at TT, workload           64.98 mW            64.98 mW
static IR drop, VDD             0.545 %             0.545 %
router violations               0                   0
DRC violations (judged)         0                   0
clock skew, sign-off's figure   55.5 ps             55.5 ps
port skew, SS                   31.2 ps             31.2 ps
cells added, removed            --                  22, 0
cells moved, resized            --                  0, 0
nets rerouted                   --                  36
==============================  ==================  ==================

Worst hold paths
----------------

Before (run 25's database, the ECO's reading at FF, ``func``)::

    Startpoint: u_key_norm.info_well[1]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_nsm0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: ff

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   217.1  217.1   clock network delay (propagated)
              9.9    0.0  217.1 ^ u_key_norm.info_well[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
       2.1   18.6   31.2  248.4 v u_key_norm.info_well[1]_reg/QN (SDFHx1_ASAP7_75t_L)
      17.7   47.5   24.3  272.7 v place14212/Y (BUFx2_ASAP7_75t_L)
       1.3   11.6   10.8  283.5 ^ u_key_norm.nsm_wmask_NOR2x1_ASAP7_75t_L_Y_1/Y (NOR2x1_ASAP7_75t_L)
      59.6   42.6   15.4  298.8 ^ place13165/Y (BUFx10_ASAP7_75t_L)
             66.9   24.9  323.7 ^ u_nsm0.u_macro/wmask_in[47] (fakeregfile_128x64)
                          323.7   data arrival time

                     0.0    0.0   clock core_clk (rise edge)
                   283.3  283.3   clock network delay (propagated)
                     8.0  291.3   clock uncertainty
                   -20.5  270.8   clock reconvergence pessimism
                          270.8 ^ u_nsm0.u_macro/wclk (fakeregfile_128x64)
                    50.0  320.8   library hold time
                          320.8   data required time
    -------------------------------------------------------------------
                          320.8   data required time
                         -323.7   data arrival time
    -------------------------------------------------------------------
                            2.9   slack (MET)

After (the ECO's database, the same reading)::

    Startpoint: u_key_norm.info_well[1]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_nsm0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: ff

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   217.1  217.1   clock network delay (propagated)
              9.9    0.0  217.1 ^ u_key_norm.info_well[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
       2.1   18.6   31.2  248.4 v u_key_norm.info_well[1]_reg/QN (SDFHx1_ASAP7_75t_L)
      17.7   47.5   24.3  272.7 v place14212/Y (BUFx2_ASAP7_75t_L)
       1.3   11.6   10.8  283.5 ^ u_key_norm.nsm_wmask_NOR2x1_ASAP7_75t_L_Y_1/Y (NOR2x1_ASAP7_75t_L)
       8.3    9.5   13.4  296.9 ^ place13165/Y (BUFx10_ASAP7_75t_L)
       5.4   46.7   34.2  331.1 ^ eco1_hold_19/Y (HB1xp67_ASAP7_75t_L)
             35.0    0.6  331.8 ^ u_nsm0.u_macro/wmask_in[47] (fakeregfile_128x64)
                          331.8   data arrival time

                     0.0    0.0   clock core_clk (rise edge)
                   283.3  283.3   clock network delay (propagated)
                     8.0  291.3   clock uncertainty
                   -20.5  270.8   clock reconvergence pessimism
                          270.8 ^ u_nsm0.u_macro/wclk (fakeregfile_128x64)
                    50.0  320.8   library hold time
                          320.8   data required time
    -------------------------------------------------------------------
                          320.8   data required time
                         -331.8   data arrival time
    -------------------------------------------------------------------
                           11.0   slack (MET)

The ECO's worst hold path at FF, in both modes, is one it did not touch
(+10.05 ps before and after, above the 10 ps target)::

    Startpoint: u_res_fmt.rs_tdata[58]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_res_fmt.skid_data[45]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Corner: ff

       Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------
                     0.0    0.0   clock core_clk (rise edge)
                   220.2  220.2   clock network delay (propagated)
             10.2    0.0  220.2 ^ u_res_fmt.rs_tdata[58]_reg/CLK (SDFHx1_ASAP7_75t_L)
       1.5   15.6   29.5  249.7 v u_res_fmt.rs_tdata[58]_reg/QN (SDFHx1_ASAP7_75t_L)
             15.6    0.2  249.9 v u_res_fmt.skid_data[45]_reg/SI (SDFHx1_ASAP7_75t_L)
                          249.9   data arrival time

                     0.0    0.0   clock core_clk (rise edge)
                   252.7  252.7   clock network delay (propagated)
                     8.0  260.7   clock uncertainty
                   -25.5  235.2   clock reconvergence pessimism
                          235.2 ^ u_res_fmt.skid_data[45]_reg/CLK (SDFHx1_ASAP7_75t_L)
                     4.7  239.9   library hold time
                          239.9   data required time
    -------------------------------------------------------------------
                          239.9   data required time
                         -249.9   data arrival time
    -------------------------------------------------------------------
                           10.0   slack (MET)

What failed or went unchecked
-----------------------------

- The cause of the two DRT-1231 stops inside the router was not found. Both
  pins belong to untouched scan-enable leaf nets far from any new cell;
  their two nets were rerouted and count among the 36.
- The ECO's ``shift`` reading leaves the registers behind clock gates
  untimed: OpenSTA passes no clock edge through a gate whose ``SE`` is held
  at 1, and sign-off times them. Their shift paths are the ``SI`` checks
  that the ``func`` reading times with the same clocks, and sign-off's
  ``shift`` hold equals its ``func`` hold in runs 25 and 27 (same path, same
  slack), so no load was missed here; a block with shift-only short paths
  behind a gate would need more than this reading.
- Sign-off's ``drc`` checks 69 of the die's 345 windows, a fifth, drawn
  by ``--seed``. Run 27's draw held two of the 22 delay cells
  (``eco1_hold_0`` and ``eco1_hold_7``). ``signoff run ... --only drc --seed
  N`` on the trial's database, equal to run 27's, passed for seeds 1 to 14
  (``drc`` 3 of 3 each), and their windows held 11 delay cells in all:
  ``eco1_hold_0`` to ``_8``, ``_20`` and ``_21``. None of the 15 draws
  held the window of the eleven write-mask cells beside ``u_nsm0``, so the
  deck has not read that place; the router's own check reads 0 violations
  over the whole block, and ``routing``'s shorts and rules pass.
- The delay cells' hold readings are estimates where they end at
  ``u_nsm0``, whose macro has a typical view only.
- The paths above were read by ``make eco1-paths`` on the trial's databases,
  which equal run 25's and run 27's byte for byte.
- Not run here: the three-lane product, the release run of release 1.4.
