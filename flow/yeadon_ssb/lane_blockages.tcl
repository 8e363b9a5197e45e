# LANE ROUTING BLOCKAGES
# The lanes route on M2 to M5 and keep M1 for their rails. A lane abstract
# obstructs only the layers that its own layout occupies, so one written
# before routing can leave M2 to M4 open over the lane. Every lane instance
# therefore gets a routing blockage on M1 to M5 over its outline. On a layer
# that carries lane pins the blockage stops 0.2 um short of the pins along
# the north and south edges, so that the top's wires reach them from outside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set clearance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set layers {M1 M2 M3 M4 M5}
set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "ssb_lane"} {
    continue
  }
  set box [$lane getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set limits {}
  foreach name $layers {
    dict set limits $name [list [$box yMin] [$box yMax]]
  }

  foreach iterm [$lane getITerms] {
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    set pin [$iterm getBBox]
    foreach name [lsort -unique $pin_layers] {
      if {$name ni $layers} {
        continue
      }
      lassign [dict get $limits $name] bottom top
      if {[$pin yMax] < $middle} {
        set bottom [expr {max($bottom, [$pin yMax] + $clearance)}]
      } else {
        set top [expr {min($top, [$pin yMin] - $clearance)}]
      }
      dict set limits $name [list $bottom $top]
    }
  }

  foreach name $layers {
    lassign [dict get $limits $name] bottom top
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $bottom [$box xMax] $top
    incr count
  }
}
utl::info FLW 989 "$count routing blockages over the lanes on [join $layers {, }]"
