Run 31: release run of 1.6
==========================

Run 31 is release 1.6's release run: one ``make signoff`` for each product
from a fresh clone of ``v1.6`` (``2abf6fb``) in ``/work/rel16``, whose
``build/`` was a link to an empty folder, followed by ``signoff run ...
--release`` for each, the steps of the README's Building a release. Both
``make signoff`` runs started at 21:43 UTC side by side, three lanes at 12
threads and the derivative at 8, and built every stage from synthesis to
GDS, the ECO and the views. Run 31's excerpt holds the stage summaries, the
database comparison and the sign-off lines.

Steps
-----

==========================  ===========================  ===========================
step                        ``phe_engine`` (12 threads)  ``phe_engine_l4`` (8 threads)
==========================  ===========================  ===========================
synthesis, floorplan        82 s, 59 s                   91 s, 70 s
placement                   476 s                        983 s
tree                        2,473 s                      3,054 s
global route                214 s                        311 s
detailed route              586 s                        1,118 s
ECO                         1,819 s, kept round 2 of 2   2,705 s, kept round 2 of 2
report, GDS, picture        110 s                        139 s
``finish`` in all           5,872 s                      8,528 s
``views``                   286 s                        411 s
own checks                  10 of 10 PASS, 241 s         10 of 10 PASS, 313 s
``signoff``                 ``SIGNOFF PASS``, 860 s      ``SIGNOFF PASS``, 1,232 s
``make signoff``            13 of 13 PASS, 7,259 s       13 of 13 PASS, 10,484 s
``--release``               ``SIGNOFF PASS``, 783 s      ``SIGNOFF PASS``, 1,213 s
==========================  ===========================  ===========================

Stage times are the spans between the stages' log files, but for the tree,
whose row is the stage's own summary line (with its TT reading, the spans are
2,515 and 3,103 s).

Result
------

Run 31 rebuilt run 30's layout exactly. Every stage database is byte for
byte equal to run 30's (``md5sum`` of both folders), and the views equal the
committed ones, which ``rebuilt`` also compares:

================================  ===================  ===================
file                              ``phe_engine``       ``phe_engine_l4``
================================  ===================  ===================
``3_place.odb``                   equal                equal
``4_cts.odb``                     equal                equal
``5_1_grt.odb``                   equal                equal
``5_2_route.odb``                 equal                equal
``6_final.odb``                   equal                equal
``6_final.gds``                   equal but for dates  equal but for dates
abstract, Liberty at SS, TT, FF,  equal                equal
SDC of both modes
================================  ===================  ===================

The two GDS files differ only in the time stamps of their library and
structure headers (a record-by-record comparison: one ``BGNLIB`` record and
135 and 143 ``BGNSTR`` records differ, and no other record). The layout
pictures equal run 30's (``runs/run30_final.png``, ``run30_l4_final.png``).
Sign-off's figures are therefore run 30's. In both ``make signoff`` and ``--release``,
``record`` (21 of 21 items, 20 of 20 for the derivative) compares them with
``runs/signoff.csv``, and ``rebuilt`` (6 of 6) and ``lock`` (3 of 3) pass:

==============================  ==================  ===================  ===================
figure                          target              ``phe_engine``       ``phe_engine_l4``
==============================  ==================  ===================  ===================
setup at SS, TT, FF             met                 +15.3, +104.6,       +19.4, +85.5,
                                                    +148.8 ps            +119.4 ps
hold at SS, FF, both modes      at least +6 ps      +22.2, +8.1 ps       +21.8, +7.1 ps
skew, insertion at TT (plan)    40 ps, 300 ps       39.3, 265.5 ps       34.6, 292.7 ps
port skew at SS                 5% of the period    25.3 ps              26.5 ps
power at TT, workload           62.0; 70.0 mW       54.30 mW             64.35 mW
static IR drop                  2.0% (block)        0.642%               0.665%
mutants, control                85%, 70%            86.7%, 95.0%         86.7%, 95.0%
``make signoff``                ``SIGNOFF PASS``    30 passed            30 passed
``--release``                   ``SIGNOFF PASS``    30 passed            30 passed
==============================  ==================  ===================  ===================

Worst setup at TT and FF
------------------------

Run 30's record left open why the worst setup paths at TT and FF are input
port paths. Sign-off's setup reports of this layout show the cause. An input
budget is a fixed time in picoseconds after a reference register's clock
pin: ``ws_tvalid`` arrives 375 ps after ``gen_lane[2].u_lane.g_bin[3].u_bin.len5[0]_reg/CLK``
(268.6 ps at TT) and ``rs_tready`` 470 ps after a lane-0 register at 327.7 ps
at TT in the derivative. That budget does not shrink at the faster corners,
while the paths inside the block do, so from TT on the port paths come first.
Two details of the layout take more from them:

- Their capture registers sit early on the tree: ``u_ws_if.skid_data[24]_reg``
  at 220.7 ps and ``u_res_fmt.rs_tdata[12]_reg`` at 282.4 ps at TT, 48 and 45
  ps before the reference registers.
- Each valid or ready reaches 36 or 28 skid and output registers through one
  buffer, and the gate at the far end of that net reads 114 ps (three lanes)
  and 112 ps (four) at TT, its wire included.

At SS the worst paths are internal (``u_argmin.win_well[1]_reg`` to
``u_argmin.best_sse[176]_reg``, +15.3 ps, and ``u_key_norm.ru7_reg`` to
``u_key_norm.norm_m[6]_reg`` in the derivative, +19.4 ps). Both port paths meet at every
corner, by +104.6 and +85.5 ps at TT; nothing was changed.

Unchecked
---------

The release run reproduced run 30 and so did not test whether another thread
count or machine gives the same layout. The derivative's hold at FF still
keeps the hand-off +6 ps by 1.1 ps. The ports' fan-out wires were read from
the reports and not measured in the layout. ``tests/core/diff.sh`` against
release 1.1 was not run.
