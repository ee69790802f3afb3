name,figure,value
ibc_window,bench_read_interval,3
ibc_window,bench_read_latency,10
ibc_window,bench_write_interval,6
ibc_window,cell_area_um2,1985.5
ibc_window,core_area_um2,19730.7
ibc_window,die_area_um2,19730.7
ibc_window,excepted_endpoints,0
ibc_window,exceptions,4
ibc_window,hold_slack_ns,0.012546
ibc_window,period_ns,1
ibc_window,power_mw,61.9069
ibc_window,setup_slack_ns,0.160214
ibc_window,synth_cells,7391
ibc_window,timed_endpoints,15802
ibc_window,wire_length_um,186322
suni_ibc,bench_read_interval,3
suni_ibc,bench_read_latency,10
suni_ibc,bench_write_interval,6
suni_ibc,cell_area_um2,7195.23
suni_ibc,core_area_um2,145557
suni_ibc,die_area_um2,147308
suni_ibc,excepted_endpoints,468
suni_ibc,exceptions,17
suni_ibc,hold_slack_ns,0.010833
suni_ibc,max_delays_ns,1
suni_ibc,period_ns,1
suni_ibc,power_mw,277.665
suni_ibc,setup_slack_ns,0.033831
suni_ibc,synth_cells,27917
suni_ibc,timed_endpoints,69999
suni_ibc,wire_length_um,1.17342e+06
