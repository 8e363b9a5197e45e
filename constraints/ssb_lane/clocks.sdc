# CLOCKS
# Both clocks come from gates of the same cell at the top. clk_mem is clk_core
# divided by 2, with its rising edges on clk_core's at time 0, so every path
# between them is timed at one core cycle.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem  -period $mem_period  [get_ports clk_mem]

# FORWARDED CLOCK
# fab_clk is clk_mem through the forward gate at the south edge. It is left out
# while the flow reads the constraints before the tree, so that the tree
# builder never meets a clock defined on an output port. The master clock is
# named, because OpenSTA's own search for it from the source pin did not end
# within ten minutes after the tree. The timing views leave it out too, because
# write_timing_model then relates the fab_clk pin to itself and drops its arc
# from clk_mem.
if {!([info exists ::clock_tree_built] && !$::clock_tree_built) && ![info exists lane_views]} {
  set forward_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_fab_clock_gate*]
  if {[llength $forward_gate] != 1} {
    error "clocks.sdc: expected 1 fab_clk forward gate, found [llength $forward_gate]"
  }
  create_generated_clock -name fab_clk -source [get_pins [get_full_name $forward_gate]/CLK] -master_clock clk_mem \
    -divide_by 1 [get_ports fab_clk]
}

set_clock_uncertainty -setup $core_setup_unc [get_clocks clk_core]
set_clock_uncertainty -setup $mem_setup_unc  [get_clocks clk_mem]
set_clock_uncertainty -hold  8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The queue macro has a typical view only, so it gets twice the derate at
# both corners. Its setup and hold requirements both grow by 10%, which
# makes the 50 ps hold of every input 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
