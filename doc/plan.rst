phe_engine implementation plan
==============================

This is the physical plan of ``phe_engine``: how big the block is, where its
macros, pins and lanes sit, how it is powered and clocked, and how its timing
budget is split. The function, formats and registers are in the block
specification; the figures here come from the runs named in the README.

Size
----

The first synthesis counted 101,654 cells at ``LANES`` = 4. Three lanes, the
lowest count that the statement of work accepts and the nearest to the
planned 50,000 placed cells, give 89,061 cells with 20,021 flip-flops after
delay-driven mapping. The count stays 78% above the plan's estimate because
the lane, the largest unit, is about 18,000 cells against an estimated
11,000: its eight-stage loop carries about 4,500 flip-flops, against the
2,000 to 2,600 that the plan assumed. Nothing is padded or cut to meet the
estimate.

===================  =========  ===========  ==========
unit                 cells      flip-flops   plan *est.*
===================  =========  ===========  ==========
``lane`` (each)      18,400     4,480        11,000
``grid_ctrl``        5,645      834          2,000
``key_norm``         4,688      1,193        3,000
``trial_caller``     4,285      454          2,000
``bcast``            3,787      1,026        1,500
===================  =========  ===========  ==========

The table is from the placed run of ``LANES`` = 3 before the delay-driven
mapping; the mapping adds about 5% of cells.

Outline
-------

The core is sized from the synthesized netlist with the scan flip-flops
already swapped in: (cell area + macro area) / core area = 0.54, at a
height-to-width ratio of 1.5 (long edges west and east). With 14,115 um2 of
cells and 2,200 um2 of macros the core is 142.0 um (W-E) by 213.0 um (N-S),
at 53.9% utilization. The die adds a 1.35 um margin, five rows, for pin
escape.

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

=========================================  ======  =====
ports                                      edge    layer
=========================================  ======  =====
``ring_in_*``, ``ws_*``                    west    M4
``ring_out_*``, ``rs_*``                   east    M4
``ctl_*``, ``core_clk``, ``cfg_clk``,      north   M5
``rst_n``, ``scan_*``
=========================================  ======  =====

Ring bit i sits at the same height on both edges, and the 257 ring pins of
each edge spread over its whole height, so the ring runs straight across.
The ``ws_`` and ``rs_`` pins fill the gaps between ring pins. The clocks and
``rst_n`` sit at the centre of the north edge.

Lanes
-----

The plan places each lane as a horizontal band east of the west section. The
global placer diverges (GPL-0304) with region guides of either type on this
build, so the lanes are placed without guides and the placer groups them by
connectivity. This is an open item.

Power
-----

======  =================  ==================================================
layer   use                pitch and width
======  =================  ==================================================
M1, M2  followpin rails    every row
M5, M6  straps             5.4 um pitch; M5 also over the macros' M4 pins
M7      straps             21.6 um, 0.544 um wide: pdngen joins M6 to M8 only through them
M8, M9  straps             21.6 um; the M9 straps are the block's supply pins
======  =================  ==================================================

Via arrays between M6 and M7 use a 0.078 um cut pitch and between M8 and M9
0.114 um, to keep the kit's via spacing rules. The plan put no straps on M7;
the M7 straps take a few signal tracks and are listed as a change.

Clocks
------

``core_clk`` has one tree with its root at the north edge centre. The macros'
clock pins are taken off the net while the tree is built and joined to the
register tree afterwards, so the macros are clocked with the flip-flops around
them. Clock gates (``ICGx1``) cover the lanes, the ring's data stages and the
datapaths of ``key_norm`` and ``res_fmt``. ``cfg_clk`` has its own small tree
for ``ctl_regs`` and its side of the crossings. Engineering targets at TT:
skew 40 ps, insertion delay 300 ps, measured by ``scripts/measure.tcl``.

The tree builder hangs each clock gate where it lies, so a gate's registers
arrive later or earlier than the ungated ones by the gate and its own subtree
(a lane's 4,500 registers sit 235 ps behind their gate at SS). After the tree,
``flow/scripts/gate_balance.tcl`` feeds each gate's ``CLK`` pin from the
ungated tree net whose arrival equals the ungated registers' mean arrival less
that subtree latency, nearest nets first, and removes tree buffers left
without loads. Hold repair then sees only the true skew between neighbours.

Hold repair adds margin above the SDC's 8 ps uncertainty: 10 ps on the
functional paths and 4 ps on the scan shift links, each of which is a direct
``QN`` to ``SI`` wire. The ``HB*`` delay cells, barred with the other ``*xp*``
cells, serve hold repair alone.

Closure after routing
---------------------

The ECO stage (``flow/scripts/eco.tcl``) reads the routed database, extracts
it and reads the parasitics once a corner (SS and FF). Synthesis maps each
constant to one tie cell, so the first round gives each tie load its own
cell. Where setup or hold misses remain, a round repairs them (hold at a 5 ps
margin on every path, the ``HB*`` cells allowed), legalizes only the new and
resized cells and routes every signal net again along a fresh global route:
guides read back from a database do not follow repaired nets. A reroute moves
hold by up to 4 ps, so a second round may follow; three at most. The
database, DEF and netlists are written before each extraction, which drops
the router's patch wires.

Timing budget
-------------

At SS, 0.63 V and 100 C, a 938 ps cycle leaves about 760 ps for logic after
clock-to-output (about 65 ps), setup (about 30 ps), 28 ps of uncertainty and
the 5% derate. Synthesis maps for 700 ps so that placed wires fit. LVT is used
everywhere first; SLVT only on paths that fail, counted against the 35% cap.

Scan
----

Every flip-flop but the six synchronizer first stages is swapped for
``SDFHx*`` at the floorplan, and the flow stitches sixteen chains by location
after global placement: fifteen on ``core_clk`` of about 1,280 flip-flops and
one on ``cfg_clk`` of 568. ``SDFH`` has only an inverting output, so each
chain inverts once per stage.
