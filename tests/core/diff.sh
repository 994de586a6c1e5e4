#!/usr/bin/env bash
# Port-by-port comparison of the RTL with a reference release (default 1.1) under
# Verilator. The reference tree is exported from git into the build folder, and
# its sources are copied with every module and package renamed with the prefix
# ref_, so both designs stand in one bench (tests/core/diff_tb.sv).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
reference=${REFERENCE:-v1.1}
out=${DIFF_BUILD:-build/diff}
rm -rf "$out/ref" "$out/ref_tree"
mkdir -p "$out/ref" "$out/ref_tree"
git archive "$reference" | tar -x -C "$out/ref_tree"
echo "reference $reference ($(git rev-parse --short "$reference^{commit}"))"

# reference sources, renamed
ref_files=()
for f in $(jq -r '.files[]' "$out/ref_tree/design.json"); do
  cp "$out/ref_tree/$f" "$out/ref/$(basename "$f")"
  ref_files+=("$out/ref/$(basename "$f")")
done
names=$(grep -hoE '^\s*(module|package)\s+\w+' "${ref_files[@]}" | awk '{print $2}' | sort -u)
rename=()
for n in $names; do
  rename+=(-e "s/\\b$n\\b/ref_$n/g")
done
sed -i "${rename[@]}" "${ref_files[@]}"

# design sources as design.json lists them
dut_files=$(jq -r '.files[]' design.json)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -y tb/cells --top-module diff_tb -Mdir "$out/obj" -o diff_tb \
  $dut_files "${ref_files[@]}" tests/core/diff_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# runs: case, then stimulus settings
runs=(
  "workload +seed=1"
  "workload +seed=2 +valid_pct=40 +ready_pct=30 +read_pct=30"
  "backpressure +seed=3 +valid_pct=70 +ready_pct=5 +read_pct=50"
  "frame +seed=4 +tlast_flip_pct=10 +read_pct=20"
  "reconfig +seed=5 +read_pct=20 +write_pct=10 +commit_pct=3"
  "partial +seed=6 +valid_pct=60 +ready_pct=50"
  "gain +seed=7 +read_pct=10"
  "key2 +seed=8 +valid_pct=50 +write_pct=5 +commit_pct=2"
  "key16 +seed=9 +ready_pct=70"
  "grid +seed=10 +valid_pct=90 +ready_pct=90 +read_pct=40"
  "order2 +seed=11 +ring_pct=100"
  "workload +seed=12 +reset_at=9000 +read_pct=30"
  "reset +seed=13 +reset_at=30000 +valid_pct=50 +ready_pct=50"
)
status=0
for r in "${runs[@]}"; do
  set -- $r
  c=$1
  shift
  name="$c$(echo "$*" | tr -d ' +' | tr '=' '-')"
  # zero and random power-up state; the assertions, which judge cycles before the
  # reset has acted, and the data outputs outside their valids only from the zero start
  for init in 0 2; do
    log="$out/$name.init$init.log"
    extra=(+every_cycle)
    if [ "$init" -ne 0 ]; then
      extra=(+verilator+noassert)
    fi
    "$out/obj/diff_tb" +case=tests/cases/$c "$@" +verilator+rand+reset+$init +verilator+seed+$((${#name} * 7 + init + 1)) \
      "${extra[@]}" > "$log" 2>&1 || true
    if [ "$(grep -v "^- " "$log" | tail -n 1)" = "DIFF PASS" ]; then
      echo "PASS $c $* init $init: $(grep -m1 '^compared' "$log")"
    else
      echo "FAIL $c $* init $init:"
      grep -m5 "DIFF FAIL" "$log" || tail -5 "$log"
      status=1
    fi
  done
done
exit $status
