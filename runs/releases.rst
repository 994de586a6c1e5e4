phe_engine release record
=========================

A release of ``phe_engine`` is one tagged commit whose release run, a
``make signoff`` from a fresh clone with an empty ``build/``, gives ``SIGNOFF
PASS`` together with ``signoff run --release``. The commit after each tag
records that run; from 1.3 it builds both products. The run table lists
every run, and each run's record gives its reports.

Release 1.0
-----------

Release 1.0 is ``169ab7c`` (tag ``v1.0``). Its figures come from run 11,
which decided the release (``4ee7902``, sign-off at ``81206bb``), and from
run 12, the release build, which reproduces every figure of run 11.

RTL freeze
~~~~~~~~~~

The RTL of 1.0 froze at ``7766bb4``. It changed twice after that, each time
from a sign-off report. ``23a43ef`` takes out of the RTL the registers that
synthesis merged or removed, which sign-off's ``rtl`` check found on run 6.
In ``8647fa3`` ``trial_caller`` registers the selected bank's ``ie_est`` a
cycle ahead, after run 7's setup miss, with the assertion ``a_ie_sel``.

Sign-off (run 11)
~~~~~~~~~~~~~~~~~

The whole sign-off of run 11 (``signoff run signoff/phe_engine.toml -j 8
--record`` at ``81206bb``, both modes, every corner) gave ``SIGNOFF PASS``.

==============  ================================================================
group           checks
==============  ================================================================
passed (29)     lock, rebuilt, size, structure, placement, design, grid, bench,
                coverage, crossings, equiv, lvs, parasitics, electrical,
                corners, slack, rtl, power, macros, gatesim, drc, ir,
                exceptions, constrained, clocks, sdc, routing, mutants, goals
not applicable  frozen (nothing frozen), antenna (ASAP7 has no antenna rules),
                levels (flat), faults (none listed), record (written by this
                run)
==============  ================================================================

The first sign-off of run 11 (``4ee7902``) failed ``slack`` only on the
pending row of run 10's setup miss, under which nothing failed any more, so
that row was removed. Run 11's excerpt holds the flow's and sign-off's lines,
and ``runs/signoff.csv`` held its figures until run 14 recorded 1.1's.

The project's own checks ran beside it in ``make signoff``. The target judge
fails the clock skew target after the tree (``measure-cts``,
``measure-final``) and passes at the floorplan and placement. The scan shift
test through all 16 chains of the final netlist passes and fails on a cut
chain. The four-state test after reset passes 5 of 5 on the RTL and the
synthesized netlist, and fails on a netlist with a removed reset.

Release build (run 12)
~~~~~~~~~~~~~~~~~~~~~~

Run 12 cloned the repository into a fresh checkout with an empty ``build/``
and ran ``make signoff`` at 12 threads. The step runner was stopped and run
again, and the checkout moved forward before the ECO, before sign-off and
once more after it. Each move went over commits that change no input of a
stage already run, so the content of every stage's inputs is that of
``169ab7c``, and run 12's record gives the order. No uninterrupted single
``make signoff`` of one commit was run for 1.0.

================================  ==========================================================
command (run 12)                  result
================================  ==========================================================
``make signoff``, sign-off step   at ``79ff33f`` (``signoff run signoff/phe_engine.toml -j
                                  12``): ``SIGNOFF PASS``, 30 passed, not applicable frozen,
                                  antenna, levels and faults
``--release``                     at ``79ff33f`` (``signoff run ... -j 12 --release``):
                                  ``SIGNOFF PASS``, 30 passed (``record`` 21 of 21,
                                  ``rebuilt`` 6 of 6)
step runner, second pass          ``make signoff SIGNOFF_CORES=8`` at ``169ab7c``, flow
                                  stages skipped by hash: ``8 passed, 2 failed``, where
                                  ``measure-cts`` and ``measure-final`` fail the plan's
                                  clock skew target alone
sign-off step, second pass        the same run: ``SIGNOFF PASS``, 30 passed
``--release``, second pass        ``signoff run signoff/phe_engine.toml -j 7 --release --out
                                  build/signoff/release`` at ``169ab7c``: ``SIGNOFF PASS``,
                                  30 passed (``record`` 21 of 21, ``rebuilt`` 6 of 6)
================================  ==========================================================

Synthesis in run 12 named two equal clone registers' outputs the other way
round from run 9 (``u_bcast.gen_clone[0].cl_sel[1]`` and
``gen_clone[1].cl_sel[1]``). Every later figure, the views and the final
picture equal run 11's.

Targets against results
~~~~~~~~~~~~~~~~~~~~~~~

Run 11 in the source column means ``4ee7902`` with sign-off at ``81206bb``.

=====================  ==========================  ========================================  ==================================
target                 limit                       1.0 result                                source
=====================  ==========================  ========================================  ==================================
core_clk               938 ps (1,066 MHz)          setup +6.1 ps SS, +188.9 TT, +246.0 FF,   run 11, sign-off ``slack``
                                                   hold +16.2 ps SS, +12.7 TT, +4.4 FF
                                                   (func)
