Run 30: both products laid out again for release 1.6
=====================================================

Run 30 is the deciding run of release 1.6, whose RTL gates ``ctl_rdata`` with
the cfg reset as ``ctl_ack`` already was, and whose tree stage balances the
gate taps at TT for both products and then sizes trunk buffers
(``flow/scripts/trunk_trim.tcl``). A fresh clone of ``ef977c5`` in
``/work/r30`` with an empty ``build/`` ran synthesis, floorplan and placement
of both products side by side (three lanes at 12 threads, the derivative at
8). The tree stage ran there as trial 30a at ``69ddf23`` (below), after two
starts at earlier versions of the trim were stopped; the deciding tree,
route and ECO ran in a second fresh clone, ``/work/r30b`` at ``dbc0f3c``,
with the first clone's synthesis, floorplan and placement copied in, whose
stage hashes were unchanged, so that no earlier stage reran. The three-lane
ECO stopped at its first extraction on a Tcl fault in the new hold reading
(below); the clone was brought to ``c7c0ebf``, whose one flow change mends that line,
and ``make signoff`` ran again from the ECO stage. Run 30's excerpt holds the
stage summaries, the trees' figures, the ECO lines and the sign-off lines.

Steps
-----

==========================  ====================================  ====================================
step                        ``phe_engine`` (12 threads)           ``phe_engine_l4`` (8 threads)
==========================  ====================================  ====================================
synthesis to placement      ``/work/r30``, about 780 s            ``/work/r30``, about 1,410 s
tree, trial 30a             ``/work/r30``, 2,589 s: 36.7 ps,      ``/work/r30``, 2,664 s: 41.1 ps,
                            267.5 ps                              293.6 ps; not kept
tree                        ``/work/r30b``, 2,435 s: 39.3 ps,     ``/work/r30b``, 2,962 s: 34.6 ps,
                            265.5 ps                              292.7 ps
global route, route, ECO    first ECO attempt stopped at its      ``make signoff``: ``finish`` PASS,
                            first extraction (849 s in all);      4,241 s; ECO kept round 2 of 2
                            ``make signoff`` again: ``finish``
                            PASS, 1,982 s; ECO kept round 2 of 2
``views``                   PASS, 294 s                           PASS, 368 s
own checks                  ``judge``, ``power``, ``vt``,         the same, all PASS
                            ``scan``, ``xprop``, ``floorplan``,
                            ``place``, ``cts``, ``final``,
                            ``vt-share``: all PASS
``signoff``                 stopped at its start, once ``lock``   the same
                            and ``rebuilt`` had passed; sign-off
                            ran with ``--record`` instead
==========================  ====================================  ====================================

Cause and fix
-------------

**Run 29's trees.** A register-by-register dump of run 29's tree databases
at TT, grouped by the clock gate above each register, names what set the
skew:

=====================================  ===================================  ===================================
group at TT, run 29                    ``phe_engine`` (57.2 ps)             ``phe_engine_l4`` (47.1 ps)
=====================================  ===================================  ===================================
ungated registers                      3,189, 259.5 to 281.1 ps             3,308, 272.2 to 319.3 ps
earliest group                         ``u_nsm1`` read data, 64, 254.2 to   ungated, leaf 274 under
                                       258.6 ps                             ``clkbuf_5_15_0``, 272.2 ps
latest group                           ``res_fmt`` output gate, 128, 307.8  ungated, leaf 270 under
                                       to 311.4 ps                          ``clkbuf_5_24_0``, 319.3 ps
=====================================  ===================================  ===================================

At three lanes the SS balance, with its 30 ps far-tap threshold, left two
gate taps outside the ungated spread at TT (the balance report: ``res_fmt``'s
output tap 35.7 ps late at SS after a mid buffer that landed 38.2 ps early was
undone, ``u_nsm1``'s read-data tap 19.2 ps early). At four lanes, balanced at
TT, the taps lay within the ungated tree, whose 32 level-5 subtrees read
274.5 to 311.9 ps: the builder's trunk buffers are all ``BUFx12`` on nets of
unequal load, and the half under ``clkbuf_1_1_0`` ran about 20 ps behind the
other.

Both products now balance the taps at TT with the derivative's settings
(``flow/backend.mk``), and ``trunk_trim.tcl`` then sizes tree buffers against
the spread of all ``core_clk`` registers (implementation plan, section
Clocks). On run 29's tree databases, after their register moves, the
trim's probe took the derivative from 47.1 to 36.1 ps (mean 297.9 ps, 10
buffers) and the three-lane tree from 57.2 to 49.9 ps; the three-lane
product's early read-data tap needed the TT balance, not sizes.

**Trial 30a: the trim before the register moves.** The first tree stage of
each product ran in ``/work/r30`` with the trim placed before the trunk-net
and port-register moves. At three lanes it took the spread from 40.0 to
33.2 ps and the stage ended at 36.7 ps of skew and 267.5 ps of insertion at
TT. At four lanes it started at 92.9 ps and stopped at 82.1 ps after four
steps: one port register lay 70.6 ps off the mean at SS or FF, which the
port-register move that followed took to another leaf, and the stage ended
at 41.1 ps and 293.6 ps, over release 1.4's 40.3 ps. The trim now runs after
the moves (``dbc0f3c``), and the deciding trees were built again from the
same placements.

