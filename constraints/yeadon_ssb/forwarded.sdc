# FORWARDED CLOCKS
# Each lane passes its clk_mem to fab<k>_clk through a gate at its south edge,
# and the top passes clk_ckpt to ckpt_clk through a gate beside the checkpoint
# port registers. They are left out while the flow reads the constraints
# before the tree, so that the tree builder never meets a clock defined on an
# output port. Each names its master clock, because OpenSTA's own search for
# it from the source pin did not end on the lane after its tree.
if {!([info exists ::clock_tree_built] && !$::clock_tree_built)} {
  for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name fab${lane}_clk -source [get_pins u_lane_$lane/clk_mem] -master_clock clk_mem \
      -divide_by 1 [get_ports fab${lane}_clk]
  }

  set forward_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ckpt_forward_gate*]
  if {[llength $forward_gate] != 1} {
    error "forwarded.sdc: expected 1 ckpt_clk forward gate, found [llength $forward_gate]"
  }
  create_generated_clock -name ckpt_clk -source [get_pins [get_full_name $forward_gate]/CLK] -master_clock clk_ckpt \
    -divide_by 1 [get_ports ckpt_clk]
}
