#!/bin/bash
# Top views for chip integration from the routed top: Liberty at three corners and LEF
# usage: views.sh TOP_RESULTS LANE_VIEWS OUT_DIR KIT_DIR
set -euo pipefail
top_results=$1
lane_views=$2
out=$3
kit=$4
source "$(dirname "$0")/../common/abstract.sh"
mkdir -p "$out"

# Each corner reads the lane's view of that corner. The empty CORNERS keeps
# config.mk's slow and fast pair out of the session.
for corner in slow typical fast; do
  rfib_timing_model rfib $corner "$out/work_$corner" "$out/views_$corner.log" "$kit" \
    "$top_results/6_final.odb" "$top_results/6_final.spef" \
    -- CORNERS= LANE_LEF="$lane_views/rfib_lane.lef" LANE_LIB="$lane_views/rfib_lane_$corner.lib"
  sed "s/library *( *rfib *)/library (rfib_$corner)/" "$timing_model" > "$out/rfib_$corner.lib"
done

rfib_abstract_lef "$top_results/6_final.odb" "$out/rfib.lef"

ls -l "$out"
