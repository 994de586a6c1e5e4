#!/usr/bin/env bash
# Four-state check after reset on Icarus: the RTL (elaborated by Yosys, since
# Icarus does not parse all of it) and the synthesized netlist (with cell models
# from the ASAP7 SS Liberty files) start from all X, take the minimum reset and
# must show no X or Z on ws_tready, rs_tvalid, rs_tlast, ring_out_valid,
# scan_out and ctl_ack afterwards. Copies with the reset of rs_tvalid's
# register (tvalid_q) removed must fail.
#
#   XPROP_SYNTH  synthesized netlist (default the flow's, FLOW_DIR/results/1_synth.v; fails when absent)
#   DESIGN_JSON  design file whose files and defines give the RTL (default design.json)
#   XPROP_BUILD  scratch folder (default FLOW_DIR/../scan/xprop)
#   XPROP_CYCLES core_clk cycles checked after reset (default 256)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop
flow_dir=${FLOW_DIR:-build/flow}
[[ $flow_dir = /* ]] || flow_dir=$root/$flow_dir
out=${XPROP_BUILD:-$flow_dir/../scan/xprop}
synth=${XPROP_SYNTH:-$flow_dir/results/1_synth.v}
design=${DESIGN_JSON:-design.json}
cycles=${XPROP_CYCLES:-256}
macros=(fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64)
pass=0
fail=0
skip=0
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
  echo "xprop-test: $pass passed, $fail failed, $skip skipped ($((SECONDS - start)) s)"
  [ "$fail" -eq 0 ] && [ "$pass" -gt 0 ]
  exit $?
}

for tool in yosys iverilog vvp jq python3; do
  command -v "$tool" > /dev/null || { bad "tool $tool not found"; finish; }
done
rm -rf "$out"
mkdir -p "$out/mutant"
cd "$root"

# RTL to plain Verilog: processes become muxes, so an X select gives X. Assertions are no logic and
# read_slang does not map the RTL's concurrent ones, so they are left out, as in synthesis
elaborate() {
  local name=$1
  shift
  yosys -q -p "read_slang --ignore-assertions ${defines[*]} $* tb/cells/ICGx1_ASAP7_75t_L.sv --top phe_engine; hierarchy -top phe_engine; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/$name.v" \
    > "$out/$name.elab.log" 2>&1
}

compile() {
  local name=$1
  shift
  iverilog -g2012 -o "$out/$name.vvp" -s xprop_tb "$@" "$here/xprop_tb.sv" > "$out/$name.compile.log" 2>&1
}

# run NAME EXPECT LABEL [PLUSARGS]: EXPECT pass, or the output that must be caught
run() {
  local name=$1 expect=$2 label=$3
  shift 3
  local log=$out/run_$(echo "$label" | tr -c 'A-Za-z0-9\n' _).log
  vvp -n "$out/$name.vvp" +cycles="$cycles" "$@" > "$log" 2>&1
  local rc=$?
  grep '^xprop' "$log"
  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q '^XPROP PASS' "$log"; then
      ok "$label: $(grep '^xprop:' "$log")"
    else
      bad "$label: $(grep '^xprop:' "$log" || echo "no result, see $log")"
    fi
  else
    local caught
    caught=$(grep '^xprop .*FAIL' "$log" | cut -d' ' -f2 | tr -d : | tr '\n' ' ')
    if [ $rc -ne 0 ] && grep -q "^xprop $expect: .*FAIL" "$log"; then
      ok "$label: caught, unknown after reset: $caught"
    else
      bad "$label: exit $rc, $expect not caught (unknown after reset: ${caught:-none})"
    fi
  fi
}

# RTL, and a copy whose rs_tvalid register has no reset
mapfile -t files < <(jq -r '.files[]' "$design")
[ ${#files[@]} -gt 0 ] || { bad "no RTL files in $design"; finish; }
mapfile -t defines < <(jq -r '(.defines // [])[] | "-D" + .' "$design")
echo "xprop: RTL of $design ${defines[*]}"
cp rtl/res_fmt.sv "$out/mutant/res_fmt.sv"
sed -i "/^ *tvalid_q <= 1'b0;$/d" "$out/mutant/res_fmt.sv"
mutant_files=("${files[@]/#rtl\/res_fmt.sv/$out/mutant/res_fmt.sv}")
if cmp -s rtl/res_fmt.sv "$out/mutant/res_fmt.sv"; then
  bad "RTL mutant: reset of tvalid_q not found in rtl/res_fmt.sv"
elif elaborate rtl "${files[@]}" && compile rtl "$out/rtl.v"; then
  run rtl pass "rtl, rs_tready 0" +rs_tready=0
  run rtl pass "rtl, rs_tready 1" +rs_tready=1
  if elaborate rtl_mutant "${mutant_files[@]}" && compile rtl_mutant "$out/rtl_mutant.v"; then
    run rtl_mutant rs_tvalid "rtl without rs_tvalid reset" +rs_tready=0
  else
    bad "RTL mutant build (see $out/rtl_mutant.*.log)"
  fi
else
  bad "RTL build (see $out/rtl.elab.log, $out/rtl.compile.log)"
fi

# Synthesized netlist, and a copy whose rs_tvalid flop takes its own QN
if [ ! -f "$synth" ]; then
  bad "netlist $synth not present"
  finish
fi
cp "$synth" "$out/synth.v"
if [ "$(grep -v '^\s*$' "$out/synth.v" | tail -n 1 | tr -d '[:space:]')" != endmodule ]; then
  bad "netlist $synth is incomplete (being written?)"
  finish
fi
echo "xprop: netlist $synth"
sed 's/\.D(\\u_res_fmt\.tvalid_q_reg_D )/.D(\\u_res_fmt.tvalid_q_reg_QN )/' "$out/synth.v" > "$out/synth_mutant.v"
python3 "$root/tests/scan/cell_models.py" "$out/cells.v" "$out/lib" "$out/synth.v" \
  "${macros[@]/#/--macro=}" || { bad "cell models"; finish; }
gates=("$out/cells.v" "$root"/rtl/mem/*.sv)
compile synth "${gates[@]}" "$out/synth.v" &
synth_job=$!
mutant_ok=0
if ! cmp -s "$out/synth.v" "$out/synth_mutant.v"; then
  mutant_ok=1
  compile synth_mutant "${gates[@]}" "$out/synth_mutant.v" &
  mutant_job=$!
fi
if wait $synth_job; then
  run synth pass "netlist, rs_tready 0" +rs_tready=0
else
  bad "netlist build (see $out/synth.compile.log)"
fi
if [ $mutant_ok -eq 0 ]; then
  bad "netlist mutant: D pin of u_res_fmt.tvalid_q_reg not found"
elif wait $mutant_job; then
  run synth_mutant rs_tvalid "netlist with rs_tvalid flop on its own QN" +rs_tready=0
else
  bad "netlist mutant build (see $out/synth_mutant.compile.log)"
fi
finish
