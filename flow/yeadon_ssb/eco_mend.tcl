# MENDING ROUND ON THE ROUTED ECO
# Sourced by eco_top.tcl for the step 'mend', once the ECO's routed result
# has been extracted and judged (step 'check'). It starts from that
# extraction (5_4_eco_check.spef), one corner a session, in the order of the
# ECO itself:
#   mend:slow  register clock pin slew and clock cells onto their supply
#              rails' feeds (IR drop); the clock nets that these change are
#              routed again and the whole top is extracted once more
#              (5_4_eco_mend_clock.spef); then the output slot gates'
#              delay pads (port skew), slew and capacitance, setup and hold
#              at SS on that extraction;
#   mend:fast  on the same extraction, slew and capacitance at FF, then hold
#              at FF, each hold buffer only where the fast corner's setup
#              slack stays above ECO_MEND_SETUP_GUARD ps; then the nets that
#              changed after the clock route, in either session, are routed
#              again while every other net keeps its wires.
# The clock cells change first, and are routed and extracted before any
# repair, because a moved, resized or split clock buffer moves the arrivals
# of its registers and a net keeps the extraction of its old wires in these
# sessions. In run T24 (release run of 0543c15), whose round repaired on the
# check's extraction after such changes, the mended top read hold +10.0 ps
# at FF on that extraction and -34.8 ps on its own (TNS -2,813 ps): the
# trunk buffer max_length26777 and the leaf clkbuf_leaf_8_top_clk_core,
# both moved onto their feeds, drove their outputs 31 ps and 38 ps earlier
# at FF than the old wires said.
#
# Run T22 (release run of 2dd319d) left after its ECO, in the check of the
# routed database: setup -5.1 ps at SS, hold -24.4 ps at FF on 37 endpoints
# (checkpoint relay into the window's part register at SI, the checkpoint
# write data into the staging SRAMs, whose derated hold is 55 ps), 82 slew
# pins at FF, where the cells' limit is lower than at SS so that the SS
# session's repair does not see them, and register clock pins at 121.5 ps at
# TT against signoff's 60 ps.
#
# Settings, each with its default here, so that a change of them redoes only
# this round:
# - ECO_MEND_SETUP_GUARD (ps, 150), the fast corner's setup slack that a hold
#   buffer must leave.
# - ECO_CLOCK_SLEW (ps at SS, 55). These slews are the wires': in run T22 the
#   worst register clock pin read 124.9 ps at SS, 121.2 ps at FF and 121.5 ps
#   at TT in signoff, and in T23, after this round with an aim of 75 ps,
#   76.2 ps at SS and 73.2 ps at FF. So the aim at SS is signoff's 60 ps at
#   TT less a margin, not scaled by the cells' SS to TT ratio (about 1.45).
# - ECO_PORT_SKEW_BAND (ps, 30), the distance from the output slot
#   registers' mean clock arrival that a slot gate's registers may reach at
#   SS, and its mean at FF, before the gate's pads change (signoff's limit
#   is 47.05 ps at every corner).
# - ECO_MEND_SETUP_MARGIN (ps, 15) and ECO_MEND_HOLD_MARGIN (ps, 25), the
#   margins of this round's repairs at SS, and at FF for the endpoints that
#   miss hold at the start of the FF session and the SRAM inputs below it;
#   ECO_MEND_FAST_HOLD_MARGIN (ps, 10) for every other endpoint at FF. In T23 the round's route took 5.7 ps of
#   setup at SS (+5.2 to -0.5 ps) and 20.2 ps of hold at FF (+10.0 to
#   -10.2 ps, the checkpoint relay register into the window's part register
#   at SI) with the ECO's own margins of 5 ps and 10 ps.