shift mode             10 ns on both clocks        every shift-mode slack item passes        run 11, sign-off ``slack``
cfg_clk                5 ns                        met in both modes at every corner         run 11, sign-off ``slack``
throughput             at most 1,650 cycles a      1,799 at 3 lanes = 1,199 scaled (6        sign-off ``goals``, bench
                       well at 4 lanes             passes a level)                           ``workload`` on the RTL, and the
                                                                                             same counts in gate simulation of
                                                                                             run 11's final netlist
lane loop latency      at most 8 cycles            8 (``LOOP_LAT``)                          sign-off ``goals``
ring latency           exactly 2 cycles            2                                         sign-off ``goals``
die and core           1.5:1, long edges W and E,  die 141.588 x 211.140 um (29,895 um2),    run 11, sign-off ``placement``,
                       die at most 29,900 um2      core 138.888 x 208.440 um                 ``goals``
utilization            54% starting                54.0% at the floorplan, 54.5% placed      run 11 (placement of run 9,
                                                                                             ``01520ed``)
cell count             about 50,000 placed         87,397 synthesized, 86,161 placed         run 9 (``01520ed``), the placement
                       (estimate)                  (``LANES`` = 3)                           of runs 10 and 11, which run 12
                                                                                             rebuilt with the same counts
power                  on the sustained workload   80.11 mW at TT on the bench's             run 11, sign-off ``power``
                                                   ``workload`` run (its activity), 100% of
                                                   pins annotated
static IR drop         at most 3% per rail (block  1.034% VDD, 1.040% VSS (7.28 mV), fed     run 11, sign-off ``ir``
                       share 2.0%)                 over the M9 pins
DRC, LVS, routing      clean                       drc, lvs and routing pass, 0 router       run 11, sign-off
                                                   violations
signal layers          M2 to M7, M8 and M9 power   met                                       run 11, sign-off ``routing``
port skew, clock slew  sign-off ``clocks``         port skew 36.3 ps at SS against 46.9      run 11, sign-off ``clocks``
                                                   (``u_ring.stage1_data[155]_reg``, early,
                                                   0 of 875 over), slew 22.4 ps at TT
                                                   against 60
clock skew, insertion  40 ps and 300 ps at TT      57.4 ps (miss), 291.4 ps after the tree   run 10 tree (``e22242c``), kept by
                       (engineering targets)                                                 runs 11 and 12,
                                                                                             ``flow/scripts/clock_tt.tcl``
SLVT share             at most 35%                 0% (LVT only)                             run 11 final,
                                                                                             ``scripts/measure.tcl``
clone loads            at most 24                  worst 18 over 653 copies                  run 11 final
loop stage balance     worst slacks within 100 ps  84 ps placed, 83 after the tree, 82       run 11, measured at ``169ab7c``,
                                                   final (data pins, placement parasitics),  ``measure-place``,
                                                   92.0 ps on sign-off's extracted timing    ``measure-cts``, ``measure-final``
                                                   at SS
loop depth             8 registers                 8                                         run 11 final
scan                   about 16 chains, per clock  16 (15 core_clk, 1 cfg_clk), 18,353       run 11, ``tests/scan``
                                                   flops, shift test passes on the final
                                                   netlist and fails on a cut chain
function               bench, gate simulation,     bench 16 of 16, gatesim 24 of 24          run 11, sign-off
                       coverage, mutants           (synthesized and final), coverage 3 of
                                                   3, mutants 96.7% and 90%
equivalence            final against synthesized,  equiv 6 of 6, rtl 6 of 6                  run 11, sign-off
                       final against RTL
=====================  ==========================  ========================================  ==================================

The sustained workload (bench run ``workload``, 40 wells) measures the
throughput and both latencies on the RTL. It takes 73,168 cycles, 1,799
cycles a well, with loop latency 8 and ring latency 2. Sign-off's gate
simulation runs the same bench on run 11's synthesized and final netlists
(four start states each) and prints the same counts. The power figure uses
that run's switching activity.

Closed at release
~~~~~~~~~~~~~~~~~

Release 1.0, run 11 unless another run is named:

- ``SIGNOFF PASS`` on run 11 and on the release build, run 12, with
  ``--release``, and the locked limits unchanged.
- The RTL at full size with ``LANES`` = 3, every unit and all five macros.
  The bench matches the model bit for bit in all twelve runs, and
  ``ws_tlast`` framing is checked and counted in ``FRAME_ERRORS``.
- The layout on the outline of the RTL freeze: placement, clock trees with
  balanced clock gates, global route without overflow, detailed route and
  ECO with no violation, GDS and the hand-off views (checked by ``rebuilt``).
- Port skew (sign-off ``clocks``). Ring stage 1, which sat 60.8 ps after the
  mean in run 9, lies within 10 ps of it since run 10, and every port
  register lies within 36.3 ps at SS against 46.9. Clock-pin slew is 22.4 ps
  at TT against 60.
- Setup and hold met in ``func`` and ``shift`` at SS, TT and FF on extracted
  parasitics (setup +6.1 ps at SS, hold +4.4 ps at FF). The ECO removes
  ``rs_tready``'s hold cell, which run 10's only setup miss ran through.
  Power, IR drop (the block share of 2.0% met), DRC, LVS, crossings, gate
  simulation and equivalence to the synthesized netlist and to the RTL
  (``rtl`` 6 of 6) pass.
- Integration notes with run 11's figures, the view figures generated by
  ``make integration-figures``.
