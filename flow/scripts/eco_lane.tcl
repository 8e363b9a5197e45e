# ECO ON THE ROUTED LANE
# Run through ORFS's 'make run' in a FLOW_VARIANT of its own, twice, with one
# corner loaded each time. The slow session reads the routed database named
# by ECO_SOURCE and repairs slew, setup and hold at SS; the fast session
# repairs hold at FF, routes and writes 6_1_fill.odb and .sdc, from which
# 'make do-6_report do-gds' go on as after fill. The budgets follow each
# corner's mean clock arrival, as at sign-off, and with both corners loaded
# the SS budgets came out 20 ps easier (run L3).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set corner [lindex $::env(CORNERS) 0]
set slow_result $::env(RESULTS_DIR)/5_4_eco_slow.odb
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

if {$corner eq "slow"} {
  read_db $::env(ECO_SOURCE)
  remove_fillers
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
} else {
  read_db $slow_result
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Unchanged nets keep their extracted values. Nets that the resizer adds or
# changes get no estimate (EST-0027), so their wire is left out until the
# check after routing. Placement estimates cannot be mixed with the SPEF
# (EST-0104), and alone they read the routed lane's setup 90 ps and hold
# 140 ps better than its extraction did.
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_$corner.rpt w]

proc report_slack {report title} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  puts $report [format "%-32s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps  slew and cap violations %d" \
    $title [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [regexp -all {VIOLATED} $text]]
  flush $report
}
report_slack $report "start"

# Only cells that are new or resized move in legalization.
proc legalize {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

if {$corner eq "slow"} {
  # GATED TREE ROOTS
  # An ICGx1 that drives a long wire to its tree's root buffer gives the tree
  # a slow edge and a late arrival. Each gate whose output slew is above
  # ECO_GATE_SLEW ps gets the next stronger drive until it is below.
  set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)(_ASAP7_75t_\w+)$} $master -> size flavor]} {
      continue
    }
    set output [get_pins [$inst getName]/GCLK]
    set before [get_property $output slew_max_rise]
    set index [lsearch $gate_sizes $size]
    while {[get_property $output slew_max_rise] > $::env(ECO_GATE_SLEW) && $index < [llength $gate_sizes] - 1} {
      incr index
      replace_cell [$inst getName] [lindex $gate_sizes $index]$flavor
    }
    if {[[$inst getMaster] getName] ne $master} {
      puts $report [format "%s: %s to %s, output slew %.1f to %.1f ps" [$inst getName] $master \
        [[$inst getMaster] getName] $before [get_property $output slew_max_rise]]
    }
  }
  report_slack $report "gated tree roots sized"

  # REPAIR AT SS
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_slack $report "slew and capacitance repaired"

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  report_slack $report "setup repaired"

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
  report_slack $report "hold repaired"

  legalize $block $cells
  report_slack $report "legalized"
  close $report
  write_db $slow_result
  exit
}

# REPAIR AT FF
# Setup is not seen here, so hold repair at SS has already taken the paths
# that both corners share.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
report_slack $report "hold repaired"
legalize $block $cells

# ROUTING
# A detailed route that kept the unchanged wires stopped with a segmentation
# fault after 786,881 violations in its first pass (run L3), so every signal
# wire is routed again from a new global route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "ECO routing left nets unrouted"
}

# VIOLATIONS LEFT BY THE ROUTER
# In run L7 the re-route ended on one short between a tracker net and a
# queue macro's M4. The nets named in the router's report lose their wires
# and are routed again, up to three times; what is left goes to signoff.
proc violation_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $file
  lsort -unique $names
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set names [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
  if {![llength $names]} {
    break
  }
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 990 "route attempt $attempt: [llength $names] nets in violations, $cleared routed again"
  if {!$cleared} {
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args
}
set names [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
if {[llength $names]} {
  utl::warn FLW 991 "ECO routing ends with violations on [llength $names] nets: [join $names {, }]"
}
if {![design_is_routed]} {
  error "ECO routing left nets unrouted"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING AFTER ROUTING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_final.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(RESULTS_DIR)/5_4_eco_final.spef
report_slack $report "routed"
close $report
