source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners cts

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
with_output_to_variable route_log {
  global_route -congestion_report_file [report_file route_global_congestion.rpt] -allow_congestion -verbose
}
puts -nonewline $route_log
estimate_parasitics -global_routing
report_corner_slack [report_file route_global_first_slack.txt]

# TIMING REPAIR
# Wires on global routes read slower than the placement's estimate, so setup and hold are repaired again, and
# the routes of the changed nets follow. Slew and load keep a margin for the routed wires, which the sign-off
# found 30% slower on a buffer into reset pins.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin

# On the rectangle, the hold repair moved the MPCP SRAMs' output registers up to 163 um from their pins to make
# room for hold buffers at the SRAMs' data inputs, which left a read path 0.30 ns short after routing. Where
# sram_chains_held is set, the read chains keep their places through it.
set held_chains [hold_sram_chains]
repair_timing -hold -hold_margin $route_hold_margin
release_cells $held_chains

# Timing repair can leave a long net on a small buffer (a sg13g2_buf_1 drove 1.5 mm across the bank array, 348 fF
# at the slow corner against its 300 fF), so slew and load are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
# Overflow counts the gcell edges over the adjusted capacity, and over the raw capacity apart.
report_corner_slack [report_file route_global_slack.txt]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 > [report_file route_global_setup_paths_$corner.txt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > [report_file route_global_hold_paths_$corner.txt]
}
report_design_area
set overflow_edges 0
set overflow_tracks 0
regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log -> overflow_edges overflow_tracks
set summary [open [report_file route_global.txt] w]
puts $summary "overflow_edges $overflow_edges"
puts $summary "overflow_tracks $overflow_tracks"
puts $summary "raw_overflow [expr {[string match {*all have free tracks*} $route_log] || !$overflow_edges ? 0 : 1}]"
close $summary
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]
save_stage route_global
