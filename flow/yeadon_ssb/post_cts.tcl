set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Late arrival of the rising clock at a pin, at the worst corner loaded (ps)
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  return [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double(max(1, [llength $values]))}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New buffer at a point (um), from net input to net output
proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock pins of the registers below a net, through buffers only (ps)
proc tree_registers {net} {
  set pins {}
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && ![string match *_clock_buffer [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return [list $nets $pins]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LANE LATENCY
# The lane views carry the lane's own insertion delay. Its midpoint (between
# the clock pin's min and max clock tree paths) is what a lane register adds
# to the arrival at the lane's clock pin.
proc lane_latency {library pin} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || ![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"" \
          $text -> value]} {
      utl::error FLW 984 "no $kind for $pin in $library"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set ::lane_insertion [lane_latency $::env(LANE_LIB_SLOW) clk_core]
set ::lane_mem_insertion [lane_latency $::env(LANE_LIB_SLOW) clk_mem]

# Mean arrival at the top's own clk_core registers
proc top_core_mean {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock] && ![string match u_clock_unit.* [$inst getName]]} {
      lappend pins [get_full_name $pin]
    }
  }
  mean [lmap pin $pins {clock_arrival $pin}]
}

# LANE TRUNK
# The trunk runs along the band from a buffer beside the clock unit, on the net
# that clocks the top core gate, to one buffer above the middle of each half
# of the lane row, and from there to a tap buffer above each lane. Each tap
# feeds its lane's gate pair, so both gates of a pair share one net. A delay
# chain ahead of each tap brings the lane's registers to the mean arrival of
# the top's registers, which matches the lanes to the top and to each other.
set trunk_cell BUFx12_ASAP7_75t_L
set pad_cell BUFx2_ASAP7_75t_L
set core_gate [$block findInst u_clock_unit.u_top_core_gate.u_icg]
set source [[$core_gate findITerm CLK] getNet]
lassign [center $core_gate] unit_x unit_y
set lanes [lsort -dictionary [dict keys $::lane_gate_pairs]]
set first_gate [$block findInst [lindex [dict get $::lane_gate_pairs [lindex $lanes 0]] 0]]
set trunk_y [expr {[lindex [center $first_gate] 1] / $dbu + 1.5}]
set center_net [odb::dbNet_create $block lane_trunk]
add_buffer lane_trunk_buffer $trunk_cell [expr {$unit_x / $dbu}] $trunk_y $source $center_net

set taps {}
foreach {side half} [list west [lrange $lanes 0 3] east [lrange $lanes 4 7]] {
  set half_x [mean [lmap lane $half {expr {[lindex [center [$block findInst $lane]] 0] / $dbu}}]]
  set half_net [odb::dbNet_create $block lane_trunk_$side]
  add_buffer lane_trunk_${side}_buffer $trunk_cell $half_x $trunk_y $center_net $half_net
  foreach lane $half {
    set number [regexp -inline {\d+$} $lane]
    set lane_x [expr {[lindex [center [$block findInst $lane]] 0] / $dbu}]
    set pair_net [odb::dbNet_create $block lane_clock_$number]
    foreach gate [dict get $::lane_gate_pairs $lane] {
      [[$block findInst $gate] findITerm CLK] connect $pair_net
    }
    set tap [add_buffer lane_tap_${number}_buffer $trunk_cell $lane_x [expr {$trunk_y - 0.54}] $half_net $pair_net]
    dict set taps $lane [list $tap $half_net 0]
  }
}

# Top clocks on the gated trees, fed from the core gate's net
foreach gate $::top_gates {
  set name [lindex [split $gate .] 1]
  set gate_net [odb::dbNet_create $block ${name}_clock]
  [[$block findInst $gate] findITerm CLK] connect $gate_net
  lassign [center [$block findInst $gate]] x y
  set tap [add_buffer ${name}_tap_buffer $trunk_cell [expr {$x / $dbu}] [expr {$y / $dbu + 0.54}] $source $gate_net]
  dict set taps $gate [list $tap $source 0]
}

# Mean arrival at the registers that a tap clocks: a lane's registers are its
# clock pin plus the lane's insertion delay, a top gate's those of its clock.
proc tap_arrival {key} {
  if {[string match u_lane_* $key]} {
    return [expr {[clock_arrival $key/clk_core] + $::lane_insertion}]
  }
  set clock [expr {[string match *ckpt* $key] ? "clk_ckpt" : "clk_mem"}]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins [get_full_name $pin]
    }
  }
  mean [lmap pin $pins {clock_arrival $pin}]
}

