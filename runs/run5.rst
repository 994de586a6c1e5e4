Run 5: first routed layout
==========================

Commit ``9ec35c4`` (the RTL of run 4, the balanced clock gates and the new hold
margins), ``make place cts grt route``, then ``make finish views`` at
``854baef`` (the GDS stream fix), 8 threads. Synthesis 3 minutes, floorplan
3, placement 15, clock tree 5, global route 8, detailed route 18, final
report, GDS and views 12. ``runs/run5_excerpt.txt`` holds the tools' lines.

Clock tree
----------

``flow/scripts/gate_balance.tcl`` moved 17 of the 27 clock gates to earlier
tree nets and removed 3 tree buffers left without loads. The lanes' gates,
each ahead of 4,400 to 4,500 registers with 208 to 239 ps of subtree at SS,
now hang on nets at 167 to 194 ps in place of 139 to 169.

=============================  ===============  ===============
figure                         run 4            run 5
=============================  ===============  ===============
hold-repair cells after tree   29,305           6,875
setup after tree repair, SS    -7.2 / -14.8     -2.0 / -5.2
``core_clk`` skew at TT        78.9 ps          70.7 ps
``core_clk`` insertion at TT   285.6 ps         300.0 ps
``cfg_clk`` skew at TT         8.7 ps           8.5 ps
=============================  ===============  ===============

The skew target (40 ps) is still missed. At TT the register groups' median
latencies lie between 293 and 328 ps; the outliers are the 16 well-entry gates
of ``res_fmt`` (median 323.6 ps), ``res_fmt``'s datapath gate (320.1) and ring
stage 2 (320.5), late by about 20 ps, and a few lane-0 registers at 269 ps. A
second and third balancing pass on a scratch copy did not converge (17 gates
moved again in the third), so the stage keeps one pass.

Global and detailed route
-------------------------

Global route on M2 to M7: no overflow; M2 43.4%, M3 45.7%, M4 17.5%, M5 6.9%,
M6 4.4%, M7 0.2%. Setup on global-route parasitics -47.3 ps at SS, -10.5 ps
(TNS -121.7) after 1,140 repair cells; hold met at SS and FF. The worst path
runs from ``u_key_norm.bank_cfg[133]`` to ``u_trial_caller.s1_factor[19]``
(the flow factor 2^14 + f * ``ie_est``, a 6 x 14 product in one stage).

Detailed route: 0 violations after 18 minutes. Extracted at SS and FF (one
``read_spef`` a corner): setup met at both, worst +15.7 ps at SS; hold -2.2 ps
at SS (TNS -4.4) and -5.0 ps at FF (TNS -31.2), on ring stage 1 to stage 2 and
on two port inputs. These misses are what the timing ECO stage is for.

Sign-off, part run
------------------

``signoff run --only drc,lvs,power,ir,equiv,rtl,crossings,routing,antenna,
placement,macros,grid`` on this layout (``-j 4``):

==========  ======  ==================================================
check       result  figure or cause
==========  ======  ==================================================
placement   pass    die 31,197 um2, core 30,232 um2, cells 15,527 um2
grid        pass
macros      pass
equiv       pass    final netlist equal to the synthesized one
crossings   pass    10 of 10
power       pass    86.6 mW on the workload
ir          pass    fed over the M9 pins
routing     pass    482,370 um of signal wire; only the stale pending row failed
drc         pass    66 of 330 windows; only the stale pending row failed
lvs         pass    traced to the cells' pins; only the stale pending row failed
antenna     N/A     the kit has no antenna rules
rtl         fail    772 of 22,783 registers unmatched or differing
==========  ======  ==================================================

The rtl check matched none of the lanes' SSE ring flip-flops: synthesis read
the unpacked ring as a memory and named its bits ``sse_ring[0][0..239]``,
while the check's reading names them per word; the ring's words are alike, so
no other match was found, and the registers they feed stay unproved. The ring
is now a packed vector (run 6). The other unmatched registers are listed in
the run 6 record.

An earlier ``--only gatesim,size,structure`` on the placed database of this
RTL passed gatesim (24 of 24) and size, and failed structure on one unread
input, ``ws_tlast``; run 6's RTL checks the framing and counts its errors.
