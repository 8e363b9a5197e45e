#!/bin/bash
# Both levels from an empty build folder to GDS, then signoff and the own checks at each level.
set -u
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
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
step lane-views make lane-views NUM_CORES="$NUM_CORES"
step top-final make top-final NUM_CORES="$NUM_CORES" LANE_ABSTRACT="$LANE_VIEWS"

# SIGNOFF
# OPEN (every failure on the pending list) exits 0, FAIL exits 1.
step signoff-lane signoff run signoff/ssb_lane.toml --out build/signoff/ssb_lane
step signoff-top signoff run signoff/yeadon_ssb.toml -D lane_views=build/flow/ssb_lane/views_final --out build/signoff/yeadon_ssb

# OWN CHECKS
step own-checks make own-checks LANE_ABSTRACT="$LANE_VIEWS"

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
