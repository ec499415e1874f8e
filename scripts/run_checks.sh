#!/usr/bin/env bash
# Runs the named make targets and ends with one summary line; the exit status
# is non-zero if any failed. "--" splits the targets into lanes that run side
# by side, each in its own order, and a lane goes on after a failure. Targets
# joined by "+" are made by one make with a job each, so that what they share
# is built once.
set -u
mkdir -p build/checks

run_lane() {
  local lane=$1
  shift
  local target start status
  : > "build/checks/lane$lane.txt"
  for target in "$@"; do
    start=$(date +%s)
    local goals=(${target//+/ })
    if make --no-print-directory -j "${#goals[@]}" "${goals[@]}" > "build/checks/$target.log" 2>&1; then
      status=pass
    else
      status=FAIL
    fi
    printf '%-24s %s  (%d s)\n' "$target" "$status" $(( $(date +%s) - start )) >> "build/checks/lane$lane.txt"
  done
}

lanes=0
targets=()
for argument in "$@" --; do
  if [ "$argument" = "--" ]; then
    if [ ${#targets[@]} -gt 0 ]; then
      run_lane "$lanes" "${targets[@]}" &
      lanes=$((lanes + 1))
    fi
    targets=()
  else
    targets+=("$argument")
  fi
done
wait

passed=0
failed=0
failures=""
for ((lane = 0; lane < lanes; lane++)); do
  while read -r target status rest; do
    printf '%-24s %s %s\n' "$target" "$status" "$rest"
    if [ "$status" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $target"
      tail -n 25 "build/checks/$target.log" | sed 's/^/    /'
    fi
  done < "build/checks/lane$lane.txt"
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
