# TIMING REPAIR AFTER THE TREE, ONE CORNER A SESSION
# With both corners loaded, the timer gives clk_mem and clk_ckpt the slow
# corner's latency up to their gates at the fast corner too, and the fast
# corner's early latency at the slow one. That put hundreds of picoseconds of
# false hold and setup misses on every lane's fabric port, so repair runs in a
# session of its own for each corner, as sign-off times them. The slow corner
# repairs setup and then hold, the fast corner hold only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# CELLS
# A session of ORFS's 'make run' sets no dont-use list of its own, so the
# flow's list is set here. In run T18 every hold buffer of this step was an
# HB4xp67 (10,798 of them), which that list bars with the other xp cells,
# and two NAND2x1p5 came in by setup repair. The HB delay cells are freed
# for hold repair, as in the lane's tree step.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

if {$::env(CORNERS) eq "slow"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing_helper -setup
}

# HOLD, GUARDED FOR SETUP
# Hold repair puts its delay on the first net of a path that has slack for
# it, often a stem that a setup-critical path shares. With the flow's setup
# margin of 0 it did so on placement estimates at SS, and at FF on the fast
# corner's setup slack, a few hundred ps above the slow corner's on a long
# path. In run T21 at global route, sten_ready took 205 ps of hold delay at SS
# ahead of all its loads (the output slots' head_q -81.8 ps) and
# u_ckpt_stage.write_row_q[2] 101 ps (a register read, -94.5 ps). A hold
# buffer may go only where setup slack stays above the guard: at SS the
# setup lost from placement to global route (about 100 ps on those paths),
# at FF that plus what a 1,000 ps path gains from SS to FF (about 0.375 of
# it) and the delay cell's own growth to SS.
set guard [dict get [list slow $::env(HOLD_SETUP_GUARD_SLOW) fast $::env(HOLD_SETUP_GUARD_FAST)] $::env(CORNERS)]
set ::env(SETUP_SLACK_MARGIN) $guard
repair_timing_helper -hold
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
