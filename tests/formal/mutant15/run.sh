#!/usr/bin/env bash
# Lane mutant 15 equivalence proof and its bad copy
# Usage: tests/formal/mutant15/run.sh [output folder outside the repository]

set -u

here=$(realpath "$(dirname "$0")")
repo=$(realpath "$here/../../..")

for tool in sby yosys yosys-abc yosys-smtbmc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL mutant15: $tool not found"
    exit 1
  fi
done

if [ $# -gt 0 ]; then
  out=$(realpath -m "$1")
  case "$out/" in
    "$repo"/*)
      echo "FAIL mutant15: output folder $out is inside the repository"
      exit 1
      ;;
  esac
  mkdir -p "$out" || exit 1
else
  out=$(mktemp -d "${TMPDIR:-/tmp}/mutant15.XXXXXX") || exit 1
fi

# sby takes the paths in [files] from the folder it runs in
cd "$here" || exit 1

failed=0

for task in proof bad; do
  timeout 900 sby -f -d "$out/$task" mutant15.sby "$task" > "$out/$task.log" 2>&1
  status=$(cut -d ' ' -f 1 "$out/$task/status" 2>/dev/null)
  seconds=$(cut -d ' ' -f 3 "$out/$task/status" 2>/dev/null)
  verdict=$(grep -o 'summary: engine_0 (abc pdr) returned .*' "$out/$task.log" | tail -n 1)
  echo "mutant15 $task: ${status:-no status} after ${seconds:-?} s, ${verdict:-no engine verdict}"

  case "$task" in
    proof)
      # A bounded pass is not a proof, so the unbounded verdict of pdr is required
      proved=$(grep -o 'Property proved\. *Time = *[0-9.]* sec' "$out/$task.log" | tail -n 1)
      echo "${proved:-no unbounded verdict}"
      if [ "$status" = PASS ] && [ -n "$proved" ]; then
        echo "PASS mutant15 proof: the mutated bank matches the true bank at every macro pin and return_word"
      else
        echo "FAIL mutant15 proof: expected an unbounded proof, see $out/$task.log"
        failed=1
      fi
      ;;
    bad)
      # The bad copy must fail, and at the macro enable
      cex=$(grep -o 'failed assertion mutant15_miter\.same_ce at .* step [0-9]*' "$out/$task.log" | head -n 1)
      if [ "$status" = FAIL ] && [ -n "$cex" ]; then
        echo "PASS mutant15 bad copy fails as it must: $cex"
      else
        echo "FAIL mutant15 bad copy: expected a counterexample at same_ce, see $out/$task.log"
        failed=1
      fi
      ;;
  esac
done

echo "mutant15 output folder: $out"
exit $failed
