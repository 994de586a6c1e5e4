Runs 22 to 25: release 1.3's closing runs
=========================================

Each run is a fresh clone beside the project's checkout, so that sign-off
compares the lock.

- Run 22: the three-lane product at ``97b1dc9`` (12 threads), one
  ``make signoff``, to see whether the derivative's work left run 18
  reproduced (design review, L4). 05:48 to 07:48 UTC.
- Run 23: the derivative's first deciding run at ``a0b0bac`` (8 threads),
  stopped in its tree stage once run 22's cause was found.
- Run 24: the three-lane product at ``13faaa8`` (12 threads), ``make
  signoff``, then sign-off with ``--record`` on its own views.
- Run 25: the derivative's deciding run at ``13faaa8`` (8 threads), the steps
  of ``make signoff LANES=4``, then sign-off with ``--record`` on its views.

Runs 24 and 25 ran side by side on 15 cores.

Run 22: one flip
----------------

Run 22 gave ``SIGNOFF FAIL`` with 29 passed: ``record`` passed against run
18 (21 of 21 figures within 2%), and ``rebuilt`` failed on every timing view
and both SDC files (the LEF was equal)::

    fail views/phe_engine_ss.lib: 953 entries differ from build/flow/views/phe_engine_ss.lib:
      phe_engine/core_clk/capacitance (10.3333 against 10.5237), ...
    PASS  record       21 of 21 items passed

Synthesis, floorplan and global placement equalled run 18's byte for byte.
The placement stage did not: one cell, ``gen_lane[2].u_lane.sse_ring[65]``,
stood ``S`` where run 18 has it ``FS``, and every later stage followed it
(three ECO rounds against two, 213 nets against 180). Its log reads
``Mirrored 27015 instances`` against run 18's 27,014, with the same wire
length before mirroring (373,247.3 um). The placement stage was then run
again from run 22's global placement:

=====================================================  =========  ==============
folder and threads                                     mirrored   result
=====================================================  =========  ==============
``/var/cache/...`` (three folders), 12 threads         27,014     run 18's
the same, four at once on 15 cores, 12 threads each    27,014     run 18's
``/var/cache/...``, 1 thread                           27,015     run 22's
``/work/...`` (three folders), 12 threads              27,015     run 22's
=====================================================  =========  ==============

``optimize_mirroring`` flips cells by their nets' wire length in an order
that follows the session's memory layout, which the working folder and the
thread count change; load did not. The tree stage gave equal databases from
run 22's placement in both folders, and equal to run 22's own. A release
run in a fresh clone could therefore give either layout, and ``rebuilt``
fails on the one that is not committed. The flow now places without
``optimize_mirroring`` (``13faaa8``): three runs of the new placement stage,
in both folders and at 1 thread, gave one database. The cost is the 1.7% of
wire length that mirroring saved at placement (366,988.6 against 373,247.3
um on run 18). Both products' placements change, so both are built again
and recorded (runs 24 and 25). The stages after the tree were not tested for
the same fault, other than by the release run.

Run 22's figures, for the record: setup +19.4 ps at SS, hold +20.2 ps (SS)
and +9.1 ps (FF), 54.97 mW, cell area 13,030.0 um2, 91,127 placed cells,
IR 0.777%, skew 41.9 ps and insertion 292.8 ps at TT.

Run 23 was stopped in its tree stage; its synthesis, floorplan and
placement had equalled run 21's byte for byte.

Run 24: the three-lane product without mirroring
------------------------------------------------

Synthesis, floorplan and global placement equal run 18's byte for byte; the
placement equals the test placements of the new stage above. ``make
signoff`` gave 29 passed, ``record`` 21 of 21 against run 18 and ``rebuilt``
failed on the new views; with run 24's views committed, sign-off with
``--record`` gives ``SIGNOFF PASS``, 29 passed, ``lock`` 3 of 3. 08:13 to
10:24 UTC beside run 25.

