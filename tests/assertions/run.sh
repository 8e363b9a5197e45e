#!/bin/bash
# Each RTL assertion holds on its bench test and stops the run of a mutant that breaks it.
set -u
cd "$(dirname "$0")/../.."

work=${WORK:-build/assertions}
jobs=${JOBS:-2}
run_limit=${RUN_SECONDS:-300}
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

# The kit's RAM model ORs each write into the old word, which the bench's
# checkpoint data would show once the staging rows wrap, so its write is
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

# VERILATOR OPTIONS
# These are the sign-off bench build's own. They hold no --assert, so a mutant
# that fails here shows that the assertions run in that build as well.
options=(--timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
  --top-module "$bench_top" -o bench --x-initial unique --x-assign unique --output-groups 4
  --output-split-cfuncs 1000 -Itb -Irtl -I.)

# MUTANTS
# name, file, test, text and its replacement
# The row_read_once mutant reads the landing row again rather than reading past
# the completion pointer. A read past it takes the unwritten row 0 as the
# power-on reset ends, before the bench turns the assertions on, and the data
# check then stops the run first.
mutants=(
  "write_gate_covers_quarters|rtl/ssb_ckpt_stage.sv|checkpoint|assign write_enable = stage_armed & room_q & ~flush & ~mem_abort_q;|assign write_enable = stage_armed & room_q & ~flush & ~mem_abort_q & ~write_row_q[0];"
  "row_read_once|rtl/ssb_read_side.sv|latency|assign ram_read_row = retry ? landing_row_q : read_ptr_q[6:0];|assign ram_read_row = landing_q ? landing_row_q : read_ptr_q[6:0];"
  "complete_within_boundary|rtl/ssb_row_state.sv|workload|assign step_first = complete_q != boundary && done_first;|assign step_first = done_first;"
  "gates_closed_while_stopped|rtl/ssb_clock_unit.sv|reset_core|assign divider_stop = !core_rst_n && !mem_rst_n && !ckpt_rst_n && mem_cleared && ckpt_cleared && lane_release == 8'h00;|assign divider_stop = !core_rst_n;"
)

mutate() {
  python3 - "$@" <<'EOF'
import sys
source, old, new, target = sys.argv[1:]
text = open(source).read()
found = text.count(old)
if found != 1:
    sys.exit(f"{source}: mutated text found {found} times")
open(target, "w").write(text.replace(old, new))
EOF
}

# BUILD AND RUN
# build DIR [FILE COPY]: the bench with one RTL file replaced by its copy,
# leaving its seconds in DIR/build.done
build() {
  local dir=$1 original=${2:-} copy=${3:-}
  local sources=() file start=$SECONDS
  for file in "${rtl[@]}"; do
    if [ "$file" = "$original" ]; then
      sources+=("$copy")
    else
      sources+=("$file")
    fi
  done
  rm -rf "$dir/obj" "$dir/build.done"
  timeout "$build_limit" verilator "${options[@]}" --Mdir "$dir/obj" "$ram_copy" "$regfile_model" "$gate_model" \
    "${sources[@]}" "${bench[@]}" > "$dir/build.log" 2>&1 || return 1
  timeout "$build_limit" make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$dir/build.log" 2>&1 || return 1
  [ -x "$dir/obj/bench" ] || return 1
  echo "$((SECONDS - start))" > "$dir/build.done"
}

# run DIR TEST: sets status and seconds
run() {
  local dir=$1 test=$2 start=$SECONDS
  timeout "$run_limit" "$dir/obj/bench" +verilator+seed+1 "+test=$test" +seed=1 "+period_ns=$period" \
    > "$dir/$test.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
}

# Bench errors, its verdict, and the simulator's errors and assertions
failure='^ERROR |BENCH FAIL|%Error|Assertion failed'

# A clean run passes with BENCH PASS and no failure line.
clean_verdict() {
  local log=$1
  if [ "$status" -eq 124 ]; then
    echo "time-out"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL (exit $status)"
  elif grep -q -E "$failure" "$log"; then
    echo "FAIL ($(grep -m1 -E "$failure" "$log" | cut -c1-80))"
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL (no BENCH PASS)"
  else
    echo "PASS"
  fi
}

# A mutant counts only when the first failure in its log is its assertion.
mutant_verdict() {
  local log=$1 name=$2 first
  first=$(grep -m1 -E "$failure" "$log")
  if [ "$status" -eq 124 ]; then
    echo "time-out"
  elif [ "$status" -eq 0 ] && [ -z "$first" ]; then
    echo "not caught"
  elif [[ $first == *"Assertion failed in "*".$name:"* ]]; then
    echo "FAIL on $name"
  elif [ -n "$first" ]; then
    echo "other failure ($(echo "$first" | cut -c1-80))"
  else
    echo "other failure (exit $status)"
  fi
}

# BUILDS
# One compiler job per build and $jobs builds at a time, because most of the
# time goes into one large C++ file of each model.
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file test old new <<< "$entry"
  mkdir -p "$work/$name/rtl"
  mutate "$file" "$old" "$new" "$work/$name/rtl/$(basename "$file")" || fail "$name: mutation of $file not applied"
done

clean=$work/clean
mkdir -p "$clean"
build "$clean" &

for entry in "${mutants[@]}"; do
  IFS='|' read -r name file test old new <<< "$entry"
  dir=$work/$name
  copy=$dir/rtl/$(basename "$file")
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  build "$dir" "$file" "$copy" &
done
wait

[ -f "$clean/build.done" ] || fail "clean build failed, see $clean/build.log"
echo "build clean: $(cat "$clean/build.done") s" >> "$report"

# CLEAN RUNS
declare -A clean_result
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file test old new <<< "$entry"
  compiled=$(grep -l -F ".$name:" "$clean"/obj/*.cpp | wc -l)
  [ "$compiled" -gt 0 ] || fail "$name is not in the clean build's model"
  run "$clean" "$test"
  clean_result[$name]="$(clean_verdict "$clean/$test.log") (${seconds} s)"
done

# MUTANT RUNS
failures=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file test old new <<< "$entry"
  dir=$work/$name
  if [ -f "$dir/build.done" ]; then
    echo "build $name: $(cat "$dir/build.done") s" >> "$report"
    run "$dir" "$test"
    result="$(mutant_verdict "$dir/$test.log" "$name") (${seconds} s)"
  else
    result="build failed, see $dir/build.log"
  fi
  line=$(printf '%-28s test=%-11s clean %-14s mutant %s' "$name" "$test" "${clean_result[$name]}" "$result")
  echo "$line" | tee -a "$report"
  [[ ${clean_result[$name]} == PASS* && $result == "FAIL on $name"* ]] || failures=$((failures + 1))
done

echo "assertions: $((${#mutants[@]} - failures)) seen, $failures not seen" | tee -a "$report"
[ "$failures" -eq 0 ]
