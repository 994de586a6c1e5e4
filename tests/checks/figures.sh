#!/bin/bash
# Shows that the integration figure generator reproduces the committed figures
# from the committed views, and fails with its message on each bad view.
set -u
cd "$(dirname "$0")/../.."
generate="python3 scripts/integration_figures.py --run test"
views=views
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# reproduces FILE ARGS: committed views give the committed FILE, run names and all
reproduces() {
  local file="$1"
  shift
  local out
  out=$(python3 scripts/integration_figures.py "$@" --out "$work/reproduced.rst" 2>&1 >/dev/null)
  if [ $? -eq 0 ] && cmp -s "$work/reproduced.rst" "$file"; then
    passed=$((passed + 1)); echo "ok: committed views give $file"
  else
    failed=$((failed + 1)); echo "MISS: committed views do not give $file"; echo "$out"
    diff "$work/reproduced.rst" "$file" | head -20
  fi
  rm -f "$work/reproduced.rst"
}

# The runs are the ones that the committed files name
run=$(sed -n 's/.*the views of \(run [0-9][0-9]*\)\..*/\1/p' doc/integration_figures.rst | head -1)
reproduces doc/integration_figures.rst --run "${run:-no run named}"
run_l4=$(sed -n 's/.*the views of \(run [0-9][0-9]*\)[.,].*/\1/p' doc/integration_figures_l4.rst | head -1)
run_other=$(sed -n 's/.*, the abstract of \(run [0-9][0-9]*\)\..*/\1/p' doc/integration_figures_l4.rst | head -1)
reproduces doc/integration_figures_l4.rst --run "${run_l4:-no run named}" --design design_l4.json \
  --lef views_l4/phe_engine.lef --ss views_l4/phe_engine_ss.lib --ff views_l4/phe_engine_ff.lib \
  --target integration-figures-l4 --mixed views/phe_engine.lef --mixed-run "${run_other:-no run named}" \
  --label four-lane --mixed-label three-lane