=====================================  =====================  =====================
figure                                 run 18                 run 24
=====================================  =====================  =====================
mirrored cells at placement            27,014                 none
tree at TT: skew, insertion            41.9, 292.8 ps         47.2, 290.2 ps
hold cells after the tree              2,821                  2,600
global route, after repair             -0.8 ps, 454 cells     -3.2 ps, 506 cells
ECO rounds, nets                       2, 180                 2, 153
setup at SS, TT, FF                    +15.9, +114.3, +157.8  +17.8, +115.9, +161.1
hold at SS, FF                         +11.6, +7.7            +11.0, +6.3
power, cell area                       54.99 mW, 13,027.2     54.78 mW, 13,006.9
IR drop, port skew, clock-pin slew     0.778%, 32.1, 29.2     0.705%, 33.8, 29.9
=====================================  =====================  =====================

The worst hold at FF, +6.3 ps, is ``u_key_norm.norm_m[5]`` into ``u_nsm0``'s
write data, as in run 18 (+7.7 ps), an estimate since the macro has a typical
view only; it meets the 6 ps target by 0.3 ps. The skew rose by 5.3 ps: the
tree's leaves follow the flops' pins, which no longer face their nets. The
derivative's tap balance at TT on run 24's placement gave 45.3 ps (trial t4,
release 1.3 trials), and the three-lane product keeps release 1.2's tree
settings; ``clock_skew`` in ``signoff/pending`` gives the figure.
``measure-cts`` fails on the skew, as the plan's target; the other own
checks pass. Excerpts are in ``run24_excerpt.txt``, the layout in
``run24_final.png``.

Run 25: the derivative's deciding run
-------------------------------------

Synthesis, floorplan and global placement equal run 21's byte for byte.
The placement, without mirroring, reads -4.1 ps at SS against run 21's
-3.3 ps. The tree balances the gate taps at TT with trial t3's settings
(``flow/l4.mk``). Sign-off with ``--record`` on run 25's views gives
``SIGNOFF PASS``, 29 passed, ``lock`` 3 of 3 and ``rebuilt`` 6 of 6. 08:13
to 12:11 UTC beside run 24; the ECO took 6,789 s of it. The sign-off ran
beside the last own checks, after the views step.

=====================================  =====================  =====================
figure                                 run 21                 run 25
=====================================  =====================  =====================
placement, setup at SS                 -3.3 ps                -4.1 ps
tree at TT: skew, insertion            50.8, 304.4 ps         40.3, 296.6 ps
tree stage: setup after repair, hold   -7.7 ps, 2,720         -1.8 ps, 2,465
cells
global route, after repair             0.0 ps, 721 cells      -4.1 ps, 547 cells
ECO rounds kept, nets                  round 2 of 2, 216      round 2 of 4, 197
setup at SS, TT, FF                    +18.8, +121.6, +157.8  +19.8, +120.3, +158.7
hold at SS, FF                         +26.0, +9.4            +21.8, +2.9
power, cell area                       65.43 mW, 15,800.9     64.98 mW, 15,742.6
IR drop, port skew, clock-pin slew     0.834%, 36.0, 33.2     0.545%, 31.2, 31.8
placed cells, SLVT cells               110,552, 51            110,055, 47
=====================================  =====================  =====================

The hold target of +6 ps is missed at FF. Sign-off's worst hold is +2.9 ps
in both modes, on ``u_key_norm.info_well[1]`` into ``u_nsm0``'s write mask
(``wmask_in[47]``), an estimate since the macro has a typical view only. The
ECO found no round at +6 ps: by its own reading the worst hold was -0.3,
+2.3, +1.5 and +2.8 ps after rounds 1 to 4, on ``scan_en`` paths into the
lanes, whose budgets move with each round's reference register; it kept
round 2, the best setup among the rounds under +6 ps. In run 21 the same
stage closed at +9.4 ps in two rounds. The next step is a hold ECO on the
routed database aimed at the macro pin, then a new record
(``phe_engine_l4/hold_handoff``).

The skew of 40.3 ps misses the plan's 40 ps by 0.3 ps; t3 read 39.0 ps on
run 21's mirrored placement. The earliest registers are ring stage 1's
(275.7 ps, its gate's registers 11.5 ps before the mean on average) and the
latest lane 2's south-east leaf (316.0 ps). ``measure-cts`` and
``measure-final`` fail on it, as the plan's target; the other own checks
pass. Mutants: 90.0%, control 95.0%. Excerpts are in
``run25_excerpt.txt``, the layout in ``run25_final.png``.

Not run
-------

- The release run of both products from one clone of the tagged commit.
- Any repeat of the stages after the tree in another folder: only the
  placement and tree stages were shown to give one result in both.
