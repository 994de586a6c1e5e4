Release 1.2 trials
==================

Trials toward a core_clk period of 833 ps. Times are setup at SS in ps,
with clocks propagated after the tree, unless a line says otherwise.

Where the time goes at 833 ps
-----------------------------

Trial A takes release 1.1 as it stands (netlist of ``82d3e4b``, synthesized
for 700 ps, flow of 1.1) with the SDC's period alone changed to 833 ps,
through placement and the tree stage at 8 threads. Before it, 1.1's final
database was timed at 833 ps on its own extracted parasitics: WNS -87.5 ps,
TNS -23.7 ns, 591 failing endpoints (``u_trial_caller`` -87.5, ``u_argmin``
-84.0, ``u_grid_ctrl`` -83.1, ``u_key_norm`` -67.4, ``u_ws_if`` -63.1, the
lanes -20, ``u_res_fmt`` -18.6).

=======================  ==================  =========================================
stage (trial A)          setup WNS / TNS     note
=======================  ==================  =========================================
placement (ideal clock)  -74.6 / -5,495      84,275 cells, utilization 0.546
tree, before repair      -98.6 / -15,340     skew at TT 63.3 ps, insertion 299.4 ps
tree, after repair       -73.8 / -7,968      2,816 hold cells, 969 s
=======================  ==================  =========================================

Failing endpoints after the tree, by unit (``scripts/path_split.py`` on the
worst 400 core_clk paths, the tree stage's database timed at SS alone with
the tree's clock wire setting):

================  =========  =======  ===============  =====================================
unit              endpoints  worst    under -50 ps     worst path
================  =========  =======  ===============  =====================================
trial_caller      79         -73.8    54               ``s1_factor[17]`` to ``s2_pp2[22]``
grid_ctrl         50         -68.6    16               ``key_norm.bank_cfg[432]`` to ``center_cf[13]``
argmin            181        -40.7    0                ``win_well[1]`` to ``best_sse[122]``
ws_if             1          -14.7    0                ``key_norm.info_well[0]`` to ``beat_data[74]``
res_fmt           43         -12.1    0                ``rs_tready`` to ``rs_tdata[12]``
key_norm          15         -7.4     0                ``q7[0]`` to ``norm_m[12]``
lanes             2          -4.5     0                ``rst_sync_core.rst_q`` to lane 0's gate enable
================  =========  =======  ===============  =====================================

The worst path of each unit, split (ps; skew is the launch clock's arrival
less the capture's, before the reconvergence credit; derate is the 5% on
the branches beyond the two clock paths' common point):

================  ======  =======  =====  ====  ======  =====  =====
unit              launch  capture  skew   CRPR  derate  cells  wires
================  ======  =======  =====  ====  ======  =====  =====
trial_caller      424.0   362.4    61.6   28.8  15.3    817.5  5.5
grid_ctrl         437.5   364.1    73.4   28.8  16.0    791.5  8.0
argmin            445.9   387.3    58.6   39.9  9.0     792.0  11.1
ws_if             410.9   381.2    29.7   21.8  21.3    762.7  23.4
================  ======  =======  =====  ====  ======  =====  =====

Logic is most of every path: 760 to 820 ps of cells, against the 805 ps
that the period leaves after the 28 ps uncertainty. The clock costs 20 to
45 ps a path after the reconvergence credit: on placement parasitics the
wires sit inside the cell delays. The launch and capture registers of the
worst ``trial_caller`` path lie a few microns apart, 6.7 ps apart at TT, but
under different branches below ``clkbuf_1_1_0``, so the 5% derates act on
about 200 ps of separate tree at SS. At TT the tree's skew of 63.3 ps is set
by two ``res_fmt`` entry gates of 33 registers each (267.7 and 328.7 ps mean
arrival); without them the registers span 283.7 to 314.3 ps.

The failing products of ``trial_caller`` are ripple structures: the 16x7
partial product ``s2_pp2`` takes about 23 XOR and AND levels. ABC had met
its 700 ps target on them in its own model, which times no wires, no
clock and light loads, so the target did not bind. The same netlist
synthesized for 595 ps changes by 11.5 um2, and for 495 ps by 57.4 um2
(13,223.4 against 13,166.0 um2). Timed alone (SS, ideal clocks, no wires
and no repair), ``trial_caller``'s worst endpoint goes from -90.2 ps at 700
to -13.0 at 595, and at 495 none lies below +50 ps. Synthesis for 395 ps
costs 617.6 um2 and is not used.
