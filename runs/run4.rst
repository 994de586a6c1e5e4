Run 4: placement of the current RTL
===================================

Commit ``5dc42e8`` (RTL and scripts), ``make place``, 8 threads: synthesis
3 minutes, floorplan 3, placement 12.

=================================  =========  =========
figure                             run 3      run 4
=================================  =========  =========
synthesized cells                  89,061     88,998
placed cells                       87,537     87,468
utilization, floorplan / placed    53.9/54.3  53.9/54.3
worst setup slack, SS, est. wires  +0.7 ps    +6.4 ps
TNS                                0          0
worst clone load                   36         18
loop stage spread                  339 ps     464 ps
=================================  =========  =========

The worst path is ``u_trial_caller.s1_m[2]`` to ``s2_pp2[22]`` (a 16x7
partial product), +6.4 ps. Every scan port is now timed on its chain's clock.
``runs/run4_place_excerpt.txt`` holds the worst path and the project's
targets.

The stage slacks (ps) are 0: 186, 1: 396, 2: 400, 3: 626, 4: 301, 5: 203,
6: 403, 7: 162. Stage 3 (the second compression half) gained slack and
stages 0, 5 and 7 stay heavy, for the causes in the run 3 record; the balance
target is missed.

Ring stage 1 sits in the west strip (its 256 flip-flops at a mean x of
3.1 um), stage 2 at 71.5 um, half the core's width rather than the planned
two thirds; no ring register is in a pin channel.

``signoff run --early`` on this database: see the README.