- Loop stage balance within 100 ps at every stage: 84 ps placed, 83 after the
  tree and 82 final (``measure-*``, data pins, placement parasitics), and
  92.0 ps on sign-off's extracted timing at SS. Runs 9 to 11 had read 130 to
  178 ps after the tree, because the measurement counted the scan links into
  the stage registers' ``SI`` pins, which hold repair slows. Those links
  belong to shift mode and to no loop stage, and ``169ab7c`` leaves them out.

Open at release
~~~~~~~~~~~~~~~

- Clock skew 57.4 ps against the 40 ps target, with insertion at 291.4 ps
  meeting 300 (row ``clock_skew``). Three ``res_fmt`` entry-gate groups stay
  32 to 38 ps late. A fifth balancing scheme (trial 9 in run 11's record)
  reached 50.9 ps and was not taken.
- Hold at FF is +4.4 ps inside the block, on a scan link. The sign-off
  command's closing notes give flat top-level timing on this kit as reading a
  block's inner hold 4 to 6 ps worse than alone. No flat top-level timing was
  run.
- Carry-forward acts only on lagging strands, because strands ahead of the
  in-phase strand are not simulated. The fitted CF lies high on the model's
  synthetic wells. On the workload case (40 wells) the mean CF error is 299
  units of 2^-14, 35 of the 40 fits lie above the truth (mean +265), and the
  mean IE error is 30 units. The RTL matches the model bit for bit, so it has
  the same bias (block specification, section Known limitations).
- The cell count is 86,161 placed cells at ``LANES`` = 3 (runs 9 to 11), 72%
  over the statement of work's estimate of about 50,000. The three lanes alone
  are 55,645 synthesized cells, so no lane count from 3 to 6 comes near the
  estimate (implementation plan, section Size).
- Three mutants survive the bench. NSM0's model read data bit 16 inverted on
  idle edges cannot be seen at any port, because every reader takes read data
  only in the cycle that its request marks (block specification, section
  Memories). The memory unit bench (``tests/front``) catches it, since it
  checks that a model's output holds between reads. A lane clock gate held
  open is caught only by the lane unit bench (``tests/lane``). ``grid_ctrl``'s
  second queue entry is unreachable (block specification, section Known
  limitations).
- The instances cannot abut. The statement of work puts each stream on the
  ring's edge (``ws_`` west, ``rs_`` east), so an abutted neighbour covers the
  stream pins, and 34 ``ws_`` pins face an ``rs_`` pin across the boundary.
  The integration notes place the instances with a channel of about 6 um (an
  estimate, not routed), which the ring crosses on M4.
- The abstract obstructs M1 to M9 over the whole outline, so the top can
  route nothing over the block.
- Lane placement guides. The placer diverged with region guides (GPL-0304),
  so the lanes were placed by connectivity. On the 1.1 netlist the cause was
  found (bands too small for their lanes once the placer charges each with
  the pin-channel blockage), and the guides converge, but they cost about
  100 ps of setup outside the lanes (implementation plan, section Placement
  by unit).

Landing CI
~~~~~~~~~~

===========  ================================================================================
commit       CI result
===========  ================================================================================
``2f880e3``  the early tap rule judged only the cells that global placement left on a row
             (85,243 of 85,342)
``d312395``  fresh clone, empty build folder and HOME (``.ci/run``): ``7 passed, 0 failed``
             in 1,006 s, the function checks 577 s beside the flow's 888 s, then early
             sign-off 79 s and the targets
``787e22b``  landing CI passed in 1,015 s
``e042f55``  landing CI passed in 924 s
``7bd0354``  fresh clone, empty HOME and build folder: ``7 passed, 0 failed`` in about 870 s
             (flow 801 s, function checks 493 s beside it)
===========  ================================================================================

Release 1.1
-----------

Release 1.1 is ``82d3e4b`` (tag ``v1.1``). It recovers area and power with
the function of 1.0 bit for bit. Its figures come from run 14, the deciding
run (RTL ``cf03489``, flow ``a71d0c2`` to detailed route, ECO ``71b2e5c``),
and run 15, the release run, reproduces them from a fresh clone of
``82d3e4b``. Sign-off figures of run 14 come from its
``build/signoff/phe_engine/report.json``, and run 14's excerpt holds its
lines.

RTL freeze
~~~~~~~~~~

The RTL of 1.1 froze at ``cf03489``, where the recovered RTL passes the
locked bench (16 of 16). Sized from area on its netlist, the floorplan gave
2,460 sites by 738 rows, which ``6a4133b`` fixes by 1.0's rule
(implementation plan, section Outline). Run 13's placement on that outline
has a worst setup slack of 0.0 ps at SS, within 5% of the period, so the
freeze stands. A placement of the same RTL before its last cut, the
measurement delay line, read -2.0 ps. Two register cuts that came later
(``bcast``'s history valid bits as a count, 16 flip-flops, and a
``trial_caller`` clear condition) are not in 1.1.

Targets of the job
~~~~~~~~~~~~~~~~~~

The 1.1 job recovers area and power against release 1.0, on the same
workload and corners. Every target of the statement of work and every locked
limit stays as it is. Power is sign-off's ``power_mw``, macro power its
``macro_power_mw``, and logic power the first less the second.

=============================  =================  ====================  ========================================================
figure                         1.0 (runs 11, 12)  1.1 target            1.1, run 14
=============================  =================  ====================  ========================================================
scan flip-flops                18,353             at most 15,000        14,854 in 16 chains (14,860 registers with the 6
                                                                        synchronizer first stages), met (``measure-place``,
                                                                        ``measure-final``, ``tests/scan``)
cell area (``cell_area_um2``)  14,392.8 um2       at most 13,240        12,984.4 um2, met
power at TT, workload          80.11 mW           at most 64.0          50.24 mW, met
logic power                    49.01 mW           at most 43.1          40.78 mW, met
macro power                    31.10 mW           reported              9.47 mW, macro clocks active 1.31 to 14.30% of cycles,
                                                                        5.70% on average (1.0: 100%)
die area                       29,894.9 um2       the outline at 54%,   27,373.7 um2 (135.540 x 201.960 um), 54.0% at the
                                                  below 1.0's           floorplan, met
worst hold, SS and FF          +4.4 ps            at least +6           +4.9 ps at SS (``scan_in[7]`` port path) and +7.2 ps at
                                                                        FF in both modes, missed at SS by 1.1 ps
                                                                        (``hold_handoff``), between registers +28.2 ps at SS and
                                                                        +9.3 ps at FF
clock skew at TT (plan)        57.4 ps            40 ps                 46.4 ps (run 14 tree), missed (``clock_skew``)
every other figure             ``SIGNOFF PASS``   ``SIGNOFF PASS``,     ``SIGNOFF PASS``, 29 passed, limits and bench unchanged
                                                  limits and bench
                                                  unchanged
=============================  =================  ====================  ========================================================

Power by group (sign-off ``power``) and the registers behind a clock gate
(``scripts/power_figures.py --run build/signoff/phe_engine``) compare as
follows. The hold cells of the 12 and 10 ps margins are in these figures.

=============================  ==========================  ==========================
power group (mW)               1.0, run 11                 1.1, run 14
=============================  ==========================  ==========================
macro                          31.10                       9.47
clock                          18.48                       15.34
sequential                     23.40                       18.39
combinational                  7.12                        7.05
internal                       58.36                       30.07
switching                      13.48                       11.91
leakage                        0.77                        0.76
registers behind a clock gate  13,902 of 18,359 (75.72%)   11,288 of 14,860 (75.96%)
=============================  ==========================  ==========================

Targets against results
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==========================  ============================================================
target                 limit                       1.1, run 14
=====================  ==========================  ============================================================
core_clk               938 ps (1,066 MHz)          setup +17.5 ps SS, +158.8 TT, +224.9 FF, hold +4.9 ps SS,
                                                   +6.8 TT, +7.2 FF (func, worst on ``scan_in`` port paths)
shift mode             10 ns on both clocks        every shift-mode slack item passes (hold +4.9 ps at SS, +7.2
                                                   ps at FF)
cfg_clk                5 ns                        met in both modes at every corner
throughput             at most 1,650 cycles a      1,799 at 3 lanes = 1,199 scaled (6 passes a level), and the
                       well at 4 lanes             same counts in gate simulation of the final netlist
lane loop latency      at most 8 cycles            8
ring latency           exactly 2 cycles            2
die and core           1.5:1, long edges W and E,  die 135.540 x 201.960 um (27,373.7 um2), core 132.840 x
                       die at most 29,900 um2      199.260 um
utilization            54% starting                54.0% at the floorplan, 54.3% placed, 57.8% final
cell count             about 50,000 placed         84,931 synthesized, 83,499 placed, 90,839 final (``LANES`` =
                       (estimate)                  3)
power                  on the sustained workload   50.24 mW at TT on the bench's ``workload`` run
static IR drop         at most 3% per rail (block  0.628% (4.40 mV), fed over the M9 pins
                       share 2.0%)
DRC, LVS, routing      clean                       drc, lvs and routing pass, 0 router violations
signal layers          M2 to M7, M8 and M9 power   met
port skew, clock slew  sign-off ``clocks``         port skew 33.3 ps at SS against 46.9
                                                   (``u_ring.ring_out_data[165]_reg``), slew 49.8 ps at TT
                                                   against 60
clock skew, insertion  40 ps and 300 ps at TT      46.4 ps (miss), 292.4 ps after the tree
                       (engineering targets)
SLVT share             at most 35%                 0%
clone loads            at most 24                  worst 19 over 647 copies
loop stage balance     worst slacks within 100 ps  90 ps placed, 88 after the tree, 88 final
loop depth             8 registers                 8
scan                   about 16 chains, per clock  16 (15 core_clk, 1 cfg_clk), 14,854 flops, shift test passes
                                                   on the placed netlist and fails on a cut chain
function               bench, gate simulation,     bench 16 of 16, gatesim 24 of 24, coverage 3 of 3 (lines
                       coverage, mutants           99.6%, branches 97.9%), mutants 86.7% and 95.0%
equivalence            final against synthesized,  equiv 6 of 6, rtl 7 of 7
                       final against RTL
=====================  ==========================  ============================================================

The cell count stays above the 50,000 estimate with ``LANES`` at its minimum
of 3, and the implementation plan (section Size) gives the count by unit.
Nothing is padded or cut.

Sign-off (run 14)
~~~~~~~~~~~~~~~~~

Run 14's sign-off (``signoff run signoff/phe_engine.toml -j 12 --record`` on
the build of ``71b2e5c``'s ECO, both modes, every corner) gave ``SIGNOFF
PASS`` with 29 passed. Not applicable were frozen (nothing frozen), antenna
(ASAP7 has no antenna rules), levels (flat), faults (none listed) and record
(written by this run). ``runs/signoff.csv`` holds its 19 figures and
``views/`` its views. ``signoff/pending`` keeps two rows of the project's own
keys for the job's missed engineering targets (``clock_skew``,
``hold_handoff``), and no sign-off item is pending.

