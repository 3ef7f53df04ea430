name,figure,value
dsf,bench_enqueue_gbps,17.46
dsf,bench_virus_bank0_frames,3
dsf,bench_virus_commit_waits,0
dsf,bench_virus_disabled_drops,3
dsf,bench_virus_disabled_index,3
dsf,bench_virus_format_drops,2
dsf,bench_virus_frames,378
dsf,bench_virus_full_ns,11460.2
dsf,bench_virus_index_drops,1
dsf,bench_virus_length_drops,1
dsf,bench_virus_line_reset_core_cycles,22
dsf,bench_virus_line_reset_drops,1
dsf,bench_virus_line_reset_line_cycles,25
dsf,bench_virus_line_reset_ns,160
dsf,bench_virus_line_resets,1
dsf,bench_virus_mpcp,473
dsf,bench_virus_mpcp_discards,10
dsf,bench_virus_mpcp_format_errors,1
dsf,bench_virus_spill_wait_cycles,1
dsf,bench_virus_spill_wait_ns,4733.6
dsf,bench_virus_start_ns,3133.8
dsf,bench_virus_window_cycles,1145
dsf,cell_area_um2,1.65689e+06
dsf,core_area_um2,5.58722e+06
dsf,die_area_um2,5.68894e+06
dsf,excepted_endpoints,14858
dsf,exceptions,16
dsf,hold_slack_ns,0.102617
dsf,max_delays_ns,6.4
dsf,period_ns,7.2727
dsf,power_mw,91.6989
dsf,setup_slack_ns,0.338032
dsf,synth_cells,51174
dsf,timed_endpoints,81678
dsf,wire_length_um,7.90271e+06
dsf-eco,bench_enqueue_gbps,17.46
dsf-eco,bench_virus_bank0_frames,3
dsf-eco,bench_virus_commit_waits,0
dsf-eco,bench_virus_disabled_drops,3
dsf-eco,bench_virus_disabled_index,3
dsf-eco,bench_virus_format_drops,2
dsf-eco,bench_virus_frames,378
dsf-eco,bench_virus_full_ns,11460.2
dsf-eco,bench_virus_index_drops,1
dsf-eco,bench_virus_length_drops,1
dsf-eco,bench_virus_line_reset_core_cycles,22
dsf-eco,bench_virus_line_reset_drops,1
dsf-eco,bench_virus_line_reset_line_cycles,25
dsf-eco,bench_virus_line_reset_ns,160
dsf-eco,bench_virus_line_resets,1
dsf-eco,bench_virus_mpcp,473
dsf-eco,bench_virus_mpcp_discards,10
dsf-eco,bench_virus_mpcp_format_errors,1
dsf-eco,bench_virus_spill_wait_cycles,1
dsf-eco,bench_virus_spill_wait_ns,4733.6
dsf-eco,bench_virus_start_ns,3133.8
dsf-eco,bench_virus_window_cycles,1145
dsf-eco,cell_area_um2,1.65689e+06
dsf-eco,core_area_um2,5.58722e+06
dsf-eco,die_area_um2,5.68894e+06
dsf-eco,excepted_endpoints,14866
dsf-eco,exceptions,16
dsf-eco,hold_slack_ns,0.102617
dsf-eco,max_delays_ns,6.4
dsf-eco,period_ns,7.2727
dsf-eco,power_mw,91.711
dsf-eco,setup_slack_ns,0.338019
dsf-eco,synth_cells,51426
dsf-eco,timed_endpoints,81684
dsf-eco,wire_length_um,7.91072e+06
dsf_150,bench_enqueue_gbps,19.05
dsf_150,bench_virus_bank0_frames,3
dsf_150,bench_virus_commit_waits,0
dsf_150,bench_virus_disabled_drops,2
dsf_150,bench_virus_disabled_index,1
dsf_150,bench_virus_format_drops,2
dsf_150,bench_virus_frames,366
dsf_150,bench_virus_full_ns,10385.5
dsf_150,bench_virus_index_drops,1
dsf_150,bench_virus_length_drops,1
dsf_150,bench_virus_line_reset_core_cycles,24
dsf_150,bench_virus_line_reset_drops,1
dsf_150,bench_virus_line_reset_line_cycles,25
dsf_150,bench_virus_line_reset_ns,160
dsf_150,bench_virus_line_resets,1
dsf_150,bench_virus_mpcp,437
dsf_150,bench_virus_mpcp_discards,9
dsf_150,bench_virus_mpcp_format_errors,1
dsf_150,bench_virus_spill_wait_cycles,1
dsf_150,bench_virus_spill_wait_ns,4326.1
dsf_150,bench_virus_start_ns,2859.6
dsf_150,bench_virus_window_cycles,1129
dsf_150,cell_area_um2,1.62978e+06
dsf_150,core_area_um2,5.58722e+06
dsf_150,die_area_um2,5.68894e+06
dsf_150,excepted_endpoints,14886
dsf_150,exceptions,16
dsf_150,hold_slack_ns,0.11148
dsf_150,max_delays_ns,6.4
dsf_150,period_ns,6.6667
dsf_150,power_mw,93.6945
dsf_150,setup_slack_ns,0.254704
dsf_150,synth_cells,51443
dsf_150,timed_endpoints,81702
dsf_150,wire_length_um,7.41885e+06
dsf_rect,bench_enqueue_gbps,19.05
dsf_rect,bench_virus_bank0_frames,3
dsf_rect,bench_virus_commit_waits,0
dsf_rect,bench_virus_disabled_drops,2
dsf_rect,bench_virus_disabled_index,1
dsf_rect,bench_virus_format_drops,2
dsf_rect,bench_virus_frames,366
dsf_rect,bench_virus_full_ns,10385.5
dsf_rect,bench_virus_index_drops,1
dsf_rect,bench_virus_length_drops,1
dsf_rect,bench_virus_line_reset_core_cycles,24
dsf_rect,bench_virus_line_reset_drops,1
dsf_rect,bench_virus_line_reset_line_cycles,25
dsf_rect,bench_virus_line_reset_ns,160
dsf_rect,bench_virus_line_resets,1
dsf_rect,bench_virus_mpcp,437
dsf_rect,bench_virus_mpcp_discards,9
dsf_rect,bench_virus_mpcp_format_errors,1
dsf_rect,bench_virus_spill_wait_cycles,1
dsf_rect,bench_virus_spill_wait_ns,4326.1
dsf_rect,bench_virus_start_ns,2859.6
dsf_rect,bench_virus_window_cycles,1129
dsf_rect,cell_area_um2,1.62242e+06
dsf_rect,core_area_um2,4.48287e+06
dsf_rect,die_area_um2,4.57404e+06
dsf_rect,excepted_endpoints,14886
dsf_rect,exceptions,16
dsf_rect,hold_slack_ns,0.125942
dsf_rect,max_delays_ns,6.4
dsf_rect,period_ns,6.6667
dsf_rect,power_mw,95.4895
dsf_rect,setup_slack_ns,0.281466
dsf_rect,synth_cells,51443
dsf_rect,timed_endpoints,81702
dsf_rect,wire_length_um,7.26978e+06
