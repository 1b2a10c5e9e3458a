#!/usr/bin/env bash
# Changed register cones of the late change

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${ECO_BUILD:-build/eco}
threads=${NUM_CORES:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Build the changed RTL beside the base
eco/apply.sh "$build/changed"
changed_files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + f for f in json.load(open(sys.argv[1]))['files']))" \
  designs/ebe_lane.json "$build/changed")

# Synthesize both revisions with the lane's own settings
echo "cones: synthesizing the base lane into $build/base"
make --no-print-directory lane-synth BUILD="$build/base" NUM_CORES="$threads"
echo "cones: synthesizing the changed lane into $build/changed_synth"
make --no-print-directory lane-synth BUILD="$build/changed_synth" NUM_CORES="$threads" RTL_FILES="$changed_files"

# Compare the register cones
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_2*.lib* \
  "$platform"/lib/NLDM/fakeram_256x64.lib "$platform"/lib/NLDM/fakeram7_256x32.lib)
python3 eco/cones.py --base "$build/base/synth/ebe_lane.v" --changed "$build/changed_synth/synth/ebe_lane.v" \
  --liberty $liberty --out eco/cones.txt
