#!/bin/bash
# tools/bench_seeds.sh OUT FIRST LAST JOBS MODEL...
#
# Every run of the top's bench (designs/nat_top.json), with the simulation
# models MODEL... of the macros and cells that the RTL instantiates, at seeds
# FIRST to LAST, JOBS simulations at a time, in poppy. A run passes when the simulator ends
# with status 0 and the bench prints "BENCH PASS"; anything else (an error, a
# hang, a crash, a time-out of 30 minutes) fails it. OUT/summary.txt has a line
# a run and seed; each failure is printed with its first error, and the script
# ends with status 1 if any run failed.
set -euo pipefail
out=$1
first=$2
last=$3
jobs=$4
shift 4
if [ $# -eq 0 ]; then
  echo "bench_seeds: no simulation model given" >&2
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt

python3 - "$out/files.f" "$out/runs.txt" "$@" <<'PY'
import json, os, sys
design = json.load(open("designs/nat_top.json"))
bench = design["bench"]
files = design["files"] + sys.argv[3:] + bench["files"]
with open(sys.argv[1], "w") as stream:
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"bench_seeds: {name} is missing")
        stream.write(os.path.abspath(name) + "\n")
runs = [arg[len("+test="):] for arg in bench["plusargs"] if arg.startswith("+test=")]
if not runs:
    sys.exit("bench_seeds: designs/nat_top.json names no run")
with open(sys.argv[2], "w") as stream:
    stream.write("\n".join(runs) + "\n")
PY

one() {
  local run=$1 seed=$2 log="$out/${1}_$2.log" status=0
  timeout 1800 poppy sim -f "$out/files.f" --top nat_tb "+test=$run" "+seed=$seed" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "PASS $run $seed"
  else
    echo "FAIL $run $seed (status $status): $(grep -m1 -E '^(ERROR|BENCH FAIL)' "$log" || echo 'no BENCH PASS line')"
  fi
}
export -f one
export out

for seed in $(seq "$first" "$last"); do
  while read -r run; do
    echo "$run $seed"
  done < "$out/runs.txt"
done | xargs -P "$jobs" -n 2 bash -c 'one "$@"' _ | sort -k2,2 -k3,3n > "$out/summary.txt"

passed=$(grep -c '^PASS' "$out/summary.txt" || true)
failed=$(grep -c '^FAIL' "$out/summary.txt" || true)
expected=$(( ($(wc -l < "$out/runs.txt")) * (last - first + 1) ))
grep '^FAIL' "$out/summary.txt" || true
echo "seeds $first to $last: $passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "bench_seeds: $((passed + failed)) results for $expected runs"
  exit 1
fi
[ "$failed" -eq 0 ]
