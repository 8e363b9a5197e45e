# PIN PLACEMENT
# Each edge of the plan is {side layers low high ports}, its ports in order
# from west to east or from south to north. Pins are spread evenly over the
# span, alternating over the layers, each on the free track nearest its
# share of the span. Tracks under the supply straps are skipped.
eval [exec $::env(PYTHON_EXE) $::env(FLOORPLAN_PLAN)]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc expand_ports {block items} {
  set names {}
  foreach item $items {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 921 "floorplan plan names $name, which the design lacks"
    }
  }
  return $names
}

# Footprints of the straps that run across the edge, widened by the pin
# layer's spacing. Rails on M1 and M2 lie under every pin and are left out.
proc strap_spans {block spacing vertical} {
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 3} {
          continue
        }
        if {$vertical && [$box getDY] > [$box getDX]} {
          lappend spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } elseif {!$vertical && [$box getDX] > [$box getDY]} {
          lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  return $spans
}

proc free_tracks {block tech layer_name low high} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set spans [strap_spans $block $keep $vertical]
  set tracks {}
  foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$position < $low || $position > $high} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks $position
    }
  }
  return $tracks
}

foreach edge $plan_pin_edges {
  lassign $edge side layers low high items
  set names [expand_ports $block $items]
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set edge_position [dict get [dict create south [$die yMin] north [$die yMax] west [$die xMin] east [$die xMax]] $side]

  foreach layer $layers {
    set free($layer) [free_tracks $block $tech $layer $low $high]
    set next($layer) 0
  }

  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$low + ($index + 0.5) * $step}]
    set tracks $free($layer)
    set position $next($layer)
    while {$position + 1 < [llength $tracks] && [lindex $tracks [expr {$position + 1}]] <= $target} {
      incr position
    }
    if {$position >= [llength $tracks]} {
      utl::error FLW 922 "no free $layer track left on the $side edge for $name"
    }
    set track [lindex $tracks $position]
    set next($layer) [expr {$position + 1}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    if {$side in {south north}} {
      set location [list [expr {double($track) / $dbu}] [expr {double($edge_position) / $dbu}]]
      set size [list $width 0.4]
    } else {
      set location [list [expr {double($edge_position) / $dbu}] [expr {double($track) / $dbu}]]
      set size [list 0.4 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 923 "$count pins on the $side edge"
}

# Every port must have a place in the plan.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 924 "port [$bterm getName] is missing from the floorplan plan"
  }
}
