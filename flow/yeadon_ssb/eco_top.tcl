# ECO ON THE ROUTED TOP
# Each session loads one corner (CORNERS) and runs one step (ECO_STEP), in
# the order that top.mk gives. The clock taps are measured on the routed and
# extracted top at both corners and balanced, then slew, setup and hold are
# repaired one corner a session, and the nets that changed are routed again
# while every other net keeps its wires. The routed result is judged, mended
# once more by the same means (eco_mend.tcl) and judged again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set step $::env(ECO_STEP)
set corner [lindex $::env(CORNERS) 0]
set terms_file $::env(RESULTS_DIR)/5_4_eco_nets.txt
set routed_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# EXTRACTION OF THE ROUTED TOP
# A session of its own, because extract_parasitics drops the router's
# patches from the database that it reads. One set of rules serves both
# corners.
if {$step eq "extract"} {
  read_db $::env(ECO_SOURCE)
  remove_fillers
  set file [open $terms_file w]
  dict for {name terms} [block_terms [ord::get_db_block]] {
    puts $file [list $name $terms]
  }
  close $file
  extract $routed_spef
  exit
}

# The mending round (eco_mend.tcl) starts from the routed ECO at SS and
# goes on from that session's result at FF.
set mend_source [dict get [list slow $::env(RESULTS_DIR)/5_4_eco_route.odb \
  fast $::env(RESULTS_DIR)/5_4_eco_mend_slow.odb] $corner]
set source_db [dict get [list measure $::env(ECO_SOURCE) clock $::env(ECO_SOURCE) \
  repair $::env(RESULTS_DIR)/5_4_eco_slow.odb check $::env(RESULTS_DIR)/5_4_eco_route.odb \
  mend $mend_source final $::env(RESULTS_DIR)/5_4_eco_mend.odb \
  fill $::env(RESULTS_DIR)/5_4_eco_mend.odb] $step]
read_db $source_db
if {$step in {measure clock}} {
  remove_fillers
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# The steps check and final extract their database in the SS session, and
# the FF session reads that. The mending round works on the check's
# extraction.
if {$step in {check final}} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$step.spef
  if {$corner eq "slow"} {
    extract $spef
  }
} elseif {$step eq "mend"} {
  set spef $::env(RESULTS_DIR)/5_4_eco_check.spef
} else {
  set spef $routed_spef
}
read_spef $spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_${step}_$corner.rpt w]
report_slack $report "start"

# CLOCK TAPS
# Each tap's registers, measured at this corner. A delay pad's own delay is
# the mean over the pads already in the tree.
set library [dict get [list slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)] $corner]
set ::lane_insertion [lane_latency $library clk_core]
set ::pad_numbers [pad_numbers $block]
set taps [clock_taps $block]

# Mean delay of the pads of each master ({master ps ...}); the top's clk_mem
# gate has pads of its own master (clock_procs.tcl).
proc pad_delay {block} {
  set delays [dict create]
  foreach inst [$block getInsts] {
    if {[string match *_pad_*_buffer [$inst getName]]} {
      dict lappend delays [[$inst getMaster] getName] \
        [expr {[clock_arrival [$inst getName]/Y] - [clock_arrival [$inst getName]/A]}]
    }
  }
  dict map {master values} $delays {mean $values}
}

proc label_delay {delays label} {
  set master [pad_master $label]
  if {![dict exists $delays $master]} {
    set master $::pad_cell
  }
  dict get $delays $master
}

proc write_taps {file_name taps pad_delay} {
  set file [open $file_name w]
  puts $file [list pad_delay {*}$pad_delay]
  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    set reference [expr {$kind eq "sram" ? [register_mean $data] : 0.0}]
    puts $file [list $key $kind [tap_arrival $key $entry] [chain_pads $iterm $label] $reference]
  }
  close $file
}

