#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

filelist=rtl/yeadon_ssb.f
while [ $# -gt 0 ]; do
  case $1 in
    --filelist)
      filelist=${2:-}
      shift 2 || shift
      ;;
    *)
      echo "usage: $0 [--filelist FILE]" >&2
      exit 2
      ;;
  esac
done

work=build/fourstate
mkdir -p "$work"
rm -f "$work/fourstate.vvp" "$work/compile.log" "$work/sim.log"

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$filelist" ] || fail "file list $filelist not found"

sources=()
while read -r line; do
  line=${line%%#*}
  line=${line%%//*}
  line=${line//[[:space:]]/}
  [ -n "$line" ] || continue
  [ -f "$line" ] || fail "$line, named in $filelist, not found"
  sources+=("$line")
done < "$filelist"
[ ${#sources[@]} -gt 0 ] || fail "$filelist names no files"

queue_model=rtl/sim/fakeregfile_128x64.sv
[ -f "$queue_model" ] || fail "$queue_model not found"

# KIT MODELS
# The ICG model is taken from the RVT library and renamed to the LVT cell that
# the RTL instantiates, because the kit has no LVT simulation model. Its latch
# primitive is defined twice in the library, so only the first copy is kept.
cell_library=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_library" ] || fail "$cell_library not found"
awk '/^primitive altos_latch /{keep=1} keep{print} /^endprimitive/ && keep{exit}' \
  "$cell_library" > "$work/icg_cell.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cell_library" \
  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$work/icg_cell.v"
grep -q '^endprimitive' "$work/icg_cell.v" || fail "altos_latch not found in $cell_library"
grep -q '^module ICGx1_ASAP7_75t_L' "$work/icg_cell.v" || fail "ICGx1_ASAP7_75t_R not found in $cell_library"

# Icarus cannot parse the edge-sensitive path in the macro's specify block,
# which carries only zero delays, so the copy leaves the block out.
plane_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$plane_model" ] || fail "$plane_model not found"
sed '/^ *specify/,/^ *endspecify/d' "$plane_model" > "$work/fakeram_256x128.v"
grep -q '^module fakeram_256x128' "$work/fakeram_256x128.v" || fail "fakeram_256x128 not found in $plane_model"

# COMPILE
# The testbench goes first so that its timescale covers the RTL. Icarus cannot
# run concurrent assertions, which the Verilator bench checks, so they are off.
if ! iverilog -g2012 -gno-assertions -s ssb_fourstate_tb -o "$work/fourstate.vvp" \
    tests/fourstate/ssb_fourstate_tb.sv "${sources[@]}" "$queue_model" \
    "$work/fakeram_256x128.v" "$work/icg_cell.v" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log"
  fail "compile, see $work/compile.log"
fi

# SIMULATE
timeout 60 vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out, see $work/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "no result line in $work/sim.log"
echo "$summary"
[ "${summary#* passed, }" = "0 failed" ]
