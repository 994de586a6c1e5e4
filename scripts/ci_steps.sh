#!/bin/bash
# Runs the CI steps in order, keeps going after a failure, and closes with
# one 'N passed, N failed' line. Exit status is 1 if any step failed.
# A step given as '--beside NAME=TARGET' runs beside the steps that follow
# it; its lines are printed when it ends, and the close waits for it. Steps
# joined by commas after --beside run one after another, beside the rest.
# A step given as '--halt NAME=TARGET' stops the run when it fails: the later
# steps would only start its failed flow stage again (run 7 lost the ECO's log
# when the views step reran it).
set -u
passed=0
failed=0
failed_names=""
start_all=$SECONDS

beside_dir=$(mktemp -d)
trap 'rm -rf "$beside_dir"' EXIT
beside_names=()
beside_pids=()

run_step() {
  local name="$1" target="$2"
  echo "=== step $name: make $target"
  local start=$SECONDS
  if make --no-print-directory "$target"; then
    echo "=== step $name: PASS ($((SECONDS - start)) s)"
    return 0
  fi
  echo "=== step $name: FAIL ($((SECONDS - start)) s)"
  return 1
}

count() {
  local name="$1" status="$2"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}

beside=0
halt=0
halted=0
for entry in "$@"; do
  # a flag after the halt names no step
  if [ "$halted" -eq 1 ] && { [ "$entry" = "--halt" ] || [ "$entry" = "--beside" ]; }; then
    continue
  fi
  if [ "$halted" -eq 1 ]; then
    IFS=, read -r -a chain <<< "$entry"
    for step in "${chain[@]}"; do
      echo "=== step ${step%%=*}: not run, an earlier step halted the run"
      failed=$((failed + 1))
      failed_names="$failed_names ${step%%=*}"
    done
    continue
  fi
  if [ "$entry" = "--beside" ]; then
    beside=1
    continue
  fi
  if [ "$entry" = "--halt" ]; then
    halt=1
    continue
  fi
  if [ "$beside" -eq 1 ]; then
    beside=0
    IFS=, read -r -a chain <<< "$entry"
    for step in "${chain[@]}"; do
      echo "=== step ${step%%=*}: make ${step#*=}, beside the next steps"
    done
    (
      for step in "${chain[@]}"; do
        ( run_step "${step%%=*}" "${step#*=}"; echo $? > "$beside_dir/${step%%=*}.status" ) > "$beside_dir/${step%%=*}.log" 2>&1
      done
    ) &
    for step in "${chain[@]}"; do
      beside_names+=("${step%%=*}")
      beside_pids+=($!)
    done
    continue
  fi
  name="${entry%%=*}"
  target="${entry#*=}"
  run_step "$name" "$target"
  status=$?
  count "$name" $status
  if [ "$halt" -eq 1 ] && [ "$status" -ne 0 ]; then
    halted=1
  fi
  halt=0
done

# A step beside the others that leaves no status has failed
for index in "${!beside_names[@]}"; do
  name="${beside_names[$index]}"
  # chained steps share one process, which the first wait reaps
  wait "${beside_pids[$index]}" 2>/dev/null
  cat "$beside_dir/$name.log"
  status=1
  [ -s "$beside_dir/$name.status" ] && status=$(cat "$beside_dir/$name.status")
  count "$name" "$status"
done

echo "=== all steps: $((SECONDS - start_all)) s"
[ -n "$failed_names" ] && echo "failed steps:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
