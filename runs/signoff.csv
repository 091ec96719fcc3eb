name,figure,value
twe_top,bench_bank0_cycles_per_document,255.62
twe_top,bench_cycles_per_document,255.81
twe_top,bench_loop_cycles,6
twe_top,bench_loop_cycles_per_document,288
twe_top,bench_virus_cycles_per_document,268
twe_top,bench_virus_from_ns,13430.5
twe_top,bench_virus_to_ns,25810.5
twe_top,cell_area_um2,3674.09
twe_top,core_area_um2,111735
twe_top,die_area_um2,112479
twe_top,excepted_endpoints,176
twe_top,exceptions,10
twe_top,hold_slack_ns,0.003767
twe_top,max_delays_ns,1
twe_top,period_ns,1
twe_top,power_mw,102.909
twe_top,setup_slack_ns,0.036456
twe_top,synth_cells,19609
twe_top,timed_endpoints,20036
twe_top,wire_length_um,249676
twe_walker,bench_bank0_cycles_per_document,255.62
twe_walker,bench_cycles_per_document,255.81
twe_walker,bench_loop_cycles,6
twe_walker,bench_loop_cycles_per_document,288
twe_walker,bench_virus_cycles_per_document,268
twe_walker,bench_virus_from_ns,13430.5
twe_walker,bench_virus_to_ns,25810.5
twe_walker,cell_area_um2,5257.62
twe_walker,core_area_um2,21609.2
twe_walker,die_area_um2,22258.2
twe_walker,excepted_endpoints,0
twe_walker,exceptions,4
twe_walker,hold_slack_ns,0.011071
twe_walker,period_ns,1
twe_walker,power_mw,23.4899
twe_walker,setup_slack_ns,0.020127
twe_walker,synth_cells,29691
twe_walker,timed_endpoints,29118
twe_walker,wire_length_um,220272
