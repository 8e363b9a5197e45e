proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Late arrival of the rising clock at a pin, at the worst corner loaded (ps)
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  return [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double(max(1, [llength $values]))}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc legal_name {name} {
  string map {. _ \\ {} [ _ ] _ $ _} $name
}

# New buffer at a point (um), from net input to net output
proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Clock pins of the registers and clock gates below a net, through buffers only
proc tree_sinks {net} {
  set nets {}
  set registers {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && ![string match *_clock_buffer [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        if {[string match ICG* $master]} {
          lappend gates $inst
        } else {
          lappend registers [$inst getName]/CLK
        }
      }
    }
  }
  return [list $nets $registers $gates]
}

proc register_mean {pins} {
  mean [lmap pin $pins {clock_arrival $pin}]
}

# Delay buffers ahead of an input pin or behind an output pin. Each new buffer
# sits next to the last one, from the pin outward.
# The top's clk_mem gate takes large SLVT pads. Its registers (the budgets'
# reference for every fabric port) sit behind about 20 pads, while the lanes'
# clk_mem registers sit behind the lane's own tree, whose delay falls from SS
# to FF by a factor of 1.43 (L10b's views: 222.7 and 155.6 ps). A chain of
# BUFx2_L falls by 1.92 and one of BUFx16f_SL by 1.65 (chains of ten, no
# wire, read in sta), so with BUFx2_L pads the registers balanced at SS came
# 59 ps before the lanes' at FF in run T18 (judge_corner.tcl), and every
# fabric input took about 66 ps of hold delay at FF (run T19: 7,991 hold
# buffers). The other taps stay on BUFx2_L: their registers and the lanes'
# came within 10 ps of each other at both corners in T18.
set ::pad_cell BUFx2_ASAP7_75t_L
set ::pad_cells [dict create u_clock_unit_u_top_mem_gate_u_icg BUFx16f_ASAP7_75t_SL]
proc pad_master {label} {
  expr {[dict exists $::pad_cells $label] ? [dict get $::pad_cells $label] : $::pad_cell}
}
proc add_pads {iterm first count label {step -0.6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  lassign [center [$iterm getInst]] x y
  set number $first
  for {set index 0} {$index < $count} {incr index} {
    # A removed pad behind a gate leaves its input net's name behind.
    incr number
    while {[$block findNet ${label}_pad_$number] ne "NULL" || [$block findInst ${label}_pad_${number}_buffer] ne "NULL"} {
      incr number
    }
    set pad_net [odb::dbNet_create $block ${label}_pad_$number]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      $iterm connect $pad_net
      set input $net
      set output $pad_net
    } else {
      $iterm connect $pad_net
      set input $pad_net
      set output $net
    }
    add_buffer ${label}_pad_${number}_buffer [pad_master $label] [expr {$x / $dbu + $step * ($number % 20)}] \
      [expr {$y / $dbu + 0.54 * (1 + $number / 20)}] $input $output
    set net $pad_net
  }
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Highest pad number of each delay chain, by its label
proc pad_numbers {block} {
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_pad_(\d+)_buffer$} [$inst getName] -> label number]} {
      if {![dict exists $numbers $label] || [dict get $numbers $label] < $number} {
        dict set numbers $label $number
      }
    }
  }
  return $numbers
}

# A gate's own chain sits ahead of its clock pin, or behind its output for
# the memory and checkpoint gates.
proc pad_load {net label} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match ${label}_pad_*_buffer [[[lindex $loads 0] getInst] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return NULL
}

proc chain_pads {iterm label} {
  set pads 0
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    while {[set pad [pad_load $net $label]] ne "NULL"} {
      incr pads
      set net [[$pad findITerm Y] getNet]
    }
    return $pads
  }
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ${label}_pad_*_buffer [[$driver getInst] getName]]} {
      return $pads
    }
    incr pads
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# CLOCK TAPS
# Lane pairs, the gates below the core gate, the ungated branches and the
# SRAMs, each by the names that post_cts.tcl gave their chains. The memory
# and checkpoint gates carry their chains behind the gate. The ckpt_clk gate
# clocks no register and stays on its checkpoint register's leaf.
proc clock_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^lane_tap_(\d+)_(\d+)_buffer$} $name -> first second]} {
      dict set taps $name [list [$inst findITerm A] lane_tap_${first}_${second} lane [list u_lane_$first u_lane_$second]]
    } elseif {[string match ICG* $master] && ![string match u_clock_unit.* $name] && \
              $name ne "u_ckpt_forward_gate.u_icg"} {
      dict set taps $name [list [$inst findITerm CLK] [legal_name $name] gate {}]
    } elseif {$name in {u_clock_unit.u_top_mem_gate.u_icg u_clock_unit.u_ckpt_gate.u_icg}} {
      dict set taps $name [list [$inst findITerm GCLK] [legal_name $name] divided {}]
    } elseif {[string match BUF* $master] && [dict exists $::pad_numbers [legal_name $name]] && \
              ![string match *_pad_*_buffer $name] && ![string match *_clock_buffer $name]} {
      lassign [tree_sinks [[$inst findITerm Y] getNet]] below registers gates
      if {[llength $registers] && ![llength $gates]} {
        dict set taps $name [list [$inst findITerm A] [legal_name $name] branch $registers]
      }
    } elseif {$master eq "fakeram_256x128"} {
      set buffer [$block findInst [legal_name $name]_clock_buffer]
      if {$buffer eq "NULL"} {
        continue
      }
      set drivers {}
      foreach pin [get_fanin -to [get_pins -filter "direction == input" $name/*] -startpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst_driver [$iterm getInst]
        if {[$inst_driver findITerm CLK] ne "NULL" && ![string match ICG* [[$inst_driver getMaster] getName]]} {
          lappend drivers [$inst_driver getName]/CLK
        }
      }
      dict set taps $name [list [$buffer findITerm A] [legal_name $name] sram [lsort -unique $drivers]]
    }
  }
  return $taps
}

proc tap_arrival {key entry} {
  lassign $entry iterm label kind data
  switch $kind {
    lane {
      return [mean [lmap lane $data {expr {[clock_arrival $lane/clk_core] + $::lane_insertion}}]]
    }
    gate - divided {
      set gate [[ord::get_db_block] findInst $key]
      return [register_mean [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 1]]
    }
    branch {
      return [register_mean $data]
    }
    sram {
      return [clock_arrival $key/clk]
    }
  }
}

# LANE LATENCY
# The lane views carry the lane's own insertion delay. Its midpoint (between
# the clock pin's min and max clock tree paths) is what a lane register adds
# to the arrival at the lane's clock pin.
proc lane_latency {library pin} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || ![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"" \
          $text -> value]} {
      utl::error FLW 984 "no $kind for $pin in $library"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
