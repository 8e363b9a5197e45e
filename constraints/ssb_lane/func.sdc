# MODE func
set core_period     941
set mem_period      1882
set core_setup_unc  28.3
set mem_setup_unc   56.5
source constraints/ssb_lane/clocks.sdc
source constraints/ssb_lane/electrical.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mem_clock  [at_mean_arrival clk_mem]

source constraints/ssb_lane/fabric.sdc
source constraints/ssb_lane/status.sdc
source constraints/ssb_lane/scheduler.sdc
source constraints/ssb_lane/line.sdc
source constraints/ssb_lane/resets.sdc
source constraints/ssb_lane/scan.sdc
