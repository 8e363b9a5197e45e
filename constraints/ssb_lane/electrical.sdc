# DRIVERS AND LOADS
# Every lane port faces a BUFx4 or a flop input at the top. Loads are set
# before any budget, because at_mean_arrival times the design. The timing
# views leave the driver out (views.sdc), since write_timing_model would count
# it into every arc of the view.
if {![info exists lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
