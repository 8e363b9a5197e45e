#!/bin/bash
# Both levels from an empty build folder to GDS, then signoff and the own checks at each level.
set -u
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
LANE_VIEWS=$PWD/build/flow/ssb_lane/views_final

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# START
# ORFS judges its stages by file dates, which a checkout resets, so the
# release run starts from nothing. With RESUME=1 it keeps each part of the
# build whose inputs have the same content as when it was built (a hash of
# the files in its stamp), dates those results after the checkout so that
# ORFS takes them as current, and empties the rest. A lane change redoes the
# top as well, because the top is built on the lane's views.
rm -rf build/signoff/ssb_lane build/signoff/yeadon_ssb build/checks

inputs_hash() {
  git ls-files -z -- "$@" | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1
}

keep_or_empty() {
  local folder=$1 stamp=$2 hash=$3
  if [ "${RESUME:-0}" = 1 ] && [ -d "$folder" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
    echo "resume: $folder kept"
    find "$folder" -exec touch {} +
  else
    echo "resume: $folder emptied"
    rm -rf "$folder"
  fi
  echo "$hash" > "$stamp"
}

# The lane's flow reads only the RTL that rtl/ssb_lane.f lists, so a change
# to the top's own RTL keeps the lane.
common=(flow/common.mk flow/flow.mk flow/scripts)
lane_rtl=(rtl/ssb_lane.f $(grep -v '^\s*//' rtl/ssb_lane.f))
lane_flow=$(inputs_hash "${common[@]}" "${lane_rtl[@]}" constraints/ssb_lane flow/ssb_lane)
top_flow=$(inputs_hash "${common[@]}" rtl constraints/yeadon_ssb flow/yeadon_ssb \
  ":!flow/yeadon_ssb/eco_top.tcl" ":!flow/scripts/eco_procs.tcl" ":!flow/scripts/eco_lane.tcl")$lane_flow
top_eco=$(inputs_hash flow/yeadon_ssb/eco_top.tcl flow/scripts/eco_procs.tcl)$top_flow
mkdir -p build/flow
keep_or_empty build/flow/ssb_lane build/flow/ssb_lane.inputs "$lane_flow"
keep_or_empty build/flow/yeadon_ssb build/flow/yeadon_ssb.inputs "$top_flow"
keep_or_empty build/flow/yeadon_ssb/results/asap7/yeadon_ssb/eco build/flow/yeadon_ssb.eco.inputs "$top_eco"

# LANE, THEN THE TOP ON THE LANE'S ROUTED VIEWS
# Each level ends with its routed ECO (lane-eco, top-eco), whose variant
# holds the final database, GDS and netlist.
# The release run takes both levels to GDS whatever the global route reads
# (GRT_JUDGE=report), so that signoff sees every class of miss. The lane's
# signoff runs beside the top's flow, which needs only the lane's views.
# Each signoff run records its figures in runs/signoff.csv.
step lane-views make lane-views NUM_CORES="$NUM_CORES" GRT_JUDGE=report

mkdir -p build/signoff
( signoff run signoff/ssb_lane.toml -j "$SIGNOFF_CORES" --record --out build/signoff/ssb_lane \
    > build/signoff/ssb_lane.log 2>&1
  echo $? > build/signoff/ssb_lane.rc ) &
lane_signoff=$!
step top-eco make top-eco NUM_CORES="$NUM_CORES" GRT_JUDGE=report LANE_ABSTRACT="$LANE_VIEWS"
wait $lane_signoff
step signoff-lane bash -c 'tail -40 build/signoff/ssb_lane.log; [ "$(cat build/signoff/ssb_lane.rc)" = 0 ]'

# SIGNOFF
# OPEN (every failure on the pending list) exits 0, FAIL exits 1.
step signoff-top signoff run signoff/yeadon_ssb.toml -j "$SIGNOFF_CORES" --record -D lane_views=build/flow/ssb_lane/views_final --out build/signoff/yeadon_ssb

# OWN CHECKS
step own-checks make own-checks LANE_ABSTRACT="$LANE_VIEWS"

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
