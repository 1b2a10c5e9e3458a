#!/usr/bin/env bash
# Cycle check against one added pipeline stage

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/verify/cycle_demo
period=0.66667
runs=$(python3 -c "import json; print(' '.join(json.load(open('designs/ebe_lane.json'))['bench']['plusargs']))")
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ebe_lane.json'))['files']))")
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL twice, and add a register between the bias unit and the crossing skid in the second copy.
# The skid's 12 credits cover one more cycle in the credit loop, so every span keeps its value and only
# its cycle moves.
cp -r rtl "$out/unchanged"
cp -r rtl "$out/stage"
lane=$out/stage/lane/ebe_lane.sv
sed -i -e 's/\.in_valid(biased_valid),/.in_valid(biased_valid_late),/' \
       -e 's/\.in_data(biased_data),/.in_data(biased_data_late),/' "$lane"
sed -i '/^  crossing_skid u_skid (/i\
  logic          biased_valid_late;\
  logic [31:0]   biased_data_late;\
\
  always_ff @(posedge clk) begin\
    biased_valid_late <= ~rst & biased_valid;\
    biased_data_late <= biased_data;\
  end\
' "$lane"
if [ "$(grep -c biased_valid_late "$lane")" -ne 3 ]; then
  echo "the added stage is not in $lane"
  exit 1
fi
diff -u rtl/lane/ebe_lane.sv "$lane" > "$out/stage.diff"
echo "added stage:"
grep '^[+-] ' "$out/stage.diff" | sed 's/^/  /'

# Build the bench on each copy as the sign-off's bench check does
build() {
  local copy=$1
  local sources=""
  for file in $files; do
    sources="$sources $out/$copy/${file#rtl/}"
  done
  echo "building the bench on the $copy copy"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj_$copy" --top-module ebe_lane_tb -o bench \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    $sources tb/ebe_lane_tb.sv > "$out/build_$copy.log" 2>&1 || { echo "build failed, see $out/build_$copy.log"; exit 1; }
}
build unchanged
build stage

# The unchanged copy must pass, or a failure below proves nothing
"$out/obj_unchanged/bench" +test=short "+period_ns=$period" > "$out/unchanged_short.log" 2>&1
if ! grep -qx 'BENCH PASS' "$out/unchanged_short.log"; then
  echo "unchanged copy: +test=short does not pass, see $out/unchanged_short.log"
  exit 1
fi
echo "unchanged copy: +test=short passes"

# Every run on the changed copy must stop at a cycle mismatch
missed=0
for plusargs in $runs; do
  name=${plusargs#+test=}
  log=$out/stage_$name.log
  "$out/obj_stage/bench" "$plusargs" "+period_ns=$period" > "$log" 2>&1
  verdict=$(grep -m 1 -x 'BENCH PASS\|BENCH FAIL' "$log")
  first=$(grep -m 1 '^ERROR' "$log")
  if [ "$verdict" = "BENCH FAIL" ] && echo "$first" | grep -q 'cycle mismatch'; then
    printf 'stage copy: %-14s fails as it must: %s\n' "$name" "$first"
  else
    printf 'stage copy: %-14s not caught (%s), see %s\n' "$name" "${first:-$verdict}" "$log"
    missed=1
  fi
done

if [ $missed -ne 0 ]; then
  echo "cycle check demo FAIL: the added stage went unseen"
  exit 1
fi
echo "cycle check demo PASS: every run stopped at the first cycle mismatch"
