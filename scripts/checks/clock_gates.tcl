# HELD CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# which in shift leaves every register behind a gate unclocked. Where a port's
# case value reaches a gate as 1, the value is moved from the port onto each
# of its loads past the port's buffers and inverters, except the gate pins,
# which are left free. Each move is returned as {port value loads gate_pins}.
proc static_loads {pin value} {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load] || [$load is_hierarchical] || [$load is_top_level_port]} {
      continue
    }
    set cell [[$load instance] liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set output [get_pins -of_objects [$load instance] -filter "direction == output"]
      lappend loads {*}[static_loads $output [expr {[$cell is_inverter] ? 1 - $value : $value}]]
    } else {
      lappend loads [list $load $value]
    }
  }
  $pins finish
  return $loads
}

proc open_held_gates {} {
  set moves {}
  foreach port [get_ports -filter "direction == input" *] {
    set pin [[sta::top_instance] find_pin [get_full_name $port]]
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      continue
    }
    set loads [static_loads $pin $value]
    set gate_pins {}
    foreach load $loads {
      lassign $load load_pin load_value
      if {$load_value == 1 && [string match ICG* [get_property [$load_pin instance] ref_name]]
          && [get_property $load_pin lib_pin_name] in {ENA SE}} {
        lappend gate_pins $load_pin
      }
    }
    if {[llength $gate_pins] == 0} {
      continue
    }
    unset_case_analysis $port
    foreach load $loads {
      lassign $load load_pin load_value
      if {$load_pin ni $gate_pins} {
        set_case_analysis $load_value $load_pin
      }
    }
    lappend moves [list $port $value $loads $gate_pins]
  }
  return $moves
}

# The port's own case value again, in place of a move's.
proc close_held_gates {moves} {
  foreach move $moves {
    lassign $move port value loads gate_pins
    foreach load $loads {
      lassign $load load_pin load_value
      if {$load_pin ni $gate_pins} {
        unset_case_analysis $load_pin
      }
    }
    set_case_analysis $value $port
  }
}
