phe_engine integration notes
============================

The accelerator carries eight ``phe_engine`` instances. This page gives what
the top level needs to place, connect, clock, reset, test and power them.
What the ports do is in the interface page, and where the pins lie in the
implementation plan (section Pins). The three-lane product's figures come
from run 31, release 1.6's release run, which rebuilt run 30's layout byte
for byte: its final database, its sign-off and the hand-off views written
from it. The clock arrivals, port timing, chain lengths and the
figures of the abutment are kept on this page alone. The four-lane
derivative has the same ports and pin sides on a larger outline, and section
The four-lane derivative gives its own figures and those of a row that mixes
the two products.

Release 1.2 (run 18) is the 1,200 MHz grade, with ``core_clk`` timed at
833 ps in ``func``. Release 1.6 keeps that period and lays out both
products again; its release run, run 31, meets setup and hold at 833 ps in both modes
at SS, TT and FF (worst setup +15.3 ps at SS for the three-lane product). The specification's ``core_clk`` period
of 938 ps is a longest bound, so the same block also serves at 938 ps
(1,066 MHz). The port budgets are given in picoseconds and do not change with
the period, so at 938 ps each ``core_clk`` interface has 105 ps more inside
the block than at 833 ps. Hold does not depend on the period.

Placement and abutment
----------------------

The three-lane block is 135.810 um (W-E) by 202.500 um (N-S). The west and east pins are
on M4 and the north pins on M5, each 0.5 um deep from the edge; the south edge
has none.

The raw-frame ring crosses the block straight: ``ring_in_data[i]`` on the
west edge and ``ring_out_data[i]`` on the east edge sit at the same height,
and so do the two valid pins (every pair, as the abstract's counts below
show).
With the instances in a row from west to east, engine n's ``ring_out_`` pins
face engine n+1's ``ring_in_`` pins. At a pitch equal to the block's width the
pin shapes touch, and the ring needs no wire at the top.

The streams share those two edges, so the instances cannot abut as the
statement of work assumes. The ``ws_`` pins on the west edge and the ``rs_``
pins on the east edge sit in the gaps between ring pins. In abutment they face
the neighbour's edge, where the top cannot reach them, and the ``ws_`` pins
counted below sit at the same height as an ``rs_`` pin, so each such pair of
touching pin shapes would short two nets.

The instances are therefore placed with a channel between neighbours, at a
pitch of the block's width plus the channel. The channel carries engine n's
``rs_`` wires and engine n+1's ``ws_`` wires, which turn from their M4 pins
onto the vertical layers and leave the channel to the north or south. M3, M5
and M7 (36, 48 and 64 nm pitch) give about 64 tracks an um together; at half
of them the 199 stream wires of the counts below need about 6 um (an
estimate, not routed). Each ring bit then crosses the channel as one straight
M4 wire of the channel's width. Eight instances at a 6 um channel take 1,128.5 um by 202.5 um.

The abstract's counts and the ring's margin at the boundary follow, the
margin from the timing views with both instances' ``core_clk`` pins clocked at
the same time:

.. include:: integration_figures.rst
   :start-after: .. abutment-figures
   :end-before: .. port-figures

The top may therefore clock engine n+1 up to the hold margin later or the
setup margin earlier than engine n, less what the channel's wire adds. At
938 ps the setup margin is 105 ps larger and the hold margin the same. These
are view figures, not flat timing (section Not checked at the top level).

Clocks and port budgets
-----------------------

``core_clk`` (833 ps) and ``cfg_clk`` (5 ns) enter at the centre of the
north edge (x 67.872 and 64.320 um). They are asynchronous to each other, and
every crossing between them is inside the block.

The block's port budgets count from the mean clock arrival at its registers.
An input budget of D ps means that the data reach the pin at most D ps after
the clock edge reaches the block's registers, which is the mean arrival plus
D after the edge at the block's clock pin. An output budget of D ps leaves the
top D ps from the pin to its capturing register, counted the same way.

