Run 29: both products laid out again for release 1.5
=====================================================

Run 29 is the deciding run of release 1.5, whose RTL gates ``rs_tvalid`` and
``ctl_ack`` with their domain's reset and scales the initial trial call by
``2^15 + (f + 2) * ie_est`` at 27 bits. One fresh clone of ``b00c9ec`` in
``/work/r29`` beside the project's checkout, with an empty ``build/``, ran
``NUM_THREADS=12 make signoff`` and ``NUM_THREADS=8 make signoff LANES=4``
side by side from 10:21 UTC. Run 29's excerpt holds the stage summaries,
the ECO lines, the global route usage and the sign-off lines of both.

Steps
-----

==========================  ====================================  ====================================
step                        ``phe_engine`` (12 threads)           ``phe_engine_l4`` (8 threads)
==========================  ====================================  ====================================
``finish``                  first attempt killed in the ECO       PASS, 14,296 s
                            stage for memory (5,282 s); again
                            from the ECO stage, PASS 3,394 s
``views``                   PASS, 429 s                           PASS, 535 s
``judge``, ``power``,       PASS                                  PASS
``vt``, ``scan``,
``vt-share``
``xprop``                   FAIL: its mutants looked for          the same
                            ``rs_tvalid``'s register by its old
                            name
``floorplan``               PASS                                  PASS
``place``                   FAIL: loop stage balance, spread 139  PASS
                            ps against 100 (placement only; 74
                            ps after the tree)
``cts``, ``final``          FAIL on the plan's skew alone: 57.2   FAIL on the plan's skew and
                            ps                                    insertion: 47.1 ps, 300.3 ps
``signoff``                 ``SIGNOFF FAIL``: ``rebuilt`` (views  ``SIGNOFF FAIL``: ``rebuilt`` (views
                            of 1.4), ``mutants`` 83.3% against    of 1.4), ``record`` (wire length
                            85%                                   535,593 um against the recorded
                                                                  547,020 um)
==========================  ====================================  ====================================

The derivative's ``make signoff`` took 16,914 s. The three-lane ECO stage
of the first attempt ran beside the derivative's ECO and a trial's (run
29b below), and the kernel stopped it at 17.7 GB in its second round's
detailed route; the second attempt reran only the ECO stage and after it,
since every earlier stage hash was unchanged.

Cause and fix
-------------

**The ``rs_tready`` hold cell.** With the new RTL the three-lane placement
put the argmin tree's ``node_sse`` paths at -39.9 ps (TNS -856.1), and the
tree stage's hold repair put one ``HB4xp67`` (``hold7595``, 118.8 ps at SS)
on the ``rs_tready`` net ahead of the output buffer's 14-load enable
buffer. Global route read -43.1 ps from ``rs_tready`` into
``u_res_fmt.rs_tdata[0]``. The ECO's hold-cell recovery took it out (setup
-44.4 ps, FF hold 80.5 ps less 52.9 ps) with 13 others, and the ECO kept
its second round: setup +17.1 ps, hold +9.6 ps with the test inputs free.

**Run 29b, seven placer reweights at three lanes.** The derivative's
seven timing-driven reweights, on run 29's floorplan at 4 threads, placed
-14.5 ps (TNS -298.8) and left the tree stage at -1.2 ps, but its ECO round 1
ended with FF hold -24.7 ps (TNS -2,615.4) after the port budgets'
reference register moved, and each round took about 45 minutes at 4
threads. It was stopped in round 2, and the setting was not kept.

**The derivative's ECO hold reading.** Each ECO round judges hold with
``scan_en`` and ``scan_mode`` free. From run 29's routed database on, its
worst is ``scan_en`` into ``u_key_norm.mean1[10]_reg/SE`` at -14.6 ps (SS),
whose clock arrives 424.1 ps late against the port budgets' 353.6 ps. Hold
repair does not move it, so no round met the ECO's hand-off test and the
ECO kept round 3 by setup (+18.4 ps). Sign-off holds ``scan_en`` constant in
both modes (0 in ``func``, 1 in ``shift``), so this path is not timed there;
the block's hold is +9.2 ps at FF and +29.6 ps at SS in both modes.

**The survivor ``u_bcast.call[3]`` stuck at 0.** It turns a call of 8 into
0 for ``adv``. Under the new factor no case of the sign-off bench has a call
of exactly 8, so the three-lane draw caught 25 of 30. The bench allows
twelve runs and all twelve are taken, so the backpressure run now takes
the case ``backpressure_long``: its 16 wells, then 8 wells with
homopolymers of 7 to 10 bases, which give three initial and three recalled
calls of 8. The derivative's draw passes without it and its bench is
unchanged.

**The four-state test's names.** ``tests/xprop/run.sh`` mutates the reset
and the D pin of ``tvalid_q`` since ``98891c8``; on run 29's derivative
netlist it passes 5 of 5 and catches both mutants.

Results
-------

==============================  ============  ============  ============  ============
figure                          run 24        run 29        run 25        run 29
                                (1.3, three)  (three)       (1.3, four)   (four)
==============================  ============  ============  ============  ============
setup at SS                     +17.8 ps      +17.1 ps      +19.8 ps      +18.4 ps
hold at FF, SS                  +6.3, +11.0   +9.6, +13.0   +2.9, +21.8   +9.2, +29.6
skew, insertion at TT           47.2, 290.2   57.2, 276.4   40.3, 296.6   47.1, 300.3
power at TT, workload           54.78 mW      54.40 mW      64.98 mW      64.27 mW
placed cells                    90,871        90,961        110,055       110,688
cell area                       13,006.9 um2  13,008.2 um2  15,742.6 um2  15,798 um2
==============================  ============  ============  ============  ============

The derivative's hold at FF now meets the hand-off +6 ps without ECO 1,
and the three-lane hold at FF gains 3.3 ps. Both trees miss the plan's
skew by more than in release 1.3.

Sign-off
--------

With run 29's views committed (``4af2e16``) and the bench's new case
(``eea745b``), the clone was brought to ``eea745b``; no stage input of the
derivative changed, and the three-lane ``design.json`` changed only in its
bench list, which synthesis does not read. ``signoff run ... --record`` on
run 29's databases, lock compared, side by side at 8 cores each:

=================  ========================================================
level              result
=================  ========================================================
``phe_engine``     ``SIGNOFF PASS``, 29 passed (``rebuilt`` 6 of 6,
                   ``mutants`` 2 of 2 at 86.7% and 95.0%), 19 figures
                   written to ``runs/signoff.csv``, 1,434 s
``phe_engine_l4``  ``SIGNOFF PASS``, 29 passed (``rebuilt`` 6 of 6,
                   ``mutants`` 2 of 2 at 86.7% and 95.0%), 18 figures
                   written, 1,712 s
=================  ========================================================

Unchecked
---------

No release run of 1.5 was made, and ``--release`` was not run. A clean
build of ``eea745b`` was not made either: the three-lane synthesis stage's
hash now differs from run 29's by ``design.json`` alone. Run 29b's tree and
ECO were not carried to a final database. The ECO hold path from
``scan_en`` was not traced further than its report.
