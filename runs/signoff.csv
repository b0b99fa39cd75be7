name,figure,value
clos_im,bench_buffer_cells,32
clos_im,bench_grant_latency_cycles,6
clos_im,bench_ingress_cycles_per_cell,17
clos_im,bench_link_cycles_per_cell,16
clos_im,cell_area_um2,439906
clos_im,core_area_um2,2.78498e+06
clos_im,die_area_um2,2.82216e+06
clos_im,excepted_endpoints,6240
clos_im,exceptions,12
clos_im,hold_slack_ns,0.084546
clos_im,max_delays_ns,63.333
clos_im,period_ns,13.333
clos_im,power_mw,155.828
clos_im,setup_slack_ns,0.655253
clos_im,synth_cells,31893
clos_im,timed_endpoints,40420
clos_im,wire_length_um,2.65004e+06
clos_im_90mhz,bench_buffer_cells,32
clos_im_90mhz,bench_grant_latency_cycles,6
clos_im_90mhz,bench_ingress_cycles_per_cell,17
clos_im_90mhz,bench_link_cycles_per_cell,16
clos_im_90mhz,cell_area_um2,448157
clos_im_90mhz,core_area_um2,2.78498e+06
clos_im_90mhz,die_area_um2,2.82216e+06
clos_im_90mhz,excepted_endpoints,6240
clos_im_90mhz,exceptions,12
clos_im_90mhz,hold_slack_ns,0.093743
clos_im_90mhz,max_delays_ns,61.111
clos_im_90mhz,period_ns,11.111
clos_im_90mhz,power_mw,185.852
clos_im_90mhz,setup_slack_ns,0.069549
clos_im_90mhz,synth_cells,32144
clos_im_90mhz,timed_endpoints,40420
clos_im_90mhz,wire_length_um,2.71541e+06
clos_im_90mhz_eco2,bench_buffer_cells,32
clos_im_90mhz_eco2,bench_grant_latency_cycles,6
clos_im_90mhz_eco2,bench_ingress_cycles_per_cell,17
clos_im_90mhz_eco2,bench_link_cycles_per_cell,16
clos_im_90mhz_eco2,cell_area_um2,448157
clos_im_90mhz_eco2,core_area_um2,2.78498e+06
clos_im_90mhz_eco2,die_area_um2,2.82216e+06
clos_im_90mhz_eco2,excepted_endpoints,6248
clos_im_90mhz_eco2,exceptions,12
clos_im_90mhz_eco2,hold_slack_ns,0.092789
clos_im_90mhz_eco2,max_delays_ns,61.111
clos_im_90mhz_eco2,period_ns,11.111
clos_im_90mhz_eco2,power_mw,185.873
clos_im_90mhz_eco2,setup_slack_ns,0.063689
clos_im_90mhz_eco2,synth_cells,32279
clos_im_90mhz_eco2,timed_endpoints,40436
clos_im_90mhz_eco2,wire_length_um,2.72096e+06
clos_im_90mhz_lp,bench_buffer_cells,32
clos_im_90mhz_lp,bench_grant_latency_cycles,6
clos_im_90mhz_lp,bench_ingress_cycles_per_cell,17
clos_im_90mhz_lp,bench_link_cycles_per_cell,16
clos_im_90mhz_lp,cell_area_um2,450049
clos_im_90mhz_lp,core_area_um2,2.78498e+06
clos_im_90mhz_lp,die_area_um2,2.82216e+06
clos_im_90mhz_lp,excepted_endpoints,6248
clos_im_90mhz_lp,exceptions,12
clos_im_90mhz_lp,hold_slack_ns,0.094177
clos_im_90mhz_lp,max_delays_ns,61.111
clos_im_90mhz_lp,period_ns,11.111
clos_im_90mhz_lp,power_mw,165.247
clos_im_90mhz_lp,setup_slack_ns,0.207896
clos_im_90mhz_lp,synth_cells,32167
clos_im_90mhz_lp,timed_endpoints,39820
clos_im_90mhz_lp,wire_length_um,2.72539e+06
clos_im_eco1,bench_buffer_cells,32
clos_im_eco1,bench_grant_latency_cycles,6
clos_im_eco1,bench_ingress_cycles_per_cell,17
clos_im_eco1,bench_link_cycles_per_cell,16
clos_im_eco1,cell_area_um2,445281
clos_im_eco1,core_area_um2,2.78498e+06
clos_im_eco1,die_area_um2,2.82216e+06
clos_im_eco1,excepted_endpoints,6240
clos_im_eco1,exceptions,12
clos_im_eco1,hold_slack_ns,0.084753
clos_im_eco1,max_delays_ns,63.333
clos_im_eco1,period_ns,13.333
clos_im_eco1,power_mw,155.89
clos_im_eco1,setup_slack_ns,0.655253
clos_im_eco1,synth_cells,33630
clos_im_eco1,timed_endpoints,40420
clos_im_eco1,wire_length_um,2.72241e+06