# DELAY CHAINS
# Buffers go ahead of each tap while its registers are early by more than half
# a buffer's delay, about two thirds of the gap in each round. The top's few
# clk_mem registers are matched to the lanes' clk_mem registers instead,
# because the fabric ports count from their mean arrival.
set pad_delay 20.0
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set target [top_core_mean]
  set added 0
  set line {}
  dict for {key entry} $taps {
    lassign $entry tap node count
    set arrival [tap_arrival $key]
    if {[string match *mem_gate* $key]} {
      set goal [mean [lmap lane $lanes {expr {[clock_arrival $lane/clk_mem] + $::lane_mem_insertion}}]]
    } else {
      set goal $target
    }
    lappend line [format "%s %.0f" [lindex [split $key .] end] $arrival]
    set gap [expr {$goal - $arrival}]
    if {$gap < 0.5 * $pad_delay} {
      continue
    }
    set extra [expr {max(1, int(0.67 * $gap / $pad_delay))}]
    set label [string map {. _ \\ {} [ _ ] _} $key]
    lassign [center $tap] x y
    for {set index 0} {$index < $extra} {incr index} {
      incr count
      set pad_net [odb::dbNet_create $block ${label}_pad_$count]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $pad_net
      add_buffer ${label}_pad_${count}_buffer $pad_cell [expr {$x / $dbu - 0.6 * ($count % 20)}] \
        [expr {$y / $dbu + 0.54 * (1 + $count / 20)}] $node $pad_net
      set node $pad_net
    }
    dict set taps $key [list $tap $node $count]
    incr added $extra
  }
  utl::info FLW 985 [format "clock taps round %d: registers to reach %.1f ps, at %s" $round $target [join $line {, }]]
  if {!$added} {
    break
  }
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer beside its clock pin, fed from the net of its own
# tree (below the gate that clocked it) whose arrival puts the pin about
# SRAM_CLOCK_LEAD_PS ahead of that tree's registers. The early clock gives the
# SRAM inputs most of the 55 ps of hold that they ask for, which would
# otherwise take about five hold buffers on each input.
set lead $::env(SRAM_CLOCK_LEAD_PS)
set sram_cell BUFx4_ASAP7_75t_L
set buffer_delay 20.0
set hung {}
dict for {name original} $::sram_clock_nets {
  set sram [$block findInst $name]
  lassign [tree_registers [$block findNet $original]] nets registers
  set target [expr {[mean [lmap pin $registers {clock_arrival $pin}]] - $lead}]

  set pin_box [[$sram findITerm clk] getBBox]
  set box [$sram getBBox]
  set west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
  set x [expr {$west ? [$box xMin] / $dbu - 1.5 : [$box xMax] / $dbu + 0.5}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

  set best NULL
  set best_cost inf
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *_clock_buffer [[$driver getInst] getName]]} {
      continue
    }
    lassign [center [$driver getInst]] a b
    set distance [expr {abs($a / $dbu - $x) + abs($b / $dbu - $y)}]
    set arrival [driver_arrival $net]
    set cost [expr {abs($arrival + $buffer_delay + 0.3 * $distance - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 987 "no tree net to clock $name from"
  }
  set clock_net [odb::dbNet_create $block [string map {. _ \\ {} [ _ ] _} $name]_clock]
  [$sram findITerm clk] connect $clock_net
  add_buffer [string map {. _ \\ {} [ _ ] _} $name]_clock_buffer $sram_cell $x $y $best $clock_net
  dict set hung $name [list [$best getName] $target]
}
global_connect
estimate_parasitics -placement

# CLOCK REPORT
set report [open $::env(REPORTS_DIR)/clock_arrivals.rpt w]
puts $report [format "%-44s %9s %9s %9s  %s" "SRAM" "clk (ps)" "target" "lead" "fed from"]
dict for {name entry} $hung {
  lassign $entry net target
  set arrival [clock_arrival $name/clk]
  puts $report [format "%-44s %9.1f %9.1f %9.1f  %s" $name $arrival $target [expr {$target + $lead - $arrival}] $net]
}
set top_mean [top_core_mean]
puts $report ""
puts $report [format "top clk_core registers, mean arrival %.1f ps; lane insertion %.1f ps" $top_mean $::lane_insertion]
puts $report [format "%-12s %9s %9s %9s %7s" lane clk_core clk_mem offset pads]
foreach lane $lanes {
  set core [clock_arrival $lane/clk_core]
  set memory [clock_arrival $lane/clk_mem]
  puts $report [format "%-12s %9.1f %9.1f %9.1f %7d" $lane $core $memory [expr {$core + $::lane_insertion - $top_mean}] \
    [lindex [dict get $taps $lane] 2]]
}
foreach gate $::top_gates {
  puts $report [format "%-32s registers at %7.1f ps, %d pads" $gate [tap_arrival $gate] [lindex [dict get $taps $gate] 2]]
}
close $report

# TIMING REPAIR
# Port delays count from the mean arrival of the built tree, so the SDC is read
# again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
if {$::env(TOP_CTS_REPAIR)} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