Of the own checks in ``make signoff``, ``judge-test``, ``power-test``,
``scan-test`` (16 of 16 chains shifted, 1,221 cycles, and a cut chain
fails), ``xprop-test``, ``measure-floorplan`` and ``measure-place`` pass.
``measure-cts`` and ``measure-final`` fail on the plan's clock skew alone
(46.4 ps against 40).

Deciding run (run 14)
~~~~~~~~~~~~~~~~~~~~~

Run 14 ran in a checkout whose earlier stages came from run 13 by hash
(synthesis and floorplan of ``cf03489``). Its ECO ran twice on one routed
database (``cc3cab3``, then ``71b2e5c``), and finish, views and sign-off ran
once after the second. The ECO of ``71b2e5c`` wrote its database and summary
and then exited with status 1. A comment of ``eco.tcl`` was edited in place
while the stage ran and put back a minute later, and OpenSTA's
``include_file``, which reads a script as it runs it, read the edited file's
last 181 bytes past the old end and stopped on the fragment (run 14's record,
section Second ECO). The stage's inputs were unchanged, so ``make finish``
went on from its database. The release commit carries that comment edit, and
from it the flow keeps each stage's terminal output in
``build/flow/logs/<stage>.out``.

Release run (run 15)
~~~~~~~~~~~~~~~~~~~~

