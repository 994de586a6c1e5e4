# phe_engine_l4_eco1 sign-off: the hold ECO on the four-lane derivative's
# release 1.3 database. The targets stand in the locked limits file; the
# ECO's own targets and its frozen start follow the implementation.
include = "signoff/phe_engine_l4_eco1.limits.toml"
design = "design_l4.json"
# A flat block of about 110,000 cells
patience = 4

[files]
synth = "build/l4/flow/results/1_synth.v"
odb = "build/l4/eco1/results/6_final.odb"
gds = "build/l4/eco1/results/6_final.gds"

# Modes: the SDC picks its clocks, case analysis and port budgets by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/phe_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phe_engine.sdc"]

# Macros: the kit ships one typical view each (tt_1.0_25.0), derated 10% in
# the SDC; the kit's register-file models have the wrong ports
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/mem/fakeram_256x64.sv"]

# Reset: rst_n is asynchronous and enters a two-flop synchronizer per domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.meta*", "u_rst_sync_cfg.meta*"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in core_clk and cfg_clk by two flip-flops each"

# In scan_mode the pin bypasses the synchronizers and drives the reset nets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode hands the reset to the tester, which holds rst_n steady while it shifts"

# Commit handshake, cfg_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_toggle*"]
to = ["u_cdc.u_sync_commit.*"]
reason = "commit toggle into the core_clk two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack_toggle*"]
to = ["u_cdc.u_sync_commit_ack.*"]
reason = "commit acknowledge toggle into the cfg_clk two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_regs.shadow*"]
to = ["u_cdc.committed*"]
reason = "shadow set held stable by ctl_regs, which takes no request from the commit write until its acknowledge; captured when the synchronized commit toggle changes"

# Status handshake, core_clk to cfg_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.stat_toggle*"]
to = ["u_cdc.u_sync_stat.*"]
reason = "status toggle into the cfg_clk two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.stat_ack_toggle*"]
to = ["u_cdc.u_sync_stat_ack.*"]
reason = "status acknowledge toggle into the core_clk two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_hold*"]
to = ["u_cdc.status_out*"]
reason = "status snapshot held stable in stat_hold; captured when the synchronized status toggle changes"

# Scan: flip-flops swapped at the floorplan, chains stitched at placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# Hand-off views: committed copies, compared with the ones the flow builds
[[rebuilt]]
committed = "views_l4_eco1/phe_engine.lef"
built = "build/l4/eco1/views/phe_engine.lef"

[[rebuilt]]
committed = "views_l4_eco1/phe_engine_*.lib"
built = "build/l4/eco1/views/phe_engine_*.lib"

[[rebuilt]]
committed = "views_l4_eco1/phe_engine_*.sdc"
built = "build/l4/eco1/views/phe_engine_*.sdc"

# The ECO starts from the release 1.3 database and changes only what the
# statement of work allows a late timing change.
[frozen]
start = "build/l4/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
# No except list: sign-off's placement and cell figures leave fill cells
# out, and an except name that matches no change fails. The ECO lists the
# fill cells it takes out and the refill (eco1_fill_*) in its cell list.

# ECO targets: cells and nets touched, hold at the hand-off, setup kept
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "ir_drop_pct"
max = 2.0
