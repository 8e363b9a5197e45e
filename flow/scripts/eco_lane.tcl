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

proc extract {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}

# Pins of a net, with the cell, place and orientation of each instance, so
# that a resized or moved cell changes them too.
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}

proc block_terms {block} {
  set terms [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set terms [$net getName] [net_terms $net]
    }
  }
  return $terms
}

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
} elseif {$step eq "check"} {
  set routed [dict get {slow 5_4_eco_route.odb fast 5_4_eco_check_slow.odb} $corner]
  read_db $::env(RESULTS_DIR)/$routed
  set spef $::env(RESULTS_DIR)/5_4_eco_check_$corner.spef
  extract $spef
} else {
  read_db $::env(RESULTS_DIR)/5_4_eco_check_fast.odb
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
set report [open $::env(REPORTS_DIR)/eco_${step}_$corner.rpt w]

proc slew_violations {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}

proc report_slack {report title} {
  puts $report [format "%-32s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps  slew and cap violations %d" \
    $title [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [slew_violations]]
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

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  report_slack $report "setup repaired"

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
  report_slack $report "hold repaired"

  legalize $block $cells
  report_slack $report "legalized"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
  exit
}

# ROUTING AFTER A REPAIR
# Every signal wire is routed again, but each net whose pins did not change
# or move gets its own global-route guides back, so that its new wires take
# the corridors that were extracted. Only the changed nets follow a new
# global route. In run L8 the ECO's new global route took the aligner's
# head_q leaf net elsewhere (28.7 fF of wire instead of 19.5 fF), the slew
# at its leaf buffers went from 95 ps to 180 ps at FF, and the hold that was
# repaired before the re-route missed by 28 ps.
#
# Keeping the unchanged wires themselves does not work here. With them kept
# in their own guides, the router reported broken connectivity on 1,474 of
# them in its first pass and stopped with a segmentation fault (runs L3 and
# L9).
proc route_again {block before report} {
  set kept [dict create]
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terms $net]} {
      dict set kept $net [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isConnectedToTerm] [$guide isJumper]
      }]
    } else {
      incr changed
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "nets with a new global route: $changed, with their own guides: [dict size $kept]"
  flush $report

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  dict for {net guides} $kept {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }
  detailed_route_again $block
}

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

proc destroy_wires {block nets} {
  set cleared 0
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc detailed_route_again {block} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

  # A pin that the router finds no access to (DRT-1231) stops the route.
  # The nets on such pins lose what wires they have, and it starts again.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set nets {}
    foreach line [split $log "\n"] {
      if {![string match "*DRT-1231*" $line]} {
        continue
      }
      foreach word [split $line " "] {
        if {[catch {$block findITerm [string trim $word "()\[\].,:"]} iterm]} {
          continue
        }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {![llength $nets] || $attempt == 3} {
      error "detailed route: $message"
    }
    set cleared [destroy_wires $block [lsort -unique $nets]]
    utl::warn FLW 992 "route attempt $attempt stopped without pin access, $cleared nets lose their wires"
  }

  # In run L7 the re-route ended on one short between a tracker net and a
  # queue macro's M4. The nets named in the router's report lose their wires
  # and are routed again, up to three times; what is left goes to signoff.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set names [violation_nets $drc_report]
    if {![llength $names]} {
      break
    }
    set cleared [destroy_wires $block [lmap name $names {$block findNet $name}]]
    utl::info FLW 990 "route attempt $attempt: [llength $names] nets in violations, $cleared routed again"
    if {!$cleared} {
      break
    }
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$route_args
  }
  set names [violation_nets $drc_report]
  if {[llength $names]} {
    utl::warn FLW 991 "ECO routing ends with violations on [llength $names] nets: [join $names {, }]"
  }
  if {![design_is_routed]} {
    error "ECO routing left nets unrouted"
  }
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
# more round on the routed database, routed again in the same way.
set before [block_terms $block]
if {$corner eq "slow"} {
  set mend [expr {[slew_violations] > 0 || [sta::worst_slack -max] < 0}]
} else {
  set mend [expr {[sta::worst_slack -min] < $::env(ECO_CHECK_HOLD_MARGIN)}]
}
if {$mend} {
  if {$corner eq "slow"} {
    repair_design -slew_margin $::env(ECO_CHECK_SLEW_MARGIN) -cap_margin $::env(ECO_CHECK_SLEW_MARGIN) -verbose
    report_slack $report "slew and capacitance repaired"
    if {[sta::worst_slack -max] < 0} {
      repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
      report_slack $report "setup repaired"
    }
  } else {
    repair_timing -hold -hold_margin $::env(ECO_CHECK_HOLD_MARGIN) -max_buffer_percent 5 -verbose
    report_slack $report "hold repaired"
  }
  legalize $block $cells
  route_again $block $before $report
  write_db $::env(RESULTS_DIR)/5_4_eco_check_$corner.odb
  extract $spef
  read_spef $spef
  report_slack $report "routed again"
} else {
  file copy -force $::env(RESULTS_DIR)/$routed $::env(RESULTS_DIR)/5_4_eco_check_$corner.odb
}
close $report
