#!/usr/bin/env bash
# Merger with equal thresholds against the base merger

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
folder=$(realpath -m "${ECO_BUILD:-build/eco}/equal_thresholds")
tie=${1:-min_space}

# Tie the solder threshold to MIN_SPACE in a copy of the changed merger
eco/apply.sh "$folder"
python3 - "$folder/rtl/lane/span_merger.sv" "$folder/span_merger_tied.sv" "$tie" <<'EOF'
import sys
text = open(sys.argv[1]).read()
port = "  input  logic [9:0]  min_space_solder,\n"
label = "  // Crossing fields\n"
if port not in text or label not in text:
    sys.exit("equal thresholds: the changed merger no longer has the expected port")
text = text.replace(port, "")
text = text.replace(label, f"  logic [9:0]  min_space_solder;\n  assign min_space_solder = {sys.argv[3]};\n\n" + label, 1)
open(sys.argv[2], "w").write(text)
EOF

# Match both designs by signal name, and pair solder_limit with space_limit
# Induction then carries the equality of every register from the common reset state.
cat > "$folder/prove.ys" <<EOF
read_slang $folder/span_merger_tied.sv --top span_merger
proc
opt_clean
rename span_merger gate
design -stash gate
read_slang $root/rtl/lane/span_merger.sv --top span_merger
proc
opt_clean
rename span_merger gold
design -stash gold
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
cd equiv
equiv_add space_limit_gold solder_limit_gate
cd ..
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EOF
echo "equal thresholds: proving the merger with min_space_solder = $tie equal to the base merger"
if yosys -q -l "$folder/prove.log" "$folder/prove.ys" > /dev/null 2>&1; then
  grep -m1 "Of those cells" "$folder/prove.log"
  echo "equal thresholds: PASS"
else
  grep -E "Of those cells|Found a total|ERROR" "$folder/prove.log" | tail -3
  echo "equal thresholds: FAIL, see $folder/prove.log"
  exit 1
fi
