Design review
=============

The plan of record was reviewed against the statement of work before any
design work, in two rounds. Each row gives the failing case, its severity, the
fix now in the block specification, and the test or run that covers it. The
result column says what that test or run showed, on the commit named in the
README.

First review
------------

===  =================================================================  ========  ==================================================================  ==========================================================  ==============
ID   failing case                                                       severity  fix                                                                 test or run                                                 result
===  =================================================================  ========  ==================================================================  ==========================================================  ==============
R1   a level-2 grid without the level-1 winner; a stale best wins       high      fixed grid formulas, step floor 1, best resets every level          model unit tests ``grid_*``; bench run ``grid``              pass          
R2   wells framed as K key flows plus 64, so every later well is wrong  high      a well is 64 flows; the key is flows 0 to K-1                       bench runs ``key2`` and ``key16``                           pass          
R3   start population and saturation order undefined (1 LSB drift)      medium    start 0xFFFF; update ``sat(sat(p - out) + in)``                     model unit test ``sat_order``; every bench run              pass          
R4   a configuration write splits a group                               high      shadow set, one commit, set captured per NSM bank                   bench run ``reconfig``                                      pass          
R5   gated valid flip-flops stick high                                  high      valids ungated; gates on data only; reset ORed into enables         bench run ``ring``; gate simulation from random starts      pass (RTL; sign-off gatesim 24 of 24 on run 5's placed netlist)
R6   lane gate closes before the pass drains                            high      lane enable is pass issued or the drain flag                        every bench run (all SSEs and the recall checked)           pass          
R7   zero or negative gain divides by zero                              high      gain floor of 1 with status; refused key                            bench run ``gain``; model unit test ``gain_clamp``           pass          
R8   a last partial group never starts                                  high      ``ws_tuser`` closes the run; masked slots                           bench run ``partial``                                       pass          
R9   RSM narrowing wraps at ``LANES`` 5 and 6                           medium    round to nearest even, then saturate                                model unit test ``rsm_narrow``                               pass          
R10  the macro column does not fit the core height                      high      L of macros: register files west, RSM0/RSM1 south                   floorplan run and its layout picture                        pass (run 4)  
R11  one loop stage holds a whole multiply                              high      eight balanced stages; cuts moved against placed timing             stage-balance script on placed timing at SS                 pass: spread 84 ps placed, 83 after the tree, 82 final on the stage registers' data pins (runs 11 and 12); 92.0 ps on sign-off's extracted SS timing
R12  the outline starts at 63%, not 54%                                 medium    lanes at 11,000 cells; outline from scan-swapped area               utilization script at the floorplan                         pass: 54.4% (run 4)
R13  west section widths do not add up; ring stage 1 in a pin channel   medium    51 um west section; ring stage 1 in the west strip                  placement picture; ring timing at placement                 stage 1 pass, stage 2 at half width (run 4)      
===  =================================================================  ========  ==================================================================  ==========================================================  ==============

Second review
-------------

=====  =================================================================  ========  ==================================================================  ==========================================================  ==============
ID     failing case                                                       severity  fix                                                                 test or run                                                 result
=====  =================================================================  ========  ==================================================================  ==========================================================  ==============
S1     flow order never reaches the lanes, so the simulation ignores it   high      flow order is part of the group's set; ``bcast`` derives bin        model unit test ``flow_order``; bench run ``order2``        pass          
                                                                                    selects from calls, history and flow order
S2     a beat in the skid buffer overwrites the set of the group fitting  high      the set is copied into a bank only when the group enters a free     bench run ``reconfig`` (commit under sustained traffic)     pass          
                                                                                    bank
=====  =================================================================  ========  ==================================================================  ==========================================================  ==============

Resets
------

The statement of work asks for each reset alone, in mid-traffic, an access in
the first cycle after each reset, the minimum length alone and together, a
random start state, and a reset in each cycle of a transfer between the
clocks. One ``rst_n`` resets both domains through their own synchronizers, so
the core domain leaves reset up to two ``cfg_clk`` cycles before the cfg
domain, and each domain's own release is the case for a reset alone. Rows S3
and S4 come from the second review; S5 to S10 cover the list.

=====  ==============================================  ========  ============================================  ==================================================  ======
ID     failing case                                    severity  fix                                           test or run                                         result
=====  ==============================================  ========  ============================================  ==================================================  ======
S3     wells accepted after reset before any           high      ``ws_tready`` low until the first commit      bench run ``reset``: ``ws_tvalid`` high from the    pass
       configuration exists                                      reaches the core                              core domain's first cycle after each of 77
                                                                                                               releases
S4     resetting one engine drops ring frames for      high      the ring is outside the functional reset      bench runs ``ring`` and ``reset`` (frames checked   pass
       the engines downstream                                    and always forwards                           in every cycle, with ``rst_n`` low too)
S5     the core domain leaves reset up to two          high      the core reset clears ``configured``;         bench run ``reset``: in every window between the    pass
       ``cfg_clk`` cycles before the cfg domain and              ``ws_tready`` waits for a commit, which the   two releases ``ws_tready`` and ``rs_tvalid`` are
       takes a well or sends a result with no                    cfg domain can only make once out of reset    0 with a beat offered (77 windows, 901 cycles)
       configuration
S6     a reset in mid-traffic leaves a partial well,   high      every valid, state, counter and handshake     bench run ``reset``: the case cut mid-well on       pass
       a fit or a held result beat behind                        flip-flop has a synchronous reset             ``ws_``, mid-fit with ``STATUS`` reads back to
                                                                                                               back, and with result beat 1 held by
                                                                                                               ``rs_tready`` low; the next pass is compared with
                                                                                                               the model
S7     a request in the first cycle after a domain's   medium    each domain leaves reset on its second edge   every bench run reads ``ID`` in the cfg domain's    pass
       release is lost, or served while the domain               after ``rst_n`` rises; a request waiting in   first cycle after power-up and expects
       is still in reset                                         reset is taken on the third                   ``ctl_ack`` after the third ``cfg_clk`` edge; run
                                                                                                               ``reset`` does so after each of 77 releases, 38
                                                                                                               times with the request raised in reset
S8     the minimum reset (40 ns) misses a clock,       high      8 ``cfg_clk`` cycles cover both               bench run ``reset``: every reset after power-up     pass
       pipeline or handshake, alone or with the                  synchronizers and every handshake             is 40 ns (42 ``core_clk`` edges and 8 ``cfg_clk``
       other domain busy                                                                                       edges), with only the cfg domain busy (``KEY``
                                                                                                               write sweep, 30 steps), only the core busy
                                                                                                               (mid-stream, mid-fit) and both (``COMMIT`` sweep)
S9     a reset in one cycle of a crossing leaves a     high      both ends of each toggle handshake and both   bench run ``reset``: the ``COMMIT`` sweep moves     pass
       toggle out of step: a stray ``ctl_ack``, a                synchronizers are reset; the cfg snapshot     the reset one ``core_clk`` cycle a step over 42
       stale status snapshot or a core configured by             register is cleared                           steps, from ``cfg_clk`` edge 0 to 8 of the
       a lost commit                                                                                           request (acknowledge on edge 4; 31 commits cut)
                                                                                                               and through more than two rounds of the status
                                                                                                               handshake; after each, ``STATUS``,
                                                                                                               ``FRAME_ERRORS``, ``WELLS_OUT`` and ``KEY`` read
                                                                                                               their reset values and no beat is taken until the
                                                                                                               next commit
S10    a register or pipeline that the reset does      high      no datapath output without a reset valid      bench run ``reset`` starts from random register     pass
       not reach holds a value from before the reset                                                           and memory values; sign-off gatesim runs every
                                                                                                               run from three random starts and all ones on the
                                                                                                               synthesized and final netlists
=====  ==============================================  ========  ============================================  ==================================================  ======

The reset results come from sign-off's bench on the RTL and from its gatesim,
which repeats every run on run 6's synthesized and final netlists from three
random starts and from all ones (24 of 24 pass), both with the reset run
above.

Note: R5's gate-level simulation from random starts is sign-off's gatesim
check; the README gives its result on the final netlist. R11's cuts were moved
against the placed timing report: the rate table holds Booth digits read by
one-hot well copies, the product's final add is split across stages 3 and 4,
``p - q`` across stages 4 and 5, the advance shift sits in stage 6 and the
in-flow add's high half is selected in stage 0 (the specification's section
Pipeline). R13's ring stage 2 does not stand at two thirds of the width (the
implementation plan, section Placement by unit, gives where it landed); it is
not in a pin channel.

