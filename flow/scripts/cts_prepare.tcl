# CLOCK WIRE ESTIMATE
# The tree is routed on M4 and M5. The platform's clock estimate of 51 ohm/um
# is for thin layers, so the tree is sized for M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# FORWARD GATE
# The fab_clk gate, its enable flop and the port's output buffer go to the
# south edge under the fab_clk pin, so that the forwarded clock leaves beside
# the fabric data and the tree builder sees the gate among the fabric port
# registers.
set block [ord::get_db_block]
set forward_port [$block findBTerm fab_clk]
if {$forward_port ne "NULL"} {
  set forward_gate [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_fab_clock_gate*]]
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[lindex [$forward_port getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$block getCoreArea] yMin] + round(0.6 * $dbu)}]
  set movers [list $forward_gate]

  # Back from ENA to the enable flop, through the inverter on its QN
  set input [$forward_gate findITerm ENA]
  for {set level 0} {$level < 3} {incr level} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend movers $driver
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]] || [llength [$driver getITerms]] > 4} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
  }
  foreach iterm [[$forward_port getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getInst] ne $forward_gate} {
      lappend movers [$iterm getInst]
    }
  }
  foreach inst $movers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $movers {
    lassign [$inst getLocation] inst_x inst_y
    utl::info FLW 955 [format "%s at %.2f %.2f um" [$inst getName] [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]]
  }
}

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

# CLOCK GATE SIZES
# The RTL's gates are ICGx1 in LVT. At run L9's tree step the aligner's
# next gate took 40 ps to drive its tree's root 20 um away, against 21 ps
# for the head gate beside it, so every gate goes to SLVT before the tree
# is built, at x4 above 100 registers and x2 below.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set registers [llength [$gated getITerms]]
  set size [expr {$registers > 100 ? "ICGx4" : "ICGx2"}]
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
}
