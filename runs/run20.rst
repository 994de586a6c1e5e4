Runs 20 and 21: the four-lane derivative's first full passes
=============================================================

Both runs build ``phe_engine_l4``, release 1.2's RTL at ``LANES`` = 4, in a
fresh clone at 8 threads with one ``NUM_THREADS=8 make signoff LANES=4``:
every stage to GDS and views, the own checks and the whole sign-off of
``signoff/phe_engine_l4.toml``. They ran side by side on 15 cores.

- Run 20 is ``48474ae``, the flow of release 1.2 on the derivative's fixed
  outline (2,685 sites by 806 rows). Synthesis, floorplan and placement were
  copied from the freeze build, whose stages have the same inputs. 01:23 to
  03:26 UTC.
- Run 21 is ``d3f0f1c`` from an empty build: run 20's flow with seven
  timing-driven reweights of the global placer, which placed the derivative
  at -3.3 ps where run 20 placed at -57.0 ps (release 1.3 trials record,
  section Placement at four lanes). 02:14 to 04:36 UTC, 8,565 s.

Cause and fix
-------------

Run 20 placed at -57.0 ps at SS, outside the 5% (-41.7 ps) that the job
allows after placement: 165 of its 176 failing endpoints were ``argmin``'s.
The four lanes' SSE rings and the compare tree's first level sat in the
south-east corner, the per-well best registers 80 um north beside
``grid_ctrl``, and level 2 of the tree between them; the worst path started
on a level-1 register driving 22.5 fF at 290 ps of slew. The placer had
reweighted the worst nets twice, both times on a virtual timing of -330 ps.
Seven reweights pulled the tree together (-3.3 ps); a region for ``argmin``
held the unit but stretched the lane-to-tree paths (-51.6 and -46.8 ps).
Run 21 carries the seven reweights in ``flow/l4.mk``; the three-lane
product's command is unchanged.

Run 20's tree then had a clock-pin slew of 54.7 ps at TT on a register of
ring stage 1 (``stage1_data[122]``), which routing took to 60.4 ps:
sign-off ``clocks`` failed on two pins (limit 60 ps). In run 21 the worst
clock-pin slew is 42.7 ps after the tree (``u_rsm0.rdata[6]``) and 33.2 ps
at sign-off, with ring stage 1's centre at x 14.8 um against run 20's 21.5
um. Run 20's slew was not traced further.

Stages
------

=================  ================================================  ================================================
stage              run 20                                            run 21
=================  ================================================  ================================================
placement          102,673 cells, 14,917.3 um2, utilization 0.543;   102,642 cells, 14,906.5 um2, 0.542; setup -3.3
                   setup -57.0 ps at SS, TNS -2,284 ps               ps, TNS -3.3 ps (``u_trial_caller.x_sig[1]``)
clock tree         setup -6.6 ps after repair; skew at TT 54.9 ps,   setup -7.7 ps after repair; skew 50.8 ps,
                   insertion 300.7 ps; 2,824 hold cells, 781 s       insertion 304.4 ps; 2,720 hold cells, 710 s
global route       no overflow; -84.8 ps routed, -22.0 ps after      no overflow; -41.1 ps routed, 0.0 ps after
                   repair (683 repair cells), 419 s                  repair (721 repair cells), 283 s
detailed route     0 violations, 1,044 s                             0 violations, 1,134 s
ECO                routed -3.6 / +1.2 ps; round 2 kept: setup +15.6  routed +18.0 / -2.9 ps; round 2 kept: setup
                   ps, hold +8.7 ps, 224 nets, 2,824 s               +18.8 ps, hold +9.4 ps, 216 nets, 2,965 s
=================  ================================================  ================================================

Global route of run 21 (``5_1_grt.log``): usage 45.0% on M2, 47.2% on M3,
20.2% on M4, 9.5% on M5, 5.3% on M6 and 0.3% on M7, 21.5% in all, no
overflow on any layer. Run 20's figures lie within 0.7 points of these.