# EXTRACTION SESSION
# The clock route's database is extracted in a session of its own (this
# file run as the script of a second OpenROAD process), because
# extract_parasitics drops the router's patches from the database that it
# reads, and the round goes on from the database with its patches.
if {[info exists ::env(ECO_MEND_EXTRACT)]} {
  lassign $::env(ECO_MEND_EXTRACT) odb spef
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set_thread_count $::env(NUM_CORES)
  source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
  read_db $odb
  extract $spef
  exit
}
set mend_script [file normalize [info script]]

proc env_or {name value} {
  expr {[info exists ::env($name)] ? $::env($name) : $value}
}
set mend_guard [env_or ECO_MEND_SETUP_GUARD 150]
set clock_slew [env_or ECO_CLOCK_SLEW 55]
set setup_margin [env_or ECO_MEND_SETUP_MARGIN 15]
set hold_margin [env_or ECO_MEND_HOLD_MARGIN 25]
set fast_hold_margin [env_or ECO_MEND_FAST_HOLD_MARGIN 10]
set fast_slew_aim [env_or ECO_MEND_FAST_SLEW 180]
set port_skew_band [env_or ECO_PORT_SKEW_BAND 30]
set mend_terms $::env(RESULTS_DIR)/5_4_eco_mend_nets.txt
set clock_db $::env(RESULTS_DIR)/5_4_eco_mend_clock.odb
set clock_spef $::env(RESULTS_DIR)/5_4_eco_mend_clock.spef

# REGISTER CLOCK PIN SLEW
# Each net that brings a register or macro clock pin a slew above the aim
# gets the next size of the tree's buffers at its driver until the pin is
# within the aim or the largest size is reached. A clock gate takes the next
# ICG size. A net still above the aim gets a buffer for its late pins. What
# is left is listed in the report.
proc clock_pin_misses {aim} {
  set misses [dict create]
  set ::register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::register_clock_pins [get_full_name $pin] 1
    set slew [pin_slew $pin]
    if {$slew > $aim} {
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {![dict exists $misses $name] || [dict get $misses $name] < $slew} {
        dict set misses $name $slew
      }
    }
  }
  return $misses
}

# Worst slew at the register clock pins of a net (a buffer's input on it
# is not judged).
proc net_worst_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

set ::clock_splits 0
set ::clock_split_cell BUFx12_ASAP7_75t_SL
proc size_clock_drivers {report aim} {
  set orders {}
  foreach flavor {L R SL} {
    foreach {family sizes} {BUFx {2 3 4 4f 5 6f 8 10 12 12f 16f 24} ICGx {1 2 3 4 5}} {
      lappend orders [lmap size $sizes {
        set name $family${size}_ASAP7_75t_$flavor
        expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]}
      }]
    }
  }
  set misses [clock_pin_misses $aim]
  puts $report [format "register clock pins above %.1f ps at this corner: on %d nets" $aim [dict size $misses]]
  set left 0
  dict for {name slew} $misses {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts $report [format "%s: %.1f ps, no single driver" $name $slew]
      incr left
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    set order {}
    foreach candidate $orders {
      if {[lsearch $candidate $master] >= 0} {
        set order $candidate
      }
    }
    set index [lsearch $order $master]
    while {$index >= 0 && $index < [llength $order] - 1 && [net_worst_clock_slew $net] > $aim} {
      incr index
      replace_cell $inst [lindex $order $index]
    }
    set after [net_worst_clock_slew $net]
    puts $report [format "%s (%s): %s to %s, worst clock pin %.1f to %.1f ps" $name $inst $master \
      [get_property $cell ref_name] $slew $after]

    # A leaf that the largest size cannot take is a long wire: in run T22's
    # tree, clknet_leaf_7_top_clk_core_regs reached 21 of the window's output
    # registers over 101 um. Its pins above the aim get a buffer of the
    # tree's at their centre.
    if {$after > $aim} {
      set loads {}
      set x 0
      set y 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $::register_clock_pins [get_full_name $load]] && [pin_slew $load] > $aim} {
          lappend loads $load
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
      }
      set index [incr ::clock_splits]
      set count [llength $loads]
      insert_buffer -load_pins $loads -buffer_cell $::clock_split_cell \
        -buffer_name eco_clock_split_$index -net_name eco_clock_split_net_$index \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      # insert_buffer may append a number to the names that it is given.
      set split_net [get_nets -of_objects [lindex $loads 0]]
      set split_buffer [get_full_name [get_cells -of_objects \
        [get_pins -of_objects $split_net -filter "direction == output"]]]
      [sta::sta_to_db_net $split_net] setSigType CLOCK
      set after [expr {max([net_worst_clock_slew $net], [net_worst_clock_slew $split_net])}]
      puts $report [format "%s: %s for %d pins above the aim, worst clock pin now %.1f ps" $name \
        $split_buffer $count $after]
    }
    if {$after > $aim} {
      incr left
    }
  }
  puts $report "clock nets still above the aim: $left"
  flush $report
}

