# MENDING ROUND ON THE ROUTED ECO
# Sourced by eco_top.tcl for the step 'mend', once the ECO's routed result
# has been extracted and judged (step 'check'). It works on that extraction
# (5_4_eco_check.spef), one corner a session, in the order of the ECO
# itself:
#   mend:slow  slew and capacitance, setup and hold at SS;
#   mend:fast  the SS session's changed nets on their placement estimate
#              (estimate_changed), slew and capacitance at FF, then hold at FF, each hold buffer
#              only where the fast corner's setup slack stays above
#              ECO_MEND_SETUP_GUARD ps; the drivers of changed nets above
#              ECO_MEND_FAST_SLEW ps at FF are sized up and hold is repaired
#              once more; then the nets that changed in either session are
#              routed again while every other net keeps its wires.
# The round changes no clock cell. The clock cells' sizes, splits and moves
# are made in the ECO's clock step (eco_top.tcl), ahead of its repairs and
# its route, so that the check's extraction, on which this round repairs,
# holds the clock's new wires. In run T24 (release run of 0543c15) the round
# itself moved and split clock cells and then repaired on the check's
# extraction, in which those nets kept their old wires: the mended top read
# hold +10.0 ps at FF on that extraction and -34.8 ps on its own (TNS -2,813
# ps), since the trunk buffer max_length26777 and the leaf
# clkbuf_leaf_8_top_clk_core, both moved onto their feeds, drove their
# outputs 31 ps and 38 ps earlier at FF than the old wires said.
#
# Run T22 (release run of 2dd319d) left after its ECO, in the check of the
# routed database: setup -5.1 ps at SS, hold -24.4 ps at FF on 37 endpoints
# (checkpoint relay into the window's part register at SI, the checkpoint
# write data into the staging SRAMs, whose derated hold is 55 ps), 82 slew
# pins at FF, where the cells' limit is lower than at SS so that the SS
# session's repair does not see them.
#
# Settings, each with its default here, so that a change of them redoes only
# this round:
# - ECO_MEND_SETUP_GUARD (ps, 150), the fast corner's setup slack that a hold
#   buffer must leave.
# - ECO_MEND_SETUP_MARGIN (ps, 15) and ECO_MEND_HOLD_MARGIN (ps, 25), the
#   margins of this round's repairs at SS, and at FF for the endpoints that
#   miss hold at the start of the FF session and the SRAM inputs below it;
#   ECO_MEND_FAST_HOLD_MARGIN (ps, 10) for every other endpoint at FF. In
#   T23 the round's route took 5.7 ps of setup at SS (+5.2 to -0.5 ps) and
#   20.2 ps of hold at FF (+10.0 to -10.2 ps, the checkpoint relay register
#   into the window's part register at SI) with the ECO's own margins of 5
#   ps and 10 ps.
set mend_guard [env_or ECO_MEND_SETUP_GUARD 150]
set setup_margin [env_or ECO_MEND_SETUP_MARGIN 15]
set hold_margin [env_or ECO_MEND_HOLD_MARGIN 25]
set fast_hold_margin [env_or ECO_MEND_FAST_HOLD_MARGIN 10]
set fast_slew_aim [env_or ECO_MEND_FAST_SLEW 180]
set mend_terms $::env(RESULTS_DIR)/5_4_eco_mend_nets.txt

# SLEW AT SS OF THE NETS THAT THE FF SESSION CHANGES
# No session judges at SS what the FF session's hold repair changes. In run
# T24 a hold buffer added as a second load of an AO32x1 with a 90 um wire
# (_26220_, 25.3 fF) took the net to 336 to 375 ps at SS against the cells'
# 320 ps. A changed net (its terms differ from those of the check's database)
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
  # The checked database's nets, before this round changes any: the FF
  # session routes again those that change from here on.
  set file [open $mend_terms w]
  dict for {name terms} [block_terms $block] {
    puts $file [list $name $terms]
  }
  close $file
  set misses [clock_pin_misses $clock_slew]
  puts $report [format "register clock pins above %.1f ps at this corner: on %d nets (left as they are)" \
    $clock_slew [dict size $misses]]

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

# The SS session's changes are timed on their placement estimate here
# (estimate_changed, eco_top.tcl).
estimate_changed $block [read_terms $mend_terms] $::env(RESULTS_DIR)/5_4_eco_check.spef \
  $::env(RESULTS_DIR)/5_4_eco_mend_fast.spef mend $report
report_slack $report "changed nets estimated"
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
