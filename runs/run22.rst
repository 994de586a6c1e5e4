Runs 22 to 25: release 1.3's closing runs
=========================================

Each run is a fresh clone beside the project's checkout, so that sign-off
compares the lock.

- Run 22: the three-lane product at ``97b1dc9`` (12 threads), one
  ``make signoff``, to see whether the derivative's work left run 18
  reproduced (design review, L4). 05:48 to 07:48 UTC.
- Run 23: the derivative's first deciding run at ``a0b0bac`` (8 threads),
  stopped in its tree stage once run 22's cause was found.
- Run 24: the three-lane product at ``13faaa8`` (12 threads), ``make
  signoff``, then sign-off with ``--record`` on its own views.
- Run 25: the derivative's deciding run at ``13faaa8`` (8 threads), the steps
  of ``make signoff LANES=4``, then sign-off with ``--record`` on its views.

Runs 24 and 25 ran side by side on 15 cores.

Run 22: one flip
----------------

Run 22 gave ``SIGNOFF FAIL`` with 29 passed: ``record`` passed against run
18 (21 of 21 figures within 2%), and ``rebuilt`` failed on every timing view
and both SDC files (the LEF was equal)::

    fail views/phe_engine_ss.lib: 953 entries differ from build/flow/views/phe_engine_ss.lib:
      phe_engine/core_clk/capacitance (10.3333 against 10.5237), ...
    PASS  record       21 of 21 items passed

Synthesis, floorplan and global placement equalled run 18's byte for byte.
The placement stage did not: one cell, ``gen_lane[2].u_lane.sse_ring[65]``,
stood ``S`` where run 18 has it ``FS``, and every later stage followed it
(three ECO rounds against two, 213 nets against 180). Its log reads
``Mirrored 27015 instances`` against run 18's 27,014, with the same wire
length before mirroring (373,247.3 um). The placement stage was then run
again from run 22's global placement:

=====================================================  =========  ==============
folder and threads                                     mirrored   result
=====================================================  =========  ==============
``/var/cache/...`` (three folders), 12 threads         27,014     run 18's
the same, four at once on 15 cores, 12 threads each    27,014     run 18's
``/var/cache/...``, 1 thread                           27,015     run 22's
``/work/...`` (three folders), 12 threads              27,015     run 22's
=====================================================  =========  ==============

``optimize_mirroring`` flips cells by their nets' wire length in an order
that follows the session's memory layout, which the working folder and the
thread count change; load did not. The tree stage gave equal databases from
run 22's placement in both folders, and equal to run 22's own. A release
run in a fresh clone could therefore give either layout, and ``rebuilt``
fails on the one that is not committed. The flow now places without
``optimize_mirroring`` (``13faaa8``): three runs of the new placement stage,
in both folders and at 1 thread, gave one database. The cost is the 1.7% of
wire length that mirroring saved at placement (366,988.6 against 373,247.3
um on run 18). Both products' placements change, so both are built again
and recorded (runs 24 and 25). The stages after the tree were not tested for
the same fault, other than by the release run.

Run 22's figures, for the record: setup +19.4 ps at SS, hold +20.2 ps (SS)
and +9.1 ps (FF), 54.97 mW, cell area 13,030.0 um2, 91,127 placed cells,
IR 0.777%, skew 41.9 ps and insertion 292.8 ps at TT.

Run 23 was stopped in its tree stage; its synthesis, floorplan and
placement had equalled run 21's byte for byte.
