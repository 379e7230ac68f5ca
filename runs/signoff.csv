name,figure,value
haramosh,bench_bus_bytes_per_aclk,1
haramosh,cell_area_um2,1.14626e+06
haramosh,core_area_um2,2.69038e+06
haramosh,die_area_um2,5.67773e+06
haramosh,excepted_endpoints,2121
haramosh,exceptions,30
haramosh,hold_slack_ns,0.094792
haramosh,max_delays_ns,64.142
haramosh,multicycles,3
haramosh,period_ns,7.142
haramosh,power_mw,50.1154
haramosh,setup_slack_ns,0.266721
haramosh,synth_cells,45953
haramosh,timed_endpoints,109423
haramosh,wire_length_um,3.07984e+06
