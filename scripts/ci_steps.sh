#!/usr/bin/env bash
# Runs each argument, a list of make targets, as a group beside the others
set -uo pipefail

log_dir=build/ci/logs
mkdir -p "$log_dir"
start=$(date +%s)

run_group() {
  local target
  local begin
  for target in $1; do
    begin=$(date +%s)
    if make "$target" CI_PYTHON="${CI_PYTHON:-python3}" > "$log_dir/$target.log" 2>&1; then
      echo "passed $(( $(date +%s) - begin ))" > "$log_dir/$target.result"
    else
      echo "failed $(( $(date +%s) - begin ))" > "$log_dir/$target.result"
    fi
  done
}

rm -f "$log_dir"/*.result
for group in "$@"; do
  run_group "$group" &
done
wait

# Results in step order, with the end of each failing log
passed=0
failed=0
for group in "$@"; do
  for target in $group; do
    result="$log_dir/$target.result"
    if [ ! -f "$result" ]; then
      echo "ci: $target did not run"
      failed=$((failed + 1))
      continue
    fi
    read -r verdict seconds < "$result"
    echo "ci: $target $verdict in $seconds s"
    if [ "$verdict" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 25 "$log_dir/$target.log"
    fi
  done
done

echo "ci: steps took $(( $(date +%s) - start )) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
