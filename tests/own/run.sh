#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

netlist=${OWN_TEST_NETLIST:-}
spef=${OWN_TEST_SPEF:-}
database=${OWN_TEST_ODB:-}
chains=${OWN_TEST_CHAINS:-}
work=${OWN_TEST_WORK:-build/checks_tests}
threads=${CHECK_THREADS:-3}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

passed=0
failed=0
failures=()

# A case passes when the check gives the expected verdict (pass, fail or
# estimate) and its output matches the pattern, which names the fault.
expect() {
  local wanted=$1 pattern=$2 name=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=pass
  [ $status -eq 0 ] || verdict=fail
  [ $status -eq 3 ] && verdict=estimate
  if [ "$verdict" = "$wanted" ] && grep -q -E -- "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name: $verdict as expected"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name: $verdict (exit $status), expected $wanted with /$pattern/, see $log"
  fi
}

rm -rf "$work"
mkdir -p "$work"

# SESSION FILES
# A session folder as flat_session.tcl writes it; the arguments set the
# figures that the cases change.
session() {
  local folder=$1 mode=$2 corner=$3 setup=$4 spread=$5 offset=$6 parasitics=${7:-extracted}
  mkdir -p "$folder"
  cat > "$folder/timing.txt" <<EOF
level ssb_lane
mode $mode
corner $corner
parasitics $parasitics
clocks propagated
block_copies 0
open_gates 0
unannotated_drivers 0
partially_annotated_drivers 0
constraint_lines 30
reference clk_mem mem_a/CLK 312.0 12 310.0
setup_wns_ps $setup
setup_tns_ps $(awk -v s="$setup" 'BEGIN { print (s < 0 ? s : 0) }')
setup_violations $(awk -v s="$setup" 'BEGIN { print (s < 0 ? 1 : 0) }')
hold_wns_ps 4.0
hold_tns_ps 0.0
hold_violations 0
end
EOF
  cat > "$folder/arrivals.txt" <<EOF
arrival clk_core core_a/CLK 300.0 280.0 flop
arrival clk_core core_b/CLK $(awk -v s="$spread" 'BEGIN { printf "%.1f", 300 + s }') 290.0 flop
arrival clk_mem mem_a/CLK 310.0 295.0 flop
arrival clk_mem mem_b/CLK 330.0 300.0 flop
arrival clk_core ram/rclk 150.0 140.0 macro
end
EOF
  cat > "$folder/crossings.txt" <<EOF
clocks clk_core clk_mem
pair ssb_lane clk_core clk_mem core_a/CLK mem_a/CLK $offset flops
pair ssb_lane clk_mem clk_core mem_b/CLK core_a/CLK -30.0 flops
direction clk_core clk_mem endpoints 1 pairs 1
direction clk_mem clk_core endpoints 1 pairs 1
end
EOF
}

sessions() {
  local base=$1
  shift
  for mode in func shift; do
    for corner in ss ff; do
      session "$base/${mode}_$corner" "$mode" "$corner" "$@"
    done
  done
  echo "--session $base/func_ss --session $base/func_ff --session $base/shift_ss --session $base/shift_ff"
}

good=$(sessions "$work/good" 12.0 50 10.0)
slow=$(sessions "$work/slow" 12.0 50 10.0)
session "$work/slow/shift_ff" shift ff -7.5 50 10.0
skewed=$(sessions "$work/skewed" 12.0 150 10.0)
late=$(sessions "$work/late" 12.0 400 10.0)
offset=$(sessions "$work/offset" 12.0 50 75.0)
estimated=$(sessions "$work/estimated" 12.0 50 10.0 estimate)
cut=$(sessions "$work/cut" 12.0 50 10.0)
head -n 6 "$work/cut/func_ff/arrivals.txt" | grep -v '^end' > "$work/cut/func_ff/arrivals.tmp"
mv "$work/cut/func_ff/arrivals.tmp" "$work/cut/func_ff/arrivals.txt"
macro_offset=$(sessions "$work/macro_offset" 12.0 50 10.0)
sed -i 's/^end$/pair ssb_lane clk_mem clk_core mem_a\/CLK ram\/rclk -75.0 macro\nend/' "$work/macro_offset/shift_ss/crossings.txt"
unclocked=$(sessions "$work/unclocked" 12.0 50 10.0)
sed -i 's/^end$/unclocked stray_q\/CLK\nend/' "$work/unclocked/func_ss/arrivals.txt"
unreferenced=$(sessions "$work/unreferenced" 12.0 50 10.0)
sed -i '/^reference /d' "$work/unreferenced/shift_ss/timing.txt"

