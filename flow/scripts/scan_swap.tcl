# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has QN like
# DFFHQN, so the function is kept. SI stays open until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  if {$exclude ne "" && [regexp $exclude [$inst getName]]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin for $master"
  }
  # swapMaster needs equal pin lists, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop left plain here has no scan twin (DFFHQx4, for one, is barred from
# synthesis for that reason) and would break a chain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master] && ($exclude eq "" || ![regexp $exclude [$inst getName]])} {
    utl::error FLW 904 "flop [$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 903 "scan swap: $swapped flops swapped"
