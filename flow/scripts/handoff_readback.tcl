# READ-BACK OF THE TOP'S VIEWS
# One sta session a corner (READBACK_CORNER) and a view (READBACK_VIEW): the
# Liberty view in a wrapper (model) or the flat netlist with its SPEF and the
# func mode's SDC (flat). Each must link and time a clock and a port path.
set handoff [file normalize $::env(HANDOFF_DIR)]
set corner $::env(READBACK_CORNER)
set view $::env(READBACK_VIEW)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set work [file normalize $::env(READBACK_WORK)]
file mkdir $work

# Netlist ports, one entry a bit
proc netlist_ports {netlist} {
  set stream [open $netlist r]
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;} $line \
           -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports [list $direction $name $name]
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
          lappend ports [list $direction "$name\[$bit\]" $name]
          if {$bit == $lsb} {
            break
          }
        }
      }
    } elseif {[regexp {^\s*(wire\s|(?!module\s)[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $stream
  return $ports
}

proc fail {message} {
  puts "READBACK FAIL: $message"
  exit 1
}

# Worst path of a set, reported, or a failure when none is timed
proc report_worst {title args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $title path"
  }
  set slack [[lindex $ends 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e30} {
    fail "$title path is not timed"
  }
  puts "READBACK $title path:"
  report_checks {*}$args -path_delay max -fields {slew cap fanout} -digits 1
}

set netlist $handoff/yeadon_ssb.v
set ports [netlist_ports $netlist]
if {[llength $ports] == 0} {
  fail "no ports read from $netlist"
}
set clocks {}
set stream [open $handoff/constraints/yeadon_ssb/func.sdc r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*create_clock\s.*\[get_ports\s+\w+\]\s*$} $line]} {
    lappend clocks $line
  }
}
close $stream

if {$view eq "model"} {
  # MODEL IN A WRAPPER
  read_liberty $handoff/yeadon_ssb_$corner.lib
  set cell [get_lib_cells -quiet */yeadon_ssb]
  if {[llength $cell] != 1} {
    fail "yeadon_ssb_$corner.lib has no cell yeadon_ssb"
  }

  # The view must have exactly the netlist's ports. Bus pins are compared by
  # their bits. write_timing_model gives the supplies plain input pins, which
  # the netlist does not have, so they are left out.
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {$name ni {VDD VSS} && [get_property $pin direction] in {input output bidirect}} {
      lappend lib_pins $name
    }
  }
  set buses [lsort -unique [lmap name $lib_pins {
    if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue
    set bus
  }]]
  set lib_pins [lmap name $lib_pins {if {$name in $buses} continue; set name}]
  set port_names [lmap port $ports {lindex $port 1}]
  set missing [lmap name $port_names {if {$name in $lib_pins} continue; set name}]
  set extra [lmap name $lib_pins {if {$name in $port_names} continue; set name}]
  if {[llength $missing] || [llength $extra]} {
    fail "view and netlist ports differ: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  puts "READBACK model: [llength $port_names] pins match the netlist's ports"

  set buses [dict create]
  foreach port $ports {
    lassign $port direction bit name
    dict set buses $name $direction
  }
  set wrapper [open $work/wrapper_$corner.v w]
  puts $wrapper "module handoff_wrapper ([join [dict keys $buses] {, }]);"
  foreach port $ports {
    lassign $port direction bit name
    if {$bit eq $name} {
      puts $wrapper "  $direction $name;"
    }
  }
  set widths [dict create]
  foreach port $ports {
    lassign $port direction bit name
    if {$bit ne $name} {
      regexp {\[(\d+)\]$} $bit -> index
      dict lappend widths $name $index
    }
  }
  dict for {name indices} $widths {
    puts $wrapper "  [dict get $buses $name] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
  puts $wrapper "  yeadon_ssb u_top ([join [lmap name [dict keys $buses] {format {.%s(%s)} $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper_$corner.v
  link_design handoff_wrapper

  # The func mode's primary clocks on the wrapper's ports, and the stencil
  # port at the start of the core cycle. The clocks are propagated, because
  # with ideal clocks the view's arcs are shifted by its clock tree delay.
  foreach line $clocks {
    eval $line
  }
  set_propagated_clock [all_clocks]
  set stencil_inputs [get_ports -filter "direction == input" sten_*]
  set stencil_outputs [get_ports -filter "direction == output" sten_*]
  set_input_delay 0 -clock clk_core $stencil_inputs
  set_output_delay 0 -clock clk_core $stencil_outputs

  report_worst "clock" -from [get_pins u_top/clk_core] -to $stencil_outputs
  report_worst "port" -from $stencil_inputs
} else {
  # FLAT TOP
  set libraries [glob $::env(READBACK_LIBRARIES)/asap7sc7p5t_*_{LVT,SLVT}_${corner_tag}_nldm_2*.lib*]
  if {[llength $libraries] != 10} {
    fail "expected 10 standard cell libraries at $corner_tag, found [llength $libraries]"
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_liberty $::env(READBACK_LIBRARIES)/fakeram_256x128.lib
  read_liberty $handoff/ssb_lane_$corner.lib
  read_verilog $netlist
  link_design yeadon_ssb
  read_spef $handoff/yeadon_ssb_$corner.spef

  # The SDC files use paths from the project's root, which the hand-off
  # folder repeats.
  set ::clock_tree_built 1
  cd $handoff
  read_sdc constraints/yeadon_ssb/func.sdc
  read_sdc constraints/yeadon_ssb/test_controls.sdc

  set core_data_pins [all_registers -clock clk_core -data_pins]
  report_worst "clock" -from [all_registers -clock clk_core -clock_pins] -to $core_data_pins
  report_worst "port" -from [get_ports -filter "direction == input" sten_*] -to $core_data_pins
}
puts "READBACK PASS: $view at $corner"
