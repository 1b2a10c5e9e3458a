#!/usr/bin/env bash
# Hand-made faults in the changed lane

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$(realpath -m "${ECO_BUILD:-build/eco_tests}/hand_mutants")
period=0.66667
rm -rf "$out"
mkdir -p "$out"

# A changed copy to mutate
eco/make_changed.sh "$out/changed" > "$out/changed.log" 2>&1 || { cat "$out/changed.log"; exit 1; }
runs=$(python3 -c "import json; print(' '.join(json.load(open('$out/changed/designs/ebe_lane.json'))['bench']['plusargs']))")
files=$(python3 -c "import json; print(' '.join(json.load(open('$out/changed/designs/ebe_lane.json'))['files']))")

# Each fault: a name, the file under rtl/lane, and a sed expression
faults=(
  "class_bit_1|span_merger.sv|s/crossing_class\[0\] ? below_solder/crossing_class[1] ? below_solder/"
  "space_for_solder|span_merger.sv|s/solder_limit <= {1'b0, x} + {9'd0, min_space_solder}/solder_limit <= {1'b0, x} + {9'd0, min_space}/"
  "limit_18_bits|span_merger.sv|s/solder_limit <= {1'b0, x} + {9'd0, min_space_solder}/solder_limit <= {1'b0, x + {8'd0, min_space_solder}}/"
  "decode_0x102|lane_config.sv|s/ADDRESS_MIN_SPACE_SOLDER = 10'h103/ADDRESS_MIN_SPACE_SOLDER = 10'h102/"
  "no_gate_enable|lane_config.sv|/| (cfg_addr == ADDRESS_MIN_SPACE_SOLDER));/s/(cfg_addr == ADDRESS_MIN_SPACE_SOLDER)/1'b0/"
  "no_reset|lane_config.sv|/min_space_solder <= '0;/d"
  "no_read_back|lane_config.sv|/ADDRESS_MIN_SPACE_SOLDER: read_value/d"
  "bit_9_lost|lane_config.sv|s/min_space_solder <= cfg_wdata\[9:0\]/min_space_solder <= {1'b0, cfg_wdata[8:0]}/"
  "any_write_clears|lane_config.sv|s/aet_drops_write = write \& (cfg_addr == ADDRESS_AET_DROPS)/aet_drops_write = write/"
)

build() {
  local copy=$1
  local sources=""
  for file in $files; do
    sources="$sources $out/$copy/${file}"
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/$copy/obj" --top-module ebe_lane_tb -o bench \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    $sources tb/ebe_lane_tb.sv > "$out/$copy/build.log" 2>&1
}

# Run every lane run from the changed copy, which holds the changed cases; print the runs that fail
run_all() {
  local copy=$1
  failing=""
  first=""
  for plusargs in $runs; do
    local name=${plusargs#+test=}
    local log=$out/$copy/$name.log
    (cd "$out/changed" && "$out/$copy/obj/bench" "$plusargs" "+period_ns=$period" > "$log" 2>&1)
    if ! grep -qx 'BENCH PASS' "$log"; then
      failing="$failing $name"
      [ -n "$first" ] || first="$name: $(grep -m 1 '^ERROR' "$log")"
    fi
  done
}

# The unmutated copy must pass every run, or a failure below proves nothing
mkdir -p "$out/control"
cp -r "$out/changed/rtl" "$out/control/rtl"
build control || { echo "control build failed, see $out/control/build.log"; exit 1; }
run_all control
if [ -n "$failing" ]; then
  echo "control: runs fail without a fault:$failing"
  exit 1
fi
echo "control: every lane run passes"

missed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file expression <<< "$fault"
  mkdir -p "$out/$name"
  cp -r "$out/changed/rtl" "$out/$name/rtl"
  sed -i "$expression" "$out/$name/rtl/lane/$file"
  if diff -q "$out/changed/rtl/lane/$file" "$out/$name/rtl/lane/$file" > /dev/null; then
    echo "$name: the fault did not land in $file"
    missed=1
    continue
  fi
  diff -u "$out/changed/rtl/lane/$file" "$out/$name/rtl/lane/$file" > "$out/$name/fault.diff"
  if ! build "$name"; then
    echo "$name: build failed, see $out/$name/build.log"
    missed=1
    continue
  fi
  run_all "$name"
  if [ -n "$failing" ]; then
    printf '%-17s caught by%s\n' "$name" "$failing"
    printf '%-17s first: %s\n' "" "$first"
  else
    printf '%-17s NOT caught by any lane run\n' "$name"
    missed=1
  fi
done

if [ $missed -ne 0 ]; then
  echo "hand mutants FAIL"
  exit 1
fi
echo "hand mutants PASS: every fault is caught"