# STENCIL PORT REGISTER SKEW
# signoff's clocks check wants every register on a port path within 5% of
# the period (47.05 ps) of their mean clock arrival, at every corner. The
# output slots' registers are 4,096 of the top's 4,128 such clk_core
# registers (T24's signoff), 256 behind each of the 16 slot gates, whose
# taps the ECO's clock step levels against the latest tap at both corners.
# The round's moves of clock buffers shift whole gates: in run T24 they took
# u_window.g_output[7].slot0_q[102] to 451 ps against a mean of 507.6 ps at
# SS (56.6 ps). Once the clock route is extracted, each slot gate whose
# registers reach beyond ECO_PORT_SKEW_BAND ps (30) of the slot registers'
# mean at SS, or whose mean at FF lies beyond it, takes or gives up delay
# pads ahead of its clock pin: the count that brings its worse corner
# closest to that corner's mean. This session loads SS alone, so a gate's FF
# arrival is the check's (eco_taps_check_fast.txt) moved by its change at SS
# since the check (eco_taps_check_slow.txt) times its own ratio of FF to SS
# arrival, and a pad adds the check's mean pad delay at FF. The pads' nets
# are timed without parasitics here and routed in the FF session.
proc port_gate_costs {entry count slow_delay fast_delay slow_mean fast_mean} {
  lassign $entry iterm label pads low mean high fast registers
  expr {max($slow_mean - ($low + $count * $slow_delay), ($high + $count * $slow_delay) - $slow_mean, \
            abs($fast + $count * $fast_delay - $fast_mean))}
}

proc port_gate_means {gates counts slow_delay fast_delay} {
  set slow_sum 0.0
  set fast_sum 0.0
  set total 0
  dict for {key entry} $gates {
    lassign $entry iterm label pads low mean high fast registers
    set count [dict get $counts $key]
    set slow_sum [expr {$slow_sum + $registers * ($mean + $count * $slow_delay)}]
    set fast_sum [expr {$fast_sum + $registers * ($fast + $count * $fast_delay)}]
    incr total $registers
  }
  list [expr {$slow_sum / max(1, $total)}] [expr {$fast_sum / max(1, $total)}]
}

proc slot_gate_arrivals {block taps check_slow check_fast} {
  set gates [dict create]
  dict for {key entry} $taps {
    if {![string match {u_window.g_output*_gate.u_icg} $key]} {
      continue
    }
    lassign $entry iterm label kind data
    # The gate may have been resized by this round: its pin is found again.
    set gate [$block findInst $key]
    set iterm [$gate findITerm CLK]
    set arrivals [lmap pin [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1] {clock_arrival $pin}]
    if {![llength $arrivals] || ![dict exists $check_slow $key] || ![dict exists $check_fast $key]} {
      error "slot gate $key: no registers or no arrival in the check's taps"
    }
    set mean [mean $arrivals]
    set slow_then [lindex [dict get $check_slow $key] 1]
    set fast_then [lindex [dict get $check_fast $key] 1]
    set fast [expr {$fast_then + ($mean - $slow_then) * $fast_then / $slow_then}]
    dict set gates $key [list $iterm $label [chain_pads $iterm $label] [tcl::mathfunc::min {*}$arrivals] \
      $mean [tcl::mathfunc::max {*}$arrivals] $fast [llength $arrivals]]
  }
  if {[dict size $gates] != 16} {
    error "slot gates: [dict size $gates] found, 16 expected"
  }
  return $gates
}

