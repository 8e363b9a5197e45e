# TIMING VIEWS
# Run through ORFS's 'make run' once a corner (CORNERS=slow, fast or typical).
# With several corners loaded, every view gets the slow clock-to-output.
# VIEWS_ODB names a database outside the run folder (the hand-off) and
# VIEWS_SPEF an extraction that the session writes itself.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
set odb [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
read_db $odb

# PARASITICS
# The platform's extraction rules have one process corner, so every timing
# corner gets the same parasitics.
if {[info exists ::env(VIEWS_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
  file delete $::env(DESIGN_NAME).totCap
  read_spef $::env(VIEWS_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The level above adds its own source latency to the clock pins. Generated
# clocks keep theirs, which runs through the block's own tree.
set_clock_latency -source 0 [get_clocks -filter "is_generated == 0"]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set lef_corner [expr {[info exists ::env(VIEWS_LEF_CORNER)] ? $::env(VIEWS_LEF_CORNER) : "slow"}]
if {$corner eq $lef_corner} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
