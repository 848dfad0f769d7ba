name,figure,value
mrr_slice,bench_cycles,156285
mrr_slice,bench_latency_cycles,9
mrr_slice,bench_lookups_per_cycle,4
mrr_slice,cell_area_um2,2712.58
mrr_slice,core_area_um2,8831.25
mrr_slice,die_area_um2,11751.5
mrr_slice,excepted_endpoints,6
mrr_slice,exceptions,4
mrr_slice,hold_slack_ns,0.009074
mrr_slice,max_delays_ns,0.941
mrr_slice,period_ns,0.941
mrr_slice,power_mw,45.8821
mrr_slice,setup_slack_ns,0.159767
mrr_slice,synth_cells,14001
mrr_slice,timed_endpoints,17570
mrr_slice,wire_length_um,146411
mrr_slice_eco,bench_cycles,156285
mrr_slice_eco,bench_latency_cycles,9
mrr_slice_eco,bench_lookups_per_cycle,4
mrr_slice_eco,cell_area_um2,2712.58
mrr_slice_eco,core_area_um2,8831.25
mrr_slice_eco,die_area_um2,11751.5
mrr_slice_eco,eco_cells,0
mrr_slice_eco,eco_cells_added,0
mrr_slice_eco,eco_cells_moved,0
mrr_slice_eco,eco_cells_removed,0
mrr_slice_eco,eco_cells_resized,0
mrr_slice_eco,excepted_endpoints,6
mrr_slice_eco,exceptions,4
mrr_slice_eco,hold_slack_ns,0.009074
mrr_slice_eco,max_delays_ns,0.941
mrr_slice_eco,period_ns,0.941
mrr_slice_eco,power_mw,45.884
mrr_slice_eco,setup_slack_ns,0.14913
mrr_slice_eco,synth_cells,20933
mrr_slice_eco,timed_endpoints,17572
mrr_slice_eco,wire_length_um,147681
mrr_slice_fast,bench_cycles,156285
mrr_slice_fast,bench_latency_cycles,9
mrr_slice_fast,bench_lookups_per_cycle,4
mrr_slice_fast,cell_area_um2,2712.58
mrr_slice_fast,core_area_um2,8831.25
mrr_slice_fast,die_area_um2,11751.5
mrr_slice_fast,excepted_endpoints,6
mrr_slice_fast,exceptions,4
mrr_slice_fast,hold_slack_ns,0.009074
mrr_slice_fast,max_delays_ns,0.8
mrr_slice_fast,period_ns,0.8
mrr_slice_fast,power_mw,53.812
mrr_slice_fast,setup_slack_ns,0.081767
mrr_slice_fast,synth_cells,14001
mrr_slice_fast,timed_endpoints,17570
mrr_slice_fast,wire_length_um,146411
mrr_slice_fast_eco,bench_cycles,156285
mrr_slice_fast_eco,bench_latency_cycles,9
mrr_slice_fast_eco,bench_lookups_per_cycle,4
mrr_slice_fast_eco,cell_area_um2,2712.58
mrr_slice_fast_eco,core_area_um2,8831.25
mrr_slice_fast_eco,die_area_um2,11751.5
mrr_slice_fast_eco,eco_cells,0
mrr_slice_fast_eco,eco_cells_added,0
mrr_slice_fast_eco,eco_cells_moved,0
mrr_slice_fast_eco,eco_cells_removed,0
mrr_slice_fast_eco,eco_cells_resized,0
mrr_slice_fast_eco,excepted_endpoints,6
mrr_slice_fast_eco,exceptions,4
mrr_slice_fast_eco,hold_slack_ns,0.009074
mrr_slice_fast_eco,max_delays_ns,0.8
mrr_slice_fast_eco,period_ns,0.8
mrr_slice_fast_eco,power_mw,53.8141
mrr_slice_fast_eco,setup_slack_ns,0.047052
mrr_slice_fast_eco,synth_cells,20933
mrr_slice_fast_eco,timed_endpoints,17572
mrr_slice_fast_eco,wire_length_um,147681
mrr_top,bench_cycles,156285
mrr_top,bench_latency_cycles,9
mrr_top,bench_lookups_per_cycle,4
mrr_top,cell_area_um2,2379.06
mrr_top,core_area_um2,72167.9
mrr_top,die_area_um2,73388.1
mrr_top,excepted_endpoints,354
mrr_top,exceptions,14
mrr_top,hold_slack_ns,0.002282
mrr_top,max_delays_ns,0.941
mrr_top,period_ns,0.941
mrr_top,power_mw,223.069
mrr_top,setup_slack_ns,0.109225
mrr_top,synth_cells,11017
mrr_top,timed_endpoints,16765
mrr_top,wire_length_um,217944
mrr_top_eco,bench_cycles,156285
mrr_top_eco,bench_latency_cycles,9
mrr_top_eco,bench_lookups_per_cycle,4
mrr_top_eco,cell_area_um2,2379.06
mrr_top_eco,core_area_um2,72167.9
mrr_top_eco,die_area_um2,73388.1
mrr_top_eco,eco_cells,0
mrr_top_eco,excepted_endpoints,354
mrr_top_eco,exceptions,14
mrr_top_eco,hold_slack_ns,0.002162
mrr_top_eco,max_delays_ns,0.941
mrr_top_eco,period_ns,0.941
mrr_top_eco,power_mw,223.077
mrr_top_eco,setup_slack_ns,0.100259
mrr_top_eco,synth_cells,11017
mrr_top_eco,timed_endpoints,16765
mrr_top_eco,wire_length_um,217944
mrr_top_fast,bench_cycles,156285
mrr_top_fast,bench_latency_cycles,9
mrr_top_fast,bench_lookups_per_cycle,4
mrr_top_fast,cell_area_um2,2379.06
mrr_top_fast,core_area_um2,72167.9
mrr_top_fast,die_area_um2,73388.1
mrr_top_fast,excepted_endpoints,354
mrr_top_fast,exceptions,14
mrr_top_fast,hold_slack_ns,0.002282
mrr_top_fast,max_delays_ns,0.8
mrr_top_fast,period_ns,0.8
mrr_top_fast,power_mw,261.64
mrr_top_fast,setup_slack_ns,0.031225
mrr_top_fast,synth_cells,11017
mrr_top_fast,timed_endpoints,16765
mrr_top_fast,wire_length_um,217944
mrr_top_fast_eco,bench_cycles,156285
mrr_top_fast_eco,bench_latency_cycles,9
mrr_top_fast_eco,bench_lookups_per_cycle,4
mrr_top_fast_eco,cell_area_um2,2379.06
mrr_top_fast_eco,core_area_um2,72167.9
mrr_top_fast_eco,die_area_um2,73388.1
mrr_top_fast_eco,eco_cells,0
mrr_top_fast_eco,excepted_endpoints,354
mrr_top_fast_eco,exceptions,14
mrr_top_fast_eco,hold_slack_ns,0.002162
mrr_top_fast_eco,max_delays_ns,0.8
mrr_top_fast_eco,period_ns,0.8
mrr_top_fast_eco,power_mw,261.649
mrr_top_fast_eco,setup_slack_ns,0.022259
mrr_top_fast_eco,synth_cells,11017
mrr_top_fast_eco,timed_endpoints,16765
mrr_top_fast_eco,wire_length_um,217944