The release run of 1.1 is one uninterrupted ``make signoff`` of the tagged
commit at 12 threads (``NUM_THREADS=12``, sign-off at ``-j 12``) from a
fresh clone with an empty ``build/``, with ``signoff run
signoff/phe_engine.toml --release`` beside its sign-off step. It must
reproduce run 14's record and views (``record``, ``rebuilt``). The thread
count is part of the build, because detailed route and repair give other
results at another count.

Run 15 is that run. The repository was cloned into
``/var/cache/phe_engine/rel14`` and checked out at ``82d3e4b``, with
``build/`` a link to an empty folder. ``NUM_THREADS=12 make signoff`` ran
from 12:50 to 14:46 UTC (6,960 s), and ``signoff run
signoff/phe_engine.toml -j 6 --release --out build/signoff/release``
started beside the sign-off step. Every stage summary equals run 14's (the
ECO with 2 rounds, 185 nets, setup +17.5 ps and hold +7.1 ps, and exit
status 0), and the six views equal the committed ones byte for byte.

================================  ==================================================================
command (run 15, ``82d3e4b``)     result
================================  ==================================================================
``make signoff``, step runner     ``9 passed, 2 failed``: ``measure-cts`` and ``measure-final`` fail
                                  the plan's clock skew target alone (46.4 ps against 40)
the same, sign-off step           ``signoff run signoff/phe_engine.toml -j 12``: ``SIGNOFF PASS``,
                                  29 passed (``record`` 21 of 21, ``rebuilt`` 6 of 6), not
                                  applicable lock, frozen, antenna, levels and faults
``--release`` beside it           ``signoff run signoff/phe_engine.toml -j 6 --release --out
                                  build/signoff/release``: ``SIGNOFF PASS``, 29 passed (``record``
                                  21 of 21, ``rebuilt`` 6 of 6), not applicable lock, frozen,
                                  antenna, levels and faults
lock, second clone                ``signoff run signoff/phe_engine.toml --only lock`` in a clone of
                                  ``82d3e4b`` beside the lock: ``PASS lock 3 of 3``
================================  ==================================================================

The clone of run 15 lies where the sign-off command finds no lock to compare,
so ``lock`` is not applicable there. The lock check on a second clone of the
same commit passes.

Closed at release
~~~~~~~~~~~~~~~~~

Release 1.1, run 14 unless another run is named:

- ``SIGNOFF PASS`` on run 14 (29 passed), recorded with its views, with the
  locked limits and the locked bench unchanged (``signoff lock`` 3 of 3).
- The recovered RTL at full size, bit for bit the function of 1.0. The locked
  bench passes 16 of 16, and ``core-test`` compares 13 stimulus sets from two
  power-up states with release 1.0 port by port, with 0 mismatches. 14,854
  scan flip-flops (target 15,000), cell area 12,984.4 um2 (13,240), power
  50.24 mW (64.0), logic power 40.78 mW (43.1), and macro power 9.47 mW with
  each macro clock pin gated by its port's access. The outline at 54% (die
  27,373.7 um2), loop stage balance 90 ps placed and 88 ps after the tree and
  final, loop depth 8, clone loads 19. Lane guides that converge (not used,
  since they cost about 100 ps of setup). Coverage and mutants pass, with the
  survivors listed below.
