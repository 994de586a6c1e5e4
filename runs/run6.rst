Run 6: frozen RTL, full layout and whole sign-off
=================================================

RTL: the balanced lane loop, the ``ws_tlast`` framing check with
``FRAME_ERRORS``, and the SSE ring as a packed vector. Flow: run 5's with the
timing ECO stage (tie-cell split, hold and setup repair on extracted
parasitics, full reroute, database written before each extraction). ``make
place cts grt route eco finish views`` on 8 threads; the sign-off SDC's
shift-mode change for ``rst_n`` came after the ECO had started and leaves the
functional constraints, which the flow reads, as they were.
``runs/run6_excerpt.txt`` holds the tools' lines.

==================================  ===============  ===============
figure                              run 5            run 6
==================================  ===============  ===============
synthesized cells (Yosys count)     88,998           87,230
flip-flops                          20,021           18,345
core (W x N-S)                      141.9 x 213.0    138.9 x 208.4
utilization at the floorplan        54.0%            54.0%
placed cells                        87,468           85,837
setup at placement, SS, est. wires  0.0              -4.1 ps (1 path)
loop stage spread at placement      464 ps           49 ps
clock and hold-repair cells (tree)  3,892 / 6,875    3,499 / 6,243
setup after the tree, SS            -2.0 ps          -0.7 ps
``core_clk`` skew / insertion, TT   70.7 / 300.0     63.1 / 311.1 ps
global route overflow               0                0
setup after global route, SS        -10.5 ps         -13.0 ps
detailed-route violations           0                0
hold after route, extracted         -2.2 SS, -5.0 FF -8.1 SS, -7.1 FF
ECO                                 2 rounds         2 rounds, 239 nets
final setup and hold, SS and FF     met              met
==================================  ===============  ===============

Stage slacks at placement (ps, SS): 0: 423, 1: 404, 2: 415, 3: 446, 4: 408,
5: 414, 6: 414, 7: 453; on the final database 0: 422, 1: 402, 2: 414, 3: 450,
4: 405, 5: 401, 6: 413, 7: 422 (spread 49 ps against 100).

Tree: ``gate_balance.tcl`` moved all 27 gates and removed 7 buffers left
without loads; hold repair added 6,243 cells. At TT the group medians lie
between 297 and 332 ps; ``res_fmt``'s entry gates (331.9) and ring stage 2
(321.2) are the late ones, and the insertion mean is 11.1 ps over the 300 ps
target.

ECO: the first round split the one TIELO cell that drove 121 pins (121 tie
cells added) and repaired hold at a 5 ps margin; the full reroute left -2.9 ps
at SS and -3.4 ps at FF, which the second round closed. Final worst paths
after extraction: setup +10.1 ps at SS (``u_trial_caller.s1_m[1]`` to
``s2_pp0[23]``), hold +0.8 ps at FF (``u_trial_caller.rc_lane[1]`` to
``gen_lane[0].u_lane.ie_table[7][14]``), hold +16.2 ps at SS.

Own checks on the final database: the target judge (``measure-final``) passes
7 of 8 (SLVT 0%, clone loads worst 18, balance 49 ps, loop depth 8, pins,
macros, chains) and fails the clock targets (skew 63.1 against 40, insertion
311.1 against 300); the scan-shift test passes through all 16 chains (18,339
flip-flops, 1,183 the longest) and fails on the cut copy, as it must.

Sign-off: see ``runs/run6_signoff.txt`` and the README.
