#!/usr/bin/env bash
# Whole sign-off of both levels and the project's own scripts, from built GDS
#   scripts/signoff_all.sh partition   the partition's sign-off alone
#   scripts/signoff_all.sh             the rest, once the partition's has run
# make runs the first beside the top's build (make -j2 signoff). The second
# runs the top's sign-off and the project's scripts side by side, then flat
# timing on the top's run. Every step
# runs even after a failure. The second fails unless each level says SIGNOFF
# PASS and every script passes; a partition run that is missing or has no
# verdict counts as a failure. With RECORD=1 each level's run also writes
# its main figures into runs/signoff.csv (signoff's --record), to be
# committed after a change that moves them.
set -uo pipefail

jobs=${SIGNOFF_JOBS:-8}
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
out=build/signoff
mkdir -p "$out"

command -v signoff > /dev/null || { echo "signoff_all: signoff is not installed"; exit 1; }

# A step's verdict: the last SIGNOFF line of its log, else its exit status
verdict() {
  local log=$1 status=$2
  local line
  line=$(grep -o '^SIGNOFF [A-Z]*' "$log" 2>/dev/null | tail -n 1)
  if [ -n "$line" ]; then
    echo "$line"
  elif [ "$status" -eq 0 ]; then
    echo PASS
  else
    echo FAIL
  fi
}

# Runs a step into its log and writes NAME.result: verdict and seconds
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff_all: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  printf '%-22s %-15s %5d s\n' "$name" "$(verdict "$out/$name.log" $status)" $((SECONDS - start)) > "$out/$name.result"
}

if [ "${1:-}" = partition ]; then
  rm -f "$out/ndp_rank.result"
  step ndp_rank signoff run signoff/ndp_rank.toml -j "$jobs" "${record[@]}"
  cat "$out/ndp_rank.result"
  grep -q ' SIGNOFF PASS ' "$out/ndp_rank.result"
  exit $?
fi

names=(craton_ndp layout-targets flat-timing targets-selftest scan-shift-ndp_rank scan-shift-craton_ndp fourstate)
for name in "${names[@]}"; do
  rm -f "$out/$name.result"
done

# The top's levels check reads the partition's run from its default folder.
# Flat timing reads the top's run's netlist and extraction, so it follows it.
step craton_ndp signoff run signoff/craton_ndp.toml -j "$jobs" "${record[@]}" &
step layout-targets make layout-targets
step targets-selftest make targets-selftest
step scan-shift-ndp_rank scripts/scan_shift.sh ndp_rank --db build/ndp_rank/final.odb
step scan-shift-craton_ndp scripts/scan_shift.sh craton_ndp --db build/craton_ndp/final.odb --child-db build/ndp_rank/final.odb
step fourstate make fourstate
wait
step flat-timing make flat-timing

failed=0
: > "$out/summary.txt"
for name in ndp_rank "${names[@]}"; do
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result" >> "$out/summary.txt"
  else
    printf '%-22s %-15s\n' "$name" "NOT RUN" >> "$out/summary.txt"
  fi
done
cat "$out/summary.txt"
while read -r name result; do
  case "$result" in
    "SIGNOFF PASS"*|PASS*) ;;
    *) failed=1 ;;
  esac
done < "$out/summary.txt"
exit $failed
