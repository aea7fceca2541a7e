name,figure,value
edprx,bench_cycles,7802
edprx,bench_pixel_rate_mps,947.9
edprx,cell_area_um2,2.45539e+06
edprx,core_area_um2,5.60292e+06
edprx,die_area_um2,5.7132e+06
edprx,excepted_endpoints,6256
edprx,exceptions,12
edprx,hold_slack_ns,0.108326
edprx,max_delays_ns,6
edprx,period_ns,6.25
edprx,power_mw,319.542
edprx,setup_slack_ns,0.397395
edprx,synth_cells,84487
edprx,timed_endpoints,110254
edprx,wire_length_um,6.78349e+06
