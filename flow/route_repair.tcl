source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count

# The stage repairs the detailed route's wires. Its second round (route_hold.tcl) repairs its own, and a third
# (route_last.tcl) the second's.
if {![info exists repair_from]} {
  set repair_from route_detail
  set repair_stage route_repair
}
load_stage_corners $repair_from
set block [ord::get_db_block]

# ROUTED TIMING
# The route's own extraction, written by the route stage, is scaled as the sign-off reads it (slow 1.12, fast
# 0.88 of the nominal capacitance), so the repair sees the paths that the sign-off would fail. Extraction in this
# session would drop the router's patches from the database.
proc read_scaled_parasitics {spef} {
  foreach corner {slow fast} {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 scripts/view_spef.py --spef $spef --corner $corner --out $scaled
    read_spef -corner $corner $scaled
  }
}
read_scaled_parasitics [file join $::env(DSF_BUILD) $repair_from.spef]
report_corner_slack [report_file ${repair_stage}_before_slack.txt]

# STATE BEFORE
# Each cell's master and place and each net's pins, to find what the repair changed.
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] "[[$inst getMaster] getName] $x $y"
  }
  return $state
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set cells_before [cell_state]
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Only cells that the repair adds or resizes may move, so the placed cells around them stay where their wires
# are.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# LATE CLOCK BRANCHES
# The tree builder plans its branches on placement estimates. Routed, the gated sub-trees that span a millimetre
# on sg13g2_buf_8 read up to 0.36 ns after the clock's mean arrival, where our clock check allows 0.30. Each sink
# that arrives later than the target at the slow corner gets the buffer with the longest output wire on its
# path upsized one step, and the arrivals are read again.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    foreach line [split $text \n] {
      if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
        lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
        break
      }
    }
  }
  return $arrivals
}
proc branch_buffer {pin} {
  set best ""
  set best_length -1
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![dict exists $::clock_upsize [[$driver getMaster] getName]]} {
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
    } else {
      set length [expr {[$net getWire] ne "NULL" ? [[$net getWire] getLength] : 0}]
      if {$length > $best_length} {
        set best $driver
        set best_length $length
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  return $best
}
foreach clock $clock_nets {
  for {set round 1} {$round <= $clock_upsize_rounds} {incr round} {
    set arrivals [sink_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $arrivals { lindex $sink 0 }]] / [llength $arrivals]}]
    set upsized {}
    set late 0
    foreach sink $arrivals {
      lassign $sink arrival pin
      if {$arrival - $mean <= $clock_offset_target} continue
      incr late
      set buffer [branch_buffer $pin]
      if {$buffer ne "" && ![dict exists $upsized [$buffer getName]]} {
        dict set upsized [$buffer getName] $buffer
      }
    }
    puts [format "late clock branches: %s round %d, mean %.3f ns, %d sinks over %.2f ns, %d buffers upsized" \
      $clock $round $mean $late $clock_offset_target [dict size $upsized]]
    if {![dict size $upsized]} break
    dict for {name buffer} $upsized {
      replace_cell $name [dict get $clock_upsize [[$buffer getMaster] getName]]
    }
  }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
global_connect

# CHANGED NETS
# A net whose pins changed, or that reaches a cell that was added, resized or moved, loses its wires and is
# routed again.
set cells_after [cell_state]
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [net_pins $net]
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex [split $pin /] 0]]} { set changed 1; break }
    }
  }
  if {$changed} {
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
puts "route repair: [dict size $changed_cells] cells added, resized or moved, [dict size $touched] nets routed again"

detailed_route -output_drc [report_file ${repair_stage}_drc.rpt] -verbose 1
set antenna_faults [check_antennas -report_file [report_file ${repair_stage}_antenna.rpt]]
if {$antenna_faults} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc [report_file ${repair_stage}_drc.rpt] -verbose 1
  set antenna_faults [check_antennas -report_file [report_file ${repair_stage}_antenna.rpt]]
}
set drc_count 0
if {[file exists [report_file ${repair_stage}_drc.rpt]]} {
  set drc_count [regexp -all -line {^violation type} [exec cat [report_file ${repair_stage}_drc.rpt]]]
}

# REPORTS
set summary [open [report_file $repair_stage.txt] w]
puts $summary "cells_changed [dict size $changed_cells]"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_faults"
close $summary
report_design_area
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]
save_stage $repair_stage

extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $::env(DSF_BUILD) $repair_stage.spef]
read_scaled_parasitics [file join $::env(DSF_BUILD) $repair_stage.spef]
report_corner_slack [report_file ${repair_stage}_slack.txt]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 > [report_file ${repair_stage}_setup_paths_$corner.txt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > [report_file ${repair_stage}_hold_paths_$corner.txt]
}
