name,figure,value
scd,bench_analysis_cycles,296101
scd,bench_candidates_per_cycle,1
scd,bench_pixels_per_cycle,1
scd,bench_search_blocks,135
scd,bench_search_cycles,294030
scd,cell_area_um2,7619.16
scd,core_area_um2,32133.9
scd,die_area_um2,33704.3
scd,excepted_endpoints,0
scd,exceptions,2
scd,hold_slack_ns,0.007315
scd,period_ns,0.8417
scd,power_mw,54.8409
scd,setup_slack_ns,0.036496
scd,synth_cells,38156
scd,timed_endpoints,47792
scd,wire_length_um,324784
scd_l128,bench_analysis_cycles,332004
scd_l128,bench_candidates_per_cycle,0.98
scd_l128,bench_pixels_per_cycle,1
scd_l128,bench_search_blocks,135
scd_l128,bench_search_cycles,330750
scd_l128,cell_area_um2,10297.4
scd_l128,core_area_um2,36637.3
scd_l128,die_area_um2,38323.2
scd_l128,excepted_endpoints,0
scd_l128,exceptions,2
scd_l128,hold_slack_ns,0.006917
scd_l128,period_ns,0.8417
scd_l128,power_mw,58.5108
scd_l128,setup_slack_ns,0.023559
scd_l128,synth_cells,49349
scd_l128,timed_endpoints,61338
scd_l128,wire_length_um,442221
scd_lp,bench_analysis_cycles,296101
scd_lp,bench_candidates_per_cycle,1
scd_lp,bench_pixels_per_cycle,1
scd_lp,bench_search_blocks,135
scd_lp,bench_search_cycles,294030
scd_lp,cell_area_um2,7791.87
scd_lp,core_area_um2,32133.9
scd_lp,die_area_um2,33704.3
scd_lp,excepted_endpoints,0
scd_lp,exceptions,2
scd_lp,hold_slack_ns,0.007289
scd_lp,period_ns,0.8417
scd_lp,power_mw,20.3292
scd_lp,setup_slack_ns,0.032228
scd_lp,synth_cells,39166
scd_lp,timed_endpoints,48276
scd_lp,wire_length_um,337441
scd_meco,bench_analysis_cycles,296101
scd_meco,bench_candidates_per_cycle,1
scd_meco,bench_pixels_per_cycle,1
scd_meco,bench_search_blocks,135
scd_meco,bench_search_cycles,294030
scd_meco,cell_area_um2,7799.67
scd_meco,core_area_um2,32133.9
scd_meco,die_area_um2,33704.3
scd_meco,excepted_endpoints,0
scd_meco,exceptions,2
scd_meco,hold_slack_ns,0.008113
scd_meco,period_ns,0.8417
scd_meco,power_mw,55.0113
scd_meco,setup_slack_ns,0.036495
scd_meco,synth_cells,38960
scd_meco,timed_endpoints,48124
scd_meco,wire_length_um,331041
scd_spares,bench_analysis_cycles,296101
scd_spares,bench_candidates_per_cycle,1
scd_spares,bench_pixels_per_cycle,1
scd_spares,bench_search_blocks,135
scd_spares,bench_search_cycles,294030
scd_spares,cell_area_um2,7799.67
scd_spares,core_area_um2,32133.9
scd_spares,die_area_um2,33704.3
scd_spares,excepted_endpoints,0
scd_spares,exceptions,2
scd_spares,hold_slack_ns,0.008077
scd_spares,period_ns,0.8417
scd_spares,power_mw,55.0113
scd_spares,setup_slack_ns,0.011715
scd_spares,synth_cells,39067
scd_spares,timed_endpoints,48124
scd_spares,wire_length_um,331004
scd_splice,bench_analysis_cycles,296101
scd_splice,bench_candidates_per_cycle,1
scd_splice,bench_pixels_per_cycle,1
scd_splice,bench_search_blocks,135
scd_splice,bench_search_cycles,294030
scd_splice,cell_area_um2,7686.61
scd_splice,core_area_um2,32133.9
scd_splice,die_area_um2,33704.3
scd_splice,excepted_endpoints,0
scd_splice,exceptions,2
scd_splice,hold_slack_ns,0.008076
scd_splice,period_ns,0.8417
scd_splice,power_mw,55.0021
scd_splice,setup_slack_ns,0.012295
scd_splice,synth_cells,39067
scd_splice,timed_endpoints,48124
scd_splice,wire_length_um,330343
