#!/usr/bin/env bash
# Changed revision's RTL

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$root/eco/rtl.patch
destination=$1

# Start from a clean copy of the base RTL
mkdir -p "$destination"
rm -rf "$destination/rtl"
cp -r "$root/rtl" "$destination/rtl"
echo "apply: copied $root/rtl to $destination/rtl"

# Try the patch first, so that a failure leaves no half-changed copy
# Fuzz is refused because a hunk that lands on shifted lines means the base
# RTL is not the one the patch was written against.
if ! patch -d "$destination" -p1 --dry-run --batch --fuzz=0 < "$patch_file" > "$destination/apply.log" 2>&1; then
  cat "$destination/apply.log" >&2
  rm -rf "$destination/rtl"
  echo "apply: FAILED, $patch_file does not apply to $root/rtl" >&2
  exit 1
fi

patch -d "$destination" -p1 --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file" | tee "$destination/apply.log"
echo "apply: changed RTL in $destination/rtl"
