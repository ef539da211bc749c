#!/bin/sh
# Usage: tests/async_flop_fails.sh NETLIST WORK_DIR
# async_flop_check.py must pass the RTL and NETLIST, and fail the RTL with
# reset_sync's asynchronous clear put back and a copy of NETLIST with one
# flop changed to the kit's flop with asynchronous set and reset.
set -u
netlist=${1:?usage: async_flop_fails.sh NETLIST WORK_DIR}
work=${2:?usage: async_flop_fails.sh NETLIST WORK_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
check=$root/scripts/async_flop_check.py
rm -rf "$work"
mkdir -p "$work/rtl/lib"
status=0

expect() {
  if "$@" > "$work/last.log" 2>&1; then
    echo "PASS async flop test: $label passes"
    test "$want" = pass || status=1
  else
    echo "$(test "$want" = fail && echo PASS || echo FAIL) async flop test: $label fails: $(tail -1 "$work/last.log")"
    test "$want" = fail || status=1
  fi
}

label="the RTL"; want=pass; expect "$check"
label="$netlist"; want=pass; expect "$check" --netlist "$netlist"

cp "$root/rtl/lib/reset_sync.sv" "$work/rtl/lib/"
patch -s -p1 -d "$work" < "$root/tests/reset_sync_async_clear.patch" || status=1
sources=$(python3 -c "import json, sys; print(' '.join(('$work/' if 'reset_sync' in f else '$root/') + f for f in json.load(open('$root/design.json'))['files']))")
label="the RTL with an asynchronous clear in reset_sync"; want=fail; expect "$check" --rtl $sources

sed '0,/DFFHQNx1_ASAP7_75t_\(.\)/s//DFFASRHQNx1_ASAP7_75t_\1/' "$netlist" > "$work/async.v"
if cmp -s "$netlist" "$work/async.v"; then
  echo "FAIL async flop test: no DFFHQNx1 in $netlist to change"; status=1
else
  label="a netlist with one DFFASRHQNx1"; want=fail; expect "$check" --netlist "$work/async.v"
fi

test $status -eq 0
