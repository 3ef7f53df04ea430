source $::env(DSF_SETTINGS)
source flow/stage.tcl
set_thread_count $thread_count
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# The twins have two pins more, so each flop is rebuilt under its own name with its nets, and its scan enable
# joins scan_en. Scan data stays open until the chains are stitched after global placement.
set enable [$block findNet $scan_enable_port]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *slgcp* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"
stop_on_faults [lmap flop $left { string cat "flop without a scan twin: " $flop }]

save_stage scan_swap
