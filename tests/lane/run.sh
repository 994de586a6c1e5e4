#!/bin/sh
# Lane unit test: build the Verilator testbench and run it on the reference-model
# vectors (tests/cases/lane) and on the cycle stream with stalls, rate writes and
# exact rounding ties (tests/cases/lane/slots, from tests/lane/gen_slots.py).
# Arguments run one case folder alone: a folder and its format (model or slots).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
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

# one run a case; the test fails when any run does not end in PASS
run_case() {
  result=$("$obj/Vlane_tb" +case="$1" +format="$2" | grep -v '^-')
  echo "$result"
  echo "$result" | tail -n 1 | grep -q '^PASS'
}

if [ $# -gt 0 ]; then
  run_case "$1" "${2:-model}"
else
  status=0
  run_case "$root/tests/cases/lane" model || status=1
  run_case "$root/tests/cases/lane/slots" slots || status=1
  exit $status
fi
