source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

# CLOCK BALANCE ON THE GLOBAL ROUTE
# The tree step balances every tap on placement wires. At global route in run
# T9 the lanes' registers came about 85 ps before the top's, and the gates of
# the east half 50 to 80 ps after those of the west half, so the taps are
# measured again on the routed wires here. A tap whose registers are early
# gets delay buffers, one that is late loses buffers of its own chain, and
# the changed nets are routed again before detailed routing.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# SLEW ON THE GLOBAL ROUTE
# Between the tree and the routed ECO nothing else repairs slew, and a long
# net that the placement estimate took for short keeps it (run T16: 536 pins
# over the limit, the core reset into lane 7 at 795 ps). Slew needs no corner
# of its own, and here repair_design sees the global route's wires. It runs
# in the order of the flow's own step; after the clock balance below it
# stopped on EST-0104 (run T17).
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set ::lane_insertion [lane_latency $::env(LANE_LIB_SLOW) clk_core]
set lead $::env(SRAM_CLOCK_LEAD_PS)

set ::pad_numbers [pad_numbers $block]

# CORE GATE CHAIN
# The tree step pads the core gate when its estimate has the lanes later than
# every tap below the gate. At global route the lanes came 85 ps earlier than
# estimated (run T9), so that chain only delays every top register. It comes
# out here, and the taps below the gate are balanced one by one.
set core_gate u_clock_unit.u_top_core_gate.u_icg
set core_input [[$block findInst $core_gate] findITerm CLK]
set core_pads [chain_pads $core_input [legal_name $core_gate]]
if {$core_pads} {
  global_route -start_incremental
  for {set index 0} {$index < $core_pads} {incr index} {
    remove_buffer [[net_driver [$core_input getNet]] getInst]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
utl::info FLW 994 "$core_pads buffers taken off the core gate's chain"

# TAPS
set taps [clock_taps $block]

# TARGET
# The latest tap once its own chain is taken out, so that every other tap
# can reach it. SRAMs keep their lead on their launching registers.
set pad_delay 20.0
set arrivals [dict map {key entry} $taps {tap_arrival $key $entry}]
set target 0.0
dict for {key entry} $taps {
  if {[lindex $entry 2] in {sram divided}} {
    continue
  }
  set pads [chain_pads [lindex $entry 0] [lindex $entry 1]]
  set target [expr {max($target, [dict get $arrivals $key] - $pads * $pad_delay)}]
}
utl::info FLW 992 [format "clock taps on the global route: %d taps, %.1f to %.1f ps, target %.1f ps" \
  [dict size $taps] [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]] $target]

# ROUNDS
# The incremental routes allow congestion. In trial T12t the fourth round's
# route ended with one track of overflow in a few gcells (GRT-0116), which
# stopped the step before it wrote its database.
for {set round 1} {$round <= 4} {incr round} {
  set changes {}
  global_route -start_incremental
  dict for {key entry} $taps {
    lassign $entry iterm label kind data
    set aim [expr {$kind eq "sram" ? [register_mean $data] - $lead : $target}]
    set gap [expr {$aim - [dict get $arrivals $key]}]
    if {$gap > 0.5 * $pad_delay} {
      set extra [expr {max(1, int(0.67 * $gap / $pad_delay))}]
      set first [expr {[dict exists $::pad_numbers $label] ? [dict get $::pad_numbers $label] : 0}]
      add_pads $iterm $first $extra $label
      dict set ::pad_numbers $label [expr {$first + $extra}]
      lappend changes [format "%s +%d" $key $extra]
    } elseif {$gap < -0.5 * $pad_delay} {
      set fewer [expr {min([chain_pads $iterm $label], max(1, int(0.67 * -$gap / $pad_delay)))}]
      for {set index 0} {$index < $fewer} {incr index} {
        if {[$iterm isOutputSignal]} {
          remove_buffer [pad_load [$iterm getNet] $label]
        } else {
          remove_buffer [[net_driver [$iterm getNet]] getInst]
        }
      }
      if {$fewer} {
        lappend changes [format "%s -%d" $key $fewer]
      }
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  utl::info FLW 993 [format "clock taps round %d on the global route: %d changed (%s)" \
    $round [llength $changes] [join $changes {, }]]
  if {![llength $changes]} {
    break
  }
  set arrivals [dict map {key entry} $taps {tap_arrival $key $entry}]
}

set report [open $::env(REPORTS_DIR)/clock_arrivals_grt.rpt w]
puts $report [format "target %.1f ps on the global route" $target]
dict for {key entry} $taps {
  lassign $entry iterm label kind data
  set pads [chain_pads $iterm $label]
  puts $report [format "%-48s %-7s %9.1f %5d" $key $kind [tap_arrival $key $entry] $pads]
}
close $report
write_guides $::env(RESULTS_DIR)/route.guide

# SLACK WITH BOTH CORNERS LOADED
# The flow takes this step's metrics before its post-route hook, so they miss
# the clock changes above. These figures mix the corners on the divided
# clocks' paths; the judge reads its own sessions of one corner each
# (judge_corner.tcl) and prints these beside them.
set metrics [open $::env(LOG_DIR)/5_1_grt_balanced.json w]
puts $metrics [format {{"globalroute__timing__setup__ws": %.2f, "globalroute__timing__setup__tns": %.2f, "globalroute__timing__hold__ws": %.2f}} \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $metrics
