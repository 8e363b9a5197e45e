#!/bin/bash
# LANE_SEC of every lane past 65,535 corrected beats, the sec_saturation test of the bench.
set -u
cd "$(dirname "$0")/../.."

work=${WORK:-build/sec_saturation}
jobs=${JOBS:-3}
run_limit=${RUN_SECONDS:-900}
build_limit=${BUILD_SECONDS:-5400}
report=$work/report.txt
mkdir -p "$work"
: > "$report"

fail() {
  echo "FAIL $*" | tee -a "$report"
  exit 1
}

for tool in verilator python3 make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
ram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
regfile_model=rtl/sim/fakeregfile_128x64.sv
gate_model=tests/tracker_rate/icg_model.sv
for file in "$ram_model" "$regfile_model" "$gate_model" designs/yeadon_ssb.json; do
  [ -f "$file" ] || fail "$file not found"
done

# The kit's RAM model ORs each write into the old word, so its write is
# corrected as in the sign-off build.
ram_copy=$work/fakeram_256x128.v
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$ram_model" > "$ram_copy"
grep -q 'mem\[addr_in\] <= (wd_in);' "$ram_copy" || fail "write of $ram_model not corrected"

# SOURCES FROM THE DESIGN FILE
design() {
  python3 -c "import json; design = json.load(open('designs/yeadon_ssb.json')); $1"
}
mapfile -t rtl < <(design '[print(f) for f in design["files"]]')
mapfile -t bench < <(design '[print(f) for f in design["bench"]["files"]]')
bench_top=$(design 'print(design["bench"]["top"])')
timescale=$(design 'print(design["bench"].get("timescale") or "1ns/1ps")')
period=$(design 'print(design["clocks"][0]["period_ns"])')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "designs/yeadon_ssb.json names no files"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# BUILD
# The options are those of tests/assertions, which follow the sign-off bench build.
options=(--timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
  --top-module "$bench_top" -o bench --x-initial unique --x-assign unique --output-groups 4
  --output-split-cfuncs 1000 -Itb -Irtl -I.)

start=$SECONDS
rm -rf "$work/obj"
timeout "$build_limit" verilator "${options[@]}" --Mdir "$work/obj" "$ram_copy" "$regfile_model" "$gate_model" \
  "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"
timeout "$build_limit" make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  >> "$work/build.log" 2>&1 || fail "compile failed, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"
echo "build: $((SECONDS - start)) s" | tee -a "$report"

# RUN
log=$work/sec_saturation.log
start=$SECONDS
timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 +test=sec_saturation +seed=1 "+period_ns=$period" \
  > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
failure='^ERROR |BENCH FAIL|%Error|Assertion failed'
summary=$(grep -E 'frames, .* corrected beats a lane' "$log" | tail -1 | sed 's/.*\] //')
cycles=$(grep -E 'clk_core cycles$' "$log" | tail -1 | awk '{print $(NF-2)}')
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
  result="time-out after $run_limit s"
elif [ "$status" -ne 0 ]; then
  result="FAIL (exit $status)"
elif grep -q -E "$failure" "$log"; then
  result="FAIL ($(grep -m1 -E "$failure" "$log" | cut -c1-120))"
elif [ "$verdict" != "BENCH PASS" ]; then
  result="FAIL (no BENCH PASS)"
elif [ -z "$summary" ] || [ -z "$cycles" ]; then
  result="FAIL (no count or cycle figure in the log)"
else
  result="PASS"
fi
echo "run: $seconds s, ${cycles:-no} clk_core cycles, ${summary:-no count}" | tee -a "$report"
echo "sec_saturation: $result (log $log)" | tee -a "$report"
[ "$result" = "PASS" ]
