#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir)
      rtl_dir=${2:-}
      shift 2 || shift
      ;;
    *)
      echo "usage: $0 [--rtl-dir DIR]" >&2
      exit 2
      ;;
  esac
done

work=build/reset_start
mkdir -p "$work"
rm -f "$work/reset_start.vvp" "$work/compile.log" "$work/sim.log"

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

# Icarus 12 leaves the delayed clock of the ICG model undriven, so every
# divided clock would be unknown.
version=$(iverilog -V 2>/dev/null | sed -n -E '1s/^Icarus Verilog version ([0-9]+)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '$version'"

[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir not found"

sources=()
for module in ssb_clock_unit ssb_reset_sync ssb_sync ssb_clock_gate; do
  [ -f "$rtl_dir/$module.sv" ] || fail "$rtl_dir/$module.sv not found"
  sources+=("$rtl_dir/$module.sv")
done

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

# COMPILE
echo "RTL from $rtl_dir"
if ! iverilog -g2012 -gno-assertions -s ssb_reset_start_tb -o "$work/reset_start.vvp" \
    tests/reset_start/ssb_reset_start_tb.sv "${sources[@]}" "$work/icg_cell.v" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "compile, see $work/compile.log"
fi

# SIMULATE
timeout 60 vvp -n "$work/reset_start.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out, see $work/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "no result line in $work/sim.log"
echo "$summary"
[ "${summary#* passed, }" = "0 failed" ]
