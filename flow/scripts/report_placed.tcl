# PLACED DESIGN REPORT
# Run through ORFS's 'make run', which sets up both corners.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/placed_summary.rpt w]

# AREA AND COUNTS
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 taps 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set die [$block getDieArea]

puts $summary "outline_um        [format %.3f [expr {double([$die dx]) / $dbu}]] x [format %.3f [expr {double([$die dy]) / $dbu}]]"
puts $summary "core_area_um2     [format %.1f $core_area]"
puts $summary "cell_area_um2     [format %.1f $cell_area]"
puts $summary "macro_area_um2    [format %.1f $macro_area]"
puts $summary "utilization_pct   [format %.1f $utilization]"
puts $summary "cells             [dict get $counts cells]"
puts $summary "flops             [dict get $counts flops]"
puts $summary "scan_flops        [dict get $counts scan_flops]"
puts $summary "clock_gates       [dict get $counts clock_gates]"
puts $summary "macros            [dict get $counts macros]"
puts $summary "taps              [dict get $counts taps]"
puts $summary "slvt_pct          [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"

# SLACK
foreach corner {slow fast} {
  puts $summary "setup_ws_${corner}_ps  [format %.1f [sta::worst_slack -corner $corner -max]]"
  puts $summary "hold_ws_${corner}_ps   [format %.1f [sta::worst_slack -corner $corner -min]]"
}
puts $summary "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -corner slow -max]]"
puts $summary "setup_violating_endpoints [sta::endpoint_violation_count max]"
close $summary

# CONSTRAINT CHECK
# An unclocked register, an unconstrained endpoint or a port without a delay
# stops the report, since the slack below would leave it out.
sta::with_output_to_variable text { check_setup -verbose }
set check_file [open $::env(REPORTS_DIR)/placed_check_setup.rpt w]
puts -nonewline $check_file $text
close $check_file
if {[string trim $text] ne ""} {
  utl::error FLW 942 "check_setup is not clean, see $::env(REPORTS_DIR)/placed_check_setup.rpt"
}

# WORST PATHS
# Endpoints within REPORT_SLACK_PS of failing are grouped by start and end
# register with the bit indices taken out, so that one line stands for one
# RTL path.
proc bus_name {pin} {
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} name
  regsub -all {_[0-9]+_} $name {_*_} name
  return $name
}

set paths [open $::env(REPORTS_DIR)/placed_paths.rpt w]
set groups {}
set near [expr {[info exists ::env(REPORT_SLACK_PS)] ? $::env(REPORT_SLACK_PS) : 100}]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $near] {
  set start [bus_name [get_property $path_end startpoint]]
  set end [bus_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  set key [list $start $end]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $stages [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]]
  }
  lassign [dict get $groups $key] count worst depth launch capture
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($depth, $stages)}] $launch $capture]
}
puts $paths [format "%9s %6s %6s  %-22s  %s" slack ends stages clocks "start -> end"]
foreach entry [lsort -real -index {1 1} [lmap {key value} $groups {list $key $value}]] {
  lassign $entry key value
  lassign $value count worst depth launch capture
  puts $paths [format "%9.1f %6d %6d  %-22s  %s -> %s" $worst $count $depth \
    "[get_name $launch]->[get_name $capture]" {*}$key]
}
puts $paths ""
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/placed_worst.rpt
close $paths
utl::info FLW 941 "placed report in $::env(REPORTS_DIR)/placed_summary.rpt"
