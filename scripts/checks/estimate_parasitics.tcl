source [file dirname [info script]]/libraries.tcl

set database [required_env ESTIMATE_DB]
set out [required_env ESTIMATE_OUT]
if {![file exists $database]} {
  error "$database not found"
}
file mkdir [file dirname $out]

foreach file [corner_libraries ss [required_env CHECK_VT] [required_env CHECK_MACRO_LIBS]] {
  read_liberty $file
}
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PHYSICAL CELLS OUT
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v

# ESTIMATED SPEF
# The first line marks the file as an estimate, and the flat session reports
# every figure that rests on it as one.
estimate_parasitics -placement -spef_file $out.raw.spef
set raw [open $out.raw.spef]
set spef [open $out.spef w]
puts $spef "// estimate_parasitics -placement of $database"
fcopy $raw $spef
close $raw
close $spef
file delete $out.raw.spef
puts "estimate written: $out.v $out.spef"
