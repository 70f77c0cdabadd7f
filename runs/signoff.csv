name,figure,value
dacl_slice,bench_latency_16,10
dacl_slice,bench_latency_64,19
dacl_slice,bench_rate_16_milli,1000
dacl_slice,bench_rate_16_rulewrites_milli,996
dacl_slice,bench_rate_64_milli,250
dacl_slice,cell_area_um2,3078
dacl_slice,core_area_um2,12995.5
dacl_slice,die_area_um2,14022.2
dacl_slice,excepted_endpoints,0
dacl_slice,exceptions,2
dacl_slice,hold_slack_ns,0.00644
dacl_slice,period_ns,0.909
dacl_slice,power_mw,30.1708
dacl_slice,setup_slack_ns,-0.00029
dacl_slice,synth_cells,15452
dacl_slice,timed_endpoints,17028
dacl_slice,wire_length_um,234022
pewsey_dacl,bench_latency_16,10
pewsey_dacl,bench_latency_64,19
pewsey_dacl,bench_rate_16_milli,1000
pewsey_dacl,bench_rate_16_rulewrites_milli,996
pewsey_dacl,bench_rate_64_milli,250
pewsey_dacl,cell_area_um2,3249.95
pewsey_dacl,core_area_um2,125288
pewsey_dacl,die_area_um2,128555
pewsey_dacl,excepted_endpoints,4654
pewsey_dacl,exceptions,18
pewsey_dacl,hold_slack_ns,-0.005531
pewsey_dacl,max_delays_ns,15.909
pewsey_dacl,period_ns,0.909
pewsey_dacl,power_mw,146.353
pewsey_dacl,setup_slack_ns,0.021521
pewsey_dacl,synth_cells,19165
pewsey_dacl,timed_endpoints,17394
pewsey_dacl,wire_length_um,258724
