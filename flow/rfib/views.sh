#!/bin/bash
# Top views for chip integration from the routed top: Liberty at three corners and LEF
# usage: views.sh TOP_RESULTS LANE_VIEWS OUT_DIR KIT_DIR
set -euo pipefail
top_results=$1
lane_views=$2
out=$3
kit=$4
flow=$(cd "$(dirname "$0")/.." && pwd)
root=$(dirname "$flow")
dont_use=$(sed -n 's/^KIT_DONT_USE_CELLS = //p' "$kit/kit.mk")
mkdir -p "$out"

# Liberty, one session a corner, each with the lane's view of that corner.
# The empty CORNERS keeps config.mk's slow and fast pair out of the session,
# since with both loaded the fast view takes the slow clock-to-output.
for corner in slow typical fast; do
  case $corner in
    slow) orfs_corner=WC ;;
    typical) orfs_corner=TC ;;
    fast) orfs_corner=BC ;;
  esac
  work=$out/work_$corner
  results=$work/results/asap7/rfib/base
  rm -rf "$work"
  mkdir -p "$results"
  cp "$top_results/6_final.odb" "$top_results/6_final.spef" "$results/"
  cp "$root/constraints/rfib_views.sdc" "$results/6_final.sdc"

  make -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$flow/rfib/config.mk" \
    WORK_HOME="$work" RFIB_KIT="$kit" NUM_CORES="${NUM_CORES:-4}" \
    CORNER=$orfs_corner CORNERS= ABSTRACT_SOURCE=6_final DONT_USE_CELLS="$dont_use" \
    LANE_LEF="$lane_views/rfib_lane.lef" LANE_LIB="$lane_views/rfib_lane_$corner.lib" \
    do-generate_abstract > "$out/views_$corner.log" 2>&1 \
    || { tail -20 "$out/views_$corner.log"; exit 1; }
  sed "s/library *( *rfib *)/library (rfib_$corner)/" "$results/rfib_typ.lib" > "$out/rfib_$corner.lib"
done

# The abstract shows the top's own shapes, each grown by one track pitch. The
# stock abstract blocks whole layers, pins included, and leaves the chip's
# router no access to them.
cat > "$out/abstract.tcl" <<END
read_db $top_results/6_final.odb
write_abstract_lef -bloat_factor 1 $out/rfib.lef
END
openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}" "$out/abstract.tcl" > "$out/abstract.log" 2>&1 \
  || { tail -20 "$out/abstract.log"; exit 1; }

ls -l "$out"
