name,figure,value
cheadle_lsu,bench_issue_to_l1_cycles,11
cheadle_lsu,bench_load_interval_cycles,2
cheadle_lsu,bench_passthrough_cycles,2
cheadle_lsu,cell_area_um2,50805
cheadle_lsu,core_area_um2,499073
cheadle_lsu,die_area_um2,500643
cheadle_lsu,power_mw,356.751
cheadle_lsu,synth_cells,173011
lsu_slice,bench_issue_to_l1_cycles,11
lsu_slice,bench_load_interval_cycles,2
lsu_slice,bench_passthrough_cycles,2
lsu_slice,cell_area_um2,11388.4
lsu_slice,core_area_um2,27324.3
lsu_slice,die_area_um2,27689.2
lsu_slice,excepted_endpoints,0
lsu_slice,exceptions,2
lsu_slice,hold_slack_ns,0.004366
lsu_slice,period_ns,0.943
lsu_slice,power_mw,30.5838
lsu_slice,setup_slack_ns,0.003801
lsu_slice,synth_cells,72659
lsu_slice,timed_endpoints,42822
lsu_slice,wire_length_um,547781
