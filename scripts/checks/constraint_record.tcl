# CONSTRAINT RECORD
# Each clock, case value, exception, uncertainty and derate that read_sdc
# sets, one line for each object, with objects by name, options sorted and
# numbers to three places. The committed SDC and write_sdc's copy of it give
# the same lines when the copy has kept them all. Port delays, loads and
# drivers are left out, since the copy is made to resolve the port delays.
namespace eval ::constraint_record {
  variable lines {}
  variable depth 0
  variable commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_groups set_clock_sense set_sense set_case_analysis set_false_path set_max_delay set_min_delay
    set_multicycle_path set_disable_timing set_timing_derate set_ideal_network set_max_time_borrow
  }
  variable keyed {
    -name -period -waveform -source -edges -divide_by -multiply_by -master_clock -edge_shift
    -from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
    -group -clock -clocks -pulse -comment
  }

  proc object_name {handle} {
    if {[regexp {_p_Clock$} $handle]} {
      return [sta::get_name $handle]
    }
    if {[regexp {_p_LibertyCell$} $handle]} {
      return [[$handle liberty_library] name]/[$handle name]
    }
    return [sta::get_full_name $handle]
  }

  # A word that holds objects becomes their sorted names, a number is
  # rounded, and any other word stays as written.
  proc word {text} {
    set flat [concat {*}$text]
    if {[llength $flat] && [llength [lsearch -all -not -regexp $flat {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0} {
      return [join [lsort -unique [lmap handle $flat {object_name $handle}]] ,]
    }
    if {[llength $text] > 1} {
      return [join [lmap part $text {word $part}] " "]
    }
    if {[string is double -strict $text]} {
      return [format %.3f $text]
    }
    return $text
  }

  proc enter {call operation} {
    variable depth
    variable lines
    variable keyed
    if {[incr depth] > 1} {
      return
    }
    set command [lindex $call 0]
    set flags {}
    set keys {}
    set positions {}
    set words [lrange $call 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
      set text [lindex $words $index]
      if {$text in $keyed} {
        incr index
        lappend keys "$text [word [lindex $words $index]]"
      } elseif {[regexp {^-[a-z_]+$} $text]} {
        lappend flags $text
      } else {
        lappend positions $text
      }
    }

    # A derate with no type flag stands for cell and net delays, or for cell
    # delays alone on cells.
    set types [list [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]]
    if {$command eq "set_timing_derate" && ![llength [lindex $types 0]]} {
      set types [expr {[llength $positions] > 1 ? {-cell_delay} : {-cell_delay -net_delay}}]
    }
    set flags [lsearch -all -inline -not -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]

    # Commands on a list of objects give one line for each.
    set objects [list {}]
    if {$command in {set_propagated_clock set_clock_uncertainty set_case_analysis set_timing_derate
                     set_clock_latency set_disable_timing set_ideal_network set_sense set_clock_sense}
        && [llength $positions]} {
      set objects [split [word [lindex $positions end]] ,]
      set positions [lrange $positions 0 end-1]
    }
    set values [lmap text $positions {word $text}]
    foreach type $types {
      foreach object $objects {
        lappend lines [string trim [join [list $command {*}[lsort [concat $flags $type]] {*}[lsort $keys] {*}$values $object] " "]]
      }
    }
  }

  proc leave {args} {
    variable depth
    incr depth -1
  }

  proc start {} {
    variable commands
    foreach command $commands {
      if {[info commands ::$command] ne ""} {
        trace add execution ::$command enter ::constraint_record::enter
        trace add execution ::$command leave ::constraint_record::leave
      }
    }
  }

  proc stop {} {
    variable commands
    foreach command $commands {
      if {[info commands ::$command] ne ""} {
        trace remove execution ::$command enter ::constraint_record::enter
        trace remove execution ::$command leave ::constraint_record::leave
      }
    }
    variable lines
    return [lsort -unique $lines]
  }
}
