source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners base
set block [ord::get_db_block]

# The patch names instances and nets as the netlist does. The database escapes the brackets inside a name.
proc find_object {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    stop_on_faults [list "patch names $kind $name, which the base does not hold"]
  }
  return $found
}

# Spares and their tie nets are dont_touch in the base, so that repair left them alone. A spare that the
# patch takes, and the net that it leaves, are released first.
proc release {iterm} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}

# EDITS
# Cells are never added, removed, moved or resized: the patch only makes nets and moves pins between them.
# A line is split on blanks alone, since names hold brackets and dollar signs.
set touched {}
set edit_count 0
set edits [open $::env(DSF_PATCH)]
while {[gets $edits line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        stop_on_faults [list "patch makes net [lindex $words 1], which exists"]
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      set iterm [[find_object Inst [lindex $words 1]] findITerm [lindex $words 2]]
      set net [find_object Net [lindex $words 3]]
      release $iterm
      $net setDoNotTouch 0
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    disconnect {
      set iterm [[find_object Inst [lindex $words 1]] findITerm [lindex $words 2]]
      release $iterm
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
    }
    default {
      stop_on_faults [list "patch line not understood: $line"]
    }
  }
  incr edit_count
}
close $edits
puts "patch: $edit_count edits on [dict size $touched] nets"

# A net left with no pins, such as a spare's tie that lost its last input, goes.
dict for {name net} $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# METAL FILL
# Fill is drawn again from the routed layout after the ECO, so the router gets the tracks it held.
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}
puts "metal fill shapes removed: $fill_count"

# INCREMENTAL ROUTE
# Only the touched nets lose their wires. Their pins moved between nets, so no old wire of theirs stays.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [report_file eco_route_drc.rpt] -verbose 1

# ANTENNAS
# The router's own repair adds diodes, which a metal-only change cannot. A net still over the ratio takes the
# nearest free spare diode beside the gate that it harms, and the touched nets are routed once more.
proc free_diodes {} {
  set diodes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::antenna_cell || ![string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [string match spare_*_low [$net getName]]} { lappend diodes $inst }
  }
  return $diodes
}
set antenna_faults [check_antennas -report_file [report_file eco_antenna.rpt]]
if {$antenna_faults} {
  set report [exec cat [report_file eco_antenna.rpt]]
  set diodes [free_diodes]
  set repaired {}
  foreach {all net_name} [regexp -all -inline -line {^Net:\s*(\S+)} $report] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength $diodes] == 0} {
      stop_on_faults [list "antenna fault on $net_name with no free spare diode"]
    }
    # The gate pins of the net, and the diode nearest to their mean
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set best_distance 1e30
    foreach diode $diodes {
      set box [$diode getBBox]
      set distance [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]
      if {$distance < $best_distance} { set best $diode; set best_distance $distance }
    }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    set pin [$best findITerm A]
    release $pin
    if {[$pin getNet] ne "NULL"} {
      dict set touched [[$pin getNet] getName] [$pin getNet]
      $pin disconnect
    }
    $pin connect $net
    dict set touched $net_name $net
    lappend repaired "$net_name [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]]"
  }
  foreach entry $repaired { puts "antenna repair: $entry" }
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc [report_file eco_route_drc.rpt] -verbose 1
  set antenna_faults [check_antennas -report_file [report_file eco_antenna.rpt]]
}

# REPORTS
# The touched nets, for the record of their lengths by layer, which is read from the routed DEF.
set touched_list [open [report_file eco_touched.txt] w]
dict for {name net} $touched {
  puts $touched_list $name
}
close $touched_list
set drc_count [regexp -all -line {^violation type} [exec cat [report_file eco_route_drc.rpt]]]
set summary [open [report_file eco.txt] w]
puts $summary "edits $edit_count"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_faults"
close $summary
puts "eco route: [dict size $touched] nets, $drc_count violations, $antenna_faults antenna faults"
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]

# ROUTED VIEWS
save_stage routed
write_sdc [file join $::env(DSF_BUILD) routed.sdc]
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $::env(DSF_BUILD) routed.spef]

# The sign-off times the slow corner with the nominal capacitance times 1.12 and the fast corner with 0.88, so
# the stage's own timing and slew read the same, to judge the patch before the sign-off runs.
foreach corner {slow fast} {
  exec python3 scripts/view_spef.py --spef [file join $::env(DSF_BUILD) routed.spef] --corner $corner \
    --out [file join $::env(DSF_BUILD) routed_$corner.spef]
  read_spef -corner $corner [file join $::env(DSF_BUILD) routed_$corner.spef]
}
report_corner_slack [report_file routed_slack.txt]
with_output_to_variable slews { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set slew_report [open [report_file eco_electrical.txt] w]
puts $slew_report $slews
close $slew_report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 > [report_file routed_setup_paths_$corner.txt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > [report_file routed_hold_paths_$corner.txt]
}
