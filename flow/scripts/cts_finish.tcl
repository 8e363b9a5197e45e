source [file dirname [info script]]/clock_latency.tcl
source [file dirname [info script]]/scan_restitch.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT TREE BALANCE
# The top feeds both clock pins from gates of one cell side by side, so the
# lane's two trees must reach their registers at the same mean latency.
# Buffers go between the port and the root of the earlier tree while a
# buffer's delay (25 ps until measured) would clearly narrow the gap.
set clocks [split $::env(BALANCED_CLOCKS)]
set balance_cell BUFx4_ASAP7_75t_L
set buffer_step 25.0
set dbu [$block getDbUnitsPerMicron]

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
