#!/bin/bash
# Usage: tests/eco_equiv_fails.sh WRONG_CHANGES BASE_WORK TEST_DIR
# Check (c) must fail on the netlist of a wrong change file, and on a proof
# that matches no point.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
wrong=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
base_results=$(ls -d "$2"/results/*/*/base | head -1)
test_dir=$3
rm -rf "$test_dir"
mkdir -p "$test_dir"
test_dir=$(cd "$test_dir" && pwd)
failed=0

# Wrong change file, applied by the stage's own edit step
ECO_STEP=edit ECO_BASE=$base_results/6_final.odb ECO_CHANGES=$wrong ECO_NETLIST=$test_dir/wrong.v \
  openroad -threads 1 -no_init -no_splash -exit "$root/flow/common/eco.tcl" > "$test_dir/edit.log" 2>&1
grep '^ECO' "$test_dir/edit.log"
if [ ! -f "$test_dir/wrong.v" ]; then
  echo "FAIL equiv test: no netlist from $wrong, see $test_dir/edit.log"
  exit 1
fi
python3 "$root/scripts/eco_equiv.py" "$base_results/6_final.v" "$test_dir/wrong.v" "$test_dir/equiv" \
  > "$test_dir/check.log" 2>&1
status=$?
grep -E '^(FAIL|eco_equiv|Of those)' "$test_dir/check.log"
if [ $status -eq 0 ]; then
  echo "FAIL equiv test: check (c) passed the wrong change file"
  failed=1
elif ! grep -q 'unproven' "$test_dir/check.log"; then
  echo "FAIL equiv test: check (c) failed, but reported no unproven point"
  failed=1
else
  echo "PASS equiv test: check (c) fails on $(basename "$wrong") (exit $status)"
fi

# One flip-flop whose output is read nowhere, so that no point is matched
cat > "$test_dir/unread.v" <<'VERILOG'
module unread (clk, a);
  input clk;
  input a;
  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(a), .QN());
endmodule
VERILOG
python3 "$root/scripts/eco_equiv.py" "$test_dir/unread.v" "$test_dir/unread.v" "$test_dir/unread" \
  > "$test_dir/unread.log" 2>&1
status=$?
grep -E '^(FAIL|eco_equiv)' "$test_dir/unread.log"
if [ $status -eq 0 ]; then
  echo "FAIL equiv test: check (c) passed a proof without points"
  failed=1
else
  echo "PASS equiv test: check (c) fails on a proof without points (exit $status)"
fi
exit $failed
