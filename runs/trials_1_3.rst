Release 1.3 trials
==================

Trials on the four-lane derivative ``phe_engine_l4`` at 833 ps. Times are
setup at SS in ps after placement, ideal clocks, as ``place_summary.txt``
gives them, unless a line says otherwise.

Placement at four lanes
-----------------------

All trials start from the floorplan of the freeze (commit ``48474ae``,
2,685 sites by 806 rows) and run global placement and placement at 3
threads; the base is the flow as release 1.2 has it, at 8 threads, which
run 20 then took through to sign-off.

=====  ====================================================  ==========  ========  ===================================================
trial  global placement                                      WNS         TNS       worst endpoint
=====  ====================================================  ==========  ========  ===================================================
base   release 1.2's command: timing-driven, two reweights   -57.0       -2,284    ``u_argmin.node_sse[253]`` (tree level 2)
ta     base, net weight cap 5 in place of the default         -57.0       -2,284    the same placement: the cap changed nothing
tb     base, ``u_argmin`` in a suggested region, x 85 to      -51.6       -6,214    ``u_grid_ctrl.groups_done[30]``; argmin -43.3
       100%, y 25 to 65% of the core (fill 0.49)
tc     tb with the weight cap of ta                           -51.6       -6,214    as tb
td     base, seven reweights at overflow 79, 64, 49, 39,      -3.3        -3.3      ``u_trial_caller.x_sig[1]``; argmin +10.0
       29, 21 and 15
te     td with the region of tb                               -46.8       -5,495    ``u_argmin.best_sse[145]``
=====  ====================================================  ==========  ========  ===================================================

In the base placement 165 of the 176 failing endpoints are ``argmin``'s.
The four lanes' SSE rings (210 flip-flops each) and the tree's first level
sit together in the south-east corner, y 2 to 54 um, while the per-well
best registers lie at y 82 to 136 um beside ``grid_ctrl``, which reads
them. Level 2 of the compare tree is drawn between the two: its registers
span y 32 to 130 um, and the worst path starts on a level-1 register whose
output drives 22.5 fF at 290 ps of slew (165 ps clock to output, against
about 60 ps near its loads). The logic of that path is about 690 ps, with
about 115 ps to spare.

The placer's timing-driven mode reweights the nets of the worst paths at
given overflows: twice by default, both times with the virtual timing at
-330 ps. Seven reweights (td) pull the tree together and place at -3.3 ps,
the worst path now in ``trial_caller``. A region for ``argmin`` holds the
unit together but leaves the lanes' SSE rings outside it: the lane-to-tree
paths and ``grid_ctrl``'s group counter take the loss, and TNS grows 2.4 to
2.7 times (tb, te). The region stays an option of the flow
(``UNIT_GUIDES``), off; the derivative takes the seven reweights
(``GPL_ARGS`` in ``flow/l4.mk``). The three-lane product's command is
unchanged.

Lane 1 and the west strip
-------------------------

Run 21 placed lane 1 in three parts: east of the macro column, in the 14.04
um strip between the die's west edge and the macros, and in the south-east
between lanes 0 and 3. Trial p1 keeps the strip for ring stage 1, ``ws_if``
and ``trial_caller``: one suggested region over the strip's 260 sites and
full height, with those three units as its members (``UNIT_GUIDES``, several
patterns joined by commas), 6,808 cells at a padded fill of 0.584. The
placer keeps every other cell out of a region, so lane 1 can no longer
enter the strip. A first attempt that gave the four lanes one region east of
the macro column stopped with GPL-0301: the region then took 24,700 um2 of
the top level's 31,553, and the remaining units did not fit.

Both start from run 21's floorplan at 8 threads. Congestion is a global
route of the placed database without the tree, at the flow's layer
adjustments.