proc balance_port_gates {block taps report band check_slow_file check_fast_file} {
  set check_slow [read_taps $check_slow_file]
  set check_fast [read_taps $check_fast_file]
  set slow_delay [dict get [pad_delay $block] $::pad_cell]
  set fast_delay [dict get [dict get $check_fast pad_delay] $::pad_cell]
  set gates [slot_gate_arrivals $block $taps $check_slow $check_fast]
  set counts [dict map {key entry} $gates {expr 0}]
  # Each pass keeps the means of the last one's counts; three settle them.
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [port_gate_means $gates $counts $slow_delay $fast_delay] slow_mean fast_mean
    dict for {key entry} $gates {
      set pads [lindex $entry 2]
      set now [dict get $counts $key]
      if {[port_gate_costs $entry $now $slow_delay $fast_delay $slow_mean $fast_mean] <= $band} {
        continue
      }
      set best $now
      set best_cost [port_gate_costs $entry $now $slow_delay $fast_delay $slow_mean $fast_mean]
      for {set count [expr {-$pads}]} {$count <= 4} {incr count} {
        set cost [port_gate_costs $entry $count $slow_delay $fast_delay $slow_mean $fast_mean]
        if {$cost < $best_cost - 0.5} {
          set best $count
          set best_cost $cost
        }
      }
      dict set counts $key $best
    }
  }
  lassign [port_gate_means $gates $counts $slow_delay $fast_delay] slow_mean fast_mean
  puts $report [format "slot gates: pad delay %.1f ps at SS, %.1f ps at FF; means %.1f ps at SS, %.1f ps at FF (estimate) after the pads below" \
    $slow_delay $fast_delay $slow_mean $fast_mean]
  set changed 0
  dict for {key entry} $gates {
    lassign $entry iterm label pads low mean high fast registers
    set count [dict get $counts $key]
    puts $report [format "%-44s SS %5.1f to %5.1f (mean %5.1f) FF %5.1f pads %2d %+2d, off by %4.1f ps" \
      $key $low $high $mean $fast $pads $count \
      [port_gate_costs $entry $count $slow_delay $fast_delay $slow_mean $fast_mean]]
    if {$count > 0} {
      set first [expr {[dict exists $::pad_numbers $label] ? [dict get $::pad_numbers $label] : 0}]
      add_pads $iterm $first $count $label
      dict set ::pad_numbers $label [expr {$first + $count}]
      incr changed
    } elseif {$count < 0} {
      for {set index 0} {$index < -$count} {incr index} {
        remove_buffer [[net_driver [$iterm getNet]] getInst]
      }
      incr changed
    }
  }
  set arrivals {}
  dict for {key entry} $taps {
    if {[string match {u_window.g_output*_gate.u_icg} $key]} {
      set gate [$block findInst $key]
      foreach pin [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1] {
        lappend arrivals [clock_arrival $pin]
      }
    }
  }
  set mean [mean $arrivals]
  puts $report [format "slot gates changed: %d; slot registers at SS %.1f to %.1f ps, mean %.1f ps (new pads without parasitics)" \
    $changed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  flush $report
}

