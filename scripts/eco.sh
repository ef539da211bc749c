#!/bin/bash
# Usage: scripts/eco.sh [--start ODB] [--intended V] [--no-checks] BASE_WORK CHANGES ECO_WORK [CONFIG]
#
# BASE_WORK is the ORFS work folder of a routed level, ECO_WORK a new one.
# The ECO'd views go to its flow variant eco, and once every check passes its
# variant base holds 6_final.odb, 6_final.gds and 1_2_yosys.v for signoff.
# --intended names the netlist of a functional ECO (default: the base's own).
set -u -o pipefail

start=
intended=
checks=1
while [ $# -gt 0 ]; do
  case $1 in
    --start) start=$2; shift 2 ;;
    --intended) intended=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --no-checks) checks=0; shift ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  sed -n '2,8p' "$0"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
base_work=$(cd "$1" && pwd)
changes=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
eco_work=$3
config=${4:-$root/flow/rfib_lane/config.mk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${ECO_THREADS:-8}

mkdir -p "$eco_work"
eco_work=$(cd "$eco_work" && pwd)

# The ECO work folder gets a base variant of its own for signoff, which
# would overwrite the base's results.
if [ "$eco_work" = "$base_work" ]; then
  echo "ECO-FAIL the ECO work folder must not be the base work folder"
  exit 1
fi
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$eco_work"
      FLOW_VARIANT=eco RFIB_KIT="${RFIB_KIT:-$root/build/kit}" NUM_CORES="$threads" ${ECO_MAKE_ARGS:-})

flow_var() {
  "${orfs[@]}" "print-$1" | sed -n "s/^$1: //p"
}

design=$(flow_var DESIGN_NAME)
platform=$(flow_var PLATFORM)
if [ -z "$design" ] || [ -z "$platform" ]; then
  echo "ECO-FAIL cannot read DESIGN_NAME and PLATFORM from $config"
  exit 1
fi
base_results=$base_work/results/$platform/$design/base
results=$eco_work/results/$platform/$design/eco
logs=$eco_work/logs/$platform/$design/eco
signoff_results=$eco_work/results/$platform/$design/base
mkdir -p "$results" "$logs" "$eco_work/reports/$platform/$design/eco"
rm -rf "$signoff_results"
start=${start:-$base_results/6_final.odb}
intended=${intended:-$base_results/6_final.v}
for file in "$start" "$base_results/6_final.sdc" "$changes"; do
  if [ ! -f "$file" ]; then
    echo "ECO-FAIL missing $file"
    exit 1
  fi
done

# Routing set-up of the flow
for name in MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PRE_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL; do
  export "$name=$(flow_var $name)"
done

run_step() {
  ECO_STEP=$1 openroad -threads "$threads" -no_init -no_splash -exit "$root/flow/common/eco.tcl" \
    > "$logs/6_eco_$2.log" 2>&1
  local status=$?
  grep -E '^ECO' "$logs/6_eco_$2.log"
  if [ $status -ne 0 ]; then
    echo "ECO-FAIL step $2, see $logs/6_eco_$2.log"
    exit 1
  fi
}

# Stage
export ECO_BASE=$start ECO_CHANGES=$changes ECO_WORK=$results ECO_OUT=$results/6_1_fill.odb
rm -f "$ECO_OUT"
if [ -n "${ECO_RESUME:-}" ] && [ -f "$results/eco_scratch.odb" ]; then
  echo "ECO route step taken from $results/eco_scratch.odb"
else
  rm -f "$results/eco_route_drc.rpt"
  run_step route route
fi
if [ ! -f "$results/eco_route_drc.rpt" ]; then
  echo "ECO-FAIL the router wrote no violation report $results/eco_route_drc.rpt"
  exit 1
fi
if [ -s "$results/eco_route_drc.rpt" ]; then
  echo "ECO-FAIL the router left violations, see $results/eco_route_drc.rpt"
  exit 1
fi
run_step merge merge
if [ ! -f "$ECO_OUT" ]; then
  echo "ECO-FAIL no $ECO_OUT"
  exit 1
fi
cp "$base_results/6_final.sdc" "$results/6_1_fill.sdc"
cp "$base_results/6_final.sdc" "$results/6_final.sdc"

# Final report, DEF, netlist, SPEF and GDS by the flow's own steps
"${orfs[@]}" do-6_report > "$logs/6_eco_report.out" 2>&1 &&
  "${orfs[@]}" do-gds > "$logs/6_eco_gds.out" 2>&1
status=$?
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do
  if [ ! -f "$results/$file" ]; then
    echo "ECO-FAIL no $file, see $logs/6_eco_report.out and $logs/6_eco_gds.out"
    exit 1
  fi
done
if [ $status -ne 0 ]; then
  echo "ECO-FAIL flow steps failed, see $logs/6_eco_report.out and $logs/6_eco_gds.out"
  exit 1
fi

# The wires copied from the scratch copy must read back the same
python3 "$root/scripts/eco_wire_check.py" --same "$(tr '\n' ' ' < "$results/merged_nets.txt")" \
  "$results/eco_scratch.def" "$results/6_final.def" > "$logs/6_eco_copy.log" 2>&1
status=$?
tail -1 "$logs/6_eco_copy.log"
if [ $status -ne 0 ]; then
  echo "ECO-FAIL the merged wires differ from the routed ones, see $logs/6_eco_copy.log"
  exit 1
fi

# Routing DRC of the merged block against the base, inside the window
ECO_DRC_DB=$base_results/6_final.odb ECO_DRC_REPORT=$results/eco_drc_base.rpt run_step drc drc_base
ECO_DRC_DB=$results/6_final.odb ECO_DRC_REPORT=$results/eco_drc.rpt run_step drc drc
python3 "$root/scripts/eco_drc_check.py" "$results/eco_drc_base.rpt" "$results/eco_drc.rpt" \
  > "$logs/eco_drc_check.log" 2>&1
status=$?
tail -1 "$logs/eco_drc_check.log"
if [ $status -ne 0 ]; then
  echo "ECO-FAIL routing DRC, see $logs/eco_drc_check.log"
  exit 1
fi

if [ $checks -eq 0 ]; then
  echo "ECO NOT CHECKED: views written to $results, checks (a) to (c) not run"
  exit 3
fi

# Checks (a) to (c) against the base
failed=0
"${PYTHON_EXE:-/opt/eda/bin/python3}" "$root/scripts/eco_base_check.py" "$base_results/6_final.gds" "$base_results/6_final.def" \
  "$results/6_final.gds" "$results/6_final.def" > "$logs/eco_base_check.log" 2>&1 || failed=1
tail -1 "$logs/eco_base_check.log"
python3 "$root/scripts/eco_wire_check.py" "$changes" "$base_results/6_final.def" "$results/6_final.def" \
  > "$logs/eco_wire_check.log" 2>&1 || failed=1
tail -1 "$logs/eco_wire_check.log"
python3 "$root/scripts/eco_equiv.py" "$intended" "$results/6_final.v" "$results/equiv" \
  > "$logs/eco_equiv.log" 2>&1 || failed=1
tail -1 "$logs/eco_equiv.log"
if [ $failed -ne 0 ]; then
  echo "ECO-FAIL checks, see $logs"
  exit 1
fi

# Work folder for the level's own signoff run
mkdir -p "$signoff_results"
cp "$results/6_final.odb" "$results/6_final.gds" "$signoff_results/"
cp "$base_results/1_2_yosys.v" "$signoff_results/"
echo "ECO PASS routing DRC and checks (a) to (c), signoff -D work=$eco_work"
