set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The hook is sourced inside a procedure, so the edge sizes and the list of
# placed pins are kept global for the procedures below.
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set ::depth $::floorplan(pin_depth)
array unset ::placed_pins

proc fix_pin {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  set ::placed_pins($name) 1
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the pins evenly between low and high along one edge, on the layer's
# tracks (M5 for north and south, M4 for west and east).
proc spread {names side low high} {
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $side {
      north {
        set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        fix_pin $name M5 $x [expr {$::die_height - $::depth / 2}] [list 0.024 $::depth]
      }
      west {
        set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        fix_pin $name M4 [expr {$::depth / 2}] $y [list $::depth 0.024]
      }
      east {
        set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        fix_pin $name M4 [expr {$::die_width - $::depth / 2}] $y [list $::depth 0.024]
      }
    }
    incr index
  }
}

# FABRIC PORTS (south)
foreach bterm [$block getBTerms] {
  if {![regexp {^fab(\d)_(.*)$} [$bterm getName] -> lane pin]} {
    continue
  }
  set iterm [[dict get $lanes $lane] findITerm fab_$pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "lane $lane has no pin fab_$pin for [$bterm getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  fix_pin [$bterm getName] M5 $x [expr {$::depth / 2}] [list 0.024 $::depth]
}

# STENCIL PORT AND LANE SCAN PORTS (north)
# Each column carries its lane's twelve chains, four of the top's chains and
# its 256 stencil bits. The stencil handshake, clk_core and the test controls
# sit between columns 3 and 4, above the clock unit.
set margin 3.0
for {set column 0} {$column < 8} {incr column} {
  lassign [lindex $::floorplan(columns) $column] low high
  set names {}
  for {set chain [expr {12 * $column}]} {$chain < 12 * $column + 12} {incr chain} {
    lappend names "scan_in\[$chain\]"
  }
  for {set chain [expr {96 + 4 * $column}]} {$chain < 100 + 4 * $column} {incr chain} {
    lappend names "scan_in\[$chain\]"
  }
  for {set bit [expr {256 * $column}]} {$bit < 256 * $column + 256} {incr bit} {
    lappend names "sten_data\[$bit\]"
  }
  for {set chain [expr {96 + 4 * $column}]} {$chain < 100 + 4 * $column} {incr chain} {
    lappend names "scan_out\[$chain\]"
  }
  for {set chain [expr {12 * $column}]} {$chain < 12 * $column + 12} {incr chain} {
    lappend names "scan_out\[$chain\]"
  }
  spread $names north [expr {$low + $margin}] [expr {$high - $margin}]
}
set middle [lindex $::floorplan(columns) 3 1]
spread {sten_valid sten_ready sten_first sten_last sten_halo clk_core sten_column sten_poison test_mode scan_en} \
  north [expr {$middle - $margin}] [expr {$middle + $margin}]

# APB, RESETS AND PCLK (west)
lassign $::floorplan(west_pins) low high
spread [concat rst_core_n rst_mem_n rst_ckpt_n presetn pclk apb_psel apb_penable apb_pwrite \
  [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] \
  apb_pready apb_pslverr apb_irq] west $low $high

# CHECKPOINT PORT (east)
lassign $::floorplan(east_pins) low high
spread [concat ckpt_valid ckpt_ready ckpt_phase ckpt_clk ckpt_last ckpt_poison [bus_bits ckpt_addr 27] \
  [bus_bits ckpt_data 256]] east $low $high

# Every port must have a place in the plan above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists ::placed_pins([$bterm getName])]} {
    utl::error FLW 962 "port [$bterm getName] has no place in the pin plan"
  }
}
utl::info FLW 963 "[array size ::placed_pins] pins placed"
