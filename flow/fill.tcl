source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners routed

# METAL FILL
# The fill shapes drawn from the routed GDS enter the database as fill, so that the DEF, the GDS streamed from it
# and the extraction all hold them. Activ fill has no layer here and is added to the GDS alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fill_count 0
foreach layer_name $fill_metals {
  set layer [$tech findLayer $layer_name]
  set boxes [open [file join $::env(DSF_BUILD) fill $layer_name.txt]]
  while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    incr fill_count
  }
  close $boxes
}
puts "metal fill shapes: $fill_count"
if {$fill_count == 0} {
  stop_on_faults [list "no metal fill read"]
}

# FINAL VIEWS
save_stage final
write_sdc [file join $::env(DSF_BUILD) final.sdc]

# TIMING WITH FILL
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $::env(DSF_BUILD) final.spef]
read_spef [file join $::env(DSF_BUILD) final.spef]
report_corner_slack [report_file final_slack.txt]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 > [report_file final_setup_paths_$corner.txt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > [report_file final_hold_paths_$corner.txt]
}