# SUPPLY RAIL REACH
# Cells between two SRAMs hang on the M1 and M2 rails of their row, and in a
# channel that holds one M5 strap the rail is fed from that strap alone. In
# run T23 the worst VDD drop (2.01% against 2%) was at a clock leaf buffer
# (BUFx24) 3.8 um from the one strap in the 10 um channel between halo SRAMs
# 12 and 13: 9.1 mV at the strap and 5 mV more along the rail. The drop that
# a cell adds along its rail is about its current times the rail's
# resistance over its distance from the feeds: the distance to the feed
# where the rail ends past the cell, and d1 d2 / (d1 + d2) between two feeds.
# A clock cell whose estimate is above ECO_RAIL_DROP_MV (mV, 1.5) is moved
# onto its nearest feed and legalized there with the round's new cells; the
# nets of a moved cell are routed again, since its place is part of their
# terms (net_terms). A cell that legalization puts back where it was, for
# want of room at the feed, stays and is listed in the report. The
# power is this corner's (SS) with the flow's activities, which give a gated
# clock no toggles, so only the ungated trees' cells move; in T23 those held
# the four worst points. Tried on T23's routed ECO (5_4_eco_route.odb with
# its check's extraction): 16 cells above 1.5 mV, 13 moved by 0.9 to 5.2 um
# onto their feeds, 3 left where they were (clkbuf_leaf_39_top_clk_core_regs
# at 2.6 mV, clkbuf_0_top_clk_core at 2.5 mV, clkbuf_1_1_0_top_clk_core at
# 1.7 mV by this estimate). The rails' resistance is ECO_RAIL_OHMS (ohm per um,
# 27.9): the platform's layer RC for an 18 nm wire, 70.4 ohm per um on M1 and
# 46.2 ohm per um on M2, in parallel.
set rail_drop_limit [env_or ECO_RAIL_DROP_MV 1.5]
set rail_ohms [env_or ECO_RAIL_OHMS 27.9]
set supply_volts 0.7

# Feeds (x of each M2 to M3 via) and rail pieces (x ranges of the M2 rails)
# of each supply net, by the rail's centre line (dbu).
proc rail_grid {block} {
  set ::rail_feeds [dict create]
  set ::rail_pieces [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend ::rail_feeds [list $name $y] [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDY] < [$box getDX]} {
          dict lappend ::rail_pieces [list $name $y] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

# Distance (um) over which a cell at x draws on the rail {net y}: see above.
proc rail_reach {key x} {
  if {![dict exists $::rail_pieces $key]} {
    return 0.0
  }
  set feeds {}
  foreach piece [dict get $::rail_pieces $key] {
    lassign $piece low high
    if {$x >= $low && $x <= $high && [dict exists $::rail_feeds $key]} {
      set feeds [lsort -integer [lmap feed [dict get $::rail_feeds $key] {
        expr {$feed >= $low && $feed <= $high ? $feed : [continue]}
      }]]
      break
    }
  }
  if {![llength $feeds]} {
    return 1e3
  }
  set left ""
  set right ""
  foreach feed $feeds {
    if {$feed <= $x} {
      set left $feed
    } elseif {$right eq ""} {
      set right $feed
    }
  }
  if {$left eq ""} {
    set reach [expr {$right - $x}]
  } elseif {$right eq ""} {
    set reach [expr {$x - $left}]
  } else {
    set reach [expr {double($x - $left) * ($right - $x) / ($right - $left)}]
  }
  expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Worst reach over a cell's supply pins' rails (its bottom and top edges)
# and the nearest feed on that rail.
proc cell_reach {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst 0.0
  set feed $x
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach y [list [$box yMin] [$box yMax]] {
      set key [list [$net getName] $y]
      set reach [rail_reach $key $x]
      if {$reach > $worst && $reach < 1e3} {
        set worst $reach
        set best ""
        foreach candidate [dict get $::rail_feeds $key] {
          if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
            set best $candidate
          }
        }
        set feed $best
      }
    }
  }
  list $worst $feed
}

proc rail_drop {inst reach} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL"} {
    error "rail_drop: no timing instance [$inst getName]"
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  expr {$power / $::supply_volts * $::rail_ohms * $reach * 1e3}
}

