source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/constraint_record.tcl
source [file dirname [info script]]/clock_gates.tcl
suppress_msg 1212

set level [required_env CHECK_LEVEL]
set mode [required_env CHECK_MODE]
set corner [required_env CHECK_CORNER]
set sdc [required_env CHECK_SDC]
set out [required_env CHECK_OUT]
set tree_built [required_env CHECK_CLOCK_TREE_BUILT]
file mkdir $out

# LIBRARIES AND NETLISTS
foreach file [corner_libraries $corner [required_env CHECK_VT] [required_env CHECK_MACRO_LIBS]] {
  read_liberty $file
}
foreach file [required_env CHECK_NETLISTS] {
  if {![file exists $file]} {
    error "netlist $file not found"
  }
  read_verilog $file
}
link_design $level

set missing {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  if {[$inst liberty_cell] eq "NULL"} {
    lappend missing "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
$leaves finish
if {[llength $missing]} {
  error "[llength $missing] instances have no Liberty cell, first [lindex $missing 0]"
}

# PARASITICS
# The level's own SPEF, then the block's SPEF once for every copy of it. A
# SPEF from estimate_parasitics.tcl says so in its first line.
proc is_estimate {name} {
  if {![file exists $name]} {
    error "SPEF $name not found"
  }
  set handle [open $name]
  set first [gets $handle]
  close $handle
  return [string match "// estimate_parasitics*" $first]
}

set spef [required_env CHECK_SPEF]
set estimate [is_estimate $spef]
set copies {}
set block_spef ""
if {[info exists ::env(CHECK_BLOCK)] && $::env(CHECK_BLOCK) ne ""} {
  set block_spef [required_env CHECK_BLOCK_SPEF]
  set estimate [expr {[is_estimate $block_spef] || $estimate}]
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *] {get_full_name $cell}]]
  if {[llength $copies] != [required_env CHECK_BLOCK_COPIES]} {
    error "expected $::env(CHECK_BLOCK_COPIES) instances of $::env(CHECK_BLOCK), found [llength $copies]"
  }
}

# CONSTRAINTS
# The SDC is the copy that port_reference.tcl wrote in sign-off's own
# session, so that the port delays count from the registers that sign-off
# picks. Here the lanes are netlists and no database names the blocks, so the
# committed SDC would place them from the mean over every lane register. The
# copy must hold every clock, case value and exception of the committed SDC,
# and each reference pin must be in the flat netlist.
set ::clock_tree_built $tree_built
if {![llength $sdc]} {
  error "flat_session: CHECK_SDC names no file"
}
set reference [required_env CHECK_REFERENCE]
::constraint_record::start
foreach file $sdc {
  read_sdc $file
}
set record [::constraint_record::stop]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

proc lines_before_end {name} {
  if {![file exists $name]} {
    error "$name not found"
  }
  set handle [open $name]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines end] ne "end"} {
    error "$name does not end in 'end'"
  }
  return [lrange $lines 0 end-1]
}

set committed [lines_before_end $reference/constraints.txt]
set lost {}
foreach line $committed {
  if {$line ni $record} {
    lappend lost $line
  }
}
set added {}
foreach line $record {
  if {$line ni $committed} {
    lappend added $line
  }
}
if {[llength $lost] || [llength $added]} {
  error "the SDC read differs from the committed one: [llength $lost] lines lost, first '[lindex $lost 0]',\
    [llength $added] added, first '[lindex $added 0]'"
}

set port_references {}
foreach line [lines_before_end $reference/references.txt] {
  if {![regexp {^reference (\S+) (\S+) (\S+) (\d+)$} $line -> clock pin mean count]} {
    error "$reference/references.txt: line not understood: $line"
  }
  if {![llength [get_pins -quiet $pin]]} {
    error "reference pin $pin of $clock is not in the flat netlist"
  }
  lappend port_references [list $clock $pin $mean $count]
}

# SPEF READ
# The SPEF is read once, after the SDC, so that the loads that the SDC sets
# are timed. Read twice with no timing between, it gave a lane cell 29% more
# delay than the lane's own sign-off.
read_spef $spef
foreach copy $copies {
  read_spef -path $copy $block_spef
}

# OPEN CLOCK GATES
# See clock_gates.tcl. The gates then pass the clock as they do in silicon,
# and gain enable checks from the port's input delay.
set open_gates 0
foreach move [open_held_gates] {
  incr open_gates [llength [lindex $move 3]]
}

# SLACK
# Every file written from here ends in a line "end", so that the check
# scripts can tell a cut-off file.
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Drivers that load nothing, such as the tree's dummy loads and unread input
# ports, have no parasitics to annotate and are not counted.
proc drives_a_load {name} {
  set object [get_pins -quiet $name]
  if {[llength $object]} {
    set nets [get_nets -quiet -of_objects $object]
  } else {
    # get_nets -of_objects takes no port, so a port's net is found by name
    set nets [get_nets -quiet $name]
  }
  return [expr {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]] > 0}]
}

sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no driver counts: [string range $annotation 0 200]"
}
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part ne "" ? "partial" : "none"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      incr partial
    } elseif {[drives_a_load $driver]} {
      incr unannotated
    }
  }
}

