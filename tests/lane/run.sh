#!/bin/sh
# Lane unit test: build the Verilator testbench and run it on one case folder
# (default the reference-model vectors; a second argument "slots" selects the
# cycle-stream format).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=${1:-$root/tests/cases/lane}
format=${2:-model}
obj=$root/build/lane/obj
mkdir -p "$obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
  --top-module lane_tb -Mdir "$obj" \
  "$root/rtl/phe_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/clk_gate.sv" \
  "$root/rtl/lane_add.sv" \
  "$root/rtl/lane_bin.sv" \
  "$root/rtl/lane_square.sv" \
  "$root/rtl/lane.sv" \
  "$root/tests/lane/lane_tb.sv" > "$obj/build.log" 2>&1
"$obj/Vlane_tb" +case="$case_dir" +format="$format" | grep -v '^-'
