Run 3: delay-driven mapping
===========================

Commit ``8b570d3``, flow through detailed placement, 8 threads.

============================  =========  =========
figure                        run 1      run 3
============================  =========  =========
synthesized cells             84,789     89,061
flip-flops                    19,724     20,021
placed cells                  84,217     87,537
utilization after placement   54.3%      54.3%
WNS, core_clk paths, SS       -136 ps    +0.7 ps
TNS, core_clk paths, SS       -4,942 ps  0
============================  =========  =========

The flow's own report still read WNS -623 ps, on ``u_ctl_regs.ctl_rdata[0]``
to ``scan_out[15]``: the SDC gives each scan port its chain's clock, but
placement read it before stitching, so the ``cfg_clk`` chain's ports were timed
on ``core_clk``. Every register path met.

The project's measurement (``scripts/measure.tcl``) on this database:

::

    PASS slvt: SLVT share 0.00% (0 of 87537 cells), limit 35.0%
    FAIL clones: clone loads: 671 copies, worst 36 (gen_lane[0].u_lane.g_bin[0].u_bin.top0_reg), 18 over 24
    FAIL balance: loop stage worst slacks ps 0:191 1:398 2:528 3:356 4:330 5:211 6:411 7:189, spread 339 against 100
    PASS depth: lane loop depth 8 registers, target exactly 8
    PASS pins: 825 pins, 0 off their edge, 0 of 256 ring bits at unequal heights
    PASS macros: 5 macros, 0 faults
    PASS chains: 16 chains, 568 to 1297 flops, clocks ['cfg_clk', 'core_clk'], 0 faults

Causes and fixes:

- ``top0`` (the rate's top Booth digit) drove all 16 bits of partial-product
  row 7 through inverters, 36 leaf loads. Two kept copies now take a byte
  each.
- Stage balance: stages 0, 5 and 7 carry about 600 ps of logic, stages 1, 2
  and 6 about 300 to 400. Stage 0's worst path is the rate read (well select
  of the eight-entry table, EXT/CF select, Booth encoding), stage 5 the carry
  select with the 16-bit ``p - q``, stage 7 the advance shift with the 16-bit
  in-flow add across neighbouring bins. The planned moves: compute both
  ``p - q`` candidates in stage 5 in parallel with the carry select; move the
  advance-shift multiplexer into stage 6; read the rate table one stage
  earlier. Not done in this session.
- Placement now reads the SDC again after stitching.

After this run the mutants check's build of the RTL (the RTL as Yosys reads
it) failed every case. ``trial_caller``'s recall word, written by a
variable-offset part-select, lost its fields in Yosys's reading, so run 3's
netlist carries a wrong recall. The RTL now writes the word by constant
fields; a 4,000-cycle compare of the RTL with its Yosys reading went from 499
differing TCM writes to none. Run 4 takes all three changes.
