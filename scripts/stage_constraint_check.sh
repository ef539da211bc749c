#!/bin/sh
# Usage: stage_constraint_check.sh LOGS_DIR RESULTS_DIR
set -u
logs=${1:?usage: stage_constraint_check.sh LOGS_DIR RESULTS_DIR}
results=${2:?usage: stage_constraint_check.sh LOGS_DIR RESULTS_DIR}
status=0

# A constraint that matches nothing (STA-0363) in any stage log
stage_logs=$(ls "$logs"/*.log 2>/dev/null)
if [ -z "$stage_logs" ]; then
  echo "stage constraint check: FAIL (no stage logs in $logs)"
  exit 1
fi
for log in $stage_logs; do
  count=$(grep -c 'STA-0363' "$log")
  if [ "$count" -gt 0 ]; then
    echo "FAIL $(basename "$log"): $count STA-0363, first: $(grep -m1 'STA-0363' "$log")"
    status=1
  fi
done

# From the tree on, no pin keeps a latency. Every pin latency of the flow is
# a clock group's, which cts_pre.tcl removes, so any that is left counts,
# not only those on registers, clock gates, memories and lanes.
for sdc in "$results"/*.sdc; do
  case $(basename "$sdc") in
    1_*|2_*|3_*|'*.sdc') continue ;;
  esac
  count=$(grep -c '^set_clock_latency.*get_pins' "$sdc")
  if [ "$count" -gt 0 ]; then
    echo "FAIL $(basename "$sdc"): $count pin latencies, first: $(grep -m1 '^set_clock_latency.*get_pins' "$sdc")"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "stage constraint check: FAIL"
  exit 1
fi
echo "stage constraint check: PASS ($(echo "$stage_logs" | wc -l) logs)"
