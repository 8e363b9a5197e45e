# ECO ON THE ROUTED LANE
# Each session loads one corner (CORNERS) and runs one step (ECO_STEP), in
# the order that flow.mk gives. The budgets follow each corner's mean clock
# arrival, as at sign-off, and with both corners loaded the SS budgets came
# out 20 ps easier (run L3).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set step $::env(ECO_STEP)
set corner [lindex $::env(CORNERS) 0]
set terms_file $::env(RESULTS_DIR)/5_4_eco_nets.txt
source [file join [file dirname [info script]] eco_procs.tcl]

if {$step eq "repair" && $corner eq "slow"} {
  read_db $::env(ECO_SOURCE)
  remove_fillers
  set file [open $terms_file w]
  dict for {name terms} [block_terms [ord::get_db_block]] {
    puts $file [list $name $terms]
  }
  close $file
  extract $::env(RESULTS_DIR)/5_4_eco_routed.spef
  set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
} elseif {$step eq "repair"} {
  read_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
  set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
} elseif {[regexp {^check([0-9]*)$} $step -> round]} {
  # Round 1 reads the repaired route, round N the fast check of round N-1.
  set round [expr {$round eq "" ? 1 : $round}]
  set stem [expr {$round == 1 ? "5_4_eco_check" : "5_4_eco_check$round"}]
  set previous [expr {$round == 2 ? "5_4_eco_check_fast.odb" : "5_4_eco_check[expr {$round - 1}]_fast.odb"}]
  if {$corner eq "fast"} {
    set routed ${stem}_slow.odb
  } elseif {$round == 1} {
    set routed 5_4_eco_route.odb
  } else {
    set routed $previous
  }
  read_db $::env(RESULTS_DIR)/$routed
  set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  extract $spef
  set step check
} else {
  read_db $::env(RESULTS_DIR)/5_4_eco_checked.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# FILL AND SUPPLY
# A session of its own, because extract_parasitics drops the router's
# patches from the database that it reads (signoff then counted 7,324
# Min_Area violations on M2 in run L9). For the same reason each routed
# database that a later session uses is written before it is extracted.
if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# PARASITICS
# Unchanged nets keep their extracted values. Nets that the resizer adds or
# changes get no estimate (EST-0027), so their wire is left out until the
# check after routing. Placement estimates cannot be mixed with the SPEF
# (EST-0104), and alone they read the routed lane's setup 90 ps and hold
# 140 ps better than its extraction did.
read_spef $spef
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_$::env(ECO_STEP)_$corner.rpt w]

report_slack $report "start"

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

if {$step eq "repair" && $corner eq "slow"} {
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
  size_slew_drivers $report $::env(ECO_SLEW_MARGIN)
  report_slack $report "slew drivers sized"

  # No buffer removal, as in the check rounds below.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  report_slack $report "setup repaired"

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
  report_slack $report "hold repaired"

  legalize $block $cells
  report_slack $report "legalized"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
  exit
}

if {$step eq "repair"} {
  # REPAIR AT FF
  # Setup is not seen here, so hold repair at SS has already taken the paths
  # that both corners share.
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
  report_slack $report "hold repaired"
  legalize $block $cells

  set before [dict create]
  set file [open $terms_file]
  while {[gets $file line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $file
  route_again $block $before $report

  write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
  extract $::env(RESULTS_DIR)/5_4_eco_route.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_route.spef
  report_slack $report "routed"
  close $report
  exit
}

# CHECK AFTER ROUTING
# The repairs above saw no wire on the nets that they changed, so the routed
# lane is extracted and judged again, one corner a session. A miss gets one
# more round on the routed database, routed again in the same way, and a
# second and third round (check2, check3) judge each new route.
set before [block_terms $block]
if {$corner eq "slow"} {
  set mend [expr {[slew_violations] > 0 || [sta::worst_slack -max] < 0}]
} else {
  set mend [expr {[sta::worst_slack -min] < $::env(ECO_CHECK_HOLD_MARGIN)}]
}
if {$mend} {
  # GLOBAL ROUTE FIRST
  # In the release run of ca50ab3 the third round's setup repair crashed
  # (signal 11 in GlobalRouter::addDirtyNet from swapMaster) on a database
  # with another session's guides and no global route of this one. A
  # global route here lets the router follow the repair. Its guides then
  # give way to the ones that the database held, so that route_again keeps
  # the unchanged nets' own.
  set saved_guides [dict create]
  foreach net [$block getNets] {
    set guides [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]
    }]
    if {[llength $guides]} {
      dict set saved_guides [$net getName] $guides
    }
  }
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)

  if {$corner eq "slow"} {
    repair_design -slew_margin $::env(ECO_CHECK_SLEW_MARGIN) -cap_margin $::env(ECO_CHECK_SLEW_MARGIN) -verbose
    report_slack $report "slew and capacitance repaired"
    size_slew_drivers $report $::env(ECO_CHECK_SLEW_MARGIN)
    report_slack $report "slew drivers sized"

    # The route after a repair moved L10's worst setup path from +0.2 to
    # -12.6 ps, so setup is repaired with a margin here too. Buffer removal
    # is left out: its slew estimate crashed this session in the release run
    # of 0aa8f5c (signal 11 in GlobalRouter::getPinGridPositions, check3 at
    # SS), since the session has no global route of its own.
    if {[sta::worst_slack -max] < $::env(ECO_CHECK_SETUP_MARGIN)} {
      repair_timing -setup -setup_margin $::env(ECO_CHECK_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
      report_slack $report "setup repaired"
    }
  } else {
    repair_timing -hold -hold_margin $::env(ECO_CHECK_HOLD_MARGIN) -max_buffer_percent 5 -verbose
    report_slack $report "hold repaired"
  }
  legalize $block $cells
  dict for {name guides} $saved_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }
  route_again $block $before $report
  write_db $::env(RESULTS_DIR)/${stem}_$corner.odb
  extract $spef
  read_spef $spef
  report_slack $report "routed again"
} else {
  file copy -force $::env(RESULTS_DIR)/$routed $::env(RESULTS_DIR)/${stem}_$corner.odb
}
if {$corner eq "fast"} {
  file copy -force $::env(RESULTS_DIR)/${stem}_$corner.odb $::env(RESULTS_DIR)/5_4_eco_checked.odb
}
close $report
