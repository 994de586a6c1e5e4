#!/usr/bin/env bash
# Unit tests of the control and infrastructure RTL: ctl_regs, cdc, sync2,
# rst_sync, ring and clk_gate, on Verilator with random power-up state.
# LANES=4 runs ctl_tb alone, since only GEOMETRY depends on the lane count.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-3}
case $lanes in
  3) out=${OUT:-$root/build/ctl} ;;
  4) out=${OUT:-$root/build/l4/ctl} ;;
  *) echo "ctl: LANES is 3 or 4"; exit 1 ;;
esac
mkdir -p "$out"
cd "$root"

build() {
  local top=$1
  shift
  verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1 \
    || { cat "$out/$top.build.log"; exit 1; }
}

run() {
  local top=$1
  local seed=$2
  local log="$out/$top.seed$seed.log"
  "$out/$top/$top" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" > "$log" 2>&1 || true
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $top seed $seed"
  else
    echo "FAIL $top seed $seed"
    grep -v "^- " "$log" | tail -n 20
    failed=1
  fi
}

build ctl_tb -GLANES="$lanes" rtl/phe_pkg.sv rtl/sync2.sv rtl/rst_sync.sv rtl/cdc.sv rtl/ctl_regs.sv tests/ctl/ctl_tb.sv
if [ "$lanes" = 3 ]; then
  build ring_tb rtl/clk_gate.sv rtl/ring.sv tb/cells/ICGx1_ASAP7_75t_L.sv tests/ctl/ring_tb.sv
fi

failed=0
for seed in 1 2 3 4 5 6 7 8; do
  run ctl_tb "$seed"
  if [ "$lanes" = 3 ]; then
    run ring_tb "$seed"
  fi
done
exit $failed
