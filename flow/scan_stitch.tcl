source $::env(DSF_SETTINGS)
source flow/stage.tcl
set_thread_count $thread_count
load_stage spares
set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }
}
set faults {}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    lappend faults "[llength [dict get $flops $clock]] scan flops on no chained clock ($clock)"
  }
}
stop_on_faults $faults

# SYNCHRONISERS
# A synchroniser's first stage must feed its second stage and nothing else, in shift mode too. So a first
# stage is stitched together with the flop that its Q drives in the same wrapper, first stage leading.
proc second_stage {inst} {
  set name [$inst getName]
  set at [string first stage1 $name]
  if {$at < 0} { return "" }
  set prefix [string range $name 0 [expr {$at - 1}]]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  set found ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && $other ne $inst && [string first $prefix [$other getName]] == 0} {
      if {$found ne ""} { return "" }
      set found $other
    }
  }
  return $found
}

# ORDER
# Flops are grouped by the clock gate that drives them, or by the free clock. Within a group they are taken
# in bands of a few rows, east-going and west-going in turn, so that neighbours in a chain are neighbours on
# the die, and the groups follow each other in the same order by their centres. A chain then leaves a gated
# sub-tree once, where hopping between sub-trees would add hold repair in shift.
set band [expr {5 * $row_height}]
proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_key {x y} {
  set row [expr {int($y / $::band)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc subtree {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

set chain_report [open [report_file scan_chains.txt] w]
dict for {clock members} $flops {
  set names {}
  foreach inst $members { dict set names [$inst getName] 1 }
  set pairs {}
  set seconds {}
  foreach inst $members {
    set second [second_stage $inst]
    if {$second ne "" && [dict exists $names [$second getName]]} {
      dict set pairs [$inst getName] $second
      dict set seconds [$second getName] 1
    }
  }
  set groups {}
  foreach inst $members {
    if {[dict exists $seconds [$inst getName]]} continue
    set unit [list $inst]
    if {[dict exists $pairs [$inst getName]]} { lappend unit [dict get $pairs [$inst getName]] }
    lassign [location $inst] x y
    dict lappend groups [subtree $inst] [list {*}[path_key $x $y] $unit $x $y]
  }
  set group_order {}
  dict for {source units} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach entry $units {
      set x_sum [expr {$x_sum + [lindex $entry 3]}]
      set y_sum [expr {$y_sum + [lindex $entry 4]}]
    }
    set count [llength $units]
    set units [lsort -integer -index 0 [lsort -real -index 1 $units]]
    lappend group_order [list {*}[path_key [expr {$x_sum / $count}] [expr {$y_sum / $count}]] $units]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $group_order]] {
    foreach entry [lindex $group 2] { lappend ordered [lindex $entry 2] }
  }
  puts "scan: clock $clock, [llength $members] flops in [dict size $groups] clock sub-trees"

  # BALANCE
  # Chains of a clock differ by at most two flops, since a synchroniser's two stages stay together.
  set indices [dict get $scan_chains $clock]
  set total [llength $members]
  set chain_count [llength $indices]
  set chains {}
  set current {}
  set done 0
  foreach unit $ordered {
    lappend current {*}$unit
    incr done [llength $unit]
    if {$done >= round(double($total) * ([llength $chains] + 1) / $chain_count) && [llength $chains] < $chain_count - 1} {
      lappend chains $current
      set current {}
    }
  }
  lappend chains $current

  # STITCH
  foreach index $indices chain $chains {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }
    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
      }
    }

    # The scan output was tied low until now. Its tie cell goes, or the port leaves a tie net that other
    # outputs keep.
    set out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out getNet]
    if {$out_net ne "NULL"} {
      $out disconnect
      set loads 0
      set tie ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set tie [$iterm getInst] } else { incr loads }
      }
      if {!$loads && ![llength [$out_net getBTerms]]} {
        if {$tie ne ""} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $out_net
      }
    }
    set last [lindex $chain end]
    set last_net [[$last findITerm Q] getNet]
    $out connect $last_net
    puts $chain_report "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [$last getName]"
  }
}
close $chain_report

# REPAIR AND LEGALIZATION
# The new scan wires get their buffers, then the placement is made legal, so that the checks see every cell
# in a row and out of the halos.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack_by_clock [report_file scan_stitch_slack.txt]
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]

save_stage scan_stitch
