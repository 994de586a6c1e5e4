#!/bin/sh
# Core smoke test: phe_engine with the cases of tests/cases, under Verilator.
set -e
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/core}
mkdir -p "$out"
files="rtl/phe_pkg.sv rtl/mem/fakeregfile_128x64.sv rtl/mem/fakeregfile_64x64.sv rtl/mem/fakeram_256x64.sv
  rtl/sync2.sv rtl/rst_sync.sv rtl/clk_gate.sv rtl/nsm_ram.sv rtl/tcm_ram.sv rtl/rsm_ram.sv
  rtl/ring.sv rtl/ctl_regs.sv rtl/cdc.sv rtl/ws_if.sv rtl/key_norm.sv rtl/res_fmt.sv
  rtl/trial_caller.sv rtl/bcast.sv $(ls rtl/lane*.sv) rtl/argmin.sv rtl/grid_ctrl.sv rtl/phe_engine.sv"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -y tb/cells --top-module core_tb -Mdir "$out/obj" -o core_tb \
  $files tests/core/core_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
status=0
for c in ${CASES:-key2 key16 grid order2 partial workload}; do
  "$out/obj/core_tb" +case=tests/cases/$c > "$out/$c.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$c.log" && ! grep -q "^BENCH FAIL" "$out/$c.log"; then
    r=PASS
  else
    r=FAIL
    status=1
  fi
  echo "$c: $r: $(grep -m1 '^results' "$out/$c.log")"
done

# every port, every cycle, against release 1.1
bash tests/core/diff.sh || status=1
exit $status
