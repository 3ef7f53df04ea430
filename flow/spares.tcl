source flow/settings.tcl
source flow/stage.tcl
set_thread_count $thread_count
load_stage place_global
set block [ord::get_db_block]

# CELLS BY UNIT
# Registers keep their unit's name. Every other cell takes the unit that most registers of its bin belong to,
# looking further out where its own bin holds none.
set bin [ord::microns_to_dbu 40]
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}

set registers {}
set votes {}
set cell_area 0
set logic {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend logic $inst
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] && [$inst findITerm CLK] ne "NULL"} {
    lassign [center $inst] x y
    dict incr votes "[expr {$x / $bin}],[expr {$y / $bin}],$unit"
    dict lappend registers $unit $inst
  }
}
set bin_units {}
dict for {key count} $votes {
  lassign [split $key ,] column row unit
  dict set bin_units "$column,$row" $unit [expr {[dict exists $bin_units "$column,$row"] && [dict exists [dict get $bin_units "$column,$row"] $unit] ? [dict get $bin_units "$column,$row" $unit] + $count : $count}]
}
proc bin_unit {column row} {
  for {set reach 0} {$reach <= 4} {incr reach} {
    set tally {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        if {max(abs($dx), abs($dy)) != $reach} continue
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $::bin_units $key]} continue
        dict for {unit count} [dict get $::bin_units $key] { dict incr tally $unit $count }
      }
    }
    if {[dict size $tally]} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    }
  }
  return ""
}
set unit_cells {}
foreach inst $logic {
  lassign [center $inst] x y
  set unit [bin_unit [expr {$x / $bin}] [expr {$y / $bin}]]
  if {$unit ne ""} { dict lappend unit_cells $unit $inst }
}

# KEEP-OUTS
# No spare goes into a macro's halo, onto a blockage (the spine and the bank and MPCP channels) or into the notch.
set clearance [ord::microns_to_dbu $spare_clearance]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {[ord::microns_to_dbu $macro_halo] + $clearance}]
  lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set core [$block getCoreArea]
proc allowed {x y} {
  set margin $::clearance
  if {$x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin || $y < [$::core yMin] + $margin || $y > [$::core yMax] - $margin} {
    return 0
  }
  if {[in_notch [expr {$x + $margin}] [expr {$y + $margin}]]} { return 0 }
  foreach box $::keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
  }
  return 1
}

# GROUPS PER UNIT
# The budget sets the number of groups. Each unit of some size gets one, so that a change anywhere has spares
# in reach, and the rest go by share of cells.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
proc group_size {group} {
  set area 0
  set cells 0
  set inputs 0
  foreach {role masters} $group {
    set master [[ord::get_db] findMaster [lindex $masters 0]]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B SCE SCD}} { incr inputs }
    }
  }
  set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  set tie [[ord::get_db] findMaster $::spare_tie_cell]
  set area [expr {$area + $ties * [ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
  list $area $cells $ties
}
lassign [group_size $spare_group] group_area group_cells ties_per_group
set group_count [expr {max(1, round($spare_share * $cell_area / $group_area))}]

set total_cells 0
set units {}
dict for {unit cells} $unit_cells {
  if {[llength $cells] < $spare_least_unit_cells} continue
  incr total_cells [llength $cells]
  lappend units $unit
}
set spread [expr {max(0, $group_count - [llength $units])}]
set shares {}
foreach unit $units {
  set quota [expr {double($spread) * [llength [dict get $unit_cells $unit]] / $total_cells}]
  dict set shares $unit [list [expr {1 + int($quota)}] [expr {1 + $quota}]]
}
proc placed_groups {} {
  set sum 0
  dict for {unit share} $::shares { incr sum [lindex $share 0] }
  return $sum
}
while {[placed_groups] < $group_count} {
  set best ""
  set best_left -1e9
  dict for {unit share} $shares {
    lassign $share count quota
    if {$quota - $count > $best_left} {
      set best $unit
      set best_left [expr {$quota - $count}]
    }
  }
  dict set shares $best [list [expr {[lindex [dict get $shares $best] 0] + 1}] [lindex [dict get $shares $best] 1]]
}

# GROUP PLACES
# A unit's cells are cut into as many parts as it has groups, each cut across the longer side at the share
# of cells that its groups take. A group goes to the densest spot of its part: the allowed cell with the most
# cells of the part within spare_reach, since a unit's centre can fall between its clusters and a change lands
# where the logic is.
proc split_points {points count} {
  if {$count == 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [split_points [lrange $sorted $cut end] [expr {$count - $first}]]
}
proc group_place {points} {
  set reach [ord::microns_to_dbu $::spare_reach]
  set step [expr {max(1, [llength $points] / 400)}]
  set best ""
  set best_count -1
  for {set index 0} {$index < [llength $points]} {incr index $step} {
    lassign [lindex $points $index] x y
    if {![allowed $x $y]} continue
    set count 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { incr count }
    }
    if {$count > $best_count} {
      set best [list $x $y]
      set best_count $count
    }
  }
  return $best
}

# DOMAIN, CLOCK AND RESET
# A group takes the clock that most of its unit's 16 registers nearest to it trace back to, and the reset of
# the nearest of those registers. Its flops hang on the port's net, so the tree builder takes them as sinks.
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]} break
    set net [[lindex [lmap pin [$inst getITerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0] getNet]
  }
  return $net
}
proc nearest_registers {unit x y count} {
  set ranked {}
  foreach inst [dict get $::registers $unit] {
    lassign [center $inst] rx ry
    lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $inst]
  }
  lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# CREATE
