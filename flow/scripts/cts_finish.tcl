source [file dirname [info script]]/clock_latency.tcl
source [file dirname [info script]]/scan_restitch.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE CELLS BESIDE THE MACROS
# The queue macros block M1 to M4 and M5 above them runs north and south, so
# a clock net cannot cross the macro band sideways and goes round its end,
# which the tree builder does not foresee. In run L9 the aligner's next gate
# and two of its branch buffers stood in the channel opposite their loads
# (121 um of wire for 41.6 um apart, 120 ps of slew), and its registers were
# the lane's latest at 306.6 ps. Every gate or tree buffer whose net crosses
# a macro is moved, leaves first, to its loads' centre or to an end of the
# band, whichever reaches them on shorter routes. In trial L10t clk_core's
# registers ended at 253.8 ps at global route and spread over 30.9 ps,
# against 272.2 and 64.5 ps without the moves.
set dbu [$block getDbUnitsPerMicron]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Macros wholly between two points in x and spanning both in y
proc crossed_macros {x1 y1 x2 y2} {
  set crossed {}
  foreach box $::macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin > min($x1, $x2) && $xmax < max($x1, $x2) && $ymin < min($y1, $y2) && $ymax > max($y1, $y2)} {
      lappend crossed $box
    }
  }
  return $crossed
}

# Route length round the nearer end of the crossed macros
proc route_distance {x1 y1 x2 y2} {
  set crossed [crossed_macros $x1 $y1 $x2 $y2]
  if {![llength $crossed]} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  set top [tcl::mathfunc::max {*}[lmap box $crossed {lindex $box 3}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $crossed {lindex $box 1}]]
  return [expr {abs($x1 - $x2) + min(2 * $top - $y1 - $y2, $y1 + $y2 - 2 * $bottom)}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clear_of_macros {x y margin} {
  foreach box $::macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {$x > $xmin - $margin && $x < $xmax + $margin && $y > $ymin - $margin && $y < $ymax + $margin} {
      return 0
    }
  }
  return 1
}

# Gates and tree buffers by depth below the clock ports
set levels {}
set queue {}
foreach port [split $::env(BALANCED_CLOCKS)] {
  lappend queue [list [[$block findBTerm $port] getNet] 1]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : [string match BUF* $master] ? "Y" : ""}]
    if {[$iterm getIoType] ne "INPUT" || $output eq "" || [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    set output_net [[$inst findITerm $output] getNet]
    if {$output_net ne "NULL"} {
      dict lappend levels $depth [list $inst $output_net]
      lappend queue [list $output_net [expr {$depth + 1}]]
    }
  }
}

set margin [expr {2 * $dbu}]
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  foreach cell [dict get $levels $depth] {
    lassign $cell inst net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [inst_centre [$iterm getInst]]
      }
    }
    lassign [inst_centre $inst] x y
    set crossed {}
    foreach load $loads {
      lappend crossed {*}[crossed_macros $x $y {*}$load]
    }
    if {![llength $crossed]} {
      continue
    }

    # Loads' centre and the band's two ends above and below it
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set top [expr {[tcl::mathfunc::max {*}[lmap box $crossed {lindex $box 3}]] + $margin}]
    set bottom [expr {[tcl::mathfunc::min {*}[lmap box $crossed {lindex $box 1}]] - $margin}]
    set best [list $x $y]
    set best_cost 1e12
    foreach place [list [list $x $y] [list $centre_x $centre_y] [list $centre_x $top] [list $centre_x $bottom]] {
      if {$place ne [list $x $y] && ![clear_of_macros {*}$place $margin]} {
        continue
      }
      set reaches [lmap load $loads {route_distance {*}$place {*}$load}]
      set cost [expr {[tcl::mathfunc::max {*}$reaches] + [tcl::mathop::+ {*}$reaches] / [llength $reaches]}]
      if {$cost < $best_cost} {
        set best $place
        set best_cost $cost
      }
    }
    if {$best eq [list $x $y]} {
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {[lindex $best 0] - [$box getDX] / 2}] [expr {[lindex $best 1] - [$box getDY] / 2}]
    utl::info FLW 955 [format "%s moved off a macro crossing from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex $best 0] / double($dbu)}] \
      [expr {[lindex $best 1] / double($dbu)}]]
  }
}
detailed_placement
estimate_parasitics -placement

# PORT TREE BALANCE
# The top feeds both clock pins from gates of one cell side by side, so the
# lane's two trees must reach their registers at the same mean latency.
# Buffers go between the port and the root of the earlier tree while a
# buffer's delay (25 ps until measured) would clearly narrow the gap.
set clocks [split $::env(BALANCED_CLOCKS)]
set balance_cell BUFx4_ASAP7_75t_L
set buffer_step 25.0

# PORT BUFFERS
# Each balanced port drives one buffer of the same cell beside its pin, so
# that the top's two gates see the same pin load. In run L7 the clk_mem pin
# drove its tree's root net (28.1 fF) and the clk_core pin one balance buffer
# (0.8 fF), and at the top the lane gates' clk_mem outputs came 41 ps after
# their clk_core outputs.
foreach port $clocks {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 2.0}]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12_ASAP7_75t_SL -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
estimate_parasitics -placement

