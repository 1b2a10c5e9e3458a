#!/usr/bin/env bash
# The top bench at fewer lanes, in Poppy, four-state
#
# Usage: tools/sim/run_top_lanes.sh LANES
# The bench and the top's LANES parameter are set in a copy of the sources
# under build/top_lanes/LANES, with cases generated there for that many
# lanes, and every run of the top's design file is made there at sign-off's
# clock period. The committed sources and cases are not touched. Exits 0
# only if every run ends with BENCH PASS.

set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

lanes=${1:-}
if ! [[ "$lanes" =~ ^[5-8]$ ]]; then
  echo "usage: $0 LANES (5 to 8)" >&2
  exit 2
fi

copy=$root/build/top_lanes/$lanes
rm -rf "$copy"
mkdir -p "$copy/tools/sim" "$copy/tests"
cp -r rtl tb "$copy/"
cp tools/sim/ebe_top.f "$copy/tools/sim/"

# Set LANES in the copy's bench and pass it to the top; refuse a copy that
# the edits missed
bench=$copy/tb/ebe_top_tb.sv
sed -i -e "s/^  localparam int LANES = LANES_MAX;/  localparam int LANES = $lanes;/" \
       -e 's/^  ebe_top dut (/  ebe_top #(.LANES(LANES)) dut (/' "$bench"
if ! grep -q "^  localparam int LANES = $lanes;" "$bench" || ! grep -q '^  ebe_top #(.LANES(LANES)) dut (' "$bench"; then
  echo "top_lanes: FAIL, the bench copy does not set LANES to $lanes" >&2
  exit 1
fi

# Cases for that many lanes
if ! python3 model/gen_cases.py --lanes "$lanes" --out "$copy/tests/cases" > "$copy/gen_cases.log" 2>&1; then
  tail -20 "$copy/gen_cases.log" >&2
  echo "top_lanes: FAIL, the cases for $lanes lanes were not written" >&2
  exit 1
fi

runs=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  designs/ebe_top.json) || { echo "top_lanes: FAIL, no bench runs in designs/ebe_top.json" >&2; exit 1; }
period=$(python3 -c "import json, sys; print([c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'clk'][0])" \
  designs/ebe_top.json) || { echo "top_lanes: FAIL, no clk period in designs/ebe_top.json" >&2; exit 1; }

cd "$copy"
failed=0
count=0
while read -r plusargs; do
  name=${plusargs#+test=}
  log=$copy/run_$name.log
  start=$(date +%s)
  poppy sim -f tools/sim/ebe_top.f --top ebe_top_tb --seed 1 --threads 4 --build-threads 4 \
    --cache "$copy/cache" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^$' "$log" | tail -1)
  figure=$(grep -m 1 '^FIGURE' "$log" || true)
  count=$((count + 1))
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    printf 'top at %d lanes  %-13s PASS  %4d s  %s\n' "$lanes" "$name" "$(( $(date +%s) - start ))" "$figure"
  else
    printf 'top at %d lanes  %-13s FAIL  %4d s  exit %d, see %s\n' "$lanes" "$name" "$(( $(date +%s) - start ))" "$status" "$log"
    grep -m 5 -E 'ERROR|Error|error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done <<< "$runs"

if [ $count -eq 0 ]; then
  echo "top_lanes: FAIL, no run was made"
  exit 1
fi
echo "top_lanes: $((count - failed)) of $count runs passed at $lanes lanes"
[ $failed -eq 0 ]