=================================  ======================  ======================
figure (SS, ideal clocks)          run 21                  p1
=================================  ======================  ======================
setup WNS, TNS                     -3.3, -3.3 ps           -13.6, -85.7 ps
worst endpoint                     ``u_trial_caller``      ``u_trial_caller.s2_pp1[19]``
wire length after placement        454,471 um              460,007 um (+1.2%)
global route wire length           683,082 um              690,971 um (+1.2%)
usage, M2 and M3; overflow         41.8%, 45.9%; none      40.8%, 46.6%; none
ring stage 2 x, p10 / median /     59.8 / 89.2 / 118.2 um  32.5 / 116.2 / 144.4 um
p90 (die 147.69 um)
worst ``ring_out_`` port path      +225.6 ps               +225.3 ps
=================================  ======================  ======================

p1 is worse, and is not kept. Lane 1 forms one block south of the middle,
and lanes 0 to 3 each lie in one piece, but ``trial_caller``'s 4,655 cells
are drawn along the strip's 217 um: its ten worst paths are its own, the
multiplier's first to second stage (``s1_m`` to ``s2_pp1``) and the read
index into ``x_sig``. Ring stage 2 leaves the middle: its median moves from
0.60 to 0.79 of the width, and its registers spread from the west quarter to
the east edge, where the plan puts them at about two thirds. Run 21 has it at
0.60 (median), over the middle of the lanes. The worst ``ring_out_`` port
path is the same in both, +225 ps at placement. The derivative keeps run 21's
placement.

Clock tree at four lanes
------------------------

Run 21's tree read 50.8 ps of skew and 304.4 ps of insertion at TT, against
the plan's 40 and 300 ps. The project's TT script (``clock_tt.tcl``) gives
both over all 17,494 ``core_clk`` register sinks; every register stays in
the measure. A per-register dump of run 21's tree at TT, grouped by the
clock gate above each register, names the cause:

====================================  =========  ===================  =====================================
group at TT, run 21                   registers  latency, ps          tap error at SS after balance
====================================  =========  ===================  =====================================
``u_key_norm`` bank config. gates     2 x 189    276.3 to 284.7       -15.2, -14.9 ps
ring stage 2 gate                     256        278.1 to 308.3       -9.5 ps
ungated registers                     3,307      282.9 to 322.2       (reference)
lanes 0 to 3                          4 x 2,899  288.5 to 326.6       -7.0 to +11.8 ps
``res_fmt`` entry gates, 8 of 16      8 x 33     321.8 to 327.1       +6.8 to +15.5 ps (shared taps)
``u_key_norm.u_norm_gate``            30         326.3 to 327.1       +25.3 ps
====================================  =========  ===================  =====================================

Two faults add up. The gate balance measures at SS, where the ungated
registers and each gate's tap are matched; at TT the gated subtrees, with
their ICG and deeper buffering, land later against the ungated tree than at
SS (``res_fmt``'s entry taps, +6.8 to +15.5 ps at SS, read +21 to +27 ps at
TT against the ungated mean of 300.6 ps). Three lanes at 309 to 311 ps set
the mean of 304.4 ps. And the balance trims a tap only when it is more than 30 ps off
after its rounds, which leaves ``u_norm_gate`` at +25.3 and the early
configuration taps at -15 ps.

Before lifting the early taps, their paths were read on run 21's tree at SS:
the worst setup path that a configuration register launches has +55.2 ps
(to ``u_grid_ctrl.center_ie[111]``), and the worst into them +232.4 ps. They
do not set the slack. The -21.6 ps in run 21's balance report is that tap's
error after a step to a weaker tap buffer, which moved it earlier, not a
slack loss; the step was undone.

All trials run the tree stage on run 21's placement at 4 threads; run 21's
own tree stage ran at 8. Setup is at SS after the stage's repair; hold
cells are the stage's.

=====  ===========================================================  ======  =========  ============  =====  ======
trial  change                                                       skew    insertion  setup         hold   time
                                                                    TT, ps  TT, ps     SS, ps        cells  s
