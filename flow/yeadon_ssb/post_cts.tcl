set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname [info script]] clock_procs.tcl]

set_propagated_clock [all_clocks]

# TREE BUILDER DELAY BUFFERS
# The tree builder balances the top core gate's registers against the clock
# gates below it from its own delay model. In the first full pass that put
# five buffers ahead of the ungated registers and left them 240 ps after the
# gated ones. Its delay buffers come out here, and the gates are balanced
# below with measured arrivals.
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_buffer $inst
    incr removed
  }
}

# ROOT BUFFERS
# Once the lanes and the top gates are off the clk_core net, the tree builder
# still puts two buffer levels between the port and the core gate, which sit
# beside each other under the clk_core pin. The port drives the gate directly.
set core_gate [$block findInst u_clock_unit.u_top_core_gate.u_icg]
set driver [net_driver [[$core_gate findITerm CLK] getNet]]
while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  remove_buffer $inst
  incr removed
  set driver [net_driver $input]
}
utl::info FLW 988 "$removed delay and root buffers of the tree builder removed"

# SLVT CLOCK GATES
# Every clock gate of the top is swapped to its SLVT twin, as the trunk and
# the tree are SLVT. In run T7 the LVT core gate took 51 ps at the slow
# corner, and the gated top registers sit behind two gates.
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+_ASAP7_75t)_L$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
  }
}
estimate_parasitics -placement

set ::lane_insertion [lane_latency $::env(LANE_LIB_SLOW) clk_core]
set ::lane_mem_insertion [lane_latency $::env(LANE_LIB_SLOW) clk_mem]

# GATES AND SRAMS TAKEN OFF THE TREE
# pre_cts.tcl left the lane gate pairs, the memory and checkpoint gates and the
# SRAM clock pins unconnected, and named each SRAM's clock net in a property.
set lane_gate_pairs {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ssb_lane"} {
    set pair {}
    foreach pin {clk_core clk_mem} {
      lappend pair [[net_driver [[$inst findITerm $pin] getNet]] getInst]
    }
    dict set lane_gate_pairs [$inst getName] $pair
  } elseif {$master eq "fakeram_256x128"} {
    dict set srams [$inst getName] [[odb::dbStringProperty_find $inst clock_net] getValue]
  }
}
set top_gates [list [$block findInst u_clock_unit.u_top_mem_gate.u_icg] [$block findInst u_clock_unit.u_ckpt_gate.u_icg]]

# LANE TRUNK
# The trunk starts from a buffer beside the clock unit on the clk_core port
# net, ahead of the tree builder's root, because the lanes add their own tree
# to the arrival at their pins. It runs along the band as a balanced tree: a
# buffer above the middle of each half of the lane row, then one above each
# pair of lanes, which drives the gate pairs of both lanes. Every hop of the
# trunk costs 35 to 60 ps at the slow corner, so it has no more levels than
# that.
# Trunk, tap and port buffers are SLVT: at the slow corner each hop of the
# LVT trunk cost 35 to 65 ps, and run T5 reached the lane pins at 358 to
# 364 ps, which with the lane's own 323 ps broke the 600 ps insertion limit.
set ::trunk_cell BUFx24_ASAP7_75t_SL
set ::tap_cell BUFx12_ASAP7_75t_SL
set port_net [[$block findBTerm clk_core] getNet]
lassign [center $core_gate] unit_x unit_y
set unit_x [expr {$unit_x / $dbu}]
set lanes [lsort -dictionary [dict keys $lane_gate_pairs]]
set first_gate [lindex [dict get $lane_gate_pairs [lindex $lanes 0]] 0]
set trunk_y [expr {[lindex [center $first_gate] 1] / $dbu + 1.5}]
proc lane_x {lanes} {
  set block [ord::get_db_block]
  mean [lmap lane $lanes {expr {[lindex [center [$block findInst $lane]] 0] / double([$block getDbUnitsPerMicron])}}]
}
set center_net [odb::dbNet_create $block lane_trunk]
add_buffer lane_trunk_buffer $::trunk_cell $unit_x $trunk_y $port_net $center_net