# A group takes the clock of its unit's registers nearby and the reset of the nearest of them, and its cells
# are set in three rows around its place, ties first.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set report [open [report_file spares.txt] w]
puts $report [format "placed cell area %.0f um2, group %.1f um2 of %d cells and %d ties, budget %.2f%%: %d groups" \
  $cell_area $group_area $group_cells $ties_per_group [expr {100 * $spare_share}] $group_count]
set number 0
set spare_area 0.0
set spare_cells 0
set counts {}
proc make_group {unit x y group} {
  global block spare_domains scan_enable tie_master spare_tie_loads spare_tie_cell row_height number spare_area spare_cells counts report
  set near [nearest_registers $unit $x $y 16]
  set clocks {}
  foreach inst $near { dict incr clocks [clock_source [$inst findITerm CLK]] }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  if {![dict exists $spare_domains $clock]} {
    stop_on_faults [list "spare group near $unit: registers clocked by '$clock', which has no domain"]
  }
  set domain [dict get $spare_domains $clock]
  set reset "NULL"
  set enable_net "NULL"
  foreach inst $near {
    if {[clock_source [$inst findITerm CLK]] ne $clock} continue
    set pin [$inst findITerm RESET_B]
    if {$reset eq "NULL" && $pin ne "NULL" && [$pin getNet] ne "NULL"} { set reset [$pin getNet] }
    set pin [$inst findITerm SCE]
    if {$enable_net eq "NULL" && $pin ne "NULL" && [$pin getNet] ne "NULL"} { set enable_net [$pin getNet] }
  }
  if {$reset eq "NULL"} {
    stop_on_faults [list "spare group near $unit: no reset net of $clock nearby"]
  }
  if {$enable_net eq "NULL"} { set enable_net $scan_enable }
  set clock_net [clock_root $clock]
  set prefix [format "spare_%s_%02d" $domain $number]

  set ties {}
  for {set index 0} {$index < [lindex [group_size $group] 2]} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie$index"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie${index}_low"]
    [$tie findITerm L_LO] connect $tie_net
    lappend ties $tie
  }
  set cells $ties
  set tie_index 0
  set tie_loads 0
  set roles {}
  foreach {role masters} $group {
    set master [[ord::get_db] findMaster [lindex $masters [expr {$number % [llength $masters]}]]]
    set name "${prefix}_$role[expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]"
    dict incr roles $role
    set inst [odb::dbInst_create $block $master $name]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset }
        SCE { $iterm connect $enable_net }
        SCD { }
        default {
          if {$tie_loads == $spare_tie_loads} {
            incr tie_index
            set tie_loads 0
          }
          $iterm connect [[[lindex $ties $tie_index] findITerm L_LO] getNet]
          incr tie_loads
        }
      }
    }
    if {$role ne "flop"} { $inst setDoNotTouch 1 }
    dict incr counts "$domain [$master getName]"
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
    [[$tie findITerm L_LO] getNet] setDoNotTouch 1
    dict incr counts "$domain $spare_tie_cell"
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
  }
  incr spare_cells [llength $cells]

  set row_pitch [ord::microns_to_dbu $row_height]
  set offsets {0 0 0}
  set index 0
  foreach inst $cells {
    set row [expr {$index % 3}]
    set dx [lindex $offsets $row]
    $inst setLocation [expr {$x + $dx}] [expr {$y + ($row - 1) * $row_pitch}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {$dx + [[$inst getMaster] getWidth]}]
    incr index
  }
  puts $report [format "%s unit %s at %.1f %.1f clock %s reset %s cells %d" $prefix $unit [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $clock [$reset getName] [llength $cells]]
  incr number
}

foreach unit [lsort [dict keys $shares]] {
  set count [lindex [dict get $shares $unit] 0]
  set points [lmap inst [dict get $unit_cells $unit] { center $inst }]
  foreach part [split_points $points $count] {
    set place [group_place $part]
    if {$place eq ""} {
      stop_on_faults [list "no allowed place for a spare group of $unit"]
    }
    make_group $unit {*}$place $spare_group
  }
}

# REGISTER BLOCKS
# A register field added after the masks needs its flops, its decode and long buffered wires where the
# register block sits, so each register block gets a group of its own sized for two such fields.
foreach unit $spare_register_units {
  if {![dict exists $unit_cells $unit]} {
    stop_on_faults [list "register block $unit holds no placed cells"]
  }
  set place [group_place [lmap inst [dict get $unit_cells $unit] { center $inst }]]
  if {$place eq ""} {
    stop_on_faults [list "no allowed place for the register group of $unit"]
  }
  make_group $unit {*}$place $spare_register_group
}
puts $report [format "spare cells %d, area %.1f um2 (%.3f%% of the placed cell area)" $spare_cells \
  $spare_area [expr {100 * $spare_area / $cell_area}]]
dict for {key count} $counts {
  puts $report "count $key $count"
}
close $report
puts "added $number spare groups"

# SUPPLIES
# The scan stitch that follows legalizes the placement.
global_connect
stop_on_faults [concat [check_macros] [check_supplies global]]

save_stage spares
