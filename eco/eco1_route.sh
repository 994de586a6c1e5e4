#!/bin/bash
# ECO 1 attempts: a DRT-1231 stop adds its pin, whose net then loses its wires too
set -u
attempts=$1
logs=$FLOW_DIR/logs
extra=$FLOW_DIR/reports/eco1_drt1231_pins.txt
rm -f "$extra"
touch "$extra"
for attempt in $(seq 1 "$attempts"); do
  log=$logs/eco1_attempt$attempt.log
  if ECO1_ATTEMPT=$attempt ECO1_EXTRA_PINS=$extra $OPENROAD_RUN -log "$log" eco/eco1.tcl > "${log%.log}.out" 2>&1; then
    grep -E '^eco1:' "$log" | grep -v ' ahead of '
    exit 0
  fi
  pins=$(grep -oE 'DRT-1231\] Pin [^ ]+ does not have access point' "$log" | awk '{print $3}' | sort -u)
  if [ -z "$pins" ]; then
    echo "eco1: attempt $attempt failed without DRT-1231; last lines of ${log%.log}.out:"
    tail -20 "${log%.log}.out"
    exit 1
  fi
  echo "eco1: attempt $attempt stopped with DRT-1231 on $(echo $pins | tr '\n' ' ')"
  echo "$pins" >> "$extra"
done
echo "eco1: $attempts attempts stopped with DRT-1231"
exit 1
