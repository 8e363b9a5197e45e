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

# TREE TAPS
# Nets of a clock's tree from its port down through buffers, ending at the
# first clock gate or register
proc ::tree_nets {block port} {
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock arrival at the driver of a tree net, 0 at the port
proc ::net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

# Distance in um from a point to the nearest cell on a net
proc ::net_distance {net x y dbu} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# Tree net whose arrival, plus the delay below the tap and 0.3 ps/um of
# wire, comes nearest the target; each um of wire also costs 0.2 ps.
proc ::choose_tap {nets x y dbu target delay} {
  set best ""
  set best_cost 1e9
  foreach net $nets {
    set distance [net_distance $net $x $y $dbu]
    set predicted [expr {[net_arrival $net] + $delay + 0.3 * $distance}]
    set cost [expr {abs($predicted - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $predicted]
      set best_cost $cost
    }
  }
  return $best
}

# Register clock pins below a clock gate, through the buffers of its tree
proc ::gate_clock_pins {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {![$master isBlock]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Ungated clk_mem registers of the fabric port: those that launch into its
# outputs or capture from its inputs and hang on a net of the clk_mem tree
proc ::fabric_port_registers {block} {
  set mem_tree [tree_nets $block clk_mem]
  set pins [launching_clock_pins clk_mem [get_ports -filter "direction == output" {fab_req_* fab_rsp_ready fab_phase fab_rst_n}]]
  foreach path_end [find_timing_paths -from [get_ports fab_* -filter "direction == input"] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [get_cells -of_objects [get_property $path_end endpoint]]
    lappend pins {*}[get_pins -of_objects $inst -filter "is_register_clock"]
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [lsearch -exact $mem_tree [$iterm getNet]] < 0} {
      continue
    }
    lappend registers $pin
  }
  return $registers
}
