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

# EMPTY START
# A stage is redone when its inputs change, but ORFS does not see RTL or
# configuration changes, so the release run starts from nothing.
rm -rf build/flow/ssb_lane build/flow/yeadon_ssb build/signoff/ssb_lane build/signoff/yeadon_ssb build/checks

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
