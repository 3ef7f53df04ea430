name,figure,value
dsf,bench_enqueue_gbps,17.6
dsf,bench_virus_frames,373
dsf,bench_virus_full_ns,11300.3
dsf,bench_virus_mpcp,463
dsf,bench_virus_start_ns,3133.8
dsf,cell_area_um2,1.69088e+06
dsf,core_area_um2,5.58722e+06
dsf,die_area_um2,5.68894e+06
dsf,excepted_endpoints,14982
dsf,exceptions,16
dsf,hold_slack_ns,0.07941
dsf,max_delays_ns,6.4
dsf,period_ns,7.2727
dsf,power_mw,94.2987
dsf,setup_slack_ns,0.22699
dsf,synth_cells,53381
dsf,timed_endpoints,83678
dsf,wire_length_um,8.11812e+06
