# SCAN CHAIN ORDER BY CLOCK LEAF
# Chains stitched by location join flops on different leaf nets of the tree,
# up to 48 ps apart, and every such link needs hold delay in shift mode. Once
# the tree is built, each domain is stitched again leaf by leaf, so that only
# the links between leaves can need it. A domain keeps the flops and ports
# that placement gave it.
set block [ord::get_db_block]

# The SI pin behind a net, through any buffers that repair put on the link.
# Those buffers are collected for removal, since the link they served goes.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set load [scan_load [[$inst findITerm Y] getNet]]
      if {$load ne "NULL"} {
        lappend ::scan_link_buffers $inst
        return $load
      }
    }
  }
  return NULL
}

proc buffer_output_net {block name} {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 941 "scan port buffer $name is missing"
  }
  return [[$buffer findITerm Y] getNet]
}

# CHAINS AS PLACED
set ::scan_link_buffers {}
set domains {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  set flops {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set net [buffer_output_net $block "scan_in_${chain}_port_buffer"]
    set load [scan_load $net]
    while {$load ne "NULL"} {
      set inst [$load getInst]
      lappend flops $inst
      $load disconnect
      set net [[$inst findITerm QN] getNet]
      set load [scan_load $net]
    }
  }
  dict set domains $clock $flops
}
set traced [llength [concat {*}[dict values $domains]]]
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$traced != $scan_flops} {
  utl::error FLW 940 "$traced of $scan_flops scan flops found on the chains"
}
foreach buffer $::scan_link_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAVES
# A leaf is the clock net at a flop's CLK pin, placed at the mean of its flops.
proc leaves {flops} {
  set members {}
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set result {}
  dict for {name insts} $members {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [center $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    lappend result [list $insts [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }
  return $result
}

# Flops of a leaf in the direction of travel
proc leaf_order {insts decreasing} {
  set by_y [lsort -integer -index 2 {*}[expr {$decreasing ? "-decreasing" : ""}] \
    [lmap inst $insts {list $inst {*}[center $inst]}]]
  return [lmap entry $by_y {lindex $entry 0}]
}

# STITCH
# Leaves are dealt to a domain's chains from west to east by flop count. A
# chain runs south through the west half of its leaves and back north
# through the east half, as at placement.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s %-9s  %s" chain clock flops "out is" "first / last"]
set cross_links 0
foreach {clock first last} $::env(SCAN_CHAINS) {
  set flops [dict get $domains $clock]
  set chains [expr {$last - $first + 1}]
  set by_x [lsort -real -index 1 [leaves $flops]]
  set strips {}
  set count 0
  foreach leaf $by_x {
    set size [llength [lindex $leaf 0]]
    set chain [expr {min($chains - 1, int(($count + $size / 2.0) * $chains / [llength $flops]))}]
    dict lappend strips $chain $leaf
    incr count $size
  }

  for {set chain $first} {$chain <= $last} {incr chain} {
    set strip [expr {[dict exists $strips [expr {$chain - $first}]] ? [dict get $strips [expr {$chain - $first}]] : {}}]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach leaf [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] {
      lappend order {*}[leaf_order [lindex $leaf 0] 1]
    }
    foreach leaf [lsort -real -index 2 [lrange $strip $half end]] {
      lappend order {*}[leaf_order [lindex $leaf 0] 0]
    }
    if {[llength $order] == 0 || [llength $order] > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 942 "chain $chain of $clock would have [llength $order] flops"
    }
    incr cross_links [expr {[llength $strip] - 1}]

    set net [buffer_output_net $block "scan_in_${chain}_port_buffer"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set out_buffer [$block findInst "scan_out_${chain}_port_gate"]
    if {$out_buffer eq "NULL"} {
      utl::error FLW 943 "scan port gate scan_out_${chain}_port_gate is missing"
    }
    [$out_buffer findITerm A] connect $net

    set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-10s %6d %-9s  %s / %s" $chain $clock [llength $order] $parity \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
utl::info FLW 944 "scan chains stitched again by clock leaf, $cross_links links between leaves"