checks=scripts/checks
report=$work/report.rpt

# FLAT TIMING
expect pass "PASS setup WNS 12.0" flat_timing_good python3 $checks/flat_timing.py --level ssb_lane $good --report "$report"
expect fail "shift ff: setup WNS -7.5" flat_timing_violation python3 $checks/flat_timing.py --level ssb_lane $slow --report "$report"
expect fail "no session for shift ff" flat_timing_missing_session python3 $checks/flat_timing.py --level ssb_lane \
  --session "$work/good/func_ss" --session "$work/good/func_ff" --session "$work/good/shift_ss" --report "$report"
expect fail "shift ss: no port delay counts from a reference pin" flat_timing_no_reference python3 $checks/flat_timing.py \
  --level ssb_lane $unreferenced --report "$report"
expect estimate "ESTIMATE, not a pass" flat_timing_estimate python3 $checks/flat_timing.py --level ssb_lane $estimated --report "$report"

# CLOCK SKEW
expect pass "PASS worst skew 50.0" clock_skew_good python3 $checks/clock_skew.py --level ssb_lane $good --clocks clk_core clk_mem --report "$report"
expect fail "clk_core skew 150.0" clock_skew_over python3 $checks/clock_skew.py --level ssb_lane $skewed --clocks clk_core clk_mem --report "$report"
expect fail "does not end in 'end'" clock_skew_cut_file python3 $checks/clock_skew.py --level ssb_lane $cut --clocks clk_core clk_mem --report "$report"
expect fail "registers get no clock" clock_skew_unclocked python3 $checks/clock_skew.py --level ssb_lane $unclocked --clocks clk_core clk_mem --report "$report"
expect fail "no register on clk_ckpt" clock_skew_missing_clock python3 $checks/clock_skew.py --level ssb_lane $good --clocks clk_core clk_mem clk_ckpt --report "$report"

# INSERTION DELAY
expect pass "PASS clk_core 350.0" insertion_good python3 $checks/insertion_delay.py --level ssb_lane $good --clocks clk_core clk_mem --report "$report"
expect fail "clk_core insertion 700.0 ps, limit 600" insertion_over python3 $checks/insertion_delay.py --level ssb_lane $late --clocks clk_core clk_mem --report "$report"

# CROSSING OFFSET
expect pass "PASS worst offset 30.0" offset_good python3 $checks/crossing_offset.py --level ssb_lane $good --groups ssb_lane --report "$report"
expect fail "ssb_lane offset 75.0" offset_over python3 $checks/crossing_offset.py --level ssb_lane $offset --groups ssb_lane --report "$report"
expect fail "shift ss: ssb_lane offset -75.0 ps" offset_macro_over python3 $checks/crossing_offset.py --level ssb_lane $macro_offset --groups ssb_lane --report "$report"
expect fail "no crossing pair found in u_lane_3" offset_missing_lane python3 $checks/crossing_offset.py --level ssb_lane $good --groups ssb_lane u_lane_3 --report "$report"

# FLAT SESSION IN STA
# A netlist with one cell of no library, a SPEF that is not there, a resolved
# SDC that lost a case value, and a reference pin that the netlist lacks.
flat_session() {
  local reference=${3:-$work/reference}
  CHECK_LEVEL=ssb_lane CHECK_MODE=func CHECK_CORNER=ss CHECK_SDC=$reference/resolved.sdc CHECK_REFERENCE=$reference \
    CHECK_NETLISTS=$1 CHECK_SPEF=$2 CHECK_VT="LVT SLVT" CHECK_MACRO_LIBS=$libraries/fakeregfile_128x64.lib \
    CHECK_CLOCK_TREE_BUILT=1 CHECK_OUT=$work/session sta -no_splash -exit -threads $threads $checks/flat_session.tcl
}
if [ -f "$netlist" ] && [ -f "$spef" ]; then
  sed '0,/ BUFx[0-9a-z]*_ASAP7_75t_L /s// UNKNOWNx1_ASAP7_75t_L /' "$netlist" > "$work/unknown_cell.v"
  expect fail "have no Liberty cell" flat_session_unknown_cell flat_session "$work/unknown_cell.v" "$spef"
  expect fail "SPEF .* not found" flat_session_missing_spef flat_session "$netlist" "$work/no_such.spef"
else
  failed=$((failed + 1))
  failures+=("flat_session inputs")
  echo "FAIL  flat_session: OWN_TEST_NETLIST and OWN_TEST_SPEF must name a lane netlist and its SPEF"
