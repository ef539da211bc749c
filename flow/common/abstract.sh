# Timing models and abstract LEF of a block, sourced by the views scripts of both levels

rfib_flow=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

# Timing model of one corner (slow, typical or fast) from a copy of the
# block's database and its parasitics, if any, in the folder WORK. Every
# corner gets a session of its own, since with several loaded the fast view
# takes the slow clock-to-output and hides hold misses in the parent. The
# views SDC sets no driving cell, which write_timing_model would otherwise
# count into every arc. The model's path is left in timing_model.
# usage: rfib_timing_model DESIGN CORNER WORK LOG KIT DATABASE [PARASITICS] [-- MAKE_SETTING ...]
rfib_timing_model() {
  local design=$1 corner=$2 work=$3 log=$4 kit=$5
  shift 5
  local files=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    files+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift

  local orfs_corner
  case $corner in
    slow) orfs_corner=WC ;;
    typical) orfs_corner=TC ;;
    fast) orfs_corner=BC ;;
  esac
  local stage
  stage=$(basename "${files[0]}" .odb)
  local results=$work/results/asap7/$design/base
  rm -rf "$work"
  mkdir -p "$results"
  cp "${files[@]}" "$results/"
  cp "$(dirname "$rfib_flow")/constraints/${design}_views.sdc" "$results/$stage.sdc"

  local dont_use
  dont_use=$(sed -n 's/^KIT_DONT_USE_CELLS = //p' "$kit/kit.mk")
  make -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$rfib_flow/$design/config.mk" \
    WORK_HOME="$work" RFIB_KIT="$kit" NUM_CORES="${NUM_CORES:-4}" \
    CORNER=$orfs_corner ABSTRACT_SOURCE=$stage DONT_USE_CELLS="$dont_use" "$@" \
    do-generate_abstract > "$log" 2>&1 \
    || { tail -20 "$log"; return 1; }
  timing_model=$results/${design}_typ.lib
}

# The abstract shows the block's own shapes, grown by four track pitches and
# merged. The stock abstract blocks whole layers, pins included, so the parent
# could neither reach the pins nor route over the block between its straps.
# Grown by one pitch (run r8), the lane's abstract held 748,000 rectangles,
# and the router's check of the top took 30 times as long as with four
# (120,000 at three, 83,000 at four). At four the lane's port band stays open
# up to 0.32 um from the edge on M2 to M6.
# usage: rfib_abstract_lef DATABASE LEF
rfib_abstract_lef() {
  local out
  out=$(dirname "$2")
  cat > "$out/abstract.tcl" <<END
read_db $1
write_abstract_lef -bloat_factor 4 $2
END
  openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}" "$out/abstract.tcl" > "$out/abstract.log" 2>&1 \
    || { tail -20 "$out/abstract.log"; return 1; }
}
