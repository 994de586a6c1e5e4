Release 1.1 trials
==================

Trials on the netlist of the 1.1 RTL freeze (``cf03489``, 84,931 cells,
14,860 flip-flops) and its fixed outline (2,460 sites by 738 rows, core
132.84 x 199.26 um), all at 3 threads. Each trial says what was tried and
why, gives its figures and whether it was kept. Coordinates count from the
die's west and south edges, in um.

Lane placement regions
----------------------

``global_place.tcl`` can hold each lane in a band of its own during global
placement (``LANE_GUIDES=1``). On release 1.0 the placer stopped with
GPL-0304, so the guides stayed off.

Cause on this build
~~~~~~~~~~~~~~~~~~~

The lanes carry 2,584, 2,570 and 2,572 um2 of cells (instance prefix
``gen_lane[N].``, floorplan database), 3,099 to 3,117 um2 with the placer's
padding of one site a side. The 1.0 geometry (51 um west section, 20 um north
band, 15 um east strip, equal heights, 8.1 um clearance east of every macro)
gives lane 0, beside RSM1, a band of 53.1 x 59.8 um, 3,170 um2, which its
padded cells fill to 98%. Trial 0 ran that geometry unchanged but for the lane
pattern (below). This build's placer stops before its first iteration:

::

   [INFO GPL-0015] Region area:                  3170.494 um^2
   [INFO GPL-0017] Fixed instances area:         1160.233 um^2
   [INFO GPL-0019] Utilization:                   164.665 %
   [ERROR GPL-0301] Utilization 164.665 % exceeds 100%.

The logs of trials 0 and 1 show two more facts of the placer that size the
bands.

- Each region is charged with the area of every placement blockage of the
  block: the two soft blockages of the pin channels, 1,160 um2, lie outside
  every band but stand as "fixed instances" in each of them.
- A region's area is its bounding box, and a macro that the box overlaps is
  not taken off it. A band of several boxes would let lane 0 spread over
  RSM1, so each band is one rectangle.

The placer also keeps every grouped cell inside its region whatever the
region's type (``SUGGESTED`` included), and so does the legalizer. The guides
are therefore removed after global placement, so that repair buffers and
legalization are free of them, as the plan asks (guide, not fence).

Band geometry
~~~~~~~~~~~~~

The bands are sized so that each has the same area and each lane's padded
cells fill at most 85% of its band less the blockage charge. The script
reports each band and stops on a band over that limit; with 1.0's widths and
clearance on the new netlist it stops with ``place: lane 0 fills 1.239 of its
band, above 0.85``. The west section is 43.6 um: the plan's composition
(section First floorplan) with the register files' real width, 15.12 um
strip, 8.36 um macro, 8.1 um pin channel and 12 um for ``ws_if``,
``key_norm``, ``trial_caller`` and ``bcast``. RSM1's pins face west, so east
of it the band keeps only the 1.08 um row cut.

=====  ===========================  ======  =====  =====  ======================  ===========================
trial  west / north / east (um)     pocket  band   fill   placer's utilization    result
=====  ===========================  ======  =====  =====  ======================  ===========================
0      51 / 20 / 15, equal heights  none    3,170  --     164.7% (lane 0)         GPL-0301
1      43.6 / 10 / 7, equal area    none    4,982  0.626  74.7 to 86.5%           not run past the region
                                                                                  report: lane 0's two boxes
                                                                                  make a 5,593 um2 bounding
                                                                                  box over RSM1
2      43.6 / 10 / 5, equal area    none    4,973  0.815  86.2 to 86.9%           converged
3      43.6 / 7 / 5, equal area     10 um   4,841  0.845  89.0 to 89.9%           converged
4      43.6 / 20 / 5, equal area    none    4,709  0.876  92.8 to 93.3%           converged
=====  ===========================  ======  =====  =====  ======================  ===========================

Band is lane 0's band in um2; the other two are within 1% of it. Fill is the
worst lane's, as the script reports it (trial 1 before the blockage charge
was counted). The pocket shortens the middle band's east end for ``argmin``.
The placer raises each region's density target to the region's own
utilization (0.87 to 0.94 for the lanes, 0.66 to 0.73 for the rest); unguided,
the whole core runs at 0.69.

Placement against the unguided flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make place measure-place`` after each trial; the unguided placement is the
flow's own run on the same netlist and outline (``LANE_GUIDES=0``, 12
threads). Worst and
total setup at SS after placement, the loop's eight stage slacks (statement
of work: within 100 ps), the worst clone load (limit 24), and wire length:
the global placer's final HPWL, and the legalized HPWL over signal nets from
the pin centres of ``3_place.odb``.

