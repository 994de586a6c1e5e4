Run 1: first placement at three lanes
=====================================

Commit ``7af0759`` RTL with ``LANES`` = 3, flow through detailed placement,
8 threads.

The first synthesis at ``LANES`` = 4 counted 101,654 cells, so three lanes
were set. Synthesis then gave 84,789 cells and 19,724 flip-flops; placement
84,217 cells at 54.3% utilization on a 140.7 x 211.1 um core.

The flow's report read WNS -590 ps. Most of it came from the unbuffered
``scan_en`` net (19,835 slew, capacitance and fanout misses, 78 ns slew),
which the SDC's case analysis had kept out of ``repair_design``. A separate
timing session on the placed database with estimated wires read:

::

    worst slack max -136.17
    tns max -4942.46
    EP   -136.2 gen_lane.u_lane.pair_reg  <- gen_lane[2].u_lane.ext6[33]_reg/QN
    EP    -74.1 u_trial_caller.s2_pp0_reg  <- u_trial_caller.s1_m[1]_reg/QN
    EP    -53.7 gen_lane.u_lane.sse_ring_reg  <- gen_lane[0].u_lane.sq[0]_reg/QN

The SSE path was a 23-cell ripple chain of ``MAJx2`` cells from ``sq`` to
``sse_ring``, although the RTL writes the add as a Kogge-Stone adder. ABC's
default liberty script ignored the delay target: the same lane mapped to the
identical netlist at ``-D 938`` and ``-D 600``. On a registered 30-bit add,
the classic mapper (``map -D``) gave 336 ps against 551 ps.

Fixes for run 3: synthesis maps with ``map -D 700`` and sizing to that target;
the lane's signal path registers one 16x4 product per bin before the six-term
sum (the pair of products and their add missed by 136 ps); placement lifts the
case analysis on ``scan_en`` around ``repair_design``.
