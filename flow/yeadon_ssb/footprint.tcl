# FLOORPLAN DATA
set top_flow [file dirname [info script]]
eval [exec $::env(PYTHON_EXE) $top_flow/floorplan.py --lane-lef $::env(LANE_LEF) \
  --ram-lef $::env(RAM_LEF) --tcl -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst place} {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# LANES
# The lane number is the last number in the instance name (u_lane_0 .. u_lane_7).
set lanes [dict create]
foreach inst [instances_of ssb_lane] {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    utl::error FLW 951 "lane [$inst getName] has no number in its name"
  }
  dict set lanes $number $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 952 "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}
foreach number [lsort -integer [dict keys $lanes]] {
  place_fixed [dict get $lanes $number] [lindex $::floorplan(lanes) $number]
}

# HALO AND STAGING MACROS
# The SRAMs fall into two generate loops. Their names differ only in the loop
# index, so taking the numbers out of the names gives one group of 16 (the halo
# store, bank i holding bits 128i to 128i+127 of a beat) and one of 4 (the
# staging store).
set groups [dict create]
foreach inst [instances_of fakeram_256x128] {
  set name [$inst getName]
  regsub -all {\d+} $name {#} pattern
  set indices [regexp -all -inline {\d+} $name]
  dict lappend groups $pattern [list $indices $inst]
}
set halo_group {}
set staging_group {}
dict for {pattern members} $groups {
  switch [llength $members] {
    16 { set halo_group $members }
    4 { set staging_group $members }
    default { utl::error FLW 953 "unexpected group of [llength $members] SRAMs: $pattern" }
  }
}
if {[llength $halo_group] != 16 || [llength $staging_group] != 4} {
  utl::error FLW 954 "expected 16 halo and 4 staging SRAMs"
}

foreach {group places} [list $halo_group $::floorplan(halo) $staging_group $::floorplan(staging)] {
  set bank 0
  foreach member [lsort -integer -index {0 end} $group] place $places {
    lassign $member indices inst
    if {[lindex $indices end] != $bank} {
      utl::error FLW 955 "SRAM banks are not numbered 0 to [expr {[llength $group] - 1}]: [$inst getName]"
    }
    place_fixed $inst $place
    incr bank
  }
}

source $top_flow/place_pins.tcl
