source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners route_last

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
# Antenna faults left by the router are counted and left to the sign-off, which judges them on this database.
set antenna_faults [check_antennas -report_file [report_file routed_antenna.rpt]]
puts "routed antenna faults: $antenna_faults"
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
save_stage routed
write_sdc [file join $::env(DSF_BUILD) routed.sdc]

# ROUTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $::env(DSF_BUILD) routed.spef]
read_spef [file join $::env(DSF_BUILD) routed.spef]
report_corner_slack [report_file routed_slack.txt]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 > [report_file routed_setup_paths_$corner.txt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > [report_file routed_hold_paths_$corner.txt]
  report_clock_skew -scenes $corner > [report_file routed_skew_$corner.txt]
}
report_design_area
