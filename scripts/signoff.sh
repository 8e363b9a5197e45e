#!/bin/bash
# Both levels from an empty build folder to GDS, then signoff and the own checks at each level.
set -u
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
# The top's signoff runs alone, after both flows, and may take more.
TOP_SIGNOFF_CORES=${TOP_SIGNOFF_CORES:-$SIGNOFF_CORES}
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
    return 1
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

# Every kept file gets the same date, because make rebuilds a result whose
# input is newer by even a nanosecond.
resume_date=$(date +%s)

keep_or_empty() {
  local stamp=$1 hash=$2
  shift 2
  if [ "${RESUME:-0}" = 1 ] && [ -d "$1" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
    echo "resume: $* kept"
    find "$@" -exec touch -d "@$resume_date" {} +
  else
    echo "resume: $* emptied"
    rm -rf "$@"
  fi
  echo "$hash" > "$stamp"
}

# The lane's flow reads only the RTL that rtl/ssb_lane.f lists, so a change
# to the top's own RTL keeps the lane. Each level's ECO scripts have a hash
# of their own, so that a change there redoes only that ECO; the top follows
# the lane's ECO, since it is built on the lane's final views.
no_eco=(":!flow/scripts/eco_lane.tcl" ":!flow/scripts/eco_procs.tcl" ":!flow/yeadon_ssb/eco_top.tcl"
  ":!flow/yeadon_ssb/eco_mend.tcl")
common=(flow/common.mk flow/flow.mk flow/scripts)
lane_rtl=(rtl/ssb_lane.f $(grep -v '^\s*//' rtl/ssb_lane.f))
lane_flow=$(inputs_hash "${common[@]}" "${lane_rtl[@]}" constraints/ssb_lane flow/ssb_lane "${no_eco[@]}")
lane_eco=$(inputs_hash flow/scripts/eco_lane.tcl flow/scripts/eco_procs.tcl)$lane_flow
top_flow=$(inputs_hash "${common[@]}" rtl constraints/yeadon_ssb flow/yeadon_ssb "${no_eco[@]}")$lane_eco
top_eco=$(inputs_hash flow/yeadon_ssb/eco_top.tcl flow/scripts/eco_procs.tcl)$top_flow
top_mend=$(inputs_hash flow/yeadon_ssb/eco_mend.tcl)$top_eco
mkdir -p build/flow
keep_or_empty build/flow/ssb_lane.inputs "$lane_flow" build/flow/ssb_lane
keep_or_empty build/flow/ssb_lane.eco.inputs "$lane_eco" \
  build/flow/ssb_lane/{results,reports,logs}/asap7/ssb_lane/eco build/flow/ssb_lane/views_final
keep_or_empty build/flow/yeadon_ssb.inputs "$top_flow" build/flow/yeadon_ssb
keep_or_empty build/flow/yeadon_ssb.eco.inputs "$top_eco" \
  build/flow/yeadon_ssb/{results,reports,logs}/asap7/yeadon_ssb/eco
# The top's ECO ends with a mending round of its own (eco_mend.tcl): a change
# there redoes that round and what follows it (the final check and the fill),
# and keeps the ECO's route.
top_eco_results=build/flow/yeadon_ssb/results/asap7/yeadon_ssb/eco
top_eco_reports=build/flow/yeadon_ssb/reports/asap7/yeadon_ssb/eco
if [ "${RESUME:-0}" = 1 ] && [ -d "$top_eco_results" ] && \
   [ "$(cat build/flow/yeadon_ssb.mend.inputs 2>/dev/null)" = "$top_mend" ]; then
  echo "resume: the top's mending round kept"
else
  echo "resume: the top's mending round emptied"
  rm -f "$top_eco_results"/5_4_eco_mend* "$top_eco_results"/5_4_eco_final.spef "$top_eco_results"/6_* \
    "$top_eco_reports"/eco_taps_final_* "$top_eco_reports"/eco_mend_* "$top_eco_reports"/eco_final_*
fi
echo "$top_mend" > build/flow/yeadon_ssb.mend.inputs

# LANE, THEN THE TOP ON THE LANE'S ROUTED VIEWS
# Each level ends with its routed ECO (lane-eco, top-eco), whose variant
# holds the final database, GDS and netlist.
# The release run takes both levels to GDS whatever the global route reads
# (GRT_JUDGE=report), so that signoff sees every class of miss. The lane's
# signoff runs beside the top's flow, which needs only the lane's views.
# Each signoff run records its figures in runs/signoff.csv.
# The lane's ECO runs all its sessions again whenever it is made, so a
# resumed run keeps the lane's views while the lane's inputs and ECO are
# those of the run that passed this step.
lane_done=build/flow/ssb_lane.views
if [ "${RESUME:-0}" = 1 ] && [ "$(cat "$lane_done" 2>/dev/null)" = "$lane_eco" ]; then
  echo "resume: the lane's views kept"
else
  rm -f "$lane_done"
  step lane-views make lane-views NUM_CORES="$NUM_CORES" GRT_JUDGE=report && echo "$lane_eco" > "$lane_done"
fi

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
step signoff-top signoff run signoff/yeadon_ssb.toml -j "$TOP_SIGNOFF_CORES" --record -D lane_views=build/flow/ssb_lane/views_final --out build/signoff/yeadon_ssb

# OWN CHECKS
step own-checks make own-checks LANE_ABSTRACT="$LANE_VIEWS"

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
