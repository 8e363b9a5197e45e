source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/constraint_record.tcl
source [file dirname [info script]]/clock_gates.tcl
suppress_msg 1212

set level [required_env CHECK_LEVEL]
set mode [required_env CHECK_MODE]
set corner [required_env CHECK_CORNER]
set sdc [required_env CHECK_SDC]
set out [required_env CHECK_OUT]
file mkdir $out

# LIBRARIES AND DATABASE
# Sign-off's own session: the level's final database, with blocks and macros
# by their Liberty. The database tells the mean clock arrival which masters
# are blocks, whose registers it leaves out.
foreach file [corner_libraries $corner [required_env CHECK_VT] [required_env CHECK_MACRO_LIBS]] {
  read_liberty $file
}
set database [required_env CHECK_ODB]
if {![file exists $database]} {
  error "database $database not found"
}
read_db $database

set spef [required_env CHECK_SPEF]
if {![file exists $spef]} {
  error "SPEF $spef not found"
}
read_spef $spef

# CONSTRAINTS
# Sign-off times the registers behind a clock gate whose enable is held at 1
# and counts them in the mean clock arrival, where OpenSTA would leave them
# unclocked. Each case value that holds a gate is therefore moved off it as
# soon as the SDC sets it (clock_gates.tcl), and put back on its port before
# the SDC is written. The moves are kept out of the record.
set held_moves {}
proc open_after_case {args} {
  incr ::constraint_record::depth
  lappend ::held_moves {*}[open_held_gates]
  incr ::constraint_record::depth -1
}

set ::clock_tree_built [required_env CHECK_CLOCK_TREE_BUILT]
::constraint_record::start
trace add execution set_case_analysis leave open_after_case
foreach file $sdc {
  read_sdc $file
}
trace remove execution set_case_analysis leave open_after_case
set record [::constraint_record::stop]

# Once the tree is built, the mean clock arrival sets every clock
# propagated, which the written copy then states, so the record does too.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    lappend record "set_propagated_clock [get_name $clock]"
  }
  set record [lsort -unique $record]
}

# RESOLVED COPY
# write_sdc gives every port delay its number and reference pin, so that a
# session without the database reads the budgets that this one placed.
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [expr {[mean_clock_arrival $clock] / [sta::time_sta_ui 1e-12]}]
}
close_held_gates $held_moves
write_sdc -digits 6 $out/resolved.sdc

set handle [open $out/constraints.txt w]
foreach line $record {
  puts $handle $line
}
puts $handle end
close $handle

# REFERENCES
# The mean of each clock with the gates open, the register that its port
# delays count from, and the number of delays that do. A clock with no port
# delay has no line.
set pins {}
set file [open $out/resolved.sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
         $line -> side clock pin]} {
    dict lappend pins $clock $pin
  }
}
close $file

set references [open $out/references.txt w]
foreach clock [lsort [dict keys $pins]] {
  set found [lsort -unique [dict get $pins $clock]]
  if {[llength $found] > 1} {
    error "$clock: port delays count from more than one pin: $found"
  }
  set mean [dict get $means $clock]
  puts $references [format "reference %s %s %.1f %d" $clock [lindex $found 0] $mean [llength [dict get $pins $clock]]]
}
puts $references end
close $references

puts "port reference $level $mode $corner: written to $out"
