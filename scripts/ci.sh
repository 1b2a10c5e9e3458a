#!/usr/bin/env bash
# Continuous integration checks
set -u -o pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# run one step, keep its log and its verdict
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start
  start=$(date +%s)
  echo "== $name started: $*"
  if "$@" > "$log" 2>&1; then
    echo "pass $(( $(date +%s) - start ))" > "build/ci/$name.status"
  else
    echo "FAIL $(( $(date +%s) - start ))" > "build/ci/$name.status"
  fi
  echo "== $name: $(cat "build/ci/$name.status") s"
}

# function checks of both levels, beside the flow
# The top's checks take about 21 minutes on 4 cores, most of it in mutants, so
# the lane's checks and the changed revision's benches run beside them on 2.
step function_top signoff run signoff/ebe_top.toml --only lock,design,bench,mutants,coverage -v -j 4 --out build/ci/function_ebe_top &
top_function_pid=$!

function_checks() {
  step workload_check python3 scripts/workload_check_demo.py
  step function_lane signoff run signoff/ebe_lane.toml --only lock,design,bench,mutants,coverage -v -j 2 --out build/ci/function_ebe_lane
  step eco_bench env ECO_BUILD=build/ci/eco_tests NUM_CORES=2 eco/run_tests.sh bench
  step top_bench_5 make bench-lanes BENCH_LANES=5
}
function_checks &
function_pid=$!

# the 1.6 GHz grade's flows through routing, and their early sign-off, beside the 1.5 GHz ones
grade_flows() {
  step grade_designs python3 scripts/grade_designs.py --check
  step grade_lane_route make lane-final lane-views GRADE=1600 NUM_CORES=4
  step grade_lane_early make lane-early GRADE=1600
  step grade_top_place make top-place GRADE=1600 NUM_CORES=4
  step grade_top_early make top-early-placed GRADE=1600
  step grade_top_route make top-final GRADE=1600 NUM_CORES=4
}
grade_flows &
grade_pid=$!

# lane flow at full size through routing, its views and their constraints, then the top on those views
# Five cores here, four for the grade and six for the function checks fill the machine's fifteen.
step lane_route make lane-final lane-views NUM_CORES=5
step lane_handoff make lane-handoff-check
step lane_early make lane-early
step lane_eco make lane-eco
step lane_eco_repeat make eco-patch-repeat
step lane_scan make lane-scan-shift NUM_CORES=4
step lane_equivalence make lane-equivalence
step reset_check make reset-check
step top_place make top-place NUM_CORES=5
step top_early make top-early-placed
step top_route make top-final NUM_CORES=5
step top_equivalence make top-equivalence

wait "$top_function_pid"
wait "$function_pid"
wait "$grade_pid"

# report every step
passed=0
failed=0
echo
for name in workload_check function_lane function_top eco_bench top_bench_5 lane_route lane_handoff lane_early lane_eco lane_eco_repeat lane_scan lane_equivalence reset_check top_place top_early top_route top_equivalence \
            grade_designs grade_lane_route grade_lane_early grade_top_place grade_top_early grade_top_route; do
  status="build/ci/$name.status"
  if [ ! -f "$status" ]; then
    echo "FAIL $name: no verdict"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict seconds < "$status"
  echo "$verdict $name (${seconds} s), log build/ci/$name.log"
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "build/ci/$name.log" | tail -1 | sed 's/^/     /'
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -30 "build/ci/$name.log" | sed 's/^/     | /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