# expect CASE LEF SS FF PATTERN: the generator must fail and print PATTERN
expect() {
  local name="$1" lef="$2" ss="$3" ff="$4" pattern="$5"
  local out
  out=$($generate --lef "$lef" --ss "$ss" --ff "$ff" --out "$work/$name.rst" 2>&1 >/dev/null)
  local status=$?
  if [ $status -ne 0 ] && [ ! -e "$work/$name.rst" ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $name fails: $out"
  else
    failed=$((failed + 1)); echo "MISS: $name gave status $status"; echo "$out"
  fi
}

lef=$views/phe_engine.lef
ss=$views/phe_engine_ss.lib
ff=$views/phe_engine_ff.lib

# Bad views, each made from a committed one
head -n 10000 "$ss" > "$work/truncated_ss.lib"
awk '/pin\("ws_tready"\)/ {drop = 1} drop && /^    }$/ {drop = 0; next} !drop' "$ff" > "$work/no_tready_ff.lib"
awk '/pin\("rs_tready"\)/ {pin = 1} pin && /related_pin/ {sub(/core_clk/, "cfg_clk"); } /^    }$/ {pin = 0} 1' "$ss" > "$work/rs_tready_other_clock_ss.lib"
sed -E '0,/values\("[0-9.]+,/s/values\("([0-9.]+),/values("\1 ps,/' "$ss" > "$work/bad_value_ss.lib"
sed '0,/timing_type : rising_edge;/s//timing_type rising_edge/' "$ff" > "$work/bad_line_ff.lib"
sed 's/^  time_unit .*/  time_unit : "1ns";/' "$ss" > "$work/ns_ss.lib"
head -n 3000 "$lef" > "$work/truncated.lef"
sed -E '/PIN ring_out_data\[5\]$/,/END ring_out_data\[5\]$/s/RECT  ([0-9.]+) [0-9.]+/RECT  \1 0.0/' "$lef" > "$work/moved_ring.lef"

expect_design() {
  local name="$1" design="$2" pattern="$3"
  local out
  out=$($generate --design "$design" --out "$work/$name.rst" 2>&1 >/dev/null)
  local status=$?
  if [ $status -ne 0 ] && [ ! -e "$work/$name.rst" ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $name fails: $out"
  else
    failed=$((failed + 1)); echo "MISS: $name gave status $status"; echo "$out"
  fi
}

jq 'del(.clocks[] | select(.port == "cfg_clk"))' design_l4.json > "$work/no_cfg_clk.json"

expect_design missing_design "$work/none.json" "design file missing"
expect_design no_cfg_clk "$work/no_cfg_clk.json" "no period for cfg_clk"
expect missing_ss "$lef" "$work/none_ss.lib" "$ff" "timing view missing"
expect missing_lef "$work/none.lef" "$ss" "$ff" "abstract missing"
expect truncated_ss "$lef" "$work/truncated_ss.lib" "$ff" "the view is truncated"
expect no_tready_ff "$lef" "$ss" "$work/no_tready_ff.lib" "group \`\`ws_tready\`\` lacks 1 pins"
expect rs_tready_other_clock "$lef" "$work/rs_tready_other_clock_ss.lib" "$ff" "rs_tready has no setup_rising arc to core_clk"
expect bad_value_ss "$lef" "$work/bad_value_ss.lib" "$ff" "not a number"
expect bad_line_ff "$lef" "$ss" "$work/bad_line_ff.lib" "cannot parse line"
expect ns_ss "$lef" "$work/ns_ss.lib" "$ff" "time_unit is 1ns"
expect truncated_lef "$work/truncated.lef" "$ss" "$ff" "truncated"
expect moved_ring "$work/moved_ring.lef" "$ss" "$ff" "without a ring_out_ pin at their height, first ring_in_data\[5\]"

# expect_mixed CASE LEF PATTERN: the derivative's figures with LEF as the other product must fail
expect_mixed() {
  local name="$1" other="$2" pattern="$3"
  local out
  out=$($generate --design design_l4.json --lef views_l4/phe_engine.lef --ss views_l4/phe_engine_ss.lib \
    --ff views_l4/phe_engine_ff.lib --mixed "$other" --mixed-run test --label four-lane --mixed-label three-lane \
    --out "$work/$name.rst" 2>&1 >/dev/null)
  local status=$?
  if [ $status -ne 0 ] && [ ! -e "$work/$name.rst" ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $name fails: $out"
  else
    failed=$((failed + 1)); echo "MISS: $name gave status $status"; echo "$out"
  fi
}

# Bad abstracts of the three-lane product for the mixed row
sed '/PIN ring_in_data\[7\]$/,/END ring_in_data\[7\]$/d' "$lef" > "$work/no_ring_in_7.lef"
awk '/PIN ring_out_data\[255\]$/ {copy = 1} copy {block = block $0 "\n"} 1
  /END ring_out_data\[255\]$/ {copy = 0; gsub(/\[255\]/, "[256]", block); printf "%s", block}' "$lef" > "$work/ring_257_bits.lef"
sed -E '/PIN ring_in_data\[9\]$/,/END ring_in_data\[9\]$/s/RECT  0 ([0-9.]+) 0.5 /RECT  1.0 \1 1.5 /' "$lef" > "$work/ring_in_inside.lef"

expect_mixed mixed_missing "$work/none.lef" "abstract missing"
expect_mixed mixed_no_ring_in_7 "$work/no_ring_in_7.lef" "no ring_in_data\[7\] for ring_out_data\[7\] of views_l4/phe_engine.lef (257 ring_out_ bits against 256"
expect_mixed mixed_ring_257_bits "$work/ring_257_bits.lef" "no ring_in_data\[256\] for ring_out_data\[256\] .* (258 ring_out_ bits against 257"
expect_mixed mixed_ring_in_inside "$work/ring_in_inside.lef" "ring_in_data\[9\] is not on the west edge"
expect_mixed mixed_same_product views_l4/phe_engine.lef "every ring bit meets its neighbour"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