Worst paths after the tree (run 21, ``make tree-paths LANES=4``: the tree
stage's database at SS with the clocks propagated, 400 register paths).
Every failing path is 710 to 770 ps of cells with 20 to 35 ps of net skew
(skew less the reconvergence credit) and 7 to 26 ps of derate:

================  =========  ======  ==========  ==========  ==========  ===================================================
unit              endpoints  worst   mean skew   mean cells  mean wires  worst path
================  =========  ======  ==========  ==========  ==========  ===================================================
``grid_ctrl``     43         -7.7    18.7        721.8       13.3        ``state[3]`` to ``groups_done[30]``
lanes             40         -3.6    15.0        718.5       35.7        lane 2 ``rounded[17]`` to ``err_mag[11]``
``argmin``        277        -2.7    20.2        735.1       10.9        ``win_well[0]`` to ``best_sse[174]``
``trial_caller``  23         +4.9    16.3        722.8       18.4
``key_norm``      16         +8.5    10.0        754.6       6.8
================  =========  ======  ==========  ==========  ==========  ===================================================

No path outside the loop needed a register cut, and the RTL stays release
1.2's. The loop stage balance is 85 ps placed, 86 after the tree and 40
final (limit 100), the loop depth 8.

Sign-off
--------

=======================================  ===========================  ===========================  ===========================
figure (sign-off)                        run 18 (1.2, three lanes)    run 20                       run 21
=======================================  ===========================  ===========================  ===========================
verdict                                  ``SIGNOFF PASS``, 28         ``SIGNOFF FAIL``, 26 passed  ``SIGNOFF FAIL``, 28 passed
                                                                      (clocks, rebuilt, record)    (record); see below
setup at SS, TT, FF                      +15.9, +114.3, +157.8 ps     +15.6, +111.4, +152.8 ps     +18.8, +121.6, +157.8 ps
hold at SS, FF (both modes)              +11.6, +7.7 ps               +24.6, +8.6 ps               +26.0, +9.4 ps
clock-pin slew at TT, port skew at SS    29.2, 32.1 ps                60.4 (missed), 33.5 ps       33.2, 36.0 ps
clock skew, insertion at TT (plan)       41.9, 292.8 ps               54.9, 300.7 ps               50.8, 304.4 ps
bench: passes a level, cycles a well     6, 1,799                     4, 1,247                     4, 1,247
coverage lines, mutants, control         99.6%, 26 of 30, 19 of 20    99.6%, 27 of 30, 19 of 20    99.6%, 27 of 30, 19 of 20
synthesized cells, placed cells          85,293, 91,099               104,186, 110,627             104,186, 110,552
cell area                                13,027.2 um2                 15,824.0 um2                 15,800.9 um2
power at TT, workload                    54.99 mW                     65.25 mW                     65.43 mW
IR drop                                  0.778%                       0.645%                       0.834%
SLVT cells, hold cells in SLVT           44, 0 of 3,344               143, 0 of 3,532              51, 0 of 3,508
die                                      27,501.5 um2                 32,539.1 um2                 32,539.1 um2
=======================================  ===========================  ===========================  ===========================

Run 21's power by group at TT on the workload: macro 9.83, clock 20.17,
sequential 25.06, combinational 10.37 mW; internal 40.68, switching 16.46,
leakage 0.79 mW. Against run 18 the fourth lane and its broadcast share add
10.4 mW, 3.3 of it in the clock.

Run 21's worst setup path at SS is lane 2's SSE register into ``argmin``'s
first tree level (``node_sse[155]``, +18.8 ps); the worst hold at FF is
ring stage 1 (``stage1_data[201]`` to ``[204]``, +9.4 ps), at SS the
``scan_in[11]`` port path (+26.0 ps).

The first sign-off of run 21, in its ``make signoff``, had the views that
the run had just built copied into the clone's ``views_l4/`` before the
sign-off step, and gave ``SIGNOFF FAIL`` with 28 passed, ``record`` alone
failing: no run of the derivative is recorded (``--record`` was not given,
since these runs are not the derivative's deciding run). Those views are
committed in ``da07b23`` with the pending rows ``phe_engine_l4:record`` and
``phe_engine_l4/clock_tree``, and sign-off was run again on run 21's build
at that commit (04:40 to 05:04 UTC): ``SIGNOFF OPEN``, 28 passed, open:
``record``. Every figure in its report equals the first sign-off's but
the RTL simulation time.

Own checks
----------

=====================  ==========================================  ==========================================
check                  run 20                                      run 21
=====================  ==========================================  ==========================================
measure-floorplan      4 of 4 (54.4%)                              4 of 4
measure-place          8 of 8; clones 19, balance 82 ps            8 of 8; clones 19, balance 85 ps
measure-cts, -final    8 of 9: clock skew and insertion            8 of 9: clock skew and insertion
vt-share               pass                                        pass
xprop-test             RTL only: read the three-lane files         5 of 5 at four lanes, after the fix below
scan-test              failed: read the three-lane database        4 of 4 at four lanes, after the fix below
ring-channels          not run                                     pass: 515 and 515 ring-stage cells, none in
                                                                   a pin channel
=====================  ==========================================  ==========================================

In both runs ``scan-test`` looked for ``build/flow/results/3_place.odb``
and failed, and ``xprop-test`` tested the three-lane RTL and skipped its
netlist, since both scripts named the three-lane folder and design file.
``e9e0e84`` makes them follow ``FLOW_DIR`` and ``DESIGN_JSON``, and a
missing netlist now fails the four-state test. Run on run 21's build with
that commit, ``scan-test`` passes 4 of 4 (16 chains of 381 to 1,167
flip-flops shifted, the damaged copy caught) and ``xprop-test`` 5 of 5.

Open
----

- Clock skew 50.8 ps and insertion 304.4 ps at TT against the plan's 40
  and 300 ps (``phe_engine_l4/clock_tree``). The earliest registers sit
  behind the two banks' configuration gates of ``key_norm`` (``u_cfg_gate``,
  276.3 ps; their taps 15 ps early at SS, after a delay trim that gave
  -21.6 ps was undone), the latest behind ``u_norm_gate`` (327.1 ps; its
  tap 25.3 ps late at SS, under the balancer's 30 ps far-tap threshold),
  with ``res_fmt``'s entry registers at 327.0 ps. The lanes' 11,753
  registers average 306.4 ps. No tree trial has been run on the derivative.
- ``record``: no run of the derivative is recorded (``phe_engine_l4:record``).
- Lane 1 also fills the west strip's south half beside TCM and the RSMs;
  lane guides were not tried at four lanes.
- Not run: the lock comparison (the clones lie where no lock is), and any
  timing of the derivative at a period other than 833 ps.
