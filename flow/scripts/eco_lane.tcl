# ROUTED DATABASE
# Run through ORFS's 'make run' in a FLOW_VARIANT of its own, with ECO_SOURCE
# naming the routed database. The result is that variant's 6_1_fill.odb and
# .sdc, from which 'make do-6_report do-gds' go on as after fill.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_timing.rpt w]

# EXTRACTION
# Unchanged nets keep these extracted values through the repairs; the resizer
# estimates every net that it changes from its placement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}

# CONSTRAINTS
# The budgets are taken again from this layout's mean clock arrival. The lane
# has no generated clock, so both corners can share one session.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

proc report_slack {report title} {
  puts $report $title
  foreach corner $::env(CORNERS) {
    puts $report [format "  %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %10.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  puts $report "  slew and capacitance violations [regexp -all {VIOLATED} $text]"
  flush $report
}
report_slack $report "routed database"

# SNAPSHOT
# Cells and connections as routed, to find what the repairs touch.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# GATED TREE ROOTS
# An ICGx1 that drives a long wire to its tree's root buffer gives that tree
# a slow edge and a late arrival. Each gate whose output slew at SS is above
# ECO_GATE_SLEW ps gets the next stronger drive until it is below.
set gate_slew $::env(ECO_GATE_SLEW)
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)(_ASAP7_75t_\w+)$} $master -> size flavor]} {
    continue
  }
  set output [get_pins [$inst getName]/GCLK]
  set index [lsearch $gate_sizes $size]
  set before [get_property $output slew_max_rise]
  while {[get_property $output slew_max_rise] > $gate_slew && $index < [llength $gate_sizes] - 1} {
    incr index
    replace_cell [$inst getName] [lindex $gate_sizes $index]$flavor
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts $report [format "%s: %s to %s, output slew %.1f to %.1f ps" [$inst getName] $master \
      [[$inst getMaster] getName] $before [get_property $output slew_max_rise]]
  }
}
report_slack $report "gated tree roots sized"

# REPAIR
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
report_slack $report "slew and capacitance repaired"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
report_slack $report "setup repaired"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 20 -verbose
report_slack $report "hold repaired"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} {
    continue
  }
  if {[lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Nets whose pins changed, or whose cells were added, resized or moved, lose
# their wires and are routed again, as are the nets of the route's own
# violations.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set drc [open $::env(ECO_DRC_REPORT)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL"} {
      dict set changed [$net getName] $net
    }
  }
  close $drc
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [dict size $changed]"
flush $report

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "ECO routing left nets unrouted"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# TIMING AFTER ROUTING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_final.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_final.spef
}
report_slack $report "routed again"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
