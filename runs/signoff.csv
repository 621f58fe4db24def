name,figure,value
tpe,bench_access_rate,1
tpe,bench_histogram_write_latency,7
tpe,bench_page_write_latency,6
tpe,cell_area_um2,8022.88
tpe,core_area_um2,69935.2
tpe,die_area_um2,72258.5
tpe,excepted_endpoints,264
tpe,exceptions,12
tpe,hold_slack_ns,0.013019
tpe,max_delays_ns,1.176
tpe,period_ns,1.176
tpe,power_mw,150.441
tpe,setup_slack_ns,0.059326
tpe,synth_cells,43379
tpe,timed_endpoints,42724
tpe,wire_length_um,520433
