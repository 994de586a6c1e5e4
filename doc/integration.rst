phe_engine integration notes
============================

The accelerator carries eight ``phe_engine`` instances. This page gives what
the top level needs to place, connect, clock and power them. Port behaviour
is in the interface page; the outline and pins are in the plan.

Placement and abutment
----------------------

- The block is 141.6 um (W-E) by 211.1 um (N-S) with its 1.35 um pin margin
  (run 6). Its pins sit on the west, east and north edges; the south edge has
  none.
- The raw-frame ring crosses the block straight: ``ring_in_data[i]`` on the
  west edge and ``ring_out_data[i]`` on the east edge sit at the same height.
  Engines abut east to west, so engine n's ``ring_out_*`` meets engine n+1's
  ``ring_in_*`` without routing. The budgets (330 ps each side of the
  boundary) assume that abutment.
- ``ws_*`` (375 ps budget) faces the staging buffer on the west; ``rs_*``
  (470 ps budget, 10 fF load) leaves on the east toward the DMA.
- Signals use M1 to M7 inside the block; the top level may route over it on
  M8 and M9 only where the block's supply straps leave room.

Clocks and resets
-----------------

- ``core_clk`` (938 ps) and ``cfg_clk`` (5 ns) enter at the centre of the
  north edge. The block's port budgets count from the mean clock arrival at
  its registers: on run 6's extracted layout 306.2 ps at TT, 406.4 ps at SS
  and 249.5 ps at FF for ``core_clk``; 91.4, 123.2 and 73.2 ps for
  ``cfg_clk``. The top-level tree should deliver ``core_clk`` to each
  engine with that insertion in mind.
- ``cfg_clk`` is asynchronous to ``core_clk``; all crossings are inside the
  block.
- ``rst_n`` is asynchronous, active low, and must stay low for at least
  40 ns with both clocks running. Each engine may be reset alone: its ring
  keeps forwarding frames during its reset. In ``shift`` the tester drives
  ``rst_n`` as a test input on ``core_clk`` (3 ns budget).

Test
----

- ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` sit on
  the north edge. Chain 15 runs on ``cfg_clk``, chains 0 to 14 on
  ``core_clk``; every chain inverts once per stage.
- In functional mode the top level holds ``scan_en`` and ``scan_mode`` at 0.

Power
-----

- The supply pins are the M9 straps (``VDD``, ``VSS``) over the whole block.
- The statement of work limits static IR drop to 3% per rail for the block
  with 1.5 mW per macro. In the accelerator the block's drop adds to the top
  level's, so the top-level grid and the block share that 3%. Fed over its
  M9 pins, the block drops 2.87% (20.1 mV) at 80.0 mW on the sustained
  workload (run 6), which leaves the top level 0.13%: the top must feed every
  M9 strap of each engine, or the engine's own drop must fall before the
  budget is shared.

Views
-----

The hand-off views (GDS, LEF abstract, Liberty per corner, netlist, SPEF,
SDC) come from ``make views`` on the final database; ``views/`` holds run 6's
abstract, Liberty models and SDC. Timing views are written one corner a
session, from an SDC without ``set_driving_cell``, so that the fast view keeps
its own clock-to-output.
