# REGISTER LATENCY
# A register's latency is the late arrival of the rising clock at its clock
# pin, at the worst corner loaded. Macros are left out: their clock pins are
# placed ahead of the registers on purpose.
proc ::register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc ::pin_latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ::mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Registers of a clock that launch into any of the given pins
proc ::launching_clock_pins {clock pins} {
  set launch {}
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set launch_clock [get_property $path_end startpoint_clock]
    if {$launch_clock eq "" || [get_property $launch_clock name] ne $clock} {
      continue
    }
    set inst [get_cells -of_objects [get_property $path_end startpoint]]
    lappend launch {*}[get_pins -of_objects $inst -filter "is_register_clock"]
  }
  return [lsort -unique $launch]
}
