#!/usr/bin/env bash
# Changed revision's sources

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
destination=$(realpath -m "$1")

# Changed RTL
"$root/eco/apply.sh" "$destination"

# Start the rest from clean copies of the base
for part in model tb tests designs; do
  rm -rf "${destination:?}/$part"
  cp -r "$root/$part" "$destination/$part"
done
rm -rf "$destination/model/__pycache__"
echo "changed: copied model, tb, tests and designs to $destination"

# Refuse fuzz and offsets as well as rejects, because a hunk that lands anywhere but where it was written
# means the base is not the one the patch was made against
for name in model designs; do
  patch_file=$root/eco/$name.patch
  log=$destination/$name.patch.log
  if ! patch -d "$destination" -p1 --dry-run --batch --fuzz=0 < "$patch_file" > "$log" 2>&1 \
      || grep -qi 'offset\|fuzz\|reject' "$log"; then
    cat "$log" >&2
    rm -rf "${destination:?}"/{rtl,model,tb,tests,designs}
    echo "changed: FAILED, $patch_file does not apply exactly, and $destination holds no sources now" >&2
    exit 1
  fi
  patch -d "$destination" -p1 --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file" > "$log"
  sed 's/^/  /' "$log"
done

# Cases of the changed revision replace those of the base, run by run
shopt -s nullglob
for folder in "$root"/eco/cases/*/; do
  name=$(basename "$folder")
  rm -rf "$destination/tests/cases/$name"
  cp -r "$folder" "$destination/tests/cases/$name"
done
echo "changed: $(find "$root/eco/cases" -mindepth 1 -maxdepth 1 -type d 2>/dev/null | wc -l) case folders from eco/cases"

# Check the changed model's worked examples
python3 "$destination/model/ebe_model.py" | sed 's/^/  /'
echo "changed: complete changed copy in $destination"
