source $::env(DSF_SETTINGS)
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

# A register of a deep unit takes that unit's name, the longest that matches.
set deep_prefixes [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
  $spare_deep_units]
proc deep_unit {name unit} {
  foreach prefix $::deep_prefixes {
    if {[string first "$prefix." $name] == 0} { return $prefix }
  }
  return $unit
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
    set unit [deep_unit [$inst getName] $unit]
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

# GROUP SIZES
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

# UNITS WITH A GROUP
# Each unit of some size gets a group of its own, so that a change in it finds spares of its clock domain
# close by. A register block's larger group and a deep unit's two groups stand in for the ordinary one.
set units {}
dict for {unit cells} $unit_cells {
  if {[llength $cells] >= $spare_least_unit_cells && $unit ni $spare_register_units} { lappend units $unit }
}

# GROUP PLACES
# A group goes to the densest spot of its unit: the allowed cell with the most cells of the unit within
# spare_reach, since a unit's centre can fall between its clusters and a change lands where the logic is.
proc group_place {candidates {points ""}} {
  if {$points eq ""} { set points $candidates }
  set reach [ord::microns_to_dbu $::spare_reach]
  set step [expr {max(1, [llength $candidates] / 400)}]
  set best ""
  set best_count -1
  for {set index 0} {$index < [llength $candidates]} {incr index $step} {
    lassign [lindex $candidates $index] x y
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
puts $report [format "placed cell area %.0f um2, budget %.2f%%" $cell_area [expr {100 * $spare_share}]]
set number 0
set spare_area 0.0
set spare_cells 0
set counts {}
set group_places {}
proc make_group {unit x y group} {
  global block spare_domains scan_enable tie_master spare_tie_loads spare_tie_cell row_height number spare_area spare_cells \
    counts report group_places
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
  set widths {0 0 0}
  set index 0
  foreach inst $cells {
    set row [expr {$index % 3}]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    incr index
  }
  set offsets [lmap width $widths { expr {-$width / 2} }]
  set index 0
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set row [expr {$index % 3}]
    set dx [lindex $offsets $row]
    $inst setLocation [expr {$x + $dx}] [expr {$y + ($row - 1) * $row_pitch}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {$dx + [[$inst getMaster] getWidth]}]
    lassign [center $inst] cell_x cell_y
    incr sum_x $cell_x
    incr sum_y $cell_y
    incr index
  }
  lappend group_places [list [expr {$sum_x / $index}] [expr {$sum_y / $index}]]
  puts $report [format "%s unit %s at %.1f %.1f clock %s reset %s cells %d" $prefix $unit [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $clock [$reset getName] [llength $cells]]
  incr number
}

foreach unit [lsort $units] {
  set points [lmap inst [dict get $unit_cells $unit] { center $inst }]
  set place [group_place $points]
  if {$place eq ""} {
    stop_on_faults [list "no allowed place for a spare group of $unit"]
  }
  if {$unit ni $spare_deep_units} {
    make_group $unit {*}$place $spare_group
    continue
  }
  make_group $unit {*}$place $spare_deep_group

  # Overflow group at the densest spot of the unit within spare_overflow_reach of the deep one
  lassign $place deep_x deep_y
  set near_points {}
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $deep_x) + abs([lindex $point 1] - $deep_y)}]
    if {$distance >= [ord::microns_to_dbu $spare_overflow_gap] && $distance <= [ord::microns_to_dbu $spare_overflow_reach]} {
      lappend near_points $point
    }
  }
  set overflow [group_place $near_points $points]
  if {$overflow eq ""} {
    stop_on_faults [list "no allowed place for the overflow group of $unit within $spare_overflow_reach um"]
  }
  make_group $unit {*}$overflow $spare_overflow_group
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
set fixed_groups $number

# REACH
# Every logic cell must lie within spare_logic_reach of a group's place, counted as a wire runs, and so must
# every stretch of row, since the repairs of later stages put buffers where the rows were empty.
set reach [ord::microns_to_dbu $spare_logic_reach]
set points [lmap inst $logic { center $inst }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $bin / 2}]} {$x < [$box xMax]} {incr x $bin} {
    lappend points [list $x $y]
  }
}
set distances [lrepeat [llength $points] [expr {[$core dx] + [$core dy]}]]
proc bring_within {x y} {
  global points distances
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < [lindex $distances $index]} { lset distances $index $distance }
    incr index
  }
}
foreach place $group_places {
  bring_within {*}$place
}

