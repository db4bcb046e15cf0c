#!/usr/bin/env bash
# Sign-off steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
start=$(date +%s)

# Count a finished step, and show the end of its log if it failed
tally() {
  local name=$1 status=$2 begin=$3 log=$4
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $(( $(date +%s) - begin )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $(( $(date +%s) - begin )) s; last lines of $log:"
    tail -n 20 "$log"
  fi
}

step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "signoff: $name: $*"
  "$@" > "build/signoff_steps/$name.log" 2>&1
  tally "$name" $? "$begin" "build/signoff_steps/$name.log"
}

mkdir -p build/signoff_steps

# Build the layout to GDS
step layout make finish
if [ "$failed" -ne 0 ]; then
  echo "signoff: the layout did not build, so nothing can be judged"
  exit 1
fi

# The sign-off command beside the project's own checks
# Only SIGNOFF PASS counts. OPEN also exits 0, with every miss on the pending list.
# The command reads the layout and writes only under build/signoff, so it
# runs in the background while the own checks run in turn.
judge() {
  signoff run signoff/fcal_port.toml > build/signoff_steps/verdict.log 2>&1
  local status=$?
  cat build/signoff_steps/verdict.log
  [ "$status" -eq 0 ] && tail -n 1 build/signoff_steps/verdict.log | grep -q "^SIGNOFF PASS"
}
echo "signoff: command: judge, in the background"
command_begin=$(date +%s)
judge > build/signoff_steps/command.log 2>&1 &
command_pid=$!

step floorplan make check-floorplan
step withdrawn make check-withdrawn-final
step tree make tree-insertion
step insertion make insertion-delay
step corners make insertion-corners
step scan make scan-shift
step four_state make four-state
step views make views
step bench_long make bench-long

# Result of the sign-off command
wait "$command_pid"
tally command $? "$command_begin" build/signoff_steps/command.log
grep -E "^SIGNOFF " build/signoff_steps/command.log || echo "signoff: no verdict line"

echo "signoff: total $(( $(date +%s) - start )) s"
[ -z "$failures" ] || echo "signoff: failed:$failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
