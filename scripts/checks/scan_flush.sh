#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

level=""
out=""
netlists=()
judge_args=()
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=${2:-}; shift 2 || shift ;;
    --out) out=${2:-}; shift 2 || shift ;;
    --netlist) netlists+=("${2:-}"); judge_args+=(--netlist "${2:-}"); shift 2 || shift ;;
    --report|--block-report|--block-copies) judge_args+=("$1" "${2:-}"); shift 2 || shift ;;
    *)
      echo "usage: $0 --level NAME --out DIR --netlist FILE... --report FILE [--block-report FILE --block-copies N]" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "scan_flush ${level:-?}: FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
[ -n "$level" ] || fail "no --level given"
[ -n "$out" ] || fail "no --out given"
[ ${#netlists[@]} -gt 0 ] || fail "no --netlist given"
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
done
rm -rf "$out"
mkdir -p "$out"

level_netlist=$(grep -l -E "^module $level\b" "${netlists[@]}" | head -n 1)
[ -n "$level_netlist" ] || fail "no netlist defines module $level"
chains=$(awk -v level="$level" '
  $0 ~ "^module +" level " *\\(" { inside = 1 }
  inside && /input +\[[0-9]+:0\] +scan_in;/ { sub(/[^[]*\[/, ""); sub(/:.*/, ""); print $0 + 1; exit }
  inside && /^endmodule/ { exit }' "$level_netlist")
[ -n "$chains" ] || fail "no scan_in port found on $level in $level_netlist"

# CELL MODELS
# Yosys builds a model of each cell from its Liberty function. It leaves out
# the clock gates, whose model is written here for every gate cell in use.
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in ${CHECK_VT:-LVT SLVT}; do
  found=$(ls "$library_dir"/asap7sc7p5t_*_"${vt}"_SS_nldm_2*.lib* 2> /dev/null | wc -l)
  [ "$found" -eq 5 ] || fail "expected 5 $vt libraries in $library_dir, found $found"
  for library in "$library_dir"/asap7sc7p5t_*_"${vt}"_SS_nldm_2*.lib*; do
    reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $library;"
  done
done
yosys -q -l "$out/models.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not model the cells, see $out/models.log"

gates=$(grep -ohE '^\s*ICG[A-Za-z0-9_]+' "${netlists[@]}" | sort -u)
: > "$out/clock_gates.v"
for gate in $gates; do
  sed "s/ICG_MODEL_NAME/$gate/" scripts/checks/icg_model.v >> "$out/clock_gates.v"
done

# The macros sit outside the chains, so any model with their ports serves.
macros=(rtl/sim/fakeregfile_128x64.sv)
if grep -q -E '^\s*fakeram_256x128\b' "${netlists[@]}"; then
  plane_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
  [ -f "$plane_model" ] || fail "$plane_model not found"
  sed '/^ *specify/,/^ *endspecify/d' "$plane_model" > "$out/fakeram_256x128.v"
  macros+=("$out/fakeram_256x128.v")
fi
for macro in "${macros[@]}"; do
  [ -f "$macro" ] || fail "macro model $macro not found"
done

# BUILD
defines=(-DSCAN_CHAINS="$chains")
[ "$level" = yeadon_ssb ] && defines+=(-DSCAN_TOP_LEVEL)
start=$SECONDS
verilator --binary --timing -j "${CHECK_THREADS:-3}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_flush_tb "${defines[@]}" --Mdir "$out/build" -o flush \
  scripts/checks/scan_flush_tb.sv "${netlists[@]}" "$out/cells.v" "$out/clock_gates.v" "${macros[@]}" \
  > "$out/build.log" 2>&1 || fail "verilator build failed, see $out/build.log"
echo "scan_flush $level: built in $((SECONDS - start)) s"

# SHIFT
# Twice the longest chain allowed, so that every chain end is compared with
# its input over more cycles than the chain has flops.
cycles=$((2 * ${SCAN_MAX_LENGTH:-600} + 64))
start=$SECONDS
(cd "$out" && timeout 600 ./build/flush +cycles=$cycles > sim.log 2>&1) || fail "simulation failed, see $out/sim.log"
echo "scan_flush $level: $cycles shift cycles in $((SECONDS - start)) s"

python3 scripts/checks/scan_flush.py --level "$level" --trace "$out/trace.txt" "${judge_args[@]}" \
  --report-out "${CHECK_REPORT:-$out/scan_flush.rpt}"
