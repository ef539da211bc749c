#!/bin/bash
# Lane abstract for the top, from a copy of a lane database, one corner a session
# usage: lane_abstract.sh LANE_RESULTS STAGE OUT_DIR KIT_DIR
set -euo pipefail
lane_results=$1
stage=$2
out=$3
kit=$4
flow=$(cd "$(dirname "$0")/.." && pwd)
root=$(dirname "$flow")
dont_use=$(sed -n 's/^KIT_DONT_USE_CELLS = //p' "$kit/kit.mk")

# Each corner gets a session of its own, since with both loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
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
  cp "$lane_results/$stage.odb" "$results/"

  # The views SDC sets no driving cell, which write_timing_model would
  # otherwise count into every arc.
  cp "$root/constraints/rfib_lane_views.sdc" "$results/$stage.sdc"

  make -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$flow/rfib_lane/config.mk" \
    WORK_HOME="$work" RFIB_KIT="$kit" NUM_CORES="${NUM_CORES:-4}" \
    CORNER=$orfs_corner ABSTRACT_SOURCE=$stage DONT_USE_CELLS="$dont_use" \
    do-generate_abstract > "$out/abstract_$corner.log" 2>&1 \
    || { tail -20 "$out/abstract_$corner.log"; exit 1; }

  # Before the lane has a clock tree, its clock pin drives one unbuffered
  # net, and write_timing_model would give that net's delay (about 2 ns)
  # as insertion delay and its 1.8 pF as the pin load. The top's tree builder
  # then delays every other sink by as much (1,505 delay buffers in one
  # trial). So the clock tree arcs are dropped, and the pin gets the input
  # load of the BUFx12 that will drive the lane's tree.
  case $stage in
    2_*|3_*)
      python3 - "$results/rfib_lane_typ.lib" "$out/rfib_lane_$corner.lib" <<'END'
import re, sys
text = open(sys.argv[1]).read()
group = re.compile(r"\n\s*timing\(\) \{[^{}]*_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
text = group.sub("", text)
text = re.sub(r'(pin\("clk"\) \{[^{}]*?capacitance : )[0-9.]+;', r"\g<1>1.1617;", text)
open(sys.argv[2], "w").write(text)
END
      ;;
    *)
      cp "$results/rfib_lane_typ.lib" "$out/rfib_lane_$corner.lib" ;;
  esac
done

# The same abstract as the routed lane's views, with each shape grown by one
# track pitch.
cat > "$out/abstract.tcl" <<END
read_db $lane_results/$stage.odb
write_abstract_lef -bloat_factor 1 $out/rfib_lane.lef
END
openroad -no_init -no_splash -exit "$out/abstract.tcl" > "$out/abstract.log" 2>&1 \
  || { tail -20 "$out/abstract.log"; exit 1; }
