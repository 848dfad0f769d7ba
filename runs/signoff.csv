name,figure,value
mrr_slice,bench_cycles,156009
mrr_slice,bench_latency_cycles,9
mrr_slice,bench_lookups_per_cycle,4
mrr_slice,cell_area_um2,2729.39
mrr_slice,core_area_um2,8757.04
mrr_slice,die_area_um2,11676.1
mrr_slice,excepted_endpoints,4
mrr_slice,exceptions,4
mrr_slice,hold_slack_ns,0.011188
mrr_slice,max_delays_ns,0.941
mrr_slice,period_ns,0.941
mrr_slice,power_mw,45.5103
mrr_slice,setup_slack_ns,0.153293
mrr_slice,synth_cells,14662
mrr_slice,timed_endpoints,17569
mrr_slice,wire_length_um,144548
mrr_slice_eco,bench_cycles,156009
mrr_slice_eco,bench_latency_cycles,9
mrr_slice_eco,bench_lookups_per_cycle,4
mrr_slice_eco,cell_area_um2,2729.39
mrr_slice_eco,core_area_um2,8757.04
mrr_slice_eco,die_area_um2,11676.1
mrr_slice_eco,eco_cells,0
mrr_slice_eco,eco_cells_added,0
mrr_slice_eco,eco_cells_moved,0
mrr_slice_eco,eco_cells_removed,0
mrr_slice_eco,eco_cells_resized,0
mrr_slice_eco,excepted_endpoints,4
mrr_slice_eco,exceptions,4
mrr_slice_eco,hold_slack_ns,0.010809
mrr_slice_eco,max_delays_ns,0.941
mrr_slice_eco,period_ns,0.941
mrr_slice_eco,power_mw,45.5118
mrr_slice_eco,setup_slack_ns,0.102434
mrr_slice_eco,synth_cells,21360
mrr_slice_eco,timed_endpoints,17571
mrr_slice_eco,wire_length_um,145870
mrr_top,bench_cycles,156009
mrr_top,bench_latency_cycles,9
mrr_top,bench_lookups_per_cycle,4
mrr_top,cell_area_um2,2400.51
mrr_top,core_area_um2,71719.6
mrr_top,die_area_um2,72935
mrr_top,excepted_endpoints,354
mrr_top,exceptions,14
mrr_top,hold_slack_ns,0.006616
mrr_top,max_delays_ns,0.941
mrr_top,period_ns,0.941
mrr_top,power_mw,221.772
mrr_top,setup_slack_ns,0.127309
mrr_top,synth_cells,11046
mrr_top,timed_endpoints,16765
mrr_top,wire_length_um,225414
mrr_top_eco,bench_cycles,156009
mrr_top_eco,bench_latency_cycles,9
mrr_top_eco,bench_lookups_per_cycle,4
mrr_top_eco,cell_area_um2,2400.51
mrr_top_eco,core_area_um2,71719.6
mrr_top_eco,die_area_um2,72935
mrr_top_eco,eco_cells,0
mrr_top_eco,excepted_endpoints,354
mrr_top_eco,exceptions,14
mrr_top_eco,hold_slack_ns,0.006616
mrr_top_eco,max_delays_ns,0.941
mrr_top_eco,period_ns,0.941
mrr_top_eco,power_mw,221.778
mrr_top_eco,setup_slack_ns,0.125847
mrr_top_eco,synth_cells,11046
mrr_top_eco,timed_endpoints,16765
mrr_top_eco,wire_length_um,225414
