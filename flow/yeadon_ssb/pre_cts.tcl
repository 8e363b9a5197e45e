set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well ahead of the registers around them. They come off the clock net
# here and post_cts.tcl hangs them on the register tree. The net's name stays
# on the instance as a property, so that post_cts.tcl can also run on a saved
# database.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "[$inst getName]/clk has no clock net"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  odb::dbStringProperty_create $inst clock_net [$net getName]
  $iterm disconnect
}

# LANE GATE PAIRS
# The lane gates come off the clk_core net too. The tree builder balances each
# gate as a sink with the lane's insertion delay behind it, on a delay chain of
# its own, which splits the clk_core and clk_mem of a lane. post_cts.tcl feeds
# both gates of a pair from one tap of a trunk along the band.
set ::lane_gate_pairs {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "ssb_lane"} {
    continue
  }
  set pair {}
  foreach pin {clk_core clk_mem} {
    set driver [net_driver [[$lane findITerm $pin] getNet]]
    set gate [$driver getInst]
    lappend pair [$gate getName]
    [$gate findITerm CLK] disconnect
  }
  dict set ::lane_gate_pairs [$lane getName] $pair
}
# TOP GATES
# The memory and checkpoint gates come off as well. The tree builder balances
# them against the core gate's tree like the lane gates and put the clk_ckpt
# gate 700 ps late. post_cts.tcl feeds them from the core gate's net through
# delay chains of their own.
set ::top_gates {}
foreach gate {u_top_mem_gate u_ckpt_gate} {
  set inst [$block findInst u_clock_unit.$gate.u_icg]
  lappend ::top_gates [$inst getName]
  [$inst findITerm CLK] disconnect
}

# CHECKPOINT CLOCK FORWARD
# The ckpt_clk gate, its enable flop and the port's output buffer go beside
# the ckpt_clk pin on the east edge, among the checkpoint port's pins.
# post_cts.tcl then hangs the gate on the leaf net of the nearest checkpoint
# port register.
set forward_gate [$block findInst u_ckpt_forward_gate.u_icg]
set forward_port [$block findBTerm ckpt_clk]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [$forward_port getBPins] 0] getBBox]
set x [expr {[[$block getCoreArea] xMax] - round(2.0 * $dbu)}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set movers [list $forward_gate]
set input [$forward_gate findITerm ENA]
for {set level 0} {$level < 3} {incr level} {
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  lappend movers $inst
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [llength [$inst getITerms]] > 4} {
    break
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    break
  }
}
set driver [net_driver [$forward_port getNet]]
if {$driver ne "NULL" && [$driver getInst] ne $forward_gate} {
  lappend movers [$driver getInst]
}
foreach inst $movers {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $movers {
  lassign [$inst getLocation] inst_x inst_y
  utl::info FLW 983 [format "%s at %.2f %.2f um" [$inst getName] [expr {double($inst_x) / $dbu}] \
    [expr {double($inst_y) / $dbu}]]
}

utl::info FLW 982 "[dict size $::sram_clock_nets] SRAM clock pins and [dict size $::lane_gate_pairs] lane gate pairs taken off the tree"
