name,figure,value
clos_im,bench_buffer_cells,32
clos_im,bench_grant_latency_cycles,6
clos_im,bench_ingress_cycles_per_cell,17
clos_im,bench_link_cycles_per_cell,16
clos_im,cell_area_um2,427997
clos_im,core_area_um2,2.78498e+06
clos_im,die_area_um2,2.82216e+06
clos_im,excepted_endpoints,6246
clos_im,exceptions,12
clos_im,hold_slack_ns,0.096348
clos_im,max_delays_ns,63.333
clos_im,period_ns,13.333
clos_im,power_mw,155.557
clos_im,setup_slack_ns,0.649885
clos_im,synth_cells,30897
clos_im,timed_endpoints,40426
clos_im,wire_length_um,2.67068e+06
