# SCAN CHAIN STITCHING
# SDFH has only QN, so every stage inverts: a bit shifted through a chain of
# n flops leaves it inverted n times. The pattern generator and the shift
# simulation take the parity from the chain report.
set block [ord::get_db_block]

# Clock port behind a pin, through buffers, inverters and clock gates. A gate
# named in SCAN_CLOCK_GATES (gate, then domain) ends the trace and gives its
# own domain, so that clocks divided by gating get chains of their own.
set ::scan_clock_gates [expr {[info exists ::env(SCAN_CLOCK_GATES)] ? $::env(SCAN_CLOCK_GATES) : {}}]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::scan_clock_gates [$inst getName]]} {
      return [dict get $::scan_clock_gates [$inst getName]]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low in the RTL. The tie cell and any port buffer
# behind it are removed before the last flop of the chain takes the port.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY DOMAIN
# SCAN_CHAINS gives each clock port with its first and last chain, for
# example "clk_core 0 5 clk_mem 6 11".
set domains {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 932 "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  dict lappend domains $clock $inst
}

# STITCH
# A domain's flops are cut into strips of equal count from west to east, one
# chain a strip. A chain runs south down the west half of its strip and back
# north up the east half, so that both ends are near the north edge.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s %-9s  %s" chain clock flops "out is" "first / last"]
foreach {clock first last} $::env(SCAN_CHAINS) {
  set flops [dict get $domains $clock]
  set chains [expr {$last - $first + 1}]
  set length [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 933 "$clock has [llength $flops] scan flops, $length a chain over $chains chains"
  }

  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set offset [expr {($chain - $first) * [llength $by_x] / $chains}]
    set end [expr {($chain - $first + 1) * [llength $by_x] / $chains - 1}]
    set strip [lrange $by_x $offset $end]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] {lindex $entry 0}]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
      }
    }
    free_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net

    set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-10s %6d %-9s  %s / %s" $chain $clock [llength $order] $parity \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
utl::info FLW 934 "scan chains stitched, see $::env(REPORTS_DIR)/scan_chains.rpt"

# PORT BUFFERS AND GATES
# The ports were buffered before the chains existed, so each chain end gets
# a buffer of its own beside its port. The end of a chain stitched here
# reaches its buffer through an AND with scan_en, so that its port is low
# outside shift in the netlist as in the RTL (interface, Clocks, resets and
# test). At the top the lanes' chain outputs are gated inside the lanes.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set own_chains {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend own_chains $chain
  }
}
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 936 "no scan flop has a scan enable net"
}
set chain_ports [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_(in|out)\[}]
set gated 0
foreach port $chain_ports {
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set inner [odb::dbNet_create $block ${name}_port]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - $dbu}]
  $buffer setPlacementStatus PLACED
  if {[string match scan_in* $port]} {
    foreach iterm [$outer getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    continue
  }

  # The chain end's net keeps the port's name unless renamed, and a netlist
  # written from the database would then join it to the port
  $outer rename ${name}_chain_end
  $bterm disconnect
  $bterm connect $inner
  [$buffer findITerm Y] connect $inner
  regexp {\[([0-9]+)\]} $port -> chain
  if {$chain in $own_chains} {
    set gate [odb::dbInst_create $block $port_gate ${name}_port_gate]
    $gate setLocation [$box xMin] [expr {[$box yMin] - 2 * $dbu}]
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm A] connect $outer
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    [$buffer findITerm A] connect $gated_net
    incr gated
  } else {
    [$buffer findITerm A] connect $outer
  }
}
utl::info FLW 935 "[llength $chain_ports] chain ports buffered, $gated chain outputs gated by scan_en"