==========  ======  ==============================  ==================================
clock       corner  mean arrival at the registers   port register farthest from it
==========  ======  ==============================  ==================================
core_clk    SS      334.5 ps                        309.1 ps
core_clk    TT      250.8 ps                        229.3 ps
core_clk    FF      203.4 ps                        183.9 ps
cfg_clk     SS      124.5 ps                        128.4 ps
cfg_clk     TT      92.0 ps                         95.4 ps
cfg_clk     FF      73.6 ps                         76.5 ps
==========  ======  ==============================  ==================================

These are sign-off's figures on the extracted final layout of run 31, counted
from the clock pin. The farthest ``core_clk`` port register is
``u_ring.ring_out_data[45]_reg`` at SS and TT, 25.3 ps before the mean at SS
(21.6 TT), and ``u_ring.ring_out_data[69]_reg`` at FF, 19.4 ps before it.
They lie within sign-off's 41.7 ps (5% of the period), and so does every port
register of both clocks. The farthest ``cfg_clk`` port register is
``u_ctl_regs.rdata_q[18]_reg`` at SS, 3.9 ps after the mean, and
``u_rst_sync_cfg.rst_q_reg`` at TT and FF, 3.3 and 2.9 ps after it. After
run 31's tree stage the ``core_clk`` insertion at TT runs from 243.1 to
282.4 ps (mean 265.5 ps, skew 39.3 ps, within the plan's 40 ps).
The top's tree should deliver ``core_clk`` to every engine's pin at
the same time, and clock the staging buffer's and the DMA's port registers
with the engines' mean arrival, so that the budgets hold as written.

.. include:: integration_figures.rst
   :start-after: .. port-figures

Hold margin at hand-off: flat top-level timing on this kit reads a block's
inner hold 4 to 6 ps worse than the block alone. From release 1.1 the hold
target at SS and FF in both modes is at least 6 ps of slack over the 8 ps
uncertainty: the flow repairs hold with a 12 ps margin after the tree and at
global route (both modes) and a 10 ps margin in the timing ECO, and the ECO
accepts a state only at +6 ps hold (``flow/backend.mk``,
``HANDOFF_HOLD_PS``). Run 31 closes at +8.1 ps at FF and +22.2 ps at SS in
both modes, which meets the target. The worst path at FF runs between
registers, from ``gen_lane[0].u_lane.g_bin[5].u_bin.first_c_reg`` into the
data input of ``gen_lane[0].u_lane.g_bin[5].u_bin.p0[5]_reg``. The worst at
SS runs from the ``scan_in[15]`` pin to the first flip-flop of chain 15, and
between ``core_clk`` registers the worst hold at SS is +25.7 ps. Release 1.1 (run 14) closed at +4.9 ps at
SS, on the ``scan_in[7]`` port path. The margin covers hold inside the
block; across the block's ports the top has only the figures below.

"Data by" is the cycle (833 ps on ``core_clk``, 5 ns on ``cfg_clk``) less the
largest setup of the group at SS, and "held" the largest hold. At 938 ps each
``core_clk`` "data by" figure is 105 ps later, and the held and valid figures
do not change. Output times are clock-to-output at 5 fF unless a load is given, so the ``ring_out_`` row
lies later than the ring's margin above, which loads each pin with a
``ring_in_`` pin alone. The top adds its own uncertainty to these (28 ps setup and 8 ps hold
on ``core_clk``).

Reset
-----

``rst_n`` is active low and enters both clock domains through a two-flop
synchronizer each. Both edges of the reset are sampled, so the clocks must
run while it is low. The order is:

1. Both clocks run at their frequency.
2. ``rst_n`` is held low for at least 40 ns (8 ``cfg_clk`` cycles, 48
   ``core_clk`` cycles at 833 ps and 42 at 938 ps). That covers both
   synchronizers and the handshakes.
3. ``rst_n`` rises. The core leaves reset two ``core_clk`` edges later and
   the control port two ``cfg_clk`` edges later.
4. The host writes the configuration and ``CTRL.COMMIT`` on the control port.
   ``ws_tready`` stays low, and no well is accepted, until the commit has
   reached the core.

Each engine may be reset alone. The raw-frame ring is outside the reset and
forwards every frame in exactly two cycles, in reset too, so the engines
downstream lose no frame. After power-up a ring stage's valid is unknown
until two ``core_clk`` edges have passed, so along eight engines the last
``ring_out_valid`` is known after 16 edges, within the minimum reset. In
``shift`` (``scan_mode`` = 1) the synchronizers are bypassed and the tester
drives ``rst_n`` as a data input on ``core_clk``, with a 3 ns budget.

Test
----

``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` sit on
the north edge (x 79.3 to 128.4 um). In ``func`` the top holds ``scan_en``
and ``scan_mode`` at 0; in ``shift`` both at 1, with both clock pins at 10 ns
(100 MHz) and a 3 ns budget on every port, on its own clock. Every chain
inverts once per stage, because ``SDFH`` has only an inverting output, so a
chain of odd length returns its input inverted.

=======  =========  ==========  =============
chains   clock      flip-flops  ``scan_out``
=======  =========  ==========  =============
0 to 13  core_clk   965 each    inverted
14       core_clk   964         inverted
15       cfg_clk    381         inverted
=======  =========  ==========  =============

That is 14,855 scan flip-flops in run 31; the six synchronizer first stages
are not scanned. A full load of the longest chain takes 965 shift cycles,
9.65 us.
The eight instances give 128 chains, which the top connects or multiplexes.

Layers and keep-outs
--------------------

The abstract obstructs every layer, M1 to M9, over the whole outline from
0.877 um above the south edge to the north edge, so the top routes no signal
over the block. The top reaches the pins from outside the outline, on M4 at
the west and east edges and on M5 at the north edge, where the 112 north pins
lie between x 7.0 and 128.4 um. The strip below 0.877 um, which the abstract
leaves open, lies inside the block's die: the top should put its own routing
blockage over the whole outline. No top cell is placed inside the outline,
and the channels of section Placement and abutment are kept free of top cells
that would block the stream wires.

Power
-----

- The supply pins are the M9 straps over the whole height of the block, 1.6
  um wide: ``VDD`` at x = 5.65 + 21.6 n um (left edges, n = 0 to 5) and
  ``VSS`` at x = 3.25 + 21.6 n um (left edges, n = 0 to 6), from y = 1.34 to
  201.16 um.
- The statement of work limits static IR drop to 3% per rail, with 1.5 mW a
  macro. The chip's drop and the block's add, so the 3% is split: the block
  takes at most 2.0% (14.0 mV) per rail from its M9 pins to its cells, and
  the chip's grid at most 1.0% (7.0 mV) per rail from the bumps to each
  engine's M9 pins.
- The block drops 0.642% on VDD (4.49 mV) and 0.555% on VSS (3.88 mV) at
  54.30 mW on the sustained workload at 833 ps and TT, fed over its M9 pins
  (sign-off's ir check on run 31's final database). Both figures are
  estimates, because the macros' power rests on their typical views and the
  1.5 mW a macro. Power and IR drop at 938 ps were not measured for run 31.
  They are lower there, since the dynamic power falls with the clock rate.
  Run 6's grid dropped 2.87% (20.1 mV).
- Each engine draws 78 mA per rail at 54.30 mW and 0.7 V, 0.62 A for the
  eight. The block's figure holds every M9 strap at the supply along its
  whole length, so the drop along the M9 straps between the chip's feed
  points counts in the chip's 1.0%: feed all six ``VDD`` straps and all
  seven ``VSS`` straps, at points spread along them.

Views
-----

The hand-off views and what they leave out are described in the hand-off
views' notes.

The four-lane derivative
------------------------

``phe_engine_l4`` is the same top module at ``LANES`` = 4, with the same
ports, clocks, modes, memories and pin sides as the three-lane product on a
larger outline (implementation plan, section Outline). Its
hand-off is ``phe_engine_l4`` as the flow builds it, with the views in
``views_l4/``. Its figures come from run 31, which built the derivative at
8 threads beside the three-lane product in the same clone and meets setup
and hold at 833 ps in both modes at SS, TT and FF (worst setup +19.4 ps at
SS). Hold ECO 1 (``phe_engine_l4_eco1``, ``views_l4_eco1/``) was release
1.4's hand-off and runs at ``v1.4`` only (implementation plan, section Hold
ECO on the derivative).

Outline and pins
~~~~~~~~~~~~~~~~

Both columns are read from the abstracts of run 31, ``views_l4/`` and
``views/``.

==============================  ===========================================  ===========================================
abstract                        four-lane, run 31                            three-lane, run 31
==============================  ===========================================  ===========================================
die, W-E by N-S                 147.690 x 220.320 um                         135.810 x 202.500 um
west edge, M4                   257 ``ring_in_``, 132 ``ws_``                the same
east edge, M4                   257 ``ring_out_``, 67 ``rs_``                the same
north edge, M5                  112 pins, x 7.5 to 139.8 um                  112 pins, x 7.0 to 128.4 um
ring pin pitch                  0.847 um (steps of 0.816 and 0.864 um)       0.777 um (steps of 0.768 and 0.816 um)
ring bit 0, 255 and valid       y 1.776, 217.680 and 218.544 um              y 1.728, 199.968 and 200.736 um
``core_clk``, ``cfg_clk``       x 73.824 and 69.984 um                       x 67.872 and 64.320 um
scan ports                      x 86.3 to 139.8 um                           x 79.3 to 128.4 um
obstruction, M1 to M9           from 0.877 um above the south edge           the same
``VDD`` straps, M9, 1.6 um      x = 5.65 + 21.6 n, n = 0 to 6                x = 5.65 + 21.6 n, n = 0 to 5
``VSS`` straps, M9, 1.6 um      x = 3.25 + 21.6 n, n = 0 to 6                x = 3.25 + 21.6 n, n = 0 to 6
straps, y                       1.341 to 218.979 um                          1.341 to 201.159 um
==============================  ===========================================  ===========================================

Pins are 0.5 um deep from the edge, and a single position is the lower or
left edge of a pin or strap. Ring bit i sits at one height on the west and
east edges, so two four-lane engines meet as two three-lane engines do
(section Placement and abutment). The same pin clash rules out abutment, and
the same channel of about 6 um carries the 199 stream wires. Eight four-lane
instances at a 6 um channel take 1,223.5 um by 220.3 um.

.. include:: integration_figures_l4.rst
   :start-after: .. abutment-figures
   :end-before: .. port-figures

Clock arrivals and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is timed at 833 ps only. Its port budgets count from the mean
clock arrival at the block's registers, as the three-lane product's do.

==========  ======  ==============================  ==================================
clock       corner  mean arrival at the registers   port register farthest from it
==========  ======  ==============================  ==================================
core_clk    SS      400.2 ps                        373.7 ps
core_clk    TT      306.7 ps                        281.8 ps
core_clk    FF      253.2 ps                        228.9 ps
cfg_clk     SS      112.2 ps                        107.6 ps
cfg_clk     TT      83.1 ps                         79.5 ps
cfg_clk     FF      66.3 ps                         63.1 ps
==========  ======  ==============================  ==================================

These are the figures of run 31's sign-off on the derivative's extracted
final layout, counted from the clock pin. The farthest ``core_clk`` port
register is ``u_ws_if.beat_data[21]_reg`` at SS, 26.5 ps before the mean,
and ``u_ring.ring_out_data[65]_reg`` at TT and FF, 24.9 and 24.3 ps before
it. That lies within sign-off's 41.7 ps, and so does every port register of
both clocks. The farthest ``cfg_clk`` port register is
``u_ctl_regs.shadow[180]_reg`` at every corner, 4.6 ps before the mean at SS
(3.6 TT, 3.2 FF). After run 31's tree stage the ``core_clk`` insertion at TT
runs from 273.4 to 307.9 ps (mean 292.7 ps, skew 34.6 ps), within the plan's
300 ps and 40 ps.

The worst hold is +7.1 ps at FF and +21.8 ps at SS in both modes, on one
scan link: from ``u_res_fmt.g_bank[0].g_well[6].gain_q[4]_reg`` into
``u_res_fmt.g_bank[1].g_well[0].offset_q[12]_reg``'s scan input. Both keep
the +6 ps hand-off margin for the top's flat timing.

.. include:: integration_figures_l4.rst
   :start-after: .. port-figures
   :end-before: .. mixed-row-figures

Scan chains
~~~~~~~~~~~

The scan ports are those of the three-lane product, and so are the modes and
the inversion of each chain. The chain lengths are run 31's, from its flow's
``build/l4/flow/reports/scan_chains.txt``, since the views do not carry
them.

=======  =========  ===========  =============
chains   clock      flip-flops   ``scan_out``
=======  =========  ===========  =============
0 to 13  core_clk   1,167 each   inverted
14       core_clk   1,154        inverted
15       cfg_clk    381          inverted
=======  =========  ===========  =============

That is 17,873 scan flip-flops; the six synchronizer first stages are not
scanned. A full load of the longest chain takes 1,167 shift cycles, 11.67 us.

Hand-off views
~~~~~~~~~~~~~~

``views_l4/`` holds run 31's hand-off views of the derivative, written as
the three-lane ones are (hand-off views' notes). ``make views LANES=4``
writes them into ``build/l4/flow/views/`` together with the netlist and
SPEF.

==================================  ==================================================
file                                content
==================================  ==================================================
``phe_engine.lef``                  abstract: outline, pins, obstructions, supply pins
``phe_engine_ss.lib``               timing model at SS (0.63 V, 100 C), extracted
``phe_engine_tt.lib``               timing model at TT
``phe_engine_ff.lib``               timing model at FF
``phe_engine_func.sdc``             the block's constraints in mode func, plain SDC
``phe_engine_shift.sdc``            the block's constraints in mode shift, plain SDC
==================================  ==================================================

The two products' views carry the same names. Both abstracts give the macro
``phe_engine``, both timing models the cell ``phe_engine`` (libraries
``phe_engine_ss``, ``phe_engine_tt`` and ``phe_engine_ff``), and both
netlists the top module ``phe_engine``. A top that places both products must
rename one of them in every view before it reads the two together.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The block drops 0.593% on ``VDD`` (4.15 mV) and 0.665% on ``VSS`` (4.66 mV)
at 64.35 mW on the sustained workload at 833 ps and TT, fed over its M9 pins
(run 31's sign-off ir check), within the block's 2.0% share. Both are
estimates, for the reasons given in section Power. Each engine draws 92 mA
per rail at 0.7 V, and the chip's grid should feed all seven ``VDD`` and all
seven ``VSS`` straps.

Mixed rows
~~~~~~~~~~

In a row that holds both products, the ring no longer runs straight. The two
outlines space their ring pins at different pitches, so ``ring_out_data[i]``
of one engine and ``ring_in_data[i]`` of its neighbour lie at different
heights for every bit, 0.048 um apart at bit 0 and 17.808 um at the valid bit.
Each ring bit then jogs on a vertical layer in the channel, beside the stream
wires that the channel carries anyway. The abstracts obstruct every layer over
both blocks, so no wire can feed through either engine, and every jog must fit
in the channel.

.. include:: integration_figures_l4.rst
   :start-after: .. mixed-row-figures

A mixed pair therefore needs a channel of about 14 um if every jog and every
stream wire takes a vertical track of its own, against about 6 um between two
engines of one product. Jogs whose heights do not overlap can share a track,
and at most 22 overlap at one height, so a router that shares them needs about
7 um. Both are estimates. The 19 highest jogs lie above the three-lane
engine's north edge, beside the taller die, so the channel runs the full
220.320 um. The figures take the south edges in line. Moving one engine up or
down changes the offsets but cannot line up the ring, since the two pitches
differ.

Not checked at the top level
----------------------------

- No top level of eight instances has been placed, routed or checked (DRC,
  LVS). The abutment, the pin clash and the channel width above are worked
  out from the abstract alone.
- No flat timing across instances. The ring and port figures above come from
  the Liberty views, which are estimates: the macros have typical views only,
  and the views hold ``func`` alone.
- The top's clock tree, and the skew between instances that the ring allows.
- The static IR drop of the chip grid together with the block's.
- The ring's unknown valid after power-up, through a chain of engines: the
  bench simulates one instance.
- Scan of several instances together.
- No mixed row of the two products has been placed or routed. Its channel and
  jogs are worked out from the two abstracts alone. The ring's margin across a
  three-lane and a four-lane engine, one product's clock-to-output against the
  other's setup and hold with the jog's wire added, is not worked out.
