name,figure,value
haramosh,bench_bus_bytes_per_aclk,1
haramosh,bench_cycles,580735
haramosh,cell_area_um2,996929
haramosh,core_area_um2,2.45988e+06
haramosh,die_area_um2,5.25898e+06
haramosh,excepted_endpoints,1671
haramosh,exceptions,32
haramosh,hold_slack_ns,0.05699
haramosh,max_delays_ns,64.142
haramosh,multicycles,3
haramosh,period_ns,7.142
haramosh,power_mw,29.6713
haramosh,setup_slack_ns,0.4089
haramosh,synth_cells,38768
haramosh,timed_endpoints,94793
haramosh,wire_length_um,2.83979e+06
haramosh-eco,bench_bus_bytes_per_aclk,1
haramosh-eco,cell_area_um2,1.14987e+06
haramosh-eco,core_area_um2,2.69038e+06
haramosh-eco,die_area_um2,5.67773e+06
haramosh-eco,excepted_endpoints,1579
haramosh-eco,exceptions,32
haramosh-eco,hold_slack_ns,0.098171
haramosh-eco,max_delays_ns,64.142
haramosh-eco,multicycles,3
haramosh-eco,period_ns,7.142
haramosh-eco,power_mw,27.4007
haramosh-eco,setup_slack_ns,0.474212
haramosh-eco,synth_cells,43904
haramosh-eco,timed_endpoints,110503
haramosh-eco,wire_length_um,3.052e+06
