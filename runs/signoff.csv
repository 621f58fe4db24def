name,figure,value
tpe,bench_access_rate,1
tpe,bench_histogram_write_latency,7
tpe,bench_page_write_latency,6
tpe,cell_area_um2,7943.52
tpe,core_area_um2,69935.2
tpe,die_area_um2,72258.5
tpe,excepted_endpoints,264
tpe,exceptions,12
tpe,hold_slack_ns,0.00351
tpe,max_delays_ns,1.176
tpe,period_ns,1.176
tpe,power_mw,148.184
tpe,setup_slack_ns,0.180266
tpe,standard_cell_power_mw,9.95079
tpe,synth_cells,45390
tpe,timed_endpoints,43342
tpe,wire_length_um,529195
tpe_1000,bench_access_rate,1
tpe_1000,bench_histogram_write_latency,7
tpe_1000,bench_page_write_latency,6
tpe_1000,cell_area_um2,7943.52
tpe_1000,core_area_um2,69935.2
tpe_1000,die_area_um2,72258.5
tpe_1000,excepted_endpoints,264
tpe_1000,exceptions,12
tpe_1000,hold_slack_ns,0.00351
tpe_1000,max_delays_ns,1
tpe_1000,period_ns,1
tpe_1000,power_mw,163.313
tpe_1000,setup_slack_ns,0.016533
tpe_1000,standard_cell_power_mw,12.0403
tpe_1000,synth_cells,45390
tpe_1000,timed_endpoints,43342
tpe_1000,wire_length_um,529195
tpe_eco,bench_access_rate,1
tpe_eco,bench_histogram_write_latency,7
tpe_eco,bench_page_write_latency,6
tpe_eco,cell_area_um2,8069.94
tpe_eco,core_area_um2,69935.2
tpe_eco,die_area_um2,72258.5
tpe_eco,excepted_endpoints,264
tpe_eco,exceptions,12
tpe_eco,hold_slack_ns,0.012348
tpe_eco,max_delays_ns,1.176
tpe_eco,period_ns,1.176
tpe_eco,power_mw,150.522
tpe_eco,setup_slack_ns,0.059326
tpe_eco,synth_cells,44327
tpe_eco,timed_endpoints,42936
tpe_eco,wire_length_um,528872