Release 1.1 review
------------------

The area and power recovery of release 1.1 was reviewed before the work. Each
row gives the failing case found in the draft of the job, the fix, and the
test or run that covers it. The results below name the run; release 1.1's
release run is recorded in the run table.

=====  ==================================================  ========  ==================================================  ==================================================  ======
ID     failing case                                        severity  fix                                                 test or run                                         result
=====  ==================================================  ========  ==================================================  ==================================================  ======
J1     the draft dropped the statement of work's loop      high      the target stays; each of the eight stages holds    ``measure-place``, ``measure-cts`` and              see below
       stage balance: registers at the narrowest cuts,               one carry-propagate add of 16 to 21 bits (one       ``measure-final``: stage balance on placed, tree
       the product in two stages and six near-empty                  Booth digit a stage into one 17-bit accumulator,    and final timing
       stages spread the stage slacks by about 700 ps                low bits folded into a zero flag); the square and
                                                                     SSE path, outside the loop, is narrowed freely
J2     recording the figures after the release run         high      the deciding run's figures and views are recorded   sign-off ``record`` and ``rebuilt`` on the release  see below
       leaves 1.0's figures and views in the release                 and committed first; the release run of a fresh     run
       commit, and ``record`` and ``rebuilt`` fail                   clone reproduces them
