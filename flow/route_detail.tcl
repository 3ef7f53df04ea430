source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners route_global

# DETAILED ROUTE
# The router cures the antenna faults it finds at its end. Any left are repaired with diodes and routed once more.
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc [report_file route_detail_drc.rpt] -verbose 1
set antenna_faults [check_antennas -report_file [report_file route_detail_antenna.rpt]]
if {$antenna_faults} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc [report_file route_detail_drc.rpt] -verbose 1
  set antenna_faults [check_antennas -report_file [report_file route_detail_antenna.rpt]]
}

# REPORTS
set drc_count 0
if {[file exists [report_file route_detail_drc.rpt]]} {
  set drc_count [regexp -all -line {^violation type} [exec cat [report_file route_detail_drc.rpt]]]
}
set summary [open [report_file route_detail.txt] w]
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_faults"
close $summary
puts "detailed route: $drc_count violations, $antenna_faults antenna faults"
save_stage route_detail

# The route's extraction for the repair that follows, made after the save since it drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $::env(DSF_BUILD) route_detail.spef]
