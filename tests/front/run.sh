#!/usr/bin/env bash
# Unit tests of the stream-side units and memory wrappers: ws_if, key_norm,
# res_fmt, nsm_ram, tcm_ram, rsm_ram and the macro models
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FRONT_BUILD:-$root/build/front}
mkdir -p "$out"
rtl=$root/rtl
here=$root/tests/front
vflags=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style)
pass=0
fail=0

build() {
  local top=$1
  shift
  verilator "${vflags[@]}" --top-module "$top" -Mdir "$out/obj_$top" "$@" > "$out/$top.build.log" 2>&1 \
    || { echo "BUILD FAIL $top (see $out/$top.build.log)"; return 1; }
}

run() {
  local dir=$1 exe=$2
  shift 2
  local log
  log=$(cd "$dir" && timeout 60 "$exe" "$@" 2>&1 | grep -v '^- ')
  echo "$log" | grep -v '^TEST' | head -20
  if echo "$log" | grep -q '^TEST PASS'; then
    echo "PASS $(basename "$exe") $*"
    pass=$((pass + 1))
  else
    echo "FAIL $(basename "$exe") $*"
    fail=$((fail + 1))
  fi
}

gate=("$rtl/clk_gate.sv" "$here/icg_model.sv")

# memories and wrappers
if build tb_mem "${gate[@]}" "$rtl"/mem/*.sv "$rtl/nsm_ram.sv" "$rtl/tcm_ram.sv" "$rtl/rsm_ram.sv" "$here/tb_mem.sv"; then
  run "$out" "$out/obj_tb_mem/Vtb_mem"
else
  fail=$((fail + 1))
fi

# result formatter
if build tb_res_fmt "${gate[@]}" "$rtl/res_fmt.sv" "$here/tb_res_fmt.sv"; then
  run "$out" "$out/obj_tb_res_fmt/Vtb_res_fmt" +ready_pct=60
  run "$out" "$out/obj_tb_res_fmt/Vtb_res_fmt" +ready_pct=100
  run "$out" "$out/obj_tb_res_fmt/Vtb_res_fmt" +ready_pct=10
else
  fail=$((fail + 1))
fi

# stream input and key normalizer
if build tb_key_norm "$rtl/phe_pkg.sv" "${gate[@]}" "$rtl/ws_if.sv" "$rtl/key_norm.sv" "$here/tb_key_norm.sv"; then
  for seed in 1 2; do
    mkdir -p "$out/kn$seed"
    python3 "$here/gen_key_norm.py" "$out/kn$seed" "$seed"
    run "$out/kn$seed" "$out/obj_tb_key_norm/Vtb_key_norm"
    run "$out/kn$seed" "$out/obj_tb_key_norm/Vtb_key_norm" +valid_pct=100 +release_max=1
    run "$out/kn$seed" "$out/obj_tb_key_norm/Vtb_key_norm" +valid_pct=30 +reset_at=1500
  done
else
  fail=$((fail + 1))
fi

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
