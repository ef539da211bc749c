#!/bin/bash
# Lane views for the top from the routed lane: LEF, Liberty at three corners, GDS and netlist
# usage: views.sh LANE_RESULTS OUT_DIR KIT_DIR
set -euo pipefail
lane_results=$1
out=$2
kit=$3
NUM_CORES=${NUM_CORES:-8}
source "$(dirname "$0")/../common/abstract.sh"
mkdir -p "$out"

for corner in slow typical fast; do
  rfib_timing_model rfib_lane $corner "$out/work_$corner" "$out/views_$corner.log" "$kit" \
    "$lane_results/6_final.odb" "$lane_results/6_final.spef"
  sed "s/library *( *rfib_lane *)/library (rfib_lane_$corner)/" "$timing_model" > "$out/rfib_lane_$corner.lib"
done

rfib_abstract_lef "$lane_results/6_final.odb" "$out/rfib_lane.lef"

cp "$lane_results/6_final.gds" "$out/rfib_lane.gds"
cp "$lane_results/6_final.v" "$out/rfib_lane.v"
cp "$lane_results/6_final.spef" "$out/rfib_lane.spef"
ls -l "$out"
