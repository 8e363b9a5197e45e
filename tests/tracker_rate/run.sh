#!/bin/bash
# Worst subvolume time of the workload run at several tracker sizes (design review DR-1).
set -u
cd "$(dirname "$0")/../.."

sizes=${SIZES:-16 32 48}
work=${WORK:-build/tracker_rate}
jobs=${JOBS:-2}
report=$work/report.txt
mkdir -p "$work"
: > "$report"

fail() {
  echo "FAIL $*" | tee -a "$report"
  exit 1
}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
ram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$ram_model" ] || fail "$ram_model not found"

# SOURCES FROM THE DESIGN FILE
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("designs/yeadon_ssb.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("designs/yeadon_ssb.json"))["bench"]["files"]]')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "designs/yeadon_ssb.json names no files"
grep -q 'parameter int TRACKER_ENTRIES = ' rtl/ssb_lane.sv || fail "TRACKER_ENTRIES default not found in rtl/ssb_lane.sv"

# ONE BUILD PER SIZE
# The bench cannot override a parameter, so each size builds from a copy of
# the lane with its default changed.
for size in $sizes; do
  dir=$work/entries_$size
  mkdir -p "$dir/rtl"
  sources=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/ssb_lane.sv ]; then
      sed "s/parameter int TRACKER_ENTRIES = [0-9]*/parameter int TRACKER_ENTRIES = $size/" "$file" > "$dir/rtl/ssb_lane.sv"
      sources+=("$dir/rtl/ssb_lane.sv")
    else
      sources+=("$file")
    fi
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -j "$jobs" --Mdir "$dir/obj" --top-module ssb_tb -o bench \
    -Itb -Irtl rtl/sim/fakeregfile_128x64.sv "$ram_model" tests/tracker_rate/icg_model.sv \
    "${sources[@]}" "${bench[@]}" > "$dir/build.log" 2>&1 || fail "entries $size: build failed, see $dir/build.log"
  "$dir/obj/bench" +test=workload +seed=1 +period_ns=0.941 > "$dir/workload.log" 2>&1
  figure=$(awk '$1 == "FIGURE" && $2 == "subvolume_cycles" {print $3}' "$dir/workload.log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/workload.log" | tail -1)
  [ -n "$figure" ] || fail "entries $size: no FIGURE subvolume_cycles in $dir/workload.log"
  [ -n "$verdict" ] || fail "entries $size: no verdict in $dir/workload.log"
  echo "entries $size: subvolume_cycles $figure ($verdict)" | tee -a "$report"
done