proc move_to_feeds {block report limit} {
  upvar #0 cells cells
  rail_grid $block
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      continue
    }
    lassign [cell_reach $inst] reach feed
    set drop [rail_drop $inst $reach]
    if {$drop <= $limit} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] x y
    lappend moved [list $inst $reach $drop $x]
    $inst setLocation [expr {$feed - $width / 2}] $y
    dict unset cells [$inst getName]
  }
  puts $report "clock cells above $limit mV of rail drop: [llength $moved], moved onto their feeds"
  flush $report
  return $moved
}

proc report_moves {report moved limit} {
  set left 0
  foreach entry $moved {
    lassign $entry inst reach drop x
    lassign [cell_reach $inst] after
    set drop_after [rail_drop $inst $after]
    if {$drop_after > $limit} {
      incr left
    }
    puts $report [format "%s (%s): reach %.2f to %.2f um, rail drop %.2f to %.2f mV, moved %.2f um" \
      [$inst getName] [[$inst getMaster] getName] $reach $after $drop $drop_after \
      [ord::dbu_to_microns [expr {abs([lindex [$inst getLocation] 0] - $x)}]]]
  }
  puts $report "moved clock cells still above $limit mV: $left"
  flush $report
}

# SLEW AT SS OF THE NETS THAT THE FF SESSION CHANGES
# No session judges at SS what the FF session's hold repair changes. In run
# T24 a hold buffer added as a second load of an AO32x1 with a 90 um wire
# (_26220_, 25.3 fF) took the net to 336 to 375 ps at SS against the cells'
# 320 ps. A changed net (its terms differ from those of the clock route)
# whose worst pin slew at FF is above ECO_MEND_FAST_SLEW ps (180; the cells'
# slews at SS are about 1.5 to 1.7 times those at FF for a gate's own
# slew, nearer 1 for a long wire's) has its driver take the next drive of
# its family until it is within that aim. A net that the largest drive
# cannot bring within the aim is listed. Tried on T24's mended top at FF
# against the nets of its round: 3 nets above 180 ps; _26220_ went from
# 229.2 to 182.4 ps with an AO32x2 (375.3 ps at SS before), and a BUFx24
# already at its largest drive kept 268.1 ps on a long wire that passes at
# SS.
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}

proc size_changed_drivers {block before report aim} {
  set sized 0
  set left 0
  foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set name [$db_net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terms $db_net]} {
      continue
    }
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      puts $report "$name: not in the timing network"
      incr left
      continue
    }
    set slew [net_worst_slew $net]
    if {$slew <= $aim} {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts $report [format "%s: %.1f ps, no single driver" $name $slew]
      incr left
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^HB[0-9]xp67(_ASAP7_75t_\w+)$} $master -> flavor]} {
      set family BUFx
      set size 0
    } elseif {![regexp {^(\w+?x)([0-9]+)(f?_ASAP7_75t_\w+)$} $master -> family size flavor]} {
      puts $report [format "%s: %.1f ps, driver %s (%s) not sized" $name $slew $inst $master]
      incr left
      continue
    }
    foreach larger [dict get [drive_sizes] $family$flavor] {
      if {$larger <= $size || [net_worst_slew $net] <= $aim} {
        continue
      }
      replace_cell $inst $family$larger$flavor
    }
    set after [net_worst_slew $net]
    if {$after > $aim} {
      incr left
    }
    if {[get_property $cell ref_name] ne $master} {
      incr sized
    }
    puts $report [format "%s: %s %s to %s, worst slew %.1f to %.1f ps" $name $inst $master \
      [get_property $cell ref_name] $slew $after]
  }
  puts $report "changed nets above $aim ps at FF: $sized sized, $left still above"
  flush $report
}