set taps {}
set ::lane_pairs {}
foreach {side half} [list west [lrange $lanes 0 3] east [lrange $lanes 4 7]] {
  set half_net [odb::dbNet_create $block lane_trunk_$side]
  add_buffer lane_trunk_${side}_buffer $::trunk_cell [lane_x $half] $trunk_y $center_net $half_net
  foreach pair [list [lrange $half 0 1] [lrange $half 2 3]] {
    set numbers [join [lmap lane $pair {regexp -inline {\d+$} $lane}] _]
    set pair_net [odb::dbNet_create $block lane_clock_$numbers]
    foreach lane $pair {
      foreach gate [dict get $lane_gate_pairs $lane] {
        [$gate findITerm CLK] connect $pair_net
      }
    }
    set tap [add_buffer lane_tap_${numbers}_buffer $::tap_cell [lane_x $pair] [expr {$trunk_y - 0.54}] \
      $half_net $pair_net]
    dict set taps lane_tap_$numbers [list [$tap findITerm A] 0]
    dict set ::lane_pairs lane_tap_$numbers $pair
  }
}

# TOP GATES
# The memory and checkpoint gates hang on the clk_core port net through a tap
# each. Their delay goes behind the gate, not ahead of it, because with both
# corners loaded the timer gives a divided clock the slow corner's latency up
# to its gate at the fast corner too, and the fast one for early arrivals at
# the slow corner. A short path up to the gate keeps that error small.
foreach gate $top_gates {
  set name [lindex [split [$gate getName] .] 1]
  set gate_net [odb::dbNet_create $block ${name}_clock]
  [$gate findITerm CLK] connect $gate_net
  lassign [center $gate] x y
  add_buffer ${name}_tap_buffer $::tap_cell [expr {$x / $dbu}] [expr {$y / $dbu + 0.54}] $port_net $gate_net
  dict set taps [$gate getName] [list [$gate findITerm GCLK] 0]
}

