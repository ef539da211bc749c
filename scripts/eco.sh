#!/bin/bash
# Usage: scripts/eco.sh [--start ODB] [--no-checks] BASE_WORK CHANGES ECO_WORK [CONFIG]
#
# BASE_WORK is the ORFS work folder of a routed level, ECO_WORK a new one.
# The ECO'd views go to its flow variant eco. Sign-off's frozen and equiv
# checks judge the base layers and the function; this stage checks the
# router's DRC over the window and that untouched nets keep their wires.
set -u -o pipefail

start=
checks=1
while [ $# -gt 0 ]; do
  case $1 in
    --start) start=$2; shift 2 ;;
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

# The ECO work folder's own results must not mix with the base's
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
mkdir -p "$results" "$logs" "$eco_work/reports/$platform/$design/eco"
start=${start:-$base_results/6_final.odb}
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

export ECO_ROOT=$root ECO_PYTHON=${PYTHON_EXE:-/opt/eda/bin/python3}
if [ -n "${ECO_KEEPOUT_LEF:-}" ] && [ ! -f "$ECO_KEEPOUT_LEF" ]; then
  echo "ECO-FAIL missing keep-out abstract $ECO_KEEPOUT_LEF"
  exit 1
fi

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

# Stage. The router meets no corner-spacing rule against the held nets of
# the scratch copy, so the merged block's DRC over the window is compared
# with the base's after each round. Each new violation is blocked at its
# place and the touched nets are routed again, for at most ECO_ROUNDS rounds.
export ECO_BASE=$start ECO_CHANGES=$changes ECO_WORK=$results ECO_OUT=$results/6_1_fill.odb
export ECO_AVOID=$results/eco_avoid.txt
rounds=${ECO_ROUNDS:-4}
round=1
: > "$ECO_AVOID"
while :; do
  rm -f "$ECO_OUT" "$results/eco_route_drc.rpt"
  run_step route "route_$round"
  if [ ! -f "$results/eco_route_drc.rpt" ]; then
    echo "ECO-FAIL the router wrote no violation report $results/eco_route_drc.rpt"
    exit 1
  fi
  if [ -s "$results/eco_route_drc.rpt" ]; then
    echo "ECO-FAIL the router left violations, see $results/eco_route_drc.rpt"
    exit 1
  fi
  run_step merge "merge_$round"
  if [ ! -f "$ECO_OUT" ]; then
    echo "ECO-FAIL no $ECO_OUT"
    exit 1
  fi

  # Routing DRC of the merged block against the base, inside this round's window
  ECO_DRC_DB=$start ECO_DRC_REPORT=$results/eco_drc_base.rpt run_step drc "drc_base_$round"
  ECO_DRC_DB=$ECO_OUT ECO_DRC_REPORT=$results/eco_drc.rpt run_step drc "drc_$round"
  python3 "$root/scripts/eco_drc_check.py" "$results/eco_drc_base.rpt" "$results/eco_drc.rpt" "$ECO_AVOID" \
    > "$logs/eco_drc_check_$round.log" 2>&1
  status=$?
  tail -1 "$logs/eco_drc_check_$round.log"
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $round -ge $rounds ]; then
    echo "ECO-FAIL routing DRC after $round rounds, see $logs/eco_drc_check_$round.log"
    exit 1
  fi
  round=$((round + 1))
done
echo "ECO routed in $round rounds, $(wc -l < "$ECO_AVOID") places blocked"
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
python3 "$root/scripts/gds_no_stamps.py" "$results/6_final.gds" || exit 1

# The wires copied from the scratch copy must read back the same
python3 "$root/scripts/eco_wire_check.py" --same "$(tr '\n' ' ' < "$results/merged_nets.txt")" \
  "$results/eco_scratch.def" "$results/6_final.def" > "$logs/6_eco_copy.log" 2>&1
status=$?
tail -1 "$logs/6_eco_copy.log"
if [ $status -ne 0 ]; then
  echo "ECO-FAIL the merged wires differ from the routed ones, see $logs/6_eco_copy.log"
  exit 1
fi

if [ $checks -eq 0 ]; then
  echo "ECO NOT CHECKED: views written to $results, the wire check not run"
  exit 3
fi

# Every net that the change file leaves alone keeps its wires
python3 "$root/scripts/eco_wire_check.py" "$changes" "$base_results/6_final.def" "$results/6_final.def" \
  > "$logs/eco_wire_check.log" 2>&1
status=$?
tail -1 "$logs/eco_wire_check.log"
if [ $status -ne 0 ]; then
  echo "ECO-FAIL wire check, see $logs/eco_wire_check.log"
  exit 1
fi
echo "ECO PASS routing DRC over the window and the wire check, views in $results"