=====  ===========================================================  ======  =========  ============  =====  ======
base   run 21: balanced at SS, far taps from 30 ps                  50.8    304.4      -7.7 (-29.7)  2,720  710
t1     far taps from 10 ps; an early tap without a mid buffer       48.4    304.2      -7.6 (-31.6)  2,835  1,269
       takes a series buffer before any size change
t2     t1, balanced at TT (TT loaded in the tree stage)             54.2    298.5      -3.5 (-21.5)  2,898  1,644
t3     t2, two passes over the far taps, and a new mid buffer that  39.0    299.1      -3.5 (-21.5)  2,753  2,141
       lands early takes a series buffer before it is judged
=====  ===========================================================  ======  =========  ============  =====  ======

t1 brought the configuration taps to within 2 ps of the mean (series buffer,
then a mid buffer) and ``u_norm_gate`` to +1.9 ps, but left the lanes late
at TT: skew 48.4 ps. t2, balanced at TT, put the lanes on the mean (296 to
300 ps) and the insertion under 300 ps; but one trim changed a shared net
after another tap had been set, and the configuration gates ended at +24.2
and -17.9 ps (324 and 283 ps at TT), for 54.2 ps of skew. t3 measures every
far tap again in a second pass, which brought them to +0.1 and +2.6 ps, and
gives a mid buffer that lands early a series buffer with it (a ``res_fmt``
entry tap went from +12.2 to -11.2 ps instead of -30). Its extremes at TT
are ring stage 2 at 283.2 ps, whose 256 registers spread over 28 ps inside
the tree builder's own subtree, and the ``u_rsm0`` and ``u_key_norm`` key
gates at 318 to 322 ps, where no size is left and a mid buffer a level up
lands 48 ps early. t3 ends the stage with a hold miss of -2.4 ps at FF
(TNS -11.5 ps, ``u_ws_if`` to ``u_key_norm`` beat registers), which global
route's hold repair takes.

t3 is kept for the derivative (``flow/l4.mk``); the three-lane product's
tree keeps release 1.2's settings. Its route and ECO are judged in the
deciding run.

On the three-lane product
~~~~~~~~~~~~~~~~~~~~~~~~~

Without ``optimize_mirroring`` the three-lane tree reads 47.2 ps of skew and
290.2 ps of insertion at TT (run 24), against run 18's 41.9 and 292.8 ps.
Trial t4 ran t3's settings on run 24's placement at 4 threads: 45.3 ps and
297.7 ps, setup -0.8 ps at SS after the stage's repair against run 24's
-2.5, and 2,619 hold cells against 2,600. The gain of 1.9 ps does not reach
40 ps, and the three-lane product keeps release 1.2's tree settings.

Hold at FF on the derivative
----------------------------

Run 25 signs off with +2.9 ps of hold at FF against the job's +6 ps. The
eleven worst endpoints are ``u_nsm0``'s write mask pins ``wmask_in[37]`` to
``wmask_in[47]`` (+2.9 to +4.9 ps), all on one net from
``u_key_norm.info_well[1]``; the macro has a typical view only. Two readings
of run 25 name the cause:

- The ECO's hold repair ends each pass with RSZ-0064 ("Unable to repair all
  hold checks within margin"), in every round of run 25, and the full
  reroute after it moves the leftover endpoints by a few ps.
- The ECO judges its rounds on hold with the test inputs free, where its
  worst paths run from ``scan_en`` (+2.3 ps in the kept round). Sign-off
  holds ``scan_en`` by case analysis in both modes, so those paths are never
  timed there, and the ECO's reading hid the write mask behind them.

