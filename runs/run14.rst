Run 14: release 1.1, the deciding run
=====================================

Run 14 builds release 1.1's RTL freeze (``cf03489``) on the outline fixed at
the freeze (``6a4133b``) in ``/work``'s main checkout at 12 threads, with the
flow of ``a71d0c2`` up to detailed route (run 13's synthesis and floorplan
reused by hash; global placement and placement again, since
``global_place.tcl`` changed, with run 13's result) and the ECO of
``cc3cab3``. That ECO's sign-off read hold at SS 2.3 ps on a ``scan_in``
port path, against the job's +6 ps: its port budgets counted from a
reference pin chosen before extraction. The ECO of ``71b2e5c`` reran on run
14's routed database (section Second ECO) and its database is the one
recorded and handed off.

Stages
------

=================  ==================================================================================
stage              result
=================  ==================================================================================
placement          83,499 cells, 2,524 buffers, 12,179.9 um2, utilization 0.543; setup 0.0 ps at SS
                   (run 13's figures)
clock tree         2,920 clock cells, 3,804 repair cells (2,914 hold cells); setup -8.4 ps at SS
                   after repair (-0.0 ps before hold repair), hold met at SS and FF with the 12 ps
                   margin; 802 s
tree at TT         ``core_clk`` skew 46.4 ps, insertion 292.4 ps (270.1 to 316.4); worst clock-pin
                   slew 48.4 ps at ``u_ring.stage1_data[150]_reg/CLK``; 1,149 port registers -21.2
                   to +19.3 ps about the mean; macro clock pins +50.1 to +60.7 ps after the
                   register mean at SS; macro inputs' hold +8.9 ps at FF
global route       no overflow; setup -48.2 ps at SS routed, -16.5 ps after repair (541 repair
                   cells); hold met; 302 s
detailed route     0 violations, 765 s
=================  ==================================================================================

The tree stage is the one trialled on run 13's placement (run 13's record,
section Clock tree trials) and gives the same figures. Global route ends
24 ps better than run 13's (-16.5 against -40.7 ps).

First ECO (``cc3cab3``)
-----------------------

=========  =======================================================================
round      result (the stage's extraction; setup at SS, hold at SS and FF with the test inputs free)
=========  =======================================================================
routed     setup +6.5 ps, hold +4.1 ps, 18 design-rule misses (slew)
1          repair: 2 buffers on 1 slew net, 3 pin swaps, 27 hold cells; setup +5.9 ps,
           hold +2.2 ps, 1 design-rule miss
2          20 and 1 hold cells; setup +8.6 ps, hold +9.4 ps, no design-rule miss, 0 router
           violations; kept
stage      2 rounds, 111 nets changed, 2,279 s
=========  =======================================================================

Its sign-off (``signoff run signoff/phe_engine.toml -j 12 --record``, not
kept) gave ``SIGNOFF FAIL``, 26 passed: ``slack`` and ``electrical`` failed
only on the pending rows of run 13b's setup and slew misses, under which
nothing failed any more, and ``rebuilt`` on release 1.0's views. Setup
+8.6 ps at SS; slew met. Hold read +2.3 ps at SS and +6.2 ps at FF in both
modes, against the job's +6 ps: the worst paths were ``scan_in`` port paths
at SS (``scan_in[0]`` to ``u_tcm.rdata[17]_reg``, then ``scan_in[11]``,
``[2]``, ``[7]``, ``[9]`` at +6.1 to +22.4 ps) and ``ws_tdata[8]`` at FF;
the worst register-to-register hold was +33.3 ps at SS and +9.4 ps at FF.
The ECO read the same ``scan_in[0]`` path at +16.8 ps: it read the SDC with
the database, before extraction, and the SDC's port budgets count from the
register clock pin nearest the mean arrival on the parasitics then loaded.
That pin's early arrival at SS on the extracted tree was 364.5 ps, the pin
sign-off chose 350.1 ps. The ECO also accepted a state at hold 0 ps, not at
the hand-off 6 ps.

Second ECO (``71b2e5c``)
------------------------

The ECO of ``71b2e5c`` reran on run 14's routed database at 12 threads. It
reads the SDC after the first extraction: the reference pin of the port
budgets is then ``u_res_fmt.g_bank[1].g_well[6].offset_q[8]_reg/CLK``,
-0.5 ps off the register mean at SS and +0.5 ps at FF, and each ``-min``
port budget is lowered by that 0.5 ps. It accepts a state only at the
hand-off hold (6 ps).

=========  =======================================================================
round      result (the stage's extraction; setup at SS, hold at SS and FF with the test inputs free)
=========  =======================================================================
routed     setup +6.5 ps, hold -7.5 ps (port paths, now read against the extracted
           reference), 18 design-rule misses
1          32 and 8 hold cells, 2 buffers on 1 slew net; 48 new, resized or moved cells;
           setup +5.7 ps, hold -5.0 ps at FF, 14 design-rule misses (slew on the
           ``scan_en`` net behind the new hold cell ``hold8105``, 331.9 ps against 320)
2          locked legalization left 1 overlap; 2,117 neighbours of 29 new or resized cells
           freed and legalized again; 27 hold cells, 1 resized cell; setup +17.5 ps,
           hold +7.1 ps, no design-rule miss, 0 router violations; kept
stage      2 rounds, 185 nets changed, 2,372 s
=========  =======================================================================

The script wrote the kept database, DEF and netlists and its summary, and
openroad then exited with status 1, with no error in its log; the stage's
terminal output went to ``/dev/null``. The cause: about six minutes into the
stage, a comment of ``eco.tcl`` was rewritten in place (181 bytes longer)
and put back a minute later by a new file. OpenSTA's ``include_file`` reads
a script line by line as it runs it; the old file's tail was already in its
buffer, and at the end its next read took the edited file's last 181 bytes
past the old end (``_pg.v} {`` and the last four commands), and it stopped
on that fragment. Every command of the script had run once. ``make finish``
was run again: the ECO's inputs had not changed, so make took the written
``6_final.odb`` and ran the final report, the GDS and the views (section
Final). The release commit carries the comment edit and no other change to
``eco.tcl``. From this run the flow keeps each stage's terminal output in
``build/flow/logs/<stage>.out`` and prints its tail when a stage fails.

Final
-----

=================  ==================================================================================
stage              result
=================  ==================================================================================
final report       setup and hold met at SS and FF on the extracted database
cells              90,839 placed (sign-off), utilization 57.8%, 12,984.4 um2 of cells
``measure-final``  8 of 9 pass: scan flip-flops 14,860 (target 15,000); loop stage slacks 165,
                   139, 209, 200, 168, 193, 194, 121 ps (spread 88 against 100); clone loads
                   worst 19; clock skew fails (46.4 against 40)
=================  ==================================================================================

Sign-off
--------

``signoff run signoff/phe_engine.toml -j 12 --record`` on the build of the
second ECO gives ``SIGNOFF PASS``: 29 passed; not applicable: frozen,
antenna, levels, faults, record (19 figures written to
``runs/signoff.csv``). ``views/`` holds the run's views, and ``rebuilt``
passes 6 of 6. ``runs/run14_excerpt.txt`` holds the lines.

=================================  ===============  ===============  ================
figure (sign-off)                  1.0 (run 11)     1.1 target       run 14
=================================  ===============  ===============  ================
registers                          18,359           --               14,860
scan flip-flops (chains)           18,353           at most 15,000   14,854
cell area                          14,392.8 um2     at most 13,240   12,984.4 um2
power at TT, workload              80.11 mW         at most 64.0     50.24 mW
logic power (less macros)          49.01 mW         at most 43.1     40.78 mW
macro power                        31.10 mW         reported         9.47 mW
clock power                        18.48 mW         --               15.34 mW
sequential power                   23.40 mW         --               18.39 mW
combinational power                7.12 mW          --               7.05 mW
internal / switching / leakage     58.36 / 13.48    --               30.07 / 11.91 /
                                   / 0.77 mW                         0.76 mW
die                                29,894.9 um2     below 1.0        27,373.7 um2
setup at SS / TT / FF (func)       +6.1 / +188.9 /  --               +17.5 / +158.8 /
                                   +246.0 ps                         +224.9 ps
worst hold, SS and FF, both modes  +4.4 ps          at least +6      +4.9 ps (SS), +7.2 ps (FF)
clock skew at TT (flow)            57.4 ps          40 ps            46.4 ps
port skew at SS                    36.3 ps          --               33.3 ps
clock-pin slew at TT               22.4 ps          --               49.8 ps
IR drop                            1.040%           --               0.628% (4.40 mV)
placed cells (final)               93,554           --               90,839
utilization (final)                --               --               57.8%
wire length                        481,850 um       --               450,191 um
=================================  ===============  ===============  ================

Hold: the worst paths at SS are ``scan_in`` port paths (``scan_in[7]`` to
the first flip-flop of chain 7, +4.9 ps, both modes), at FF +7.2 ps; the
worst register-to-register hold is +28.2 ps at SS and +9.3 ps at FF. The
job's 6 ps target is met between registers and missed at SS by 1.1 ps on the
port path (``signoff/pending``, ``hold_handoff``): the ECO read that path
2.2 ps better than sign-off, since its reference pin is the one nearest the
mean over SS and FF together and sign-off's the one nearest it at each
corner alone.

Each macro clock's active share on the workload (``scripts/power_figures.py
--run build/signoff/phe_engine``): NSM0 ``rclk`` 14.30%, ``wclk`` 1.97%;
NSM1 ``rclk`` 9.53%, ``wclk`` 1.31%; TCM ``rclk`` 8.42%, ``wclk`` 3.49%;
RSM0 and RSM1 ``clk`` 3.29% each; 5.70% on average, against 100% in 1.0.
11,288 of the 14,860 registers (75.96%) sit behind a clock gate, and
``core_clk`` registers see 76.96% of a free clock's pulses.

Own checks: ``judge-test``, ``power-test``, ``scan-test`` (16 of 16 chains
on the placed netlist), ``xprop-test``, ``measure-floorplan`` and
``measure-place`` pass; ``measure-cts`` and ``measure-final`` fail on the
clock skew alone.

.. image:: run14_final.png
   :width: 320
   :alt: final layout of run 14

Run 15: the release run
-----------------------

Run 15 is one uninterrupted ``make signoff`` of ``82d3e4b`` (the release
commit, tag ``v1.1``) from a fresh clone with an empty ``build/`` at 12
threads, 6,960 s, with ``signoff run --release`` beside its sign-off step.
Every stage summary equals run 14's, the ECO exits 0, and the six views
equal the committed ones byte for byte. The sign-off step and ``--release``
both give ``SIGNOFF PASS``, 29 passed, ``record`` 21 of 21, ``rebuilt`` 6 of
6; ``lock`` is not applicable in that clone's folder, and passes 3 of 3 in a
second clone of the same commit beside the lock. ``runs/run14_excerpt.txt``
holds the lines.