# PORT BUFFER
# A buffer halfway down the 150 um from the clk_core pin on the north edge to
# the clock unit takes every load off the port net, and splits that wire in
# two. In run T5 the port drove the whole wire and five loads (84.7 ps to the
# trunk buffer at the slow corner); a buffer beside the pin made it 107 ps,
# with a 231 ps slew at the far end.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set buffer_y [expr {([$pin_box yMin] / $dbu + $unit_y / $dbu) / 2.0}]
set root_net [odb::dbNet_create $block clk_core_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
add_buffer clk_core_port_buffer $::trunk_cell $pin_x $buffer_y $port_net $root_net
estimate_parasitics -placement

# FUNCTIONAL GATES
# The clock gates below the top core gate get delay ahead of their clock pins
# where their registers come early.
lassign [tree_sinks [[$core_gate findITerm GCLK] getNet]] core_nets core_registers functional_gates
set ::top_registers $core_registers
set ::core_children {}
foreach gate $functional_gates {
  dict set taps [$gate getName] [list [$gate findITerm CLK] 0]
  lappend ::core_children [$gate getName]
  lappend ::top_registers {*}[lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1]
}

# UNGATED BRANCHES
# The core gate's ungated registers sit below buffers on its output net that
# lead to no other gate. Each such buffer is a tap of its own. In run T5 the
# core gate was padded to the mean of every top register, gated ones
# included, which left the ungated registers 250 ps before the gated ones
# (setup -153 ps at SS into u_halo_store).
set ::branch_registers {}
foreach iterm [[[$core_gate findITerm GCLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [tree_sinks [[$inst findITerm Y] getNet]] branch_nets registers gates
  if {[llength $registers] && ![llength $gates]} {
    dict set taps [$inst getName] [list [$inst findITerm A] 0]
    dict set ::branch_registers [$inst getName] $registers
    lappend ::core_children [$inst getName]
  }
}

# ROOT REGISTERS
# The clock unit's enable and divider registers hang on the root net through
# the tree builder's buffer, ahead of every gate. In run T4 they were clocked
# at 151 ps, against 776 ps at the latest lane register, which alone broke
# the 100 ps skew limit. Their buffer is a tap of its own, outside the core
# gate. Their paths end on the gates' enables, which have most of a cycle.
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [tree_sinks [[$inst findITerm Y] getNet]] branch_nets registers gates
  if {[llength $registers] && ![llength $gates]} {
    dict set taps [$inst getName] [list [$inst findITerm A] 0]
    dict set ::branch_registers [$inst getName] $registers
  }
}

# Mean arrival at the registers behind a tap: a lane's registers are its clock
# pin plus the lane's insertion delay, a gate's or a branch's those of its own
# tree. The core gate counts as early only while every tap below it is.
proc tap_arrival {key} {
  if {[dict exists $::sram_drivers $key]} {
    return [clock_arrival $key/clk]
  }
  if {[dict exists $::lane_pairs $key]} {
    return [mean [lmap lane [dict get $::lane_pairs $key] {expr {[clock_arrival $lane/clk_core] + $::lane_insertion}}]]
  }
  if {[dict exists $::branch_registers $key]} {
    return [register_mean [dict get $::branch_registers $key]]
  }
  if {$key eq "u_clock_unit.u_top_core_gate.u_icg"} {
    if {![llength $::core_children]} {
      return [register_mean $::top_registers]
    }
    return [tcl::mathfunc::max {*}[lmap child $::core_children {tap_arrival $child}]]
  }
  set gate [[ord::get_db_block] findInst $key]
  register_mean [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer beside its clock pin and a delay chain of its own
# ahead of it, so that the pin comes about SRAM_CLOCK_LEAD_PS ahead of the
# registers that drive the SRAM's inputs. The early clock gives the SRAM
# inputs most of the 55 ps of hold that they ask for, which would otherwise
# take about five hold buffers on each input. The buffer hangs on the latest
# net of the core gate's tree within 60 um that still comes early, so that
# the chain only adds delay, and never below an ungated branch, whose chain
# would move the SRAM with it. In run T8 the nets were chosen once more after
# the chains: four SRAMs below the padded ungated branch came 62 to 94 ps
# late, and the moves loaded the nets ahead of the window gates' chains, one
# of which ended 70 ps after its target.
set branch_nets {}
dict for {key registers} $::branch_registers {
  lassign [tree_sinks [[[$block findInst $key] findITerm Y] getNet]] below
  lappend branch_nets {*}$below
}

proc pick_net {nets x y target delay reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best NULL
  set best_arrival -inf
  set earliest NULL
  set earliest_arrival inf
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {[string match *_clock_buffer $driver_name] || [string match *_pad_*_buffer $driver_name]} {
      continue
    }
    lassign [center [$driver getInst]] a b
    set distance [expr {abs($a / $dbu - $x) + abs($b / $dbu - $y)}]
    if {$distance > $reach} {
      continue
    }
    set predicted [expr {[driver_arrival $net] + $delay + 0.006 * $distance * $distance}]
    if {$predicted <= $target && $predicted > $best_arrival} {
      set best $net
      set best_arrival $predicted
    }
    if {$predicted < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $predicted
    }
  }
  return [expr {$best ne "NULL" ? $best : $earliest}]
}

set lead $::env(SRAM_CLOCK_LEAD_PS)
set hung {}
set ::sram_drivers {}
dict for {name original} $srams {
  set sram [$block findInst $name]
  lassign [tree_sinks [$block findNet $original]] nets
  set nets [lmap net $nets {if {$net in $branch_nets} continue; set net}]
  set inputs [get_pins -filter "direction == input" $name/*]
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend drivers [$inst getName]/CLK
    }
  }
  set drivers [lsort -unique $drivers]
  set target [expr {[register_mean $drivers] - $lead}]

  set pin_box [[$sram findITerm clk] getBBox]
  set box [$sram getBBox]
  set west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
  set x [expr {$west ? [$box xMin] / $dbu - 1.5 : [$box xMax] / $dbu + 0.5}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

  set best [pick_net $nets $x $y $target 20.0 60]
  if {$best eq "NULL"} {
    set best [pick_net $nets $x $y $target 20.0 inf]
  }
  if {$best eq "NULL"} {
    utl::error FLW 987 "no tree net to clock $name from"
  }
  set clock_net [odb::dbNet_create $block [legal_name $name]_clock]
  [$sram findITerm clk] connect $clock_net
  set buffer [add_buffer [legal_name $name]_clock_buffer BUFx4_ASAP7_75t_L $x $y $best $clock_net]
  dict set hung $name [list $buffer $best $drivers]
  dict set taps $name [list [$buffer findITerm A] 0 [expr {$west ? -0.6 : 0.6}]]
  dict set ::sram_drivers $name $drivers
}
global_connect
estimate_parasitics -placement

# An SRAM aims at its launching registers less the lead, the other taps at
# the common target.
proc tap_target {key target} {
  if {[dict exists $::sram_drivers $key]} {
    return [expr {[register_mean [dict get $::sram_drivers $key]] - $::env(SRAM_CLOCK_LEAD_PS)}]
  }
  return $target
}

# DELAY CHAINS
# Buffers go in while a tap's registers are early by more than half a
# buffer's delay, about two thirds of the gap in each round. Every tap aims at
# the latest tap below the core gate, or at the lanes' registers where those
# come later. Aiming at the mean of all top registers put every register at
# 677 ps in a trial on run T5's placement, when no tap below the core gate
# came later than 563 ps.
# Each round measures every tap before it adds any buffer: a net that a pad
# joins loses its wire estimate until the next estimate_parasitics, which in
# run T6 showed the lanes 103 to 136 ps early after the core gate's pads went
# in on the clk_core root net.
set pad_delay 20.0
set lane_mean [mean [lmap key [dict keys $::lane_pairs] {tap_arrival $key}]]
set top_latest [tap_arrival [$core_gate getName]]
set target [expr {max($top_latest, $lane_mean)}]
utl::info FLW 989 [format "clock taps: top registers %.1f ps mean, latest tap below the core gate %.1f ps, lanes %.1f ps" \
  [register_mean $::top_registers] $top_latest $lane_mean]
set taps [dict merge [dict create [$core_gate getName] [list [$core_gate findITerm CLK] 0]] $taps]
for {set round 1} {$round <= 12} {incr round} {
  set added 0
  set early {}
  set core_padded 0
  set gaps [dict map {key entry} $taps {expr {[tap_target $key $target] - [tap_arrival $key]}}]
  dict for {key entry} $taps {
    lassign $entry iterm count step
    if {$core_padded && ($key in $::core_children || [dict exists $::sram_drivers $key])} {
      continue
    }
    set gap [dict get $gaps $key]
    if {$gap < 0.5 * $pad_delay} {
      continue
    }
    set extra [expr {max(1, int(0.67 * $gap / $pad_delay))}]
    add_pads $iterm $count $extra [legal_name $key] {*}$step
    dict set taps $key [list $iterm [expr {$count + $extra}] {*}$step]
    incr added $extra
    lappend early [format "%s %.0f" $key $gap]
    if {$key eq [$core_gate getName]} {
      set core_padded 1
    }
  }
  utl::info FLW 985 [format "clock taps round %d: registers to reach %.1f ps, %d buffers added (%s)" \
    $round $target $added [join $early {, }]]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# CLOCK REPORT
set report [open $::env(REPORTS_DIR)/clock_arrivals.rpt w]
puts $report [format "top clk_core registers, mean arrival %.1f ps (%d registers), %.1f ps behind the core gate only" \
  [register_mean $::top_registers] [llength $::top_registers] [register_mean $core_registers]]
puts $report [format "lane insertion %.1f ps (clk_core), %.1f ps (clk_mem)" $::lane_insertion $::lane_mem_insertion]
puts $report ""
puts $report [format "%-12s %9s %9s %9s %9s %9s %7s" lane clk_core clk_mem "core regs" "mem regs" offset pads]
foreach lane $lanes {
  set core [expr {[clock_arrival $lane/clk_core] + $::lane_insertion}]
  set memory [expr {[clock_arrival $lane/clk_mem] + $::lane_mem_insertion}]
  puts $report [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %7d" $lane [clock_arrival $lane/clk_core] \
    [clock_arrival $lane/clk_mem] $core $memory [expr {$memory - $core}] \
    [lindex [dict get $taps [dict keys [dict filter $::lane_pairs script {key pair} {expr {$lane in $pair}}]]] 1]]
}
puts $report ""
puts $report [format "%-48s %9s %7s" gate registers pads]
foreach key [concat [lmap gate [concat [list $core_gate] $top_gates $functional_gates] {$gate getName}] \
    [dict keys $::branch_registers]] {
  puts $report [format "%-48s %9.1f %7d" $key [tap_arrival $key] [lindex [dict get $taps $key] 1]]
}
puts $report ""
puts $report [format "%-44s %9s %9s %9s %8s %7s  %s" SRAM "clk (ps)" target lead drivers pads "fed from"]
dict for {name entry} $hung {
  lassign $entry buffer source drivers
  set target [tap_target $name 0]
  set arrival [clock_arrival $name/clk]
  puts $report [format "%-44s %9.1f %9.1f %9.1f %8d %7d  %s (%.1f ps)" $name $arrival $target [expr {$target + $lead - $arrival}] \
    [llength $drivers] [lindex [dict get $taps $name] 1] [$source getName] [driver_arrival $source]]
}
close $report

# CHECKPOINT CLOCK TAP
# The tree builder may hang the ckpt_clk gate on any branch of clk_ckpt. Its
# clock pin is moved onto the leaf net of the nearest checkpoint port
# register, so that ckpt_clk and the port's data leave on one branch.
set forward_gate [$block findInst u_ckpt_forward_gate.u_icg]
set forward_input [$forward_gate findITerm CLK]
set ckpt_gate [$block findInst u_clock_unit.u_ckpt_gate.u_icg]
lassign [tree_sinks [[$ckpt_gate findITerm GCLK] getNet]] ckpt_nets
set ckpt_outputs [get_ports {ckpt_valid ckpt_data* ckpt_addr* ckpt_last ckpt_poison ckpt_phase}]
set ckpt_port_pins [concat [get_fanin -to $ckpt_outputs -startpoints_only -flat] \
  [get_fanout -from [get_ports ckpt_ready] -endpoints_only -flat]]
lassign [center $forward_gate] gate_x gate_y
set tap NULL
set best 1e12
set leaf_registers {}
foreach pin $ckpt_port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [lsearch -exact $ckpt_nets $net] < 0} {
    continue
  }
  lappend leaf_registers [$inst getName]/CLK
  lassign [center $inst] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance < $best} {
    set best $distance
    set tap $net
  }
}
if {$tap eq "NULL"} {
  utl::error FLW 987 "no checkpoint port register on the clk_ckpt tree for the ckpt_clk gate"
}
set old_net [$forward_input getNet]
set old_name [$old_net getName]
if {$old_net ne $tap} {
  $forward_input disconnect
  $forward_input connect $tap

  # Buffers left driving nothing on the old branch come out.
  set net $old_net
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [net_driver $net]
    if {[llength $loads] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}
estimate_parasitics -placement
set leaf_registers [lsort -unique $leaf_registers]
utl::info FLW 988 [format "ckpt_clk gate from %s to %s (%.1f um away): CLK %.1f ps, %d checkpoint port registers mean %.1f ps" \
  $old_name [$tap getName] [expr {$best / $dbu}] [clock_arrival [$forward_gate getName]/CLK] \
  [llength $leaf_registers] [register_mean $leaf_registers]]

# CLOCK NET RULE
# Every tree net that drives a buffer or a gate gets the rule that
# CLOCK_NET_RULE names (config.mk), even where the tree builder hung a
# register on it too; only the leaf nets, which drive registers alone, keep
# the default rule. In run T18 the level-3 net clknet_3_6_1_top_clk_core_regs
# kept the default rule for the one register on it (u_ckpt_stage.reset_q),
# spanned about 80 by 60 um to eight leaf buffers, and took 240 ps of wire to
# one of them at FF on the global route (hold -162.6 ps at
# u_halo_store.poison_q[129]). Nets that reach a macro pin keep the default rule,
# because the SRAMs' and lanes' pins sit at the default pitch, and so does
# the clk_core port's net. Wide on M5 against its default-width pin, it kept
# three RECTONLY violations through the router's later passes (run T13).
# The nets inside a delay chain are a pad apart and keep the default rule
# too: eighteen wide hops in a row beside the window's first gate pair
# overflowed one gcell by 84 tracks at global route (run T15).
# Double width is not in the width tables at all (run T9).
if {$::env(CLOCK_NET_RULE) eq "wide"} {
  create_ndr -name clock_upper -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072} \
    -via {VIA34W VIA45W VIA56W VIA67W}
} else {
  create_ndr -name clock_upper -spacing {M4:M7 *2}
}
set ndr [$block findNonDefaultRule clock_upper]
set wide 0
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  set macros 0
  set inner 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } elseif {[string match BUF* $master]} {
      lappend queue {*}[lsearch -all -inline -not [list [[$inst findITerm Y] getNet]] NULL]
      incr inner
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue {*}[lsearch -all -inline -not [list [[$inst findITerm GCLK] getNet]] NULL]
      incr inner
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {($inner || !$registers) && !$macros && ![llength [$net getBTerms]] && ![string match *_pad_* [$net getName]]} {
    $net setNonDefaultRule $ndr
    incr wide
  }
}
utl::info FLW 986 "$wide clock nets under the $::env(CLOCK_NET_RULE) rule"

# CONSTRAINTS FROM THE BUILT TREE
# Port delays count from the mean arrival of the built tree, so the SDC is read
# again. Repair runs afterwards in one session a corner (repair_corner.tcl).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
detailed_placement
check_placement -verbose
