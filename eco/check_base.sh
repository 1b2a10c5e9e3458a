#!/usr/bin/env bash
# Changed cases on the base revision

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$(realpath -m "${ECO_BUILD:-build/eco_tests}/base_checks")
period=0.66667
failed=0
rm -rf "$out"
mkdir -p "$out"

# With equal thresholds the base model must give the changed model's port cycles, and with unequal ones
# it must not, or the comparison proves nothing
echo "base model against the changed cases:"
if python3 eco/compare_cycles.py model eco/cases/equal | sed 's/^/  /'; [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "  equal thresholds: the base model gives the same port cycles"
else
  echo "  equal thresholds: FAIL, the base model differs"
  failed=1
fi
if python3 eco/compare_cycles.py model eco/cases/solder | sed 's/^/  /'; [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "  unequal thresholds: the base model differs, as it must"
else
  echo "  unequal thresholds: FAIL, the comparison finds no difference"
  failed=1
fi

# Build the lane bench on the base RTL, with the cases of the changed revision
mkdir -p "$out/tests"
cp -r eco/cases "$out/tests/cases"
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/ebe_lane.json'))['files']))")
echo "building the lane bench on the base RTL"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj" --top-module ebe_lane_tb -o bench \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    $sources tb/ebe_lane_tb.sv > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Run from the copy, whose tests/cases holds the changed cases
run() {
  (cd "$out" && ./obj/bench "+test=$1" "+period_ns=$period" > "$out/$1.log" 2>&1)
  verdict=$(grep -m 1 -x 'BENCH PASS\|BENCH FAIL' "$out/$1.log")
  first=$(grep -m 1 '^ERROR' "$out/$1.log")
}
run equal
if [ "$verdict" = "BENCH PASS" ]; then
  echo "  base RTL, +test=equal passes: $(grep -m 1 'lines and' "$out/equal.log")"
else
  echo "  base RTL, +test=equal: FAIL (${first:-$verdict}), see $out/equal.log"
  failed=1
fi
run solder
if [ "$verdict" = "BENCH FAIL" ] && [ -n "$first" ]; then
  echo "  base RTL, +test=solder fails as it must: $first"
  echo "    and later: $(grep -m 1 '^ERROR.*\(span\|cycle mismatch\)' "$out/solder.log")"
else
  echo "  base RTL, +test=solder: not caught (${verdict:-no verdict}), see $out/solder.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "base checks FAIL"
  exit 1
fi
echo "base checks PASS"
