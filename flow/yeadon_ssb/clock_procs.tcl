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
set ::pad_cell BUFx2_ASAP7_75t_L
proc add_pads {iterm first count label {step -0.6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  lassign [center [$iterm getInst]] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$first + $index + 1}]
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
    add_buffer ${label}_pad_${number}_buffer $::pad_cell [expr {$x / $dbu + $step * ($number % 20)}] \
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