**The ECO's hold reading.** The ECO times hold with ``scan_en`` and
``scan_mode`` free, where in run 29 ``scan_en`` into ``u_key_norm``'s ``SE``
pins read -14.6 ps; hold repair did not move it, no round met the hand-off,
and the derivative's ECO ran all four rounds (2 h 15 min). Sign-off holds
both ports constant in both modes, so the ECO now leaves out the paths that
they launch (``set_false_path -hold -from`` the two ports); on run 29's final
derivative database the reading goes from -14.6 to +9.2 ps, sign-off's
figure. Written with the port list in brackets, the line stopped the first
three-lane ECO at its first extraction: the timer's exception check reads the
calling command's text as a list (``sdc_file_line``), and inside a procedure
the bracket breaks it. With the list in a variable the same call passes.

**The ECOs.** Both kept their second round, which met the hand-off hold:
three lanes from setup +3.5 ps and hold -6.5 ps routed to +15.3 and +8.0 ps
(267 nets changed, 1,850 s), the derivative from +17.1 and -5.6 ps with 16
design-rule misses to +19.4 and +7.1 ps (285 nets, 2,835 s). Release 1.5's
derivative ECO ran four rounds. Neither removed a hold cell.

Results
-------

==============================  ============  ============  ============  ============
figure                          run 29        run 30        run 29        run 30
                                (three)       (three)       (four)        (four)
==============================  ============  ============  ============  ============
skew, insertion at TT           57.2, 276.4   39.3, 265.5   47.1, 300.3   34.6, 292.7
port skew at SS                 29.3 ps       25.3 ps       41.5 ps       26.5 ps
clock-pin slew at TT            33.4 ps       28.6 ps       34.3 ps       39.3 ps
setup at SS, TT, FF             +17.1,        +15.3,        +18.4,        +19.4,
                                +113.8,       +104.6,       +115.4,       +85.5,
                                +161.4 ps     +148.8 ps     +154.9 ps     +119.4 ps
hold at SS, FF                  +13.0, +9.6   +22.2, +8.1   +29.6, +9.2   +21.8, +7.1
ECO rounds                      2 of 4        2             4 of 4        2
power at TT, workload           54.40 mW      54.30 mW      64.27 mW      64.35 mW
IR drop, worst rail             0.635%        0.642%        0.651%        0.665%
placed cells                    90,961        90,974        110,688       110,648
cell area                       13,008.2 um2  13,004.2 um2  15,798.0 um2  15,804.2 um2
==============================  ============  ============  ============  ============

Both trees meet the plan's 40 ps and 300 ps at TT, and the own checks
``measure-cts`` and ``measure-final`` pass for both products. The tree
figures are the plan's reading (``clock_tt.tcl`` on the tree database). The
worst setup paths at TT and FF are now input port paths (``ws_tvalid`` into
``u_ws_if.skid_data[24]_reg`` at three lanes, ``rs_tready`` into
``u_res_fmt.rs_tdata[12]_reg`` at four); run 31's record gives their cause. The
derivative's hold at FF, +7.1 ps, keeps the hand-off +6 ps by 1.1 ps, on a
scan link in ``res_fmt``.

Sign-off
--------

With each product's views committed, ``signoff run ... --record`` ran in
``/work/r30b`` on run 30's databases, lock compared (three lanes at
``d4324f6``, the derivative at ``30bfeca``): ``phe_engine`` ``SIGNOFF PASS``,
29 passed, 19 figures written to ``runs/signoff.csv``; ``phe_engine_l4``
``SIGNOFF PASS``, 29 passed, 18 figures written. The figures are committed in
``2abf6fb``.

The deciding sign-off is one ``make signoff`` for each product, side by side,
in a third fresh clone, ``/work/r30c`` at ``2abf6fb``, whose ``build/`` held
only ``build/flow/`` and ``build/l4/flow/`` copied from ``/work/r30b``. Every
stage's input hash equalled its stamp, so ``finish`` and ``views`` passed in
1 s and no stage reran; the own checks and sign-off ran in full.

=================  ====================================================
level              result
=================  ====================================================
``phe_engine``     13 of 13 steps PASS, 1,324 s; ``SIGNOFF PASS``, 30
                   passed (``record`` 21 of 21, ``rebuilt`` 6 of 6,
                   ``lock`` 3 of 3, ``mutants`` 86.7% and 95.0%)
``phe_engine_l4``  13 of 13 steps PASS, 1,827 s; ``SIGNOFF PASS``, 30
                   passed (``record`` 20 of 20, ``rebuilt`` 6 of 6,
                   ``lock`` 3 of 3, ``mutants`` 86.7% and 95.0%)
=================  ====================================================

Unchecked
---------

The deciding ``make signoff`` reused run 30's layout databases by their
stage hashes, and those were built in two clones (placement in
``/work/r30``, the rest in ``/work/r30b``). The whole build from an empty
``build/`` in one clone, and ``--release``, is run 31, release 1.6's release
run, which rebuilt these databases byte for byte (run 31's record). Two starts of the tree stage at
earlier versions of the trim (``361cab3`` and ``0ce918f``) were stopped and
left no figures. The trim's figures on run 29's trees come from probes at 2
threads, not from the flow. Why the worst setup paths at TT and FF are
input port paths is in run 31's record. The derivative's hold at FF keeps the
hand-off by 1.1 ps.
