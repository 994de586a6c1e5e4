phe_engine implementation plan
==============================

``phe_engine`` is one flat ASAP7 block. Wells enter at the west edge and
results leave at the east edge. The five SRAM macros form an L, a column near
the west edge and two macros on the south edge, and the three lanes take most
of the core east of the column. The function, formats, registers and clock
gates are in the block specification. Figures here come from run 13 (release
1.1) unless another run is named, and the README sets the targets against the
measured figures.

Size
----

The first synthesis counted 101,654 cells at ``LANES`` = 4. Three lanes, the
lowest count that the statement of work accepts and the nearest to the
planned 50,000 placed cells, are the planned size. Release 1.1 recovers area
and power with the function unchanged bit for bit: the lane loop carries one
accumulated row a stage in place of four carry-save rows, the rate tables
hold raw rates, the square and SSE path is registered where it is narrowest,
one delay line of the measured signal serves all lanes, and each other unit
loses the width, copies and pipelining that no path needs. Nothing is padded
or cut to meet the estimate.

The table counts cells and flip-flops by unit on the flat synthesized
netlists (``scripts/unit_counts.py``; a wrapper's count includes its macro):
release 1.0 from run 12 (``169ab7c``), release 1.1 from the netlist of its
RTL freeze (``cf03489``).

===================  ===========  ===========  ==============  ==============  =======================
unit                 1.0 cells    1.1 cells    1.0 flip-flops  1.1 flip-flops  plan *est.*
===================  ===========  ===========  ==============  ==============  =======================
``lane`` 0           18,636       18,289       3,983           2,957           11,000
``lane`` 1 and 2     18,336 (1)   18,171 (1)   3,847           2,932           11,000
``grid_ctrl``        5,967        5,957        753             724             2,000
``key_norm``         5,347        5,210        1,165           1,135           3,000
``trial_caller``     4,561        4,469        468             422             2,000
``bcast``            3,901        3,331        962             813             1,500
``cdc``              2,471        1,762        663             444             2,000 with ``ctl_regs``
``res_fmt``          2,377        2,252        758             710             1,500
``argmin``           2,353        2,078        509             382             1,000
``ctl_regs``         1,721        1,721        269             269             
``ws_if``            1,338        1,338        297             297             600
``ring``             1,030        1,030        514             514             1,100
memory wrappers      5 x 129      5 x 134      5 x 64          5 x 65          
top-level glue       421          419          0               0               
total                87,402       84,936       18,359          14,860          
===================  ===========  ===========  ==============  ==============  =======================

(1) lane 1 of 1.0 and 1.1; lane 2 counts 18,278 and 18,217 cells. Lane 0
carries the marker to ``mark_back``, and in 1.0 the flow and well sideband
that ``grid_ctrl`` read.

The lanes give 2,856 of the 3,499 flip-flops. A bin of the loop carries 363
flip-flops against 425: the population ``p`` and a 17-bit accumulator through
stages 0 to 6, the rate bits still to be used, the select, advance and length,
and stage 7's two parts (the specification's section Pipeline). Outside the
bins, the rate tables hold 224 bits against 336, the square 48 against 162,
the SSE output is the ring's input register, and the measured signal comes
from ``bcast``'s one delay line (``err_meas``) in place of 176 bits in each
lane. A lane has more cells than a bin of 1.0's carry-save cut would suggest:
each stage's carry-propagate add is logic where 1.0 had registers.

The other units, by their register reports:

================  ==========================================  ======  =====  =======================================================================
unit              register                                    before  after  reason kept or removed
================  ==========================================  ======  =====  =======================================================================
``cdc``           ``commit_hold``                             219     0      removed: ``ctl_regs`` takes no request from the commit write until its
                                                                             acknowledge, so the shadow set is the held data of the crossing
``cdc``           ``committed``, status snapshot, syncs       443     443    kept: the newest commit is held until a group starts; the status
                                                                             sources change every cycle; the cfg-side read copy
``key_norm``      bank sets                                   438     408    key calls and IE estimate are read only for the bank being normalized:
                                                                             one copy; key length, bounds and flow order stay per bank, since one
                                                                             bank's fit overlaps the other's normalization
``key_norm``      ``beat_q``, scale pipeline                  509     509    kept: flows 0 to 15 feed the sums and again the scaling; each of the 8
                                                                             scale stages holds 340 to 690 ps of logic, no two fit a cycle
