#!/bin/bash
# Runs the CI steps in order, keeps going after a failure, and closes with
# one 'N passed, N failed' line. Exit status is 1 if any step failed.
set -u
passed=0
failed=0
failed_names=""

step() {
  local name="$1"
  shift
  echo "=== step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "=== step $name: FAIL ($((SECONDS - start)) s)"
  fi
}

for entry in "$@"; do
  name="${entry%%=*}"
  target="${entry#*=}"
  step "$name" make --no-print-directory "$target"
done

[ -n "$failed_names" ] && echo "failed steps:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
