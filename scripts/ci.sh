#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
start=$(date +%s)

step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "ci: $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - begin )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $(( $(date +%s) - begin )) s; last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

mkdir -p build/ci

# Run the long loop-initialization bench beside the other steps, then the
# function checks and the flow
long_begin=$(date +%s)
echo "ci: bench-long: make bench-long, in the background"
make bench-long > build/ci/bench_long.log 2>&1 &
long_pid=$!
step function make function
step withdrawn make check-withdrawn
step flow make place-global
step early make early-global
step floorplan make check-floorplan-global

# Result of the long bench
if wait "$long_pid"; then
  passed=$((passed + 1))
  echo "ci: bench-long passed in $(( $(date +%s) - long_begin )) s"
else
  failed=$((failed + 1))
  failures="$failures bench-long"
  echo "ci: bench-long FAILED in $(( $(date +%s) - long_begin )) s; last lines of build/ci/bench_long.log:"
  tail -n 40 build/ci/bench_long.log
fi

echo "ci: total $(( $(date +%s) - start )) s"
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
