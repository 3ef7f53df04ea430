name,figure,value
dsf,bench_enqueue_gbps,17.6
dsf,bench_virus_frames,373
dsf,bench_virus_full_ns,11300.3
dsf,bench_virus_mpcp,463
dsf,bench_virus_start_ns,3133.8
dsf,cell_area_um2,1.77067e+06
dsf,core_area_um2,5.80198e+06
dsf,die_area_um2,5.90563e+06
dsf,excepted_endpoints,14908
dsf,exceptions,16
dsf,hold_slack_ns,0.019794
dsf,max_delays_ns,6.4
dsf,period_ns,7.2727
dsf,power_mw,118.666
dsf,setup_slack_ns,0.115725
dsf,synth_cells,64173
dsf,timed_endpoints,83502
dsf,wire_length_um,7.29953e+06
