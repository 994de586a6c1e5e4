Runs
====

The table has one line for each stage that a run reached. WNS and TNS are the
setup slacks at SS in ps, hold is the worst at SS or FF, and area is the
standard-cell area. Every run that decided something has a record of its own,
run 13b's within run 13's and run 15's within run 14's. Releases 1.0 to
1.4, with their release runs 12, 15, 19, 26 and 28, are described in the release
record. Runs 20 and 21 build the four-lane derivative ``phe_engine_l4`` and
share run 20's record; runs 22 to 25, release 1.3's closing runs, share run
22's. Run 27 is the deciding run of release 1.4's hold ECO, and run 29,
with its trial 29b, the deciding run of release 1.5, and run 30, with its
trial 30a, that of release 1.6, whose release run is run 31.

===  =======  ===========  ========  ======  =========  ========  =========  ==========  =======================================
run  commit   stage        WNS       TNS     hold       overflow  DRC        cells       area um2 / note
===  =======  ===========  ========  ======  =========  ========  =========  ==========  =======================================
1    7af0759  placement    -136      -4,942  not run    not run   not run    84,217      13,939, ripple adders
1    7af0759  clock tree   -143.5    -5,850  FF -6.6    not run   not run    121,258     repair added 30,222 cells
1    7af0759  global rt.   -166.0    -8,897  SS -2.5    0         not run    121,258     detailed route stopped unfinished
3    8b570d3  placement    +0.7      0       not run    not run   not run    87,537      14,225
4    5dc42e8  placement    +6.4      0       not run    not run   not run    87,468      14,219
4    5dc42e8  clock tree   -7.2      -14.8   met SS/FF  not run   not run    120,665     repair added 29,305 cells
4    5dc42e8  global rt.   -16.0     -85.3   met SS/FF  0         not run    122,073     1,408 repair cells
5    9ec35c4  clock tree   -2.0      -5.2    met SS/FF  not run   not run    --          6,875 repair cells, gates balanced
5    9ec35c4  global rt.   -10.5     -121.7  met SS/FF  0         not run    --          1,140 repair cells
5    9ec35c4  routed       +15.7     0       -5.0 FF    0         0 router   --          extracted, hold misses before the ECO
5    095b3cb  ECO          met       0       met SS/FF  0         0 router   --          2 rounds, GDS lost patches (fixed: ``aee729b``)
6    e02e45f  placement    -4.1      -4.1    not run    not run   not run    85,837      13,534, stage spread 49 ps
6    e02e45f  clock tree   -0.7      -0.9    met SS/FF  not run   not run    --          6,243 repair cells
6    e02e45f  global rt.   -13.0     -127.4  met SS/FF  0         not run    --          1,265 repair cells
6    e02e45f  ECO, final   +10.1     0       met SS/FF  0         0 router   97,023      2 rounds, 239 nets, tie cells split
7    51d436a  placement    -9.4      -9.4    not run    not run   not run    85,991      13,540, ties split, chains by clock group
7    51d436a  clock tree   -3.8      -9.7    met SS/FF  not run   not run    --          3,428 repair cells, skew 84.7 ps
7    51d436a  global rt.   -5.1      -18.5   met SS/FF  0         not run    --          500 repair cells
7    c1a5abb  clock tree   -12.8     -20.1   met SS/FF  not run   not run    --          3,187 repair cells, skew 51.6, insertion 295.1 ps
7    c1a5abb  global rt.   -38.3     -171.9  met SS/FF  0         not run    --          503 repair cells
7    c1a5abb  routed       -12.7     -40.8   -4.8 FF    0         0 router   --          extracted, before the ECO
7    ae5b561  ECO          -17.4     -27.6   -0.5 FF    0         --         --          after round 2 of 3, stage ended in an error
8    8647fa3  placement    0.0       0       not run    not run   not run    86,072      13,553, 2,573-site die
8    3f0ff2e  clock tree   -2.1      -2.1    met SS/FF  not run   not run    --          3,220 repair cells, skew 51.4, insertion 297.2 ps
8    3f0ff2e  global rt.   -8.8      -27.4   met SS/FF  0         not run    --          651 repair cells
8    3f0ff2e  ECO, final   +18.9     0       +3.3 FF    0         0 router   --          2 rounds, 88 nets, sign-off FAIL: goals, clocks slew, rebuilt
9    01520ed  placement    0.0       0       not run    not run   not run    86,161      13,559, outline of RTL freeze
9    90c7efb  clock tree   -1.5      -1.5    met SS/FF  not run   not run    --          3,342 repair cells, skew 61.4, insertion 297.6 ps
9    90c7efb  global rt.   -16.6     -33.2   met SS/FF  0         not run    --          720 repair cells
9    90c7efb  ECO, final   +2.9      0       +5.5 FF    0         0 router   --          2 rounds, 101 nets, SIGNOFF OPEN, clocks port skew 60.8 ps
10   e22242c  clock tree   -1.5      -1.5    met SS/FF  not run   not run    --          3,191 repair cells, skew 57.4, insertion 291.4 ps
10   e22242c  global rt.   -18.1     -60.7   met SS/FF  0         not run    --          625 repair cells
10   88ccdea  ECO, final   -3.8      -10.4   +3.6 FF    0         0 router   --          3 rounds, 116 nets, SIGNOFF FAIL, slack setup on rs_tready
11   4ee7902  ECO, final   +6.1      0       +4.4 FF    0         0 router   93,554      1 hold cell removed, 2 rounds, 110 nets, SIGNOFF PASS
12   79ff33f  all, final   +6.1      0       +4.4 FF    0         0 router   93,554      fresh clone, release at 169ab7c, SIGNOFF PASS, --release PASS
13   cf03489  placement    0.0       0       not run    not run   not run    83,499      12,180, release 1.1 freeze, outline 6a4133b
13   2ca6cae  clock tree   -8.8      -149.2  met SS/FF  not run   not run    --          3,501 repair cells, skew 61.7, insertion 294.2 ps
13   2ca6cae  global rt.   -40.7     -655.8  met SS/FF  0         not run    --          695 repair cells
13   2ca6cae  ECO          -0.6      -0.6    met SS/FF  0         --         --          after round 4 of 4, DPL-0033 overlap, stage stopped
13b  6240712  ECO, final   -10.6     -12.5   +6.5 FF    0         0 router   90,701      4 rounds, 219 nets, 12,971 um2, SIGNOFF FAIL: slack, electrical
14   a71d0c2  clock tree   -8.4      -173.1  met SS/FF  not run   not run    --          3,804 repair cells, skew 46.4, insertion 292.4 ps
14   a71d0c2  global rt.   -16.5     -112.3  met SS/FF  0         not run    --          541 repair cells
14   cc3cab3  ECO, final   +8.6      0       +2.3 SS    0         0 router   90,816      2 rounds, 111 nets, SIGNOFF FAIL: pending rows, rebuilt
14   71b2e5c  ECO, final   +17.5     0       +4.9 SS    0         0 router   90,839      2 rounds, 185 nets, 12,984 um2, SIGNOFF PASS, recorded
15   82d3e4b  all, final   +17.5     0       +4.9 SS    0         0 router   90,839      fresh clone, release 1.1 (tag v1.1), SIGNOFF PASS, --release PASS
A    82d3e4b  clock tree   -73.8     -7,968  met SS/FF  not run   not run    --          1.1 netlist at 833 ps, skew 63.3 ps (1.2 trials record)
16   7515d14  placement    0.0       0       not run    not run   not run    83,917      833 ps, synthesis for 495 ps, 12,238 um2
16   7515d14  clock tree   -1.3      -2.1    met SS/FF  not run   not run    --          SLVT in setup repair, skew 48.4, insertion 292.7 ps
16   126d29f  global rt.   -1.9      -2.2    met SS/FF  0         not run    --          502 repair cells
16   126d29f  ECO, final   +17.0     0       +8.5 FF    0         0 router   91,159      2 rounds, 213 nets, 13,034 um2, 60 SLVT cells, SIGNOFF FAIL: gatesim, rebuilt, record
17   dc0849a  clock tree   -3.8      -49.8   met SS/FF  not run   not run    --          fresh clone, tree of trial B3: skew 41.9, insertion 292.8 ps
17   dc0849a  global rt.   -0.7      -1.5    met SS/FF  0         not run    --          454 repair cells
17   dc0849a  ECO, final   +15.5     0       +7.2 FF    0         0 router   91,144      2 rounds, 246 nets, 13,032 um2, 45 SLVT cells, SIGNOFF OPEN (locked bench), recorded
18   f03dbeb  clock tree   -3.8      -49.8   met SS/FF  not run   not run    --          fresh clone, fixed bench, hold cells held, SDC after parasitics
18   f03dbeb  global rt.   -0.8      -1.8    met SS/FF  0         not run    --          454 repair cells
18   f03dbeb  ECO, final   +15.9     0       +7.7 FF    0         0 router   91,099      2 rounds, 180 nets, 13,027 um2, 44 SLVT cells, SIGNOFF PASS, recorded
19   25b1803  all, final   +15.9     0       +7.7 FF    0         0 router   91,099      fresh clone, release 1.2 (tag v1.2), SIGNOFF PASS, --release PASS
20   48474ae  placement    -57.0     -2,284  not run    not run   not run    102,673     phe_engine_l4 (four lanes), 14,917, release 1.2's placer command
20   48474ae  clock tree   -6.6      -8.6    met SS/FF  not run   not run    --          2,824 hold cells, skew 54.9, insertion 300.7 ps
20   48474ae  global rt.   -22.0     -23.4   met SS/FF  0         not run    --          683 repair cells
20   48474ae  ECO, final   +15.6     0       +8.6 FF    0         0 router   110,627     2 rounds, 224 nets, 15,824 um2, 143 SLVT cells, SIGNOFF FAIL: clocks (slew 60.4 ps), rebuilt, record
21   d3f0f1c  placement    -3.3      -3.3    not run    not run   not run    102,642     phe_engine_l4, 14,907, seven placer reweights
21   d3f0f1c  clock tree   -7.7      -29.7   met SS/FF  not run   not run    --          2,720 hold cells, skew 50.8, insertion 304.4 ps
21   d3f0f1c  global rt.   0.0       0       met SS/FF  0         not run    --          721 repair cells
21   d3f0f1c  ECO, final   +18.8     0       +9.4 FF    0         0 router   110,552     2 rounds, 216 nets, 15,801 um2, 51 SLVT cells, SIGNOFF FAIL: record; at da07b23 SIGNOFF OPEN (record)
22   97b1dc9  placement    0.0       0       not run    not run   not run    83,917      three lanes, fresh clone in /work: one cell mirrored unlike run 18
22   97b1dc9  clock tree   -3.8      -49.8   met SS/FF  not run   not run    --          2,830 hold cells, skew 41.9, insertion 292.8 ps
22   97b1dc9  global rt.   -0.7      -1.5    met SS/FF  0         not run    --          456 repair cells
22   97b1dc9  ECO, final   +19.4     0       +9.1 FF    0         0 router   91,127      3 rounds, 213 nets, 13,030 um2, SIGNOFF FAIL: rebuilt (record 21 of 21)
23   a0b0bac  placement    -3.3      -3.3    not run    not run   not run    102,642     phe_engine_l4, equal to run 21; stopped in the tree stage
24   13faaa8  placement    0.0       0       not run    not run   not run    83,917      three lanes, no optimize_mirroring
24   13faaa8  clock tree   -2.5      -2.5    met SS     not run   not run    --          2,600 hold cells, skew 47.2, insertion 290.2 ps; FF hold -7.8
24   13faaa8  global rt.   -3.2      -8.1    met SS/FF  0         not run    --          506 repair cells
24   13faaa8  ECO, final   +17.8     0       +6.3 FF    0         0 router   90,871      2 rounds, 153 nets, 13,007 um2, 69 SLVT cells, SIGNOFF PASS, recorded
25   13faaa8  placement    -4.1      -4.1    not run    not run   not run    102,642     phe_engine_l4, no optimize_mirroring
25   13faaa8  clock tree   -1.8      -7.1    met SS/FF  not run   not run    --          2,465 hold cells, skew 40.3, insertion 296.6 ps (taps at TT)
25   13faaa8  global rt.   -4.1      -14.0   met SS/FF  0         not run    --          547 repair cells
25   13faaa8  ECO, final   +19.8     0       +2.9 FF    0         0 router   110,055     round 2 of 4 kept, 197 nets, 15,743 um2, 47 SLVT cells, SIGNOFF PASS, recorded
26   f365c38  all, final   +17.8     0       +6.3 FF    0         0 router   90,871      release 1.3 (tag v1.3), phe_engine, fresh clone, equal to run 24, SIGNOFF PASS, --release PASS
26   f365c38  all, final   +19.8     0       +2.9 FF    0         0 router   110,055     the same clone, phe_engine_l4, equal to run 25, SIGNOFF PASS, --release PASS
27   b668e6b  all, final   +19.8     0       +2.9 FF    0         0 router   110,055     phe_engine_l4 from a copy of run 25's build, no stage rerun, SIGNOFF PASS
27   b668e6b  ECO 1        +19.8     0       +10.0 FF   0         0 router   110,077     phe_engine_l4_eco1: 22 delay cells, 36 nets, 3 route attempts, SIGNOFF PASS, recorded
28   78a1374  all, final   +17.8     0       +6.3 FF    0         0 router   90,871      release 1.4 (tag v1.4), phe_engine, fresh clone, equal to run 24, SIGNOFF PASS, --release PASS
28   78a1374  all, final   +19.8     0       +2.9 FF    0         0 router   110,055     the same clone, phe_engine_l4, equal to run 25, SIGNOFF PASS, --release PASS
28   78a1374  ECO 1        +19.8     0       +10.0 FF   0         0 router   110,077     the same clone, phe_engine_l4_eco1, equal to run 27, SIGNOFF PASS, --release PASS
29   b00c9ec  placement    -39.9     -856.1  not run    not run   not run    84,358      three lanes, release 1.5 RTL, 12 threads
29   b00c9ec  clock tree   -16.6     -42.4   met SS/FF  not run   not run    --          2,315 hold cells, skew 57.2, insertion 276.4 ps
29   b00c9ec  global rt.   -43.1     -577.6  met SS/FF  0         not run    --          449 repair cells; rs_tready hold cell on the path
29   b00c9ec  ECO, final   +17.1     0       +9.6 FF    0         0 router   90,961      14 hold cells removed, kept round 2 of 2, 150 nets; first attempt stopped for memory
29b  b00c9ec  placement    -14.5     -298.8  not run    not run   not run    84,164      three lanes, seven placer reweights, 4 threads
29b  b00c9ec  clock tree   -1.2      -1.2    met SS/FF  not run   not run    --          2,306 hold cells
29b  b00c9ec  global rt.   -11.6     -12.7   met SS/FF  0         not run    --          420 repair cells
29b  b00c9ec  ECO          +8.2      0       -24.7 FF   0         0 router   --          after round 1, port budget reference moved; stopped in round 2
29   b00c9ec  placement    -21.8     -194.3  not run    not run   not run    102,931     phe_engine_l4, release 1.5 RTL, 8 threads
29   b00c9ec  clock tree   -1.2      -3.5    met SS/FF  not run   not run    --          2,850 hold cells, skew 47.1, insertion 300.3 ps
29   b00c9ec  global rt.   -8.5      -28.1   met SS/FF  0         not run    --          515 repair cells
29   b00c9ec  ECO, final   +18.4     0       +9.2 FF    0         0 router   110,688     kept round 3 of 4, 346 nets
30   ef977c5  placement    -3.2      -3.2    not run    not run   not run    84,341      three lanes, release 1.6 RTL, 12 threads
30a  69ddf23  clock tree   -3.6      -4.1    FF -3.5    not run   not run    --          trim before the register moves: skew 36.7, insertion 267.5 ps; not kept
30   dbc0f3c  clock tree   -1.0      -1.0    FF -3.5    not run   not run    --          2,322 hold cells, skew 39.3, insertion 265.5 ps
30   dbc0f3c  global rt.   -4.4      -9.3    FF -1.0    0         not run    --          425 repair cells
30   c7c0ebf  ECO, final   +15.3     0       +8.1 FF    0         0 router   90,974      kept round 2 of 2, 267 nets; first attempt stopped on a Tcl fault
30   ef977c5  placement    -11.3     -13.5   not run    not run   not run    102,975     phe_engine_l4, release 1.6 RTL, 8 threads
30a  69ddf23  clock tree   -1.4      -2.5    met SS/FF  not run   not run    --          trim before the register moves: skew 41.1, insertion 293.6 ps; not kept
30   dbc0f3c  clock tree   -1.4      -1.4    met SS/FF  not run   not run    --          2,738 hold cells, skew 34.6, insertion 292.7 ps
30   dbc0f3c  global rt.   -5.1      -12.9   met SS/FF  0         not run    --          486 repair cells
30   c7c0ebf  ECO, final   +19.4     0       +7.1 FF    0         0 router   110,648     kept round 2 of 2, 285 nets
31   2abf6fb  ECO, final   +15.3     0       +8.1 FF    0         0 router   90,974      release run of 1.6, three lanes, one clone, every database equal to run 30's, SIGNOFF PASS, --release PASS
31   2abf6fb  ECO, final   +19.4     0       +7.1 FF    0         0 router   110,648     the same for phe_engine_l4
===  =======  ===========  ========  ======  =========  ========  =========  ==========  =======================================

Runs 1 and 3 carry the trial caller's recall fault (run 3's record). Their
timing figures stand and their netlists do not. Run 6's stages ran from the
scripts of ``e02e45f``, and its final report and views ran after
``7766bb4``, which changes only the shift-mode constraints of ``rst_n``. The
flow does not read them. A count that was not taken is marked "--".
