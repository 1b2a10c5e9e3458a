#!/usr/bin/env bash
# Proofs of the lane's surviving mutants

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${FORMAL_BUILD:-$root/build/proofs}")
mkdir -p "$out"
cd "$root/verify/formal"

# Find the SRAM model of the kit
# The proofs' files name it under $FLOW_HOME, which sby expands.
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ ! -f "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.sv" ]; then
  echo "formal: FAIL, no fakeram7_256x32.sv under FLOW_HOME=$FLOW_HOME"
  exit 1
fi

# File, task and the verdict that passes
# A task that must fail passes only with a counterexample. For the block merge that is the check
# of the check, a mutant that does change an output. For the re-sort it is the result: the state
# in which its mutant acts is reached, first by the search and then by the recorded case, and the
# mutant then changes an output.
checks=(
  "block_merge_reset.sby prove PASS"
  "block_merge_reset.sby cover PASS"
  "block_merge_reset.sby with_count FAIL"
  "resort_repeat_room.sby search FAIL"
  "resort_repeat_room.sby replay FAIL"
  "resort_mutant.sby - FAIL"
)

failed=()
for check in "${checks[@]}"; do
  read -r file task expected <<< "$check"
  name=${file%.sby}
  [ "$task" = - ] && task="" || name=${name}_$task
  start=$(date +%s)
  echo "formal: $name, expecting $expected"
  sby -f -d "$out/$name" "$file" $task > "$out/$name.log" 2>&1
  verdict=$(awk '{print $1}' "$out/$name/status" 2>/dev/null || echo NONE)
  seconds=$(( $(date +%s) - start ))

  # Count a failure only with a counterexample, never an error or a time-out
  if [ "$expected" = FAIL ] && [ "$verdict" = FAIL ] && ! grep -q "failed assertion" "$out/$name.log"; then
    verdict="FAIL without a counterexample"
  fi
  grep -E "failed assertion|Reached cover" "$out/$name.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /' | head -4
  if [ "$verdict" = "$expected" ]; then
    echo "formal: $name: $verdict as expected, $seconds s"
  else
    echo "formal: $name: $verdict, expected $expected, $seconds s (log $out/$name.log)"
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "formal: FAIL: ${failed[*]}"
  exit 1
fi
echo "formal: PASS, ${#checks[@]} checks"