fi

if [ -f "$netlist" ] && [ -f "$spef" ] && [ -f "$database" ]; then
  CHECK_LEVEL=ssb_lane CHECK_MODE=func CHECK_CORNER=ss CHECK_SDC="constraints/ssb_lane/func.sdc constraints/ssb_lane/test_controls.sdc" \
    CHECK_ODB=$database CHECK_SPEF=$spef CHECK_VT="LVT SLVT" CHECK_MACRO_LIBS=$libraries/fakeregfile_128x64.lib \
    CHECK_CLOCK_TREE_BUILT=1 CHECK_OUT=$work/reference \
    openroad -no_splash -exit -threads $threads $checks/port_reference.tcl > "$work/reference.log" 2>&1
  cp -r "$work/reference" "$work/reference_lost"
  sed -i '/^set_case_analysis 0 \[get_ports {scan_en}\]$/d' "$work/reference_lost/resolved.sdc"
  expect fail "lost, first 'set_case_analysis 0.000 scan_en'" flat_session_lost_case flat_session "$netlist" "$spef" \
    "$work/reference_lost"
  cp -r "$work/reference" "$work/reference_pin"
  sed -i 's/^\(reference clk_mem \)\S*/\1no_such_register\/CLK/' "$work/reference_pin/references.txt"
  expect fail "reference pin no_such_register/CLK of clk_mem is not in the flat netlist" flat_session_missing_reference \
    flat_session "$netlist" "$spef" "$work/reference_pin"
else
  failed=$((failed + 1))
  failures+=("port_reference inputs")
  echo "FAIL  port_reference: OWN_TEST_NETLIST, OWN_TEST_SPEF and OWN_TEST_ODB must name a lane's files"
fi

# FLOORPLAN AND VT MIX
# A lane database squared to 1:1, the same database given as a top, and one
# with every LVT cell swapped for its SLVT twin.
odb_python="openroad -python -exit -no_splash"
if [ -f "$database" ]; then
  cat > "$work/edit_odb.py" <<'EOF'
import sys
import odb
source, target, edit = sys.argv[sys.argv.index("--") + 1:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
if edit == "square":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx()))
elif edit == "slvt":
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L"):
            twin = database.findMaster(name[:-1] + "SL")
            if twin is not None:
                inst.swapMaster(twin)
odb.write_db(database, target)
EOF
  $odb_python "$work/edit_odb.py" -- "$database" "$work/square.odb" square > "$work/edit_square.log" 2>&1
  $odb_python "$work/edit_odb.py" -- "$database" "$work/slvt.odb" slvt > "$work/edit_slvt.log" 2>&1
  expect fail "lane outline 1:2" floorplan_square_lane $odb_python $checks/floorplan_final.py -- \
    --lane-odb "$work/square.odb" --name floorplan_final --report "$report"
  expect fail "top outline 2:1" floorplan_lane_as_top $odb_python $checks/floorplan_final.py -- \
    --top-odb "$database" --name floorplan_final --report "$report"
  expect fail "not found" floorplan_missing_odb $odb_python $checks/floorplan_final.py -- \
    --lane-odb "$work/no_such.odb" --name floorplan_final --report "$report"
  expect fail "ssb_lane: SLVT [0-9.]+% of cells" slvt_all_swapped $odb_python $checks/slvt_share.py -- \
    --odb "ssb_lane=$work/slvt.odb" --name slvt_share --report "$report"
else
  failed=$((failed + 1))
  failures+=("floorplan and slvt inputs")
  echo "FAIL  floorplan, slvt: OWN_TEST_ODB must name a lane database"
fi

# SCAN SHIFT
# The first scan input in the netlist is cut, which opens one chain.
if [ -f "$netlist" ] && [ -f "$chains" ]; then
  sed '0,/\.SI([^)]*)/s//.SI()/' "$netlist" > "$work/cut_chain.v"
  expect fail "does not shift" scan_flush_cut_chain bash $checks/scan_flush.sh --level ssb_lane --out "$work/flush" \
    --netlist "$work/cut_chain.v" --report "$chains"
else
  failed=$((failed + 1))
  failures+=("scan_flush inputs")
  echo "FAIL  scan_flush: OWN_TEST_NETLIST and OWN_TEST_CHAINS must name a lane netlist and its chain report"
fi

echo
for name in "${failures[@]}"; do
  echo "failed case: $name"
done
echo "own check tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
