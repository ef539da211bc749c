#!/bin/sh
# Usage: tests/scan_shift_fails.sh LANE_WORK WORK_DIR [TOP_WORK]
# scan_shift.py must pass the final netlist and fail on copies with one chain
# stitched wrong: a flop skipped, which the shift finds, the first flop
# swapped with one inside the chain, which the traced chain ends find, and
# two inner flops swapped, which only the re-stitch's order file finds.
set -u
lane_work=${1:?usage: scan_shift_fails.sh LANE_WORK WORK_DIR [TOP_WORK]}
work=${2:?usage: scan_shift_fails.sh LANE_WORK WORK_DIR [TOP_WORK]}
top_work=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
status=0

lane_netlist=$lane_work/results/asap7/rfib_lane/base/6_final.v
lane_chains=$lane_work/reports/asap7/rfib_lane/base/scan_chains.rpt
lane_order=$lane_work/reports/asap7/rfib_lane/base/scan_order.txt

# run_check NAME EXPECTED [ARGUMENTS], EXPECTED being pass or the start of the FAIL line
run_check() {
  name=$1
  expected=$2
  shift 2
  "$root/scripts/scan_shift.py" --work "$work/$name" "$@" >"$work/$name.log" 2>&1
  result=$?
  grep -E '^(PASS|FAIL)' "$work/$name.log"
  if [ "$expected" = pass ]; then
    if [ $result -ne 0 ]; then
      echo "FAIL scan test: $name was refused"
      status=1
    fi
  elif [ $result -eq 0 ] || ! grep -q "^FAIL scan_shift: $expected" "$work/$name.log"; then
    echo "FAIL scan test: $name did not fail with '$expected'"
    status=1
  fi
}

# bad copies of a netlist, chain 0 of the lane or 16 of the top
make_copy() {
  if ! "$root/tests/scan_misstitch.py" "$1" "$work/$2.v" --module "$3" --chain "$4" --fault "$5" ${6:-}; then
    echo "FAIL scan test: no copy $2"
    status=1
  fi
}

# lane
make_copy "$lane_netlist" lane_skip rfib_lane 0 skip
make_copy "$lane_netlist" lane_swap rfib_lane 0 swap
make_copy "$lane_netlist" lane_inner rfib_lane 0 swap "--other 250"
run_check lane_good pass --level lane --netlist "$lane_netlist" --lane-chains "$lane_chains" --lane-order "$lane_order"
run_check lane_skip "lane, 1 of 4 chains" --level lane --netlist "$work/lane_skip.v" --lane-chains "$lane_chains"
run_check lane_swap "rfib_lane: chain 0 runs from" --level lane --netlist "$work/lane_swap.v" \
  --lane-chains "$lane_chains"
run_check lane_inner "rfib_lane: chain 0 differs from" --level lane --netlist "$work/lane_inner.v" \
  --lane-chains "$lane_chains" --lane-order "$lane_order"

# top
if [ -n "$top_work" ]; then
  top_netlist=$top_work/results/asap7/rfib/base/6_final.v
  top_chains=$top_work/reports/asap7/rfib/base/scan_chains.rpt
  make_copy "$top_netlist" top_skip rfib 16 skip
  top_order=$top_work/reports/asap7/rfib/base/scan_order.txt
  make_copy "$top_netlist" top_swap rfib 16 swap
  make_copy "$top_netlist" top_inner rfib 16 swap "--other 250"
  run_check top_good pass --level top --netlist "$top_netlist" "$lane_netlist" \
    --lane-chains "$lane_chains" --top-chains "$top_chains" --lane-order "$lane_order" --top-order "$top_order"
  run_check top_inner "rfib: chain 16 differs from" --level top --netlist "$work/top_inner.v" "$lane_netlist" \
    --lane-chains "$lane_chains" --top-chains "$top_chains" --lane-order "$lane_order" --top-order "$top_order"
  run_check top_skip "top, 1 of 19 chains" --level top --netlist "$work/top_skip.v" "$lane_netlist" \
    --lane-chains "$lane_chains" --top-chains "$top_chains"
  run_check top_swap "rfib: chain 16 runs from" --level top --netlist "$work/top_swap.v" "$lane_netlist" \
    --lane-chains "$lane_chains" --top-chains "$top_chains"
fi

if [ $status -eq 0 ]; then
  echo "PASS scan test: the final netlists pass, every mis-stitched copy fails"
fi
exit $status
