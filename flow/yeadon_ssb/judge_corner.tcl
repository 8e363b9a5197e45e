# GLOBAL-ROUTE JUDGE, ONE CORNER A SESSION
# Run through ORFS's 'make run' once for CORNERS=slow and once for
# CORNERS=fast, on the balanced global route (5_1_grt.odb). With both corners
# loaded, the timer gives clk_mem and clk_ckpt a latency that mixes the
# corners up to their gates (in run T18 the lanes' clk_mem pins read 288.6 ps
# at both corners, against 345.7 ps at SS and 223.2 ps at FF each alone), so
# the flow's own slack figures at this step are false on every divided-clock
# path. Sign-off times one corner a session, and so does this judge.
# The database keeps no global route, and neither the guides (read_guides)
# nor a SPEF written by estimate_parasitics carry the clock nets' wires (all
# read 0 fF in a trial on T18), so the session routes the unchanged database
# again with the step's own commands. Writes 5_1_grt_CORNER.json (slack) and
# 5_1_grt_CORNER.rpt (worst paths and the clock arrivals per domain, the top's
# registers against the lanes').
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 3_place.sdc
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 980 "the judge times one corner a session, not '$corner'"
}
source [file join [file dirname [info script]] clock_procs.tcl]
set library [expr {$corner eq "slow" ? $::env(LANE_LIB_SLOW) : $::env(LANE_LIB_FAST)}]

set setup_ws [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_ws [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set metrics [open $::env(LOG_DIR)/5_1_grt_$corner.json w]
puts $metrics [format {{"corner": "%s", "setup_ws": %.2f, "setup_tns": %.2f, "hold_ws": %.2f, "hold_tns": %.2f}} \
  $corner $setup_ws $setup_tns $hold_ws $hold_tns]
close $metrics

# CLOCK ARRIVALS PER DOMAIN
# The midpoint of early and late arrival, as the port budgets count it: the
# top's own registers (the budgets' reference) against the lanes' registers,
# each a lane's clock pin plus the lane's own insertion at this corner.
set report $::env(REPORTS_DIR)/5_1_grt_$corner.rpt
set file [open $report w]
puts $file [format "corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $corner $setup_ws $setup_tns $hold_ws $hold_tns]
puts $file ""
puts $file [format "%-10s %10s %8s %10s %10s %10s" clock "top regs" count "lane regs" "min lane" "max lane"]
foreach clock {clk_core clk_mem clk_ckpt} {
  lassign [::clock_arrival::measure $clock] name pins means
  set top [expr {[dict exists $means $corner] ? [dict get $means $corner] * 1e12 : "nan"}]
  set lanes {}
  if {$clock ne "clk_ckpt"} {
    set insertion [lane_latency $library $clock]
    foreach pin [get_pins -quiet u_lane_*/$clock] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times $clock $corner]} {
        lappend lanes [expr {[dict get $times $clock $corner] * 1e12 + $insertion}]
      }
    }
  }
  if {[llength $lanes]} {
    puts $file [format "%-10s %10.1f %8d %10.1f %10.1f %10.1f" $clock $top [dict size $pins] [mean $lanes] \
      [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes]]
  } else {
    puts $file [format "%-10s %10.1f %8d %10s %10s %10s" $clock $top [dict size $pins] - - -]
  }
}
close $file
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay min -group_path_count 30 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
utl::info FLW 979 [format "global route at %s alone: setup WNS %.1f ps (TNS %.1f ps), hold WNS %.1f ps (TNS %.1f ps)" \
  $corner $setup_ws $setup_tns $hold_ws $hold_tns]