# REACH GROUP PLACES
# While a point lies farther, a reach group goes to the allowed point within reach of the farthest one that
# brings the most points into reach, judged by the bins of points still out of reach.
set reach_places {}
set reach_bins [expr {$reach / $bin}]
while 1 {
  # Farthest point, and bins of the points out of reach
  set farthest -1
  set worst $reach
  set outside {}
  set index 0
  foreach point $points distance $distances {
    if {$distance > $reach} {
      dict incr outside "[expr {[lindex $point 0] / $bin}],[expr {[lindex $point 1] / $bin}]"
      if {$distance > $worst} {
        set farthest $index
        set worst $distance
      }
    }
    incr index
  }
  if {$farthest < 0} break
  lassign [lindex $points $farthest] far_x far_y

  # One allowed point per bin within reach of the farthest point is tried.
  set candidates {}
  foreach point $points {
    lassign $point x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {[dict exists $candidates $key] || abs($x - $far_x) + abs($y - $far_y) > $reach || ![allowed $x $y]} continue
    dict set candidates $key $point
  }
  if {![dict size $candidates]} {
    stop_on_faults [list [format "no allowed place for a spare group within reach of %.1f %.1f" \
      [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $far_y]]]
  }

  # Points out of reach in the bins of a diamond around each candidate
  set best ""
  set best_count -1
  dict for {key point} $candidates {
    lassign [split $key ,] column row
    set count 0
    for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
      for {set dy [expr {abs($dx) - $reach_bins}]} {$dy <= $reach_bins - abs($dx)} {incr dy} {
        set near "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {[dict exists $outside $near]} { incr count [dict get $outside $near] }
      }
    }
    if {$count > $best_count} {
      set best $point
      set best_count $count
    }
  }

  lappend reach_places $best
  bring_within {*}$best
}

# REDUNDANT REACH GROUPS
# Later reach groups can take over the points of an earlier one. A reach group goes when every point within
# its reach lies within reach of another group too.
proc points_within {x y} {
  set within {}
  set index 0
  foreach point $::points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::reach} { lappend within $index }
    incr index
  }
  return $within
}
set covers [lrepeat [llength $points] 0]
foreach place [concat $group_places $reach_places] {
  foreach index [points_within {*}$place] { lset covers $index [expr {[lindex $covers $index] + 1}] }
}
set needed {}
foreach place $reach_places {
  set within [points_within {*}$place]
  if {[lsearch -exact [lmap index $within { lindex $covers $index }] 1] >= 0} {
    lappend needed $place
    continue
  }
  foreach index $within { lset covers $index [expr {[lindex $covers $index] - 1}] }
}
set reach_places $needed

# REACH GROUP SIZE
# The reach groups take as many roles of spare_reach_group, in its order, as the budget leaves room for, and
# never fewer than spare_reach_least_roles.
set room [expr {$spare_share * $cell_area - $spare_area}]
set roles [expr {[llength $spare_reach_group] / 2}]
while {$roles > $spare_reach_least_roles && [llength $reach_places] * [lindex [group_size [lrange $spare_reach_group 0 [expr {2 * $roles - 1}]]] 0] > $room} {
  incr roles -1
}
set least_area [expr {[llength $reach_places] * [lindex [group_size [lrange $spare_reach_group 0 [expr {2 * $roles - 1}]]] 0]}]
puts $report [format "unit and register groups %.1f um2, %d reach groups at least %.1f um2, share at least %.3f%%" \
  $spare_area [llength $reach_places] $least_area [expr {100 * ($spare_area + $least_area) / $cell_area}]]
if {$least_area > $room} {
  stop_on_faults [list [format "spare_share leaves %.1f um2 for %d reach groups, less than their %.1f um2 of buffers, diodes and ties" \
    $room [llength $reach_places] $least_area]]
}
set reach_group [lrange $spare_reach_group 0 [expr {2 * $roles - 1}]]

# The unit of the nearest register gives a reach group its domain.
proc nearest_unit {x y} {
  set best ""
  set best_distance ""
  dict for {unit insts} $::registers {
    foreach inst $insts {
      lassign [center $inst] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $unit
        set best_distance $distance
      }
    }
  }
  return $best
}
foreach place $reach_places {
  make_group [nearest_unit {*}$place] {*}$place $reach_group
}

puts $report [format "groups %d: %d by unit and register block, %d for reach of %d roles" $number $fixed_groups \
  [llength $reach_places] $roles]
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