- Run 13b's setup miss (-10.6 ps) and slew misses (6 pins). Run 14's tree
  (far taps, macro clock gates on leaf nets) and an ECO with a design-rule
  round, neighbours-only release on a failed locked legalization and the best
  round kept close setup at +17.5 ps at SS, with no slew or capacitance miss.

Open at release
~~~~~~~~~~~~~~~

- Hold at SS is +4.9 ps against the job's 6 ps (``hold_handoff``), on the
  ``scan_in[7]`` port path, and +7.2 ps at FF. Between registers it is
  +28.2 ps at SS and +9.3 ps at FF. The ECO times the port budgets from a
  reference pin chosen over SS and FF together, and sign-off from one chosen
  at each corner alone, so the ECO read the path 2.2 ps better than
  sign-off.
- Clock skew is 46.4 ps against the plan's 40 ps (``clock_skew``). Run 13
  had 61.7 ps and release 1.0 57.4 ps.
- The tree and global route stages read the SDC before any parasitics, so
  their port budgets count from a reference pin chosen without wires. Run
  14's first ECO, which did the same, read a ``scan_in`` hold path 14.5 ps
  better than sign-off. Only the ECO reads the SDC after extraction.
- An incremental ECO round, which reroutes only the touched nets, stopped the
  detailed router with signal 11 on run 13's routed database, so every round
  reroutes every signal net.
- Five mutants of the 1.1 RTL survive the locked bench (sign-off ``mutants``
  86.7% of 30, control 95.0% of 20), and a unit bench catches each.

  ======================================================  ==========================================
  surviving mutant                                        caught by
  ======================================================  ==========================================
  RSM1's ``read_done`` stuck at 1                         ``tests/front``, memory bench
  a square row select stuck at 1                          ``tests/lane``, its ``slots`` case
  a carry bit of bin 0's ``q`` add stuck at 1             ``tests/lane``, its ``slots`` case
  bin 3's tie parity with ``p6[0]`` stuck at 0            ``tests/lane``, its ``slots`` case
  lane 1's ``busy`` stuck at 1 in its clock-gate enable   ``tests/lane``, the idle gated-clock check
  ======================================================  ==========================================

  Release 1.0's surviving mutant in ``grid_ctrl``'s second queue entry is
  gone in 1.1. The entry is removed, and the assertion ``a_queue`` stands
  for it.
- Two register cuts that came after the freeze (16 flip-flops in ``bcast``,
  a ``trial_caller`` clear condition) are not in 1.1.
- Release 1.0's open items on the CF bias, the cell count over the
  estimate, abutment and the abstract over all layers stay open in 1.1
  (section Release 1.0, Open at release).

Landing CI
~~~~~~~~~~

