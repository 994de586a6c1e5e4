# phe_engine_l4_eco1: the hold ECO on the four-lane derivative's released
# database. It keeps the derivative's limits unchanged, which are the
# limits of the Ambato-PHE statement of work, section Targets.
# Locked: the project's signoff/phe_engine_l4_eco1.toml includes this file and
# adds what follows the implementation (files, modes, macros, crossings) and
# the ECO's own targets and [frozen] table.

kind = "block"
kit = "asap7"
# Size: twice the statement of work's estimate of 50,000 placed cells, which
# it makes at the planned four lanes (sign-off allows 1.5 times this setting).
cells = 100000

[limits]
# IR drop: static, 3% per rail.
ir_drop_pct = 3

[timing]
# Longest bound on a crossing or an asynchronous input: one core_clk period.
max_delay_ns = 0.833

# Clocks. Functional: core_clk at the derivative's 1,200 MHz grade (833 ps),
# within the statement of work's 938 ps; cfg_clk 200 MHz asynchronous.
# Uncertainty [hold, setup]: 8 ps hold; setup 28 ps on core_clk, 150 ps on cfg_clk.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz on both clock ports.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets, functional mode. Named interfaces first; "*" covers the rest.
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.330]      # neighbouring engine abuts

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.330]     # neighbouring engine abuts

[[timing.port]]
name = "ws_*"
modes = ["func"]
input_ns = [0.0, 0.375]      # staging buffer abuts
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.470]      # DMA sits across the die
output_ns = [0.0, 0.470]
load_ff = 10

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 2.25]       # control register port, on cfg_clk
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan shift mode: every port at 30% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
# Signals on M1 to M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 1.5 mW per macro instance, added to the workload's power for IR drop.
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5, fakeram_256x64 = 1.5 }

# Four lanes: a grid level takes four passes.
[[goal]]
figure = "bench_passes_per_level"
min = 4
max = 4

# Throughput: at most 1,650 cycles per well sustained at four lanes.
[[goal]]
figure = "bench_cycles_per_well"
max = 1650

# Latency: lane loop at most 8 cycles; ring exactly 2 cycles.
[[goal]]
figure = "bench_loop_latency_cycles"
max = 8

[[goal]]
figure = "bench_ring_latency_cycles"
min = 2
max = 2

# Outline: 1.5:1 rectangle, long edges west and east, at 54% starting
# utilization of the derivative's RTL freeze. That outline measured
# 147.690 x 220.320 um (32,539.1 um2), so the die may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 32540