=========================  ===========  ===========  =============  ===========
figure                     unguided     trial 2      trial 3        trial 4
=========================  ===========  ===========  =============  ===========
worst setup, SS            +6.6 ps      -105.4 ps    -95.9 ps       -101.8 ps
total negative setup       0            -22,100 ps   -2,887 ps      -24,534 ps
worst path                 --           ``argmin``   ``grid_ctrl``  ``argmin``
stage slacks, ps           122 to 212   132 to 207   133 to 217     134 to 217
stage spread               89.7 ps      75.8 ps      84.5 ps        83.1 ps
worst clone load           19           19           19             19
HPWL, global placer        301,094 um   295,824 um   306,302 um     318,757 um
HPWL, legalized            365,754 um   361,702 um   373,206 um     383,280 um
placed cells               83,499       83,694       83,711         83,829
=========================  ===========  ===========  =============  ===========

The guides converge and the lanes form their bands, and inside the lanes they
help: the slowest loop stage gains 10 ps and the spread narrows by 5 to 14 ps.
Outside the lanes they fail. The other units keep their share of the area
(the bands take 62 to 66% of the free area for 64% of the padded cells), but
in strips: 5 um along the east edge, 7 to 20 um along the north and the west
section. The blockage charge is what keeps the bands from giving more: it
puts the lanes at 86 to 93% placer utilization already. In trial 2 ``argmin`` spread
along the 5 um east strip over 120 um of height (x 129 to 133, y 22 to 141),
and its best-SSE update (``win_well[0]_reg`` to ``best_set[3]_reg``, a
14-load buffer at 32.7 fF) missed setup by 105 ps; 280 of the 304 failing
endpoints are in ``argmin``. The pocket of trial 3 put ``argmin`` at the
middle lane's east end (x 120 to 132, y 33 to 93), and ``grid_ctrl`` then
spread over every strip left (x 37 to 130, y 67 to 195): ``pass_bank_reg``
to ``center_cf[41]_reg`` misses by 96 ps. Trial 4 gave the north band the
plan's 20 um for ``grid_ctrl``, without the pocket, and ``argmin`` went back
to the east strip (x 130 to 133, y 19 to 161, -101.8 ps). A pocket and a 20
um north band together leave each band 4,520 um2, a fill of 0.925 and about
98% placer utilization.

Kept: the band sizing, the one-rectangle bands, the removal of the guides
after global placement, the fill check and the lane pattern (``get_cells``
on this build matches no escaped bracket, so ``gen_lane\[0\]`` found no
cell; ``?`` stands for each bracket). ``LANE_GUIDES`` stays 0, and the
geometry of trial 3 stands in the script for the next trial. Not kept: guided
placement in the flow, since it trades the design's setup at placement
(+6.6 ps) for about -100 ps.

Where the units land
~~~~~~~~~~~~~~~~~~~~

The pictures are ``runs/place_units_1_1_unguided.png`` (the flow) and
``runs/place_units_1_1_guided.png`` (trial 3), drawn by ``make
unit-image`` from ``3_place.def``; the boxes below hold the middle 80% of a
unit's cells.

Wells enter at the west edge, and the flow runs west to east but for
``key_norm``. ``ws_if`` lies in the west strip at the ``ws_`` pins (x 2 to 10,
y 65 to 195), and ``trial_caller`` beside it along the macro column (x 4 to
34, y 59 to 184). ``key_norm`` does not stand beside the column: it spreads
along the north edge (x 8 to 121, y 124 to 198) and sends its NSM writes down
to the column. ``bcast`` forms the spine along the column and its pin channel
(x 10 to 52, y 52 to 156), with its clones at the lanes' west ends (x 35 to
75, y 83 to 114). The lanes are not bands: lane 0 takes the south beside the
RSMs (x 36 to 106, y 9 to 79), lane 1 a column east of the macros (x 43 to
106, y 40 to 161), and lane 2 the east and north (x 61 to 128, y 51 to 185).
``argmin`` sits at the lanes' east side (x 114 to 125, y 40 to 109),
``grid_ctrl`` north of it between lane 2 and ``key_norm`` (x 88 to 117, y 96
to 184), and ``res_fmt`` on the east edge at the ``rs_`` pins (x 121 to 133,
y 108 to 194). ``ctl_regs`` and ``cdc`` share the north-west corner under the
``ctl_`` pins (x 16 to 44, y 159 to 198). Ring stage 1 is centred in the west
(x 26) and stage 2 at x 96, 71% of the width. With the guides, lane 0 lies
south of the bands (x 67 to 122, y 8 to 63), lane 1 in the middle (x 53 to
111, y 77 to 129) and lane 2 north (x 54 to 121, y 142 to 188), and
``key_norm`` moves beside the column (x 8 to 43, y 80 to 172) as the first
floorplan drew it.

