name,figure,value
haramosh,bench_bus_bytes_per_aclk,1
haramosh,cell_area_um2,1.14516e+06
haramosh,core_area_um2,2.69038e+06
haramosh,die_area_um2,5.67773e+06
haramosh,excepted_endpoints,2129
haramosh,exceptions,30
haramosh,hold_slack_ns,0.094965
haramosh,max_delays_ns,64.142
haramosh,multicycles,3
haramosh,period_ns,7.142
haramosh,power_mw,48.2741
haramosh,setup_slack_ns,0.089161
haramosh,synth_cells,46259
haramosh,timed_endpoints,107323
haramosh,wire_length_um,3.10205e+06