``res_fmt``       status entries                              64      16     key_norm sets GAIN_CLAMP alone; bits 3 to 1 are always 0
``res_fmt``       offset and gain, skid, ``rs_tdata``         694     694    kept: per bank and slot until the result; the two-entry output skid; the
                                                                             ``rs_tready`` to ``rs_tdata`` path (1.0 run 10's setup miss)
``bcast``         measurement and call buffers                384     192    one buffer each: each NSM half lands in the cycle that issues its last
                                                                             well, the TCM word at phase 7 of an even round
``bcast``         per-lane copies of the slot fields          165     55     measured signal, selects, lengths, advance, first and last drive one
                                                                             load a lane: one shared copy; valid and well (16 and 11 loads a lane)
                                                                             keep a copy each
``bcast``         ``slot_flow``, ``src_flow``                 24      0      unused once the RSM address is counted
``bcast``         ``err_meas`` delay line                     0       176    new: the lanes' error stage takes the measured signal 11 cycles after
                                                                             the slot, from one line in place of three
``argmin``        compare tree input level                    99      0      it only repeated the lanes' SSE registers (796 ps of slack)
``argmin``        SSE bits 31 and 30                          28      0      64 squares stay below 2^30
``argmin``        stage well                                  9       3      eight recorded SSEs a pass, in well order: counted
``argmin``        tree levels 1 and 2, per-well best          362     362    kept: level slacks 164 and 170 ps, best stage 36 to 70 ps (1.0 placed)
``grid_ctrl``     arrival queue entry 1                       10      0      unreachable; assertion ``a_queue`` stands for it
``grid_ctrl``     step dividers                               28      0      the step registers hold the divider; no sweep runs meanwhile
``grid_ctrl``     ``sig_slot``                                0       9      new: counts lane 0's 512 signals a pass in slot order for the RSM
                                                                             address, so the lanes' flow and well sideband goes (111 in lane 0)
``grid_ctrl``     centres, grid points, rates, results        --      kept   kept: per-well state; sweep stages 50 to 375 ps of slack; ``lat_count``
                                                                             stays 8 bits so that a wrong loop depth shows
``trial_caller``  stage flow, bank and well                   38      12     one well's 64 samples share bank and slot: held from ``norm_valid``,
                                                                             flow counted; assertion ``a_held``
``trial_caller``  request and tag indices                     27      9      reads return in order
``trial_caller``  winner lane                                 24      16     a lane index needs clog2(``LANES``) bits
``trial_caller``  products, recall words                      --      kept   the 16 x 20 product over two stages is the unit's critical path
``ws_if``         skid buffer                                 297     297    kept: a registered ``ws_tready`` needs two entries
``ring``          both stages                                 514     514    kept: two stages of 256 bits by the statement of work
================  ==========================================  ======  =====  =======================================================================

Two later register cuts (``bcast``'s history valid bits as a count, 16
flip-flops, and a ``trial_caller`` clear condition) came after the freeze and
are not in 1.1.

The four-lane derivative ``phe_engine_l4`` (release 1.3) is the same RTL at
``LANES`` = 4, synthesized at 833 ps with release 1.2's settings (``make
synth LANES=4``, commit ``4be1c44``). Release 1.2's column is the three-lane
netlist of the same commit, byte for byte run 18's.

================  ===========  ========  =======  ==============  ========  ======
unit              1.2 cells    1.3 four  growth   1.2 flip-flops  1.3 four  growth
                  three lanes  lanes              three lanes     lanes
================  ===========  ========  =======  ==============  ========  ======
``lane`` 0 to 2   54,511       54,541    +30      8,821           8,821     0
``lane`` 3        --           18,189    +18,189  --              2,932     +2,932
``grid_ctrl``     5,953        6,491     +538     724             805       +81
``key_norm``      5,213        5,198     -15      1,135           1,135     0
``trial_caller``  4,955        4,955     0        422             422       0
``bcast``         3,331        3,337     +6       813             817       +4
``argmin``        2,121        2,282     +161     382             383       +1
``res_fmt``       2,252        2,252     0        710             710       0
``cdc``           1,762        1,762     0        444             444       0
``ctl_regs``      1,721        1,705     -16      269             269       0
``ws_if``         1,338        1,338     0        297             297       0
``ring``          1,030        1,030     0        514             514       0
memory wrappers   672          672       0        325             325       0
reset, top glue   439          439       0        4               4         0
total             85,298       104,191   +18,893  14,860          17,878    +3,018
================  ===========  ========  =======  ==============  ========  ======

The flow's count (``synth_counts.txt``) is 104,186 cells, the table's total
less the five macros: within the plan's 103,500 *est.* by 0.7%, and within
sign-off's ceiling of 150,000 (1.5 times the locked 100,000). The 17,878
flip-flops are 17,872 scan flip-flops and six synchronizer first stages,
against the derivative's target of 18,500. A lane costs 18,189 cells, as at
three lanes. ``grid_ctrl`` grows by the fourth lane's share of its per-lane
registers (rate outputs, sweep stage, signal narrowing), ``argmin`` by the
fourth SSE, which makes the tree's second first-level compare a real one;
``bcast`` adds one lane's valid and well copies.

Outline
-------

