# Procedures that every stage of the layout flow shares.

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Constraints are read with the test ports free, so that shift paths are timed too. A name that matches
# nothing is a fault of the constraints, and so is an endpoint that no constraint reaches.
proc read_constraints {} {
  set ::dsf_test_ports_free 1
  with_output_to_variable messages { read_sdc constraints/dsf_func.sdc }
  puts -nonewline $messages
  set ::unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
  source $::wire_rc
  set_dont_use $::dont_use_cells
}

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its clock pin traces back to, through buffers, inverters
# and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# SRAM READ CHAINS
# Where sram_chains_held is set, the buffers after each SRAM data output and the output registers are made FIRM,
# up to four cells deep, so that a legalization or repair that makes room for other cells leaves them in place.
proc hold_sram_chains {} {
  set held {}
  if {!$::sram_chains_held} { return $held }
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach load [$net getITerms] {
          if {[$load getIoType] ne "INPUT"} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
          $inst setPlacementStatus FIRM
          lappend held $inst
          if {![[$inst getMaster] isSequential]} {
            foreach pin [$inst getITerms] {
              if {[$pin getIoType] eq "OUTPUT"} { set next [$pin getNet] }
            }
          }
        }
        set net $next
      }
    }
  }
  return $held
}

proc release_cells {cells} {
  foreach inst $cells { $inst setPlacementStatus PLACED }
}

proc load_stage {previous} {
  read_libraries
  read_db $::env(DSF_BUILD)/$previous.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::env(DSF_BUILD)/$stage.odb
  write_def $::env(DSF_BUILD)/$stage.def
  write_verilog $::env(DSF_BUILD)/$stage.v
}

proc report_file {name} {
  file mkdir $::env(DSF_BUILD)/reports
  return $::env(DSF_BUILD)/reports/$name
}

# CHECKS
# Each returns a list of faults; stop_on_faults ends the run if any stage found one.

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      lappend faults "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    if {[in_notch [$box xMax] [$box yMax]]} {
      lappend faults "macro $name lies in the notch"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  return $faults
}

# The notch corner, in microns, for a die of the given size. Both edges of the notch fall on the site and row
# grids of the core.
proc notch_corner {die_width die_height} {
  if {$::die_shape eq "rectangle"} { return [list $die_width $die_height] }
  set x [expr {2 * $::core_margin_x + round(($die_width * (1 - $::notch_width_share) - 2 * $::core_margin_x) / $::site_width) * $::site_width}]
  set y [expr {2 * $::core_margin_y + round(($die_height * (1 - $::notch_height_share) - 2 * $::core_margin_y) / $::row_height) * $::row_height}]
  list $x $y
}

# Points on the edges of the notch are inside the L.
proc in_notch {x y} {
  set die [[ord::get_db_block] getDieArea]
  lassign [notch_corner [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] notch_x notch_y
  expr {$x > [ord::microns_to_dbu $notch_x] && $y > [ord::microns_to_dbu $notch_y]}
}

# Before detailed placement only the grid itself can be checked, since cells are not yet on their rails.
proc check_supplies {{stage placed}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      lappend faults "supply net $net: $message"
    }
  }
  return $faults
}

proc check_constraints {} {
  set faults {}
  if {$::unmatched_constraints} {
    lappend faults "$::unmatched_constraints constraint names match nothing"
  }
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  puts -nonewline $text
  if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
    lappend faults "$count unconstrained endpoints"
  }
  return $faults
}

proc stop_on_faults {faults} {
  foreach fault $faults {
    puts "FLOW FAULT: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] faults, see FLOW FAULT lines"
  }
}

# REPORTS

# With goals, a dictionary of clock and least slack, each clock's slack is also held to its goal.
proc report_worst_slack_by_clock {file {goals {}}} {
  set out [open $file w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set slack [worst_group_slack $clock]
    puts $out "setup_slack_${clock}_ns $slack"
    set verdict ""
    if {[dict exists $goals $clock]} {
      set verdict [expr {$slack >= [dict get $goals $clock] ? ", goal [dict get $goals $clock] met" : ", goal [dict get $goals $clock] missed"}]
    }
    puts "worst setup slack $clock: $slack ns$verdict"
  }
  with_output_to_variable text { report_tns }
  puts $out [string trim $text]
  with_output_to_variable text { report_worst_slack -min }
  puts $out [string trim $text]
  close $out
}

proc worst_group_slack {group} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