Clock skew at TT
----------------

The plan's target is 40 ps of ``core_clk`` skew at TT with at most 300 ps of
insertion; release 1.0 closed at 57.4 ps. The trials below build the tree on
the flow's own unguided placement of the freeze (``make cts``, 3 threads),
and judge each by the tree stage's figures: skew and mean insertion at TT
(``clock_tt.tcl``), the port registers' worst offset from the mean at SS or
FF and the hold cells (``cts_summary.txt`` and the stage's log), and the
worst clock-pin slew at TT.

The committed tree first. Grouped by the clock gate behind each register
(a diagnostic session on ``4_cts.odb`` with the typical libraries), the
skew's two ends are lane 0 and four ``res_fmt`` entry gates:

=====================================  ==========  ============  ===========
registers at TT, ps                    count       min to max    mean
=====================================  ==========  ============  ===========
ungated                                3,188       277.3-309.2   292.5
lane 0                                 2,899       269.9-291.4   280.3
lane 1                                 2,899       294.2-316.1   304.7
lane 2                                 2,899       288.7-306.7   297.1
four ``res_fmt`` entry gates (late)    4 x 33      320.6-331.6   322.2-330.4
``u_nsm0`` output register             64          314.4-317.7   316.0
ring stage 2                           256         272.5-293.4   283.6
=====================================  ==========  ============  ===========

The four late entry gates are bank 0 wells 5 and 7 and bank 1 wells 4 and 5.

The balancer moves a tap only between tree nets, whose arrivals lie 40 to 55
ps apart at SS, and trims only port taps in its last step. The late entry
gates (taps ``u_res_fmt.g_bank[1].g_well[4].u_entry_gate`` and
``gate_tap_8_21``) and NSM0's output register ended 36.5 to 39.8 ps late at SS,
half a level, where no net reaches.

Trial B1 trims every tap still off by more than 30 ps after the rounds like a
port tap (``gate_balance.tcl``, ``far_ps``): a mid buffer from the parent net,
then sizes, each step measured and undone if the tap gets no nearer. NSM0's
tap went from 38.3 to 22.2 ps, the lone entry gate from 35.9 to 27.8 ps (the
next step up a level gave -43.0 ps and was undone) and ``gate_tap_8_21``
from 39.6 to -5.6 ps. The latest registers are now lane 1's.

Trial B2 adds, on top of B1, a buffer in series for an early port tap before
its sizes step down. Lane 0 sat at -25.9 ps at SS, and a weaker tap buffer
made it earlier (-27.2 ps); the series buffer brought it to -3.1 ps, and
``u_key_norm.u_gate`` from -14.0 to +2.2 ps. The earliest registers are then
ring stage 2's (270.0 ps).

=========================================  ==============  ==============  ==================
tree stage                                 committed       B1              B2 (B1 and series)
=========================================  ==============  ==============  ==================
``core_clk`` skew at TT                    61.7 ps         46.4 ps         43.4 ps
latency min to max at TT                   269.9-331.6     270.1-316.4     270.0-313.5
mean insertion at TT                       294.2 ps        292.5 ps        296.1 ps
worst tap error at SS (balancer)           39.8 ps         32.9 ps         33.1 ps
port registers, worst at SS or FF          26.0 ps         26.1 ps         30.8 ps
port registers at TT about the mean        -21.7 / +17.7   -21.2 / +19.2   -26.1 / +16.3
worst clock-pin slew at TT                 65.9 ps         65.9 ps         65.9 ps
hold cells                                 2,595           2,767           2,532
repair cells                               3,501           3,657           3,424
setup at SS after the stage                -8.8 ps         -8.8 ps         -12.1 ps
=========================================  ==============  ==============  ==================

Kept: B1. It takes 15.3 ps off the skew with the port registers' worst offset
unchanged (26.0 to 26.1 ps, sign-off's limit is 46.9) and insertion 1.7 ps
lower, for 172 hold cells more. Not kept: B2. It gains 3.0 ps more but
widens the port registers' worst offset by 4.7 ps and the setup miss at the
stage by 3.3 ps; release 1.0 left out its trial 9 for the same reason.
Neither meets 40 ps. What is left: lane 1 stands 12.7 ps late at TT on its
earliest feed (a mid buffer on a root buffer's net, no change left), ring
stage 2 and lane 0 early, and each lane's own subtree spreads 18 to 22 ps.

The worst clock-pin slew, 65.9 ps at ``u_rsm0.u_clk_gate.u_icg/CLK``, is over
the specification's 60 ps at TT in all three trees, the committed one
included; no trial touched it.
