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

Clock tree and global route
---------------------------

``make grt`` on the placed database, 8 threads: clock tree and repair
9 minutes, TT clock report 1 minute, global route with repair 14 minutes.
``runs/run4_cts_grt_excerpt.txt`` holds the tools' lines.

==========================  ===============  ===============
point                       setup WNS / TNS  hold WNS / TNS
==========================  ===============  ===============
after the tree, SS          -21.9 / -74.5    -125.8 / -70,394
after the tree, FF          met              -91.0 / -61,750
after repair, SS            -7.2 / -14.8     met
after repair, FF            met              met
global route, SS            -41.1 / -965     met
after repair on routes, SS  -16.0 / -85.3    met
==========================  ===============  ===============

At TT the ``core_clk`` tree reaches 19,450 register sinks with latencies of
252.6 to 331.5 ps: 78.9 ps of skew against the 40 ps target and 285.6 ps mean
insertion against 300. ``cfg_clk``: 8.7 ps skew, 103.2 ps insertion. Hold
repair added 29,305 cells and stopped once at the buffer limit (RSZ-0060);
the second pass met hold at both corners. The hold misses come from the
registers behind clock gates, which the tree clocks later than the ungated
registers that feed them; balancing the gated branches is the next fix, and
would also return most of the 29,305 buffers (the design grew from 87,468 to
120,665 cells).

Global route had no overflow: M2 48%, M3 49%, M4 21%, M5 10%, M6 5%, M7 1%,
738,318 um of wire. Detailed routing started on this database; it had not
finished when this record was written.
