# LIBERTY BY CORNER
# Five standard cell libraries for each Vt, then the macro views, which are
# typical only and so serve both corners.
proc corner_libraries {corner vts macro_libs} {
  set tag [dict get {ss SS ff FF tt TT} $corner]
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $vts {
    set found [lsort [glob -nocomplain $dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]]
    if {[llength $found] != 5} {
      error "expected 5 $vt $tag libraries in $dir, found [llength $found]"
    }
    lappend files {*}$found
  }
  foreach file $macro_libs {
    if {![file exists $file]} {
      error "macro view $file not found"
    }
    lappend files $file
  }
  return $files
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