J3     a mutant of the new RTL that survives the locked    medium    the bench is not changed; a survivor is listed      sign-off ``mutants`` and ``coverage`` on the        see below
       bench has no answer, since the bench cannot take              with the unit bench that catches it, and a missed   release run
       a better test                                                 bar is a pending row with its cause
J4     CI's utilization check fails on every landing       medium    the outline is sized from area until the 1.1 RTL    CI's floorplan targets on each landing              see below
       before the new outline: 1.0's fixed outline reads             freeze, then fixed in sites and rows by 1.0's
       about 49% on a netlist 8 to 10% smaller                       rule and timed again
J5     the power target mixed macro and logic power,       medium    targets on logic power and on the total; each       sign-off ``power`` on 1.0 and 1.1 from the same     see below
       and a larger hold margin adds hold cells                      macro clock pin is gated in its wrapper by its      workload; each macro clock's active share
                                                                     port's access; hold cells count in the figures      (``scripts/power_figures.py``)
=====  ==================================================  ========  ==================================================  ==================================================  ======

Results (run 14, release 1.1's deciding run; its release run is recorded
in the run table):

- J1: the loop stage balance holds at 90 ps placed, 88 ps after the tree and
  88 ps final (``measure-place``, ``measure-cts``, ``measure-final``, runs 13
  and 14), against 100; loop depth 8. A first cut with stage 1's digits
  decoded in stage 1 spread the slacks by 115 ps and was moved (the
  specification, section Pipeline).
- J2: run 14 is recorded with ``--record`` (``SIGNOFF PASS``, 29 passed) and
  its views are committed; its sign-off passes ``rebuilt`` 6 of 6 against
  them. Run 15, the release run of ``82d3e4b`` from a fresh clone, passes
  ``record`` 21 of 21 and ``rebuilt`` 6 of 6 against them, in its sign-off
  step and with ``--release``.
- J3: the bench is unchanged (``signoff lock`` passes). Sign-off ``coverage``
  (3 of 3) and ``mutants`` (86.7% of 30, control 95.0% of 20) pass on the
  freeze's RTL in run 14. Each of the five survivors is listed in the release
  record (section Release 1.1) with the unit bench that catches it.
