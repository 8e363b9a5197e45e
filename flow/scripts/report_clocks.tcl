# CLOCK TREE REPORT
# Run through ORFS's 'make run' with one corner loaded (CORNERS=slow or fast),
# because a session with several corners reports the worst of them.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_latency.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
set report [open $::env(REPORTS_DIR)/clock_tree_${stage}_$corner.rpt w]
puts $report "clock tree of $stage at the $corner corner, late rising arrival at register clock pins (ps)"

# INSERTION AND SKEW
puts $report ""
puts $report [format "%-9s %9s %7s %7s %7s %7s" clock registers min mean max skew]
set clocks [split $::env(BALANCED_CLOCKS)]
foreach clock $clocks {
  set latencies [lmap pin [register_clock_pins $clock] {pin_latency $pin}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean($clock) [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "%-9s %9d %7.1f %7.1f %7.1f %7.1f" $clock [llength $latencies] $low $mean($clock) $high [expr {$high - $low}]]
}
puts $report [format "mean latency gap %.1f" [expr {abs($mean([lindex $clocks 0]) - $mean([lindex $clocks 1]))}]]

# MACRO CLOCK LEAD
puts $report ""
puts $report [format "%-32s %-9s %8s %10s %6s" "macro clock pin" clock arrival launching lead]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set data_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    set launch [launching_clock_pins $clock $data_pins]
    set arrival [pin_latency $pin]
    set launch_mean [mean_latency $launch]
    puts $report [format "%-32s %-9s %8.1f %10.1f %6.1f" [get_full_name $pin] $clock $arrival $launch_mean [expr {$launch_mean - $arrival}]]
  }
}

# CROSSING OFFSET
# Capture latency less launch latency for every register pair on a path
# between the two clocks. Pairs with a macro or a clock gate are listed
# apart, since those are clocked early on purpose. The pairs are collected
# before any latency is read, because reading one ends the path search.
puts $report ""
puts $report [format "%-19s %-12s %6s %8s %8s  %s" crossing kind pairs worst mean "worst pair"]
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach {from to} [list {*}$clocks [lindex $clocks 1] [lindex $clocks 0]] {
  set pairs [dict create flops {} "gate, macro" {}]
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    set cells [list [get_cells -of_objects $start] [get_cells -of_objects $end]]
    set pair [lmap cell $cells {get_full_name $cell}]
    set kind flops
    foreach cell $cells {
      set master [get_property $cell ref_name]
      if {$master in $macro_masters || [string match ICG* $master]} {
        set kind "gate, macro"
      }
    }
    dict set pairs $kind $pair 1
  }

  dict for {kind kind_pairs} $pairs {
    set offsets {}
    set worst 0.0
    set worst_pair ""
    foreach pair [dict keys $kind_pairs] {
      lassign $pair launch_name capture_name
      set launch_pin [lindex [get_pins -of_objects [get_cells $launch_name] -filter "is_clock"] 0]
      set capture_pin ""
      foreach pin [get_pins -of_objects [get_cells $capture_name] -filter "is_clock"] {
        if {[get_property [lindex [get_property $pin clocks] 0] name] eq $to} {
          set capture_pin $pin
        }
      }
      if {$launch_pin eq "" || $capture_pin eq ""} {
        continue
      }
      set offset [expr {[pin_latency $capture_pin] - [pin_latency $launch_pin]}]
      lappend offsets $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pair $pair
      }
    }
    set average [expr {[llength $offsets] ? [tcl::mathop::+ 0.0 {*}$offsets] / [llength $offsets] : 0.0}]
    puts $report [format "%-19s %-12s %6d %8.1f %8.1f  %s" "$from -> $to" $kind [llength $offsets] $worst $average $worst_pair]
  }
}

# FORWARDED CLOCK
# Where the fab_clk gate sits and when clk_mem reaches it, against the
# ungated clk_mem registers of the fabric port
set forward_port [$block findBTerm fab_clk]
if {$forward_port ne "NULL"} {
  set forward_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_fab_clock_gate*]
  set gate_name [get_full_name $forward_gate]
  lassign [[sta::sta_to_db_inst $forward_gate] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set port_registers [fabric_port_registers $block]
  set latencies [lmap pin $port_registers {pin_latency $pin}]
  set register_mean [mean_latency $port_registers]
  set gate_arrival [pin_latency [get_pins $gate_name/CLK]]
  puts $report ""
  puts $report [format "forward gate %s (%s) at %.2f %.2f um on %s" $gate_name [get_property $forward_gate ref_name] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[[sta::sta_to_db_pin [get_pins $gate_name/CLK]] getNet] getName]]
  puts $report [format "%-36s %8s" point arrival]
  puts $report [format "%-36s %8.1f" "gate CLK" $gate_arrival]
  puts $report [format "%-36s %8.1f" "gate GCLK" [pin_latency [get_pins $gate_name/GCLK]]]
  foreach iterm [[$forward_port getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      puts $report [format "%-36s %8.1f" "fab_clk port driver [get_full_name $driver]" [pin_latency $driver]]
    }
  }
  puts $report [format "%-36s %8.1f %8.1f %8.1f  (%d registers)" "fabric port registers min mean max" \
    [tcl::mathfunc::min {*}$latencies] $register_mean [tcl::mathfunc::max {*}$latencies] [llength $port_registers]]
  puts $report [format "%-36s %8.1f" "gate CLK less register mean" [expr {$gate_arrival - $register_mean}]]
}

# TOOL SKEW REPORT
puts $report ""
sta::with_output_to_variable text { report_clock_skew -setup -digits 1 }
puts $report $text
close $report
utl::info FLW 971 "clock tree report in $::env(REPORTS_DIR)/clock_tree_${stage}_$corner.rpt"
