#!/usr/bin/env bash
# Scan shift test of the placed netlist. The netlist is written from a copy of
# the placed database, its scan chains are traced from scan_in to scan_out, and
# Verilator shifts a pseudo-random stream through all 16 chains with cell
# models from the ASAP7 SS Liberty files. A copy with one SI pin tied low must
# fail both the trace and the shift.
#
#   SCAN_ODB     placed database (default the flow's, FLOW_DIR/results/3_place.odb)
#   SCAN_REPORT  flow's scan chain report to compare (default: the flow's, when SCAN_ODB is the default)
#   SCAN_BUILD   scratch folder (default FLOW_DIR/../scan/test)
#   SCAN_CUT     chain whose middle flop loses its SI in the damaged copy (default 5)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
flow_dir=${FLOW_DIR:-build/flow}
[[ $flow_dir = /* ]] || flow_dir=$root/$flow_dir
out=${SCAN_BUILD:-$flow_dir/../scan/test}
default_odb=$flow_dir/results/3_place.odb
odb=${SCAN_ODB:-$default_odb}
if [ -z "${SCAN_REPORT+x}" ] && [ "$odb" = "$default_odb" ]; then
  SCAN_REPORT=$flow_dir/reports/scan_chains.txt
fi
report=${SCAN_REPORT:-}
cut_chain=${SCAN_CUT:-5}
macros=(fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64)
pass=0
fail=0
start=$SECONDS

ok() {
  echo "PASS $1"
  pass=$((pass + 1))
}

bad() {
  echo "FAIL $1"
  fail=$((fail + 1))
}

finish() {
  # keep the simulators and logs, not their C++, objects and headers compiled ahead
  rm -f "$out"/obj_*/*.cpp "$out"/obj_*/*.o "$out"/obj_*/*.a "$out"/obj_*/*.d "$out"/obj_*/*.gch
  echo "scan-test: $pass passed, $fail failed ($((SECONDS - start)) s)"
  [ "$fail" -eq 0 ] && [ "$pass" -gt 0 ]
  exit $?
}

for tool in openroad yosys verilator python3; do
  command -v "$tool" > /dev/null || { bad "tool $tool not found"; finish; }
done
[ -f "$odb" ] || { bad "placed database $odb not found"; finish; }
rm -rf "$out"
mkdir -p "$out"

# Snapshot of the database and report, since a running flow rewrites them
cp "$odb" "$out/place.odb"
if [ -n "$report" ]; then
  [ -f "$report" ] || { bad "scan chain report $report not found"; finish; }
  cp "$report" "$out/scan_chains.txt"
fi
echo "scan: database $odb${report:+, report $report}"

# Netlist
cat > "$out/write_netlist.tcl" <<EOF
read_db $out/place.odb
write_verilog $out/phe_engine_place.v
EOF
openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
[ -s "$out/phe_engine_place.v" ] || { bad "netlist not written (see $out/write_netlist.log)"; finish; }

# Cell models
python3 "$here/cell_models.py" "$out/cells.v" "$out/lib" "$out/phe_engine_place.v" \
  "${macros[@]/#/--macro=}" || { bad "cell models"; finish; }

# Chains of the netlist; the damaged copy cuts the middle of one chain
trace_args=("$out/phe_engine_place.v" "$out/chains.txt")
[ -n "$report" ] && trace_args+=(--report "$out/scan_chains.txt")
if python3 "$here/chains.py" "${trace_args[@]}" > "$out/trace.log" 2>&1; then
  ok "trace: $(tail -n 1 "$out/trace.log")"
else
  bad "trace: $(tail -n 1 "$out/trace.log")"
fi
cat "$out/trace.log"
cut_len=$(awk -v c="$cut_chain" '$1 == "chain" && $2 == c {print $3}' "$out/chains.txt")
if [ -z "$cut_len" ] || [ "$cut_len" -lt 2 ]; then
  bad "chain $cut_chain too short to cut"
  finish
fi
cut_pos=$((cut_len / 2))
python3 "$here/chains.py" "$out/phe_engine_place.v" /dev/null \
  --cut "$cut_chain" "$cut_pos" "$out/phe_engine_cut.v" > "$out/cut.log" 2>&1
grep '^cut:' "$out/cut.log" || { bad "damaged copy not written (see $out/cut.log)"; finish; }
if python3 "$here/chains.py" "$out/phe_engine_cut.v" "$out/chains_cut.txt" > "$out/trace_cut.log" 2>&1; then
  bad "trace of the damaged copy finds no break"
elif grep -q "^chain *$cut_chain: BROKEN" "$out/trace_cut.log"; then
  ok "trace of the damaged copy: $(grep "^chain *$cut_chain: BROKEN" "$out/trace_cut.log")"
else
  bad "trace of the damaged copy: chain $cut_chain not reported broken"
fi

# Both simulators built side by side, one thread each, C++ unoptimized (the runs take under a second)
build() {
  local name=$1 netlist=$2
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_tb -Mdir "$out/obj_$name" -o scan_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$out/cells.v" "$root"/rtl/mem/*.sv "$netlist" "$here/scan_tb.sv" > "$out/build_$name.log" 2>&1
}
build_start=$SECONDS
build good "$out/phe_engine_place.v" &
good_job=$!
build cut "$out/phe_engine_cut.v" &
cut_job=$!
wait $good_job
good_rc=$?
wait $cut_job
cut_rc=$?
echo "scan: Verilator builds $((SECONDS - build_start)) s"

# Expected lengths and inversions from the intact netlist, for both runs
plusargs=()
while read -r word chain length inverted _; do
  [ "$word" = chain ] && [ "$length" -gt 0 ] && plusargs+=("+len$chain=$length" "+inv$chain=$inverted")
done < "$out/chains.txt"

if [ $good_rc -ne 0 ]; then
  bad "build of the netlist (see $out/build_good.log)"
else
  "$out/obj_good/scan_sim" "${plusargs[@]}" > "$out/shift.log" 2>&1
  rc=$?
  grep '^scan' "$out/shift.log"
  if [ $rc -eq 0 ] && grep -q '^SCAN PASS' "$out/shift.log"; then
    ok "shift: $(grep '^scan:' "$out/shift.log")"
  else
    bad "shift: $(grep '^scan:' "$out/shift.log" || echo "no result, see $out/shift.log")"
  fi
fi

if [ $cut_rc -ne 0 ]; then
  bad "build of the damaged copy (see $out/build_cut.log)"
else
  "$out/obj_cut/scan_sim" "${plusargs[@]}" > "$out/shift_cut.log" 2>&1
  rc=$?
  fails=$(grep -c '^scan chain .*FAIL' "$out/shift_cut.log")
  if [ $rc -ne 0 ] && [ "$fails" -eq 1 ] && grep -q "^scan chain $cut_chain: .*FAIL" "$out/shift_cut.log"; then
    ok "shift of the damaged copy: $(grep "^scan chain $cut_chain:" "$out/shift_cut.log")"
  else
    bad "shift of the damaged copy: exit $rc, $fails chains fail, chain $cut_chain not caught alone"
    grep '^scan' "$out/shift_cut.log"
  fi
fi
finish