Both trials run a stage of their own, ``flow/scripts/hold_eco.tcl``
(``make hold-eco LANES=4`` in h2's form), on run 25's final database. It reads hold on extracted wires at SS and FF
with the test inputs free, leaves out paths from ``scan_en`` and
``scan_mode``, and takes every endpoint under 10 ps (the hand-off 6 ps and
4 ps for the reroute). Where the load's setup allows it, it puts an
``HB1xp67`` delay cell ahead of the failing loads (``insert_buffer
-load_pins``), legalizes with every other cell locked and reroutes the
block. An incremental route of the split nets alone stopped the detailed
router with DRT-1231 on an untouched scan-enable pin, and its first
iteration rerouted every guided net anyway, so the stage reroutes every
signal net, as the ECO does. The trials ran at 4 threads (run 25: 8).

=====  =================================  ======  =======  =======  =======  ==========================  ======
trial  change                             delay   hold FF  hold SS  setup    electrical                  time
                                          cells   ps       ps       SS, ps                               s
=====  =================================  ======  =======  =======  =======  ==========================  ======
base   run 25 (8 threads)                 --      +2.9     +21.8    +19.8    13 of 13                    --
h1     one delay cell ahead of each       12      +9.0     +26.0    +18.3    1 of 13: ``hold_eco_1_0``   2,292
       short net's failing loads                                             slew 1,009.6 ps against
                                                                             320 at SS, 55.5 fF
                                                                             against 23.04
h2     one delay cell ahead of each       22      +9.1     +25.5    +17.3    13 of 13                    2,428
       failing load
=====  =================================  ======  =======  =======  =======  ==========================  ======

Hold, setup and the electrical check are sign-off's (``signoff run
signoff/phe_engine_l4.toml --only slack,electrical,routing,placement,clocks``
on the trial's database in a copy of run 25's build); ``slack`` passes 36
of 36 in both trials. h1 put one weak delay cell ahead of the write mask's
eleven pins, about 5 fF each, and broke the slew and capacitance limits on
its output, though the paths kept 470 ps of setup. h2 gives each failing
load its own delay cell, which leaves the shared net its old load. In h2
the write mask reads +9.3 ps, and the worst hold at FF, +9.1 ps, is on
``u_ring.stage1_data[152]`` into ``ring_out_data[152]``, an endpoint that
the stage read at +10 ps or more on run 25's database and that the reroute
moved. On h2's database ``routing`` (6 of 6), ``clocks`` (16 of 16) and
``placement`` (4 of 4) pass as well; DRC, LVS, power, IR and the function
checks were not run on it. The stage now fails on any router violation
or slew and capacitance miss.

h2 lands as ``make hold-eco``, which writes ``6_hold.odb`` beside the final
database and is not part of ``make signoff``: release 1.3's builds stay as
run 26 built them. Putting it into the flow ahead of the views is for the
next release, with its own deciding run; it would then run on the
three-lane product as well, whose hold at FF (+6.3 ps) lies under the
stage's 10 ps.

Found with it: the flow's guard on hold-critical cells (``corners.tcl``,
``hold_critical_insts``) passes its 20 ps guard to the timer in seconds,
while the timer's commands take the Liberty's unit, ps. The guard has
therefore held only the cells of failing hold paths during setup repair,
not those under 20 ps. On run 25's final database the same search at 12
ps found 0 endpoints written as the guard writes it, and 274 with the value
in ps. Setup repair at the tree and global-route stages could have sped up
cells that hold repair then had to slow again; the ECO's setup repair found
no setup miss in any round of run 25, so the ECO is not affected.

Trial g1 ran the tree and global-route stages on run 25's placement with
the guard in ps, at run 25's 8 threads:

=========================  ==========================  ==========================
figure                     run 25 (guard in seconds)   g1 (guard in ps)
=========================  ==========================  ==========================
tree: cells held           1,010                       2,390
tree: database             --                          equal to run 25's, byte
                                                       for byte
global route: cells held   40 (and 2,465 hold cells)   1,583 (and 2,465)
global route: setup SS     -4.1 ps, TNS -14.0 ps       -4.1 ps, TNS -13.8 ps
global route: repair       547 cells, 507 hold         552 cells, 507 hold
                           buffers                     buffers
=========================  ==========================  ==========================

At the tree the repair touched none of the newly held cells; at global
route the change is 5 repair cells and 0.2 ps of TNS. The fault cost
nothing measurable in run 25. The fix changes the databases from global
route on, for both products, so it waits for the next release's deciding
run and is not in release 1.3.
