#!/bin/sh
# Usage: tests/spare_list_fails.sh LANE_WORK LANE_ECO_RESULTS WORK_DIR
# spare_list.py must pass the ECO'd netlist and fail three bad ones: the base
# netlist, where the used spares are still tied low; a copy with one used
# spare's input back on its tie net; and a copy with one free spare's input
# on a signal net.
set -u
lane_work=${1:?usage: spare_list_fails.sh LANE_WORK LANE_ECO_RESULTS WORK_DIR}
eco_results=${2:?usage: spare_list_fails.sh LANE_WORK LANE_ECO_RESULTS WORK_DIR}
work=${3:?usage: spare_list_fails.sh LANE_WORK LANE_ECO_RESULTS WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
list=$lane_work/reports/asap7/rfib_lane/base/spare_cells.txt
changes=$root/eco/rfib_lane_1_4.eco
mkdir -p "$work"
status=0

check() {
  "$root/scripts/spare_list.py" --list "$list" --changes "$changes" --netlist "$2" --out "$work/$1.txt" \
    > "$work/$1.log" 2>&1
}

if check good "$eco_results/6_final.v"; then
  echo "PASS spare list test: the ECO'd netlist passes"
else
  echo "FAIL spare list test: the ECO'd netlist was refused"; status=1
fi

sed 's/spare_13_inv1 (.A(\\u_normalizer_y\/_0678_ )/spare_13_inv1 (.A(spare_13_low)/' "$eco_results/6_final.v" > "$work/retied.v"
sed 's/spare_20_nand0 (.A(spare_20_low)/spare_20_nand0 (.A(\\u_normalizer_y\/_0678_ )/' "$eco_results/6_final.v" > "$work/loose.v"
for bad in "base:$lane_work/results/asap7/rfib_lane/base/6_final.v" "retied:$work/retied.v" "loose:$work/loose.v"; do
  name=${bad%%:*}
  netlist=${bad#*:}
  if cmp -s "$netlist" "$eco_results/6_final.v"; then
    echo "FAIL spare list test: the $name copy is not changed"; status=1
  elif check "$name" "$netlist"; then
    echo "FAIL spare list test: the $name netlist passed"; status=1
  else
    echo "PASS spare list test: the $name netlist fails ($(grep -c '^  ' "$work/$name.log") findings)"
  fi
done
exit $status
