Run 18: release 1.2's deciding run with the fixed bench
=======================================================

Run 18 is a fresh clone of ``f03dbeb`` with an empty build folder: the own
steps of ``make signoff`` at 12 threads without its sign-off step (20:54 to
22:14 UTC, 4,762 s), then ``signoff run signoff/phe_engine.toml -j 12
--record`` on the same build with run 18's views copied into ``views/``. It
carries three changes over run 17:

- The bench's reset sweep places each reset by core_clk edges counted from
  the request (design review, K6; release 1.2 trials, section The bench's
  reset sweep at 833 ps (K6)).
- Setup repair holds every cell that hold repair inserted, beside the cells
  of hold paths under 20 ps. Run 17 swapped one hold cell, ``hold6690``, to
  SLVT.
- Each stage after the tree reads the SDC again once its parasitics are in,
  so the port budgets count from the register nearest the wired mean, as
  sign-off's do. The ECO's wrapped delay commands and its 4 ps port
  allowance are gone (implementation plan, section Closure after routing).

Synthesis, floorplan and placement equal run 17's. The tree stage already
read its SDC after the placement estimate, and its setup repair runs before
any hold cell exists, so it also equals run 17's to within one clock cell.

=================  ==================================================================================
stage              result
=================  ==================================================================================
placement          83,917 cells, 12,237.8 um2, utilization 0.543; setup 0.0 ps at SS (ideal clock)
clock tree         setup -3.8 ps at SS after repair; skew at TT 41.9 ps, insertion 292.8 ps; 2,821
                   hold cells, 628 s
global route       no overflow; setup -0.8 ps at SS after repair (454 repair cells); setup repair held
                   2,821 hold cells and 11 cells of hold paths under 20 ps
detailed route     0 violations, 649 s
ECO                routed: setup +16.0 ps, hold -4.8 ps at FF (run 17: +14.3, -12.9 with the 4 ps
                   allowance); round 1: +8.9 / +0.1 ps; round 2 kept: setup +16.5 ps, hold +7.7 ps,
                   180 nets changed, 1,798 s; setup repair held 3,259 and 3,288 hold cells
=================  ==================================================================================

Sign-off gave ``SIGNOFF PASS``, 28 passed (not applicable: lock, frozen,
antenna, levels, faults, record). ``record`` wrote 19 figures to
``runs/signoff.csv``.

==========================================  ===================  ===================
figure (sign-off)                           run 18 (833 ps)      run 17 (833 ps)
==========================================  ===================  ===================
verdict                                     ``SIGNOFF PASS``     ``SIGNOFF OPEN``
bench, coverage, mutants, gatesim           16 of 16, pass,      15 of 16, open,
                                            26 of 30, 24 of 24   not judged, 22 of 24
setup at SS, TT, FF                         +15.9, +114.3,       +15.5, +114.6,
                                            +157.8 ps            +158.1 ps
hold at SS, FF (both modes)                 +11.6 ps, +7.7 ps    +20.7 ps, +7.2 ps
clock skew at TT (plan, ``measure-final``)  41.9 ps              41.9 ps
port skew at SS, clock-pin slew at TT       32.1 ps, 29.2 ps     31.8 ps, 26.4 ps
cell area                                   13,027.2 um2         13,031.7 um2
placed cells                                91,099               91,144
power at TT, workload                       54.99 mW             54.98 mW
IR drop                                     0.778%               0.778%
SLVT cells, hold cells in SLVT              44, 0                45, 1
==========================================  ===================  ===================

The worst setup path is the ``ws_tvalid`` port path into the skid register
(``u_ws_if.skid_data[49]``, +15.9 ps at SS), then ``rs_tready`` into
``res_fmt``'s output register (+18.9 ps). The worst hold at FF is the macro
input ``u_key_norm.norm_m[4]`` to NSM0 (+7.7 ps), and at SS the
``scan_in[4]`` port path (+11.6 ps). The ECO read that port path at +12.3
ps, 0.7 ps above sign-off, as the probe of run 17's database predicted
(0.67 ps in ``shift``); the ECO's 10 ps hold margin covers it. Without the
4 ps allowance the port paths end 9 ps lower than in run 17, still 5.6 ps
above the hand-off 6 ps.

Power by group at TT on the workload (sign-off ``power``): macro 9.62,
clock 16.88, sequential 20.60, combinational 7.88 mW; internal 33.72,
switching 13.01, leakage 0.76 mW. ``make vt-share``: 44 SLVT cells, 0.05% of
cells, 5.0 um2 (0.04% of cell area), 0.93 of 142.5 uW of leakage at TT
(0.65%), and 0 of 3,344 hold cells in SLVT, so the row ``slvt_hold_cell``
is removed.

The own checks passed but for ``measure-cts`` and ``measure-final``, which
fail the plan's skew target alone (41.9 against 40 ps, pending row
``clock_skew``). Loop stage balance 61 ps, loop depth 8, clone loads 19, 16
chains of 381 to 965 flip-flops traced by ``scan-test``. Sign-off
``mutants``: 26 of 30 caught (86.7%), control 19 of 20 (95.0%), the five
survivors of release 1.1. ``coverage``: lines 99.6%, branches 97.9%.

Not run: the lock comparison, since the clone lies where no lock is
(``lock`` not applicable). The release run is run 19 (release record,
release 1.2), which reproduced run 18 from ``25b1803``.