set means [lmap clock $clocks {mean_latency [register_clock_pins $clock]}]
for {set step 1} {$step <= 8} {incr step} {
  utl::info FLW 961 "mean latency [join [lmap clock $clocks mean $means {format "%s %.1f ps" $clock $mean}] {, }]"
  set early [expr {[lindex $means 0] < [lindex $means 1] ? 0 : 1}]
  if {abs([lindex $means 0] - [lindex $means 1]) <= 0.6 * $buffer_step} {
    break
  }
  set port [lindex $clocks $early]
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 2.0}]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $balance_cell -location $location \
    -buffer_name ${port}_balance_$step -net_name ${port}_balance
  estimate_parasitics -placement
  set before [lindex $means $early]
  set means [lmap clock $clocks {mean_latency [register_clock_pins $clock]}]
  set buffer_step [expr {[lindex $means $early] - $before}]
}

# MACRO CLOCKS
# Each macro clock pin gets a buffer beside it, fed from the net of its clock's
# tree whose arrival puts the pin about 40 ps ahead of the registers that
# drive the macro. That lead takes most of the macro's 55 ps input hold,
# which would otherwise need about five hold buffers on every input. The tap
# is chosen on an estimate of the buffer and its wires, then chosen again
# once the first choice has been timed. A 50 ps aim gave leads up to 68 ps,
# past the 60 ps crossing offset to the clk_mem registers that also drive
# the read port.
set macro_lead 40.0
set macro_buffer_cell BUFx4_ASAP7_75t_L

set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry pin_name clock launch_names
  set macro_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set macro [$macro_pin getInst]
  set launch [lmap launch_name $launch_names {get_pins $launch_name}]
  if {![llength $launch]} {
    set launch [register_clock_pins $clock]
  }
  set target [expr {[mean_latency $launch] - $macro_lead}]

  # Buffer in the channel beside the pin
  set box [$macro getBBox]
  set pin_box [$macro_pin getBBox]
  set west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
  set x [expr {$west ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nets [tree_nets $block [get_property [get_property [get_clocks $clock] sources] name]]
  lassign [choose_tap $nets $x $y $dbu $target 20.0] tap predicted
  lappend macros [dict create pin $pin_name launch $launch target $target x $x y $y nets $nets tap $tap predicted $predicted]
}

# Timing is not queried between the netlist edits and the next estimate.
foreach macro $macros {
  set name [string map {. _ / _} [dict get $macro pin]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer_cell] ${name}_buffer]
  $buffer setLocation [dict get $macro x] [dict get $macro y]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $macro tap]
  [$buffer findITerm Y] connect $clock_net
  [sta::sta_to_db_pin [get_pins [dict get $macro pin]]] connect $clock_net
}
estimate_parasitics -placement

set chosen {}
foreach macro $macros {
  set error [expr {[pin_latency [get_pins [dict get $macro pin]]] - [dict get $macro predicted]}]
  lappend chosen [choose_tap [dict get $macro nets] [dict get $macro x] [dict get $macro y] $dbu [dict get $macro target] [expr {20.0 + $error}]]
}
foreach macro $macros choice $chosen {
  set buffer [$block findInst [string map {. _ / _} [dict get $macro pin]]_buffer]
  [$buffer findITerm A] connect [lindex $choice 0]
}
estimate_parasitics -placement

foreach macro $macros choice $chosen {
  set arrival [pin_latency [get_pins [dict get $macro pin]]]
  set launch [dict get $macro launch]
  utl::info FLW 963 [format "%s on %s: %.1f ps, %.1f ps ahead of its %d launching registers" \
    [dict get $macro pin] [[lindex $choice 0] getName] $arrival [expr {[mean_latency $launch] - $arrival}] [llength $launch]]
}

# FORWARD GATE TAP
# The tree builder may hang the fab_clk gate on any clk_mem branch. Its clock
# pin is moved onto the leaf net of the nearest ungated register of the
# fabric port, so that fab_clk and the port's data leave on one branch.
set forward_port [$block findBTerm fab_clk]
if {$forward_port ne "NULL"} {
  set forward_gate [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_fab_clock_gate*]]
  set forward_input [$forward_gate findITerm CLK]
  set port_registers [fabric_port_registers $block]
  lassign [$forward_gate getLocation] gate_x gate_y
  set tap NULL
  set best 1e12
  foreach pin $port_registers {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best} {
      set best $distance
      set tap [$iterm getNet]
    }
  }
  if {$tap eq "NULL"} {
    utl::error FLW 965 "no ungated clk_mem register of the fabric port on the tree for the fab_clk gate"
  }
  set old_net [$forward_input getNet]
  set old_name [$old_net getName]
  if {$old_net ne $tap} {
    $forward_input disconnect
    $forward_input connect $tap

    # The delay chain that the tree builder put ahead of the gate now drives
    # nothing, so it comes out back to the first net with other loads.
    set net $old_net
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] || [llength $drivers] != 1} {
        break
      }
      set buffer [[lindex $drivers 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input
      incr removed
    }
    utl::info FLW 967 "$removed buffers of the fab_clk gate's old chain removed"
  }
  estimate_parasitics -placement
  set latencies [lmap pin $port_registers {pin_latency $pin}]
  utl::info FLW 966 [format "fab_clk gate from %s to %s (%.1f um away): CLK %.1f ps,\
    %d ungated fabric port registers %.1f to %.1f ps, mean %.1f ps" $old_name [$tap getName] \
    [expr {$best / double($dbu)}] [pin_latency [get_pins [$forward_gate getName]/CLK]] [llength $port_registers] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean_latency $port_registers]]
}

# TIMING REPAIR
# Port budgets count from the mean register latency, which exists only now,
# so the constraints are read again before setup and hold repair. Inputs
# held to 0 ps against that mean need hold delay wherever the capturing
# register is late, so the HB delay cells, barred for synthesis with the
# other xp cells, are freed here and the buffer allowance is raised.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
