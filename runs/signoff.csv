name,figure,value
fce,bench_compare_bytes_per_cycle,32.002
fce,cell_area_um2,812425
fce,core_area_um2,4.69173e+06
fce,die_area_um2,4.78652e+06
fce,excepted_endpoints,15476
fce,exceptions,18
fce,hold_slack_ns,-0.155302
fce,max_delays_ns,20
fce,period_ns,13.333
fce,power_mw,124.881
fce,setup_slack_ns,-2.3832
fce,synth_cells,39901
fce,timed_endpoints,71686
fce,wire_length_um,5.52796e+06