proc read_taps {file_name} {
  set values [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set values [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $values
}

# ROUTING OF THE CHANGED NETS
# Unlike route_again, every unchanged net keeps its wires as well as its
# guides, so the router has only the changed nets and the violations around
# them to route. A whole route of the top takes hours. On a copy of run L11's
# routed lane with the wires kept, the route after a hold repair at FF (1,343
# changed nets) ended with no violation in 517 s on three threads, where the
# lane's whole route takes 339 s on twelve. The databases of this script keep
# the router's patches, because extraction runs in a session of its own.
proc route_changed {block before report} {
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
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $report "nets routed again: $changed, kept with their wires: [dict size $kept]"
  flush $report

  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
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

if {$step in {measure check final}} {
  write_taps $::env(REPORTS_DIR)/eco_taps_${step}_$corner.txt $taps [pad_delay $block]
}
if {$step eq "measure"} {
  close $report
  exit
}

# Only cells that are new or resized move in legalization.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

if {$step eq "mend"} {
  source [file join [file dirname [info script]] eco_mend.tcl]
}

if {$step eq "clock"} {
  # PORT NET RULE
  # A net that reaches a port keeps the default rule: run T13's wide port
  # net left three RECTONLY violations at the clk_core pin.
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts $report "[$net getName]: default rule at its port"
    }
  }

  # GATED TREE ROOTS
  # A gate whose output slew is above ECO_GATE_SLEW ps gets the next stronger
  # drive until it is below. In run T13 the checkpoint write gate's tree took
  # 152 ps at SS from the gate's clock pin to its registers.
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

  # BALANCE AT BOTH CORNERS
  # A pad's delay falls by about 40% from SS to FF and a routed wire's by
  # about 25% (run T13), so a count that levels a tap at SS can leave it 50
  # ps off at FF. Each tap takes the count that keeps its worse corner
  # closest to that corner's target. The target at each corner is the latest
  # tap once its own chain is out, and SRAMs keep their lead on their
  # launching registers, scaled by the corner's pad delay.
  set slow_delays [pad_delay $block]
  set fast [read_taps $::env(REPORTS_DIR)/eco_taps_measure_fast.txt]
  set fast_delays [dict get $fast pad_delay]
  set slow_delay [dict get $slow_delays $::pad_cell]
  set fast_delay [dict get $fast_delays $::pad_cell]
  set lead $::env(SRAM_CLOCK_LEAD_PS)
  set slow_target 0.0
  set fast_target 0.0
  set arrivals [dict create]
  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    set pads [chain_pads $iterm $label]
    set slow_arrival [tap_arrival $key $entry]
    set fast_arrival [lindex [dict get $fast $key] 1]
    dict set arrivals $key [list $slow_arrival $fast_arrival $pads]
    if {$kind ni {sram divided}} {
      set slow_target [expr {max($slow_target, $slow_arrival - $pads * $slow_delay)}]
      set fast_target [expr {max($fast_target, $fast_arrival - $pads * $fast_delay)}]
    }
  }
  puts $report [format "pad delay %.1f ps at SS, %.1f ps at FF; targets %.1f ps and %.1f ps" \
    $slow_delay $fast_delay $slow_target $fast_target]

  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    lassign [dict get $arrivals $key] slow_arrival fast_arrival pads
    if {$kind eq "sram"} {
      set slow_aim [expr {[register_mean $data] - $lead}]
      set fast_aim [expr {[lindex [dict get $fast $key] 3] - $lead * $fast_delay / $slow_delay}]
    } else {
      set slow_aim $slow_target
      set fast_aim $fast_target
    }
    set tap_slow [label_delay $slow_delays $label]
    set tap_fast [label_delay $fast_delays $label]
    set best 0
    set best_miss 1e9
    for {set count [expr {-$pads}]} {$count <= 30} {incr count} {
      set miss [expr {max(abs($slow_arrival + $count * $tap_slow - $slow_aim), \
                          abs($fast_arrival + $count * $tap_fast - $fast_aim))}]
      if {$miss < $best_miss - 0.5} {
        set best $count
        set best_miss $miss
      }
    }
    if {$best > 0} {
      set first [expr {[dict exists $::pad_numbers $label] ? [dict get $::pad_numbers $label] : 0}]
      add_pads $iterm $first $best $label
      dict set ::pad_numbers $label [expr {$first + $best}]
    } else {
      for {set index 0} {$index < -$best} {incr index} {
        if {[$iterm isOutputSignal]} {
          remove_buffer [pad_load [$iterm getNet] $label]
        } else {
          remove_buffer [[net_driver [$iterm getNet]] getInst]
        }
      }
    }
    puts $report [format "%-48s %-7s SS %6.1f FF %6.1f pads %2d %+3d, off by %5.1f ps" \
      $key $kind $slow_arrival $fast_arrival $pads $best $best_miss]
  }
  legalize $block $cells
  report_slack $report "clock taps balanced"

  # REPAIR AT SS
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  report_slack $report "slew and capacitance repaired"
  size_slew_drivers $report $::env(ECO_SLEW_MARGIN)
  report_slack $report "slew drivers sized"

  # Without buffer removal, whose slew estimate crashed the lane's ECO in a
  # session like this one (signal 11 in GlobalRouter::getPinGridPositions).
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  report_slack $report "setup repaired"

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
  report_slack $report "hold repaired"

  legalize $block $cells
  report_slack $report "legalized"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
  exit
}

