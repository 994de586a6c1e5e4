#!/bin/bash
# Shows that the target judge passes a good figure file and fails each bad one
# on the target that the file breaks.
set -u
cd "$(dirname "$0")/../.."
judge="python3 scripts/judge_targets.py"
cases=tests/cases/checks
passed=0
failed=0

expect() {
  local want="$1" stage="$2" file="$3" pattern="$4"
  shift 4
  local out
  out=$($judge --stage "$stage" "$@" "$cases/$file")
  local status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ]; then
    passed=$((passed + 1)); echo "ok: $file passes at $stage"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $file fails at $stage: $(grep "$pattern" <<<"$out" | head -1)"
  else
    failed=$((failed + 1)); echo "MISS: $file at $stage gave status $status"; echo "$out"
  fi
}

expect pass final good.tsv ""
expect pass floorplan good.tsv ""
expect pass place good.tsv ""
expect pass scan good.tsv ""
expect fail floorplan bad_util.tsv "FAIL util"
expect fail place bad_flops.tsv "FAIL flops"
expect pass place flops_l4.tsv "" --flops-max 18500
expect fail place flops_l4.tsv "FAIL flops"
expect fail place bad_slvt.tsv "FAIL slvt"
expect fail place bad_clones.tsv "FAIL clones"
expect fail place bad_balance.tsv "FAIL balance"
expect fail place bad_depth.tsv "FAIL depth"
expect fail cts bad_clock.tsv "FAIL clock"
expect fail place bad_missing_stage.tsv "FAIL balance: cannot judge"
expect fail place bad_unparsed.tsv "FAIL read"
expect fail floorplan bad_pins.tsv "FAIL pins"
expect fail floorplan bad_ring.tsv "FAIL pins"
expect fail floorplan bad_macros.tsv "FAIL macros"
expect fail floorplan bad_keepout.tsv "FAIL keepouts"
expect fail scan bad_keepout.tsv "FAIL keepouts"
expect fail floorplan bad_layers.tsv "FAIL layers"
expect fail place bad_chains.tsv "FAIL chains"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
