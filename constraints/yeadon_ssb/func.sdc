# CLK_CORE (times in ps, loads in fF)
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_MEM AND CLK_CKPT
# Both are clk_core passed by a clock gate every second or fourth cycle, so the
# high phase stays half a core cycle long (edges 1, 2, 5 and 1, 2, 9). There is
# one clk_mem gate beside each lane and one for the top's own memory-side flops.
set mem_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_unit*mem_gate*]
set ckpt_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_unit*ckpt_gate*]
set mem_gate_outputs [get_pins -of_objects $mem_gates -filter "direction == output"]
set ckpt_gate_outputs [get_pins -of_objects $ckpt_gates -filter "direction == output"]
if {[llength $mem_gate_outputs] != 9 || [llength $ckpt_gate_outputs] != 1} {
  error "func.sdc: expected 9 clk_mem gates and 1 clk_ckpt gate in the clock unit, found [llength $mem_gate_outputs] and [llength $ckpt_gate_outputs]"
}

create_generated_clock -name clk_mem -source [get_ports clk_core] -edges {1 2 5} $mem_gate_outputs
set_clock_uncertainty -setup 56.5 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

create_generated_clock -name clk_ckpt -source [get_ports clk_core] -edges {1 2 9} $ckpt_gate_outputs
set_clock_uncertainty -setup 113 [get_clocks clk_ckpt]
set_clock_uncertainty -hold 8 [get_clocks clk_ckpt]

# PCLK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

source constraints/yeadon_ssb/forwarded.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional operation: every clock gate follows its enable and the reset
# synchronizers are in the path. Sign-off's func mode also holds scan_en low
# (test_controls.sdc), so that the scan flops take D. The layout flow reads
# flow.sdc, which leaves scan_en free, so that its net gets a buffer tree and
# the shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]

# DERATES
# 5% on cells and nets. The SRAM macros have typical views only, so they get
# 10% on their delays and on their setup and hold checks, which makes the
# 50 ps hold of every macro input 55 ps.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late 1.10 -cell_check $cells
  }
}

# DRIVERS AND LOADS
# The timing views leave the driver out (views.sdc), because
# write_timing_model would count it into every arc of the view.
if {![info exists top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [get_ports -filter "direction == output" {fab* ckpt_* apb_* scan_out*}]
set_load 3 [get_ports -filter "direction == output" sten_*]

source /opt/signoff/sdc.tcl

# FABRIC PORTS (clk_mem)
# The data is budgeted from the mean clk_mem arrival, as the specification's
# port limits count, not from the fab<k>_clk pins.
set fabric_clock [at_mean_arrival clk_mem]
set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" {fab*_req_* fab*_rsp_ready fab*_phase fab*_rst_n}]
set_input_delay {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# STENCIL PORT (clk_core)
set core_clock [at_mean_arrival clk_core]
set stencil_inputs [get_ports -filter "direction == input" sten_*]
set stencil_outputs [get_ports -filter "direction == output" sten_*]
set_input_delay {*}$core_clock -max 350 $stencil_inputs
set_input_delay {*}$core_clock -min 0 $stencil_inputs
set_output_delay {*}$core_clock -max 350 $stencil_outputs
set_output_delay {*}$core_clock -min 0 $stencil_outputs

# CHECKPOINT PORT (clk_ckpt)
# Budgeted from the mean clk_ckpt arrival, not from the ckpt_clk pin.
set checkpoint_clock [at_mean_arrival clk_ckpt]
set checkpoint_inputs [get_ports -filter "direction == input" ckpt_*]
set checkpoint_outputs [get_ports {ckpt_valid ckpt_data* ckpt_addr* ckpt_last ckpt_poison ckpt_phase}]
set_input_delay {*}$checkpoint_clock -max 1500 $checkpoint_inputs
set_input_delay {*}$checkpoint_clock -min 0 $checkpoint_inputs
set_output_delay {*}$checkpoint_clock -max 1500 $checkpoint_outputs
set_output_delay {*}$checkpoint_clock -min 0 $checkpoint_outputs

# APB PORT (pclk)
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN CHAIN PORTS
# With scan_en at 0 the chain inputs are still held to the scan flops' SI
# checks, which keeps their hold repair in the functional run. A third of each
# chain's clock is given to the tester side. Each chain stays in one domain:
# lane k has chains 12k to 12k+5 on clk_core and 12k+6 to 12k+11 on clk_mem,
# and the top has 96 and 97 on pclk, 98 to 125 on clk_core and 126 and 127 on
# clk_ckpt (the flows' SCAN_CHAINS).
set scan_ports [dict create clk_core {} clk_mem {} clk_ckpt {} pclk {}]
for {set chain 0} {$chain < 128} {incr chain} {
  if {$chain < 96} {
    set clock [expr {$chain % 12 < 6 ? "clk_core" : "clk_mem"}]
  } elseif {$chain < 98} {
    set clock pclk
  } elseif {$chain < 126} {
    set clock clk_core
  } else {
    set clock clk_ckpt
  }
  dict lappend scan_ports $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach {clock budget} {clk_core 310 clk_mem 620 clk_ckpt 1250 pclk 3300} {
  set ports [dict get $scan_ports $clock]
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set scan_clock [at_mean_arrival $clock]
  set_input_delay {*}$scan_clock -max $budget $inputs
  set_input_delay {*}$scan_clock -min 0 $inputs
  set_output_delay {*}$scan_clock -max $budget $outputs
  set_output_delay {*}$scan_clock -min 0 $outputs
}

# RESETS
# The four reset pins are asynchronous. In this mode each reaches only the first
# stage of its synchronizer, which samples it as data, so the path is bounded to
# one core cycle without clock latency and has no hold check. The internal
# resets leave release registers on their own domains' clocks and are timed as
# ordinary data.
set reset_ports [get_ports {rst_core_n rst_mem_n rst_ckpt_n presetn}]
set reset_first_stages [get_cells -hierarchical *_reset*u_sync*meta_q*]
if {[llength $reset_first_stages] != 4} {
  error "func.sdc: expected 4 reset synchronizer first stages, found [llength $reset_first_stages]"
}
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_mem_n rst_ckpt_n}]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 941 -ignore_clock_latency -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports -to $reset_first_stages

# APB CROSSINGS
# pclk is asynchronous to clk_core. Every path between them runs through the
# bridge's two-flop synchronizers or carries data held stable for the whole
# handshake, so it is bounded to one core cycle without clock latency and has
# no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