if {$corner eq "slow"} {
  # The routed database's nets, before this round changes any.
  set before [block_terms $block]

  size_clock_drivers $report $clock_slew
  report_slack $report "clock drivers sized"
  set moved [move_to_feeds $block $report $rail_drop_limit]
  legalize $block $cells
  report_moves $report $moved $rail_drop_limit
  report_slack $report "clock cells moved (old wires)"

  # The clock changes are routed and the top extracted again; the repairs
  # that follow, in this session and at FF, work on that extraction.
  route_changed $block $before $report
  write_db $clock_db
  set ::env(ECO_MEND_EXTRACT) [list $clock_db $clock_spef]
  set status [catch {exec $::env(OPENROAD_EXE) -exit -no_splash $mend_script \
    >@ stdout 2>@ stderr} message]
  unset ::env(ECO_MEND_EXTRACT)
  if {$status || ![file exists $clock_spef]} {
    error "extraction of the clock route failed: $message"
  }
  read_spef $clock_spef
  report_slack $report "clock route extracted"

  # The nets after the clock route: the FF session routes again only those
  # that change from here on.
  set file [open $mend_terms w]
  dict for {name terms} [block_terms $block] {
    puts $file [list $name $terms]
  }
  close $file
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }

  balance_port_gates $block $taps $report $port_skew_band $::env(REPORTS_DIR)/eco_taps_check_slow.txt \
    $::env(REPORTS_DIR)/eco_taps_check_fast.txt
  report_slack $report "slot gates balanced"

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_slack $report "slew and capacitance repaired"
  size_slew_drivers $report $::env(ECO_SLEW_MARGIN)
  report_slack $report "slew drivers sized"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  report_slack $report "setup repaired"
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 5 -verbose
  report_slack $report "hold repaired"
  legalize $block $cells
  report_slack $report "legalized"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco_mend_slow.odb
  exit
}

read_spef $clock_spef
report_slack $report "clock route extracted"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
report_slack $report "slew and capacitance repaired"
size_slew_drivers $report $::env(ECO_SLEW_MARGIN)
report_slack $report "slew drivers sized"
# The endpoints that miss hold here have lost it in the ECO's route, and in
# T23 the same family lost 20 ps more in this round's route. They, and the
# SRAM inputs below the round's hold margin, are repaired each to
# ECO_MEND_HOLD_MARGIN; every other endpoint to ECO_MEND_FAST_HOLD_MARGIN.
# (A margin of 25 ps everywhere stopped at the buffer limit, RSZ-0060, after
# 4,285 buffers: on this top 2,246 endpoints lie below 15 ps at FF.)
set fragile [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[get_property $path slack] < 0 || [string match fakeram* [$master getName]]} {
    dict set fragile [get_full_name $pin] [get_property $path slack]
  }
}
puts $report "endpoints for the round's hold margin: [dict size $fragile]"
if {[catch {repair_timing -hold -hold_margin $fast_hold_margin -setup_margin $mend_guard \
              -max_buffer_percent 5 -verbose} message]} {
  puts $report "hold repair stopped: $message"
}
report_slack $report "hold repaired"
set units [sta::time_ui_sta 1.0]
dict for {name start} $fragile {
  set pin [get_pins $name]
  if {[catch {rsz::repair_hold_pin $pin [expr {$mend_guard * $units}] [expr {$hold_margin * $units}] \
                0 5 10} message]} {
    puts $report "$name: $message"
  }
  set paths [find_timing_paths -path_delay min -to $pin]
  puts $report [format "%s: hold %.1f ps to %.1f ps" $name $start \
    [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]]
}
report_slack $report "round's endpoints repaired"

set before [dict create]
set file [open $mend_terms]
while {[gets $file line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $file
size_changed_drivers $block $before $report $fast_slew_aim
report_slack $report "changed nets' drivers sized"
# A larger driver speeds its paths, so hold is repaired once more.
if {[catch {repair_timing -hold -hold_margin $fast_hold_margin -setup_margin $mend_guard \
              -max_buffer_percent 5 -verbose} message]} {
  puts $report "hold repair stopped: $message"
}
report_slack $report "hold repaired again"
legalize $block $cells
report_slack $report "legalized"
route_changed $block $before $report
write_db $::env(RESULTS_DIR)/5_4_eco_mend.odb
close $report
exit
