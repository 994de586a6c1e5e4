Run 8: the RTL timing fix, through the whole sign-off
=====================================================

Run 8 builds every stage from a fresh clone (``make signoff``, 12 threads).
Synthesis ran from commit ``8647fa3``; floorplan and every later stage ran
from ``3f0ff2e``, which fixes the outline (below). The make chain was stopped
before its sign-off step, and the whole sign-off ran by hand with
``--record`` on the same build. ``runs/run8_excerpt.txt`` holds the tools'
lines.

What changed since run 7, and why
---------------------------------

- RTL (``8647fa3``). Run 7's routed layout missed setup by 12.7 ps at SS on
  ``u_key_norm.bank_cfg`` to ``u_trial_caller.s1_factor``: a bank select, a
  6 x 14 product and an add in one cycle, launched by a gated clock 74 ps
  after the capture. ``trial_caller`` now registers the selected bank's
  ``ie_est`` a cycle ahead on the free clock (``ie_sel``). ``key_norm``
  writes a bank's set only at its group's start, at least 20 cycles before
  the group's first normalized sample, and changes ``norm_bank`` only with
  its pipeline empty, so ``ie_sel`` equals ``bank_cfg[norm_bank].ie_est``
  whenever ``norm_valid`` is high. The assertion ``a_ie_sel`` checks it in
  every bench run; with ``ie_sel`` taken from the other bank it fails at
  331 ns in the core bench's ``grid`` case.
- Outline (``3f0ff2e``, ``01520ed``). The floorplan sized the core from each
  netlist's area, so run 8's 14 new flip-flops grew the die to 141.7 x
  211.4 um. The outline is now fixed at RTL freeze (``CORE_SITES``,
  ``CORE_ROWS``). ``3f0ff2e`` took run 7's 2,573 sites; the outline of RTL
  freeze is 2,572 (141.588 um, 29,894.9 um2), and run 7's extra site had
  already put the die at 29,906.3 um2, over the outline goal. ``01520ed``
  sets 2,572; run 8 kept 2,573.

Results
-------

==================================  ===============  ===============
figure                              run 7            run 8
==================================  ===============  ===============
synthesized cells (Yosys count)     87,294           87,397
flip-flops                          18,345           18,359
die (W x N-S)                       141.642 x 211.14 141.642 x 211.14
placed cells                        85,991           86,072
setup at placement, SS, est. wires  -9.4 ps          0.0 ps
clock and hold cells (tree)         3,494 / 2,314    3,462 / 2,365
``core_clk`` skew / insertion, TT   51.6 / 295.1     51.4 / 297.2 ps
setup after the tree, SS            -12.8 ps         -2.1 ps
setup after global route, SS        -38.3 ps         -8.8 ps
repair cells at global route        503              651
global route overflow               0                0
detailed-route violations           0                0
setup routed and extracted, SS      -12.7 ps         met
hold routed and extracted, FF       -4.8 ps          -3.9 ps
ECO                                 stage error      2 rounds, 88 nets, met
sign-off setup, SS (func)           --               +18.9 ps
sign-off hold, FF (func)            --               +3.3 ps
==================================  ===============  ===============

The worst setup path after global route is now ``u_trial_caller.s1_m[5]``
to ``s2_pp1[23]`` (-8.8 ps); ``bank_cfg`` to ``s1_factor`` left the list.

Sign-off
--------

``signoff run signoff/phe_engine.toml -j 12 --record`` on run 8's build:
``SIGNOFF FAIL``, 26 checks passed (lock, size, structure, placement, grid,
bench, design, coverage, crossings, equiv, macros, lvs, electrical,
parasitics, corners, slack 36 of 36, gatesim 24 of 24, rtl 6 of 6, power
79.98 mW, drc, ir 1.035% on VDD and 1.041% on VSS, mutants, routing,
constrained, sdc); three failed:

- ``goals``: ``die_area_um2`` 29,906 against at most 29,900, from the
  2,573-site outline. Fixed in ``01520ed``.
- ``clocks``: clock-pin slew 71.7 ps at TT against 60 on
  ``u_key_norm.bank_cfg[40]_reg/CLK``, 2 of 18,359 pins. Port skew passes
  (30.6 ps at SS against 46.9). The tree builder left ``bank_cfg[40]`` and
  ``bank_cfg[273]`` on branch nets of their gates' trees, each driving 14
  and 16 ``BUFx12`` inputs spread over 60 um. Fixed in ``90c7efb``: a
  register on a net with four or more tree-cell loads moves to the nearest
  leaf of its clock source.
- ``rebuilt``: the checkout's ``views/`` held run 6's copies. Run 8's views
  are committed in ``01520ed``; they are superseded by the closing run's.

The run wrote ``runs/signoff.csv`` in its own checkout only; the committed
copy is not run 8's.

Own checks in the same ``make signoff``: scan shift through all 16 chains of
the final netlist passes (and fails on a cut chain); the four-state test
failed to build the RTL, because ``read_slang`` maps no concurrent
assertion (fixed in ``d42af86``: the test elaborates without assertions, as
synthesis does; then 5 passed); the target judge: ``measure-place`` and
``measure-cts`` fail loop stage balance (spread 103 ps against 100; stage 7
at 470.7 ps, stage 5 at 367.5 ps, at SS on placement parasitics),
``measure-final`` fails it at 164 ps and fails the clock targets (skew 51.4
ps against 40).
