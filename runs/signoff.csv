name,figure,value
export_slice,bench_cycles,3518
export_slice,bench_export_rate,2
export_slice,bench_grant_rate,1
export_slice,bench_kind_by_kind_rate,1.342
export_slice,bench_read_latency,5
export_slice,cell_area_um2,3808.88
export_slice,core_area_um2,26470.7
export_slice,die_area_um2,27250.8
export_slice,excepted_endpoints,0
export_slice,exceptions,2
export_slice,hold_slack_ns,0.000898
export_slice,period_ns,1.176
export_slice,power_mw,43.6089
export_slice,setup_slack_ns,0.123858
export_slice,synth_cells,15148
export_slice,timed_endpoints,24538
export_slice,wire_length_um,387372
export_slice_1ghz,bench_cycles,3531
export_slice_1ghz,bench_export_rate,2
export_slice_1ghz,bench_grant_rate,1
export_slice_1ghz,bench_kind_by_kind_rate,1.342
export_slice_1ghz,bench_read_latency,5
export_slice_1ghz,cell_area_um2,3659.45
export_slice_1ghz,core_area_um2,26470.7
export_slice_1ghz,die_area_um2,27250.8
export_slice_1ghz,excepted_endpoints,0
export_slice_1ghz,exceptions,2
export_slice_1ghz,hold_slack_ns,0.012258
export_slice_1ghz,period_ns,1
export_slice_1ghz,power_mw,51.2008
export_slice_1ghz,setup_slack_ns,0.066011
export_slice_1ghz,synth_cells,15213
export_slice_1ghz,timed_endpoints,24538
export_slice_1ghz,wire_length_um,420593
export_slice_b0,bench_cycles,3518
export_slice_b0,bench_export_rate,2
export_slice_b0,bench_grant_rate,1
export_slice_b0,bench_kind_by_kind_rate,1.342
export_slice_b0,bench_read_latency,5
export_slice_b0,cell_area_um2,3808.4
export_slice_b0,core_area_um2,26470.7
export_slice_b0,die_area_um2,27250.8
export_slice_b0,eco_cells,3
export_slice_b0,excepted_endpoints,0
export_slice_b0,exceptions,2
export_slice_b0,hold_slack_ns,0.000769
export_slice_b0,period_ns,1.176
export_slice_b0,power_mw,43.6099
export_slice_b0,setup_slack_ns,0.07555
export_slice_b0,synth_cells,15188
export_slice_b0,timed_endpoints,24538
export_slice_b0,wire_length_um,387480
export_unit,bench_cycles,3518
export_unit,bench_export_rate,2
export_unit,bench_grant_rate,1
export_unit,bench_kind_by_kind_rate,1.342
export_unit,bench_read_latency,5
export_unit,cell_area_um2,3341.79
export_unit,core_area_um2,255395
export_unit,die_area_um2,255395
export_unit,excepted_endpoints,266
export_unit,exceptions,16
export_unit,hold_slack_ns,0.010572
export_unit,max_delays_ns,3.84
export_unit,period_ns,1.176
export_unit,power_mw,357.077
export_unit,setup_slack_ns,0.006406
export_unit,synth_cells,13008
export_unit,timed_endpoints,25482
export_unit,wire_length_um,358899
export_unit_1ghz,bench_cycles,3531
export_unit_1ghz,bench_export_rate,2
export_unit_1ghz,bench_grant_rate,1
export_unit_1ghz,bench_kind_by_kind_rate,1.342
export_unit_1ghz,bench_read_latency,5
export_unit_1ghz,cell_area_um2,2996.98
export_unit_1ghz,core_area_um2,255395
export_unit_1ghz,die_area_um2,255395
export_unit_1ghz,excepted_endpoints,266
export_unit_1ghz,exceptions,16
export_unit_1ghz,hold_slack_ns,0.01127
export_unit_1ghz,max_delays_ns,3.4
export_unit_1ghz,period_ns,1
export_unit_1ghz,power_mw,415.753
export_unit_1ghz,setup_slack_ns,0.011913
export_unit_1ghz,synth_cells,13044
export_unit_1ghz,timed_endpoints,25482
export_unit_1ghz,wire_length_um,242087
export_unit_b0,bench_cycles,3518
export_unit_b0,bench_export_rate,2
export_unit_b0,bench_grant_rate,1
export_unit_b0,bench_kind_by_kind_rate,1.342
export_unit_b0,bench_read_latency,5
export_unit_b0,cell_area_um2,3354.7
export_unit_b0,core_area_um2,255395
export_unit_b0,die_area_um2,255395
export_unit_b0,eco_cells,104
export_unit_b0,excepted_endpoints,266
export_unit_b0,exceptions,16
export_unit_b0,hold_slack_ns,0.011067
export_unit_b0,max_delays_ns,3.84
export_unit_b0,period_ns,1.176
export_unit_b0,power_mw,357.086
export_unit_b0,setup_slack_ns,0.008787
export_unit_b0,synth_cells,13015
export_unit_b0,timed_endpoints,25482
export_unit_b0,wire_length_um,361770