Release 1.2 fixes the outline at its RTL freeze, which keeps the 1.1 RTL
and resynthesizes it for 833 ps: 2,465 sites by 740 rows, a core of 133.110
um by 199.800 um and a die of 135.810 um by 202.500 um (27,501.5 um2, 0.5%
above 1.1's, 8.0% below the 29,900 um2 goal). It is the outline that 1.0's
rule gives on that netlist (12,150.6 um2 of scan-swapped cells, 2,200.4 um2
of macros, 0.540), and the floorplan from the fixed sites and rows equals
the area-sized one byte for byte. The macro L, the pin sides and the ring
pin heights are placed by the same rules as in 1.1.

The four-lane derivative fixes its outline at its own RTL freeze, release
1.2's RTL at ``LANES`` = 4 (``4be1c44``, the lane count given by the
``PHE_LANES`` define): 2,685 sites by 806 rows, a core of 144.990 um by
217.620 um and a die of 147.690 um by 220.320 um (32,539.1 um2, 18.3% above
1.2's). It is 1.0's rule on the freeze netlist, 14,814.9 um2 of
scan-swapped cells and 2,200.4 um2 of macros over 31,552.7 um2 of core
(0.539), against the plan's estimate of about 146 x 219 um and 32,750 to
33,100 um2. The floorplan from the fixed sites and rows (``flow/l4.mk``)
equals the area-sized one byte for byte, and the project's floorplan check
reads 54.4% (``make measure-floorplan LANES=4``). The macro L and the pin
rules are those of 1.2: the column keeps its place, 73.6 um of core lie
above NSM0 (55.8 um at three lanes), and the 257 ring pins of each edge
stand 0.847 um apart (0.777 um at three lanes), with each ``ws_`` and
``rs_`` pin halfway between two.

Release 1.1 fixes the outline at its RTL freeze (``cf03489``): 2,460 sites by
738 rows, a core of 132.840 um (W-E) by 199.260 um (N-S) and a die of 135.540
um by 201.960 um (27,373.7 um2, 8.4% below 1.0's 29,894.9 um2). Until the
freeze the flow sized the outline from area on each netlist, so that the
floorplan's 54% held on every landing; at the freeze it was fixed by 1.0's
rule: the netlist of the freeze with the scan flip-flops already swapped in,
(cell area + macro area) / core area = 0.54, at a height-to-width ratio of 1.5
(long edges west and east), with 12,093.2 um2 of cells and 2,200.4 um2 of
macros. Later netlists keep the outline (``CORE_SITES``, ``CORE_ROWS``) and
report their utilization: the outline is part of the hand-off and may not
grow. The die adds a 1.35 um margin, five rows, for pin escape. Release 1.0's
outline was 2,572 sites by 772 rows (core 138.888 x 208.440 um, die 141.588 x
211.140 um).

Macros
------

The pins of all five macros lie on one long edge on M4 (the LEF's west
edge). The macros are placed by script, found by their master names:

=======  =====================  ========  =====================================================
macro    instance               orient    place
=======  =====================  ========  =====================================================
RSM0     ``u_rsm0.u_macro``     MY        flush south, 15.12 um in from the west edge, pins east
RSM1     ``u_rsm1.u_macro``     R0        flush south, east of RSM0 across an 8.1 um pin channel, pins west
TCM      ``u_tcm.u_macro``      MY        column above the RSMs, 15.12 um in, pins east
NSM1     ``u_nsm1.u_macro``     MY        column, above TCM
NSM0     ``u_nsm0.u_macro``     MY        column, above NSM1
=======  =====================  ========  =====================================================

The 15.12 um strip west of the column holds the ``ws_`` skid buffer, the input
buffers and ring stage 1; at over 14 um its rows keep their taps. Rows are cut
1.08 um around each macro, and soft placement blockages keep the global
placer out of the two pin channels while repair buffers may still land there.

Pins
----

The block specification (section Ports) gives each port's edge. The west and
east pins are on M4, the north pins on M5, each 0.5 um deep from the die edge.
Ring bit i sits at the same height on both edges, and the 257 ring pins of
each edge spread over its whole height, so the ring runs straight across.
The ``ws_`` and ``rs_`` pins fill the gaps between ring pins. On the north
edge the control port takes 4% to 42% of the core width from the west, the
clocks and ``rst_n`` 46% to 54%, and the scan ports 58% to 96%.

Placement by unit
-----------------

.. image:: ../runs/place_units_1_1_unguided.png
   :alt: placement of the 1.1 RTL freeze, each unit in its own colour over the macros

The picture is the flow's placement of the 1.1 RTL freeze on its outline
(run 13's ``3_place.def``), drawn by ``make unit-image``; the script also
prints, for each unit, the box that holds the middle 80% of its cells. Below,
x counts from the west edge and y from the south edge, in um.
The release 1.1 trials record (section Lane placement regions) holds the
guided placements and their figures. The pictures of release 1.0 are
``runs/run7_place_units.png`` and ``runs/run6_place_units.png``.

Wells enter at the west edge, and the flow runs west to east but for
``key_norm``. ``ws_if`` lies in the west strip at the ``ws_`` pins (x 2 to 10,
y 65 to 195), and ``trial_caller`` beside it along the macro column (x 4 to
34, y 59 to 184), next to the TCM and RSMs that it reads and writes.
``key_norm`` does not stand beside the column, as the first floorplan drew
it: it spreads along the north edge (x 8 to 121, y 124 to 198) and sends its
NSM writes down to the column. ``bcast`` forms the spine along the column and
its pin channel (x 10 to 52, y 52 to 156), with its clones at the lanes' west
ends (x 35 to 75, y 83 to 114). The lanes are not the planned horizontal
bands: lane 0 takes the south beside the RSMs (x 36 to 106, y 9 to 79), lane
1 a column east of the macros (x 43 to 106, y 40 to 161), and lane 2 the east
and north (x 61 to 128, y 51 to 185). ``argmin`` sits at the lanes' east side
(x 114 to 125, y 40 to 109), ``grid_ctrl`` north of it between lane 2 and
``key_norm`` (x 88 to 117, y 96 to 184), and ``res_fmt`` on the east edge at
the ``rs_`` pins (x 121 to 133, y 108 to 194). ``ctl_regs`` and ``cdc`` share
the north-west corner under the ``ctl_`` pins (x 16 to 44, y 159 to 198).
Ring stage 1 is centred in the west (x 26) and stage 2 at x 96, 71% of the
width.

Lane guides: on release 1.0 the global placer stopped with a region per lane
(GPL-0304). On the 1.1 netlist the cause is the bands' size: the placer
charges every region with the block's 1,160 um2 of pin-channel blockage and
takes a region's bounding box as its area, so 1.0's band for lane 0 read
164.7% utilization (GPL-0301). Bands of equal area, one rectangle each
(west section 43.6 um, north band 7 um, east strip 5 um, a 10 um pocket for
``argmin``), converge, with a fill check that stops the stage on a band over
85%, and are removed after global placement (guide, not fence). Inside the
lanes they help (stage spread 76 to 85 ps against 90), but the other units
are left thin strips and placement then misses setup at SS by about 100 ps
(``argmin`` or ``grid_ctrl``), against +6.6 ps without guides. ``LANE_GUIDES``
stays 0, and the placer groups each lane by its connectivity.

At four lanes
~~~~~~~~~~~~~

.. image:: ../runs/run21_place_units.png
   :alt: placement of the four-lane derivative, each unit in its own colour over the macros

The picture is run 21's placement of the derivative, with the seven
reweights of the global placer (release 1.3 trials record, section
Placement at four lanes) and no guide. The 80% boxes, x from the west and y
from the south edge of the die, in um:

=====================  ==========  ===========  ==================================================
unit                   x           y            place
=====================  ==========  ===========  ==================================================
lane 0                 65 to 125   14 to 126    south and middle, east of RSM1
lane 1                 7 to 88     25 to 147    east of the column, and the west strip's south half
lane 2                 57 to 139   39 to 198    north, under ``grid_ctrl`` and ``key_norm``
lane 3                 88 to 132   35 to 138    east middle, beside ``argmin``
``bcast``              34 to 59    60 to 160    the spine along the column's pin channel
``bcast`` clones       43 to 68    107 to 154   the lanes' west ends
``argmin``             129 to 142  36 to 121    east edge
``grid_ctrl``          74 to 117   113 to 205   north middle
``key_norm``           10 to 117   160 to 217   north edge
``trial_caller``       7 to 38     56 to 212    west, along the column and north of it
``ws_if``              2 to 21     109 to 203   west strip at the ``ws_`` pins
``res_fmt``            123 to 145  122 to 215   east edge at the ``rs_`` pins
``ctl_regs``, ``cdc``  23 to 42    162 to 212   north-west under the ``ctl_`` pins
ring stage 1           2 to 64     23 to 197    centre x 14.8, the west strip
ring stage 2           62 to 124   23 to 198    centre x 93.1, 63% of the width
=====================  ==========  ===========  ==================================================

The lanes lie east of the column but for lane 1, which also fills the west
strip's south half beside TCM and the RSMs, where the three-lane product
keeps ``trial_caller`` and the strip's buffers. No cell of either ring
stage stands in a macro pin channel (``make ring-channels``).

A trial kept the strip for ring stage 1, ``ws_if`` and ``trial_caller``, one
region over its 260 sites and full height with those units as members (p1,
release 1.3 trials record, section Lane 1 and the west strip). Lane 1 then
formed one block south of the middle, but ``trial_caller`` was drawn along
the strip's 217 um, and its own paths placed at -13.6 ps at SS (TNS -85.7
ps) against -3.3 ps, with 1.2% more wire and no overflow either way; ring
stage 2 moved to 0.79 of the width (median), against 0.60 in run 21. The
derivative keeps the unguided placement. A region of all four lanes east of
the column stopped the placer (GPL-0301), since the placer keeps every other
cell out of a region.

From release 1.3 the placement stage legalizes without
``optimize_mirroring``, for both products: the cells it flipped followed the
session's memory layout, so that the same global placement mirrored 27,014
cells in one folder and 27,015 in another (runs 22 to 25's record). The
flips saved 1.7% of wire length at placement.

Power
-----

The grid runs from the followpin rails on M1 and M2 up to the M9 straps,
which are the block's supply pins. Each layer carries VDD and VSS as a pair,
so a pitch below is the distance between two VDD straps.

======  ================  ==========  ==========  ==============================================
layer   use               pitch (um)  width (um)  over the macros
======  ================  ==========  ==========  ==============================================
M1, M2  followpin rails   0.54        0.018       none
M5      straps            5.4         0.12        1.35 um pitch across the macros' M4 pins
M6      straps            5.4         0.288       as in the core
M7      straps            10.8        0.544       4.32 um pitch: two pairs a register file, four an RSM
M8      straps            10.8        1.6         as in the core
M9      straps, pins      21.6        1.6         as in the core
======  ================  ==========  ==========  ==============================================

Via arrays between M6 and M7 use a 0.078 um cut pitch and between M8 and M9
0.114 um, to keep the kit's via spacing rules; the macro grids use the same
M6 to M7 pitch. The macro grid reaches 0.54 um past each macro, half the
placement halo. At the full halo the core's M5 straps ended 13 nm short of
the VSS rail of the first row above the RSMs (y = 44.55 um), pdngen dropped
every via to that rail, and that row hung on its M1 and M2 rails for 35 um.

IR drop budget
~~~~~~~~~~~~~~

The statement of work allows 3% static drop per rail at the workload's power
with 1.5 mW a macro. In the accelerator the chip's grid and the block's add,
so we split the 3% between them:

=======================  =====  ========  ============================
share                    rail   limit     at 0.7 V
=======================  =====  ========  ============================
block, pins to cells     each   2.0%      14.0 mV
chip, bumps to M9 pins   each   1.0%      7.0 mV
=======================  =====  ========  ============================

The block's share is measured by sign-off's ir check, which holds every M9
strap at the supply along its whole length, at 80.0 mW (run 6's sustained
workload at 1,066 MHz, the five macros' 1.5 mW each included):

=====  =================  =================================
rail   run 6 grid         this grid (grid trial on run 6)
=====  =================  =================================
VDD    2.87% (20.1 mV)    1.04% (7.25 mV)
VSS    2.74% (19.1 mV)    1.04% (7.28 mV)
=====  =================  =================================

The grid trial is run 6's final database with its grid removed and built
again by ``flow/scripts/pdn.tcl``, then judged by ``signoff run --only
ir,power``; its cells and signal wires are run 6's. The rebuilt floorplan
places the same 85,837 cells at the same spots (one flop differs in
orientation): placement reads the rails, which did not change, and not the
straps. Both rails' worst point is the TCM's supply pins, and the worst cell
drops 4.5 mV (VDD) and 5.2 mV (VSS) beside the macro column. Sign-off's own
bar stays at the statement of work's 3%.

Run 6's drop came from the macros and the M6 straps. On both rails the worst
points were the supply pins of the TCM (20.1 mV), NSM1 (16.2 mV) and NSM0
(14.9 mV). A macro's 4 to 7 mW entered M6 over the macro and ran up to 4.6 um
along it to the nearest M7 strap, about 1.2 mA in each M6 strap. The worst
cells (11.5 mV) sat in the west strip beside the column, where M7 straps
stood 21.6 um apart. The VSS rail above the RSMs had no vias (11.5 mV). To
see what each level costs, we made one group of layers nearly ideal
(resistance times 0.001) in OpenROAD's analyze_power_grid with the same
power and sources, on VDD. The table gives the drop that remains at the TCM's
pins and at the worst cell, for run 6's grid and for the grid trial:

=========================  ==========  ==========  ==========  ==========
ideal layers               run 6 TCM   run 6 cell  trial TCM   trial cell
=========================  ==========  ==========  ==========  ==========
none                       20.1 mV     11.5 mV     7.3 mV      4.5 mV
M1, M2 rails and V1        18.9 mV     8.7 mV      7.2 mV      2.7 mV
V2 to V4, M3, M4 (stack)   15.1 mV     10.9 mV     4.0 mV      4.0 mV
M5 and V5                  14.7 mV     6.8 mV      5.9 mV      3.8 mV
M6 and V6                  7.7 mV      5.4 mV      3.9 mV      3.8 mV
M7 to M9, V7, V8           15.4 mV     6.3 mV      4.3 mV      3.3 mV
=========================  ==========  ==========  ==========  ==========

In run 6 the rails between the M5 straps and the via stacks down to them
cost little; M6 cost most, then M5 and the upper straps. Halving the M7 and
M8 pitch shortens every M6 run to 5.4 um at most, and the M7 straps over the
macros take a macro's current straight up. What is left at the TCM is spread
over its M4 pins with the V4 cuts onto them, M6 and the upper straps, about
3 mV each. At the worst cell the rails take the largest part (1.8 mV).

The cost falls on M7, which signals hardly use, and on M8, which carries only
supply. The global router counts these resources after its layer adjustments
(this grid's global route against run 6's):

=====  ======================  ======================  ================
layer  run 6                   this grid               usage, this grid
=====  ======================  ======================  ================
M2     429,447                 429,413                 43.7%
M3     879,740                 879,502                 46.1%
M4     739,375                 739,308                 17.3%
M5     735,311                 729,267                 8.9%
M6     629,428                 629,428                 5.6%
M7     677,778                 629,825                 0.25%
=====  ======================  ======================  ================

M7 loses 7% of its tracks and M5 under 1% (over the macros); M2 to M4 and M6
keep theirs. Rows and the placement halo are unchanged, so utilization stays at
0.544. This grid's global route (floorplan to global route, with the
same 85,837 placed cells and 6,243 hold-repair cells after the tree as run 6)
ends with no overflow on any layer, 1,209 repair cells (run 6: 1,265) and
setup at -13.0 ps at SS before detailed routing (run 6: -13.0 ps). Its
detailed route ends with no violation in the router's checker, which reads
the supply wires too (850,988 vias, run 6: 851,481). The ECO, the GDS and
sign-off's drc have not run on this grid yet, so its M7 straps beside the
macro grids and its new V6 and V7 arrays over the macros are still to be
judged by the deck.

Clocks
------

``core_clk`` has one tree with its root at the north edge centre, and the
clock gates hang on that register tree. Built with insertion delay on, the
tree builder gave the 27 gates a tree of their own and delayed the register
tree by five buffers (175 ps at SS) to match it, so a gated and an ungated
register shared no clock path. Each macro clock pin sits behind a clock gate
of its own in its wrapper (release 1.1), opened by that port's access, so the
pin pulses only in a cycle that reads or writes it. The macro gates' clock
pins are taken off the net while the tree is built; after it, each gate joins
the leaf net of the ungated register nearest its macro pin, and drives its pin
through a ``BUFx12`` of its own (an ``ICGx1`` alone gives about 200 ps of slew
into the pin's 25 fF). Run 13 fed the gates from the net above that leaf, and
four gates by the south macros on one trunk net gave ``u_rsm0``'s gate 65.9 ps
of clock-pin slew at TT after the tree; on the leaf nets the worst clock-pin
slew after the tree is 48.4 ps (a tree-stage trial in run 13's record, section
Clock tree trials for the next run). The macro pins then arrive a leaf
buffer after the registers, which the macro inputs' hold gains and the macro
outputs' setup (over 500 ps at SS in run 13) can afford. The leaf buffers of
the wrappers' output-register gates move onto their registers, which can lie
on both sides of the macro. In a tree-stage trial during release 1.1, the
tree builder left one leaf buffer of ``u_rsm1``'s gate away from its
registers east of the macro, which gave them 59.9 ps of clock-pin slew at
TT, and 27.4 ps once the buffer moved onto them. Hung on a register leaf
net, a macro's pins raised that leaf's clock-pin slew to 81.2 ps at TT in run 6
(limit 60 ps). The block specification (section Clocks, resets and modes)
lists the clock gates; synthesis maps each to one ``ICGx1``. ``cfg_clk`` has
its own small tree for ``ctl_regs`` and its side of the crossings. Engineering
targets at TT: skew 40 ps, insertion delay 300 ps, measured by
``scripts/measure.tcl``.

A gate's registers arrive later than the ungated ones by the gate and its own
subtree (a lane's 4,500 registers sit 235 ps behind their gate at SS). After
the tree, ``flow/scripts/gate_balance.tcl`` feeds each gate through a tap
buffer of its own from the register-tree net whose arrival clocks the gate's
registers at the ungated registers' mean. It measures every tap in rounds (ten
at most) and moves a tap that is off by more than 30 ps to another net, or
trims its buffer one or two sizes for a smaller error. An early tap that no
later net and no weaker size can hold back gets a buffer in series, two at
most: ring stage 2's gate sat on the root net 15 ps early at SS in run 7's
first tree, with its port registers up to 47.6 ps before the mean. Small gates close
together share a tap buffer, and no net feeds more than two taps: run 6 put
``res_fmt``'s 16 entry gates on one trunk net, which made them and every
register behind that trunk about 20 ps late (``ring_out_valid_reg`` 50.3 ps
after the mean at SS, against sign-off's 46.9 ps).

Tree nets of adjacent levels lie 40 to 55 ps apart at SS, and a tap buffer's
size moves its registers by a few ps, so the rounds can leave a gate where no
net and no size reaches: run 9's tree left ring stage 1's gate 29.7 ps late at
``BUFx12`` on ``clknet_1_0_0`` (221 ps), with ``clknet_0`` at 166 ps, and its
port registers 60.8 ps after the mean at sign-off. After the rounds, each tap
whose registers include port registers is therefore trimmed alone, one change
a step, until it lies within 10 ps: a late tap gets a mid buffer of its own,
fed by the parent of its net at the parent's pin nearest the tap, so that the
parent gains a pin and no wire; the mid buffer then changes size or, more than
20 ps late, moves up a level; an early tap steps its mid buffer and then its
tap buffer down. From release 1.2 a mid buffer
raised a level takes a series buffer (``BUFx4``) at the tap with it, and an
early tap behind a mid buffer takes one before any size step, since a level
is worth 40 to 55 ps at SS and a size step about 3 ps. On run 16's placement
this took the skew at TT from 48.4 to 41.9 ps (release 1.2 trials, section
Clock tree trials). A step is kept only if it brings the tap nearer, and undone
otherwise. Taps without port registers keep what the rounds gave them: trials
on run 9's placement that let every late tap take a mid buffer or an earlier
net during the rounds swung the lanes' taps by 20 to 30 ps.

After the gates, every port register (the registers on ``ws_``, ``rs_``,
``ring_`` and ``ctl_`` paths, 1,365 of them) that lies more than 25 ps from
its clock's mean at SS or FF moves to the leaf net of its own clock source,
within 30 um, whose registers lie nearest the mean, if that gains 5 ps; a leaf
takes two such moves at most. Sign-off holds each port register within 5% of
the period (46.9 ps) of the mean at every corner.

The tree builder can also leave a register on a trunk net, one that drives
tree cells. In run 8, ``u_key_norm.bank_cfg[40]_reg`` and
``bank_cfg[273]_reg`` sat on branch nets with 14 and 16 ``BUFx12`` inputs
over 60 um and saw 71.7 ps of clock-pin slew at TT. A leaf net drives at
most one tree cell (a gate's tap or a macro's buffer), and 14,152 registers
sat on such nets in run 8. Every register on a net with four or more
tree-cell loads therefore moves to the nearest leaf net of its own clock
source, whatever its offset from the mean.

Both products balance the taps at TT, where the plan reads skew and
insertion. Balanced at SS, run 21's gated subtrees, with their ICG and
deeper buffering, landed later against the ungated tree at TT than at SS
(``res_fmt``'s entry taps +6.8 to +15.5 ps at SS, +21 to +27 ps at TT), and
the taps between 10 and 30 ps off kept what the rounds gave them: skew 50.8
ps and insertion 304.4 ps at TT. The balance therefore trims every tap more
than 10 ps off after the rounds, not only port taps, in two passes, since a
mid buffer loads its parent net and moves the taps already on it; an early
tap takes a series buffer before any size step, as a weaker tap buffer moved
``key_norm``'s configuration taps earlier; and a new mid buffer that lands
early takes a series buffer before it is judged. On run 21's placement that
gave 39.0 ps and 299.1 ps at TT (release 1.3 trials record, section Clock
tree at four lanes, trials t1 to t3). The three-lane product kept release
1.2's SS balance until release 1.5, whose run 29 left two gate groups outside
its ungated spread of 259.5 to 281.1 ps at TT: ``u_nsm1``'s read-data gate at
256.8 ps and ``res_fmt``'s output gate at 309.2 ps, 57.2 ps of skew. The tree
stage loads TT beside SS and FF.

Every tree buffer is a ``BUFx12``, and the builder's trunk nets carry unequal
loads: run 29's derivative tree read its ungated level-5 subtrees from 274.5
to 311.9 ps at TT, and 47.1 ps of skew. After the gates,
``flow/scripts/trunk_trim.tcl`` therefore sizes tree buffers, 40 steps at
most. Each step takes the buffer highest up whose registers hold an arrival
within 2 ps of the latest and none within 3 ps of the earliest, or the
reverse, and tries the next size up and down (``BUFx4`` to ``BUFx24``): on a
lightly loaded net the weaker buffer is the faster one. It keeps the first
size that narrows the spread by 0.2 ps, or leaves it and takes at least one
in twenty registers out of the 2 ps bands at its ends, since several subtrees
can share the latest arrival; a size that lifts the mean past 295 ps is not
kept, which leaves 5 ps of the insertion target to legalization and repair.
The trim runs after the trunk-net and port-register moves: before them, the
derivative's tree in run 30 read 92.9 ps of spread at TT, set by one port
register 86.7 ps off the mean at SS or FF, and 40.2 ps once the moves had
taken it to another leaf. In run 30 the
trim took the three-lane spread from 42.2 to 35.5 ps (18 buffers resized)
and the derivative's from 40.2 to 34.9 ps (11), and the tree stage ended at
39.3 and 34.6 ps of skew, 265.5 and 292.7 ps of insertion at TT. Each
step estimates the placement parasitics again, and the tree stage took 2,435
and 2,962 s against run 29's 744 and 1,893 s (the three-lane product's TT
balance is new there too).

The flow's timer removes clock reconvergence pessimism (``sta::set_crpr_enabled
1``, mode ``same_pin``), as sign-off's does. On a scan link within one leaf
(``gen_lane[0].u_lane.cf_table[0][0]_reg`` to ``cf_table[3][0]_reg``, SS) the
credit is 56.6 ps: hold slack +48.0 ps with it and -8.6 ps without.

Hold repair adds margin above the SDC's 8 ps uncertainty: 12 ps after the
tree and at global route, on the functional paths and the scan shift links
alike, and 10 ps in the ECO. Release 1.0 gave the shift links, each a direct
``QN`` to ``SI`` wire, only 4 ps, and its worst hold (+4.4 ps at FF) lay on
such a link. The ``HB*`` delay cells, barred with the other ``*xp*``
cells, serve hold repair alone.

Closure after routing
---------------------

The ECO stage (``flow/scripts/eco.tcl``) reads the routed database, extracts
it and reads the parasitics once a corner (SS and FF). It stops if a tie
cell drives more than one load: global placement has already given each tie
load its own cell (synthesis maps each constant to one tie cell, up to 121
loads). In run 5, before that split, one shared tie net of 122 pins reached
4.7 ns of slew at sign-off. The stage then removes each hold cell that an
earlier stage inserted where the path through it now lies within 25 ps of
setup at SS, and where the hold slack through it, less the cell's own delay,
keeps the 10 ps hold margin and a 5 ps guard at SS and FF: arrivals move
between the tree and the routed database, and run 10's only setup miss ran
through such a cell (``hold8016`` at ``rs_tready``, 51.0 ps at SS, 46.3 ps of
hold at FF).

Port budgets count from the register clock pin nearest the mean clock
arrival, and sign-off chooses that pin on extracted parasitics, one corner at
a time. From release 1.2 every stage after the tree reads the SDC again once
its parasitics are in (``read_port_budgets``): the tree stage after its
placement estimate, global route after each route, the ECO after each
extraction, and the final report after its extraction. Its repairs then see
the port paths that sign-off judges. On run 17's final database, a session
with SS and FF and the SDC read after the flow's extraction read every port
hold path within 0.17 ps of sign-off's corner-by-corner reading in ``func``
and within 0.67 ps in ``shift`` (the largest, ``scan_in[8]``, 17.42 against
16.75 ps at SS), and the chosen pins lay 0.14 ps or less off the mean at
either corner (``scripts/port_hold_probe.tcl``). Up to run 17 the ECO
instead lowered each ``-min`` budget by the pin's offset and 4 ps more (``ECO_PORT_HOLD_PS``), since the tree
and global-route stages had chosen their pins before any wires (run 14's
first ECO read a ``scan_in`` hold path 14.5 ps better than sign-off). With
the difference now under 1 ps, below the ECO's 10 ps repair margin, the
allowance is gone. A round runs while setup at SS lies below +3 ps
(sign-off read run 10's worst path 3.0 ps worse than the ECO), hold lies below
the hand-off 6 ps, a design-rule miss (slew, capacitance, both modes) remains,
or a cell was removed. It repairs design rules at a 10% margin on the Liberty
limits, then setup to a 15 ps margin (Vt swaps, sizing, pin swaps and cloning), then
hold at a 10 ps margin on every path with the ``HB*`` cells allowed.
It times hold with ``scan_en`` and ``scan_mode`` free but leaves out the
paths that those ports launch, which sign-off's case analysis holds
constant in both modes: in run 29 ``scan_en`` into ``u_key_norm``'s ``SE``
pins read -14.6 ps, hold repair did not move it, and the derivative's ECO
ran all four rounds with its hold at +9.2 ps on every other path.
Legalization moves only the new and resized cells; where that leaves an
overlap, the cells within 4 um and four rows of each new or resized cell are
freed, and only if overlaps remain every cell (run 13b freed every cell at
once and lost 11 ps on untouched paths). Every signal net is then routed again
along a new global route: guides read back from a database do not follow
repaired nets, and an incremental round that kept the untouched wires stopped
the detailed router with signal 11 on run 13's routed database. Each reroute
moves the repaired paths by 5 to 10 ps (run 13: rounds at -4.9, -0.1, -1.1 and
-0.6 ps after repair to +8 ps), hence the 15 ps margin. Four rounds at most.
Each round is extracted and timed; the stage keeps the state with the hand-off
hold, no design-rule or router miss and the best setup slack, and writes its
database, DEF, netlists and worst-path reports. The database, DEF and netlists are written before each extraction, which
drops the router's patch wires.

Hold ECO on the derivative (release 1.4)
----------------------------------------

ECO 1 belongs to release 1.3's derivative database and is the derivative's
hand-off in release 1.4 only. Release 1.5 lays out both products again from
new RTL, so the ECO's scripts stay in ``eco/`` outside the build and CI,
and they run at ``v1.4`` (``78a1374``). This section describes them as they
run there.

Release 1.3's derivative keeps +2.9 ps of hold at FF in both modes (run 25),
on ``u_key_norm.info_well[1]`` into ``u_nsm0``'s write mask
(``wmask_in[37]`` to ``[47]``), against the hand-off +6 ps that covers the 4
to 6 ps by which the top's flat timing reads a block's inner hold worse.
Release 1.4 mends it by a timing ECO on the released database, with no RTL
or test patch, and changes nothing else of either product.

==================  ===========================================================
item                ECO 1
==================  ===========================================================
level               ``phe_engine_l4_eco1``, ``signoff/phe_engine_l4_eco1.toml``
                    (the derivative's locked limits, repeated under the ECO's
                    name; its modes, macros, crossings and settings)
start               ``build/l4/flow/results/6_final.odb``, release 1.3's
                    derivative as ``make ... LANES=4`` rebuilds it (run 25);
                    read, never written
script, settings    ``eco/``: ``eco1_read.tcl``, ``eco1.tcl``,
                    ``eco1_route.sh``, ``eco1.mk``
output              ``build/l4/eco1/``: database, DEF, netlists, GDS, views;
                    committed views in ``views_l4_eco1/``
may change          delay cells ahead of short hold loads, the fill cells
                    whose sites they take and the refill (``eco1_fill_*``),
                    the wires of the nets that the cells split
frozen              ``ports``, ``pins``, ``pin_order``, ``outline``,
                    ``clock_tree``, ``placement``, ``logic``
==================  ===========================================================

Reading. One session a mode reads the start database with the final
stage's extraction at SS and FF, the SDC in that mode and the port budgets
as sign-off reads them (``eco1_read.tcl``), and lists every endpoint under
20 ps with the worst setup at the same pin. In ``shift`` OpenSTA passes no
clock edge through a clock gate held open (``SE`` at 1), so that session
leaves the gated registers untimed; their shift checks are the ``SI`` checks
that the ``func`` session times with the same clocks. A load under 10 ps in either
mode (the hand-off 6 ps and 4 ps for the split net's new wires) takes a
delay cell where its setup keeps 15 ps beyond the hold it gains. On run 25's
database that is 22 loads: the eleven write-mask pins, two ``ring_out_data``
stage registers and nine others; two of them, both ``SI`` pins, are short in
``shift`` as well.

Placement. Each load gets its own ``HB1xp67`` (LVT, 4 sites): one delay cell
ahead of the write mask's eleven pins broke the slew and capacitance limits
in trial h2's predecessor h1. The cell goes into the sites of the nearest LVT
fill cell of at least 8 sites, at the site nearest the load, with 2 fill
sites kept on each side so that no start cell gains a neighbour with pins;
the kit fills a gap widest cell first, so that is a ``DECAPx4`` or wider.
The sites left on each side are filled again, widest cell first, under the
ECO's own names. No start cell moves and no legalizer runs;
``check_placement`` judges the result, and ``make eco1-sites`` counts the
row sites left without a cell (none in run 27). Sign-off's placement and cell
figures leave fill out (an ``except`` entry on a fill cell fails as a name
that matches no change), so the ECO's cell list,
``reports/eco1_cells.tsv``, names the fill taken out and the refill.

Routing. The edits run inside an incremental global route. Only the nets
that the delay cells split lose their wires; every other net keeps its
wires and guides, and the detailed router leaves nets with wires alone in
its first three iterations. The router stops with DRT-1231 ("does not have
access point") on scan-enable pins of untouched flip-flops, far from any new
cell. ``eco1_route.sh`` then adds the named pin's net to the destroyed set
and runs the ECO again from the start database; the stop is the same with
the other nets' guides cleared (trial, run 27's record), so it does not
come from their guides. A full reroute is no fallback.

Targets, as goals of the ECO's configuration: hold at least +6 ps at SS and
FF in both modes; setup at SS at least +15 ps; at most 50 delay cells and
buffers (``cells_added``, the refill counted apart); no start cell moved,
resized or removed; at most 200 nets rerouted; power at most 70.0 mW and
static IR within the block's 2.0%. Every locked limit of the derivative
holds unchanged. At ``v1.4``, ``make signoff LANES=4`` signs off
``phe_engine_l4`` on the rebuilt 1.3 database first, then runs the ECO, its
final report, GDS and views in its own folder, its readings, the plan's
targets and the scan flush on its database, and its sign-off.

Timing budget
-------------

Release 1.2 runs ``core_clk`` at 833 ps in ``func``, the 1,200 MHz grade.
The period is written once, as ``period_ns`` of ``core_clk`` in
``design.json``, and read from there by the SDC (the clock and the three
one-period bounds on the reset and the crossings), by synthesis, by the bench
and by the integration figures. The locked period of 938 ps is a longest
bound, so the block also serves at 938 ps.

At SS, 0.63 V and 100 C, an 833 ps cycle leaves about 650 ps for logic after
clock-to-output (65 to 95 ps), setup (about 25 ps), 28 ps of uncertainty and
the 5% derate. On the tree the clock costs a path 20 to 45 ps more: launch
and capture registers a few microns apart can sit under different branches
from the tree's second level, and the derates act on each branch (release
1.2 trials, section Where the time goes). ABC maps for the period less 338
ps, 495 ps at 833. Its model has no wires, no clock and light loads, and at
a 700 ps target it left ``trial_caller``'s 16x7 partial products as 23-level
ripple structures about 820 ps deep at SS. At a 595 ps target they still
came out about 830 ps deep at SS after routing. At 495 ps the same RTL costs
57 um2 more in synthesis than at 700 ps (46 um2 more than at 595 ps) and
places with no setup miss at SS (ideal clocks).

Synthesis maps to LVT alone. SLVT is a second flavour for setup repair only
(``REPAIR_VT``): its LEF is read from the floorplan on, its combinational
Liberty at every corner (no SLVT flip-flop, clock or hold cell can be
chosen), and its GDS is streamed with LVT's. Every stage bars it but for
setup repair after the tree, after global route and in the ECO, whose
sequence swaps Vt first because a swap keeps the footprint. Before each
setup repair, the data-path cells of hold paths with less than 20 ps of
slack at SS or FF (``VT_HOLD_GUARD_PS``) and every cell that hold repair
inserted (``hold<N>``) are held as they are, so that no faster cell shortens
a path that hold repair has to lengthen again and hold cells stay LVT. The
hold repair's buffers and ``HB`` delay cells are LVT. Run 17 held only the
first kind and ended with one hold cell in SLVT (``hold6690``). ``make
vt-share`` counts the SLVT share of the final netlist by cells (cap 35%),
reports it by area and by leakage at TT, and fails on any hold cell in SLVT.

Scan
----

Every flip-flop but the six synchronizer first stages is swapped for
``SDFHx*`` at the floorplan, and the flow stitches the chains after global
placement, one clock to a chain, with the ``core_clk`` chains of equal
length. The flip-flops of one clock net (a gate's output or the ungated
clock, 29 groups) stay together in the sequence, each group snaking in 5.4 um
rows over its own area, and groups follow in order of their mean height. A
shift link between two gate groups carries their clock offset into hold:
stitched across groups by location, 86% of run 6's hold-repair cells sat on
``SI`` pins. ``SDFH`` has only an inverting output, so each chain inverts
once per stage. The chains' clocks and lengths are in the integration notes
(section Test).
