# CLOCK WIRE ESTIMATE
# The tree is routed on M4 and M5. The platform's clock estimate of 51 ohm/um
# is for thin layers, so the tree is sized for M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros' clock pins a tree of their own,
# clocked well ahead of the flops. They are taken off the clock nets here and
# hung on the register tree once it is built (cts_finish.tcl). The registers
# that launch into each macro are found first, while its checks are clocked.
source [file dirname [info script]]/clock_latency.tcl
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    set data_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set launch [lmap launch_pin [launching_clock_pins $clock $data_pins] {get_full_name $launch_pin}]
    lappend ::macro_clock_pins [list [get_full_name $pin] $clock $launch]
  }
}
foreach entry $::macro_clock_pins {
  [sta::sta_to_db_pin [get_pins [lindex $entry 0]]] disconnect
}
utl::info FLW 951 "[llength $::macro_clock_pins] macro clock pins left out of the tree"
