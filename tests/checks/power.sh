#!/bin/bash
# Shows that the clock-gating figures come out as worked by hand on a small run
# folder, and that the script fails with its message on each bad input.
set -u
cd "$(dirname "$0")/../.."
figures="python3 scripts/power_figures.py"
good=tests/cases/power/good
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Good folder: 3 macro clock pins at 25, 10 and 5% of core_clk; 2 of 4 registers
# behind a gate, whose core_clk registers see 4 of 6 free pulses
out=$($figures --run "$good" 2>&1)
if [ $? -eq 0 ] && [ "$out" = "$(cat tests/cases/power/good.txt)" ]; then
  passed=$((passed + 1)); echo "ok: $good gives tests/cases/power/good.txt"
else
  failed=$((failed + 1)); echo "MISS: $good does not give tests/cases/power/good.txt"
  diff <(echo "$out") tests/cases/power/good.txt
fi

# expect NAME PATTERN ARGUMENTS: the script must fail and print PATTERN
expect() {
  local name="$1" pattern="$2"
  shift 2
  local out
  out=$($figures "$@" 2>&1)
  local status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $name fails: $out"
  else
    failed=$((failed + 1)); echo "MISS: $name gave status $status"; echo "$out"
  fi
}

# bad copies of the good folder, one fault each
copy() {
  rm -rf "$work/$1"
  cp -r "$good" "$work/$1"
  echo "$work/$1"
}
run=$(copy no_clock)
sed -i '/activity(core_clk)/d' "$run/activity/activity.tcl"
expect no_clock "no activity for the clock port core_clk" --run "$run"
run=$(copy no_enable)
sed -i '/u_tcm.u_macro.ren_in/d' "$run/activity/activity.tcl"
expect no_enable "no activity for u_tcm.u_macro/ren_in" --run "$run"
run=$(copy no_register)
sed -i '/u_lane.r2_reg.CLK/d' "$run/activity/activity.tcl"
expect no_register "no activity for u_lane.r2_reg/CLK" --run "$run"
run=$(copy bad_number)
sed -i 's/{1e+09 0.25}/{1e+09 0.25x}/' "$run/activity/activity.tcl"
expect bad_number "not a number" --run "$run"
run=$(copy truncated)
head -n 40 "$good/layout/final.v" > "$run/layout/final.v"
expect truncated "the netlist is truncated" --run "$run"
run=$(copy undriven_clock)
sed -i 's/\.CLK(gclk_alias)/.CLK(q3)/' "$run/layout/final.v"
expect undriven_clock "clock net q3 reaches neither a clock port nor a clock gate" --run "$run"
run=$(copy no_macro)
sed -i 's/^ fakeregfile_64x64 / other_64x64 /; s/^ fakeram_256x64 / other_256x64 /' "$run/layout/final.v"
expect no_macro "no instance of" --run "$run"
run=$(copy no_power)
sed -i 's/"power_mw"/"total_mw"/' "$run/report.json"
expect no_power "no power_mw" --run "$run"
expect no_netlist "netlist missing" --netlist "$work/none.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
