#!/bin/bash
# Lane abstract for the top, from a copy of a lane database, one corner a session
# usage: lane_abstract.sh LANE_RESULTS STAGE OUT_DIR KIT_DIR
set -euo pipefail
lane_results=$1
stage=$2
out=$3
kit=$4
source "$(dirname "$0")/../common/abstract.sh"

for corner in slow typical fast; do
  rfib_timing_model rfib_lane $corner "$out/work_$corner" "$out/abstract_$corner.log" "$kit" \
    "$lane_results/$stage.odb"

  # Before the lane has a clock tree, its clock pin drives one unbuffered
  # net, and write_timing_model would give that net's delay (about 2 ns)
  # as insertion delay and its 1.8 pF as the pin load. The top's tree builder
  # then delays every other sink by as much (1,505 delay buffers in one
  # trial). So the clock tree arcs are dropped, and the pin gets the input
  # load of the BUFx12 that will drive the lane's tree.
  case $stage in
    2_*|3_*)
      python3 - "$timing_model" "$out/rfib_lane_$corner.lib" <<'END'
import re, sys
text = open(sys.argv[1]).read()
group = re.compile(r"\n\s*timing\(\) \{[^{}]*_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
text = group.sub("", text)
text = re.sub(r'(pin\("clk"\) \{[^{}]*?capacitance : )[0-9.]+;', r"\g<1>1.1617;", text)
open(sys.argv[2], "w").write(text)
END
      ;;
    *)
      cp "$timing_model" "$out/rfib_lane_$corner.lib" ;;
  esac
done

rfib_abstract_lef "$lane_results/$stage.odb" "$out/rfib_lane.lef"
