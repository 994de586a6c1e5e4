#!/bin/sh
# Core smoke test: phe_engine with the cases of tests/cases, under Verilator.
# LANES=4 builds the four-lane derivative through its define.
set -e
cd "$(dirname "$0")/../.."
lanes=${LANES:-3}
case $lanes in
  3)
    out=${BUILD_DIR:-build/core}
    defines=""
    ;;
  4)
    out=${BUILD_DIR:-build/l4/core}
    defines="-DPHE_LANES=4"
    ;;
  *)
    echo "core: LANES is 3 or 4, the lane counts that the cases hold for"
    exit 1
    ;;
esac
mkdir -p "$out"
files="rtl/phe_pkg.sv rtl/mem/fakeregfile_128x64.sv rtl/mem/fakeregfile_64x64.sv rtl/mem/fakeram_256x64.sv
  rtl/sync2.sv rtl/rst_sync.sv rtl/clk_gate.sv rtl/nsm_ram.sv rtl/tcm_ram.sv rtl/rsm_ram.sv
  rtl/ring.sv rtl/ctl_regs.sv rtl/cdc.sv rtl/ws_if.sv rtl/key_norm.sv rtl/res_fmt.sv
  rtl/trial_caller.sv rtl/bcast.sv $(ls rtl/lane*.sv) rtl/argmin.sv rtl/grid_ctrl.sv rtl/phe_engine.sv"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -y tb/cells --top-module core_tb -Mdir "$out/obj" -o core_tb $defines \
  $files tests/core/core_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
status=0
for c in ${CASES:-key2 key16 grid order2 partial workload recall}; do
  # RSM words and recalled calls from the model at this lane count
  if ! python3 tests/core/gen_replay.py "tests/cases/$c" "$lanes" "$out/$c.replay.hex" > "$out/$c.log" 2>&1; then
    echo "$c: FAIL: $(tail -n 1 "$out/$c.log")"
    status=1
    continue
  fi
  "$out/obj/core_tb" +case=tests/cases/$c +lanes=$lanes +replay="$out/$c.replay.hex" >> "$out/$c.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$c.log" && ! grep -q "^BENCH FAIL" "$out/$c.log"; then
    r=PASS
  else
    r=FAIL
    status=1
  fi
  echo "$c: $r: $(grep -m1 '^results' "$out/$c.log"); $(grep -m1 '^passes' "$out/$c.log")"
done

# every port, every cycle, against release 1.1
if [ "$lanes" = 3 ]; then
  bash tests/core/diff.sh || status=1
else
  echo "diff: not run at $lanes lanes; release 1.1 is a three-lane build, and its RTL at four lanes is this one"
fi
exit $status
