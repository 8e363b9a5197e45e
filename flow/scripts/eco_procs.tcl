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

proc slew_violations {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}

# DRIVERS OF SLEW MISSES
# repair_design left 16 of L10's 24 slew misses, each a small gate driving a
# long routed wire (u_tracker.write_row_q[5]: OR3x1, 28.7 fF, 457 ps), so the
# driver of each remaining miss takes the next drive of its family until
# its slew is within the margin. Clock nets are left to the tree's steps.
proc slew_misses {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit]} {
      lappend misses [list $pin $limit]
    }
  }
  return $misses
}

proc drive_sizes {} {
  if {[info exists ::drive_sizes]} {
    return $::drive_sizes
  }
  set ::drive_sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(\w+?x)([0-9]+)(f?_ASAP7_75t_\w+)$} [$master getName] -> family size flavor]} {
        dict lappend ::drive_sizes $family$flavor $size
      }
    }
  }
  dict for {key sizes} $::drive_sizes {
    dict set ::drive_sizes $key [lsort -integer -unique $sizes]
  }
  return $::drive_sizes
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set split_buffers 0
proc size_slew_drivers {report margin} {
  set sized 0
  set split [dict create]
  foreach miss [slew_misses] {
    lassign $miss name limit
    if {[catch {get_pins $name} pin] || ![llength $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    # repair_design also takes the hold buffers that the ECO frees (L10:
    # load_slew3688, an HB1xp67 on a long wire), so those become buffers.
    if {[regexp {^HB[0-9]xp67(_ASAP7_75t_\w+)$} $master -> flavor]} {
      set family BUFx
      set size 0
    } elseif {![regexp {^(\w+?x)([0-9]+)(f?_ASAP7_75t_\w+)$} $master -> family size flavor]} {
      continue
    }
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    set before [pin_slew $pin]
    foreach larger [dict get [drive_sizes] $family$flavor] {
      if {$larger <= $size || [pin_slew $pin] <= $target} {
        continue
      }
      replace_cell $inst $family$larger$flavor
    }
    set now [get_property $cell ref_name]
    if {$now ne $master} {
      incr sized
      puts $report [format "%s: %s to %s, slew at %s %.1f to %.1f ps" $inst $master $now $name $before [pin_slew $pin]]
    }

    # A wire that the largest drive cannot take gets a buffer at the
    # centre of its late loads.
    if {[pin_slew $pin] > $target && ![dict exists $split [get_full_name $net]]} {
      dict set split [get_full_name $net] 1
      set loads {}
      set x 0
      set y 0
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {[pin_slew $load] > $target} {
          lappend loads $load
          set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
          set x [expr {$x + [lindex $location 0]}]
          set y [expr {$y + [lindex $location 1]}]
        }
      }
      if {[llength $loads]} {
        set count [llength $loads]
        set index [incr ::split_buffers]
        while {[[ord::get_db_block] findInst eco_split_$index] ne "NULL"} {
          set index [incr ::split_buffers]
        }
        insert_buffer -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_L \
          -buffer_name eco_split_$index -net_name eco_split_net_$index \
          -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
        incr sized
        puts $report [format "%s: buffer for %d loads of %s" [get_full_name $net] $count $inst]
      }
    }
  }
  puts $report "slew drivers sized or split: $sized"
  flush $report
}

proc report_slack {report title} {
  puts $report [format "%-32s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps  slew and cap violations %d" \
    $title [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [slew_violations]]
  flush $report
}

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
  # The unchanged nets' own guides are put back below whatever this route
  # finds, so its overflow is only the changed nets'. In run L10 the check
  # round's 147 slew repairs left 110 tracks of overflow on M4 and M5 and
  # stopped the session (GRT-0116); the detailed router settles such an
  # overflow, and signoff judges what it leaves.
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -allow_congestion \
    {*}$::env(GLOBAL_ROUTE_ARGS)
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
