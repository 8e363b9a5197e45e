name,figure,value
ssb_lane,bench_checkpoint_cycles,4096
ssb_lane,bench_halo_latency_cycles,12
ssb_lane,bench_replay_cycles,641
ssb_lane,bench_subvolume_cycles,544
ssb_lane,cell_area_um2,3361.16
ssb_lane,core_area_um2,8217.05
ssb_lane,die_area_um2,8398.08
ssb_lane,excepted_endpoints,0
ssb_lane,exceptions,2
ssb_lane,hold_slack_ns,0.011175
ssb_lane,period_ns,0.941
ssb_lane,power_mw,36.1116
ssb_lane,setup_slack_ns,0.01185
ssb_lane,synth_cells,18550
ssb_lane,timed_endpoints,19466
ssb_lane,wire_length_um,160019
yeadon_ssb,bench_checkpoint_cycles,4096
yeadon_ssb,bench_halo_latency_cycles,12
yeadon_ssb,bench_replay_cycles,641
yeadon_ssb,bench_subvolume_cycles,544
yeadon_ssb,cell_area_um2,10909.7
yeadon_ssb,core_area_um2,169431
yeadon_ssb,die_area_um2,171323
yeadon_ssb,excepted_endpoints,324
yeadon_ssb,exceptions,14
yeadon_ssb,hold_slack_ns,-0.034817
yeadon_ssb,max_delays_ns,0.941
yeadon_ssb,period_ns,0.941
yeadon_ssb,power_mw,537.755
yeadon_ssb,setup_slack_ns,-0.015101
yeadon_ssb,synth_cells,46235
yeadon_ssb,timed_endpoints,76348
yeadon_ssb,wire_length_um,1.38607e+06
