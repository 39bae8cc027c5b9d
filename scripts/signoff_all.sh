#!/usr/bin/env bash
# Whole sign-off of both levels and the project's own scripts, from built GDS
# Every step runs even after a failure. The script fails unless each level
# says SIGNOFF PASS and every script passes.
set -uo pipefail

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff
mkdir -p "$out"
results=()
failed=0

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "signoff_all: $name"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    [ $status -eq 0 ] && verdict=PASS || verdict=FAIL
  fi
  [ "$verdict" = "PASS" ] || [ "$verdict" = "SIGNOFF PASS" ] || failed=1
  results+=("$(printf '%-22s %-15s %5d s' "$name" "$verdict" $((SECONDS - start)))")
}

command -v signoff > /dev/null || { echo "signoff_all: signoff is not installed"; exit 1; }

# The top's levels check reads the partition's run from its default folder
step ndp_rank signoff run signoff/ndp_rank.toml -j "$jobs"
step craton_ndp signoff run signoff/craton_ndp.toml -j "$jobs"

step layout-targets make layout-targets
step flat-timing make flat-timing
step targets-selftest make targets-selftest
step scan-shift-ndp_rank scripts/scan_shift.sh ndp_rank --db build/ndp_rank/final.odb
step scan-shift-craton_ndp scripts/scan_shift.sh craton_ndp --db build/craton_ndp/final.odb --child-db build/ndp_rank/final.odb
step fourstate make fourstate

printf '%s\n' "${results[@]}" | tee "$out/summary.txt"
exit $failed