===========  ================================================================================
commit       CI result
===========  ================================================================================
``db67d97``  release 1.1's RTL and flow, fresh clone, empty HOME and build folder: ``8
             passed, 0 failed`` in 989 s, ``power-test`` included (the commits after it
             change documents, pending rows and the step runner's count after a halt)
``b9bf69f``  release 1.1 and its release record, fresh clone, empty HOME and build folder:
             ``8 passed, 0 failed`` in 885 s (flow 769 s, function checks 408 s beside it)
===========  ================================================================================

Release 1.2
-----------

Release 1.2 is ``25b1803`` (tag ``v1.2``), the 1,200 MHz grade: core_clk at
833 ps in ``func``, with the function of 1.1 bit for bit. Its figures come
from run 18, the deciding run (a fresh clone of ``f03dbeb``), and run 19, the
release run, reproduces them from a fresh clone of ``25b1803``. The trials
that led to it are in the release 1.2 trials record, and runs 16 to 18 have
records of their own.

RTL freeze
~~~~~~~~~~

The 1.2 RTL is the 1.1 RTL. Synthesis for a 495 ps ABC target (the period
less 338 ps) placed at 0.0 ps at SS, so no register cut was needed (release
1.2 trials, sections Where the time goes and Register cuts not taken). The
outline froze at 2,465 sites by 740 rows (die 135.810 x 202.500 um), the
area-sized floorplan of that netlist by 1.0's rule.

Bench
~~~~~

The bench differs from ``v1.1``'s in the reset sweep's placement of resets
alone (``3c1f684``, design review K6): each reset now falls on a core_clk
edge counted from the request's first core edge, so each step moves it by
one core edge at any period. The 1.1 bench missed core edge 0 of the
``COMMIT`` sweep at 833 ps. The step counts and every check are as released.

Targets against results
~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==================  ====================  ==============================================
figure                         1.1, run 14         1.2 target            1.2, run 18
=============================  ==================  ====================  ==============================================
core_clk                       938 ps              833 ps                setup +15.9 ps SS, +114.3 TT, +157.8 FF
worst hold, SS and FF          +4.9 ps SS, +7.2    at least +6           +11.6 ps SS (``scan_in[4]`` port path), +7.7
                               FF                                        ps FF (NSM0 input), both modes
SLVT                           0                   at most 35%, no       44 cells (0.05%), 0 of 3,344 hold cells
                                                   hold cell
scan flip-flops                14,854              at most 15,500        14,854
cell area                      12,984.4 um2        at most 13,900        13,027.2 um2
power at TT, workload          50.24 mW            at most 62.0          54.99 mW (macro 9.62, clock 16.88,
                                                                         sequential 20.60, combinational 7.88)
die                            27,373.7 um2        1.2 freeze outline,   27,501.5 um2, 54.0% at the floorplan
                                                   at most 29,900
clock skew at TT (plan)        46.4 ps             40 ps                 41.9 ps, missed (``clock_skew``)
port skew SS, clock slew TT    33.3 ps, 49.8 ps    41.7 ps, 60 ps        32.1 ps, 29.2 ps
loop balance, depth, ring      88 ps, 8, 2         100 ps, 8, 2          61 ps, 8, 2
every other figure             ``SIGNOFF PASS``    ``SIGNOFF PASS``      ``SIGNOFF PASS``, 28 passed
=============================  ==================  ====================  ==============================================

Release run (run 19)
~~~~~~~~~~~~~~~~~~~~

Run 19 is the release run: one uninterrupted ``NUM_THREADS=12 make signoff``
of ``25b1803`` from a fresh clone in ``/var/cache/phe_engine/run19`` with
``build/`` a link to an empty folder, from 22:32 UTC (5,346 s; stages 4,008
s, views 305 s, sign-off step 794 s), then ``signoff run
signoff/phe_engine.toml --release`` on the same build. Every stage summary
equals run 18's but for the ECO's run time (1,808 against 1,798 s), and the
six views equal the committed ones byte for byte.

================================  ==================================================================
command (run 19, ``25b1803``)     result
================================  ==================================================================
``make signoff``, step runner     ``11 passed, 2 failed``: ``measure-cts`` and ``measure-final``
                                  fail the plan's clock skew target alone (41.9 ps against 40)
the same, sign-off step           ``signoff run signoff/phe_engine.toml -j 12``: ``SIGNOFF PASS``,
                                  29 passed (``record`` 21 of 21, ``rebuilt`` 6 of 6), not
                                  applicable lock, frozen, antenna, levels and faults
``--release`` after it            ``signoff run signoff/phe_engine.toml --release``: ``SIGNOFF
                                  PASS``, 29 passed (``record`` 21 of 21, ``rebuilt`` 6 of 6),
                                  release true
lock, main checkout               ``signoff run signoff/phe_engine.toml --only lock`` beside the
                                  lock: ``PASS lock 3 of 3``
================================  ==================================================================

The clone of run 19 lies where the sign-off command finds no lock to compare,
so ``lock`` is not applicable there; the lock check on the main checkout
passes.

Closed at release
~~~~~~~~~~~~~~~~~

- ``SIGNOFF PASS`` at 833 ps on run 18 (28 passed), recorded with its views,
  with the locked limits unchanged.
- The bench's reset run at any core_clk period (K6): 40 of 40 runs pass at
  750, 833, 882.4, 938 and 1,000 ps with seeds 1 to 8.
- No hold cell in SLVT: setup repair holds every hold cell (run 17 had one,
  ``hold6690``).
- Port budgets read after each stage's parasitics: the ECO's 4 ps port
  allowance and its wrapped delay commands are gone, and the ECO read run
  18's worst port hold path 0.7 ps above sign-off.
- Release 1.1's ``hold_handoff``: +11.6 ps at SS against 6.

Open at release
~~~~~~~~~~~~~~~

- Clock skew is 41.9 ps at TT against the plan's 40 ps (``clock_skew``,
  three tree trials).
- An incremental ECO round stopped the detailed router with signal 11, so
  every round reroutes every signal net.
- The five mutants that survive 1.1's bench survive 1.2's, each caught by a
  unit bench (section Release 1.1, Open at release).
- Release 1.0's open items on the CF bias, the cell count over the estimate,
  abutment and the abstract over all layers stay open.

Release 1.3
-----------

Release 1.3 is ``f365c38`` (tag ``v1.3``), both products at core_clk 833
ps in ``func``: the three-lane ``phe_engine`` and the four-lane derivative
``phe_engine_l4``, built from one RTL (block specification, section
Products). Their figures come from the deciding runs 24 (``phe_engine``, 12
threads) and 25 (``phe_engine_l4``, 8 threads), fresh clones of ``13faaa8``
beside the project's checkout, where sign-off compares the lock. Run 26,
the release run, reproduces both from one fresh clone of ``f365c38``.
Commits between ``13faaa8`` and ``f365c38`` change documents, views, the
record and the integration figures, and no flow input. The trials that led
to the release are in the release 1.3 trials record, and runs 22 to 25 in
their run record.

Targets against results
~~~~~~~~~~~~~~~~~~~~~~~

Targets are the release's job's; the locked ones say so.

=============================  ==================  ==============================  ==============================
figure                         target              ``phe_engine`` (run 24)         ``phe_engine_l4`` (run 25)
=============================  ==================  ==============================  ==============================
core_clk, crossing bound       833 ps (locked)     setup +17.8 ps SS, +115.9 TT,   setup +19.8 ps SS, +120.3 TT,
                                                   +161.1 FF                       +158.7 FF
hold at SS and FF, both modes  at least +6 ps      +11.0, +6.3 ps                  +21.8, +2.9 ps, missed at FF
passes a level, cycles a well  4 at four lanes     6; 1,799 (1,199 scaled)         4; 1,247
                               (locked), at most
                               1,650 (locked)
