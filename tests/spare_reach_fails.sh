#!/bin/sh
# Usage: tests/spare_reach_fails.sh DB LEVEL BOUND CLUSTERS HALO_X HALO_Y CLUSTER WORK_DIR
# spare_reach_check.py must pass the routed level and fail on a copy with one
# spare cluster (all of CLUSTER's cells) removed, by the reach bound as well
# as by the cluster count when CLUSTER lies where no other cluster reaches.
set -u
db=${1:?usage: spare_reach_fails.sh DB LEVEL BOUND CLUSTERS HALO_X HALO_Y CLUSTER WORK_DIR}
level=${2:?}
bound=${3:?}
clusters=${4:?}
halo_x=${5:?}
halo_y=${6:?}
cluster=${7:?}
work=${8:?}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
status=0

"$root/scripts/spare_reach_check.py" --db "$db" --level "$level" --bound "$bound" \
  --clusters "$clusters" --halo "$halo_x" "$halo_y" --work "$work/whole" >"$work/whole.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL spare test: the whole layout was refused"
  status=1
fi
grep -E '^(PASS|FAIL)' "$work/whole.log"

cat >"$work/remove.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
[\$block findNet ${cluster}_low] setDoNotTouch 0
set removed 0
foreach inst [\$block getInsts] {
  if { [string match ${cluster}_* [\$inst getName]] } {
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
    incr removed
  }
}
if { \$removed == 0 } {
  error "no cell of $cluster"
}
puts "removed \$removed cells of $cluster"
write_db $work/removed.odb
TCL
if ! openroad -no_init -no_splash -threads 1 -exit "$work/remove.tcl" >"$work/remove.log" 2>&1 \
  || ! grep -q "^removed" "$work/remove.log"; then
  echo "FAIL spare test: could not remove $cluster, see $work/remove.log"
  exit 1
fi
grep "^removed" "$work/remove.log"

"$root/scripts/spare_reach_check.py" --db "$work/removed.odb" --level "$level" --bound "$bound" \
  --clusters "$clusters" --halo "$halo_x" "$halo_y" --work "$work/removed" >"$work/removed.log" 2>&1
result=$?
grep -E '^(PASS|FAIL)' "$work/removed.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL spare_reach: $level: .*$cluster lacks" "$work/removed.log"; then
  echo "FAIL spare test: the layout without $cluster was not refused for the missing cluster"
  status=1
fi

# The same copy with the count left out, so that only the reach can refuse it
grep -v "^$cluster " "$clusters" >"$work/clusters_without.rpt"
"$root/scripts/spare_reach_check.py" --db "$work/removed.odb" --level "$level" --bound "$bound" \
  --clusters "$work/clusters_without.rpt" --halo "$halo_x" "$halo_y" --work "$work/reach" >"$work/reach.log" 2>&1
result=$?
grep -E '^(PASS|FAIL)' "$work/reach.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL spare_reach: $level: .* farther than" "$work/reach.log"; then
  echo "FAIL spare test: the layout without $cluster was not refused for reach"
  status=1
fi
# A copy with one spare input left open
first=$(awk 'NF { print $1; exit }' "$clusters")
cat >"$work/open.tcl" <<TCL
read_db $db
set inst [[ord::get_db_block] findInst ${first}_nand0]
\$inst setDoNotTouch 0
[[ord::get_db_block] findNet ${first}_low] setDoNotTouch 0
[\$inst findITerm A] disconnect
\$inst setDoNotTouch 1
[[ord::get_db_block] findNet ${first}_low] setDoNotTouch 1
write_db $work/open.odb
TCL
if ! openroad -no_init -no_splash -threads 1 -exit "$work/open.tcl" >"$work/open_make.log" 2>&1; then
  echo "FAIL spare test: could not open ${first}_nand0/A, see $work/open_make.log"
  exit 1
fi
"$root/scripts/spare_reach_check.py" --db "$work/open.odb" --level "$level" --bound "$bound" \
  --clusters "$clusters" --halo "$halo_x" "$halo_y" --work "$work/open" >"$work/open.log" 2>&1
result=$?
grep -E '^(PASS|FAIL)' "$work/open.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL spare_reach: $level: .*${first}_nand0/A is on -" "$work/open.log"; then
  echo "FAIL spare test: the layout with ${first}_nand0/A open was not refused"
  status=1
fi

[ $status -eq 0 ] && echo "PASS spare test: $level passes whole, and fails without $cluster and with an open spare input"
exit $status
