#!/bin/bash
# Checks run on every landing. Each step is counted; any failure fails the run.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

command -v taskset > /dev/null || { echo "missing tool: taskset"; exit 1; }

# CORE SHARES
# Three groups run side by side, each held to its own cores by taskset and
# given the same count as -j or NUM_CORES. signoff otherwise takes every core
# that it may run on, so two runs beside each other would each count the
# whole machine. Run this script under taskset to give CI fewer cores.
cpus=()
for range in $(sed -n 's/^Cpus_allowed_list:\s*//p' /proc/self/status | tr ',' ' '); do
  for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do
    cpus+=("$cpu")
  done
done
total=${#cpus[@]}

# signoff builds a bench on up to four cores of its share and starts another
# build only while one of them is free. The top's coverage, bench and mutant
# builds therefore overlap from nine cores on, and the lane's coverage and
# bench builds from five. Each build waits on one long compile, so with less
# they run one after the other, and one core does about as well for the lane.
# The lane flow keeps about one core busy.
if [ "$total" -ge 15 ]; then
  top_cores=9
  lane_cores=5
else
  lane_cores=1
  top_cores=$(( total - 2 ))
fi
flow_cores=$(( total - top_cores - lane_cores ))

# cpu_list FIRST COUNT
cpu_list() {
  local IFS=,
  echo "${cpus[*]:$1:$2}"
}

flow_cpus=$(cpu_list 0 "$flow_cores")
lane_cpus=$(cpu_list "$flow_cores" "$lane_cores")
top_cpus=$(cpu_list $((flow_cores + lane_cores)) "$top_cores")

# With fewer than three cores the groups run one after another on all of them.
parallel=1
if [ "$top_cores" -lt 1 ]; then
  parallel=0
  flow_cores=$total lane_cores=$total top_cores=$total
  flow_cpus=$(cpu_list 0 "$total") lane_cpus=$flow_cpus top_cpus=$flow_cpus
fi

# STEPS
# step NAME COMMAND... writes build/ci/NAME.log and NAME.result (exit status,
# wall seconds, CPU seconds of the step and everything that it started).
step() {
  local name=$1
  shift
  local log=$LOGS/$name.log
  echo "=== $name: $*"
  echo "$*" > "$log"
  local start=$SECONDS
  local TIMEFORMAT='%U %S'
  { time "$@" >> "$log" 2>&1; } 2> "$LOGS/$name.time"
  local status=$?
  local seconds=$((SECONDS - start))
  local cpu
  cpu=$(awk '{ printf "%d", $1 + $2 }' "$LOGS/$name.time" 2>/dev/null)
  echo "$status $seconds ${cpu:-0}" > "$LOGS/$name.result"
  if [ "$status" -eq 0 ]; then
    echo "=== $name: pass ($seconds s)"
  else
    echo "=== $name: FAIL ($seconds s)"
  fi
  return "$status"
}

# A step whose input failed is not run and counts as failed.
not_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "not run: $reason" > "$LOGS/$name.log"
    echo "not-run 0 0" > "$LOGS/$name.result"
    echo "=== $name: FAIL (not run, $reason)"
  done
}

pin() {
  taskset -pc "$1" "$BASHPID" > /dev/null
}

# GROUPS
# signoff writes PARTIAL on a clean --only or --early run and exits 0; FAIL and ERROR exit non-zero
top_group() {
  step bench-top signoff run signoff/yeadon_ssb.toml --only lock,design,bench,coverage,mutants -j "$top_cores" --out build/signoff/yeadon_ssb.ci
}

# Steps after placement name it with -o, so that make does not run ORFS on
# the placed lane again from two groups at once.
flow_group() {
  if step lane-place make lane-place NUM_CORES="$flow_cores"; then
    step lane-floorplan-check make -o lane-place lane-check
    step lane-early make -o lane-place lane-early
  else
    not_run "lane-place failed" lane-floorplan-check lane-early
  fi
}

# The short checks take seconds, so they go ahead of the lane's bench. The
# top's synthesis then waits for the lane's placement, and runs on these
# cores, which the lane's bench has left.
lane_group() {
  step lock signoff lock
  step model-selftest python3 -m model.selftest
  step fourstate make fourstate
  step reset-start make reset-start
  step bench-lane signoff run signoff/ssb_lane.toml --only lock,design,bench,coverage -j "$lane_cores" --out build/signoff/ssb_lane.ci

  local placed=$LOGS/lane-place.result
  while [ ! -f "$placed" ] && [ "$flow_pid" -gt 0 ] && kill -0 "$flow_pid" 2> /dev/null; do
    sleep 5
  done
  if [ "$(cut -d' ' -f1 "$placed" 2> /dev/null)" != 0 ]; then
    not_run "lane-place failed" top-synth top-early
  elif ! step top-synth make -o lane-place top-synth NUM_CORES="$lane_cores"; then
    not_run "top-synth failed" top-early
  else
    step top-early make -o top-synth top-early
  fi
}

# RUN
# Each group has a process group of its own, so that an interrupt stops the
# tools that it started.
echo "ci: $total cores: lane flow $flow_cores ($flow_cpus), top bench $top_cores ($top_cpus)," \
  "short checks, lane bench and top synthesis $lane_cores ($lane_cpus)"
set -m
groups=()
flow_pid=0
trap 'for group in "${groups[@]}"; do kill -TERM -- "-$group" 2> /dev/null; done; exit 130' INT TERM
for group in flow_group top_group lane_group; do
  case $group in
    flow_group) list=$flow_cpus ;;
    top_group) list=$top_cpus ;;
    lane_group) list=$lane_cpus ;;
  esac
  if [ "$parallel" -eq 1 ]; then
    ( set +m; pin "$list"; "$group" ) &
    groups+=($!)
    [ "$group" = flow_group ] && flow_pid=$!
  else
    ( set +m; "$group" )
  fi
done
wait

# SUMMARY
passed=0
failed=0
failures=()
echo
printf '%-22s %-8s %8s %8s\n' step result "wall s" "cpu s"
for name in lock model-selftest bench-top bench-lane fourstate reset-start lane-place \
    lane-floorplan-check lane-early top-synth top-early; do
  status=missing seconds=0 cpu=0
  [ -f "$LOGS/$name.result" ] && read -r status seconds cpu < "$LOGS/$name.result"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    failures+=("$name")
    case $status in
      missing) result="no result" ;;
      not-run) result="not run" ;;
      *) result=FAIL ;;
    esac
  fi
  printf '%-22s %-8s %8s %8s\n' "$name" "$result" "$seconds" "$cpu"
done

for name in "${failures[@]}"; do
  echo
  echo "--- failed step: $name, last lines of $LOGS/$name.log"
  tail -n 30 "$LOGS/$name.log" 2> /dev/null || echo "(no log)"
done
echo
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
