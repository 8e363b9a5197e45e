# MACRO PLACEMENT
# Slots come from the level's floorplan generator as {master x y orient}.
# Macros are found by master name, and each master's instances take that
# master's slots in the listed order, in instance-name order.
eval [exec $::env(PYTHON_EXE) $::env(FLOORPLAN_PLAN)]

set block [ord::get_db_block]
set slots {}
foreach slot $plan_macro_slots {
  dict lappend slots [lindex $slot 0] [lrange $slot 1 end]
}

dict for {master places} $slots {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend macros [$inst getName]
    }
  }
  set macros [lsort -dictionary $macros]
  if {[llength $macros] != [llength $places]} {
    utl::error FLW 911 "[llength $macros] $master instances for [llength $places] slots"
  }

  foreach name $macros place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    utl::info FLW 912 "$name at $x $y $orient"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $slots [[$inst getMaster] getName]]} {
    utl::error FLW 913 "macro [$inst getName] of [[$inst getMaster] getName] has no slot in the plan"
  }
}
