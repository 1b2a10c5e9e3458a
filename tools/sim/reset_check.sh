#!/usr/bin/env bash
# Four-state reset check in Poppy

set -uo pipefail
cd "$(dirname "$0")/../.."

broken=0
levels=()
for arg in "$@"; do
  case $arg in
    --broken) broken=1 ;;
    ebe_lane|ebe_top) levels+=("$arg") ;;
    *) echo "usage: $0 [--broken] [ebe_lane|ebe_top ...]"; exit 2 ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  levels=(ebe_lane ebe_top)
fi

out=build/reset_check
threads=2
limit=${RESET_CHECK_SECONDS:-600}
seed=1
failed=0
start_all=$(date +%s.%N)
mkdir -p "$out"

# Find the simulator
if ! command -v poppy > /dev/null; then
  echo "reset check: poppy not found on PATH"
  exit 1
fi

# Copy the RTL and take the reset off one control register of each level
# Without their resets the lane's record skid count and the top's record ingress flag stay unknown,
# and so do the lane's rec_ready and the top's rec_ready after reset.
rtl_root=.
if [ $broken -eq 1 ]; then
  rtl_root=$out/broken
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r rtl "$rtl_root/"
  for edit in "rtl/lane/lane_ingress.sv:skid_count <= '0;" "rtl/top/record_ingress.sv:main_valid <= 1'b0;"; do
    source=${edit%%:*}
    line=${edit#*:}
    sed -i "/^      $line\$/d" "$rtl_root/$source"
    removed=$(diff "$source" "$rtl_root/$source" | grep -c '^<')
    if [ "$removed" -ne 1 ]; then
      echo "reset check: the broken copy of $source lost $removed lines, expected 1"
      exit 1
    fi
    echo "broken copy of $source in $rtl_root:"
    diff "$source" "$rtl_root/$source" | sed 's/^/    /'
  done
fi

for level in "${levels[@]}"; do
  harness=tools/sim/reset_check_${level#ebe_}.sv
  top=reset_check_${level#ebe_}
  log=$out/$level.log
  list=$out/$level.f
  [ $broken -eq 1 ] && { log=$out/${level}_broken.log; list=$out/${level}_broken.f; }
  echo "$level: compiling and running $top"

  # List the RTL, the cell and SRAM models of the benches, and the harness
  rtl_files=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
    "designs/$level.json") || { echo "$level: no file list in designs/$level.json"; failed=1; continue; }
  models=$(grep '^tb/models/' "tools/sim/$level.f")
  { sed "s|^|$rtl_root/|" <<< "$rtl_files"; echo "$models"; echo "$harness"; } > "$list"
  missing=0
  while read -r file; do
    [ -f "$file" ] || { echo "$level: missing $file"; missing=1; }
  done < "$list"
  if [ $missing -eq 1 ] || [ -z "$models" ]; then
    echo "$level: FAIL, missing files"
    failed=1
    continue
  fi

  # Compile and run from an unknown start; the harness prints its verdict last
  # Only control outputs are X-checked. span_data, cfg_rdata and hrdata are read under their valid and
  # are left out, as is scan_out.
  start=$(date +%s.%N)
  timeout --kill-after=10 "$limit" poppy sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" \
    --build-threads "$threads" --cache "$out/cache" > "$log" 2>&1
  status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
  verdict=$(grep -v '^$' "$log" | tail -1)
  grep -E '^(reset check|checked|rst_n|burst|hresetn)' "$log" | sed 's/^/    /'

  if [ $status -eq 124 ]; then
    printf '%-9s FAIL  %6.1f s  time-out after %s s, see %s\n' "$level" "$seconds" "$limit" "$log"
    failed=1
  elif ! grep -q '^reset check' "$log"; then
    printf '%-9s FAIL  %6.1f s  compile error (exit %d), see %s\n' "$level" "$seconds" "$status" "$log"
    grep -m 10 -iE 'error' "$log" | sed 's/^/    /'
    failed=1
  elif [ $status -eq 0 ] && [ "$verdict" = "RESET CHECK PASS" ]; then
    printf '%-9s PASS  %6.1f s\n' "$level" "$seconds"
  else
    printf '%-9s FAIL  %6.1f s  exit %d, see %s\n' "$level" "$seconds" "$status" "$log"
    grep -m 10 '^ERROR' "$log" | sed 's/^/    /'
    failed=1
  fi
done

printf 'reset check %.1f s\n' "$(awk "BEGIN { print $(date +%s.%N) - $start_all }")"
exit $failed
