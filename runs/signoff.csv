name,figure,value
nsc_core,bench_idle_end_ns,15297
nsc_core,bench_idle_start_ns,12567
nsc_core,bench_load10_end_ns,29944
nsc_core,bench_load10_start_ns,26657
nsc_core,bench_synaptic_updates_per_cycle,256
nsc_core,bench_tick_cycles,295
nsc_core,bench_workload_end_ns,84969
nsc_core,bench_workload_start_ns,81589
nsc_core,cell_area_um2,2632.14
nsc_core,core_area_um2,140114
nsc_core,die_area_um2,146940
nsc_core,excepted_endpoints,344
nsc_core,exceptions,18
nsc_core,hold_slack_ns,0.002746
nsc_core,max_delays_ns,12.909
nsc_core,period_ns,0.909
nsc_core,power_mw,99.4058
nsc_core,setup_slack_ns,0.015396
nsc_core,synth_cells,16302
nsc_core,timed_endpoints,13980
nsc_core,wire_length_um,256104
nsc_tile,bench_idle_end_ns,15297
nsc_tile,bench_idle_start_ns,12567
nsc_tile,bench_load10_end_ns,29944
nsc_tile,bench_load10_start_ns,26657
nsc_tile,bench_synaptic_updates_per_cycle,256
nsc_tile,bench_tick_cycles,295
nsc_tile,bench_workload_end_ns,84969
nsc_tile,bench_workload_start_ns,81589
nsc_tile,cell_area_um2,3447.16
nsc_tile,core_area_um2,5612.48
nsc_tile,die_area_um2,5960.3
nsc_tile,excepted_endpoints,0
nsc_tile,exceptions,2
nsc_tile,hold_slack_ns,0.011573
nsc_tile,period_ns,0.909
nsc_tile,power_mw,6.02395
nsc_tile,setup_slack_ns,0.012567
nsc_tile,synth_cells,23477
nsc_tile,timed_endpoints,13864
nsc_tile,wire_length_um,183589
