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