scan flip-flops                15,500; 18,500      14,854                          17,872
cell area                      13,900; 16,800 um2  13,006.9 um2                    15,742.6 um2
power at TT, workload          62.0; 70.0 mW       54.78 mW                        64.98 mW
SLVT, hold cells in SLVT       at most 35%, none   0.08% (69 cells), none          0.04% (47 cells), none
die                            29,900; 32,540 um2  27,501.5 um2                    32,539.1 um2
                               (locked)
static IR drop                 2.0% (lock 3%)      0.705%                          0.545%
skew, insertion at TT (plan)   40 ps, 300 ps       47.2 ps (missed), 290.2 ps      40.3 ps (missed), 296.6 ps
loop balance, depth, ring      100 ps, 8, 2        83 ps, 8, 2                     40 ps, 8, 2
sign-off                       ``SIGNOFF PASS``    ``SIGNOFF PASS``, 29 passed     ``SIGNOFF PASS``, 29 passed
=============================  ==================  ==============================  ==============================

Release run (run 26)
~~~~~~~~~~~~~~~~~~~~

Run 26 is the release run: one fresh clone of ``f365c38`` in ``/work/r26``,
beside the project's checkout, with ``build/`` a link to an empty folder.
``NUM_THREADS=12 make signoff`` and ``NUM_THREADS=8 make signoff LANES=4``
ran side by side from 12:59 UTC, each uninterrupted, and each product's
``signoff run ... --release`` followed its own build.

================================  ==================================================================
command (run 26, ``f365c38``)     result
================================  ==================================================================
``make signoff``                  12 threads, 6,651 s to 14:50 UTC; step runner ``11 passed, 2
                                  failed``:
                                  ``measure-cts`` and ``measure-final`` fail the plan's clock skew
                                  target alone (47.2 ps against 40)
the same, sign-off step           ``signoff run signoff/phe_engine.toml -j 12``: ``SIGNOFF PASS``,
                                  30 passed (``lock`` 3 of 3, ``record`` 21 of 21, ``rebuilt`` 6
                                  of 6), not applicable frozen, antenna, levels and faults
``--release`` after it            ``signoff run signoff/phe_engine.toml --release``: ``SIGNOFF
                                  PASS``, 30 passed, release true, 14:50 to 15:04 UTC
``make signoff LANES=4``          8 threads, 13,669 s to 16:47 UTC; step runner ``11 passed, 2
                                  failed``: ``measure-cts`` and ``measure-final`` fail the plan's clock skew
                                  target alone (40.3 ps against 40)
the same, sign-off step           ``signoff run signoff/phe_engine_l4.toml -j 12``: ``SIGNOFF
                                  PASS``, 30 passed (``lock`` 3 of 3, ``record`` 20 of 20,
                                  ``rebuilt`` 6 of 6), not applicable frozen, antenna, levels and
                                  faults
``--release`` after it            ``signoff run signoff/phe_engine_l4.toml --release``: ``SIGNOFF
                                  PASS``, 30 passed, release true, 16:47 to 17:10 UTC
================================  ==================================================================

Every stage's input hash of each product equals its deciding run's, every
stage summary equals it but for run times, the final databases are equal
byte for byte, the GDS files differ only in the dates of their library and
structure records, and the six views of each product equal the committed
ones (``views/``, ``views_l4/``) byte for byte. Each sign-off passes 30 checks
against the 29 of runs 24 and 25, whose ``--record`` wrote ``record``'s
figures instead of comparing them. Run 26's excerpt holds the
step runners, stage summaries and sign-off lines.

Closed at release
~~~~~~~~~~~~~~~~~

- The derivative's recorded ``SIGNOFF PASS`` at 833 ps with the lock
  compared (run 25), under its own locked limits (design review, L1 to L3
  and L5).
- The three-lane product's new recorded ``SIGNOFF PASS`` after the
  derivative's changes to files its build reads (run 24, review L4), and
  its reproduction in the release run.
- The placement that followed the working folder (``optimize_mirroring``,
  run 22).
- The derivative's tree insertion, 296.6 ps at TT against 300 (run 21:
  304.4 ps).

Open at release
~~~~~~~~~~~~~~~

- The derivative's hold at FF is +2.9 ps against the job's +6 ps
  (``phe_engine_l4/hold_handoff``), on ``u_key_norm.info_well[1]`` into
  ``u_nsm0``'s write mask, where repair's hold pass stops with RSZ-0064
  (release 1.3 trials, section Hold at FF on the derivative).
- Clock skew misses the plan's 40 ps: 47.2 ps on the three-lane product
  (``clock_skew``) and 40.3 ps on the derivative
  (``phe_engine_l4/clock_tree``), after three tree trials.
- The three-lane hold at FF, +6.3 ps, is 0.3 ps over the target.
- The flow's guard on hold-critical cells during setup repair selects only
  failing hold paths, not those under its 20 ps guard (section Hold at FF
  on the derivative, found after the release commit).
- Only the placement and tree stages were tested for a result that follows
  the working folder; run 26 built in a third folder and equalled both
  deciding runs, which is one more folder, not a test of every stage.
- Lane 1 still fills part of the west strip (trial p1 not kept).
- Release 1.2's open items on the incremental ECO, the surviving mutants,
  the CF bias, the cell count over the estimate, abutment and the abstract
  over all layers stay open.
