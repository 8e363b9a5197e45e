# FLOORPLAN DATA
eval [exec $::env(PYTHON_EXE) [file dirname [info script]]/floorplan.py --lane-lef $::env(LANE_LEF) \
  --ram-lef $::env(RAM_LEF) --tcl -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register behind a pin, through buffers and inverters
proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Puts the cell on the nearest free site of the first row at or above y,
# searching outward from x, and fixes it there.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]

  set row NULL
  foreach candidate [$block getRows] {
    set row_y [lindex [$candidate getOrigin] 1]
    if {$row_y < $target_y} {
      continue
    }
    set row_x [lindex [$candidate getOrigin] 0]
    set row_end [expr {$row_x + [$candidate getSiteCount] * [[$candidate getSite] getWidth]}]
    if {$target_x < $row_x || $target_x + $width > $row_end} {
      continue
    }
    if {$row eq "NULL" || $row_y < [lindex [$row getOrigin] 1]} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    utl::error FLW 971 "no row above [format %.2f $y] um at [format %.2f $x] um for [$inst getName]"
  }
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set row_end [expr {$row_x + [$row getSiteCount] * $site}]

  set others {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $row_y && [$box yMin] < $row_y + $height} {
      lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set first [expr {round(double($target_x - $row_x) / $site)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sites [list [expr {$first + $step}] [expr {$first - $step}]] {
      set left [expr {$row_x + $sites * $site}]
      if {$left < $row_x || $left + $width > $row_end} {
        continue
      }
      if {![overlaps [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]] $others]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 972 "no free site near [format %.2f $x] [format %.2f $y] um for [$inst getName]"
}

set lane_top [lindex $::floorplan(lane_band) 1]
set row_above [expr {$lane_top + $::env(MACRO_ROWS_HALO_Y)}]

# LANE GATES
# Each lane's clk_core and clk_mem gates sit side by side just above the
# lane's two clock pins, so both clocks leave the top through one cell of the
# same kind at the same spot. The pair is ICGx4 because the two pins load it
# differently (6 fF and 14 fF in the lane abstract): an ICGx1 pair put clk_mem
# 44 ps after clk_core at the pins, an ICGx4 pair 12 ps.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set lane_gates {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "ssb_lane"} {
    continue
  }
  set gates {}
  set pins {}
  foreach pin {clk_core clk_mem} {
    set iterm [$lane findITerm $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 973 "[$lane getName]/$pin is not driven by a clock gate"
    }
    [$driver getInst] swapMaster $gate_master
    lappend gates [$driver getInst]
    set box [$iterm getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  lassign $gates core_gate mem_gate
  lassign $pins core_x mem_x
  set middle [expr {($core_x + $mem_x) / 2}]
  set width [expr {double([[$core_gate getMaster] getWidth]) / $dbu}]
  if {$core_x < $mem_x} {
    place_near $core_gate [expr {$middle - $width}] $row_above
    place_near $mem_gate $middle $row_above
  } else {
    place_near $mem_gate [expr {$middle - $width}] $row_above
    place_near $core_gate $middle $row_above
  }
  lappend lane_gates $core_gate $mem_gate
}

# TOP GATES AND ENABLE REGISTERS
# Every other gate on the clk_core port net belongs to the top's own clocks.
# These gates and the enable registers sit in the middle of the band above the
# lanes, below the clk_core pin.
set clock_net [[$block findBTerm clk_core] getNet]
set top_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $lane_gates} {
    lappend top_gates $inst
  }
}
foreach gate $top_gates {
  $gate swapMaster $gate_master
}

set enables {}
foreach gate [concat $top_gates $lane_gates] {
  set register [register_behind [$gate findITerm ENA]]
  if {$register ne "NULL" && $register ni $enables} {
    lappend enables $register
  }
}

set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set unit_y [expr {$row_above + 6.0}]
set offset 0.0
foreach inst [concat $top_gates $enables] {
  place_near $inst [expr {$center_x + $offset}] $unit_y
  set offset [expr {$offset + double([[$inst getMaster] getWidth]) / $dbu}]
}
utl::info FLW 974 "clock unit: [llength $lane_gates] lane gates, [llength $top_gates] top gates, [llength $enables] enable registers placed"
