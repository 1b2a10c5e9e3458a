#!/usr/bin/env bash
# Sign-off runs of the changed revision's benches

set -uo pipefail

usage="usage: $0 [bench|mutants|all]"
what=${1:-bench}
case $what in
  bench|mutants|all) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "${ECO_BUILD:-build/eco_tests}")
tree=$build/tree
threads=${NUM_CORES:-4}
failed=0

# Changed copy with what the sign-off command reads besides the sources
rm -rf "$tree"
mkdir -p "$build"
eco/make_changed.sh "$tree" > "$build/tree.log" 2>&1 || { cat "$build/tree.log"; exit 1; }
cp -r signoff doc constraints flow "$tree/"
echo "tree: changed copy in $tree"

check() {
  local level=$1
  local name=$2
  local only=$3
  local out=$build/${name}_$level
  echo "$level: signoff --only $only"
  (cd "$tree" && signoff run "signoff/ebe_$level.toml" --only "$only" -v -j "$threads" --out "$out") > "$out.log" 2>&1
  grep -E '^(PASS|FAIL|OPEN) |^ +(fail|note):|^ +pass (lines|branches):|^figures:|^SIGNOFF' "$out.log" | sed 's/^/  /'
  grep -q '^SIGNOFF PARTIAL' "$out.log" || failed=1
}

if [ "$what" != mutants ]; then
  check lane bench bench,coverage
  check top bench bench,coverage
fi
if [ "$what" != bench ]; then
  check lane mutants mutants
fi

if [ $failed -ne 0 ]; then
  echo "changed revision: FAIL"
  exit 1
fi
echo "changed revision: PASS"
