#!/bin/bash
# Lane views for the top from the routed lane: LEF, Liberty at three corners, GDS and netlist
# usage: views.sh LANE_RESULTS OUT_DIR KIT_DIR
set -euo pipefail
lane_results=$1
out=$2
kit=$3
flow=$(cd "$(dirname "$0")/.." && pwd)
root=$(dirname "$flow")
dont_use=$(sed -n 's/^KIT_DONT_USE_CELLS = //p' "$kit/kit.mk")
mkdir -p "$out"

# One session a corner, since with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top. The SDC sets no
# driving cell, which write_timing_model would count into every arc.
for corner in slow typical fast; do
  case $corner in
    slow) orfs_corner=WC ;;
    typical) orfs_corner=TC ;;
    fast) orfs_corner=BC ;;
  esac
  work=$out/work_$corner
  results=$work/results/asap7/rfib_lane/base
  rm -rf "$work"
  mkdir -p "$results"
  cp "$lane_results/6_final.odb" "$lane_results/6_final.spef" "$results/"
  cp "$root/constraints/rfib_lane_views.sdc" "$results/6_final.sdc"

  make -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$flow/rfib_lane/config.mk" \
    WORK_HOME="$work" RFIB_KIT="$kit" NUM_CORES="${NUM_CORES:-8}" \
    CORNER=$orfs_corner ABSTRACT_SOURCE=6_final DONT_USE_CELLS="$dont_use" \
    do-generate_abstract > "$out/views_$corner.log" 2>&1 \
    || { tail -20 "$out/views_$corner.log"; exit 1; }
  sed "s/library *( *rfib_lane *)/library (rfib_lane_$corner)/" "$results/rfib_lane_typ.lib" \
    > "$out/rfib_lane_$corner.lib"
done

# The abstract shows the lane's own shapes, each grown by one track pitch,
# rather than whole layers, so that the top reaches the pins through the port
# band and routes over the lane between its M7 straps.
cat > "$out/abstract.tcl" <<END
read_db $lane_results/6_final.odb
write_abstract_lef -bloat_factor 1 $out/rfib_lane.lef
END
openroad -no_init -no_splash -exit "$out/abstract.tcl" > "$out/abstract.log" 2>&1 \
  || { tail -20 "$out/abstract.log"; exit 1; }

cp "$lane_results/6_final.gds" "$out/rfib_lane.gds"
cp "$lane_results/6_final.v" "$out/rfib_lane.v"
cp "$lane_results/6_final.spef" "$out/rfib_lane.spef"
ls -l "$out"
