#!/usr/bin/env bash
# runs each named make target in turn, keeps going after a failure and
# ends with one summary line; the exit status is non-zero if any failed
set -u
passed=0
failed=0
failures=""
mkdir -p build/checks

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/checks/$target.log" 2>&1; then
    status=pass
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  printf '%-24s %s  (%d s)\n' "$target" "$status" $(( $(date +%s) - start ))
  if [ "$status" = FAIL ]; then
    tail -n 25 "build/checks/$target.log" | sed 's/^/    /'
  fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
