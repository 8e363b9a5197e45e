# CLK_CORE (times in ps, loads in fF)
create_clock -name clk_core -period 10000 [get_ports clk_core]

# CLK_MEM AND CLK_CKPT
# test_mode holds every clock gate open, so the divided clocks are clk_core
# passed through the same gates.
set mem_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_unit*mem_gate*]
set ckpt_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_unit*ckpt_gate*]
set mem_gate_outputs [get_pins -of_objects $mem_gates -filter "direction == output"]
set ckpt_gate_outputs [get_pins -of_objects $ckpt_gates -filter "direction == output"]
if {[llength $mem_gate_outputs] != 9 || [llength $ckpt_gate_outputs] != 1} {
  error "shift.sdc: expected 9 clk_mem gates and 1 clk_ckpt gate in the clock unit, found [llength $mem_gate_outputs] and [llength $ckpt_gate_outputs]"
}
create_generated_clock -name clk_mem -source [get_ports clk_core] -divide_by 1 $mem_gate_outputs
create_generated_clock -name clk_ckpt -source [get_ports clk_core] -divide_by 1 $ckpt_gate_outputs

# PCLK
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/yeadon_ssb/forwarded.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift: every clock gate open, resets straight from their ports, scan flops
# take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port has 2 ns of the shift cycle outside, against the clock of its
# interface. The resets, which test_mode passes straight to the flops, count
# against clk_core and pclk. Each scan chain counts against its own domain:
# lane k has chains 12k to 12k+5 on clk_core and 12k+6 to 12k+11 on clk_mem,
# and the top has 96 and 97 on pclk, 98 to 125 on clk_core and 126 and 127 on
# clk_ckpt (the flows' SCAN_CHAINS).
set ports [dict create clk_core {sten_* rst_core_n rst_mem_n rst_ckpt_n} \
  clk_mem {fab*_req_* fab*_rsp_* fab*_phase fab*_rst_n} clk_ckpt {ckpt_valid ckpt_ready ckpt_data* ckpt_addr* \
  ckpt_last ckpt_poison ckpt_phase} pclk {apb_* presetn}]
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
  dict lappend ports $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {clock names} $ports {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $names]
  set outputs [get_ports -quiet -filter "direction == output" $names]
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 2000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# APB CROSSINGS
# pclk stays asynchronous to clk_core in shift too. The functional paths
# between them run through the bridge's synchronizers or carry held data, so
# they keep the functional bound of one core cycle without clock latency and
# no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