if {$step eq "repair"} {
  # REPAIR AT FF
  # This session sees only the fast corner's setup slack, which lies a few
  # hundred ps above the slow corner's on a long path (T21 at global route:
  # the output slots' head_q +171.6 ps at FF, -81.8 ps at SS). With the flow's
  # setup margin, hold delay went onto the stems of setup-critical paths
  # (sten_ready and u_ckpt_stage.write_row_q). A hold buffer may go only
  # where the fast corner's setup slack stays above ECO_FAST_SETUP_GUARD ps:
  # a path of D ps at SS is about 0.375 D faster at FF, and a delay cell
  # about 1.9 times slower at SS, so 400 ps keeps a 1,000 ps path whole.
  set guard [expr {[info exists ::env(ECO_FAST_SETUP_GUARD)] ? $::env(ECO_FAST_SETUP_GUARD) : 400}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $guard -max_buffer_percent 5 -verbose
  report_slack $report "hold repaired"
  legalize $block $cells

  set before [dict create]
  set file [open $terms_file]
  while {[gets $file line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $file
  route_changed $block $before $report
  write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
  close $report
  exit
}

# CHECK AFTER ROUTING
# The routed top is extracted (at SS, for both sessions) and judged at each
# corner: after the ECO's route (step check), whose misses the mending round
# takes, and after the mending round's route (step final), whose misses are
# reported, not mended.
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set worst_clock_slew 0.0
set clock_pin ""
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] > $worst_clock_slew} {
    set worst_clock_slew [pin_slew $pin]
    set clock_pin [get_full_name $pin]
  }
}
puts $report [format "worst register clock pin slew %.1f ps at %s" $worst_clock_slew $clock_pin]

# STENCIL PORT REGISTERS
# The output slots' registers launch the stencil port, the most of the top's
# clk_core registers on port paths (T24's signoff: 4,128, with a port skew of
# 56.6 ps against 5% of the period, u_window.g_output[7].slot0_q[102] at 451
# ps against a mean of 507.6 ps). Their clock arrivals, for the record; the
# flow does not act on them.
set slot_arrivals {}
dict for {key entry} $taps {
  if {[string match {u_window.g_output*_gate.u_icg} $key]} {
    set gate [$block findInst $key]
    foreach pin [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1] {
      lappend slot_arrivals [list [clock_arrival $pin] $pin]
    }
  }
}
if {[llength $slot_arrivals]} {
  set slot_arrivals [lsort -real -index 0 $slot_arrivals]
  set slot_mean [mean [lmap entry $slot_arrivals {lindex $entry 0}]]
  set band [expr {0.05 * 941.0}]
  set outside [llength [lmap entry $slot_arrivals {
    expr {abs([lindex $entry 0] - $slot_mean) > $band ? 1 : [continue]}
  }]]
  puts $report [format "output slot registers: %d, clock arrival %.1f (%s) to %.1f (%s) ps, mean %.1f ps, %d beyond %.2f ps of the mean" \
    [llength $slot_arrivals] {*}[lindex $slot_arrivals 0] {*}[lindex $slot_arrivals end] $slot_mean $outside $band]
} else {
  puts $report "output slot registers: none found"
}
close $report
set paths $::env(REPORTS_DIR)/eco_${step}_paths_$corner.rpt
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $paths
report_check_types -max_slew -max_capacitance -violators >> $paths
