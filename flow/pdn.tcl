source $::env(DSF_SETTINGS)
source flow/stage.tcl
set_thread_count $thread_count
load_stage scan_swap
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
# SRAMs have their own names for the supplies, and the array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Over the logic Metal5 is left to signals, so the followpins reach TopMetal1 through narrow via stacks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns -max_rows 1

# SRAM GRID
# Metal5 straps cross every Metal4 supply pin of the SRAMs and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_macro_width -pitch $metal5_macro_pitch \
  -offset [expr {$metal5_macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TopMetal1 straps run the whole core height untrimmed, so that every TopMetal2 strap and tap stub meets them.
pdngen -skip_trim -dont_add_pins

# TOPMETAL1 STRAPS WITHOUT STACKS
# One more strap lies midway between each pair of neighbouring straps, of the east one's rail. The added straps
# join only TopMetal2, which doubles the top grid's vertical conductance for the north arm without taking more
# Metal2 to Metal5 tracks for via stacks.
set topmetal1 [$tech findLayer TopMetal1]
set stack_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box getWireShapeType] ne "STRIPE"} continue
      lappend stack_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name]
    }
  }
}
set stack_straps [lsort -integer -index 0 $stack_straps]
set step [ord::microns_to_dbu [expr {$topmetal1_pitch / 4}]]
set added 0
foreach west [lrange $stack_straps 0 end-1] east [lrange $stack_straps 1 end] {
  lassign $west x_min y_min x_max y_max
  if {[lindex $east 0] - $x_min != 2 * $step} continue
  set net_name [lindex $east 4]
  odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $topmetal1 [expr {$x_min + $step}] \
    [expr {max($y_min, [lindex $east 1])}] [expr {$x_max + $step}] [expr {min($y_max, [lindex $east 3])}] STRIPE
  incr added
}
puts "TopMetal1 straps without via stacks: $added"

# TOPMETAL2 STRAPS
# Drawn here, since the north arm has straps of its own width and pitch. Each rail's straps alternate with the
# other's, and the arm's first strap keeps the wide-line spacing from the last one below the notch.
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_corner [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] notch_x notch_y
set topmetal2 [$tech findLayer TopMetal2]
set swires {}
foreach net_name {VDD VSS} {
  dict set swires $net_name [lindex [[$block findNet $net_name] getSWires] 0]
}

proc strap_box {net_name x_min y_min x_max y_max} {
  odb::dbSBox_create [dict get $::swires $net_name] $::topmetal2 \
    [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max] STRIPE
}

# The straps run from the west edge to the east edge of the die, or to the notch, so that they meet every
# TopMetal1 strap, the outermost ones included.
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]

# A rectangle has no notch: its wide straps, if any, cover the north band from the west edge to the east edge,
# starting at topmetal2_wide_share of the die height. That height is snapped to whole microns, because straps off
# the manufacturing grid lose their TopVia2 arrays.
set lower_top $notch_y
set arm_right $notch_x
if {$die_shape eq "rectangle"} {
  set lower_top [expr {min(round($topmetal2_wide_share * [ord::dbu_to_microns [$die dy]]), $core_top + $wide_spacing)}]
  set arm_right $die_right
}
set straps {}
set count 0
set y [expr {$core_bottom + $topmetal2_pitch / 8}]
while {$y + $topmetal2_width <= $lower_top - $wide_spacing} {
  lappend straps [lindex {VDD VSS} [expr {$count % 2}]] $y [expr {$y + $topmetal2_width}] $die_right
  set y [expr {$y + $topmetal2_pitch / 2}]
  incr count
}
set y [expr {max($y - $topmetal2_pitch / 2 + $topmetal2_width + $wide_spacing * 2, $lower_top + $wide_spacing)}]
while {$y + $topmetal2_arm_width <= $core_top} {
  lappend straps [lindex {VDD VSS} [expr {$count % 2}]] $y [expr {$y + $topmetal2_arm_width}] $arm_right
  set y [expr {$y + $topmetal2_arm_pitch / 2}]
  incr count
}

# SOUTH TAPS
# A south tap is a pin on the south edge with a stub up to the lowest strap of its rail. The other rail's lowest
# strap is opened around the stub with the wide-line clearance.
set lowest {}
foreach {net_name bottom top right} $straps {
  if {![dict exists $lowest $net_name]} { dict set lowest $net_name [list $bottom $top] }
}
set taps {}
set openings {}
# The tap's middle is snapped to the site grid, because a share of the die width is off the 5 nm grid
foreach share $tap_south_shares {
  set middle [expr {round($share * [ord::dbu_to_microns [$die dx]] / $site_width) * $site_width}]
  foreach net_name {VDD VSS} side {-1 1} {
    set inner [expr {$middle + $side * $tap_gap / 2}]
    set outer [expr {$inner + $side * $topmetal2_width}]
    set left [expr {min($inner, $outer)}]
    set right [expr {max($inner, $outer)}]
    lassign [dict get $lowest $net_name] bottom top
    strap_box $net_name $left 0 $right $top
    lappend taps $net_name $left 0 $right $tap_depth
    lappend openings [expr {$net_name eq "VDD" ? "VSS" : "VDD"}] [expr {$left - $wide_spacing}] [expr {$right + $wide_spacing}]
  }
}

foreach {net_name bottom top right} $straps {
  set pieces [list 0.0 $right]
  if {[dict get $lowest $net_name] eq [list $bottom $top]} {
    foreach {other left_cut right_cut} $openings {
      if {$other ne $net_name} continue
      set cut {}
      foreach {from to} $pieces {
        if {$right_cut <= $from || $left_cut >= $to} {
          lappend cut $from $to
        } else {
          if {$left_cut > $from} { lappend cut $from $left_cut }
          if {$right_cut < $to} { lappend cut $right_cut $to }
        }
      }
      set pieces $cut
    }
  }
  foreach {from to} $pieces {
    strap_box $net_name $from $bottom $to $top
  }
}

# WEST TAPS
# A west tap is the west end of the strap of its rail nearest the share of the die height.
foreach share $tap_west_shares {
  set target [expr {$share * [ord::dbu_to_microns [$die dy]]}]
  foreach wanted {VDD VSS} {
    set best {}
    foreach {net_name bottom top right} $straps {
      if {$net_name ne $wanted} continue
      set distance [expr {abs(($bottom + $top) / 2 - $target)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $bottom $top] }
    }
    lappend taps $wanted 0 [lindex $best 1] $tap_depth [lindex $best 2]
  }
}

# TOPVIA2
# The TopMetal2 straps meet the TopMetal1 straps of their rail.
pdngen -reset
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# SUPPLY PINS
foreach {net_name x_min y_min x_max y_max} $taps {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $topmetal2 [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
    [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
  $pin setPlacementStatus FIRM
}
stop_on_faults [check_supplies global]

save_stage pdn
