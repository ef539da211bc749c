#!/bin/sh
# Usage: tests/spare_reach_fails.sh DB LEVEL BOUND CLUSTER WORK_DIR
# spare_reach_check.py must pass the routed level and fail on a copy with one
# spare cluster (all of CLUSTER's cells) removed.
set -u
db=${1:?usage: spare_reach_fails.sh DB LEVEL BOUND CLUSTER WORK_DIR}
level=${2:?}
bound=${3:?}
cluster=${4:?}
work=${5:?}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
status=0

"$root/scripts/spare_reach_check.py" --db "$db" --level "$level" --bound "$bound" \
  --work "$work/whole" >"$work/whole.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL spare test: the whole layout was refused"
  status=1
fi
grep -E '^(PASS|FAIL)' "$work/whole.log"

cat >"$work/remove.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
set removed 0
foreach inst [\$block getInsts] {
  if { [string match ${cluster}_* [\$inst getName]] } {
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
  --work "$work/removed" >"$work/removed.log" 2>&1
result=$?
grep -E '^(PASS|FAIL)' "$work/removed.log"
if [ $result -eq 0 ] || ! grep -q "^FAIL spare_reach: $level: .* farther than" "$work/removed.log"; then
  echo "FAIL spare test: the layout without $cluster was not refused"
  status=1
fi
[ $status -eq 0 ] && echo "PASS spare test: $level passes whole and fails without $cluster"
exit $status
