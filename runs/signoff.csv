name,figure,value
twe_walker,bench_bank0_cycles_per_document,255.62
twe_walker,bench_cycles_per_document,255.81
twe_walker,bench_loop_cycles,6
twe_walker,bench_loop_cycles_per_document,288
twe_walker,bench_virus_cycles_per_document,268
twe_walker,bench_virus_from_ns,13430.5
twe_walker,bench_virus_to_ns,25810.5
twe_walker,cell_area_um2,5342.33
twe_walker,core_area_um2,21609.2
twe_walker,die_area_um2,22258.2
twe_walker,excepted_endpoints,0
twe_walker,exceptions,4
twe_walker,hold_slack_ns,0.002252
twe_walker,period_ns,1
twe_walker,power_mw,23.3867
twe_walker,setup_slack_ns,0.02017
twe_walker,synth_cells,29789
twe_walker,timed_endpoints,29118
twe_walker,wire_length_um,226326