- J4: CI's floorplan targets pass on the freeze's netlist and outline
  (``make ci-targets``: floorplan 4 of 4 at 54.0%, scan 2 of 2), and the flow
  sized the outline from area on every landing before the freeze.
- J5: sign-off ``power`` on run 14: 50.24 mW against 1.0's 80.11, logic
  40.78 mW against 49.01, macro 9.47 mW against 31.10; each macro clock's
  active share 1.31 to 14.30% (``scripts/power_figures.py``); the hold cells
  of the 12 and 10 ps margins are in these figures.

Release 1.2 review
------------------

The 1,200 MHz grade of release 1.2 was reviewed before the work, against
the statement of work, the locked limits and bench, and release 1.1 as
released. Each row gives the failing case found in the draft of the job, the
fix, and the test or run that covers it.

=====  ==================================================  ========  ==================================================  ==================================================  ======
ID     failing case                                        severity  fix                                                 test or run                                         result
=====  ==================================================  ========  ==================================================  ==================================================  ======
K1     a mutant of re-timed RTL that survives the locked   high      ``--only mutants`` on every RTL change before it    sign-off ``mutants`` on every RTL landing and on    see below
       bench fails the bar (1.1 catches exactly 26 of                lands; a survivor is answered with a new case       the release run
       30), and a unit bench counts nowhere in sign-off              folder that the locked bench runs through
                                                                     ``+test``/``+case``; design and draw unchanged
K2     a placement trial times an ideal clock and would    high      the trial goes through the tree stage and splits    the trials record, section Where the time goes,     see below
       blame logic for what the tree's skew and derates              the worst paths into logic, wire, skew and          on the tree stage's timing
       cost (1.1's worst path: 0.0 ps placed, -41.0 ps               derate
       after the tree)
K3     the period lived in more places than the SDC:       medium    one source, ``design.json``'s ``period_ns``, read   sign-off ``power`` and ``period_ns`` on the         see below
       the bench, the workload's activity, the synthesis             by the SDC, synthesis, the bench and the            deciding run; the integration figures against
       target and the integration figures kept 938 ps                integration figures                                 the views
K4     ``ws_tvalid`` (enable of the 129-bit skid           medium    port logic may change where the ports see no        sign-off ``slack`` on the ``ws_`` port paths; the   see below
       register) about 20 ps short at 833 ps, and an                 difference, or the path takes SLVT                  locked bench's backpressure and frame runs
       AXI handshake input takes no stage
K5     one Vt list fed synthesis and repair, so ABC        medium    synthesis maps to LVT alone; SLVT is a separate     the SLVT share of the final netlist by cells,       see below
       would pick SLVT by delay before any slack is                  flavour list for the stages after synthesis and     area and leakage (``make vt-share``)
       known, hold-critical cells included                           sign-off's corners
K6     the bench counts each reset of its sweeps from a    high      each reset is placed by core_clk edges counted      the reset run at 750, 833, 882.4, 938 and 1,000     see below
       falling cfg_clk edge, so its core-edge steps                  from the request's first core edge; step counts     ps, seeds 1 to 8
       follow the ratio of the two clocks: at 833 ps core            and checks unchanged                                (``tests/bench/reset_periods.sh``); sign-off
       edge 0 of the request is never reached (found by                                                                  ``bench``, ``coverage``, ``mutants``, ``gatesim``
       run 17, not by the review)
=====  ==================================================  ========  ==================================================  ==================================================  ======

