#!/bin/bash
# Reset run of the block bench over core_clk periods and seeds
# Usage: tests/bench/reset_periods.sh [BENCH_BINARY]; the binary is the one sign-off's bench item builds.
set -u
cd "$(dirname "$0")/../.."
bench=${1:-build/signoff/function/bench/obj/bench}
periods=${RESET_PERIODS:-0.750 0.833 0.8824 0.938 1.000}
seeds=${RESET_SEEDS:-1 2 3 4 5 6 7 8}
logs=${RESET_LOGS:-build/tests/reset_periods}
jobs=${RESET_JOBS:-3}

if [ ! -x "$bench" ]; then
  echo "MISS: no bench binary at $bench (run: make signoff-function)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$logs"
rm -f "$logs"/reset_*.log
for period in $periods; do
  for seed in $seeds; do
    echo "$period $seed"
  done
done | xargs -P "$jobs" -n 2 sh -c 'prlimit --fsize=50000000 --core=0 --stack=1000000000 "$1" +verilator+seed+1 \
  +test=reset +seed="$4" +verilator+rand+reset+2 +period_ns="$3" > "$2/reset_p$3_s$4.log" 2>&1' sh "$bench" "$logs"

# Bench verdicts; a log without one is a miss
passed=0
failed=0
for period in $periods; do
  for seed in $seeds; do
    log="$logs/reset_p${period}_s${seed}.log"
    if grep -q "^BENCH PASS" "$log" 2>/dev/null; then
      passed=$((passed + 1))
      echo "ok: $period ns seed $seed: $(grep -h '^reset sweep: COMMIT, [0-9]* resets' "$log" | cut -c1-160)"
    else
      failed=$((failed + 1))
      verdict=$(grep -h "^BENCH FAIL" "$log" 2>/dev/null | head -1)
      echo "MISS: $period ns seed $seed: ${verdict:-no verdict, see $log}"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
