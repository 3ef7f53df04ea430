source $::env(DSF_SETTINGS)
source flow/stage.tcl
set_thread_count $thread_count
load_stage scan_stitch

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup only: hold is left to the clock tree stage, where the fast corner is loaded.
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack_by_clock [report_file place_detail_slack.txt] $setup_goal
foreach clock {clk_core clk_line clk_fabric} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > [report_file place_detail_paths_$clock.txt]
}
report_design_area
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]
save_stage place_detail

# CONGESTION
# A global route of the placement shows whether the spine and the channels hold their wires. It is only
# measured here, and the routing stage routes again.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_file place_detail_congestion.rpt] -allow_congestion
estimate_parasitics -global_routing
report_worst_slack_by_clock [report_file place_detail_route_slack.txt] $setup_goal