Results (run 18, release 1.2's deciding run; run 17 before the bench fix):

- K1: the 1.2 RTL is the 1.1 RTL, so no mutant is new, and no RTL change
  landed. With the bench's reset sweep fixed (K6), sign-off ``mutants``
  passes at 833 ps with 26 of 30 caught and release 1.1's five survivors,
  and ``coverage`` passes; no case was added.
- K2: the trials record's first section splits the worst paths after the
  tree at 833 ps into cells, wires, skew and derate (760 to 820 ps of cells,
  20 to 45 ps of clock a path); the fix went to synthesis (495 ps target),
  not to the RTL.
- K3: sign-off reads ``period_ns`` 0.833 and ``power`` passes with the bench
  at the SDC's period; the SDC, synthesis and the integration figures read
  the period from ``design.json``. The integration figures are made from run
  18's views.
- K4: ``slack`` passes 36 of 36 at 833 ps with the ``ws_`` port logic of
  1.1 (the resynthesis and the repair closed ``ws_tvalid``, whose port path
  is run 18's worst setup path at +15.9 ps); the bench's backpressure and
  frame runs pass.
- K5: synthesis reads LVT alone; the repair took 44 cells to SLVT (0.05% of
  cells, 0.04% of area, 0.65% of leakage at TT, ``make vt-share``), none of
  them a hold cell (run 17 swapped one).
- K6: the fixed bench's reset run passes at all five periods with seeds 1 to
  8; the 1.1 bench fails all eight at 833 ps and passes the rest. Stepped two
  edges at a time, the sweep fails its coverage check (release 1.2 trials,
  section The bench's reset sweep at 833 ps (K6)). Sign-off ``--only
  bench,coverage,mutants,gatesim`` passes on the 1.1 RTL and run 17's
  netlists, and run 18's sign-off passes all four on its own netlists.

Release 1.3 review
------------------

The four-lane derivative ``phe_engine_l4`` was reviewed before the work,
against the statement of work, the plan's section on release 1.3 and the
draft of the derivative's locked limits. Each row gives the failing case, the
fix, and the test or run that covers it.

=====  ==================================================  ========  ==================================================  ==================================================  ======
ID     failing case                                        severity  fix                                                 test or run                                         result
=====  ==================================================  ========  ==================================================  ==================================================  ======
L1     nothing held the derivative to four lanes: a        high      locked goals on ``bench_passes_per_level`` (4)      sign-off ``goals`` on the derivative's bench        see below
       three-lane build passed every check of the draft,             and ``bench_cycles_per_well`` unscaled (at most     figures
       its throughput scaled from six passes to four                 1,650)
L2     the cell setting read as a ceiling admitted 1.5     medium    ``cells`` stays 100,000 (a ceiling of 150,000)      sign-off ``size`` on the derivative's synthesis     see below
       times 207,000 cells, so a duplicated lane passed
L3     the derivative's 833 ps grade was not locked: one   medium    the locked limits hold ``func`` core_clk and the    sign-off ``timing`` and ``period_ns`` on the        see below
       that closed only at 900 ps would pass                         crossing bound at 833 ps                            derivative
L4     a fix in a shared module at four lanes moves the    medium    the three-lane product reproduces its recorded      the release run's ``record`` and ``rebuilt`` on     see below
       three-lane block past ``record``'s 2% of the                  run only where no file its build reads changed;     both products
       period, against the rule that it reproduces run               otherwise it gets a new recorded sign-off
       18
L5     the block's 2.0% share of the 3% IR budget was      low       the lock keeps the statement of work's 3%; the      sign-off ``ir_drop`` on the derivative, against     see below
       not held: a derivative at 2.5% would pass                     job holds the derivative to 2.0%                    2.0% in its run record
=====  ==================================================  ========  ==================================================  ==================================================  ======

Results (runs 20 and 21, the derivative's first full passes; runs 24 and 25,
release 1.3's deciding runs, which closed each row, and run 26, its release
run; the run records give them):

- L1: sign-off ``goals`` passes on the derivative's bench figures in runs 21
  and 25: four passes a level and 1,247 cycles a well (about 1,220 *est.*),
  against 1,799 at three lanes.
- L2: sign-off ``size`` passes on 104,186 synthesized cells, against the
  ceiling of 150,000 and the plan's 103,500 *est.* (runs 21 and 25).
- L3: sign-off reads ``period_ns`` 0.833 and ``max_delays_ns`` 0.833 on the
  derivative, and ``slack`` passes 36 of 36 in runs 20, 21 and 25 (+15.6,
  +18.8 and +19.8 ps at SS).
- L4: the three-lane product did not reproduce run 18 at ``97b1dc9`` (run
  22): ``record`` passed, 21 of 21, and ``rebuilt`` failed, because
  ``optimize_mirroring`` flipped one cell more in a clone under another
  folder. The placement stage dropped it (``13faaa8``), and run 24, a fresh
  clone at 12 threads where the lock is compared, is the three-lane
  product's new recorded ``SIGNOFF PASS`` (29 passed) under its unchanged
  limits. Run 26, the release run of both products from one clone of
  ``v1.3``, passes ``record`` and ``rebuilt`` on each, with its views equal
  to the committed ones byte for byte.
- L5: sign-off ``ir`` reads 0.645% in run 20, 0.834% in run 21 and 0.545%
  in run 25, within the block's 2.0%, at 65.3, 65.4 and 64.98 mW on
  the workload.

Release 1.4 review
------------------

The plan's review of release 1.4, the derivative's hold ECO, lists four
faults in the plan before the work. Each row gives the failing case, the
fix, and the test or run that covers it.

=====  ==================================================  ========  ==================================================  ==================================================  ======
ID     failing case                                        severity  fix                                                 test or run                                         result
=====  ==================================================  ========  ==================================================  ==================================================  ======
M1     a configuration named ``phe_engine_l4_eco1`` that   high      the ECO's configuration includes the locked         ``signoff run signoff/phe_engine_l4_eco1.toml       see below
       includes only the derivative's limits fails the               ``signoff/phe_engine_l4_eco1.limits.toml``, which   --only lock,design`` in CI
       lock ("1 locked limits files of this name are not             repeats the derivative's limits                     (``signoff-lock-eco1``)
       included")
M2     a full-reroute fallback fails the ECO's net count   medium    the ECO routes the split nets alone; a DRT-1231     the deciding run's ``nets_rerouted`` and setup at   see below
       and can cost setup                                            stop adds the named pin's net and the ECO runs      SS
                                                                     again from the start
M3     a release run of the derivative alone leaves        medium    one fresh clone of the release commit builds both   the release run's three verdicts                    see below
       levels without a run, while the Makefile, the                 products side by side, then ``--release`` on all
       record file and the lock change for all                       three configurations
M4     fill taken out around a delay cell leaves a hole    low       the sites a delay cell leaves are filled again      the deciding run's ``frozen`` figures and ``drc``   see below
       or inflates the added-cell count                              (``eco1_fill_*``), counted apart from the delay
                                                                     cells
=====  ==================================================  ========  ==================================================  ==================================================  ======

Results (run 27, the ECO's deciding run, unless another run is named):

- M1: the lock passes 3 of 3 on the ECO's configuration; the same
  configuration with the derivative's limits file in place of its own
  fails ``lock`` with "1 locked limits files of this name are not included:
  signoff/phe_engine_l4_eco1.limits.toml" (read once, not committed).
- M2: the ECO routes only the nets that its delay cells split and, after
  two DRT-1231 stops on untouched scan-enable pins, those two pins' nets:
  sign-off reads ``nets_rerouted`` 36 against at most 200, and setup at SS
  +19.8 ps, equal to run 25's. No attempt routed the block in full; a
  second method (the other nets' guides cleared) stopped on the same pin.
- M3: run 28, one fresh clone of ``78a1374``, ran both products' ``make
  signoff`` side by side and ``--release`` on all three configurations:
  ``phe_engine`` PASS (30 passed), ``phe_engine_l4`` PASS (30 passed) and
  ``phe_engine_l4_eco1`` PASS (31 passed), each equal to its deciding run (runs
  24, 25 and 27) in stage hashes, final database and views (release record,
  section Release 1.4).
- M4: sign-off reads ``cells_added`` 22, ``cells_removed`` 0,
  ``cells_moved`` 0 and ``cells_resized`` 0, and ``frozen`` passes 7 of 7:
  its figures leave fill out, so neither the 22 fill cells taken out nor the
  62 refill cells count, and an ``except`` entry for them fails as a name
  that matches no change. ``make eco1-sites`` finds 0 of 1,978,400 row sites
  without a cell (and 6 with one refill cell taken out), ``placement``
  passes 4 of 4 and ``drc`` 3 of 3 on its sampled windows; the windows that
  held delay cells are in run 27's record.