Run 16: release 1.2's first full run at 833 ps
==============================================

Run 16 builds the 1.1 RTL at a core_clk period of 833 ps in ``/work``'s main
checkout at 12 threads: synthesis for 495 ps, SLVT open in setup repair,
the outline of the 1.2 freeze (2,465 sites by 740 rows), and the 1.1 tree.
Synthesis to the tree stage ran from ``7515d14`` (trial C of the release 1.2
trials), the floorplan again from ``6382e1a`` (the fixed outline, byte for
byte the same database), and detailed route and the stages after it from
``126d29f``.

The first detailed route stopped at fill:

::

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler placer matches each row gap's implant, and the fill list held
LVT cells alone. With both flavours' fillers and decaps in the list the route
finished with no violation.

=================  ==================================================================================
stage              result
=================  ==================================================================================
placement          83,917 cells, 12,237.8 um2, utilization 0.543; setup 0.0 ps at SS (ideal clock)
clock tree         setup -1.3 ps at SS after repair; skew at TT 48.4 ps, insertion 292.7 ps; 2,822
                   hold cells
global route       no overflow; setup -44.6 ps routed, -1.9 ps after repair (502 repair cells)
detailed route     0 violations, 802 s
ECO                routed +12.1 ps setup, +1.1 ps hold; round 2 kept: setup +17.0 ps, hold +8.5 ps,
                   213 nets changed, 2,147 s
=================  ==================================================================================

Sign-off (``signoff run signoff/phe_engine.toml -j 12``) gave ``SIGNOFF
FAIL``, 24 passed. Setup +17.0 ps at SS, hold +8.5 ps at FF and +19.9 ps at
SS in both modes, power 54.99 mW, cell area 13,033.6 um2, IR 0.78%, 60 SLVT
cells (0.07%). It failed ``gatesim`` on the locked bench's reset run (the
same fault as ``bench``, see the release 1.2 trials), ``rebuilt`` and
``record`` against release 1.1's views and figures. ``bench``, ``coverage``
and ``mutants`` stood open on their pending rows. ``measure-cts`` and
``measure-final`` failed the plan's skew target alone (48.4 against 40 ps).
Run 17 reruns the flow with the clock tree of trial B3.
