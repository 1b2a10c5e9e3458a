#!/usr/bin/env bash
# Read-back against faulty inputs

set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/handoff/base/ebe_lane}
out=${2:-build/handoff_faults}
cases=tests/cases/handoff_sdc
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs_ss="$(ls $nldm/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_2*.lib*) $nldm/fakeram_256x64.lib $nldm/fakeram7_256x32.lib"
libs_ff="$(ls $nldm/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_FF_nldm_2*.lib*) $nldm/fakeram_256x64.lib $nldm/fakeram7_256x32.lib"
rm -rf "$out"
mkdir -p "$out"

if [ ! -f "$views/ebe_lane_func.sdc" ]; then
  echo "handoff_readback_faults: FAIL, no hand-off constraints in $views"
  exit 1
fi

# read back the functional mode of one case, which must fail
passed=0
failed=0
expect_fail() {
  local name="$1"
  shift
  echo "== $name"
  if python3 scripts/handoff_readback.py --label "$name" --level ebe_lane --modes func \
      --libs-ss "$libs_ss" --libs-ff "$libs_ff" --work "$out/$name" "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the read-back passed"
    failed=$((failed + 1))
  else
    grep -E '^readback: .*(FAIL|    )|^    ' "$out/$name.log" | head -6 | sed 's/^/   /'
    echo "ok $name: the read-back failed"
    passed=$((passed + 1))
  fi
}

# Make the faulty copies of the hand-off constraints
for fault in missing_object unconstrained bad_option early_exit; do
  sed -f "$cases/$fault.sed" "$views/ebe_lane_func.sdc" > "$out/$fault.sdc"
  if cmp -s "$views/ebe_lane_func.sdc" "$out/$fault.sdc"; then
    echo "FAIL $fault: $cases/$fault.sed changed nothing"
    failed=$((failed + 1))
  fi
done

# Leave out the FF parasitics
mkdir -p "$out/no_spef"
for file in ebe_lane.v ebe_lane_SS.spef ebe_lane_func.sdc; do
  ln -s "$(realpath "$views/$file")" "$out/no_spef/$file"
done

# Read each case
expect_fail helper --views "$views" --sdc "func=$cases/ebe_lane_func_helper.sdc"
expect_fail missing_object --views "$views" --sdc "func=$out/missing_object.sdc"
expect_fail unconstrained --views "$views" --sdc "func=$out/unconstrained.sdc"
expect_fail bad_option --views "$views" --sdc "func=$out/bad_option.sdc"
expect_fail early_exit --views "$views" --sdc "func=$out/early_exit.sdc"
expect_fail no_spef --views "$out/no_spef"
expect_fail no_timer --views "$views" --sta "$out/no_such_sta"

echo "handoff_readback_faults: $passed cases failed as they should, $failed did not"
[ "$failed" -eq 0 ]