# LATE AND EARLY EDGES
proc rise_arrivals {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [lindex [[sta::find_clock $clock] waveform] 0]) * 1e12}]
      if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

set summary [open $out/timing.txt w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics [expr {$estimate ? "estimate" : "extracted"}]"
puts $summary "clocks [expr {$tree_built ? "propagated" : "ideal"}]"
puts $summary "block_copies [llength $copies]"
puts $summary "open_gates $open_gates"
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary "constraint_lines [llength $record]"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    puts $summary "${check}_wns_ps none"
  } else {
    puts $summary "${check}_wns_ps [picoseconds $worst]"
  }
  puts $summary "${check}_tns_ps [picoseconds [sta::total_negative_slack_cmd $side]]"
  puts $summary "${check}_violations [sta::endpoint_violation_count $side]"
}

# The mean from sign-off's session, and the flat arrival at the reference
# pin, which the timer has once the slack is found.
foreach line $port_references {
  lassign $line clock pin mean count
  set late [rise_arrivals [get_pins $pin] max]
  if {![dict exists $late $clock]} {
    error "reference pin $pin gets no rising edge of $clock"
  }
  puts $summary [format "reference %s %s %s %d %.1f" $clock $pin $mean $count [dict get $late $clock]]
}
puts $summary "end"
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt

# CLOCK ARRIVALS
# The late and early arrival of the rising edge at every register clock pin,
# less the time of the clock's rising source edge. Clock gates are part of the
# tree, not sinks. Macros are marked, since their clocks are set ahead of the
# flops on purpose.
set arrivals [open $out/arrivals.txt w]
set late_at {}
set kind_at {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  if {[regexp {^(DFFL|SDFL|DLL|DHL)} $cell]} {
    error "[get_full_name $pin] is on $cell, whose active edge this check does not handle"
  }
  set late [rise_arrivals $pin max]
  set early [rise_arrivals $pin min]

  # clk_core also reaches the registers of the clocks generated from it, so
  # there the generated clock alone counts.
  set generated {}
  foreach clock [dict keys $late] {
    if {[[sta::find_clock $clock] is_generated]} {
      lappend generated $clock
    }
  }
  if {[llength $generated]} {
    foreach clock [dict keys $late] {
      if {$clock ni $generated} {
        dict unset late $clock
      }
    }
  }
  if {[dict size $late] == 0} {
    puts $arrivals "unclocked [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  set kind [expr {[string match *_ASAP7_75t_* $cell] ? "flop" : "macro"}]
  dict for {clock time} $late {
    set first [expr {[dict exists $early $clock] ? [dict get $early $clock] : $time}]
    puts $arrivals [format "arrival %s %s %.1f %.1f %s" $clock $name $time $first $kind]
    dict set late_at $name $clock $time
  }
  dict set kind_at $name $kind
}
puts $arrivals "end"
close $arrivals

# CROSSINGS
# For every register that captures from another of the core-derived clocks,
# each register in its fan-in on that clock makes a pair. The offset is the
# capture clock's late arrival less the launch clock's. A pair is filed under
# the lane of its capturing register, or of its launching one when the
# capture is in the level's own logic. The fan-in is traced through the
# netlist, so a pair behind an arc that case analysis disables counts too.
proc lane_of {pin} {
  if {[regexp {^(u_lane_\d+)/} $pin -> lane]} {
    return $lane
  }
  return $::level
}

set divided {}
foreach clock {clk_core clk_mem clk_ckpt} {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend divided $clock
  }
}
set crossings [open $out/crossings.txt w]
puts $crossings "clocks $divided"
foreach launch $divided {
  foreach capture $divided {
    if {$launch eq $capture} {
      continue
    }
    set pairs 0
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
    set targets {}
    foreach end $ends {
      if {[$end is_output_delay] || [$end target_clk_path] eq "NULL"} {
        continue
      }
      lappend targets [get_full_name [$end pin]] [get_full_name [[$end target_clk_path] pin]]
    }
    foreach {data clock_pin} $targets {
      if {![dict exists $late_at $clock_pin $capture]} {
        continue
      }
      set captured [dict get $late_at $clock_pin $capture]
      foreach start [get_fanin -to [get_pins $data] -startpoints_only -flat -trace_arcs enabled] {
        set start_name [get_full_name $start]
        if {![dict exists $late_at $start_name $launch]} {
          continue
        }
        set group [lane_of $clock_pin]
        if {$group eq $level} {
          set group [lane_of $start_name]
        }
        set offset [expr {$captured - [dict get $late_at $start_name $launch]}]
        set kind [expr {[dict get $kind_at $start_name] eq "flop" && [dict get $kind_at $clock_pin] eq "flop" ? "flops" : "macro"}]
        puts $crossings [format "pair %s %s %s %s %s %.1f %s" $group $launch $capture $start_name $clock_pin $offset $kind]
        incr pairs
      }
    }
    puts $crossings "direction $launch $capture endpoints [expr {[llength $targets] / 2}] pairs $pairs"
  }
}
puts $crossings "end"
close $crossings

puts "flat session $level $mode $corner: written to $out"
