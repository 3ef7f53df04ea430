source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count

# The placed database is timed before the tree, with ideal clocks; the tree's database with its clocks propagated.
# A routed stage is read with its own extraction, scaled as the sign-off reads it.
set stage $::env(DSF_STAGE)
if {[string match route_* $stage]} {
  load_stage_corners $stage 1
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(DSF_BUILD)/${stage}_$corner.spef
  }
} elseif {$stage eq "cts"} {
  load_stage_corners cts 1
  estimate_parasitics -placement
} else {
  load_stage $stage
  estimate_parasitics -placement
}

# ENDPOINTS UNDER THE SLACK LIMIT
# One line for each endpoint of the core clock at the slow corner: slack, start point and end point.
set slack_limit [expr {[info exists ::env(DSF_SLACK_MAX)] ? $::env(DSF_SLACK_MAX) : 0.0}]
set out [open [report_file ${stage}_endpoints.txt] w]
set scenes [expr {[string match route_* $stage] || $stage eq "cts" ? "-scenes slow" : ""}]
set paths [find_timing_paths -path_delay max -path_group clk_core -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_limit {*}$scenes]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.4f %s %s" [get_property $path slack] $start $end]
}
close $out
report_worst_slack -max -digits 3
