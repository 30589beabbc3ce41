name,figure,value
export_slice,bench_cycles,3518
export_slice,bench_export_rate,2
export_slice,bench_grant_rate,1
export_slice,bench_kind_by_kind_rate,1.342
export_slice,bench_read_latency,5
export_slice,cell_area_um2,3836.68
export_slice,core_area_um2,26470.7
export_slice,die_area_um2,27250.8
export_slice,excepted_endpoints,0
export_slice,exceptions,2
export_slice,hold_slack_ns,0.006438
export_slice,period_ns,1.176
export_slice,power_mw,43.9426
export_slice,setup_slack_ns,0.137604
export_slice,synth_cells,15022
export_slice,timed_endpoints,24502
export_slice,wire_length_um,407956
export_slice_1ghz,bench_cycles,3531
export_slice_1ghz,bench_export_rate,2
export_slice_1ghz,bench_grant_rate,1
export_slice_1ghz,bench_kind_by_kind_rate,1.342
export_slice_1ghz,bench_read_latency,5
export_slice_1ghz,cell_area_um2,3681.65
export_slice_1ghz,core_area_um2,26470.7
export_slice_1ghz,die_area_um2,27250.8
export_slice_1ghz,excepted_endpoints,0
export_slice_1ghz,exceptions,2
export_slice_1ghz,hold_slack_ns,0.011807
export_slice_1ghz,period_ns,1
export_slice_1ghz,power_mw,51.4682
export_slice_1ghz,setup_slack_ns,0.071907
export_slice_1ghz,synth_cells,15016
export_slice_1ghz,timed_endpoints,24502
export_slice_1ghz,wire_length_um,437435
export_slice_b0,bench_cycles,3518
export_slice_b0,bench_export_rate,2
export_slice_b0,bench_grant_rate,1
export_slice_b0,bench_kind_by_kind_rate,1.342
export_slice_b0,bench_read_latency,5
export_slice_b0,cell_area_um2,3836.1
export_slice_b0,core_area_um2,26470.7
export_slice_b0,die_area_um2,27250.8
export_slice_b0,eco_cells,4
export_slice_b0,excepted_endpoints,0
export_slice_b0,exceptions,2
export_slice_b0,hold_slack_ns,0.00638
export_slice_b0,period_ns,1.176
export_slice_b0,power_mw,43.9427
export_slice_b0,setup_slack_ns,0.137684
export_slice_b0,synth_cells,15020
export_slice_b0,timed_endpoints,24502
export_slice_b0,wire_length_um,407984
export_unit,bench_cycles,3518
export_unit,bench_export_rate,2
export_unit,bench_grant_rate,1
export_unit,bench_kind_by_kind_rate,1.342
export_unit,bench_read_latency,5
export_unit,cell_area_um2,3232.18
export_unit,core_area_um2,255395
export_unit,die_area_um2,255395
export_unit,excepted_endpoints,256
export_unit,exceptions,14
export_unit,hold_slack_ns,0.007269
export_unit,max_delays_ns,1.764
export_unit,period_ns,1.176
export_unit,power_mw,360.029
export_unit,setup_slack_ns,0.010323
export_unit,synth_cells,12921
export_unit,timed_endpoints,25442
export_unit,wire_length_um,397733
export_unit_1ghz,bench_cycles,3531
export_unit_1ghz,bench_export_rate,2
export_unit_1ghz,bench_grant_rate,1
export_unit_1ghz,bench_kind_by_kind_rate,1.342
export_unit_1ghz,bench_read_latency,5
export_unit_1ghz,cell_area_um2,3023.45
export_unit_1ghz,core_area_um2,255395
export_unit_1ghz,die_area_um2,255395
export_unit_1ghz,excepted_endpoints,256
export_unit_1ghz,exceptions,14
export_unit_1ghz,hold_slack_ns,0.008956
export_unit_1ghz,max_delays_ns,1.5
export_unit_1ghz,period_ns,1
export_unit_1ghz,power_mw,418.215
export_unit_1ghz,setup_slack_ns,0.011869
export_unit_1ghz,synth_cells,13005
export_unit_1ghz,timed_endpoints,25442
export_unit_1ghz,wire_length_um,260884
export_unit_b0,bench_cycles,3518
export_unit_b0,bench_export_rate,2
export_unit_b0,bench_grant_rate,1
export_unit_b0,bench_kind_by_kind_rate,1.342
export_unit_b0,bench_read_latency,5
export_unit_b0,cell_area_um2,3245.01
export_unit_b0,core_area_um2,255395
export_unit_b0,die_area_um2,255395
export_unit_b0,eco_cells,104
export_unit_b0,excepted_endpoints,256
export_unit_b0,exceptions,14
export_unit_b0,hold_slack_ns,0.006961
export_unit_b0,max_delays_ns,1.764
export_unit_b0,period_ns,1.176
export_unit_b0,power_mw,360.032
export_unit_b0,setup_slack_ns,0.010443
export_unit_b0,synth_cells,13001
export_unit_b0,timed_endpoints,25442
export_unit_b0,wire_length_um,398669
