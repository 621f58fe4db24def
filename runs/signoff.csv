name,figure,value
tpe,bench_access_rate,1
tpe,bench_histogram_write_latency,7
tpe,bench_page_write_latency,6
tpe,cell_area_um2,7937.4
tpe,core_area_um2,69935.2
tpe,die_area_um2,72258.5
tpe,excepted_endpoints,184
tpe,exceptions,10
tpe,hold_slack_ns,0.009398
tpe,max_delays_ns,1.176
tpe,period_ns,1.176
tpe,power_mw,150.382
tpe,setup_slack_ns,0.020729
tpe,synth_cells,43418
tpe,timed_endpoints,42716
tpe,wire_length_um,489637
